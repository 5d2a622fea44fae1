Tomatillo-BM integration notes
==============================

Tomatillo-BM is delivered as a hard block, ``tomatillo_bm``, with its GDS,
LEF, Liberty, netlist, SPEF and SDC. The chip places eight of them, one per
port group. This page lists what the chip must provide for the block to work
as the interface document specifies.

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

Clocks and resets
-----------------

``core_clk`` runs at 850 MHz and ``fabric_clk`` at 500 MHz, asynchronous to
each other. Both resets may be asserted at any time. Hold ``core_rst_n`` low
for at least two ``core_clk`` cycles, and expect ``in_tready`` and
``deq_ready`` to stay low for about 260 cycles after the release while the
initialization sweep runs. A fabric reset alone leaves traffic running.

Port timing
-----------

Inputs and outputs are budgeted against the mean clock arrival at the
block's registers. Every input is registered at once and every output comes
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

Layout
------

The block uses M1 to M7. Every third strip of equal width across the block is
kept free of the block's M7 wiring, so one third of the M7 tracks is left for
buses of the top level that cross the block. The block's supply pins are its
M7 straps. Static IR drop inside the block is held to 3% of the supply per
rail, and the chip's own drop adds to it, so the chip's grid must keep its
share of the total budget.

Revisions
---------

In the B0 revision a full-width strip along the north edge goes to the
traffic manager. The north pins move down with the edge, in the same order
and spacing, and the west, east and south pins keep their A0 coordinates, so
only the north connections change at the top.
