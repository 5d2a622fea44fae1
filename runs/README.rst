Runs
====

``runs.rst`` holds one row for every layout run that decided something,
failed ones included, with the commit whose flow made it. A run that was
made on uncommitted changes names the commit it started from and the change.
The records beside it give, for the runs that changed the flow, the failing
paths or report lines, the diagnosis, the fix and the figures before and
after.

========================== =========================================================
Record                     Subject
========================== =========================================================
``window.rst``             Cell counts and scheduler slack at ``BANK_WINDOW`` of 8,
                           16 and 32, the rate at each and the choice of 8
``clock_tree.rst``         SRAM clock lead, hold cells and scan chain order at the
                           clock tree stage
``global_route.rst``       Overflow at the bitmap channels, the floorplan fix and
                           the layer adjustments
``signoff.rst``            Sign-off's timing and electrical checks on the routed
                           block, the repairs that followed, and the DRC classes
``whole_signoff.rst``      The whole sign-off runs, their verdicts and the
                           surviving mutants
``timing_correlation.rst`` The flow's timing of the routed block against sign-off's,
                           the causes of the difference and the ECO hold margin
``mixed_window.rst``       The mixed-traffic window, the scheduler's stall, its fix
                           and the seed regression
``same_bank.rst``          The same-bank phase and the cause of its lost beats
``unit_benches.rst``       The unit testbenches under ``make unit``, the
                           ``ack_margin`` miss, the mutant tests and the measured
                           refill delay
``views.rst``              The hand-off views of every revision, the reserved M7
                           strips in the abstract and the slow model's wires
``b0.rst``                 The B0 outline runs against A0: cut, placement, clock
                           trees, routing, checks and sign-off
``b1.rst``                 The B1 functional ECO on B0: the netlist comparison,
                           the clock pin repair, the reroute and the checks
``ci_time.rst``            The time of ``make ci``, before and after its steps ran
                           side by side and the bench build was split
``half_follow.rst``        The ``half_follow`` run on both benches, before and after
                           the free engine's merge change
``free_path.rst``          The frees that held back the reads, the three fixes, the
                           mixed window at seed 17 and the layout of release 1.3
``long_window.rst``        Same-bank and half-follow rates over 100,000 to
                           1,000,000 cycles, the late loss and the listed floors
``retire_mend.rst``        The allocator's retire rule, the pool-alone bench, the
                           layout of release 1.4 and B0's cell area
========================== =========================================================

Figures are in ps at SS for setup and over both corners for hold, unless a
column says otherwise. Flow figures come from the stage logs under
``build/flow/<stage>/``, on estimated wires up to the clock tree stage and on
extracted wires after routing. Sign-off figures come from the sign-off
command's own extraction. Every figure through the SRAMs rests on the
fakeram views, which are typical-only, so those paths are estimates.

You can reproduce a run by checking out its commit and running the make
target of its stage, for example ``make route``. ``make clock-report
CLOCK_STAGE=route`` prints the clock figures of a stage.
