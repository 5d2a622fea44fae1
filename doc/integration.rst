Tomatillo-BM integration notes
==============================

Tomatillo-BM is delivered as a hard block, ``tomatillo_bm``, in three
revisions. A0 is the block as it was first closed. B0 is made from A0's
routed database by a script that gives a full-width strip along the north
edge to the traffic manager and raises the starting utilization from 50% to
55%. B1 is B0 with a functional ECO to the AHB-Lite slave, made on B0's
routed database, so that a reset of one clock domain alone can no longer
let a stale request or acknowledge start or end another register access.
B1 has B0's outline and pins. The chip places eight blocks, one per port
group. This page gives what you need to place one of any revision and what
the chip must provide for it to work as the interface document specifies.

The figures on this page are measured on the layouts of release 1.4, in
which every revision was built again from the RTL of commit ``3cc136b``.
A0 was built from synthesis, B0 by the B0 script of ``ba920d6`` on that A0
and B1 by the ECO on that B0. The views of all three were built by
``make views`` and the pin tables by ``make pin-tables``, on the same
layouts at ``eaee248``.

Views
-----

``make views`` builds the views of every revision, each in a folder of its
own (``build/views/a0``, ``build/views/b0`` and ``build/views/b1``), and
checks them. A view is
rebuilt when the content of its inputs changes.

=================================== =======================================================
File                                Contents
=================================== =======================================================
``tomatillo_bm.gds``                Layout, with the SRAMs as empty cells
``tomatillo_bm.lef``                Abstract with pins, supply pins and obstructions
``tomatillo_bm_slow.lib``,          Timing model at SS and at FF, each from a session of its
``tomatillo_bm_fast.lib``           own, without port drivers or loads
``tomatillo_bm.v``                  Final netlist
``tomatillo_bm_slow.spef``,         Parasitics, extracted in each corner's session
``tomatillo_bm_fast.spef``
``tomatillo_bm_func.sdc``,          Constraints of each mode, self-contained
``tomatillo_bm_shift.sdc``
``check.txt``                       Results of the checks, and the port timing of the models
=================================== =======================================================

The checks compare every view with the netlist and the routed DEF. The LEF
must have the netlist's 2,538 signal ports with their directions, and VDD and
VSS on M7. The Liberty must have every port, setup, hold and clock-to-output
arcs of both clocks, and clock tree paths on both clock pins. The SPEF must
hold exactly the netlist's nets, which are 96,643 on A0, 99,414 on B0 and
99,455 on B1.
Each mode's SDC is read back in a session with the netlist, and any warning
fails it. ``make views-check-fails`` shows each check refusing a fault made
in a copy of the A0 views.

The kit's extraction rules hold a single model, so the slow and the fast SPEF
carry the same parasitics (195.919 pF in all on A0, 223.580 pF on B0 and
223.998 pF on B1),
and the two timing models differ only by the corner of the cell libraries.
The timing models leave out the crossing bounds between the clocks, which are ``-to``
exceptions and stay inside the block.

Each SDC holds the mode's constraints and the shared interface constraints
in one file. Port budgets count from the mean clock arrival at the
registers, and the SDC names the register that stands for that arrival in
each domain, chosen on the routed block with both corners' parasitics. These
registers lie within 0.20 ps of the mean at SS and at FF on A0, within
0.11 ps on B0 and within 0.29 ps on B1. The farthest is the ``core_clk``
register at SS on A0 and the ``fabric_clk`` register at SS on B1. The SDC
ends with ``set_propagated_clock``, since it describes the routed block.

The netlist also lists the block's fill, decap and tap cells, which have no
ports.

Outline
-------

=================== ============================= =============================
Item                A0                            B0
=================== ============================= =============================
Die                 451.12 um by 226.80 um        451.12 um by 206.28 um
Core                448.96 um by 224.64 um,       448.96 um by 204.12 um,
                    832 rows of 0.27 um           756 rows of 0.27 um
Core origin         (1.08, 1.08) um               (1.08, 1.08) um
Starting            49.95%                        54.97%
utilization
=================== ============================= =============================

B0 keeps A0's width and core origin and loses the 76 rows under the north
strip, which is 20.52 um high. B1 has B0's die, core and rows. Both
utilization figures count the 50,373.0 um2 of standard cells and SRAMs in
A0's floorplan, on A0's core and on B0's core. A row holds 8,314 sites of
0.054 um.

Pins
----

Every signal pin is a 0.024 um by 0.084 um shape at the die edge. The west
and east pins are on M4 and the north and south pins on M5. No signal pin is
on M7.

=========== ====== ===== ================================================= ====================== ======================
Edge        Pins   Layer Ports, in order along the edge                    A0 centres             B0 centres
=========== ====== ===== ================================================= ====================== ======================
North       178    M5    From the west: ``scan_in``, scan enable, test     x 123.52 to 300.54 um, x 123.52 to 300.54 um,
                         mode, fabric reset and clock, ``ahb_*``, core     y 226.76 um            y 206.24 um
                         clock and reset, ``desc_*``, ``scan_out``
East        653    M4    From the south: ``out_t*``, then ``deq_*``        y 3.13 to 194.84 um    As A0
South       1,108  M5    From the west: write commands and ``mem_wdata``   x 3.18 to 447.85 um    As A0
                         up to x = 215.34 um, then read commands, credits
                         and read data
West        599    M4    From the south: ``in_t*``                         y 3.18 to 194.84 um    As A0
=========== ====== ===== ================================================= ====================== ======================

``doc/pins_a0.csv`` and ``doc/pins_b0.csv`` give every pin's edge, layer and
centre in each revision. They are generated from the routed DEFs by
``scripts/pin_table.py`` (``make pin-tables``).

Release 1.4's die is one site (0.054 um) wider than the die of release 1.3,
with the south-west corner in place. Against release 1.3's pin tables, all
653 east pins have moved east by 0.054 um, 119 of the 178 north pins east by
0.048 um, and 609 of the 1,108 south pins east by 0.048 or 0.096 um. The
west pins and the y coordinates of every pin are unchanged, in each
revision. If your top level placed an earlier release, re-route the
connections to the moved pins, which you find by comparing the pin tables
of the two releases. The reserved M7 strips, the M7 supply straps and the
clock pins have moved east as well (see Top-level M7 tracks, Supply pins
and Clocks and resets).

In B0 the north pins move down with the north edge, by the 20.52 um of the
strip, and keep their x coordinates, order and spacing. The west, east and
south pins keep their A0 coordinates. The west and east pins stay below
195 um, so they lie outside the strip that B0 removes. Only the north
connections change at the top level. B1's pins are B0's, every one at the
same place on the same layer (``make check-b1-pins``, and
``doc/pins_b1.csv``), so a B0 top level takes B1 without a change.

Top-level M7 tracks
-------------------

The die's width is divided into 15 strips of equal width, 30.074 um each
(451.116 um / 15, rounded down to the nanometre). Every third strip,
counted from the west edge, is left to the top level for the
port-group-to-HBM buses that cross the block. That is one third of the M7
tracks, about 470 tracks of 64 nm pitch in each strip. The strips run the
full height of the die, 226.80 um on A0 and 206.28 um on B0 and B1.

======= ============================
Strip   x (um)
======= ============================
1       60.148 to 90.222
2       150.370 to 180.444
3       240.592 to 270.666
4       330.814 to 360.888
5       421.036 to 451.110
======= ============================

The fifth strip ends 0.006 um short of the east edge because of the
rounding. The block has no M7 metal in these strips, which the checks
confirm against the routed DEF, and the LEF leaves them open. The LEF
blocks the rest of M7 around the supply pins. The strips keep their x
positions in B0 and B1 and end at their north edge.

Supply pins
-----------

VDD and VSS are M7 straps, 20 of each, 0.544 um wide. They run from
y = 1.071 um to 225.729 um on A0 and to 205.209 um on B0 and B1, and have the
same x positions in every revision. They stand only in the two free strips
of each group of three. Each pair of free strips holds eight straps 7.518 or
7.519 um apart, in the order VDD, VSS, VDD, VSS, with the west edge of the
first at x = 3.215, 93.438, 183.661, 273.884 and 364.107 um. The top level
connects to them from M8. Static IR drop inside the block is held to 3% of
the supply per rail, and the chip's own drop adds to it, so the chip's grid
must keep its share of the total budget.

Clocks and resets
-----------------

``core_clk`` runs at 850 MHz and ``fabric_clk`` at 500 MHz, asynchronous to
each other. Both clock pins are on the north edge, at x = 225.56 um for
``core_clk`` and x = 134.56 um for ``fabric_clk`` in every revision. The
timing models carry the insertion delay of each clock tree from its pin to
the earliest and the latest register, at an input transition of 0 ps and
without a driver, and the minimum period of each clock.

=============== ====== ============== ============== ============== ========== ========== ==========
Clock           Corner A0 insertion   B0 insertion   B1 insertion   A0 minimum B0 minimum B1 minimum
                       (ps)           (ps)           (ps)           period     period     period
                                                                    (ps)       (ps)       (ps)
=============== ====== ============== ============== ============== ========== ========== ==========
``core_clk``    SS     236.0 to 362.2 227.4 to 414.6 227.4 to 414.6 1,096.6    1,123.4    1,121.1
``core_clk``    FF     158.1 to 235.8 150.0 to 286.3 150.0 to 286.3 614.2      648.0      639.6
``fabric_clk``  SS     50.1 to 54.3   50.2 to 65.1   50.4 to 67.8   581.8      628.5      1,011.9
``fabric_clk``  FF     33.1 to 35.8   31.7 to 45.6   31.8 to 47.5   309.6      343.0      529.7
=============== ====== ============== ============== ============== ========== ========== ==========

B1's ``fabric_clk`` minimum period is longer than B0's, 1,011.9 ps
against 628.5 ps at SS and 529.7 ps against 343.0 ps at FF. The patch
changes only logic of the ``fabric_clk`` domain, so one of its new paths
sets it. Which path it is was not looked into. It is about half of
the 2.0 ns period.

Both resets may be asserted at any time. Each is asserted asynchronously
and released through a two-stage synchronizer in its own domain, so its pin
has a setup check against its clock and no hold check.

=================== ============== ===========================================================
Reset               Domain         Effect
=================== ============== ===========================================================
``core_rst_n``      ``core_clk``   Empties the slice. ``in_tready`` and ``deq_ready`` stay low
                                   during the reset and for about 260 cycles after its release
                                   while the initialization sweep runs, and every AHB-Lite
                                   access ends with ERROR until the sweep has finished
``fabric_rst_n``    ``fabric_clk`` Resets the AHB-Lite slave alone and leaves traffic running. An
                                   access that it interrupts either completes whole or does not
                                   happen. In A0 and B0 this holds while the core's acknowledge
                                   reaches the slave within one core period and each
                                   ``fabric_clk`` period is at least 0.8 ns longer than a
                                   ``core_clk`` period. In B1 it holds at any crossing delay and
                                   clock ratio
=================== ============== ===========================================================

``fabric_clk`` must run for at least three cycles while the core is in
reset or in its initialization sweep, so that the slave clears a request
left from power-up before the core can take it. B1 needs this, because its
request register takes no fabric reset. With both clocks running from
power-up the sweep alone gives about 150 fabric cycles. Apart from that, and
from the bound that A0 and B0 need across a fabric reset, either clock may
run slower than rated in any ratio, and ``fabric_clk`` may stop while no
AHB-Lite access is in progress.

Hold ``core_rst_n`` low for at least two ``core_clk`` cycles. The traffic
manager, the ingress source and the memory controller must be reset with
``core_rst_n`` (see Neighbours).

Port timing
-----------

Inputs and outputs are budgeted against the mean clock arrival at the
registers of their domain, with the constraints' BUFx4 driver on the clock
pin. The SDC of each revision refers the budgets to a register at that
mean (see Views). The views do not report the mean itself, so this page
does not give it. Every input is registered at once and every output comes
from a register.

=============================== =============== ===================
Interface                       Edge            Outside delay
=============================== =============== ===================
Ingress (``in_*``)              west            530 ps
Egress and dequeue              east            470 ps
Memory (``mem_*``)              south           590 ps
Descriptors (``desc_*``)        north           470 ps
AHB-Lite (``ahb_*``)            north           1.0 ns of 2.0 ns
Scan chains                     north           5 ns of 10 ns, shift mode
=============================== =============== ===================

The timing models give the same budgets as times from the clock edge at the
clock pin. The tables list the worst arc of each interface, from the first
entry of each table (0 ps transition on both pins, no load). Setup and the
latest output are from the SS model and the earliest output from the FF
model. Hold is given from both models, because the top level checks hold at
both corners.

.. table:: A0 port timing

   =============== ============== ========== ========== ========== ============== ==============
   Interface       Clock          Setup (ps) Hold, SS   Hold, FF   Output, latest Output,
                                             (ps)       (ps)       (ps)           earliest (ps)
   =============== ============== ========== ========== ========== ============== ==============
   Ingress         ``core_clk``   166.3      277.0      180.4      565.4          324.1
   Egress          ``core_clk``   173.8      226.9      163.6      759.2          280.9
   Dequeue         ``core_clk``   172.8      250.2      177.5      713.4          384.0
   Descriptors     ``core_clk``   225.8      241.5      166.6      685.8          289.4
   Memory          ``core_clk``   9.1        284.9      187.3      645.4          273.5
   AHB-Lite        ``fabric_clk`` 325.3      -3.5       7.4        257.7          98.2
   Scan            ``core_clk``   -67.0      237.6      177.0      602.9          287.4
   Scan            ``fabric_clk`` 70.9       -22.2      2.8        230.5          120.3
   =============== ============== ========== ========== ========== ============== ==============

.. table:: B0 port timing

   =============== ============== ========== ========== ========== ============== ==============
   Interface       Clock          Setup (ps) Hold, SS   Hold, FF   Output, latest Output,
                                             (ps)       (ps)       (ps)           earliest (ps)
   =============== ============== ========== ========== ========== ============== ==============
   Ingress         ``core_clk``   164.8      281.0      184.9      572.8          327.1
   Egress          ``core_clk``   156.1      226.4      162.5      775.5          267.4
   Dequeue         ``core_clk``   116.7      230.2      148.3      710.5          393.7
   Descriptors     ``core_clk``   254.0      206.1      160.8      749.3          299.0
   Memory          ``core_clk``   7.9        282.2      185.0      637.2          271.8
   AHB-Lite        ``fabric_clk`` 384.4      -4.9       6.9        289.1          111.7
   Scan            ``core_clk``   30.4       220.9      166.9      664.4          310.8
   Scan            ``fabric_clk`` 79.2       -25.3      3.9        253.3          134.9
   =============== ============== ========== ========== ========== ============== ==============

.. table:: B1 port timing

   =============== ============== ========== ========== ========== ============== ==============
   Interface       Clock          Setup (ps) Hold, SS   Hold, FF   Output, latest Output,
                                             (ps)       (ps)       (ps)           earliest (ps)
   =============== ============== ========== ========== ========== ============== ==============
   Ingress         ``core_clk``   164.8      281.0      184.9      572.8          327.1
   Egress          ``core_clk``   154.7      226.4      162.5      777.4          268.6
   Dequeue         ``core_clk``   116.7      230.2      148.2      710.5          393.7
   Descriptors     ``core_clk``   253.9      199.0      152.5      749.3          299.0
   Memory          ``core_clk``   1.5        275.8      181.3      637.3          271.9
   AHB-Lite        ``fabric_clk`` 434.6      13.2       16.4       317.9          111.3
   Scan            ``core_clk``   11.6       228.2      169.1      670.9          310.8
   Scan            ``fabric_clk`` 79.0       -24.1      4.6        255.3          136.1
   =============== ============== ========== ========== ========== ============== ==============

B1 keeps B0's port budgets. Its figures differ from B0's by the patched
slave, the rerouted nets and the clock pin repair.

The hold figures are large because every input meets a register right after
the clock tree's insertion delay. A top level whose launching registers are
clocked near the block's mean arrival meets them with the SDC's zero minimum
delay.

Neighbours
----------

=================== ===========================================================
Neighbour           What it must do
=================== ===========================================================
Traffic manager     Return each descriptor unchanged and exactly once, on the
                    dequeue port, and be reset with ``core_rst_n``. A repeated
                    descriptor, or one kept across a core reset, frees a
                    segment that may already hold another packet.
Ingress source      Carry queue and length in ``in_tuser`` on the first beat
                    of every packet, and be reset with ``core_rst_n``, so that
                    after a core reset it starts again on a first beat. A beat
                    from the middle of a packet that the reset cut off would be
                    read as the first beat of a new packet
Memory controller   Accept at least MEM_CREDITS commands per bank, execute
                    each bank's commands in arrival order with a write ahead
                    of a read issued in the same cycle, return one credit per
                    completed command, never interleave read bursts, and be
                    reset with ``core_rst_n``. The block is built for a bank
                    that serves a command from the second cycle after it is
                    on the port, for max(2, beats) cycles, and returns its
                    credit in the last cycle of the service. Against such a
                    controller, reads and writes on the same four banks miss
                    full rate: at the reset value of 4, down to 950 ingress
                    and 963 egress beats per 1,000 cycles over 100,000 cycles
                    in B1's testbench and lower over longer runs, and down to
                    998 at MEM_CREDITS 5 (the interface, Memory
                    channel). When half the reads follow the writes,
                    ingress reads down to 997 beats per 1,000 cycles over
                    300,000 cycles at 4, lower over longer runs, and 999 at
                    5, with egress at 999 or more. Where the controller
                    accepts 5 commands per bank, write 5 to CREDITS after
                    reset. A controller that returns credits later needs
                    simulation with the block, because a larger MEM_CREDITS
                    did not make up for a slower return in the testbench
Configuration bus   Use 32-bit AHB-Lite accesses only, and expect several
                    wait states on every access to the block, one more in B1
                    than in B0. Keep ``fabric_clk`` running through a core
                    reset (see Clocks and resets)
=================== ===========================================================
