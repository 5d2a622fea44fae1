B0 outline
==========

B0 is cut from A0's routed block by ``make b0``. The first runs below used
the A0 of commit ``087f3bf`` (832 rows). The later ones used the A0 that
``make final`` built on ``b5685d0`` (``BANK_WINDOW`` of 8, 829 rows), copied
into ``build/flow``. Figures come from the logs under ``build/<dir>/<stage>/``,
named in each table. Setup is the worst slack at SS and hold the worst over
SS and FF from the flow's own timing, unless a row says FF alone.

First B0 layout and the review of its placement
-----------------------------------------------

The first script (``1f53598`` and ``9933127``) placed only the strip's
cells again, with every other cell locked, evened out the standing clock
trees with the layout tool's own repair, and let the global route through
with overflow (``build/b0_1f53598``, ``build/b0_clock``). The strip's cells
moved 45.6 um on average and up to 199.5 um, and the band 40 um below the
new edge went from 36% to 54% of its free area, and from 61% to 84% in its
fullest 50 um, west of the SRAM row. The clock repair could not undo what
the moves did to the trees::

   [WARNING CTS-0929] The skew of core_clk is 208.3 ps (219.9 before), over -max_skew.

The core clock's spread at SS stayed at 116.3 ps against A0's 61.3 ps, and
the global route ended 1 to 5 gcell edges over its adjusted capacity.

Placement near the new edge
---------------------------

The script now holds the port buffers at their pins (those of the north
pins move down with them), and places the cells within ``B0_FREE_BAND`` of
the new edge again by an incremental global placement, with every cell
farther south locked. The strip's cells start on the top row at their own x.
The runs below compare the band with a placement of every cell, all with A0's
layer adjustments, on the two A0s.

==================================== ============ ============ ============= ============
Run (``build/<dir>``)                Cells moved  Strip cells  Band 40 um    Global route
                                     (mean)       (mean)       (fullest)     overflow
==================================== ============ ============ ============= ============
``087f3bf``, every cell              25.8 um      45.3 um      61%           4 edges
(``b0_spread``)
``087f3bf``, band 60 um              35.0 um      43.1 um      59%           6 edges
(``b0_band60``)
``087f3bf``, band 40 um              36.8 um      44.3 um      61%           3 edges
(``b0_band40``)
``b5685d0``, band 60 um (``b0``)     50.2 um      57.0 um      59%           9 edges
``b5685d0``, band 120 um             39.6 um      57.6 um      60%           2 edges
(``b0_new120``)
``b5685d0``, every cell              38.6 um      63.9 um      59%           11 edges
(``b0_new1000``)
==================================== ============ ============ ============= ============

The band is the one 40 um below the new edge, which A0's cells fill to 61%
(``087f3bf``) and 49% (``b5685d0``) in its fullest 50 um. Every placement
keeps it below the 84% of the first script, and none crowds the edge. The
port buffers lie 2.2 um from their pins on average, against 3.1 um in A0.

Global route
------------

The script now stops before detailed routing on any overflow, after the
first global route and again after the repairs, as A0's routing stage does.
No run has passed that yet. On the A0 of ``087f3bf`` the last edges sat at
the west pin edge of ``u_bitmap1``, which is also the tightest spot of that
A0's own route::

   [INFO GRT-9011] Tightest area (297.5, 139.1) (299.8, 141.4) um: 124% of what detailed routing can fill; 1.9% of the die is above 100%.

On the A0 of ``b5685d0`` the edges move from run to run, and most lie at
SRAM pin edges and in the 1.83 um between the bitmaps' tops and the new
edge, where the halos leave no rows. The whole block is fuller than A0's.
A0 routed globally with 0.4% of its die above what detailed routing can
fill and 1,394,889 um of wire. Its B0 of band 60 um needed 1,517,284 um
(+8.8%) in 91% of the area, with 5.7% of the die above 100%::

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (344.3, 132.2) (346.6, 134.5) um: 120% of what detailed routing can fill; 5.7% of the die is above 100%.

Bitmaps reach to 1.83 um under the edge, so the strip's cells above them
have no rows near their old place and move 57 um on average, and the
east-west wires that the strip carried over the bitmap row now share M6
with the row's own traffic.

Neither the router's rounds nor layer adjustments closed the last edges.
``-congestion_iterations 100`` ended in the same state as the default,
after 21 to 23 rounds. Adjustments below A0's only moved the edges:

=================================================== ========= ============
Adjustments (M2, M3, M4 and M5, M6 and M7)          Band      Overflow
=================================================== ========= ============
A0's: 0.45, 0.25, 0.2, 0.1                          60 um     9 edges
A0's                                                120 um    2 edges
0.4, 0.2, 0.15, 0.05                                60 um     3 edges
0.4, 0.2, 0.15, 0.05                                120 um    2 edges
0.4, 0.2, 0.15, 0                                   60 um     1 edge
0.4, 0.2, 0.15, 0                                   120 um    4 edges
=================================================== ========= ============

Pressing the band and the strip together into the band, each cell keeping
its x and order, before the incremental placement gave 21 and 22 edges,
and legalizing that pressed start without a global placement raised the
wire length by 30% and filled the fullest 50 um of the band to 91%. A
placement density of 0.5 in place of A0's 0.62 spread the cells further
(65 um on average for the band of 60 um) and gave 10 and 21 edges with 15%
and 24% more wire than A0. These changes and the lower adjustments were
not kept.

With A0's adjustments and no nets routed first for timing
(``-critical_nets_percentage 0``, on ``735084d`` with the change of ``152c681``),
the band of 60 um still ended 3 edges over (``build/b0_crit60``), but the
band of 120 um routed globally without overflow (``build/b0_crit120``)::

   [INFO GRT-9011] Tightest area (273.6, 187.0) (275.9, 189.2) um: 120% of what detailed routing can fill; 6.0% of the die is above 100%.
   b0: global route without overflow

The script now uses both. The repairs that follow then stopped it. With the
trees built again, the hold repair found 1,948 failing endpoints and added
4,155 hold buffers, and the route after the repairs ended over capacity::

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 622. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.

``make b0 THREADS=8`` on ``152c681`` (``B0_BUILD=build/b0_final``) gave
the same figures, line for line.

A0 repairs hold at the clock tree stage first, with a margin of 5 ps and on
the placement's wires, before its route and its 15 ps margin. Repairing
setup and hold in B0 in the same way, right after the trees are built
(``build/b0_hold``, not kept), added 1,408 hold buffers there, and the first
global route then ended 2 edges over. The hold repair of the rebuilt trees
and the route after it remain the open work, and the standard-cell area
must be checked against the specification's 2% once B0 routes.

Clock trees
-----------

Both trees are now built again on the new placement with the clock tree
stage's settings, and the SRAM clock buffers are hung on the tree nets that
give each SRAM A0's clock lead. The tree builder's own figures for the core
clock match those of A0's clock tree stage:

======================================== ==================== ====================
Figure (tree builder, placement wires)   A0 (``b5685d0``)     B0, band 60 um
                                         ``build/flow/cts``   ``build/b0``
======================================== ==================== ====================
Latency                                  352.2 to 371.4 ps    349.3 to 369.0 ps
Skew, and what routing may add           19.2 ps, 24.5 ps     19.7 ps, 24.4 ps
Registers apart by the timer             71.7 ps              74.0 ps
Tree buffers                             1,086                1,240
Least SRAM clock lead                    \-                   22.0 ps, at most
                                                              11.2 ps less than A0's
======================================== ==================== ====================

No B0 with the new trees has been routed, so the clock report's spread and
port register figures are not measured for it.

Power grid
----------

The straps now end relative to the rails of their own net. The run on the
A0 of ``b5685d0`` reported::

   b0: VDD M7 straps end at 204.399 um
   b0: VDD M5 straps end at 204.413 um
   b0: VSS M5 straps end at 204.143 um
   b0: u_allocator.u_bitmap0.u_macro is the highest SRAM, 1.830 um below the core edge, halo 2 um

and on that of ``087f3bf`` the M5 ends at 204.953 um (VDD) and 205.223 um
(VSS) and the M7 ends at 205.209 um, which are the ends of the first
script.

Results
-------

The routed B0 of the first script (``1f53598`` with the clock repair of
``9933127``, on the A0 of ``087f3bf``) stays the last routed B0:

======================================== =================== =====================
Figure                                   A0 (``087f3bf``)    B0 (``build/b0_clock``)
======================================== =================== =====================
Die                                      451.17 x 226.80 um  451.17 x 206.28 um
Starting utilization                     49.96%              54.98%
Standard cells (no fill, decap or taps)  16,497.6 um2        +0.22%
Strip cells moved                        \-                  13,678, 45.6 um mean,
                                                             199.5 um at most
Global route overflow (gcell edges)      0                   1, then 5 after repair
Router violations                        0                   0
Setup after the routing stage            +57.0 ps            +55.6 ps
Hold at FF alone after the hold ECO      +12.0 ps            +5.2 ps
Core clock spread at SS                  61.3 ps             116.3 ps
Port registers from their mean at SS     30.1 ps             56.3 ps (limit 58.8)
======================================== =================== =====================

The A0 of ``b5685d0`` reads +82.4 ps setup and +8.0 ps hold after its final
stage, 61.9 ps of core clock spread at SS and 22.9 ps for its port
registers (``build/flow/route/clocks.rpt``).

Not run
-------

No B0 has been built to the end on the A0 of ``b5685d0``. The last run
(``build/b0_crit120``, the script of the latest commit) stopped at the route
after the repairs, so its router
violations, timing, clock spread and port registers, the B0 checks
(``make b0-checks``), sign-off's timing group and the equivalence check
(``make b0-equivalence``) were not run on it. On the routed B0 of the first
script, sign-off's placement, grid and macros groups passed and its other
groups were not run. The global route overflow stays a miss.

Final script on the A0 of ``95769f2``
--------------------------------------

The runs below start from the A0 that ``make final`` builds on ``95769f2``
(the layout that the A0 sign-off judged) and differ only in the script.
Each is ``make b0 THREADS=8`` in a build folder of its own.

============================ ============== ========== =========== ============
Script                       Global route   Router     Cell area   Verdict
                             overflow       violations against A0
============================ ============== ========== =========== ============
Trees built again, hold      2 edges, then  \-         \-          stopped after
repaired after them, route   13 after the                          the repairs
hold margin 15 ps            repairs
As above, route hold margin  2, then 7      0          +2.78%      area over 2%
5 ps (up to 10 edges let
through)
As above, A0's 3,542 hold    2, then 9      0          +2.64%      area over 2%
delay cells taken out first
A0's trees kept, strip tree  7, then 3      0          +1.27%      adopted
cells moved down with the
edge (``770f250``)
============================ ============== ========== =========== ============

With the trees built again, the route-stage hold repair added 3,462 delay
cells at a margin of 15 ps, and 2,597 more after the tree repair when A0's
were taken out, because one SRAM's clock came 38.6 ps off its A0 lead and
many of its input pins then needed delay. With A0's trees kept, 1,641 tree
cells (clock buffers, clock gates and SRAM clock buffers) were held and 323
of them moved down by the strip's height; the SRAM clock leads stayed at
22.7 ps or more, and the repairs added about 2,400 hold delay cells in all.

The adopted run reported::

   b0: 1641 clock tree cells held, 323 of them moved down with the edge
   b0: 56097 cells moved, 37.3 um on average, 72.4 um at the 90th percentile, 312.5 um at most
   b0: 17896 strip cells moved, 55.0 um on average, 79.6 um at the 90th percentile, 232.2 um at most
   b0: cells fill 36% of the band 40 um below the edge, 64% in its fullest 50 um
   b0: SRAM clock lead at least 22.7 ps, at most 29.3 ps off A0's
   b0: global route over capacity on 3 gcell edges after the repair
   route: 0 router violations
   eco: after the ECO, worst slack min 8.4 ps at FF
   final: worst slack max 83.5 ps, worst slack min 8.1 ps

======================================== ==================== ====================
Figure                                   A0 (``95769f2``)     B0 (``770f250``)
======================================== ==================== ====================
Die                                      449.71 x 225.99 um   449.71 x 205.47 um
Die area                                 101,630 um2          92,402 um2
Starting utilization (A0's measure)      49.99%               55.03%
Standard cells (no fill, decap or taps)  16,174.7 um2, 92,916 16,380.8 um2, 96,233
                                         cells                cells (+1.27%)
Pins kept on west, east and south        \-                   599, 653 and 1,108
                                                              of them
North pins moved by the strip            \-                   178, order and
                                                              spacing kept
Global route overflow                    0                    3 edges, one track
                                                              each
Router violations                        0                    0
Setup, flow's final stage                +82.4 ps             +83.5 ps
Hold, flow's final stage                 +8.0 ps              +8.1 ps
======================================== ==================== ====================

``make b0-checks`` passed on this layout (utilization 55.03% against 55%
within 0.04 points, cell area +1.27% against at most +2%, pins). The flow's
figures are its own extraction, which reads setup 4 to 6 ps worse than
sign-off (timing correlation record). The whole B0 sign-off of ``fa639d1``
then passed every check but one: clock slew at TT reached 153.6 ps against
60 ps on 1,295 clock pins, because the tree cells moved down with the edge
drive longer wires (record of the whole runs).

Clock slew repair
-----------------

The whole B0 sign-off of ``fa639d1`` failed on clock slew at TT (153.6 ps
against 60 ps on 1,295 register clock pins). The cause is not the tree
cells that moved down with the edge: a listing of every clock net's
farthest sink (driver to sink, along x and y) on A0's and B0's final
databases showed that the leaf nets under the band span 5 to 40 um in A0
and 43 to 119 um in B0. The band's placement moved the registers, and
their leaf buffers and clock gates, held in place, then drive them over
long wires. A timing of B0's final database at TT in a scratch session
read 145.6 ps at the same pin (sign-off 153.6 ps) and 151.0 ps at SS, so
the wire, not the corner, makes the slew.

The runs below start from the A0 of ``95769f2`` rebuilt in the working
tree, each with its own build folder under ``/var/cache``; the script
prints the worst clock pin slew at SS on placement wires before and after
the repair (``outline.log``), and the cell area is ``make b0-checks``'s
measure. Each row is a run of ``make b0`` on uncommitted changes to the
script of ``961e557`` (letters r to w in the run table).

=================================== ========== ============ ============ ==========
Repair after the band's placement   Slew at SS Clock        Cell area    Verdict
(run table letter)                  after      buffers      against A0
                                    (before    added
                                    207.9 ps)
=================================== ========== ============ ============ ==========
``repair_clock_tree -max_slew 45``  207.9 ps   0            \-           no change
(r), with or without
``-skip_register_spreading`` in
the band's placement
Subtrees from the tree builder      45.0 and   not counted  \-           global
under every net over 45 or 35 ps,   36.2 ps                              route 55
aimed there, with its non-default                                        and 33
rule (s)                                                                 edges over
The same without the rule, over     36.2, 45.0 2,639, 1,688 +4.80% at    area over
35, 45 and 60 ps (t)                and 59.9   and 1,266    1,688        2%
                                    ps
Leaf buffers share their sinks,     59.9 ps    161          +1.63%       a clock
drivers move to their sinks,                                             gate pin
subtrees on the 45 nets left over                                        at 62.1
60 ps at register pins (u)                                               ps at TT
As above, clock gates moved first   67.8 ps    235          +2.77%       SRAM lead
and their pins counted (v)                                               1.1 ps
As above, slow clock gates          78.9 and   196 and      +2.15% and   port
upsized, no subtree on a net that   76.0 ps    168          +1.99%       registers
drives buffers, subtrees over 50                                         111.2 ps
and 55 ps (w)                                                            at 55 ps
Slow leaf buffers split at their    84.1 ps    29 split,    +1.73%       adopted
depth, subtrees on clock gates'                81 in                     (``3e9ca9b``)
nets alone, port check                         subtrees
The same over 55 ps with a reach    76.0 ps    149 and      +1.90% and   setup +42.1
of 20 and of 40 um (w)                         209          +2.12%       ps, area
                                                                         over 2%
=================================== ========== ============ ============ ==========

``repair_clock_tree`` evens out skew and changed 1,103 clock cells and
connections, but left every slew as it was. Subtrees under each slow net
fixed the slew but cost up to 2,639 buffers. With the non-default rule
that the tree builder gives its upper levels, the global route ran 33 and
55 edges over capacity along the new edge (against 6 to 8 without it).

The repair of ``b9ef1ab`` (row w at 55 ps) was then reviewed (design review,
B0 clock leaf review). Its subtrees are one to three levels deep, and the
stage's own clock report, which nothing then checked, read the
``core_clk`` port registers within 111.2 ps of the mean at SS and 67.1 ps
at FF against 58.8 ps; a timing of that layout put 54 port registers of
the dequeue interface, under subtrees of two leaf buffers of its wait
buffer, 111 ps after the mean. A whole B0 sign-off with ``--release`` had
been started on it and was stopped while it still built the layout.

The adopted repair (``3e9ca9b``) keeps every register at its depth in the
tree where it can:

#. A clock gate whose farthest register lies more than ``B0_LEAF_REACH``
   (30 um) away moves to the middle of its registers, if a leaf buffer
   clocks it (196 gates and lone leaf buffers moved).
#. Leaf buffers under one driving net, when one of them reaches farther
   than 30 um, share their sinks out again: as many clusters as buffers,
   each at most a quarter over the mean, from ten rounds of nearest-centre
   assignment with the nearest pairs first, and each buffer moves to the
   middle of its cluster (643 leaf buffers of 165 groups). No cell is
   added.
#. A clock gate that still drives a net over ``B0_CLOCK_SLEW_FAR`` (55 ps
   at SS on placement wires) takes ``ICGx8DC`` of its own Vt (106 gates).
#. A leaf buffer whose net is still over 55 ps is split among new buffers
   of its master on the same driving net, one for each 30 um of its sinks'
   extent and at most four in all (12 nets, 29 new buffers), so that its
   registers keep their depth.
#. A clock gate's net still over 55 ps gets a subtree from the tree
   builder, aimed at ``B0_CLOCK_SLEW`` (40 ps), without the non-default
   rule (21 nets, 81 buffers). A net that also drives a buffer keeps A0's
   tree: a subtree on the net of an SRAM's clock buffer took that SRAM's
   clock lead from 22.7 to 1.1 ps. The pins left slow there are clock
   gates' clock pins (84.1 ps at SS on placement wires), which the
   sign-off's clock slew check does not count among the 25,266 register
   clock pins: A0's own gate on that net read 57.2 ps at TT in the scratch
   timing while A0's sign-off passed with 31.7 ps at worst.
#. After routing, the stage stops if a port register lies farther from its
   clock's mean arrival than A0's bound (``flow/port_check.tcl``, shown
   refusing the clock report of ``b9ef1ab`` by ``make
   check-b0-port-registers-fails``).

Its run in ``build/b0`` of the working tree, on the A0 rebuilt there with
a final DEF byte for byte that of the A0 release run's clean clone::

   b0: sinks shared out again under 643 leaf buffers of 165 groups, 196 other leaf drivers moved to their sinks
   b0: 12 slow nets of leaf buffers split among 29 new buffers
   b0: 106 clock gates upsized, worst clock pin slew 152.2 ps at SS, 21 nets over 55 ps
   b0: worst clock pin slew 84.1 ps at SS after the clock repair
   b0: SRAM clock lead at least 21.2 ps, at most 16.6 ps off A0's
   b0: global route over capacity on 3 gcell edges after the repair
   route: 0 router violations
   clocks: core_clk at slow: 25193 registers, insertion 337.4 ps, spread 112.0 ps, 2489 port registers within 49.8 ps of the mean (limit 58.8 ps)
   clocks: core_clk at fast: 25193 registers, insertion 214.9 ps, spread 67.3 ps, 2489 port registers within 30.7 ps of the mean (limit 58.8 ps)
   b0: port registers of both clocks within their bound of the mean arrival at both corners
   eco: after the ECO, worst slack min 8.2 ps at FF
   final: worst slack max 81.7 ps, worst slack min 7.7 ps

``make b0-checks`` passed on it: utilization 55.03%, cell area 16,454.1 um2
in 96,294 cells against A0's 16,174.7 um2, +1.73% against the limit of 2%,
and the pins. ``make b0-equivalence`` passed. The scratch timing at TT read
44.5 ps at worst on a register clock pin
(``u_queue_acct.u_array.g_queue[27].value[4]``), against 145.6 ps before
the repair; the sign-off's own figures are in the record of the whole runs.

Hold repair on the A0 of release 1.3
------------------------------------

On the A0 of release 1.3, B0's standard-cell area read +3.04% against A0,
over the 2% allowed (``make b0-checks`` on the B0 that release 1.3 first
signed off). A scratch copy of the script that printed the cell area after
each step showed where it grew:

=================================== ============ ============
Step of ``flow/b0.tcl``             Cell area    Delay cells
                                    (um2)        added
=================================== ============ ============
A0's routed block                   16,631.6     \-
After the clock repair              16,811.8     \-
Setup repair on the placement       16,830.2     \-
Hold repair on the placement        16,902.0     1,034
Setup repair on the global routes   16,962.4     \-
Hold repair on the global routes    17,134.8     2,877
=================================== ============ ============

The hold repair on the global routes found 125 ends under its 5 ps margin,
the worst at -0.1 ps, and still added 2,877 delay cells, because the
repair by default keeps slack in hand at ends that already meet the
margin. The hold ECO of the routed block had shown the same and pads only
the ends that miss (``ECO_HOLD_OPTIONS``). B0's two hold repairs now do the
same. A clock gate that the script upsizes for a slow net, and whose net
still gets a subtree, also takes its own size back, since the subtree's
root buffer then drives the registers (58 of 134 gates).

Each run below is the stage in a build folder of its own under
``/var/cache``, on uncommitted changes to the script of ``02d9217``,
followed by B0's hold ECO and final views. Cell area is ``make
b0-checks``'s measure on the final DEF.

=================================== ============ ========== ========== ==============
Change                              Delay cells  Cell area  Final      Verdict
                                    (placement,  against A0 setup,
                                    global                  hold
                                    routes)
=================================== ============ ========== ========== ==============
None (script of ``02d9217``)        1,034, 2,877 +3.04%     +37.3,     area over 2%
                                                            +9.3 ps
Pad only missed ends, gates back to 225, 205     \-         \-         stopped: 22
their own size                                                         edges over
                                                                       capacity, 16
                                                                       allowed
The same, 24 edges allowed          225, 205     +1.83%     +32.4,     adopted
                                                            +8.1 ps    (``24fc68d``)
The same, and the setup repairs     225, 205     +1.83%     +32.4,     no change
given the same option                                       +8.1 ps
The same, each upsized gate at the  223, 211     \-         \-         +12 um2 on
narrowest size that meets 55 ps                                        the global
                                                                       routes,
                                                                       stopped
=================================== ============ ========== ========== ==============

The 22 edges are each one track over: 9 in a column at x 342 to 346 um
between y 110 and 145 um, where release 1.3's first B0 had 14, and 13
under the north pins between x 249 and 283 um. The detailed router ended
with no violation. Fewer delay cells made the global route differ, not
fuller: the placement's 14 edges before the repair were 11 in the first
B0. The stage's final timing reads setup 4.9 ps lower than the first
B0's, and the port registers of ``core_clk`` lie within 52.2 ps of their
mean at SS on the stage's own clock report (52.0 ps before).

B1, patched onto this B0 by ``make b1`` on ``24fc68d``, reads +1.88%
against A0 (``make check-b1-cell-area``), setup +32.8 ps and hold +8.3 ps
at its final stage. Its frozen except list was written again for it
(192 cells, ``173d2aa``).

Cell area of release 1.4
------------------------

The A0 of release 1.4 (``3cc136b``, ``runs/retire_mend.rst``) needed no
setup ECO and has 16,436.7 um2 of standard cells, 195 um2 less than release
1.3's. B0 cut from that A0 by the script of release 1.3 came to +3.12% of A0's
standard-cell area, against at most 2%. Both setup repairs of the script
had sized every cell together (11,725 and 4,530 cells resized), most on
paths that met, as the layout tool's message said. Each trial below is a
whole ``make b0`` on the same A0:

====================================================== ======== ==============
Trial                                                  Area     Status
====================================================== ======== ==============
Release 1.3's script                                   +3.12%   \-
Setup repairs change only failing paths' cells         +2.21%   ``96b831d``
As above, without the hold repair on the placement     +2.13%   row jj
As above, port register aim 30 ps instead of 40        +2.17%   row kk
Weaker leaf buffer for launch registers of failing     stopped  row ll
output hold (21 leaves)
A buffer ahead of those leaf buffers (23 leaves)       +2.05%   row mm
Constraints read again before the repairs              +0.96%   ``ba920d6``
====================================================== ======== ==============

The weaker leaves left 696 of 718 output ports missing hold on the
placement, so that trial was stopped there. A buffer of the tree's smallest
size ahead of each of the 23 leaf buffers left 609 of them missing, came to
+2.05%, and ended with -11.5 ps of setup from
``u_queue_acct.decide_headroom[4]`` to ``write_headroom[19]`` in the flow's
final timing, so it was not adopted either. Delay cells by the endpoint
they pad, A0 against B0 of ``96b831d``'s script:

============================= ===== =====
Endpoint                      A0    B0
============================= ===== =====
``mem_wdata`` ports           204   1,053
``return_data`` registers     957   1,019
``stage_push_data`` registers 515   383
``out_tdata`` ports           65    346
``out_tkeep`` ports           121   195
All delay cells               3,263 4,745
============================= ===== =====

Most of B0's growth is hold padding at the output ports of the south and
east edges, which keep their A0 coordinates and cells. The clock arrival
of their launch registers moved only a few ps against the mean (a scratch
timing session on the final databases, placement estimates at FF: median
``mem_wdata`` launch register +2.2 ps against A0's +6.8 ps). The hold slack
at those ports on the extracted wires of the final databases showed that
the padding was not needed:

=========================== =================== ===================
Ports                       A0, worst hold (ps) B0, worst hold (ps)
=========================== =================== ===================
``mem_wdata``               +29.5               +73.0
``out_tdata``               +43.0               +78.8
``out_tkeep``               +46.7               +99.0
=========================== =================== ===================

Cause. The script read the constraints once, on A0's routed database. The
port budgets count from a reference register that the constraints choose
at the clock's mean arrival, and after the cut and the clock repairs that
register was no longer at B0's mean, so on the placement the output ports
seemed to miss hold by up to 44 ps. Fix. The script reads the constraints
again after the clock repairs and after the global route (``ba920d6``), as
the routed stages already do after extraction. A trial on the same A0
padded 204 ``mem_wdata`` ends, as A0 does, with 3,265 delay cells in all,
and B0 came to +0.96% of A0's standard-cell area, with +42.0 ps of setup
and +8.2 ps of hold in the flow.
