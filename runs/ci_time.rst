CI time
=======

The CI of ``12f8888`` took 34 minutes with its steps one after another. The
sign-off command's function group (lock, design, bench, coverage, mutants)
took 24.5 of them, and the flow to the stitch stage, equivalence, the early
sign-off and the project's checks the rest. Of the function group, 18
minutes went to compiling one C++ file of the bench,
``Vbench_tomatillo_bm_tb__0.cpp`` (9.3 MB). Verilator inlines every task
into the initial block that calls it, and the block that started the eleven
tests became one coroutine of about 128,000 lines, which the compiler takes
on one thread. The bench, coverage and mutant builds each compile it, side
by side. Marking the tasks ``no_inline_task`` is refused (``IMPURE``),
because they use the bench's own variables. The sign-off command's settings
(``signoff help settings`` and ``signoff help function``) have no key for
the bench's compiler options or jobs, and none that shortens its build
without dropping a run.

Fix
---

Each test now runs in an initial block of its own, which waits until the
main block has chosen the test and set the watchdog. The largest file of the
bench build is 2.0 MB, and it compiled in 72 s on one core. The whole build
took 4 min 49 s on one core. Every one of the twelve runs printed the same
lines as the bench of ``12f8888`` and ended at the same simulated time, and
an unknown test name still ends in BENCH FAIL.

``make ci`` now runs its steps side by side, each through
``scripts/ci_step.sh``, with its log in ``build/ci``:

==================== ====================================================
Step                 Starts
==================== ====================================================
``function``         at once
``flow``             at once
``rtl-checks``       at once (xcheck and every check that needs no layout)
``equivalence``      when the flow ends
``early``            when the flow ends
``floorplan``        when the flow ends
``flow-fails``       when the flow ends
``layout-checks``    when the flow ends (scan shift and utilization)
==================== ====================================================

The project's checks take seconds each (xcheck 1 s, scan chain trace 8 s,
scan shift 5 s in the first run below), so no build of theirs is worth
keeping for a later step.

Runs
----

Both runs below are ``make ci THREADS=5`` in a clean build folder, pinned to
five cores (``taskset -c 0-4``). Other work shared the machine's 15 cores
during both, with a load average of 10 to 44, so every time is longer than
it would be on an idle machine. In the second run the flow and the early
sign-off shared the five cores with the function group's builds and mutant
runs, which slowed them more than the first run, where they ran alone.

========================== ============== ==============
Step                       ``7eea199``    ``e45ec21``
========================== ============== ==============
Bench passed               2,862 s        657 s
Function group             3,231 s        1,877 s
Flow to the stitch stage   113 s          348 s
Early sign-off             620 s          1,319 s
Whole ``make ci``          4,099 s        1,883 s
Verdict                    passed         passed
========================== ============== ==============

The function group of ``e45ec21`` passed with the same five surviving
mutants as the CI of ``12f8888``, and the bench and coverage passed.

``.ci/run`` on a clean clone of ``20f4301``, pinned to six cores with
``THREADS=6`` and the machine still shared, passed in 1,416 s. Its bench
passed after 469 s, its function group ended after 1,411 s, and its early
sign-off took 882 s. Every step passed, with the same five surviving
mutants.

Not measured: a run on 15 idle cores, as CI has. On those, the CI of
``12f8888`` spent 4.3 minutes on mutants after its bench and 6.6 on the
early sign-off. From these figures, an estimate only, the function group
and the flow with the early sign-off behind it would each end after about
10 minutes there.
