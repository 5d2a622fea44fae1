Clock tree stage
================

The clock tree stage was brought up on the placement of commit ``b86c3b6``
(87,204 cells, setup +31.7 ps at SS with ideal clocks). Each run below is
``make cts`` after the change named in its row, and every figure comes from
the stage log (``build/flow/cts/cts.log``) or from ``make clock-report``.
Setup is the worst slack at SS, hold the worst over SS and FF, both on
estimated wires.

SRAM clock pins
---------------

The first run took the 22 SRAM clock pins off ``core_clk`` before the tree
was built and hung each pin straight on the tree net whose arrival came
closest to 50 ps ahead of the registers feeding the SRAM. The stage stopped
on its own check::

   cts: SRAM clock lead -172.8 to 50.8 ps at SS, aimed at 50
   Error: cts.tcl, 113 cts: an SRAM is clocked after the registers that feed it

A fakeram clock pin takes 25 fF, as much as fifty flip-flops, and four
reorder SRAMs had landed on one leaf net. The next run gave each SRAM a
``BUFx4`` of its own beside its pin, and the clock lead still ranged from -40 to
+53 ps. The path report showed the cause::

   25.65   89.45  133.34 1521.58 ^ sram_clock_buffer_0/Y (BUFx4_ASAP7_75t_L)

The buffer became a ``BUFx12f``, and the tap is now chosen in up to eight
tries, each measuring the delay behind the buffer and using it to pick the
next tap. The clock lead is aimed at the fast corner, where the SRAMs' 50 ps input
hold binds, because a lead of 50 ps at SS shrank to 4 to 31 ps at FF and left
1,361 delay cells on SRAM inputs. Aimed at 50 ps at FF, the SRAM inputs
needed no delay cell, and setup into the SRAMs kept 46 ps, so the final aim
is 40 ps, which gives 55 to 87 ps at SS.

Hold cells
----------

With the tree in place, hold repair at both corners inserted far more cells
than planned. Sorting the inserted cells by what they feed showed where they
went:

================================ ======== ======== =========== ===========
Run                              Scan in  Data in  SRAM inputs All cells
================================ ======== ======== =========== ===========
Hold margin 15 ps                                              11,045
Hold margin 5 ps                 4,543    1,748    702         7,173
Chains ordered by clock leaf     211      1,825    1,361       3,673
SRAM lead 50 ps aimed at FF      227      2,004    0           2,373
================================ ======== ======== =========== ===========

The chains were stitched by location before the tree existed, so most links
joined flip-flops on two leaves of the tree that differ by tens of
picoseconds at FF, where a scan flip-flop's clock to output is about 38 ps.
The stage now reorders each chain so that flip-flops on one leaf net follow
each other, with the same members and the same last flip-flop, which took
the scan links from 4,543 hold cells to 211. The data-input cells are mostly
on input ports. Their budgets count from a register near the mean arrival,
which gets no common-path credit, so 5% OCV on a 400 ps tree costs about
40 ps of hold on every input, which no tree change of reasonable size
removes.

Results
-------

=================================== ========= ======= ======== ===========
Run                                 Setup SS  Hold    Cells    Utilization
=================================== ========= ======= ======== ===========
Hold margin 5 ps                    +42.0 ps  +5.5 ps 95,312   53.9%
Chains ordered by clock leaf        +30.9 ps  +5.5 ps 91,812   53.7%
SRAM lead 40 ps at FF (``e02b211``) +34.1 ps  +5.5 ps 90,485   53.6%
=================================== ========= ======= ======== ===========

The core tree has 11 to 13 levels and about 400 ps of insertion at SS. Three
sets of buffer cells and cluster sizes were tried once each, and all gave
370 to 420 ps, so the tree builder's own levels stand.

Not checked
-----------

The skew figures in this record are on estimated wires. Sign-off's clock
check on the routed block is in the sign-off timing record.
