Runs
====

Each row is one run that decided something, by the commit it ran on. Setup
is the worst slack at SS and hold the worst at FF (or over SS and FF where
the stage repairs both), both from the flow's own timing unless the row says
sign-off. Stages before the clock tree use ideal clocks. A dash means that
the stage does not produce the figure. The records beside this table give
the cause and the fix of each change.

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
   * - ``e02b211``
     - Clock trees, SRAM lead 40 ps at FF
     - clock tree
     - +34.1 ps, 0
     - +5.5 ps
     - \-
     - \-
     - 90,485
     - clock tree
   * - ``68e4c1b``
     - Bitmap channels widened
     - detailed route
     - +44.6 ps, 0
     - +8.1 ps
     - 0
     - 0 (router)
     - about 92,700
     - global route
   * - ``5d0ef59``
     - Whole sign-off, stopped in DRC
     - sign-off
     - not reached
     - not reached
     - \-
     - 12,782 markers in the windows checked
     - \-
     - pending list
   * - ``c71390c``
     - Port buffers, scan after them, hold and slew margins
     - detailed route
     - +31.1 ps, 0
     - +15.0 ps
     - 0
     - 0 (router)
     - about 93,000
     - commit message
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

Not checked: no whole sign-off run has finished, so no row carries
sign-off's slack, IR drop, LVS or a complete DRC count.
