First whole sign-off run
========================

``make signoff`` ran on a new machine from a clean build of ``8a295b7``:
every stage from synthesis to GDS, then ``signoff run
signoff/tomatillo_bm.toml`` over both modes and all corners, then the
project's own checks. The layout matched the earlier ``c71390c`` run to the
picosecond (flow setup +31.1 ps, hold +15.0 ps, no overflow, no router
violation). The sign-off command finished after 5,001 s with its verdict::

   SIGNOFF FAIL tomatillo_bm (not signed off): 18 passed; failed: gatesim,
   structure, ir, drc, clocks, sdc, constrained, exceptions, record; open:
   bench, mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks that follow it (xcheck, scan shift through every
chain on the final netlist, SLVT share, utilization) all passed.

Results
-------

============= ======= ==============================================================
Check         Verdict Figure or cause
============= ======= ==============================================================
design        pass
bench         open    ``test=backpressure,seed=2`` fails (the listed allocator fault)
coverage      pass    lines 99.9%, branches 99.7%
mutants       open    cannot run while that bench run fails
gatesim       fail    the same run fails on the synthesized and the final netlist,
                      from three random starts and from all ones; the other 22
                      items pass
size          pass    78,562 cells synthesized
equiv, rtl    pass
structure     fail    78 unread inputs not listed
crossings     pass    68 crossings
placement     pass    95,761 placed cells, utilization 53.9% with repair cells
macros        pass
grid          pass
routing       pass    0 router violations
power         pass    116.4 mW on the workload, 95.7 mW of it in the SRAMs (est.)
ir            fail    VDD drops 4.45% (31.2 mV) at the east edge (448.8, 80.7),
                      limit 3%
drc           fail    no marker beyond the stock classes in 212 of 1,058 windows,
                      so the pending row for DRC covered nothing
lvs           pass
slack         pass    setup +51.6 ps (func SS), hold +10.9 ps (func FF)
electrical    pass
clocks,       error   the timing audit had not finished after 60 minutes
sdc,
constrained,
exceptions
goals         pass    1,000 and 1,000 beats per kcycle, descriptor latency 7
record        error   no row in ``runs/signoff.csv`` yet
============= ======= ==============================================================

Causes and fixes
----------------

Unread inputs. ``in_tkeep`` is ignored because the length is authoritative,
``ahb_htrans[0]`` does not matter because NONSEQ and SEQ transfers are served
alike, and ``ahb_hwdata[31:19]`` lie above the widest writable field (a
queue limit of 19 bits). The configuration now lists them under
``[[allow]]`` with those reasons.

IR drop. The block had one M7 supply strap of each net every 90 um, and the
east edge lies in a strip reserved for the top level, 73 um from the nearest
VDD strap, so its current crossed that distance on M6. The grid now puts two
straps of each net in every free strip. On the same netlist this adds 7,199
M6 to M7 vias (16,137 to 23,336) and still routed without overflow, and
``signoff run --only power,ir`` on that layout read::

   PASS  ir           2 of 2 items passed, 2042 s
       drop/VDD: 1.3361 % (at most 3), 9.35 mV at output16469 (448.848, 94.23)
       drop/VSS: 1.0134 % (at most 3), 7.09 mV at sram_clock_buffer_10 (347.544, 108.54)

DRC. The deck ran on 212 windows, a fifth of the die. Its 82,535 markers
all lie in rules that stock blocks break too (supply via arrays, cell
abutment, M4 and M5 wire rules that the technology LEF does not give the
router), so the pending row was removed. Other windows have not been checked.

Timing audit. The checks clocks, sdc, constrained and exceptions share one
timer session for each mode, which asks the timer about every port. The
functional session had reported 394 of the 2,456 ports after about 50
minutes and was stopped by the time-out. Timed alone with the same netlist,
parasitics and constraints, one path search from a single input port took
1.2 s, and 0.9 to 1.4 s with the clock-to-clock exceptions taken out, so the
exceptions are not the cause. The configuration now sets ``patience = 3``,
which triples every time-out.

Second whole run
----------------

``make signoff`` ran again from a clean build of ``dced795``, which holds the
allocator fix, the dequeue's owner table, the unread-input list, the denser
M7 straps and ``patience = 3``. The flow reached GDS with setup +42.3 ps and
hold +15.0 ps in its own timing, no overflow and no router violation, in
96,388 placed cells. The sign-off command ended after 5,645 s::

   SIGNOFF FAIL tomatillo_bm (not signed off): 27 passed; failed: mutants,
   record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.074123 hold_slack_ns=0.007515 power_mw=116.41

Both failures were bookkeeping. The pending row for mutants, read when the
run started, covered nothing once the back-pressure run passed (26 of 30
caught, 14 of 20 in control logic, at the bars), and the row was removed in
``440b73f``. ``runs/signoff.csv`` did not exist yet. ``signoff run --only
size,placement,slack,power,ir --record`` on the same layout, with the bench of
``c6471b9``, wrote the seven figures of size, placement and slack. Power and
IR drop ended in ERROR there, because the workload run that gives their
activity now fails in its same-bank phase on the final netlist too.

The timing audit finished this time, in about 85 minutes of its 180, and
the checks that share it passed::

   PASS  exceptions   3 of 3 items passed, 5637 s
   PASS  clocks       16 of 16 items passed, 5640 s
   PASS  constrained  19 of 19 items passed, 5641 s
   PASS  sdc          23 of 23 items passed, 5645 s
       port_skew/func/SS/core_clk 0.027439 ns (at most 0.0588), 0 of 2490 port registers over

=================================== ================ ================
Figure                              ``8a295b7``      ``dced795``
=================================== ================ ================
Setup, func SS                      +51.6 ps         +74.1 ps
Hold, func FF                       +10.9 ps         +7.5 ps
Setup, shift SS                     +762.2 ps        +695.9 ps
IR drop, VDD                        4.45%            1.04%
DRC beyond stock rules              0                0 (82,064 stock markers)
Placed cells                        95,761           96,388
Synthesized cells                   78,562           79,241
Flip-flops                          25,211           25,864
Coverage, lines and branches        99.9%, 99.7%     99.6%, 99.4%
Mutants caught                      not run          26 of 30, 14 of 20
Power on the workload (est.)        116.4 mW         116.4 mW
=================================== ================ ================

Not checked in this run: DRC covered 212 of the 1,058 windows. The bench
that this run used was the one of ``dced795``, before the directed tests of
the second review were merged.

Third whole run
---------------

The reorder fix of ``10695fc`` made every bench run pass, so the pending list
was emptied and ``make signoff`` ran on the layout of that RTL. It was
stopped after 45 minutes, once slack had failed on hold at FF::

   fail hold/func/FF: -0.003869 ns (at least 0), deq_data[39] to
   u_backend.u_dequeue.g_wait[1].stored[39]$_DFF_P_/D; 4 of 55704
   endpoints miss

The flow's own timing, with both corners in one session, read +15.0 ps
there. The capture register sits behind a clock gate and an extra leaf
buffer, about 37 ps after the mean arrival that the port budgets count from.
Timed at FF alone on extracted wires, with the constraints read again once
the wires were known, the routed block read -21.4 ps on 16 input-port
endpoints. A hold ECO stage (``8a2a0d5``) now does that on the routed
database and adds delay cells at a margin of 5 ps: 211 cells, +12.0 ps in
its own timing, no router violation. Raising the route stage's hold margin
from 15 to 25 ps instead was tried on a copy of the build and added 13,826
hold buffers, which would have broken the cell ceiling.

``make signoff`` then ran on ``087f3bf`` with the ECO in the flow. The
sign-off command ended after 6,809 s::

   SIGNOFF FAIL tomatillo_bm (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed, among them bench, coverage, mutants,
gatesim, power, IR drop, slack, DRC, LVS and the timing audit. The record
check failed because 15 of the run's figures, the bench figures among them,
were not yet in ``runs/signoff.csv``, which only ``--record`` writes. The
project's own checks passed. Figures from its summary line::

   setup_slack_ns=0.097039 hold_slack_ns=0.003509 power_mw=118.81
   synth_cells=79273 bench_egress_beats_per_kcycle=1000
   bench_same_bank_egress_beats_per_kcycle=1000 bench_descriptor_latency_cycles=7

Seven mutants survived, all of them on the list left after the second run:
three in the general draw (27 of 30 caught: the scheduler's parity
preference, the bank credit ``within_limit`` flag and a headroom value bit)
and four in the control draw (16 of 20: the reset values of ``mem_wlast``
and ``read_done``, and the block lists' ``summary_load`` and ``job_lane``).
The bench of ``087f3bf`` did not yet hold the sharper tests merged after it.

Fourth whole run
----------------

``signoff run signoff/tomatillo_bm.toml --record`` ran on ``c18cdce``, the
same layout as the third run with the pending list emptied. It wrote the 22
figures to ``runs/signoff.csv`` and ended after 6,706 s::

   SIGNOFF PASS tomatillo_bm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

=================================== ================ ================
Figure                              ``087f3bf``      ``c18cdce``
=================================== ================ ================
Setup, func SS                      +97.0 ps         +97.0 ps
Hold, func FF                       +3.5 ps          +3.5 ps
IR drop, VDD and VSS                \-               1.01%, 1.14%
DRC beyond stock rules              0                0 (85,994 stock markers)
Synthesized cells                   79,273           79,273
Power on the workload (est.)        118.8 mW         118.5 mW
Same-bank egress, beats per kcycle  1,000            1,000
=================================== ================ ================

Not checked in this run: DRC covered 212 of the 1,058 windows, and the IR
figures of the third run were not kept. The project's own checks did not run
with it, because it called the sign-off command alone; they passed on the
same layout in the third run. The testbench of this run is the one of
``c18cdce``, before the mixed-traffic window and the last two mutant tests
were merged; the clean-clone CI of ``44d5020`` ran the merged bench.

Surviving mutants
-----------------

The clean-clone CI of ``44d5020``, with the sharper tests merged, caught 28
of 30 mutants and 17 of 20 in control logic. The five that survived, and
what each changes:

=============================================== ===========================================
Mutant                                          What it changes
=============================================== ===========================================
``bm_bank_scheduler.sv:187``, the parity        The scheduler takes the oldest candidate,
preference stuck at 0                           which the plan also allows. Only the read
                                                order changes, and with it the 12-cycle
                                                credit figures, which are printed, not
                                                judged.
``bm_bank_credit.sv:76``, ``within_limit``      Bank 8 alone cannot use a credit returned
inverted                                        in the same cycle, and keeps going over a
                                                lowered MEM_CREDITS. The bench loads one
                                                bank group under a credit hold, and bank 8
                                                is not in it. A test that spreads reads
                                                over all banks under the hold is not
                                                written.
``bm_write_lane.sv:326``, reset value of        ``mem_wlast`` is high only during core
``mem_wlast`` inverted                          reset, with ``mem_wvalid`` low and the
                                                controller in reset. The interface gives
                                                it a meaning only on a beat.
``bm_staging.sv:107``, reset value of           The capture registers load the idle SRAM's
``read_done`` inverted                          output once more, one cycle later, and the
                                                first pop replaces it before any use.
``bm_block_lists.sv:480``, ``start_move``       ``job_lane`` is read only during a
stuck at 1                                      crossing job, and throughout one it equals
                                                the job's own lane.
=============================================== ===========================================

These reasons come from reading the RTL and from runs of hand-mutated
scratch copies, whose twelve bench logs matched the unmutated run's. They
were not proved.

Fifth whole run: A0 on its final RTL
------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
``95769f2``, the A0 freeze: the scheduler of ``c74e063`` with a window of 8,
the flow's extraction read back for timing and the hold ECO at 8 ps. It
rebuilt every stage from synthesis, and its final DEF was byte for byte the
one built in the working tree. The sign-off command ran beside the B0
layout runs and, from its 87th minute, beside the B0 sign-off, and ended
after 9,981 s::

   SIGNOFF PASS tomatillo_bm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

=================================== ================ ================
Figure                              ``c18cdce``      ``95769f2``
=================================== ================ ================
Setup, func SS                      +97.0 ps         +79.5 ps
Hold, func FF                       +3.5 ps          +6.2 ps
Hold, func SS                       \-               +18.8 ps
Setup, shift SS                     \-               +767.3 ps
IR drop, worst rail                 1.14%            1.09%
DRC beyond stock rules              0                0 (79,366 stock markers)
Synthesized cells                   79,273           77,533
Die area                            102,325 um2      101,630 um2
Power on the workload (est.)        118.5 mW         118.2 mW
Coverage, lines and branches        99.6%, 99.4%     99.6%, 99.4%
Mutants caught, all and control     93.3%, 85%       93.3%, 85%
=================================== ================ ================

The flow's own final stage had read +82.4 ps of setup and +8.0 ps of hold
(+8.7 ps at FF alone after the ECO), so sign-off read setup 2.9 ps and hold
2.5 ps below the flow on this layout, inside the ECO's margin of 8 ps.

Five mutants survived, as in the CI of ``44d5020`` but for one: the reset
value of the scheduler's ``within_minus_2_2`` flag took the place of the
parity preference. The others are the bank credit's ``within_limit``, and
the reset values of ``mem_wlast`` and ``read_done`` and the block lists'
``job_lane``, explained in the table above. The unit testbenches catch the
``within_limit`` and parity preference mutants (``runs/unit_benches.rst``),
but the sign-off's mutant run uses the top-level testbench alone.

Not checked in this run: DRC covered 207 of the 1,035 windows. The run used
the testbench of ``95769f2``. The testbench was then restructured so that
each test runs in an initial block of its own (``1c04082``), with the same
output for every run; the B0 sign-off below ran the restructured testbench
on the same RTL.

First whole B0 run
------------------

``make signoff-b0 SIGNOFF_FLAGS="--record -j 10"`` ran on a clean clone of
``fa639d1``. It rebuilt A0 and then B0 by the script of ``770f250`` (A0's
clock trees kept, their cells in the strip moved down with the edge), and
ran the sign-off command with ``signoff/tomatillo_bm_b0.toml`` beside the
end of the A0 run. With both runs, free memory fell to 2 GB, and the B0
command's own process was stopped twice, for about five and two minutes,
until memory was free again; its tools kept running. The command ended
after 7,163 s::

   SIGNOFF FAIL tomatillo_bm_b0 (not signed off): 28 passed; failed: clocks;
   not applicable: antenna, rebuilt, levels, faults, record
   fail slew/func/TT: 153.59 ps (at most 60), u_allocator.u_free_engine.clear_count[2]$_SDFF_PP0_/CLK; 1295 of 25266 pins over
   fail slew/shift/TT: 153.59 ps (at most 60), u_allocator.u_free_engine.clear_count[2]$_SDFF_PP0_/CLK; 1295 of 25266 pins over

Every other check passed, frozen among them (ports, logic and north pin
order against A0's final DEF: 5,854 cells added, 2,537 removed, 6,858
resized, 58,370 moved, 88,018 nets routed again). The project's checks on
B0 passed in the same run: scan shift through every chain of B0's netlist,
SLVT share, B0's utilization, cell area and pins against A0, and the
equivalence of B0's final netlist with the RTL.

=================================== ================ ================
Figure                              A0 (``95769f2``) B0 (``fa639d1``)
=================================== ================ ================
Setup, func SS                      +79.5 ps         +81.8 ps
Hold, func FF                       +6.2 ps          +8.9 ps
Hold, func SS                       +18.8 ps         +23.3 ps
IR drop, worst rail                 1.09%            1.31%
DRC beyond stock rules              0 of 207 windows 0 of 189 windows
Die area                            101,630 um2      92,402 um2
Power on the workload (est.)        118.2 mW         119.0 mW
Coverage, lines and branches        99.6%, 99.4%     99.6%, 99.4%
Mutants caught, all and control     93.3%, 85%       93.3%, 85%
Clock slew at TT, worst             within 60 ps     153.6 ps
=================================== ================ ================

Cause. B0 keeps A0's clock trees and moves the 323 tree cells that stood
in the strip, the roots among them, down by the strip's height, while
their sinks stay where the placement puts them. Those buffers then drive
longer wires than the tree builder sized them for, and the script repairs
slew on data nets only (the clock nets are left to the tree). The flow's
own timing does not report clock slew at TT, so the miss showed first in
sign-off. The two items stand in ``signoff/pending``. A fix would repair
the clock nets of the moved branches after the placement (resizing or
buffering the moved tree cells), and then needs the B0 layout and its
sign-off again. Not run: a second B0 sign-off, and ``--release`` on either
configuration.

A0 release run
--------------

``make signoff-a0 THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone
of ``961e557``, whose A0 RTL and scripts are those of the A0 freeze
``95769f2``; only the testbench's structure, the B0 and views scripts and
documents had changed. It rebuilt A0 from synthesis, and the sign-off
command, alone on the machine but for B0 layout runs, ended after 7,232 s
with the release bars applied and the figures compared with the record of
``95769f2``::

   SIGNOFF PASS tomatillo_bm: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The record check passed on all 24 figures, and every figure equalled the
recorded run's: setup +79.5 ps at func SS, hold +6.2 ps at func FF, IR drop
1.09%, power 118.2 mW (est.), clock slew at TT 31.7 ps at worst, coverage
99.6% and 99.4%, mutants 28 of 30 and 17 of 20, DRC 0 beyond the stock
rules in 207 of 1,035 windows. The project's checks in the same target
passed: xcheck, scan shift through all 8 chains, SLVT share 4.5%,
utilization 50.0%. The report is in ``build/signoff/tomatillo_bm`` of that
clone, which is not kept.

B0 release run
--------------

``make signoff-b0 THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone
of ``3e9ca9b``, with B0's clock leaf repair and the port register check
(``runs/b0.rst``). It rebuilt A0 from synthesis, with a final DEF byte for
byte that of the A0 release run, then cut B0 from it, and B0's final DEF
equalled the one built in the working tree. The sign-off command ran alone
on the machine and ended after 5,439 s, with the release bars applied and
the figures compared with B0's record of ``fa639d1``::

   SIGNOFF PASS tomatillo_bm_b0: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

The record check passed on all 24 figures; the largest moves were setup
(81.2 against 81.8 ps), hold (6.1 against 8.9 ps, within 23.5 ps), cell
area (+0.45%) and wire length (-0.9%). The project's checks in the same
target passed: scan shift through all 8 chains of B0's netlist, SLVT share
4.8%, B0's utilization (55.03%), cell area (+1.73%) and pins against A0,
and the equivalence of B0's final netlist with the RTL.

=================================== ================ ================
Figure                              B0 (``fa639d1``) B0 (``3e9ca9b``)
=================================== ================ ================
Setup, func SS                      +81.8 ps         +81.2 ps
Hold, func FF                       +8.9 ps          +6.1 ps
Hold, func SS                       +23.3 ps         +20.8 ps
Clock slew at TT, worst             153.6 ps         42.9 ps (limit 60)
Port registers from the mean, SS    38.0 ps          49.3 ps (limit 58.8)
IR drop, worst rail                 1.31%            1.32%
DRC beyond stock rules              0 of 189 windows 0 of 189 windows
Power on the workload (est.)        119.0 mW         119.2 mW
Standard-cell area                  16,380.8 um2     16,454.1 um2
Frozen against A0                   ports, logic,    ports, logic,
                                    pin order: 0     pin order: 0
                                    changes          changes
Verdict                             FAIL (clocks)    PASS, release
=================================== ================ ================

The worst clock slew is on ``u_queue_acct.u_array.g_queue[163].value[0]``,
and the port register farthest from the mean is
``u_backend.u_dequeue.g_wait[0].stored[49]``, 49.3 ps late at SS, 9.5 ps
inside the bound. Not checked in this run: DRC covered 189 of the 945
windows.


First whole B1 run
------------------

``make signoff-b1 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``da58b2e``, on the B1 layout that ``make b1`` had built from the
patches of ``bb1001f`` (final DEF byte for byte the one that a clean clone
of ``1907514`` rebuilt), beside a CI run, B1's views and the layout build of a clean clone. The sign-off
command ended after 4,477 s, most of it the timing audit::

   SIGNOFF PASS tomatillo_bm_b1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

It wrote B1's 24 figures into ``runs/signoff.csv``. The frozen check held
ports, pins, pin order, outline, placement and clock trees to B0's routed
DEF with 233 cells added, 137 removed, 13 resized and 7 moved, all within
the 201 cells listed, and 788 nets routed again. The bench ran B1's twelve
runs with the memory at the specified bank time, and the mutant run caught
30 of 30 mutants in the first draw and 18 of 20 in control logic. The two
survivors change the reset values of ``u_backend.u_write_lane.mem_wlast``
and ``u_staging.read_done``, which no port shows after reset, as in A0 and
B0. The project's checks in the same target passed: scan shift through all
8 chains (the ``fabric_clk`` chain now 81 flip-flops), SLVT share 4.8%, B1's
pins against B0, the frozen except list against both layouts, cell area
+1.81% against A0, every register, clock gate and SRAM clock pin at most
45.6 ps at TT, and the equivalence of B1's final netlist with the patched
RTL.

=================================== ================ ================
Figure                              B0 (``3e9ca9b``) B1 (``da58b2e``)
=================================== ================ ================
Setup, func SS                      +81.2 ps         +79.4 ps
Hold, func FF                       +6.1 ps          +5.8 ps
Hold, func SS                       +20.8 ps         +20.6 ps
Clock slew at TT, worst register    42.9 ps          41.5 ps (limit 60)
Port registers from the mean, SS    49.3 ps          47.7 ps (limit 58.8)
IR drop, worst rail                 1.32%            1.32%
DRC beyond stock rules              0 of 189 windows 0 of 189 windows
Power on the workload (est.)        119.2 mW         119.6 mW
Standard-cell area                  16,454.1 um2     16,468.0 um2
Same-bank beats, 4 and 5 credits    1,000 (faster    985 and 989; 1,000
                                    bank model)      and 1,000
Verdict                             PASS, release    PASS, record
=================================== ================ ================

Not checked in this run: DRC covered 189 of the 945 windows.

B1 release run
--------------

``make signoff-b1 THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone
of ``5300b96``, which holds B1's record. It rebuilt A0, B0 and B1 from
synthesis, with final DEFs byte for byte those of the working tree, and the
sign-off command ended after 4,367 s, with the release bars applied and the
figures compared with B1's record of ``da58b2e``::

   SIGNOFF PASS tomatillo_bm_b1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

The record check passed on all 26 items, and every main figure equalled the
record run's: setup +79.4 ps at func SS, hold +5.8 ps at func FF, clock
slew 41.5 ps at TT, port registers within 47.7 ps of the mean, IR drop
1.32%, power 119.6 mW (est.) and cell area 16,468.0 um2. The project's
checks in the same target passed: scan shift, SLVT share, B1's pins, frozen
except list, cell area and clock pins, and the equivalence of B1's final
netlist with the patched RTL. Not checked in this run: DRC covered 189 of
the 945 windows.

Release 1.2: A0
---------------

``make signoff-a0 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``fdc1d35``, on the A0 that ``make final`` built from the mended
RTL (``runs/core_mend.rst``), beside a CI run of ``c811587`` and the
hand-off views. The sign-off command ended after 3,146 s::

   SIGNOFF PASS tomatillo_bm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

It wrote A0's 22 figures into ``runs/signoff.csv``. The bench ran the
twelve runs of ``design.json``, ``protocol+return_order`` among them, and
the mutant run caught 28 of 30 mutants in its first draw and 17 of 20 in
control logic. The survivors change the reset value of the scheduler's
``within_minus_2_2``, the bank credit's ``within_limit`` of a changed
MEM_CREDITS, the reset values of ``mem_wlast`` and ``read_done``, and hold
``start_move`` of the block engine at 1 in ``job_lane``. The project's
checks in the same target passed: xcheck of the final netlist, scan shift
through all 8 chains, SLVT share 5.1% and starting utilization 50.0%.

=================================== ===================
Figure                              A0 (``fdc1d35``)
=================================== ===================
Setup, func SS                      +91.2 ps
Hold, func FF                       +8.6 ps
Hold, func SS                       +20.9 ps
Clock slew at TT, worst register    34.7 ps
Port registers from the mean        28.1 ps
IR drop, worst rail                 1.13%
DRC beyond stock rules              0 of 207 windows
Power on the workload (est.)        117.5 mW
Standard-cell area                  16,151.1 um2
Placed cells                        92,100
Coverage, lines and branches        99.6%, 99.4%
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 207 of the 1,035 windows.

Release 1.2: B1
---------------

``make signoff-b1 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``a3e16e7``, on the B1 that ``make b1`` had built from B0 of the
mended RTL (final DEFs: A0 ``b8bfe7e8``, B0 ``cf156f11``, B1 ``a8bdaccb``,
by their SHA-256). The sign-off command ended after 2,887 s::

   SIGNOFF PASS tomatillo_bm_b1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

It wrote B1's figures into ``runs/signoff.csv``. The frozen check held
ports, pins, pin order, outline, placement and clock trees to B0's routed
DEF with 170 cells added, 129 removed, 23 resized and 15 moved, all within
the 246 cells listed, and 565 nets routed again, against bounds of 249 and
774. The bench ran B1's twelve runs, ``return_order`` among them, and the
mutant run caught 30 of 30 in its first draw and 18 of 20 in control logic;
the survivors change the reset values of ``mem_wlast`` and ``read_done``
(the unit check of ``mem_wlast`` in ``bm_write_lane_tb`` kills the first,
and no port shows the second). The project's checks in the same target
passed: scan shift through all 8 chains, SLVT share 5.4%, B1's pins, the frozen
except list, cell area +1.33% against A0, every register, clock gate and
SRAM clock pin at most 45.2 ps at TT, and the equivalence of B1's final
netlist with the patched RTL.

=================================== ===================
Figure                              B1 (``a3e16e7``)
=================================== ===================
Setup, func SS                      +85.0 ps
Hold, func FF                       +7.1 ps
Hold, func SS                       +26.1 ps
Clock slew at TT, worst register    40.5 ps
Port registers from the mean        47.9 ps
IR drop, worst rail                 1.28%
DRC beyond stock rules              0 of 189 windows
Power on the workload (est.)        118.9 mW
Standard-cell area                  16,366.6 um2
Placed cells                        94,912
Coverage, lines and branches        99.7%, 99.7%
Same-bank phase, 4 credits          985 in, 989 out
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 189 of the 945 windows.

Release 1.2: B0
---------------

``make signoff-b0 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``4f5d1c4``, whose RTL, top-level bench and layout scripts are
those of ``fdc1d35``. ``make final`` and ``make b0`` had rebuilt A0 and B0
from synthesis on a new machine, with final DEFs equal to those of the A0
and B1 runs above (A0 ``b8bfe7e8``, B0 ``cf156f11``, by their SHA-256).
The sign-off command ended after 2,763 s::

   SIGNOFF PASS tomatillo_bm_b0: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

It wrote B0's 22 figures into ``runs/signoff.csv``. The frozen check found
0 changes of ports, logic and north pin order against A0. The bench ran
the twelve runs of A0's ``design.json``, and the mutant run caught 28 of 30
in its first draw and 17 of 20 in control logic, with the survivors of A0's
run: ``within_minus_2_2``'s reset value, ``within_limit`` of a changed
MEM_CREDITS, the reset values of ``mem_wlast`` and ``read_done``, and
``start_move`` held at 1 in ``job_lane``. The project's checks in the same
target passed: scan shift through all 8 chains, SLVT share 5.4%, B0's
checks against A0 (starting utilization 55.02%, cell area +1.23%, pins)
and the equivalence of B0's final netlist with the RTL.

=================================== ===================
Figure                              B0 (``4f5d1c4``)
=================================== ===================
Setup, func SS                      +90.1 ps
Hold, func FF                       +8.2 ps
Hold, func SS                       +26.1 ps
Clock slew at TT, worst register    44.2 ps
Port registers from the mean        48.4 ps
IR drop, worst rail                 1.28%
DRC beyond stock rules              0 of 189 windows
Power on the workload (est.)        118.4 mW
Standard-cell area                  16,349.0 um2
Placed cells                        94,871
Coverage, lines and branches        99.6%, 99.4%
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 189 of the 945 windows.

Release 1.3: A0
---------------

``make signoff-a0 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``d954997`` on the A0 that ``make final`` built with the setup ECO
of ``ca5b4e2``. The sign-off command ended after 5,520 s, of which the
timing audit took most while a CI run shared the machine::

   SIGNOFF PASS tomatillo_bm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

It wrote A0's figures into ``runs/signoff.csv``. The bench ran the twelve
runs of ``design.json``. The mutant run caught 26 of 30 in its first draw
(at least 85% asked) and 17 of 20 in control logic. Besides the survivors
of release 1.2 (``within_minus_2_2``'s reset value, ``within_limit`` of a
changed MEM_CREDITS, the reset values of ``mem_wlast`` and ``read_done``,
and ``start_move`` held at 1), two survivors sit in the new logic:
``free_clear`` of a slot hit stuck at 0 and one bit of the block engine's
search order inverted. The allocator unit bench refuses both (``make
unit-mutants-fail``). The project's checks in the same target passed:
xcheck of the final netlist, scan shift through all 8 chains, SLVT share
5.7% and starting utilization 50.0%.

An earlier run of the same target on ``0e60431``, before the setup ECO,
failed ``slack`` on one endpoint (-0.6 ps at func SS, ``in_tuser[2]`` to
``in_tready``) and was stopped after its ``rtl`` check
(``free_path.rst``).

=================================== ===================
Figure                              A0 (``d954997``)
=================================== ===================
Setup, func SS                      +51.5 ps
Hold, func FF                       +4.2 ps
Hold, func SS                       +19.7 ps
Clock slew at TT, worst register    35.3 ps
Port registers from the mean        42.6 ps
IR drop, worst rail                 0.99%
DRC beyond stock rules              0 of 212 windows
Power on the workload (est.)        118.7 mW
Standard-cell area                  16,631.6 um2
Placed cells                        97,881
Coverage, lines and branches        99.6%, 99.4%
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 212 of the 1,058 windows.

Release 1.3: B0
---------------

``make signoff-b0 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``d954997`` on the B0 that ``make b0`` cut from the A0 above. The
sign-off command ended after 6,160 s::

   SIGNOFF PASS tomatillo_bm_b0: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

It wrote B0's figures into ``runs/signoff.csv``. The frozen check found 0
changes of ports, logic and north pin order against A0. The mutant run
caught 26 of 30 and 17 of 20 in control logic, with A0's survivors. In the
same target scan shift through all 8 chains, SLVT share 6.4%, starting
utilization 54.97%, the pins and the equivalence of B0's final netlist with
the RTL passed, and B0's check of standard-cell area failed at +3.04%
against A0 (limit +2%), a listed miss.

=================================== ===================
Figure                              B0 (``d954997``)
=================================== ===================
Setup, func SS                      +36.6 ps
Hold, func FF                       +6.2 ps
Hold, func SS                       +27.0 ps
Clock slew at TT, worst register    43.3 ps
Port registers from the mean        58.0 ps
IR drop, worst rail                 1.05%
DRC beyond stock rules              0 of 194 windows
Power on the workload (est.)        120.2 mW
Standard-cell area                  17,136.7 um2
Placed cells                        103,331
Coverage, lines and branches        99.6%, 99.4%
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 194 of the 966 windows.

Release 1.3: B0 with the hold repair of 24fc68d
-----------------------------------------------

The B0 above failed the requirement on standard-cell area, so B0's script
was changed to pad only the hold ends that miss (``24fc68d``, B0 outline
record, Hold repair on the A0 of release 1.3) and B0 was cut again from
the same A0. ``make signoff-b0 THREADS=8 SIGNOFF_FLAGS=--record`` ran in
the working tree at ``4a7a9a5``. The sign-off command ended after 6,371 s,
while a CI run shared the machine for its first 15 minutes::

   SIGNOFF PASS tomatillo_bm_b0: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

It wrote B0's figures into ``runs/signoff.csv``. The frozen check found 0
changes of ports, logic and north pin order against A0. The mutant run
caught 26 of 30 and 17 of 20 in control logic, with A0's survivors. In the
same target scan shift through all 8 chains, SLVT share 7.5%, starting
utilization 54.97%, standard-cell area +1.83% against A0, the pins and the
equivalence of B0's final netlist with the RTL passed.

=================================== =================== ===================
Figure                              B0 (``d954997``)    B0 (``4a7a9a5``)
=================================== =================== ===================
Setup, func SS                      +36.6 ps            +29.5 ps
Hold, func FF                       +6.2 ps             +4.5 ps
Hold, func SS                       +27.0 ps            +23.1 ps
Clock slew at TT, worst register    43.3 ps             43.5 ps
Port registers from the mean        58.0 ps             55.3 ps
IR drop, worst rail                 1.05%               1.05%
DRC beyond stock rules              0 of 194 windows    0 of 194 windows
Power on the workload (est.)        120.2 mW            120.0 mW
Standard-cell area                  17,136.7 um2        16,935.7 um2
Placed cells                        103,331             100,031
Coverage, lines and branches        99.6%, 99.4%        99.6%, 99.4%
Verdict                             PASS, record        PASS, record
=================================== =================== ===================

Not checked in this run: DRC covered 194 of the 966 windows.

Release 1.3: B1
---------------

``make signoff-b1 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``7853484``, on the B1 that ``make b1`` patched onto the B0 above.
The sign-off command ended after 5,493 s::

   SIGNOFF PASS tomatillo_bm_b1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

It wrote B1's figures into ``runs/signoff.csv``. The frozen check held
ports, pins, pin order, outline, placement and clock trees to B0's routed
DEF with 153 cells added, 125 removed, 10 resized and 7 moved, all within
the 192 cells listed, and 545 nets routed again, against bounds of 249 and
774. The mutant run caught 27 of 30 and 17 of 20 in control logic. Its
survivors are ``free_clear`` of a slot hit stuck at 0 and a bit of the
block engine's search order (both killed by ``make unit-mutants-fail``),
the reset values of ``mem_wlast`` and ``read_done``, ``start_move`` held at
1, and bit 0 of the free buffer's write index in ``bm_allocator`` stuck at
0, which no test was shown to kill. The project's checks in the same
target passed: scan shift through all 8 chains, SLVT share 7.5%, B1's
pins, the frozen except list, cell area +1.88% against A0, every register,
clock gate and SRAM clock pin at most 45.6 ps at TT, and the equivalence
of B1's final netlist with the patched RTL.

=================================== ===================
Figure                              B1 (``7853484``)
=================================== ===================
Setup, func SS                      +29.9 ps
Hold, func FF                       +5.4 ps
Hold, func SS                       +23.1 ps
Clock slew at TT, worst register    40.9 ps
Port registers from the mean        55.4 ps
IR drop, worst rail                 1.06%
DRC beyond stock rules              0 of 194 windows
Power on the workload (est.)        120.3 mW
Standard-cell area                  16,944.6 um2
Placed cells                        100,059
Coverage, lines and branches        99.7%, 99.7%
Same-bank phase, 4 credits          985 in, 989 out
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 194 of the 966 windows.

Release 1.4: A0
---------------

``make signoff-a0 THREADS=8 SIGNOFF_FLAGS=--record`` started in the working
tree at ``3cc136b``, on the A0 that ``make final`` built from the RTL of the
retire mend (``runs/retire_mend.rst``). Commits to the unit benches, the
flow's B0 stages and the documents landed while it ran; its bench, mutant
and coverage checks had finished before the top-level testbench changed in
``860d8b1``. The sign-off command's last check ended after 3,237 s::

   SIGNOFF PASS tomatillo_bm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

It wrote A0's figures into ``runs/signoff.csv``. The bench ran the twelve
runs of ``design.json``. The mutant run caught 26 of 30 in its first draw
and 16 of 20 in control logic. Besides the survivors of release 1.3, one
sits in the new logic: the next slot's retiring term stuck at 0, which the
pool bench's ``next_retire_free`` now refuses (``make unit-mutants-fail``,
``c6b719c``). The project's checks in the same target passed: xcheck of the
final netlist, scan shift through all 8 chains, SLVT share 5.2% and
starting utilization 50.0%.

=================================== ===================
Figure                              A0 (``3cc136b``)
=================================== ===================
Setup, func SS                      +80.1 ps
Hold, func FF                       +7.1 ps
Hold, func SS                       +18.9 ps
Clock slew at TT, worst register    36.3 ps
Port registers from the mean        22.0 ps
IR drop, worst rail                 1.09%
DRC beyond stock rules              0 of 212 windows
Power on the workload (est.)        118.2 mW
Standard-cell area                  16,436.7 um2
Placed cells                        95,786
Coverage, lines and branches        99.6%, 99.4%
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 212 of the 1,058 windows.

Release 1.4: B0
---------------

``make signoff-b0 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``eaee248``, on the B0 that ``make b0`` cut from the A0 above with
the script of ``ba920d6``, which reads the constraints again before its
repairs (B0 outline record, Cell area of release 1.4). A first run on the
B0 of ``96b831d``, 2.21% over A0's cell area, was stopped after about 40
minutes when that fix replaced it. The sign-off command's last check ended
after 3,299 s::

   SIGNOFF PASS tomatillo_bm_b0: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

It wrote B0's figures into ``runs/signoff.csv``. The frozen check found 0
changes of ports, logic and north pin order against A0. The mutant run
caught 26 of 30 and 16 of 20 in control logic, with A0's survivors. In the
same target scan shift through all 8 chains, SLVT share 5.7%, starting
utilization 54.97%, standard-cell area +0.96% against A0, the pins and the
equivalence of B0's final netlist with the RTL passed.

=================================== ===================
Figure                              B0 (``eaee248``)
=================================== ===================
Setup, func SS                      +50.1 ps
Hold, func FF                       +5.4 ps
Hold, func SS                       +22.8 ps
Clock slew at TT, worst register    46.4 ps
Port registers from the mean        50.5 ps
IR drop, worst rail                 1.00%
DRC beyond stock rules              0 of 194 windows
Power on the workload (est.)        119.2 mW
Standard-cell area                  16,594.3 um2
Placed cells                        97,464
Coverage, lines and branches        99.6%, 99.4%
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 194 of the 966 windows.

Release 1.4: B1
---------------

``make signoff-b1 THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at ``82f7699``, on the B1 that ``make b1`` patched onto the B0 above.
The sign-off command's last check ended after 2,987 s::

   SIGNOFF PASS tomatillo_bm_b1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

It wrote B1's figures into ``runs/signoff.csv``. The frozen check found no
change outside the except list of 181 cells, with 165 cells added and 563
nets routed again against the bounds of 258 and 771. The mutant run caught
27 of 30 and 16 of 20 in control logic; its seven survivors are those of
A0's draw without ``within_minus_2_2`` and ``within_limit``, which B1's
bench kills, and with bit 0 of the free buffer's write index stuck at 0,
which the allocator bench's ``free_buffer`` test kills. In the same target
scan shift through all 8 chains, SLVT share 5.7%, pins equal to B0's, the
except list, standard-cell area +1.03% against A0, every register, clock
gate and SRAM clock pin at most 46.4 ps at TT, and the equivalence of B1's
final netlist with the patched RTL passed.

=================================== ===================
Figure                              B1 (``82f7699``)
=================================== ===================
Setup, func SS                      +48.9 ps
Hold, func FF                       +5.9 ps
Hold, func SS                       +21.3 ps
Clock slew at TT, worst register    39.6 ps
Port registers from the mean        50.6 ps
IR drop, worst rail                 1.00%
DRC beyond stock rules              0 of 194 windows
Power on the workload (est.)        119.5 mW
Standard-cell area                  16,605.9 um2
Placed cells                        97,509
Coverage, lines and branches        99.7%, 99.7%
Verdict                             PASS, record
=================================== ===================

Not checked in this run: DRC covered 194 of the 966 windows.
