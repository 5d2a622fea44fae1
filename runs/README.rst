Runs
====

``runs.rst`` holds one row for every layout run that decided something,
failed ones included, with the commit whose flow made it. A run that was
made on uncommitted changes names the commit it started from and the change.
The records beside it give, for the runs that changed the flow, the failing
paths or report lines, the diagnosis, the fix and the figures before and
after.

===================== =========================================================
Record                Subject
===================== =========================================================
``window.rst``        Cell counts and scheduler slack at ``BANK_WINDOW`` of 8,
                      16 and 32
``clock_tree.rst``    SRAM clock lead, hold cells and scan chain order at the
                      clock tree stage
``global_route.rst``  Overflow at the bitmap channels, the floorplan fix and
                      the layer adjustments
``signoff.rst``       Sign-off's timing and electrical checks on the routed
                      block, the repairs that followed, and the DRC classes
``unit_benches.rst``  The unit testbenches under ``make unit``, the
                      ``ack_margin`` miss, the mutant tests and the measured
                      refill delay
``b0.rst``            The B0 outline cut from A0's routed block: placement of
                      the strip's cells, routing and the B0 checks
``views.rst``         The hand-off views: the abstract's M7 strips and the
                      slow timing model on extracted wires
===================== =========================================================

Figures are in ps at SS for setup and over both corners for hold, unless a
column says otherwise. Flow figures come from the stage logs under
``build/flow/<stage>/``, on estimated wires up to the clock tree stage and on
extracted wires after routing. Sign-off figures come from the sign-off
command's own extraction. Every figure through the SRAMs rests on the
fakeram views, which are typical-only, so those paths are estimates.

You can reproduce a run by checking out its commit and running the make
target of its stage, for example ``make route``. ``make clock-report
CLOCK_STAGE=route`` prints the clock figures of a stage.
