B0 outline
==========

B0 is cut from A0's routed block of commit ``087f3bf`` by ``make b0``. The
figures below come from the logs under ``build/b0/<stage>/`` and from the B0
checks (``make b0-checks``), run on A0's build of ``087f3bf``. Setup is the
worst slack at SS and hold the worst over SS and FF from the flow's own
timing, unless a row says FF alone.

Placement of the strip's cells
------------------------------

The first try legalized the 13,678 cells of the strip from the top row that
remains, with every other cell locked. They went to the nearest free sites,
and over the bitmap row these lay far off::

   [WARNING DPL-9537] On the routed layout 12759 cell(s) moved over 12 rows, u_allocator.u_free_engine.g_entry\[3\].free_indexes\[18\]$_DFFE_PP_ by 85.7 um, since no place was free nearer.
   delta HPWL                   42 %

The global route then failed on congestion along the new north edge. The
script now places these cells by an incremental global placement, with the
others still locked, before legalizing them. They move 45.6 um on average and
199.5 um at most, and the wire length of the whole block rises by 4% over
A0's.

Routing
-------

With A0's other wires kept, the global route of the 14,906 nets that reached
into the strip stayed over capacity on the same few edges through 100
rounds, beside the block descriptors' shared channel and along the new north
edge west of the north pins::

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.

That was with A0's layer adjustments. With B0's own (0.3 on M2 and M3, 0.1
on M4 and M5, 0.05 on M6 and M7) it was still 10 edges over, so every signal
net is now routed again on the kept placement. A full global route with A0's
adjustments left 43 edges over, in a column of gcells at x = 109 um above the
block descriptors, and with B0's adjustments one M2 edge stayed one track
over::

   comment: capacity:17 usage:18 congestion:1
   bbox = (108.8700, 195.5100) - (109.4400, 196.0800) on Layer -

An M2 adjustment of 0.2 gave the same capacity as 0.3. The route is let
through with this overflow, and the router closes it with no violation.

Results
-------

======================================== =================== =====================
Figure                                   A0 (``make final``) B0 (``make b0``)
======================================== =================== =====================
Die                                      451.17 x 226.80 um  451.17 x 206.28 um
Core                                     449.01 x 224.64 um  449.01 x 204.12 um
Starting utilization                     49.96%              54.98%
Standard cells (no fill, decap or taps)  94,394, 16,497.6    95,387, 16,570.8 um2
                                         um2                 (+0.44%)
Cells moved out of the strip             \-                  13,678
Global route overflow (gcell edges)      0                   1, then 2 after repair
Router violations                        0                   0
Setup before repair (global routes)      \-                  -158.0 ps
Hold before repair (global routes)       \-                  -26.6 ps
Setup after the routing stage            +57.0 ps            +53.0 ps
Hold after the routing stage             +15.0 ps            +15.0 ps
Hold at FF alone after the hold ECO      +12.0 ps            +12.3 ps
Core clock spread at SS                  61.3 ps             120.0 ps
Port registers from their mean at SS     30.1 ps             63.8 ps (limit 58.8)
======================================== =================== =====================

The B0 column is from commit ``1f53598``. The repair on the global routes
added 108 buffers for slew and capacitance, resized 2,652 cells and added
885 hold buffers. The routing stage's timing after extraction equals its
estimate on the global routes, because the layout tool keeps its estimates
until the extraction is read back as SPEF (``LPN-0014``), as in A0's routing
stage. Sign-off's own timing is the measure.

The B0 checks passed on this layout: starting utilization 54.98% (55% within
0.04 points), standard-cell area +0.44% (limit +2%), and every west, east and
south pin where A0 has it, with all 178 north pins moved down 20.52 um in
A0's order and spacing. Each check refused its hand-written bad layout
(``make b0-checks-fail``).

Clock trees
-----------

The clock spread doubled because leaf buffers and their registers left the
strip apart, and the port registers then lay outside the 58.8 ps that the
clock report holds them to. The trees are now evened out after the cells are
placed again, bounded by the clock tree stage's 30 ps. The layout tool's own
estimate shows how little of the spread that can take back::

   [WARNING CTS-0929] The skew of core_clk is 208.3 ps (219.9 before), over -max_skew.

The run of this change (``make b0 B0_BUILD=build/b0_clock``, on ``3b5bfb4``
with the change to the script before it was committed) gave:

======================================== ==================== ====================
Figure                                   Without the repair   With the repair
======================================== ==================== ====================
Core clock spread at SS                  120.0 ps             116.3 ps
Port registers from their mean at SS     63.8 ps              56.3 ps (limit 58.8)
Setup after the routing stage            +53.0 ps             +55.6 ps
Hold after the routing stage             +15.0 ps             +15.0 ps
Global route overflow after repair       2 edges              5 edges
Router violations                        0                    0
Hold at FF alone after the hold ECO      +12.3 ps             +5.2 ps
Standard-cell area against A0            +0.44%               +0.22%
======================================== ==================== ====================

The B0 checks pass on both layouts (``make b0-checks``, with
``B0_BUILD=build/b0_clock`` for the second).

Not run
-------

Sign-off was started on the layout of ``1f53598``, without the clock repair,
in the groups placement, macros, grid, routing, frozen and goals
(``build/signoff/b0_try1``). Placement (4 items), grid (7) and macros (31)
passed. Routing, frozen and goals had not finished when this record was
written, and neither had the equivalence check of that layout's netlist
(``make b0-eqcheck``). Sign-off's timing group, the whole B0 sign-off, and
sign-off and equivalence on the layout with the clock repair were not run. The global route overflow is not 0, and stays a miss until the
corridor west of the block descriptors is given more room.
