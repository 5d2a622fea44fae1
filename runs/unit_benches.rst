Unit testbenches
================

``make unit`` builds every bench of ``tb/unit`` with the simulator in its own
folder under ``build/unit`` and runs 30 runs, four builds or runs at a time
with one thread each. The scheduler bench runs at windows of 8, 16 and 32,
and the register path benches run at the clock ratios and crossing delays
that were run by hand before. ``make sim`` runs it after the top-level runs,
and ``make ci`` runs it after ``make unit-fails``.

Time
----

Both runs were made on ``8f4da30`` while other jobs kept the machine's 15
cores loaded (load average 25 to 29), so the times are only a guide:

=============================== ========
Run                             Time
=============================== ========
``make unit``, every build      35 s
``make unit``, builds reused    21 s
=============================== ========

The allocator bench takes 22 s of this, 17 s of it in ``refill_bound``. On
``4d7eb4f``, before the new tests, the whole target took 16 s with every
build and 10 s with the builds reused.

Verdicts
--------

====================================== ====== =======================================
Bench                                  Runs   Verdict
====================================== ====== =======================================
``bm_segmenter_tb``                    1      pass
``bm_bank_mapper_tb``                  1      pass
``bm_ingress_tb``                      1      pass
``bm_staging_tb``                      1      pass
``bm_queue_acct_tb``                   1      pass
``bm_desc_out_tb``                     1      pass
``bm_front_tb``                        1      pass
``bm_allocator_tb``                    1      pass, all 15 tests
``bm_bank_credit_tb``                  1      pass
``bm_bank_scheduler_tb``               3      pass at windows 8, 16 and 32
``bm_write_lane_tb``                   1      pass
``bm_read_fifo_tb``                    1      pass
``bm_dequeue_tb``                      1      pass
``bm_reorder_tb``                      1      pass
``bm_backend_tb``                      1      pass
``bm_core_regs_tb``                    2      pass
``bm_ahb_slave_tb``                    11     10 pass, ``ack_margin`` fails
====================================== ====== =======================================

The ack_margin miss
-------------------

``make unit`` lists this run in ``UNIT_LISTED_MISSES``. It still runs every
time and is printed as ``MISS ... (listed)``, and the target fails if it
ever passes, so that the list stays true. The delay of 3 ns lies beyond the
bound that the crossing is signed off to, so the run is kept as a margin
test and the slave is not changed for it.

The ``ack_margin`` run delays the acknowledge from the core by 3 ns, beyond
the constraints' bound of one core period on the crossing. It fails in the
fabric reset trials::

   FAIL at 7437000 ns: trial 33: write that did not happen sent a change

In trial 33 the fabric reset interrupts a limit write after the core has
taken it. The core raises its acknowledge for one core cycle after the
request has fallen, and with 3 ns of delay that short pulse reaches the
slave after the next access, the read that checks the limit, has raised its
request and seen the acknowledge low. The slave takes it as the read's own
acknowledge and returns the old limit, so the write looks lost although its
change was sent. The bench was run by hand in Verilator before, and
Verilator drops a pulse that is shorter than the delay of an intra-assignment
delayed assignment (``b <= #3 a`` with a 1.176 ns pulse on ``a`` gives no
pulse on ``b``), so the stale acknowledge never arrived there. The simulator
passes the pulse on, as the language requires.

=================== ============================= =====================
Acknowledge delay   Simulator, seeds 1 to 30      Verilator, seeds 1 to 30
=================== ============================= =====================
1,176 ps            30 pass                       not run
2,000 ps            30 pass                       not run
3,000 ps            1 pass, 29 fail               30 pass
=================== ============================= =====================

At the constraints' bound the run passes at every seed, so the design meets
its specification there. The run stays in as a miss, because its purpose is
to show margin beyond the bound; whether the slave or the run changes is
open.

Mutant tests
------------

Both surviving mutants of the sign-off's mutant run were applied by hand to
scratch copies of the RTL, never committed:

=============================================== =====================================================
Mutant                                          Result
=============================================== =====================================================
``bm_bank_credit.sv:76``, ``within_limit`` of   ``credit_hold`` fails at cycle 15: "bank 8 refuses a
bank 8 inverted                                 read with 4 free". With that check taken out of a
                                                scratch copy of the bench, it fails at cycle 358,
                                                after MEM_CREDITS was lowered to 1 under the hold:
                                                "bank 8 allows a read with -2 free"
``bm_bank_scheduler.sv:187``, the preference    Fails at windows 8, 16 and 32: "slot 140, which
stuck at 0                                      continues the return parity, did not go ahead of
                                                the older slot 131"
=============================================== =====================================================

The credit bench's random test and the scheduler bench's older preference
test also failed on these mutants before the new tests were added. Both
mutants survive the sign-off's mutant run because that run uses only the
top-level testbench, which these unit tests do not change.

Refill bound
------------

``refill_bound`` in the allocator bench measures ``D`` on ``d1891a7``:

====== ================ ========= ===================================================
Pool   Plan's largest D Measured  Worst arrangement
====== ================ ========= ===================================================
1      9                9         an unlink, pool 0 waiting, fetch held 1 cycle
3      15               9         an unlink, pools 0 and 1 waiting, fetches held 2
====== ================ ========= ===================================================

No reservation was refused in the 1,400 cases while the pool's list held
free segments, and no allocation was late. With every pop one cycle slower
in a scratch copy of the block engine, the test fails with ``D`` of 10 and
11 and still refuses nothing.

The whole simulation target
---------------------------

``make sim`` was started on the changes that became ``4d7eb4f`` and reached
its unit runs with the benches of ``9cba689``. The top-level runs all pass,
and the target then fails on the ``ack_margin`` miss alone::

   testbench: 0 of 12 runs failed, 28.1 s in all
   unit: 1 of 30 runs failed, 35 s in all

It took 1,467 s in all, nearly all of it the top-level build, which the
change to ``tb/tb.mk`` forced and which ran beside other jobs on the loaded
machine.

Not run: the sign-off's mutant run was not repeated, and ``make ci`` was
not run.
