Tomatillo-BM integration notes
==============================

Tomatillo-BM is delivered as a hard block, ``tomatillo_bm``, in two
revisions. A0 is the block as it was first closed. B0 is made from A0's
routed database by a script that gives a full-width strip along the north
edge to the traffic manager and raises the starting utilization from 50% to
55%. The chip places eight blocks, one per port group. This page gives what
you need to place one of either revision and what the chip must provide for
it to work as the interface document specifies.

The A0 figures come from ``make views`` and ``make pin-tables`` on commit
``1248211``. B0 had not been run when this page was written, so its figures
are derived and marked as such.

Views
-----

``make views`` builds the views of both revisions, each in a folder of its
own (``build/views/a0`` and ``build/views/b0``), and checks them. A view is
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
hold exactly the netlist's 98,937 nets. Each mode's SDC is read back in a
session with the netlist, and any warning fails it. ``make
views-check-fails`` shows each check refusing a fault made in a copy of the
A0 views.

The kit's extraction rules hold a single model, so the slow and the fast SPEF
carry the same parasitics (191.458 pF in all on A0), and the two timing
models differ only by the corner of the cell libraries. The timing models
leave out the crossing bounds between the clocks, which are ``-to``
exceptions and stay inside the block.

Each SDC holds the mode's constraints and the shared interface constraints
in one file. Port budgets count from the mean clock arrival at the
registers, and the SDC names the register that stands for that arrival in
each domain, chosen on the routed block with both corners' parasitics. On A0
these registers lie within 0.1 ps of the mean at SS and at FF. The SDC ends
with ``set_propagated_clock``, since it describes the routed block.

The netlist also lists the block's fill, decap and tap cells, which have no
ports.

Outline
-------

=================== ============================= =========================================
Item                A0                            B0 (derived, see below)
=================== ============================= =========================================
Die                 451.17 um by 226.80 um        451.17 um by 206.28 um
Core                449.01 um by 224.64 um,       449.01 um by 204.12 um, 756 rows
                    832 rows of 0.27 um
Core origin         (1.08, 1.08) um               (1.08, 1.08) um
Starting            50.0%                         55%
utilization
=================== ============================= =========================================

The B0 figures in this table are not measured yet and must be replaced by
those of the B0 script's run. They follow from A0's floorplan, which counts
13,173 um2 of standard cells and 37,220 um2 of SRAMs. At 55% these need
91,624 um2 of core, which at A0's core width of 449.01 um is 204.06 um, or
756 rows. The north strip is then 224.64 - 204.12 = 20.52 um high.

Pins
----

Every signal pin is a 0.024 um by 0.084 um shape at the die edge. The west
and east pins are on M4 and the north and south pins on M5. No signal pin is
on M7.

=========== ====== ===== ====================================================== =======================
Edge        Pins   Layer Ports, in order along the edge                         A0 span
=========== ====== ===== ====================================================== =======================
North       178    M5    From the west: ``scan_in``, scan enable, test mode,    x 123.56 to 300.59 um
                         fabric reset and clock, ``ahb_*``, core clock and
                         reset, ``desc_*``, ``scan_out``
East        653    M4    From the south: ``out_t*``, then ``deq_*``             y 3.13 to 194.84 um
South       1,108  M5    From the west: write commands and ``mem_wdata`` up     x 3.18 to 447.95 um
                         to x = 215.39 um, then read commands, credits and
                         read data
West        599    M4    From the south: ``in_t*``                              y 3.18 to 194.84 um
=========== ====== ===== ====================================================== =======================

``doc/pins_a0.csv`` gives every pin's edge, layer and centre. It is generated
from the routed DEF by ``scripts/pin_table.py`` (``make pin-tables``), and
``doc/pins_b0.csv`` is generated the same way once B0 has run.

In B0 the north pins move down with the north edge, by the height of the
strip, and keep their x coordinates, order and spacing. The west, east and
south pins keep their A0 coordinates. The west and east pins stay below
195 um, so they lie outside the strip that B0 removes. Only the north
connections change at the top level.

Top-level M7 tracks
-------------------

The die's width is divided into 15 strips of equal width, 30.078 um each.
Every third strip, counted from the west edge, is left to the top level for
the port-group-to-HBM buses that cross the block. That is one third of the
M7 tracks, about 470 tracks of 64 nm pitch in each strip. The strips run the
full height of the die.

======= ============================
Strip   x (um)
======= ============================
1       60.156 to 90.234
2       150.390 to 180.468
3       240.624 to 270.702
4       330.858 to 360.936
5       421.092 to 451.170 (east edge)
======= ============================

The block has no M7 metal in these strips, which the checks confirm against
the routed DEF, and the LEF leaves them open. The LEF blocks the rest of M7
around the supply pins. The strips keep their x positions in B0 and end at
its north edge.

Supply pins
-----------

VDD and VSS are M7 straps, 20 of each, 0.544 um wide, running from
y = 1.071 um to 225.729 um on A0. They stand only in the two free strips of
each group of three. Each pair of free strips, starting at x = 0, 90.234,
180.468, 270.702 and 360.936 um, holds eight straps 7.519 um apart, the
first with its west edge 3.216 um from the start of the pair, in the order
VDD, VSS, VDD, VSS. The top level connects to them from M8. Static IR drop
inside the block is held to 3% of the supply per rail, and the chip's own
drop adds to it, so the chip's grid must keep its share of the total budget.

Clocks and resets
-----------------

``core_clk`` runs at 850 MHz and ``fabric_clk`` at 500 MHz, asynchronous to
each other. Both clock pins are on the north edge, at x = 225.56 um for
``core_clk`` and x = 134.60 um for ``fabric_clk``. The timing models carry the
insertion delay of each clock tree from its pin, at an input transition of
0 ps and without a driver.

=============== ====== ========================== ========================== ================
Clock           Corner Earliest register (ps)     Latest register (ps)       Minimum period
=============== ====== ========================== ========================== ================
``core_clk``    SS     227.5                      372.1                      1,068.6 ps
``core_clk``    FF     156.6                      241.4                      591.8 ps
``fabric_clk``  SS     56.5                       60.3                       529.3 ps
``fabric_clk``  FF     36.9                       39.3                       290.8 ps
=============== ====== ========================== ========================== ================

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
                                   happen
=================== ============== ===========================================================

Hold ``core_rst_n`` low for at least two ``core_clk`` cycles. The traffic
manager, the ingress source and the memory controller must be reset with
``core_rst_n`` (see Neighbours).

Port timing
-----------

Inputs and outputs are budgeted against the mean clock arrival at the
registers, which is 344.5 ps at SS and 220.5 ps at FF for
``core_clk`` and 82.4 ps and 47.6 ps for ``fabric_clk``, with the
constraints' BUFx4 driver on the clock pin. Every input is registered at
once and every output comes from a register.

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
clock pin. The table lists the worst arc of each interface, from the
first entry of each table (0 ps transition on both pins, no load). Setup and
clock-to-output are from the SS model and hold and the earliest output from
the FF model.

=============== ============== ========== ========== ================= =================
Interface       Clock          Setup (ps) Hold (ps)  Output, latest    Output, earliest
                                                     (ps)              (ps)
=============== ============== ========== ========== ================= =================
Ingress         ``core_clk``   146.5      178.5      608.5             332.8
Egress          ``core_clk``   127.4      165.7      762.3             286.9
Dequeue         ``core_clk``   90.5       182.9      588.1             324.1
Descriptors     ``core_clk``   215.3      160.8      672.9             274.1
Memory          ``core_clk``   -40.5      186.6      605.0             271.8
AHB-Lite        ``fabric_clk`` 335.9      9.1        233.3             92.7
Scan            ``core_clk``   -50.1      171.3      583.5             281.0
Scan            ``fabric_clk`` 57.8       8.8        230.1             117.8
=============== ============== ========== ========== ================= =================

The hold figures are large because every input meets a register right after
the clock tree's insertion delay. A top level whose launching registers are
clocked near the block's mean arrival meets them with the SDC's zero minimum
delay. Note that the B0 models have not been measured on B0's own layout.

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
                    completed command within 2 x MEM_CREDITS - 3 cycles of
                    the cycle in which the command is on the port (5 at the
                    reset value), never interleave read bursts, and be
                    reset with ``core_rst_n``. Full rate at 64-byte packets
                    needs that return time when reads and writes fall in the
                    same four banks. A slower controller needs simulation
                    with the block, because a larger MEM_CREDITS did not
                    make up for a slower return in the testbench
Configuration bus   Use 32-bit AHB-Lite accesses only, and expect several
                    wait states on every access to the block
=================== ===========================================================
