Runs
====

Each row is one run that decided something, by the commit it ran on. Setup
is the worst slack at SS and hold the worst at FF (or over SS and FF where
the stage repairs both), both from the flow's own timing unless the row says
sign-off. Stages before the clock tree use ideal clocks, and the routed rows
use the flow's own extraction. Overflow counts gcell edges over their
adjusted capacity. Cells leave out taps, fill and decap cells, and the core
is A0's of the row's commit unless the row names another. A dash means that the stage
does not produce the figure. The records beside this table give the cause
and the fix of each change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Stage reached
     - Setup (WNS, TNS)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - ``9c9297c``
     - First synthesis of the full RTL
     - synthesis
     - -814 ps before repair
     - \-
     - \-
     - \-
     - 80,366
     - Budgets in the plan
   * - ``1a48455``
     - Full-adder cell barred
     - detailed placement
     - -73 ps before, +76 ps after in the free engine
     - \-
     - \-
     - \-
     - about 87,000
     - commit message
   * - ``b86c3b6``
     - Paired bitmaps, first placement
     - detailed placement
     - +31.7 ps, 0
     - \-
     - \-
     - \-
     - 87,204
     - window
   * - ``b1208f1``
     - Window of 16
     - detailed placement
     - +31.7 ps, 0
     - \-
     - \-
     - \-
     - 87,204
     - window
   * - ``b1208f1``
     - Windows of 8 and 32
     - detailed placement
     - +55.1 ps and +61.6 ps, 0
     - \-
     - \-
     - \-
     - 84,157 and 94,461
     - window
   * - ``b1208f1`` + a
     - SRAM clock pins straight on tree nets
     - clock tree, stopped
     - SRAM clock lead -172.8 ps
     - \-
     - \-
     - \-
     - \-
     - clock tree
   * - ``b1208f1`` + b
     - A BUFx4 for each SRAM clock pin
     - clock tree, stopped
     - SRAM clock lead -40.2 ps
     - \-
     - \-
     - \-
     - \-
     - clock tree
   * - ``b1208f1`` + c
     - BUFx12f SRAM buffers, hold margin 15 ps
     - clock tree, stopped
     - 78 unconstrained ports
     - 11,045 hold cells
     - \-
     - \-
     - \-
     - clock tree
   * - ``b1208f1`` + d
     - Hold margin 5 ps
     - clock tree
     - +42.0 ps, 0
     - +5.5 ps
     - \-
     - \-
     - 95,312
     - clock tree
   * - ``b1208f1`` + e
     - Scan chains ordered by clock leaf
     - clock tree
     - +30.9 ps, 0
     - +5.5 ps
     - \-
     - \-
     - 91,812
     - clock tree
   * - ``b1208f1`` + f
     - SRAM clock lead 50 ps at FF
     - clock tree
     - +20.7 ps, 0
     - +5.5 ps
     - \-
     - \-
     - 90,546
     - clock tree
   * - ``e02b211``
     - Clock trees, SRAM clock lead 40 ps at FF
     - clock tree
     - +34.1 ps, 0
     - +5.5 ps
     - \-
     - \-
     - 90,485
     - clock tree
   * - ``e02b211``
     - Paired bitmaps, no layer adjustment
     - global route
     - \-
     - \-
     - 0, tightest 120%
     - \-
     - 90,485
     - global route
   * - ``e02b211`` + g
     - Paired bitmaps, 0.25 on every layer
     - global route
     - \-
     - \-
     - 100
     - \-
     - 90,485
     - global route
   * - ``e02b211`` + h
     - Bitmaps facing west, 0.25 on every layer
     - global route
     - \-
     - \-
     - 86
     - \-
     - 90,251
     - global route
   * - ``e02b211`` + i
     - Bitmaps facing west, adjustments by layer
     - global route
     - \-
     - \-
     - 1
     - \-
     - 90,251
     - global route
   * - ``68e4c1b``
     - Bitmap channels widened
     - detailed route and fill
     - +44.6 ps, 0
     - +8.1 ps
     - 0
     - 0 (router)
     - 92,812
     - global route
   * - ``5d0ef59``
     - Whole sign-off, stopped in DRC
     - sign-off timing
     - +85.8 ps (func SS)
     - -4.5 ps (func FF)
     - \-
     - 12,782 markers in the windows checked
     - 92,812
     - sign-off
   * - ``5d0ef59`` + j
     - Hold 15 ps and slew 10% in hand after global route
     - detailed route and fill
     - +45.6 ps, 0
     - +15.0 ps
     - 0
     - 0 (router)
     - 92,739
     - sign-off
   * - ``5d0ef59`` + j
     - Sign-off slack and electrical
     - sign-off timing
     - +85.3 ps (func SS)
     - +3.2 ps (func FF)
     - \-
     - \-
     - 92,739
     - sign-off; 21 slew misses, 541 ports without a buffer
   * - ``5d0ef59`` + k
     - Port buffers with 12 um staging channels
     - global route
     - \-
     - \-
     - 1
     - \-
     - \-
     - sign-off
   * - ``c71390c``
     - Port buffers, scan after them, hold and slew margins
     - detailed route, fill and GDS
     - +31.1 ps, 0
     - +15.0 ps
     - 0
     - 0 (router)
     - 95,679
     - sign-off
   * - ``c71390c``
     - Sign-off slack and electrical
     - sign-off timing
     - +51.6 ps (func SS)
     - +10.9 ps (func FF)
     - \-
     - \-
     - 95,679
     - sign-off; both checks pass
   * - ``8a295b7``
     - Clean build on a new machine, then the whole sign-off
     - detailed route, fill, GDS and sign-off
     - +31.1 ps, 0 (flow); +51.6 ps (func SS, sign-off)
     - +15.0 ps (flow); +10.9 ps (func FF, sign-off)
     - 0
     - 0 beyond stock classes in 212 windows
     - 95,761 placed
     - whole sign-off; IR drop 4.45%
   * - ``8a295b7`` + l
     - Two M7 straps of each net in every free strip
     - detailed route, fill, GDS, sign-off power and IR
     - \-
     - \-
     - 0
     - \-
     - \-
     - whole sign-off; IR drop 1.34%
   * - ``f7f6f7d`` + l
     - Dequeue owner table merged
     - global route, stopped
     - \-
     - \-
     - 3 gcell edges, by 1 or 2 tracks
     - \-
     - \-
     - congestion report only
   * - ``dced795``
     - Allocator fix and owner table, clean build, whole sign-off
     - detailed route, fill, GDS and sign-off
     - +42.3 ps, 0 (flow); +74.1 ps (func SS, sign-off)
     - +15.0 ps (flow); +7.5 ps (func FF, sign-off)
     - 0
     - 0 beyond stock classes in 212 windows
     - 96,388 placed
     - whole sign-off; IR drop 1.04%
   * - ``48a5d34``
     - CI on a clean clone, equivalence of the stitched netlist
     - scan stitching, equivalence
     - inconclusive after 18 minutes, no relation found between registers
     - \-
     - \-
     - \-
     - \-
     - commit message of ``6b9872a``
   * - ``6b9872a``
     - Pool slots read by role from padded copies
     - scan stitching, equivalence
     - equivalent in 37 s
     - \-
     - \-
     - \-
     - 79,221 synthesized
     - commit message
   * - ``aa52ddc``
     - Mutants with every run passing
     - sign-off bench and mutants
     - 26 of 30 caught, 14 of 20 in control
     - \-
     - \-
     - \-
     - \-
     - whole sign-off (second run)
   * - ``678150f`` + m
     - Same-bank phase split into 1,000-cycle windows, then traced at the ports
     - testbench
     - 999, 1,000, 1,000, 1,000 egress beats per kcycle
     - \-
     - \-
     - \-
     - \-
     - same bank
   * - ``f9d8a09``
     - CI on a clean clone
     - stitch, equivalence, early sign-off
     - equivalent; bench, coverage and mutants open as listed
     - \-
     - \-
     - \-
     - \-
     - README
   * - ``42cbba8``
     - CI on a clean clone
     - stitch, early sign-off
     - early sign-off passed
     - \-
     - \-
     - \-
     - 87,821 placed
     - README
   * - ``615ebb2``
     - Mutants
     - sign-off mutants
     - 22 of 30 caught, 14 of 20 in control
     - \-
     - \-
     - \-
     - \-
     - pending list
   * - ``10695fc``
     - Reorder half writes the wanted slot first
     - testbench
     - 12 of 12 runs pass; same-bank egress 1,000
     - \-
     - \-
     - \-
     - \-
     - same bank
   * - ``10695fc`` + n
     - Same-bank phase at seed 6, traced
     - testbench
     - 998 egress beats per kcycle, one read-credit stall and a 3-cycle return gap
     - \-
     - \-
     - \-
     - \-
     - same bank
   * - ``10695fc``
     - Layout of the reorder fix, whole sign-off stopped at slack
     - detailed route, fill, GDS and sign-off
     - +57.0 ps, 0 (flow)
     - +15.0 ps (flow); -3.9 ps (func FF, sign-off), 4 endpoints
     - 0
     - \-
     - 94,100 routed
     - whole sign-off (third run)
   * - ``10695fc`` + o
     - Route hold margin 25 ps
     - detailed route
     - +57.0 ps (flow)
     - +23.9 ps (flow)
     - 0
     - 0
     - 15,393 hold buffers, against 1,567
     - whole sign-off (third run)
   * - ``8a2a0d5``
     - Hold ECO at FF alone on extracted wires
     - ECO, detailed route, fill
     - \-
     - -21.4 ps before, +12.0 ps after (FF alone); 211 cells
     - \-
     - 0
     - \-
     - commit message
   * - ``087f3bf``
     - Whole sign-off with the hold ECO
     - detailed route, fill, ECO, GDS and sign-off
     - +66.3 ps placed, +57.0 ps routed, 0 (flow); +97.0 ps (func SS,
       sign-off)
     - +15.0 ps routed, +12.0 ps at FF alone after the ECO (flow); +3.5 ps
       (func FF, sign-off)
     - 0
     - 0 beyond stock classes in 212 windows
     - 79,273 synthesized, 87,451 placed, 94,311 routed; SLVT 5.1%
     - whole sign-off (third run); only the record check failed
   * - ``fb07ceb``
     - Sharper tests for the surviving mutants
     - sign-off lock, design, bench, mutants
     - 27 of 30 caught, 17 of 20 in control
     - \-
     - \-
     - \-
     - \-
     - commit messages of ``c9a1e4f`` to ``2198744``; the two later tests
       were checked on hand-mutated scratch copies of the RTL only
   * - ``95217f3``
     - Mixed-traffic window with a dequeue offered every cycle, seeds 1 to 20
     - testbench
     - egress 1,000 at 17 seeds, 982 to 987 at seeds 2, 5 and 16
     - \-
     - \-
     - \-
     - \-
     - mixed window
   * - ``c18cdce``
     - Whole sign-off with ``--record``
     - sign-off
     - +97.0 ps (func SS, sign-off)
     - +3.5 ps (func FF, sign-off)
     - 0
     - 0 beyond stock classes in 212 windows
     - 79,273 synthesized
     - whole sign-off (fourth run); SIGNOFF PASS; IR drop 1.01% VDD, 1.14%
       VSS; 118.5 mW; workload 1,000 and 1,000, latency 7
   * - ``44d5020``
     - CI on a clean clone
     - stitch, equivalence, early sign-off
     - bench 12 of 12 (workload 1,000 and 1,000, latency 7); coverage
       99.6%, 99.4%; mutants 28 of 30, 17 of 20; utilization 50.0%
     - \-
     - \-
     - \-
     - \-
     - README
   * - ``74d6701``
     - CI on a clean clone, before landing
     - stitch, equivalence, early sign-off
     - passed in 35 minutes; bench, coverage and mutants pass, equivalent
     - \-
     - \-
     - \-
     - \-
     - closing commit message
   * - ``d1891a7``
     - Unit testbenches under ``make unit``, with the credit hold, parity
       preference and refill bound tests
     - unit testbenches
     - 29 of 30 runs pass, ``ack_margin`` fails; refill D 9 for pools 1
       and 3
     - \-
     - \-
     - \-
     - \-
     - unit benches
   * - ``7275d2e``
     - ``make rate-seeds``, workload at seeds 1 to 20
     - testbench
     - fails at seeds 2, 5 and 16 (mixed egress 982, 985, 987); drain 1,000
       at every seed; same-bank egress 999 at seed 7, not judged
     - \-
     - \-
     - \-
     - \-
     - mixed window
   * - ``330d8b4``
     - ``make rate-seeds`` at ``BANK_WINDOW`` 8 and 32
     - testbench
     - the same table as at 16 at both sizes
     - \-
     - \-
     - \-
     - \-
     - mixed window
   * - ``8f8bb3a`` + p
     - Same-bank phase traced at seeds 1 to 20
     - testbench
     - egress 999 at seed 7, 1,000 at the others; the model holds at most 2
       of a bank's 4 credits when the oldest read is passed over
     - \-
     - \-
     - \-
     - \-
     - same bank
   * - ``8f8bb3a`` + q
     - Same-bank phase at MEM_CREDITS 5 and with the specified bank time
     - testbench
     - 1,000 at every seed with 5 credits; 986 to 991 with the specified bank
       time at 4 credits, 1,000 at 5
     - \-
     - \-
     - \-
     - \-
     - same bank
   * - ``4948dfa``
     - Flow timing on its own extraction, in sessions on the final database
       of ``087f3bf``
     - timing only
     - +92.6 ps with both corners (flow); +97.0 ps (func SS, sign-off of
       ``c18cdce``)
     - +5.9 ps at FF alone (flow); +3.5 ps (func FF, sign-off of
       ``c18cdce``)
     - \-
     - \-
     - \-
     - timing correlation
   * - ``63d92a7``
     - Rebuild with the ECO timed on its extraction, margin 4 ps
     - synthesis to GDS, sign-off ``--only timing``
     - +92.6 ps, 0 (flow); +98.4 ps (func SS, sign-off)
     - -3.1 ps routed, -2.5 ps before and +14.4 ps after the ECO (flow);
       +13.8 ps (func FF, sign-off)
     - 0
     - 0 router violations
     - 673 ECO delay cells
     - timing correlation; sign-off stopped in its timing audit
   * - ``450946f``
     - Rebuild with the ECO padding only the ends that miss its margin
     - synthesis to GDS, sign-off ``--only timing``
     - +92.6 ps, 0 (flow); +97.0 ps (func SS, sign-off)
     - -2.5 ps before and +4.5 ps after the ECO (flow); +3.1 ps (func FF,
       sign-off)
     - 0
     - 0 router violations
     - 14 ECO delay cells
     - timing correlation; sign-off stopped in its timing audit
   * - ``7eea199``
     - CI in the build folder, steps one after another, five cores
     - stitch, equivalence, early sign-off
     - passed in 4,099 s on a shared machine; function group 3,231 s
     - \-
     - \-
     - \-
     - \-
     - ``ci_time.rst``
   * - ``e45ec21``
     - CI in the build folder, steps side by side, five cores
     - stitch, equivalence, early sign-off
     - passed in 1,883 s on a shared machine; function group 1,877 s
     - \-
     - \-
     - \-
     - \-
     - ``ci_time.rst``
   * - ``20f4301``
     - CI on a clean clone, steps side by side, six cores
     - stitch, equivalence, early sign-off
     - passed in 1,416 s on a shared machine; function group 1,411 s
     - \-
     - \-
     - \-
     - \-
     - ``ci_time.rst``
   * - ``1f53598``
     - B0 outline on A0's routed block of ``087f3bf``
     - cut, placement, repair, full reroute, fill, ECO, GDS
     - -158.0 ps before repair, +53.0 ps after (flow)
     - -26.6 ps before, +15.0 ps routed, +12.3 ps at FF alone after the ECO
       (flow)
     - 1 edge, one track over, let through
     - 0
     - 95,387 routed (16,570.8 um2, +0.44% on A0)
     - ``b0.rst``
   * - ``3680b2b``
     - B0 on A0's routed block of ``b5685d0``, cells within 60 um of the
       edge placed again, clock trees built again
     - global route, stopped on overflow
     - \-
     - \-
     - 9 edges, one track over each
     - \-
     - 33,414 moved, 50.2 um on average
     - ``b0.rst``
   * - ``3680b2b``
     - The same with ``B0_FREE_BAND`` of 120 um and of the whole core, and
       with layer adjustments down to 0.05 below A0's (not kept)
     - global route, stopped on overflow
     - \-
     - \-
     - 1 to 11 edges
     - \-
     - \-
     - ``b0.rst``
   * - ``152c681``
     - B0 on A0's routed block of ``b5685d0``, band of 120 um, no nets
       routed first for timing
     - repair on the global routes, stopped on overflow after it
     - -104.8 ps before repair (flow)
     - -55.8 ps before repair, 4,155 hold buffers added (flow)
     - 0, then 25 edges after the repairs
     - \-
     - 56,337 moved, 39.6 um on average
     - ``b0.rst``
   * - ``95769f2``
     - A0 with the scheduler of ``c74e063``, window 8, extraction read back,
       hold ECO at 8 ps
     - synthesis to GDS (``make final``)
     - +82.4 ps, 0 (flow)
     - +8.0 ps, +8.7 ps at FF alone after the ECO (flow)
     - 0
     - 0 router violations
     - 77,533 synthesized, 92,916 routed
     - whole sign-off
   * - ``95769f2``
     - Whole A0 sign-off, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
       clone
     - sign-off, project checks, seed regression
     - +79.5 ps (func SS, sign-off)
     - +6.2 ps (func FF, sign-off)
     - \-
     - 0 beyond stock in 207 of 1,035 windows
     - 16,174.7 um2
     - ``whole_signoff.rst``
   * - ``fa7718d``
     - CI on a clean clone with an empty HOME, steps side by side
     - stitch, equivalence, early sign-off, unit testbenches
     - passed in 11 minutes
     - \-
     - \-
     - \-
     - \-
     - ``ci_time.rst``
   * - ``770f250``
     - B0 on the A0 of ``95769f2``, A0's clock trees kept
     - cut to GDS (``make b0``)
     - +83.5 ps (flow)
     - +8.1 ps, +8.4 ps at FF alone after the ECO (flow)
     - 3 edges, one track each, let through
     - 0 router violations
     - 96,233 routed, 16,380.8 um2 (+1.27%)
     - ``b0.rst``
   * - ``95769f2``
     - ``make rate-seeds`` at windows 8, 16 and 32, seeds 1 to 20
     - testbench
     - 1,000 in the mixed window and the drain at every seed and window;
       same-bank egress 999 at seeds 6 and 7, 998 at 19, listed
     - \-
     - \-
     - \-
     - \-
     - ``mixed_window.rst``, ``window.rst``
   * - ``fa639d1``
     - Whole B0 sign-off, ``make signoff-b0 SIGNOFF_FLAGS=--record`` on a
       clean clone
     - sign-off, B0 checks, equivalence
     - +81.8 ps (func SS, sign-off); fails clock slew at TT, 153.6 ps
       against 60 ps
     - +8.9 ps (func FF, sign-off)
     - \-
     - 0 beyond stock in 189 of 945 windows
     - 16,380.8 um2
     - ``whole_signoff.rst``
   * - ``fa639d1``
     - ``make views`` on the A0 of ``95769f2`` and its B0
     - hand-off views of both revisions
     - every view check passed, 6.5 minutes
     - \-
     - \-
     - \-
     - \-
     - ``views.rst``
   * - ``8adce5d``
     - CI on a clean clone with an empty HOME
     - stitch, equivalence, early sign-off, unit testbenches
     - passed in 11 minutes
     - \-
     - \-
     - \-
     - \-
     - ``ci_time.rst``
   * - ``961e557``
     - Whole A0 sign-off with ``--release``, ``make signoff-a0
       SIGNOFF_FLAGS=--release`` on a clean clone
     - sign-off with the release bars, the record compared, project checks
     - +79.5 ps (func SS, sign-off)
     - +6.2 ps (func FF, sign-off)
     - \-
     - 0 beyond stock in 207 of 1,035 windows
     - 16,174.7 um2
     - ``whole_signoff.rst``
   * - ``961e557r``
     - B0 with ``repair_clock_tree`` after the band's placement
     - placement repair
     - \-
     - \-
     - \-
     - \-
     - clock slew 207.9 ps at SS before and after
     - ``b0.rst``
   * - ``961e557s``
     - B0 with subtrees under every slow clock net, non-default rule
     - global route, stopped on overflow
     - \-
     - \-
     - 55 and 33 edges
     - \-
     - \-
     - ``b0.rst``
   * - ``961e557t``
     - As s without the non-default rule, over 35, 45 and 60 ps
     - cut to GDS (45 ps); the others were stopped by hand in detailed routing
     - +58.9 ps at 45 ps (flow)
     - +9.3 ps (flow)
     - 6 to 8 edges
     - 0 router violations
     - +4.80% at 45 ps (1,688 clock buffers)
     - ``b0.rst``
   * - ``961e557u``
     - B0 leaf buffers share their sinks, drivers move, subtrees over 60 ps
     - cut to GDS
     - +78.6 ps (flow)
     - +8.0 ps (flow)
     - 1 edge
     - 0 router violations
     - +1.63%
     - ``b0.rst``
   * - ``961e557v``
     - As u, clock gates moved first and their pins counted
     - cut to GDS
     - +80.2 ps (flow)
     - +8.4 ps (flow)
     - 3 edges
     - 0 router violations
     - +2.77%
     - ``b0.rst``
   * - ``961e557w``
     - As v, slow clock gates upsized, no subtree on a net that drives
       buffers; subtrees over 50 and 55 ps, and over 55 ps with reaches of
       20 and 40 um
     - cut to GDS
     - +70.1, +75.5, +42.1 and +69.2 ps (flow)
     - +8.4, +7.7, +8.1 and +7.4 ps (flow)
     - 6, 3, 2 and 1 edges
     - 0 router violations
     - +2.15%, +1.99%, +1.90% and +2.12%
     - ``b0.rst``
   * - ``b9ef1ab``
     - B0 with the clock repair of w (over 55 ps, reach 30 um)
     - cut to GDS (``make b0``), ``make b0-checks``, ``make b0-equivalence``;
       port registers 111.2 ps from the mean at SS (design review B0-5)
     - +75.5 ps (flow)
     - +7.7 ps, +8.5 ps at FF alone after the ECO (flow)
     - 3 edges, one track each, let through
     - 0 router violations
     - 96,837 routed, 16,497.0 um2 (+1.99%)
     - ``b0.rst``
   * - ``3e9ca9b``
     - B0 with slow leaf buffers split at their depth and the port register
       check
     - cut to GDS (``make b0``), ``make b0-checks``, ``make b0-equivalence``;
       port registers within 49.8 ps of the mean at SS
     - +81.7 ps (flow)
     - +7.7 ps, +8.2 ps at FF alone after the ECO (flow)
     - 3 edges, one track each, let through
     - 0 router violations
     - 96,294 routed, 16,454.1 um2 (+1.73%)
     - ``b0.rst``
   * - ``581ddbc``
     - CI on a clean clone with an empty HOME
     - stitch, equivalence, early sign-off, unit testbenches, the B0 checks'
       failures
     - passed in 11 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``3e9ca9b``
     - Whole B0 sign-off with ``--release``, ``make signoff-b0
       SIGNOFF_FLAGS=--release`` on a clean clone
     - sign-off with the release bars, the record compared, B0 checks,
       equivalence
     - +81.2 ps (func SS, sign-off); clock slew at TT 42.9 ps
     - +6.1 ps (func FF, sign-off)
     - \-
     - 0 beyond stock in 189 of 945 windows
     - 16,454.1 um2
     - ``whole_signoff.rst``
   * - ``0f976d5``
     - ``make views`` in the clean clone of the B0 release run
     - hand-off views of both revisions
     - every view check passed, about 7.5 minutes
     - \-
     - \-
     - \-
     - \-
     - ``views.rst``
   * - ``0f976d5``
     - CI on a clean clone with an empty HOME
     - stitch, equivalence, early sign-off, unit testbenches, the B0 checks'
       failures
     - passed in 10 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``581ddbcx``
     - Same-bank phase, second attempt in the RTL alone (write credit with
       the first staging pop, a read refused the write's next credit)
     - ``make rate-seeds`` at windows 8 and 16, ``make sim``
     - same-bank egress 999 at seeds 7 and 19, 1,000 at the others; every
       other run passed, ``ack_margin`` its listed miss
     - \-
     - \-
     - \-
     - \-
     - ``same_bank.rst``
   * - ``6fdfc8e``
     - CI on a clean clone with an empty HOME
     - stitch, equivalence, early sign-off, unit testbenches, the B0 checks'
       failures
     - passed in 10 minutes, 9 steps
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``bb1001f``
     - B1's RTL and testbench patches, specified bank time
     - ``make b1-sim``, ``make b1-rate-seeds``
     - 12 of 12 top-level and 36 of 36 unit runs passed; every seed passed,
       same-bank at 4 credits listed (985 to 991 in, 989 to 994 out), 1,000
       at 5
     - \-
     - \-
     - \-
     - \-
     - ``b1.rst``
   * - ``21f41af``
     - B1 by ECO on B0's routed block (``make b1``)
     - final
     - +80.6 ps
     - +6.5 ps (+8.1 ps at FF after the hold ECO)
     - 145 in the reroute's global route
     - 0 router violations
     - 96,390
     - ``b1.rst``
   * - ``fd98797``
     - A0 and B0 rebuilt from synthesis in a clean clone
     - final (A0 and B0)
     - final DEFs byte for byte those of the working tree's rebuild at
       ``a2e772d``
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``1907514``
     - B1 and A0 and B0 rebuilt from synthesis in a clean clone
     - final (A0, B0, B1)
     - final DEFs byte for byte those of the working tree
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``da58b2e``
     - B1's first whole sign-off, ``make signoff-b1 SIGNOFF_FLAGS=--record``
     - sign-off
     - +79.4 ps (sign-off)
     - +5.8 ps (sign-off)
     - \-
     - 0 in 189 of 945 windows
     - 96,390
     - ``whole_signoff.rst``
   * - ``1048b48``
     - CI on a clean clone with an empty HOME
     - stitch, equivalence, early sign-off, unit testbenches, B1's lock,
       design and bench, the B0 and B1 checks' failures
     - passed in 12 minutes, 10 steps
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``cf2c626``
     - CI on a clean clone with an empty HOME, B1's record in
       ``runs/signoff.csv``
     - as above
     - passed in 11 minutes, 10 steps
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``238ac17``
     - CI on a clean clone with an empty HOME, with B1's mutant step
     - as above, and ``make b1-mutants-fail``
     - failed: the steps function-b1 and b1-mutants built B1's patched copy
       in one scratch folder at once, and function-b1 stopped; the other 10
       steps passed, in 12 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``931d0d0``
     - CI on a clean clone with an empty HOME, the patched copy built under
       a lock
     - as above
     - passed in 10 minutes, 11 steps
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``5300b96``
     - B1 release run on a clean clone, ``make signoff-b1
       SIGNOFF_FLAGS=--release``
     - sign-off
     - +79.4 ps (sign-off)
     - +5.8 ps (sign-off)
     - \-
     - 0 in 189 of 945 windows
     - 96,390
     - ``whole_signoff.rst``
   * - ``1da3c75``
     - Protocol models with the AHB-Lite handshake
     - ``make model``, ``make model-faults``
     - every model passed, 23 of 23 fault runs caught on their checks
     - \-
     - \-
     - \-
     - \-
     - ``b1.rst``
   * - ``bb1001fy``
     - Same-bank phase, write credit taken with the first staging pop
     - ``make rate-seeds`` at the specified bank time
     - 995 in and 996 out at 4 credits
     - \-
     - \-
     - \-
     - \-
     - ``b1.rst``
   * - ``bb1001fz``
     - Same-bank phase, controller one cycle faster
     - ``make rate-seeds``
     - B0's write lane 999 egress at seeds 7 to 20; first-pop write 1,000
     - \-
     - \-
     - \-
     - \-
     - ``b1.rst``
   * - ``2ab2ae4``
     - B1's clock pin repair alone on B0's routed block (``make
       b1-clock-trial``, ``b1-clock-trial-hold``)
     - route and hold ECO
     - +81.6 ps
     - +8.1 ps after the hold ECO
     - 0
     - 0 router violations
     - area +1.79% against A0
     - ``b1.rst``
   * - ``21f41af``
     - B1's views (``make views-b1``)
     - views
     - every check passed
     - \-
     - \-
     - \-
     - \-
     - ``views.rst``
   * - ``0710333``
     - B1's bench on the two surviving mutants (``make b1-mutants-fail``)
     - simulation
     - both mutants refused
     - \-
     - \-
     - \-
     - \-
     - ``b1.rst``
   * - ``554380b``
     - Reorder buffer and allocator mends, ``make sim``, ``make
       b1-sim``, ``make rate-seeds``, ``make b1-rate-seeds``, ``make synth``
     - synthesis and simulation
     - 77,268 cells synthesized; every run passed but ``ack_margin``
     - \-
     - \-
     - \-
     - 77,268 synthesized
     - ``core_mend.rst``
   * - ``c195acf``
     - ``return_order``, the unit runs of the mends and ``same_bank`` on
       the mended RTL
     - simulation
     - 12 of 12 top-level runs, 41 of 41 B1 unit runs
     - \-
     - \-
     - \-
     - \-
     - ``core_mend.rst``
   * - ``2cf4332``
     - ``make b1-same-bank`` and its follow-delay variants
     - simulation
     - down to 979.90 in and 998.80 out at 4 credits, 998.65 at 5
     - \-
     - \-
     - \-
     - \-
     - ``same_bank.rst``
   * - ``fdc1d35``
     - A0 of the mended RTL, core sized for 50% (8,287 sites)
     - final
     - +91.3 ps
     - +10.7 ps
     - 0
     - 0 router violations
     - 92,100
     - ``core_mend.rst``
   * - ``3990bdc``
     - A0 on the released 8,288 sites, 17 um staging channels, and its B0
     - final
     - A0 +72.8 ps, B0 +46.9 ps
     - +9.4 ps, +8.9 ps
     - A0 0, B0 11 then 18
     - 0 router violations
     - B0 area +3.18% against A0
     - ``core_mend.rst``
   * - ``3990bdc``
     - A0 on 8,288 sites, 16 um channels, one edge allowed over, and its B0,
       in a copy not committed
     - final
     - A0 +78.1 ps, B0 +51.1 ps
     - +11.8 ps, +9.2 ps
     - A0 1, B0 4 then 5
     - 0 router violations
     - B0 area +2.14% against A0
     - ``core_mend.rst``
   * - ``fdc1d35``
     - B0 and B1 of the mended RTL
     - final
     - B0 +84.8 ps, B1 +84.5 ps
     - +8.3 ps, +8.3 ps
     - B0 1 then 6, B1 41
     - 0 router violations
     - B0 +1.23%, B1 +1.33% against A0
     - ``core_mend.rst``
   * - ``fdc1d35``
     - A0 sign-off, ``make signoff-a0 SIGNOFF_FLAGS=--record``
     - sign-off
     - +91.2 ps (sign-off)
     - +8.6 ps (sign-off)
     - \-
     - 0 in 207 of 1,035 windows
     - 92,100
     - ``whole_signoff.rst``
   * - ``c811587``
     - CI on a clean clone
     - flow through scan stitching
     - 12 of 12 steps passed in 597 s
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``a3e16e7``
     - B1 sign-off, ``make signoff-b1 SIGNOFF_FLAGS=--record``
     - sign-off
     - +85.0 ps (sign-off)
     - +7.1 ps (sign-off)
     - \-
     - 0 in 189 of 945 windows
     - 94,912
     - ``whole_signoff.rst``
   * - ``4f5d1c4``
     - CI on a clean clone
     - flow through scan stitching
     - 12 of 12 steps passed in 484 s
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``4f5d1c4``
     - B0 sign-off, ``make signoff-b0 SIGNOFF_FLAGS=--record``
     - sign-off
     - +90.1 ps (sign-off)
     - +8.2 ps (sign-off)
     - \-
     - 0 in 189 of 945 windows
     - 94,871
     - ``whole_signoff.rst``
   * - ``58396ea``
     - ``make half-follow`` on the RTL of ``cdc2457`` and, in a scratch
       copy, with the free engine of ``db05a61``
     - simulation
     - egress 998.20 to 999.30 after, 969.75 to 984.65 before; every seed
       below full rate on both benches
     - \-
     - \-
     - \-
     - \-
     - ``half_follow.rst``
   * - ``0e60431``
     - ``make half-follow`` with the parked frees and the merge queue's
       reused places
     - simulation
     - ingress 999.55 to 1,000, egress 999.75 to 1,000; 7 of 8 seeds of
       each bench within the listed 999
     - \-
     - \-
     - \-
     - \-
     - ``free_path.rst``
   * - ``0e60431``
     - ``make rate-seeds`` and ``make b1-rate-seeds``
     - simulation
     - mixed window 999 egress at seed 17, 1,000 at the other 19
     - \-
     - \-
     - \-
     - \-
     - ``free_path.rst``
   * - ``8df1780``
     - A0 of the mended RTL, first route
     - global route
     - \-
     - \-
     - 1 edge
     - \-
     - \-
     - ``free_path.rst``
   * - ``8df1780`` (aa)
     - As above, M3 adjustment 0.2
     - global route
     - \-
     - \-
     - 1 edge
     - \-
     - \-
     - ``free_path.rst``
   * - ``55b2802``
     - A0, M5 adjustment 0.15
     - final
     - +7.2 ps
     - +8.2 ps
     - 0
     - 0
     - 97,881
     - ``free_path.rst``
   * - ``0e60431``
     - Sign-off of that A0, stopped after the ``rtl`` check
     - sign-off
     - -0.6 ps at func SS (sign-off), one endpoint
     - \-
     - \-
     - \-
     - \-
     - ``free_path.rst``
   * - ``ca5b4e2``
     - A0 with the setup ECO after the hold ECO
     - final
     - +52.1 ps
     - +8.2 ps
     - 0
     - 0
     - 97,881
     - ``free_path.rst``
   * - ``0e60431``
     - B0 on the A0 of ``55b2802``
     - B0 outline
     - \-
     - \-
     - 4, then 14
     - \-
     - \-
     - ``free_path.rst``
   * - ``0e60431``
     - B0 on the A0 of ``55b2802``, after the overflow allowance of 16
     - B0 outline
     - port registers 85.8 ps after the mean at SS (limit 58.8 ps)
     - \-
     - 14, then 14
     - 0
     - \-
     - ``free_path.rst``
   * - ``0e60431`` (bb)
     - As above, clock buffers up three levels upsized for late port
       registers
     - B0 outline
     - port registers 73.5 ps after the mean at SS
     - \-
     - \-
     - \-
     - \-
     - ``free_path.rst``
   * - ``0ff0a94``
     - B0 with upsizing up three levels and leaves moved up, on the A0 of
       ``ca5b4e2``
     - B0 final
     - \-
     - \-
     - 14, then 12
     - 0
     - 103,165 (+3.07%)
     - ``free_path.rst``
   * - ``bb3eead``
     - B0 with the leaf buffers alone upsized
     - B0 final
     - \-
     - +8.2 ps (hold ECO)
     - 11, then 9
     - 0
     - 103,331 (+3.04%)
     - ``free_path.rst``
   * - ``bb3eead``
     - B1 on the B0 of ``bb3eead``
     - B1 patch, stopped
     - ODB-0362: the sweep tried to delete the dont_touch port buffer of
       ``ahb_hwdata[15]``
     - \-
     - \-
     - \-
     - \-
     - ``free_path.rst``
   * - ``8df1780``
     - ``make b1-same-bank``, 32 seeds at MEM_CREDITS 4 and 5
     - simulation
     - lowest 981.00 in, 999.50 out at 4; 998.20 in, 999.60 out at 5
     - \-
     - \-
     - \-
     - \-
     - ``free_path.rst``
   * - ``1f2d980``
     - B1 on that B0, the patch taking the port buffer behind a hold buffer
     - B1 final
     - \-
     - \-
     - \-
     - 0
     - 103,339
     - ``free_path.rst``
   * - ``d954997``
     - A0 sign-off, ``make signoff-a0 SIGNOFF_FLAGS=--record``
     - sign-off
     - +51.5 ps at func SS (sign-off)
     - +4.2 ps at func FF (sign-off)
     - \-
     - 0 in 212 windows
     - 97,881
     - ``whole_signoff.rst``
   * - ``d954997``
     - B0 sign-off, ``make signoff-b0 SIGNOFF_FLAGS=--record``
     - sign-off
     - +36.6 ps at func SS (sign-off)
     - +6.2 ps at func FF (sign-off)
     - \-
     - 0 in 194 windows
     - 103,331
     - ``whole_signoff.rst``
   * - ``b51a9ff``
     - CI on a clean clone
     - CI
     - 13 of 13 steps passed in 838 s
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``02d9217`` (cc)
     - B0 with the cell area printed after each step
     - B0 outline
     - -38.3 ps on the global routes before repair
     - \-
     - 11, then 9
     - 0
     - 103,295, 17,134.8 um2 (1,034 and 2,877 delay cells)
     - ``b0.rst``
   * - ``02d9217`` (dd)
     - B0 hold repairs padding only missed ends, clock gates of subtree nets
       back to their own size
     - B0 outline, stopped
     - -53.4 ps on the global routes before repair
     - \-
     - 14, then 22 (16 allowed)
     - \-
     - 99,922 (225 and 205 delay cells)
     - ``b0.rst``
   * - ``02d9217`` (ee)
     - As dd, 24 edges allowed
     - B0 final
     - +32.4 ps
     - +8.1 ps (hold ECO)
     - 14, then 22
     - 0
     - 100,031 (+1.83%)
     - ``b0.rst``
   * - ``02d9217`` (ff)
     - As ee, the setup repairs given the same hold option
     - B0 final
     - +32.4 ps
     - +8.1 ps (hold ECO)
     - 14, then 22
     - 0
     - 100,031 (+1.83%), the same as ee
     - ``b0.rst``
   * - ``02d9217`` (gg)
     - As ee, each upsized clock gate at the narrowest size that meets 55 ps
     - B0 outline, stopped
     - \-
     - \-
     - \-
     - \-
     - 99,819, 16,941.0 um2 after the hold repair (ee 16,929.0)
     - ``b0.rst``
   * - ``24fc68d``
     - ``make b0``
     - B0 final
     - +32.4 ps
     - +8.1 ps (hold ECO)
     - 14, then 22
     - 0
     - 100,031 (+1.83%)
     - ``b0.rst``
   * - ``24fc68d``
     - ``make b1`` on that B0
     - B1 final
     - +32.8 ps
     - +8.3 ps
     - \-
     - 0
     - 100,059 (+1.88%)
     - ``b0.rst``
   * - ``45e34ab``
     - CI on a clean clone
     - CI
     - 13 of 13 steps passed in 744 s
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``4a7a9a5``
     - B0 sign-off, ``make signoff-b0 SIGNOFF_FLAGS=--record``
     - sign-off
     - +29.5 ps at func SS (sign-off)
     - +4.5 ps at func FF (sign-off)
     - \-
     - 0 in 194 windows
     - 100,031
     - ``whole_signoff.rst``
   * - ``02d9217`` (hh)
     - Trace of ``half_follow`` at seeds 1 to 8, A0's and B1's benches
     - simulation
     - 10 lost egress cycles on A0's bench, each behind a pass of the
       oldest read; 18 of B1's 20 the same
     - \-
     - \-
     - \-
     - \-
     - ``free_path.rst``
   * - ``02d9217`` (ii)
     - Pass limit of 128 read beats in flight in the bank scheduler
     - simulation
     - ``make rate-seeds`` and ``make b1-rate-seeds`` 1,000 at all 20
       seeds; same-bank phase 998 at seed 1 (A0's bench), 988 egress at
       worst (B1's)
     - \-
     - \-
     - \-
     - \-
     - ``free_path.rst``
   * - ``7853484``
     - B1 sign-off, ``make signoff-b1 SIGNOFF_FLAGS=--record``
     - sign-off
     - +29.9 ps at func SS (sign-off)
     - +5.4 ps at func FF (sign-off)
     - \-
     - 0 in 194 windows
     - 100,059
     - ``whole_signoff.rst``
   * - ``61ccce1``
     - CI on a clean clone
     - CI
     - 13 of 13 steps passed in 668 s
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``3cc136b``
     - A0 with the retire mend, ``make final THREADS=8``
     - synthesis to GDS
     - +79.4 ps (flow); the setup ECO changed nothing
     - +9.4 ps (flow)
     - 0
     - 0 router violations
     - 79,979 synthesized, 95,786 routed
     - ``retire_mend.rst``
   * - ``3cc136b``
     - A0 sign-off, ``make signoff-a0 SIGNOFF_FLAGS=--record``
     - sign-off
     - +80.1 ps at func SS (sign-off)
     - +7.1 ps at func FF (sign-off)
     - \-
     - 0 in 212 windows
     - 95,786
     - ``whole_signoff.rst``
   * - ``3cc136b``
     - B0 by release 1.3's script on that A0
     - final
     - -27.9 ps before repair, +33.0 ps final (flow)
     - -45.7 ps before repair, +7.6 ps final (flow)
     - 1 edge after the repairs
     - 0 router violations
     - 100,857 (+3.12%)
     - ``b0.rst``
   * - ``96b831d``
     - B0 with both setup repairs on failing paths' cells alone
     - final
     - -113.2 ps before repair, +24.0 ps final (flow)
     - -51.0 ps before repair, +8.3 ps final (flow)
     - 2 edges after the repairs
     - 0 router violations
     - 99,929 (+2.21%)
     - ``b0.rst``
   * - ``96b831d`` (jj)
     - As ``96b831d``, without the hold repair on the placement
     - final
     - -93.6 ps before repair (flow)
     - -70.8 ps before repair, -21.2 ps before the hold ECO, +8.1 ps
       after (flow)
     - 4 edges after the repairs
     - \-
     - +2.13%
     - ``b0.rst``
   * - ``96b831d`` (kk)
     - As jj, port register aim of 30 ps
     - final
     - +36.8 ps final (flow)
     - -19.4 ps before the hold ECO, +8.2 ps after (flow)
     - \-
     - \-
     - +2.17%
     - ``b0.rst``
   * - ``96b831d`` (ll)
     - As ``96b831d``, with a weaker leaf buffer over registers whose
       output port misses hold
     - placement, stopped
     - \-
     - 696 of 718 output ports still missing hold after 21 leaves
     - \-
     - \-
     - \-
     - ``b0.rst``
   * - ``c7ab903`` (mm)
     - As ``96b831d``, with a buffer ahead of the leaf buffers of registers
       whose output port misses hold
     - final
     - -11.5 ps final (flow)
     - -20.0 ps before the hold ECO, +7.4 ps final (flow)
     - \-
     - \-
     - +2.05%
     - ``b0.rst``
   * - ``96b831d``
     - B1 on that B0, ``make b1``
     - final
     - +18.8 ps before repair, +18.9 ps final (flow)
     - -29.6 ps before repair, +8.3 ps final (flow)
     - 14 edges, as B0's route leaves them
     - 0 router violations
     - 99,966 (+2.28%)
     - ``retire_mend.rst``
   * - ``ba920d6``
     - B0 with the constraints read again before the repairs
     - final
     - -94.8 ps before repair, +42.0 ps final (flow)
     - -50.5 ps before repair, +8.2 ps final (flow)
     - 4 edges after the repairs
     - 0 router violations
     - 97,464 (+0.96%)
     - ``b0.rst``
   * - ``ba920d6``
     - B1 on that B0, ``make b1``
     - final
     - +37.0 ps before repair, +41.2 ps final (flow)
     - -12.8 ps before repair, +8.3 ps final (flow)
     - \-
     - 0 router violations
     - 97,509 (+1.03%)
     - ``retire_mend.rst``
   * - ``eaee248``
     - B0 sign-off, ``make signoff-b0 SIGNOFF_FLAGS=--record``
     - sign-off
     - +50.1 ps at func SS (sign-off)
     - +5.4 ps at func FF (sign-off)
     - \-
     - 0 in 194 windows
     - 97,464
     - ``whole_signoff.rst``
   * - ``82f7699``
     - B1 sign-off, ``make signoff-b1 SIGNOFF_FLAGS=--record``
     - sign-off
     - +48.9 ps at func SS (sign-off)
     - +5.9 ps at func FF (sign-off)
     - \-
     - 0 in 194 windows
     - 97,509
     - ``whole_signoff.rst``
   * - ``7d7272a``
     - CI on a clean clone
     - CI
     - 13 of 13 steps passed in 678 s
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``8f4ac57``
     - CI on a clean clone
     - CI
     - 13 of 13 steps passed in 685 s
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``3cc136b`` RTL
     - Same-bank over 100,000 cycles and half-follow over 300,000, at
       MEM_CREDITS 4 and 5 (bench of ``860d8b1``), and over 300,000 and
       1,000,000 cycles with ``+window_cycles``
     - simulation
     - same-bank 950.66 in, 963.75 out at 4 (934.47 in over 300,000);
       half-follow 997.59 in at 4 on B1's bench (996.64 over 1,000,000)
     - \-
     - \-
     - \-
     - \-
     - ``long_window.rst``
   * - ``3cc136b`` RTL (nn)
     - Probe of ``in_tready``, ``admit_hold`` and the write lane's job queue
       at same-bank seed 9 and half-follow seed 7, MEM_CREDITS 4
     - simulation
     - every lost ingress cycle in a stall of 9 to 11 cycles under
       ``admit_hold``, most with the job queue within 12 entries of full
     - \-
     - \-
     - \-
     - \-
     - ``long_window.rst``
   * - ``1dc44d4`` and ``3cc136b`` RTL
     - ``bm_alloc_pool_tb`` at pools 0 to 3, before and after the retire mend
       (bench of ``f6aeb34``)
     - simulation
     - before: A never retired in every pool, pool 0 refused 65 of 224
       packets, pool 1 8 of 57; after: all pass, A retired at ``r + 2``
     - \-
     - \-
     - \-
     - \-
     - ``retire_mend.rst``
   * - ``3cc136b`` RTL
     - ``make rate-seeds`` and ``make b1-rate-seeds``, seeds 1 to 20
     - simulation
     - 999 mixed egress at seed 17 in both; same-bank phase 999 at seeds 6
       and 7 and 998 at 19 (A0's bench), 985 in and 989 out at worst
       (B1's)
     - \-
     - \-
     - \-
     - \-
     - ``retire_mend.rst``
   * - ``96b831d`` (oo)
     - Hold slack at the ``mem_wdata``, ``out_tdata`` and ``out_tkeep``
       ports on the extracted wires of A0's and B0's final databases
     - timing, scratch session
     - \-
     - worst +29.5, +43.0, +46.7 ps in A0; +73.0, +78.8, +99.0 ps in B0
     - \-
     - \-
     - \-
     - ``b0.rst``
   * - ``970f268``
     - B0 sign-off on the B0 of ``96b831d``, stopped after about 40
       minutes when ``ba920d6`` replaced that B0
     - sign-off, stopped
     - \-
     - \-
     - \-
     - \-
     - 99,929
     - ``whole_signoff.rst``
   * - ``eaee248``
     - ``make views THREADS=8`` on the layouts of ``ba920d6``
     - views
     - every view check passed for A0, B0 and B1
     - \-
     - \-
     - \-
     - \-
     - ``integration.rst`` (doc)
   * - ``550aa39``
     - CI on a clean clone
     - CI
     - 13 of 13 steps passed in 992 s
     - \-
     - \-
     - \-
     - \-
     - \-

A row whose commit carries a letter ran on changes that were not committed
as they stood. Each change went into the commit that followed it:

a. SRAM clock pins hung straight on tree nets.

b. A ``BUFx4`` of its own for each SRAM clock pin.

c. ``BUFx12f`` SRAM buffers, the tap measured on each try, hold margin 15 ps.

d. Hold margin 5 ps, and ports that drive nothing dropped from the
   constraint check.

e. Scan chains ordered by clock leaf.

f. SRAM clock lead aimed at 50 ps at FF.

g. Layer adjustment 0.25 on every layer.

h. Bitmap SRAMs facing west, each with its own channel.

i. As h, with the adjustments set by layer.

j. Hold margin 15 ps and slew margin 10% after global route.

k. As j, with a kept buffer on every port and staging channels of 12 um.

l. Two M7 straps of each net in every free strip, committed in ``3c9321d``.

m. A scratch copy of the testbench that measures the same-bank phase in
   four windows and prints the port signals each cycle; not committed.

n. A scratch build of the testbench that dumps a waveform over a window of
   cycles; not committed.

o. ``ROUTE_HOLD_MARGIN`` of 25 in a copy of the build folder; not adopted.

p. A scratch build of the testbench that prints the memory ports, the
   model's banks, the credit counts, the scheduler and the write lane each
   cycle of the same-bank phase; not committed.

q. As p, with plusargs for MEM_CREDITS in the same-bank phase and for a model
   that keeps a bank for exactly max(2, beats) cycles; not committed.

r. ``repair_clock_tree`` after the band's placement in ``flow/b0.tcl``.

s. Subtrees from the tree builder under every slow clock net, in place of r.

t. As s, with ``-apply_ndr none``.

u. Leaf buffers sharing their sinks and drivers moving to them before t.

v. As u, with clock gates moved first and their clock pins counted.

w. As v, with slow clock gates upsized and nets that drive buffers left
   out of the subtrees; committed in ``b9ef1ab`` at 55 ps and 30 um.

x. The write lane and bank credit change of the same-bank record's second
   attempt, on a branch that was deleted; not on main.

y. The write lane of ``bb1001f`` taking each write's credit with its first
   staging pop, in a scratch copy; not committed.

z. The memory model's ``+service_latency=1``, with B0's write lane and with
   that of y, in scratch copies; not committed.

aa. ``ROUTE_ADJUSTMENTS`` with M3 at 0.2; not committed, since the edge's
    capacity did not change.

bb. ``B0_PORT_LEVELS`` of 3 with the upsizing step alone, before the move of
    leaf buffers up the tree was written; not committed.

cc. A scratch copy of ``flow/b0.tcl`` that prints the cell area after each
    step and lists the hold ends under the margin; not committed.

dd. As cc, with both hold repairs padding only the ends that miss and each
    clock gate whose net gets a subtree back at its own size.

ee. As dd, with ``B0_OVERFLOW_EDGES`` of 24; committed in ``24fc68d``
    without the printing.

ff. As ee, with the setup repairs given the hold option too; not committed.

gg. As ee, with each upsized clock gate taking the narrowest size of its Vt
    that brings its net to 55 ps; not committed.

hh. A scratch copy of the top-level testbench that writes the ports, memory
    commands, credits, scheduler window and reorder buffer state each cycle,
    with a script that traces each lost egress cycle; not committed.

ii. A scratch change to ``bm_bank_scheduler``, ``bm_reorder`` and
    ``bm_backend`` with a check in the scheduler's unit bench; not
    committed, because it changes core logic after the layouts were signed
    off.

jj. ``flow/b0.tcl`` of ``96b831d`` without the hold repair on the
    placement, in a scratch worktree; not committed.

kk. As jj, with ``B0_PORT_AIM`` of 30; not committed.

ll. ``flow/b0.tcl`` of ``96b831d`` with a step that gives the leaf buffer of
    each register whose output port misses hold the next weaker size of
    ``CTS_BUFFERS``, in a scratch worktree; stopped after the placement and
    not committed.

mm. ``flow/b0.tcl`` of ``c7ab903`` with a step that inserts a buffer of the
    smallest size of ``CTS_BUFFERS`` ahead of the leaf buffer of each
    register whose output port misses hold, in a scratch worktree; not
    committed.

nn. A scratch copy of the top-level testbench of ``860d8b1`` that counts
    ``in_tready``, ``admit_hold`` and the write lane's job queue each
    cycle; not committed.

oo. A timing session outside the flow that reads each final database and
    its SPEF at both corners and reports the hold slack of the output
    ports; not committed.

Runs before ``9c9297c`` are not in the table, and of the placement runs
before ``b86c3b6`` only the figure in the message of ``1a48455`` survives:
their logs were overwritten by later runs of the same stages.

Not checked: the whole sign-off run of ``8a295b7`` stopped its timing audit
(the checks clocks, sdc, constrained and exceptions) at the time-out, and the
run of ``dced795`` finished it. DRC ran on 212 of the die's 1,058 windows in
both.
