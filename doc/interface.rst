Tomatillo-BM interface
======================

Tomatillo-BM is one packet buffer manager slice. It takes packets on a 512-bit
AXI4-Stream, stores each in external memory as one or two segments, sends a
descriptor for every admitted packet to the traffic manager, and returns
dequeued packets in order on a second 512-bit stream. This page gives what is
seen at the ports and registers, in enough detail to verify the block from.
Everything runs on ``core_clk`` except the AHB-Lite port, which runs on
``fabric_clk``. The two clocks are asynchronous.

Ports
-----

Every output comes from a flip-flop and no path runs from an input to an
output.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 850 MHz (1.176 ns)
   * - ``core_rst_n``
     - in
     -
     - Core reset, active low, asserted asynchronously
   * - ``fabric_clk``
     - in
     -
     - AHB-Lite clock, 500 MHz (2.0 ns)
   * - ``fabric_rst_n``
     - in
     -
     - Fabric reset, active low, asserted asynchronously
   * - ``in_tdata[511:0]``
     - in
     - core
     - Ingress beat, byte 0 in bits 7:0
   * - ``in_tkeep[63:0]``
     - in
     - core
     - Ignored, because the length field is authoritative
   * - ``in_tlast``
     - in
     - core
     - Last beat of a packet
   * - ``in_tuser[19:0]``
     - in
     - core
     - On the first beat: queue in bits 19:12, length in bytes in bits 11:0.
       Ignored on other beats
   * - ``in_tvalid``, ``in_tready``
     - in, out
     - core
     - Ingress handshake
   * - ``out_tdata[511:0]``
     - out
     - core
     - Egress beat
   * - ``out_tkeep[63:0]``
     - out
     - core
     - All ones, except on the last beat, where bits below
       (length - 64 x (beats - 1)) are set
   * - ``out_tlast``
     - out
     - core
     - Last beat of a packet
   * - ``out_tuser[7:0]``
     - out
     - core
     - Queue of the packet, on every beat
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - core
     - Egress handshake
   * - ``deq_data[63:0]``
     - in
     - core
     - A descriptor returned by the traffic manager
   * - ``deq_valid``, ``deq_ready``
     - in, out
     - core
     - Dequeue handshake
   * - ``desc_data[63:0]``
     - out
     - core
     - Descriptor of an admitted packet
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - core
     - Descriptor handshake
   * - ``mem_wr_valid``
     - out
     - core
     - Write command, one cycle
   * - ``mem_wr_bank[3:0]``, ``mem_wr_addr[13:0]``
     - out
     - core
     - Bank and bank-local address of the write, in 64-byte units
   * - ``mem_wr_beats[3:0]``
     - out
     - core
     - Beats of the write minus one (0 to 15)
   * - ``mem_wdata[511:0]``, ``mem_wvalid``, ``mem_wlast``
     - out
     - core
     - Write data
   * - ``mem_rd_valid``
     - out
     - core
     - Read command, one cycle
   * - ``mem_rd_bank[3:0]``, ``mem_rd_addr[13:0]``
     - out
     - core
     - Bank and bank-local address of the read
   * - ``mem_rd_beats[3:0]``
     - out
     - core
     - Beats of the read minus one
   * - ``mem_rd_tag[8:0]``
     - out
     - core
     - Reorder-buffer slot of the read's first beat
   * - ``mem_credit[15:0]``
     - in
     - core
     - One credit returned for each bank whose bit is high in a cycle
   * - ``mem_rdata[511:0]``, ``mem_rvalid``, ``mem_rlast``
     - in
     - core
     - Read data, never back-pressured
   * - ``mem_rtag[8:0]``
     - in
     - core
     - The read command's tag, on every beat of its burst
   * - ``ahb_*``
     - in, out
     - fabric
     - AHB-Lite slave, 32-bit data, 16-bit address
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Test controls, held low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Scan chains

Packets and segments
--------------------

A packet is 64 to 2,048 bytes long and takes beats = ceil(length / 64) beats.
The block covers it with one or two segments of 64, 128, 512 or 1,024 bytes,
choosing the cover of least waste (SmartMem thesis, section 3.2.2). A tie
goes to the single segment, and the larger segment comes first. The cover
depends only on the beat count:

========== ================= =====
Beats      Segments (bytes)  Units
========== ================= =====
1          64                1
2          128               2
3          128 + 64          3
4          128 + 128         4
5 to 8     512               8
9          512 + 64          9
10         512 + 128         10
11 to 16   1,024             16
17         1,024 + 64        17
18         1,024 + 128       18
19 to 24   1,024 + 512       24
25 to 32   1,024 + 1,024     32
========== ================= =====

A unit is 64 bytes. The first segment holds the first min(beats, size / 64)
beats and the second the rest. The pools are numbered 0 (64 bytes), 1 (128),
2 (512) and 3 (1,024).

A segment address is 18 bits, block[11:0] in bits 17:6 and a unit offset in
bits 5:0. A block is 4 KB, made of four 1 KB chunks. Segment index ``i`` of
size ``s`` lies in chunk ``block x 4 + (i mod 4)`` at unit
``(i div 4) x s / 64`` of that chunk, so the unit offset is the chunk number
within the block in bits 5:4 and the unit within the chunk in bits 3:0. With
``chunk[13:0] = {block, offset[5:4]}``, the segment's bank is
``chunk[3:0] xor chunk[7:4]`` and its bank-local address is
``{chunk[13:4], offset[3:0]}``.

Ingress
-------

A beat is taken in each cycle in which ``in_tvalid`` and ``in_tready`` are
both high. The first beat after reset or after a beat with ``in_tlast``
starts a packet and carries its queue and length. ``in_tready`` is low
during a core reset and its initialization sweep, and while the staging
buffer or the descriptor queue is nearly full.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Length 64 to 2,048, ``in_tlast`` on beat ``beats``
     - The packet is taken whole
   * - ``in_tlast`` before beat ``beats``
     - The missing beats are padded with zeros, ``in_tready`` is low while that happens, and LENGTH_ERROR counts
   * - No ``in_tlast`` on beat ``beats``
     - The packet ends at beat ``beats``. Beats up to and including the next ``in_tlast`` are discarded, and LENGTH_ERROR counts
   * - No beat for INGRESS_TIMEOUT cycles in mid-packet
     - The packet is padded to its length with zeros and LENGTH_ERROR counts. Beats up to and including the next ``in_tlast`` are then discarded
   * - Length below 64 or above 2,048
     - The packet is dropped, its beats up to and including ``in_tlast`` are discarded, and DROP_LENGTH counts

The timeout counts cycles in which ``in_tready`` is high and ``in_tvalid``
is low. The pad beats and a cut packet go through admission like any other.

Admission
---------

Each packet of a valid length is admitted or dropped in the third cycle
after the cycle in which its first beat is taken. It is admitted when its
queue's headroom is at least the packet's units (see the table above) and
the allocator has unreserved segments for both of its segments. Admission
then takes the units from the headroom and reserves the segments in the same
cycle, so a later packet sees both. A packet refused for headroom counts in
DROP_QUEUE, one refused for buffer space alone in DROP_BUFFER, and one
refused for both in DROP_QUEUE only. A dropped packet still enters the block
and is discarded inside it, so ``in_tready`` is not lowered for it.

Unreserved segments are counted only in the blocks that each pool holds in
registers, and a block serves only the pool that holds it until it is
entirely free, so a packet can be refused while other pools' blocks have
room. For this rule a segment is in use from its packet's admission until
2,048 cycles after its read command is on the port. A block is free when
none of its segments is in use, and otherwise a partly used block of the
pool of its segments. Each pool refills an emptied block fast enough for
full rate, so a packet is refused for buffer space only when, at its
decision, at most seven blocks are free and one of its pools either has no
partly used block with more than a quarter of its segments free or had a
segment freed in the last 2,048 cycles.

Headroom is kept per queue as the queue's limit less its occupancy, in units.
It falls when a packet is admitted, rises when the packet's descriptor is
accepted on the dequeue port, and moves by the difference when the queue's
limit is written. Every queue's limit is 4,096 units after a core reset.

Descriptors
-----------

Each admitted packet produces one descriptor, in the order in which the
packets arrived.

=========== =====================================================
Bits        Field
=========== =====================================================
63:56       Queue
55:44       Length in bytes
43:26       First segment address
25:8        Second segment address, zero when the packet has one
7:0         Write tag, counting admitted packets modulo 256 from 0 after
            a core reset
=========== =====================================================

``desc_data`` holds still while ``desc_valid`` is high and ``desc_ready`` is
low. When every earlier descriptor has been accepted by the cycle in which
a packet's first beat is taken, and ``desc_ready`` is high from that cycle
on, the packet's descriptor is on ``desc_data`` with ``desc_valid`` high at
most 8 cycles after it. Every later packet then meets the same bound while
``desc_ready`` stays high. The descriptor can leave while the packet is
still arriving.

Dequeue and egress
------------------

The traffic manager returns each descriptor unchanged and exactly once, on
``deq_data``. This is an integration rule, because a repeated descriptor can
free a segment that already holds another packet. The traffic manager is
reset with ``core_rst_n``.

The block takes a descriptor whenever ``deq_valid`` and ``deq_ready`` are
both high, and holds the taken descriptors in order in a stage of up to three
entries. Taking a descriptor does not depend on its packet's writes. The
oldest held dequeue waits until every write command of its packet has been
issued and the reorder buffer has room for the packet, and the ones behind it
wait in order. It then returns the packet's units to its
queue's headroom and pushes the packet's read commands, so no read of a
packet is issued before the last of its write commands. A dequeue does not
wait for the writes of any other packet, even a newer one that carries the
same write tag. ``deq_ready`` is a
flip-flop, low during a core reset and its sweep and while the stage is full.
A dequeue of a packet that is still arriving therefore waits, and every later
dequeue waits behind it. The ingress timeout bounds that wait.

The packet then leaves on the egress stream, in the order in which the
dequeues were taken, with ``out_tuser`` set to its queue and the beats
exactly as they arrived (pad beats are zeros). Bytes whose ``out_tkeep`` bit
is low carry no defined value. Each segment is freed when its read command is
issued to memory. A free of a segment that is already free is dropped and
counts in FREE_CLEAR.

Because the units return when the held dequeue leaves its wait, an admission
decision for the same queue that falls between the handshake and the first
read command of the packet may see the headroom before or after the return.

Memory channel
--------------

The memory controller has one command queue per bank. The block keeps, for
each bank, the number of its commands that have not returned a credit, and
issues a command only while that number is below MEM_CREDITS. Each command
takes one credit of its bank, and each cycle in which ``mem_credit[b]`` is
high returns one. The controller must accept MEM_CREDITS commands per bank.

.. list-table::
   :header-rows: 1

   * - Rule
     - Detail
   * - Write data
     - Follows its command from the next cycle, one beat per cycle with no gap, ``mem_wlast`` on the last. A new write command comes no earlier than the last data beat of the one before, so the data stream has no overlap
   * - Commands per cycle
     - At most one write and one read
   * - Write and read to one bank in a cycle
     - Both are issued only with two credits free on that bank, and the write is executed first
   * - Per-bank order
     - The controller executes each bank's commands in arrival order
   * - Read data
     - Each burst's beats come in order, with its tag on every beat and ``mem_rlast`` on the last. Bursts never interleave. The block writes beat ``k`` of a burst to slot ``tag + k`` modulo 512 and does not depend on the order of bursts
   * - Reset
     - The controller is reset with ``core_rst_n``

A read is issued only after every write of its packet has been issued, and a
segment is freed only when its read is issued. With per-bank order this
keeps each read behind the write of its data and ahead of any later write to
a reused segment.

The block is built for a controller that takes a command in the cycle
after it is on the port and starts its service in the cycle after that at
the earliest. A bank serves one command at a time, for max(2, beats) cycles,
so back-to-back one-beat commands to one bank start two cycles apart. The
credit returns in the last cycle of the service. A command on the port in
cycle N to an idle bank is served in cycles N + 2 and N + 3 and returns its
credit in N + 3. B1's testbench models the memory this way, with read data
starting 24 cycles after the read's service starts (24 to 40 in its
same-bank runs), one beat per cycle, in command order across banks. The
testbench of A0 and B0 started a bank's next command in the cycle in which
the one before completed, one cycle early. In both, the ``return_order`` run
returns the bursts of different banks in random order, 1 to 100 cycles after
their service, and in long runs of one slot parity.

Reads and writes on the same four banks (reads trailing writes by a multiple
of 64 blocks) keep every one of those banks busy in every cycle, and the
block does not reach full rate in that traffic. When only half the reads
follow the writes, the same banks are busy in fewer cycles and the miss is
smaller, but it builds up over long runs. The table gives, in beats per
1,000 cycles, a floor under every rate that the testbenches measured. In the
first two rows the rate is taken over the window that the row names, from
3,000 cycles after the traffic manager's first return. The floors are not
derived bounds. All other traffic of the workload run reaches full rate.

.. list-table::
   :header-rows: 1

   * - Traffic
     - MEM_CREDITS 4 (reset value)
     - MEM_CREDITS 5
   * - The traffic manager returns the oldest held packet in the bank group of
       the latest write, following each move of the writes after 0 to 47
       cycles (``make b1-same-bank``, 32 seeds over 100,000 cycles, and 6 of
       them with ``BANK_WINDOW=32``)
     - 950 in, 963 out
     - 998 in, 999 out
   * - In each cycle the traffic manager returns, with even chance, the oldest
       held packet or the oldest held packet in the bank group of the latest
       write, following each move of the writes after 0 to 47 cycles (``make
       half-follow``, 8 seeds on each testbench over 300,000 cycles)
     - 997 in, 999 out
     - 999 in, 999 out
   * - The workload run's same-bank phase (``make b1-rate-seeds``, seeds 1 to
       20)
     - 985 in, 989 out
     - 1,000 in and out

At MEM_CREDITS 4 the loss comes late and in spells, so a shorter part of
a run or a longer run can read lower. In the first row's traffic, single
20,000-cycle parts read down to 885 in and 886 out, and 300,000 cycles read
down to 934 in and 938 out. In the second row's traffic, B1's testbench read
down to 996 in over 1,000,000 cycles.

Where the controller accepts 5 commands per bank, write 5 to CREDITS to
narrow the miss. The plan (B1 revision) derives why 4 credits cannot keep
both streams at full rate.

Registers
---------

The AHB-Lite port takes 32-bit accesses (``ahb_hsize`` = 2) at word-aligned
addresses. Other sizes, misaligned or unmapped addresses and writes to
read-only registers end with a two-cycle ERROR response and change nothing.
Accesses reach the core through a request and acknowledge handshake, so each
one takes several wait states. While the core is in reset or its
initialization sweep, every access ends with ERROR.

=============== ========== ====== ========== ====================================
Address         Name       Access Reset      Function
=============== ========== ====== ========== ====================================
0x0000          ID         RO     0x424D0001 Block identifier
0x0004          STATUS     RO     0x1        Bit 0 READY: the sweep has finished
0x0008          TIMEOUT    RW     256        Bits 15:0, INGRESS_TIMEOUT in
                                             cycles, 0 turns the timeout off.
                                             Each beat taken loads the idle
                                             count, so a new value applies
                                             from the first beat taken after
                                             the write's response
0x000C          CREDITS    RW     4          Bits 3:0, MEM_CREDITS, commands per
                                             bank. A new value applies to
                                             every command on the memory
                                             ports from the fourth core cycle
                                             after the write's response.
                                             0 stops every command
0x0010          RX         RO     0          Packets whose first beat arrived
0x0014          ADMITTED   RO     0          Packets admitted
0x0018          DROPLEN    RO     0          DROP_LENGTH
0x001C          DROPQ      RO     0          DROP_QUEUE
0x0020          DROPBUF    RO     0          DROP_BUFFER
0x0024          LENERR     RO     0          LENGTH_ERROR
0x0028          FREECLR    RO     0          FREE_CLEAR
0x002C          TX         RO     0          Packets sent on egress
0x1000 + 4 x q  LIMIT[q]   RW     4096       Bits 18:0, limit of queue ``q`` in
                                             units, ``q`` from 0 to 255
=============== ========== ====== ========== ====================================

Counters are 32 bits wide, wrap, and are cleared only by a core reset. Bits
of a register that the table does not name read as zero and ignore writes.
A limit write changes the queue's headroom by the new limit less the old one,
within 8 core cycles of the core taking the access. Admission decisions in
between may use either headroom.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Admission and dequeue of one queue in a cycle
     - Both change the headroom, and neither is lost
   * - Limit write and traffic on one queue
     - The difference is added with the traffic's changes, and none is lost
   * - Allocation and free in one block in a cycle
     - Both take effect. The allocation picks from the bitmap as it was before the free, so it never returns the segment freed in that cycle
   * - Free and a write-back in one bitmap word
     - Both take effect, in the order in which they reach the word
   * - Write and read to one bank in a cycle
     - Issued only with two credits, write executed first
   * - Dequeue of a packet still arriving
     - Waits until all of its writes are issued
   * - Repeated descriptor
     - Outside the integration rule. Its frees count in FREE_CLEAR and its egress data is undefined

Resets
------

Each reset is asserted asynchronously at its port and released through a
two-stage synchronizer in its own clock domain. Logic responds at the first
clock edge of its domain after the assertion.

A core reset alone empties the slice. Headroom, limits, allocator, block
lists, credits, the reorder buffer, counters and configuration registers
return to their reset values, and packets in flight are lost. After the
release, an initialization sweep of 256 cycles writes the block state and
the default limits, and then ``in_tready`` and ``deq_ready`` may rise and
STATUS.READY reads 1. The traffic manager, the memory controller and the
ingress source are reset with ``core_rst_n``, and the source starts again on
the first beat of a packet. The slice takes the first beat after the
initialization sweep as a packet's first beat. The sweep ends one core cycle
before ``in_tready`` can first rise.

An AHB-Lite access near a core reset ends as the table gives, at the rated
clocks, counting rising edges of ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - Valid, without its response when ``core_rst_n`` is asserted
     - ERROR, starting at the third edge after the assertion or later. An access that the core answered before the reset may end with OKAY instead, starting by the fourth edge. The registers then read their reset values either way
   * - Address phase after the assertion, up to the first edge after the sweep ends
     - ERROR
   * - Address phase at the second edge after the sweep ends
     - OKAY or ERROR
   * - Address phase at the third edge after the sweep ends or later
     - Served as usual

Either clock may run slower than rated, in any ratio, except for the bound
that A0 and B0 need across a fabric reset (below). ``fabric_clk`` may stop
while no access is in progress, and traffic runs on. It must still run for
at least three cycles while the core is in reset or in its initialization
sweep, because the slave clears a request left from power-up only when it
sees the core's ready flag low.

A fabric reset alone returns the AHB-Lite slave to idle and leaves traffic,
counters and registers as they are. After ``fabric_rst_n`` is released, the
slave ignores the bus for two rising edges of ``fabric_clk`` and takes an
access whose address phase is at the third. An access that the fabric reset
interrupts either completes whole or does not happen, and the next access
starts once the interrupted handshake has finished. A0 and B0 keep this rule
while the acknowledge reaches the slave within one core period, the
constraints' bound, and each ``fabric_clk`` period is at least 0.8 ns longer
than a ``core_clk`` period, as at the rated clocks. B1 keeps it at any
crossing delay and clock ratio. In B1, with the handshake idle, as it is
from the fifth rising edge of ``fabric_clk`` after the previous response at
the rated clocks, an access whose address phase is at rising edge ``A``
completes whole if ``fabric_rst_n`` is asserted after edge ``A + 2``, and
does not happen if it is asserted before edge ``A + 1``. Asserted between
the two, it may do either.

Test
----

``test_mode`` and ``scan_en`` must be low in functional operation. With
``test_mode`` high, both synchronized resets are held inactive, and with
``scan_en`` high the eight scan chains shift from ``scan_in`` to
``scan_out`` on ``core_clk`` and ``fabric_clk``. Chains are listed in the
layout's run records.
