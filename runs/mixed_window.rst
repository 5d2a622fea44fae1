Mixed-traffic window
====================

The workload run's mixed-traffic window used to let the traffic manager
release one held descriptor for each that arrived. Over seeds 1 to 20 the
block was ready for a dequeue in at least 1,970 of the 2,000 cycles, the
traffic manager offered one in only 103 to 140, and egress read 864 to 1,000
beats per 1,000 cycles (1,000 at the judged seed 1). The window measured the
testbench, not the block.

From ``95217f3`` the run stores 400 mixed packets first, waits until they
are written, and then offers them back to back while 400 new packets arrive
at full rate. The run fails if the stock runs out in the window or if a
dequeue is not offered in every cycle, and each of these checks, like the
new check of the queue 0 drain at 96 beats in 96 cycles, was seen to fail
on a scratch change.

Results over seeds 1 to 20 of the workload run, from the testbench binary of
that branch:

======================== ==================================================
Figure                   Result
======================== ==================================================
Ingress                  1,000 on every seed
Egress                   1,000 on 17 seeds; 982 (seed 2), 985 (seed 5),
                         987 (seed 16)
deq_valid in the window  2,000 of 2,000 cycles on every seed
deq_ready in the window  102 to 125 cycles
======================== ==================================================

Seed 7 failed, in the same-bank phase (999), which moved between seeds with
the change of the random stream (``runs/same_bank.rst``).

Cause
-----

The waveforms of seeds 2, 5 and 16 show the same stall. With a dequeue
offered in every cycle, all 512 reorder slots stay reserved and the memory's
return stream runs full, about 390 cycles of returns behind the newest read.
The scheduler issues a younger read when the oldest one's bank has no
credit, and every beat so issued returns ahead of the oldest. In seed 2 the
one-beat read of slot 412 was issued at cycle 7,164, after the reads of
slots 413 to 497, because bank 7 had taken five reads of 57 beats in all
between cycles 7,137 and 7,149. Slot 412 came back at 7,629, behind 85
beats, and egress stopped from 7,548 to 7,632. In that time the ports read
``deq_valid`` high, ``deq_ready`` low, ``mem_rd_valid`` low, ``mem_rvalid``
high, ``out_tvalid`` low and ``out_tready`` high. Each stall began 400 to
700 cycles after the stock was offered, and none fell after the first 35
cycles of a window.

The return stream and egress both run at one beat per cycle in this
traffic, and the memory returns reads in command order, so each beat that
the scheduler issues ahead of a waiting oldest read costs an egress beat.
The fix is in the next section but one.

Seed regression
---------------

``make rate-seeds`` runs the workload at the seeds of
``tests/cases/rate_seeds.txt`` (1 to 20), four at a time, and fails when any
seed reads below 1,000 ingress or egress beats per 1,000 cycles in the mixed
window or the queue 0 drain, or when a run crashes, times out, fails another
check or prints no rate line. The same-bank figures are listed and not
judged. ``BENCH=path`` runs another bench binary, and ``BANK_WINDOW=N``
builds one in ``build/tb_window_N`` from a copy of the RTL with that window
default. ``make rate-seeds-fails`` checks that a stand-in bench with a planted
miss at eight seeds is refused for each of them.

On ``7275d2e`` (the RTL of main at ``7eea199``), 28 s on 4 jobs, the target
fails on the three seeds of the stall above::

   seed  mixed in  mixed out  drain in  drain out  same in  same out  verdict
      2      1000        982      1000       1000     1000      1000  FAIL: mixed egress 982
      5      1000        985      1000       1000     1000      1000  FAIL: mixed egress 985
      7      1000       1000      1000       1000     1000       999  pass (same-bank below full rate, listed)
     16      1000        987      1000       1000     1000      1000  FAIL: mixed egress 987
   rate-seeds: 3 of 20 seeds failed (2 5 16); same-bank below full rate, not judged, at seeds 7

The other 16 seeds read 1,000 in every column. The drain reads 1,000 ingress
and egress beats at every seed. ``make rate-seeds BANK_WINDOW=8`` and
``BANK_WINDOW=32`` on ``330d8b4`` print the same table to the last figure, so
neither the stall nor the same-bank beat depended on the window size. Each of
those builds took about 22 minutes on 4 threads. The runs after the fix at
other window sizes are in the bank scheduler window record.

Fix
---

The scheduler now lets only bursts of one or two beats pass its oldest
entry, and its window is 8 (``c74e063``, ``doc/plan.rst``, Back end). A
first form of the rule also stopped every pass from 128 outstanding read
beats on, and passed any burst below that; the scheduler's review (S1 in
``doc/design_review.rst``) showed four 16-beat reads passing a waiting read
at a count of 64 and stopping egress for 64 cycles, so long bursts lost the
right to pass and the count was dropped. Scratch benches of each form, built
without C++ optimisation from copies of the RTL, read:

=============================== ============== ================= =============
Form, seeds 1 to 20             Mixed egress   Same-bank egress  Note
=============================== ============== ================= =============
Before (``12f8888``)            982, 985, 987  999 at 7          window 16
                                at 2, 5, 16
Oldest only from 128 beats      1,000 all      999 at 1, 6, 7;   windows 8,
                                               998 at 19         16, 32 alike
Short bursts only, and 128      1,000 all      as above          window 16
Oldest only, always             1,000 all      997 to 998 all,   window 16
                                               991 at 19
Short bursts only (adopted)     1,000 all      999 at 6, 7;      window 8
                                               998 at 19
=============================== ============== ================= =============

``make rate-seeds`` on the committed RTL (``95769f2``, window 8, 32 s on 4
jobs) passes::

   rate-seeds: 0 of 20 seeds failed; same-bank below full rate, not judged, at seeds 6 7 19

Every seed reads 1,000 ingress and egress beats in the mixed window and the
drain. The same-bank phase reads 999 at seeds 6 and 7 and 998 at seed 19
(``runs/same_bank.rst``). ``make sim`` passes its 12 runs on the same
commit, and the unit testbenches pass with the one listed miss.
