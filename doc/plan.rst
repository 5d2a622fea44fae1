Tomatillo-BM plan
=================

Tomatillo-BM is one packet buffer manager slice of a router network processor.
It serves one 400 Gb/s port group and 16 MB of external memory: packets of 64
to 2,048 bytes arrive on a 512-bit AXI4-Stream, each is stored as one or two
segments, a 64-bit descriptor goes to the traffic manager for each admitted
packet, and dequeued packets return in order on a second 512-bit stream. The
block is implemented flat in ASAP7 with 22 SRAM macros and is signed off as
one level, ``tomatillo_bm``. What is seen at the ports and registers is
specified in the interface document. This plan gives the design behind it,
its sizes and margins, the floorplan and the clocking.

Data flow
---------

You should read the design as two streams that meet in the external memory.
Every unit supports one 64-byte beat in and one out in every cycle, at every
packet size. With 64-byte packets this means one enqueue and one dequeue per
cycle, so every per-packet structure takes one operation of each kind per
cycle.

On the ingress side, ``bm_ingress`` registers each beat, takes queue and
length from the first beat and pushes every beat into the staging FIFO. The
segmenter picks the cover of least waste from the fourteen one- and
two-segment sums of 64, 128, 512 and 1,024 bytes, following the segmentation
of the SmartMem thesis, section 3.2.2. It runs before admission, so
admission knows the packet's whole need: the units of both segments. The
accounting unit admits the packet when the queue's headroom covers those
units and the allocator has unreserved segments for both segments, and it
reserves both in the same cycle. The allocator then hands out the segment
addresses, the descriptor leaves, and the write lane issues one write per
segment once the segment's beats are all in staging.

On the egress side, ``bm_dequeue`` accepts a descriptor back from the traffic
manager, waits while the packet's writes are still pending, reserves the
packet's beats in the reorder buffer, returns the units to the queue's
headroom and pushes one read command per segment. The bank scheduler issues
reads from a window of the oldest commands as bank credits allow and frees
each segment when its read is issued. The reorder buffer writes returned
beats at their slots and sends packets on the egress stream in dequeue
order.

Segments and blocks
~~~~~~~~~~~~~~~~~~~

The buffer is 4,096 blocks of 4 KB. Following the bitmap and block list
scheme of the SmartMem thesis, section 4.4, a block serves one pool at a time
and carries a 64-bit bitmap with one bit per segment: 64 segments of 64
bytes, 32 of 128, 8 of 512 or 4 of 1,024. Segment ``i`` lies in the block's
chunk ``i mod 4`` at unit ``(i div 4) x s / 64``, so consecutive segments
rotate over the four 1 KB chunks. The bank is the low four bits of the chunk
number XOR the next four, so the 64-byte segments taken in order from one
block rotate over four banks and successive blocks move to other banks. A
segment never crosses a bank. The exact mapping is in the interface
document.

Each pool keeps a current block and a prefetched next block with their
bitmaps in registers, and a count of unreserved segments in them. Pool 3
keeps a third block, because its blocks hold only four segments and a listed
block may add a single one. The allocation loop finds the lowest free bit of
the current block, sets it, and applies a free that lands in any of the
pool's blocks in the same cycle. When the current block fills, the next takes
its place, the filled block waits in a write-back register, and a new block
is fetched at once, first from the pool's list of partly free blocks and
otherwise from the free blocks. The Allocator section below gives the refill
bound of each pool.

A block is in one of four states:

=========== =====================================================================
State       Meaning
=========== =====================================================================
free        Holds no segment and belongs to no pool. Its bitmap is never read
in use      Current or next block of its pool, bitmap held in registers
full        Filled and written back, with fewer than ``REUSE_THRESHOLD`` free
listed      In its pool's list of partly free blocks, waiting to be fetched
=========== =====================================================================

Only the free state is stored in the block state macro. The other three
follow from the pool's slots, its list and the block's bitmap count, so a
fetch or a write-back needs no state read-modify-write.

Frees to blocks other than the current and next go to the free engine. It
merges frees per bitmap word, which holds four blocks, takes the block's free
count from the lane that it rewrites, and changes the block's state only
when a threshold is crossed. A full block is listed once a quarter of its
segments are free (``REUSE_THRESHOLD`` is 16, 8, 2 or 1 by pool), so a
fetched block serves several allocations in pools 0 to 2 and at least one in
pool 3. A listed block that becomes
entirely free leaves the list and returns to the free blocks, so that other
pools can take it. The allocator's pipeline is given cycle by cycle in the
Allocator section below.

Hazards and their rules
~~~~~~~~~~~~~~~~~~~~~~~

Three hazards follow from the memory channel, and each is closed by a rule:

- A read must not pass the write of its segment. The write lane counts the
  packets whose writes have all been issued, the descriptor unit counts the
  admitted packets, and the tags between the two are pending. A dequeue
  waits only while its own packet is pending, which is when its tag is
  pending and the pending packet of that tag starts at the same segment.
  The tag alone is not enough, because a descriptor can stay in the traffic
  manager for far more than 256 admissions, and a newer packet with the same
  8-bit tag may then still be arriving. The segment makes the check exact,
  because a segment is freed only when the read of its packet is issued, so
  no pending packet can start at the first segment of a packet that is
  still to be dequeued. The Write tags section below gives the table that
  holds these segments.
- A reused segment must not be written before its last read. The segment is
  freed only when its read command is issued, and the controller executes
  each bank's commands in order, so a later write to the reused segment
  comes after the read.
- The reorder buffer must not be overrun. The dequeue reserves the packet's
  beats before it pushes the reads.

These rules, the free engine and the block hand-over are checked with two
small Murphi models, which the Protocol models section below describes.

Sustained rate
--------------

Every macro is single-ported, so each must be shown to keep up at full rate
with 64-byte packets, where every packet is one beat and one segment.

===================== ================================== ==========================================
Macro                 Accesses needed per cycle          How they fit
===================== ================================== ==========================================
Staging (4)           One beat written, one beat read    Beat pairs: a 1,024-bit word is written on
                                                         one cycle and read on the other
Reorder (8)           One beat written, one beat read    Even and odd slots in separate halves,
                                                         each half written on one cycle and read on
                                                         the other, with write buffers to shift phase
Segment bitmaps (4)   One free to a full block           Frees merged per word, so four frees to one
                                                         word cost one read-modify-write
Block descriptors (2) List moves only                    Touched only when a threshold is crossed
Block state (1)       Fetches and state moves only       A fetch serves 64 allocations in pool 0
Queue counters (1)    AHB-Lite only                      Admission never reads it
Command queues (2)    One command pushed, one popped     Two commands per 68-bit word, written on one
                                                         cycle and read on the other
===================== ================================== ==========================================

The memory itself needs one write and one read command per cycle at 64-byte
packets. A run of 64-byte segments from one block uses four banks, and when
reads trail writes by a multiple of 64 blocks they use the same four banks,
because the bank depends only on block[5:0] and the chunk. Those four banks
then take two commands per cycle between them, one every two cycles each,
which is exactly what a bank serves at max(2, beats) cycles a command. With
MEM_CREDITS credits per bank, every credit must therefore be free for the
bank's next command within 2 x MEM_CREDITS cycles. The block takes three of
those cycles itself. A command is on the port two cycles after the
scheduler picks it, and a credit that ``mem_credit`` returns in one cycle can
be picked against in the next. The controller must therefore return each
credit within 2 x MEM_CREDITS - 3 cycles of the cycle in which its command is
on the port, which is 5 cycles at the reset value of 4. The memory model
returns a credit when the bank completes its command.

The block does not keep to its own share of that budget for writes. The
write lane takes a write's credit when it starts the staging pops, three
cycles before the command is on the port, so a write holds its credit for
four of the block's cycles where the budget allows three. At four credits
a bank that takes a write and a read every four cycles then has most of
its credits inside the block, the scheduler sometimes passes over its
oldest read, and two such passes close together cost an egress beat. The
seed regression on ``95769f2`` reads 999 same-bank egress beats per 1,000
cycles at seeds 6 and 7 and 998 at seed 19, and 1,000 at the other 17. With
a fifth credit a scratch copy of the testbench read 1,000 at every seed.
This is not fixed: the write lane would have to take its credit a cycle
later, after its pops have begun, or MEM_CREDITS would have to reset to 5,
which changes what the memory controller must accept. The testbench's
memory model also starts a bank's next command in the cycle in which the one
before completes, so two one-beat commands start one cycle apart, not two.
With the bank time made exactly max(2, beats), the same scratch copy read
986 to 991 at four credits and 1,000 at five (``runs/same_bank.rst``), and
other same-bank traffic misses at five too (the interface, Memory channel). More credits do
not simply buy a slower return either: with each credit returned a fixed 12
cycles after its command, the workload run measures about 920 beats per
1,000 cycles at MEM_CREDITS 8, where a trace shows every bank holding 7 or 8
commands, and 470 at 4.

Memories
--------

Every macro is an ASAP7 fakeram behind a wrapper, and every read is
registered before use. None of them has a write mask, so every partial update
is a read-modify-write of the whole word.

====================== ============ ===== ================================================
Role                   Macro        Count Word and address
====================== ============ ===== ================================================
Staging                64x256       4     Two beats per 1,024-bit word, 64 words, 128 beats
Reorder                256x128      8     Four macros per half form one 512-bit beat.
                                          Address slot[8:1], half slot[0]
Segment bitmaps        256x256      4     Macro block[1:0], word block[11:4], 64-bit lane
                                          block[3:2]
Block descriptors      2048x39      2     Macro block[0], word block[11:1]: previous
                                          block in bits 23:12, next in bits 11:0
Block state            128x64       1     Word block[11:5], two bits per block: free
                                          (00) or owned by a pool (11)
Queue counters         256x64       1     Word queue, limit in bits 18:0
Bank command queues    256x34       2     Both macros at one address form a 68-bit word
                                          of two read commands
====================== ============ ===== ================================================

A read command is 33 bits: pool[1:0], segment[17:0], beats minus one[3:0]
and reorder slot[8:0]. After a core reset an initialization sweep writes all
128 block state words as free and all 256 limit words with 4,096, in 256
cycles, before ``in_tready`` and ``deq_ready`` rise. Bitmap lanes of free
blocks are never read, so the bitmaps need no sweep.

The fakeram Liberty views are typical-only, so every timing or power figure
that rests on them is an estimate, and timing takes a 10% derate on them.

Clocks, resets and test
-----------------------

============ ============================= ============================ ================================
Mode         ``core_clk``                  ``fabric_clk``               Case analysis
============ ============================= ============================ ================================
``func``     1.176 ns, 35 ps setup and     2.0 ns, 60 ps setup and 10   ``test_mode`` = 0, ``scan_en`` = 0
             10 ps hold uncertainty        ps hold uncertainty
``shift``    10 ns                         10 ns                        ``test_mode`` = 1, ``scan_en`` = 1
============ ============================= ============================ ================================

The clocks are asynchronous in ``func``. The AHB-Lite slave is the only logic
on ``fabric_clk``. It reaches the core through a four-phase request and
acknowledge handshake, in which the request, the acknowledge and the core's
ready flag each pass a two-stage synchronizer and the address, data and
response registers are held stable while the handshake qualifies them. The
crossings are bounded to one core period in the constraints.

Each reset is asserted asynchronously at its port and released through a
two-stage synchronizer in its own domain, and all other logic uses
synchronous reset, so that every other flip-flop can be a scan flip-flop.
``test_mode`` holds the synchronized resets inactive. Every clock gate's
enable includes the synchronous reset, so a reset reaches the registers
behind it. A core reset alone empties the slice. A fabric reset alone leaves
traffic running, and because the fabric side's address, data and direction
registers have no reset, an access that it interrupts either completes whole
or does not happen.

Clock gates are the kit's ICG cells behind ``bm_clock_gate``, on every
register group of 16 bits or more that has a load enable, with their test
enable on ``scan_en``. Full scan uses eight chains stitched by location
after the first global placement. A chain holds flip-flops of one clock
domain only, and no chain ends on a synchronizer's first stage. The reset
synchronizers' flip-flops have asynchronous resets and stay out of the
chains.

The core tree is built from the north-centre clock pin. The SRAM clock pins
hang on the register tree ahead of the flip-flops that drive them, so that
their 50 ps input hold is met without hundreds of delay cells. That clock
lead is aimed at 40 ps at FF, where that hold binds, and ``make cts`` on the
placement of ``b86c3b6`` gave 55 to 87 ps at SS (run record "Clock tree
stage").

Hold is repaired at both corners after the clock tree with 5 ps of margin,
and again on the global routes with 15 ps. The routed block then goes
through a hold ECO that times FF alone on its extracted wires, as sign-off
does, with the port budgets taken again on those wires, and adds delay cells
with 8 ps of margin.
The margin comes from the layout of ``087f3bf``: over sign-off's thousand
worst hold endpoints at FF, the flow's own extraction read hold at most
3.5 ps better than sign-off did in its run on ``c18cdce`` (run record "Flow
timing against sign-off timing"). That difference was measured on one
layout, so the ECO keeps twice it in hand. Because the flow's extraction gives 7% more
capacitance than sign-off's, expect setup at SS to read 4 to 6 ps worse in
the flow than at sign-off. A delay cell of the hold ECO can cost a port path
its setup, as it did on release 1.3's path from ``in_tuser`` to
``in_tready`` (sign-off read -0.6 ps, the flow 7.2 ps), so a setup ECO
follows. It times both corners on the extracted wires, since with SS alone
the port budgets take another register as the mean arrival, and repairs
every path within 15 ps.

Floorplan
---------

======================================= ======================================================
Item                                    Figure
======================================= ======================================================
Macro area                              37,220 um2 (22 macros)
Core                                    about 435 um by 217 um, 94,400 um2
Starting utilization                    50%, standard cells and macros over the core
Standard-cell area at 50%               about 10,000 um2
North strip without macros              20 um, 8,700 um2
======================================= ======================================================

The macros take 39% of the core, which leaves about 10,000 um2 of standard
cells at 50%. That is about 0.2 um2 per cell at 50,000 cells, which matches
14,000 scan flip-flops of about 0.33 um2 and 36,000 other cells of about
0.1 um2.

=========== ===================================================== ======
Edge        Ports                                                 Pins
=========== ===================================================== ======
South       ``mem_*``: writes on the west half, reads on the east 1,108
West        ``in_*``                                              599
East        ``out_*``, ``deq_*``                                  653
North       ``desc_*``, ``ahb_*``, clocks, resets, test           178
=========== ===================================================== ======

West and east pins stay below the B0 line at 195 um, so they keep their
coordinates when B0 removes the north strip. At a pitch of 0.30 um the west
pins take 180 um. The east side needs 196 um at that pitch, so its pins are
spread over two horizontal layers. South pins fit at about 0.39 um on one
layer.

================ ===========================================================
Region           Contents
================ ===========================================================
South-west       The four staging macros in a 2 by 2 block, pins facing west
                 toward ingress, with the write lane between them and the
                 west half of the south edge
South-east       The eight reorder macros in pairs facing shared channels,
                 above the east half of the south edge, with egress toward
                 the east pins
Centre and north Bitmaps, block descriptors, block state, queue counters and
                 command queues around the allocator, accounting and
                 scheduler, below the descriptor and AHB-Lite pins
================ ===========================================================

Macros keep R0 or MY orientation, so their M4 pins stay horizontal, and
leave channels of at least 10 um at their pin edges. The power grid uses M1
and M2 rails, M5 and M6 straps over cells and macros, and M7 straps as the
block's supply pins. One third of the M7 tracks belongs to the top level for
buses that cross the block: a routing blockage covers every third strip of
equal width across the block, and no wire of the block runs there.

B0 outline
----------

In the B0 stepping the traffic manager to the north takes a full-width strip
along the north edge. B0 is made from A0's routed and signed-off database by
``make b0``, which cuts the strip off, moves the north pins down with the
edge, places the cells near the edge again around A0's clock trees and
routes the block. The netlist stays A0's, up to the buffers and sizes that
the repairs change, so B0 is proved equivalent to the A0 RTL and signed off
at A0's targets. The script measures everything it needs from A0's
databases, so a new A0 gives a new B0 with no change. The worked figures
below are those of the A0 layout of release 1.4, built by ``make final`` on
``3cc136b`` (``BANK_WINDOW`` of 8, 832 rows).

Outline
~~~~~~~

Starting utilization is measured as the floorplan stage measures it: the
area of every cell of the synthesized netlist and of every SRAM, over the
core that the rows span. A0's floorplan holds 13,159.4 um2 of cells and
37,219.7 um2 of SRAMs, 50,379.1 um2 in all, in a core of 832 rows of 8,314
sites, which is 49.95%. B0 keeps the core's width and its south edge, so the
core height that gives 55% is 50,379.1 / (0.55 x 448.96) = 204.03 um, or
755.65 rows of 0.27 um. B0 keeps the nearest whole number of rows, 756, and the strip takes
the other 76 rows, 20.52 um.

===================== ======================= =======================
Item                  A0                      B0
===================== ======================= =======================
Rows                  832                     756
Core                  448.96 um by 224.64 um  448.96 um by 204.12 um
Die                   451.12 um by 226.80 um  451.12 um by 206.28 um
Die area              102,313 um2             93,056 um2
Starting utilization  49.95%                  54.97%
===================== ======================= =======================

One row moves the utilization by 0.073 points at 55%, so a snap to the
nearest row leaves it within 0.037 points of the aim, and the B0 check
accepts 55% within 0.04 points. The highest SRAM (the queue counters) ends
1.968 um below B0's core edge, so no SRAM moves. Its 2 um halo reaches 0.03 um past
the edge, where there are no rows, and the script stops if any SRAM reaches
past the edge itself. On the earlier A0 of ``087f3bf`` the highest SRAM was
the queue counters', 1.968 um below the edge.

Cells, taps and fill
~~~~~~~~~~~~~~~~~~~~

The strip holds 17,921 of A0's placed cells besides the 160 buffers of the
north pins, and 821 taps. Fill is taken out everywhere and placed again at
the end. The taps of the removed rows are
deleted, and those of the kept rows stay.

The port buffers are placed first, because sign-off reads their paths. The
buffers of the north pins move down with their pins by the strip's height,
and every port buffer is held in place while the other cells are placed.
Each other cell of the strip is put on the top row that remains, at its own
x. Every cell within ``B0_FREE_BAND`` (120 um) of the new edge is then placed
again by an incremental global placement from A0's placement, with every
cell farther south locked, and legalized. The script reports how far the
cells moved and how full the band 40 um below the edge is before and after.

Two other placements were tried on A0 of ``087f3bf`` and dropped. With only
the strip's cells free, they moved 45.6 um on average and up to 199.5 um,
and the band's cells rose from 36% to 54% of its free area, and from 61% to
84% in its fullest 50 um, west of the SRAMs of the queue counters, block
state and bitmaps. The global route then overflowed along the edge. With every cell free, the whole block moved 26 um on
average, and the global route overflowed at the west pin edge of
``u_bitmap1``, the tightest spot of A0's own route. On the A0 of
``b5685d0`` the band of 120 um left two edges over capacity before the
repairs (B0 run record).

Standard-cell area is counted over every placed cell but fill, decap cells
and taps, because B0 deletes the taps of the strip. The A0 of ``95769f2``
has 16,174.7 um2 in 92,916 such cells, so its B0 may hold at most
16,498.2 um2 (2% more).

Clock trees and timing
~~~~~~~~~~~~~~~~~~~~~~

A0's clock trees are kept. Their cells, the clock gates and the SRAM clock
buffers are held in place while the band is placed again, and the tree
cells in the strip, the roots of both trees among them, move down by the
strip's height, as the clock pins do. Every branch below a moved cell then
gets the same extra wire, so the trees stay balanced, and each SRAM keeps
close to the clock lead that it had in A0. The scan chains keep A0's order.

The band's placement moves the registers, however, while their leaf buffers
and clock gates stay: the leaf nets under the band, 5 to 40 um across in
A0, spanned 43 to 119 um, and B0's first sign-off read clock slew at TT of
153.6 ps against 60 ps. The leaves are therefore repaired after the
placement, keeping every register at its depth in the tree where it can:

#. A clock gate whose farthest register lies over ``B0_LEAF_REACH`` (30 um)
   away moves to the middle of its registers, if a leaf buffer clocks it.
   Gates clocked by the root's branches or by another gate stay.
#. The leaf buffers under one driving net share their sinks out again by
   place, one cluster each, and each moves to the middle of its cluster.
   A lone leaf buffer, or a group whose clusters do not all fill, moves to
   the middle of its own sinks.
#. A clock gate that still drives a net over ``B0_CLOCK_SLEW_FAR`` (55 ps at
   SS on placement wires) takes ``ICGx8DC`` of its own Vt.
#. A leaf buffer whose net is still slow is split: new buffers of its
   master on the same driving net take a share of its sinks each, so the
   registers keep their depth.
#. A clock gate's net that is still slow gets a subtree from the tree
   builder, without the non-default rule. A net that also drives a buffer
   keeps A0's tree; among these is the net of an SRAM's clock buffer, whose
   lead a subtree took from 22.7 to 1.1 ps.

The stage stops if a port register then lies farther from its clock's mean
arrival than A0's bound (58.8 ps for ``core_clk``): subtrees under leaf
buffers had put 54 port registers of the dequeue interface 111 ps late. The
run record gives the ways tried before: evening out the trees, and subtrees
under every slow net, which cost up to 4.8% in cell area.

Two other ways were tried and dropped. Legalizing the strip's tree cells at
the nearest free site moved them unequally by 30 to 70 um, and evening out
the trees afterwards left the core clock's spread at SS at 116 ps against
A0's 61 ps. Building both trees again on the new placement clocked one SRAM
38.6 ps off its A0 lead, and hold repair then added 3,461 delay cells beside
A0's 2,396 (standard-cell area +2.78%, or +2.64% with A0's delay cells taken
out first), over the 2% budget.

Setup and hold are repaired once on the new placement with the clock tree
stage's margins, then slew, capacitance, setup and hold on the global routes.
Hold there is repaired with the clock tree stage's margin of 5 ps, not the
routing stage's 15 ps, because the routed block then goes through A0's hold
ECO, which times FF alone on extracted wires as sign-off does.

Power grid and M7
~~~~~~~~~~~~~~~~~

The power grid is trimmed, not built again, so that it stays exactly A0's
south of the new edge. Every supply wire and via that lies wholly in the
strip is removed. A strap that crosses the new edge keeps the end that
A0's strap has relative to the rails. In A0 each M5 strap ends 23 nm above
the last rail of its own net (the via pad), and the M7 straps and supply
pins end 9 nm above the core edge, on the top rail. For 756 rows that puts
the M5 ends at 204.953 um (VDD) and 205.223 um (VSS) and the M7 ends at
205.209 um. The last rail of a net is found in the kept rows, so an odd
number of removed rows moves the ends of one net by a row, not by the strip.
The M7 blockages keep their x, so the reserved third of the M7 tracks stays
reserved, and they end at the new die edge.

Pins and routing
~~~~~~~~~~~~~~~~

===== ===== ================================================================
Edge  Pins  B0
===== ===== ================================================================
North 178   Moved down by exactly 20.52 um, with x, layer (M5), shape and
            order kept
West  599   A0's coordinates
East  653   A0's coordinates
South 1,108 A0's coordinates
===== ===== ================================================================

Every signal net is routed again, because cells move across the whole band,
and the global route uses A0's layer adjustments. It takes no nets first for
timing, which the repairs after it deal with. B0 carries A0's wiring in 9%
less area, and no placement band, density or layer setting tried brought
the last one to eleven gcell edges under their adjusted capacity (B0 run
record). The script therefore lets up to ``B0_OVERFLOW_EDGES`` (10) edges
stay over, each by one track, stops before detailed routing above that,
and requires the router to end with no violations. This is the one place
where B0 departs from A0's routing stage, which stops on any overflow.

Steps
~~~~~

``make b0`` runs these steps in order:

#. Read A0's routed database and its constraints at SS and FF, and measure
   each SRAM's clock lead.
#. Work out the rows to keep from A0's floorplan and the moves of the north
   pins from A0's pins.
#. Take out the fill and delete the taps of the strip.
#. Remove every signal wire.
#. Remove the strip's rows, shrink the die, move the north pins, and trim
   the power grid and the M7 blockages.
#. Move the port buffers of the north pins and the clock tree cells of the
   strip down with the edge, hold them, then place the cells near the edge
   again.
#. Repair the clock leaves: move far clock gates to their registers, share
   the sinks of each group of leaf buffers out by place, upsize clock gates
   that still drive slow nets, split slow leaf buffers among new ones at
   the same depth, and give the gates' nets still slow a subtree.
#. Bring late port registers back toward the clock's mean arrival: upsize
   the leaf buffer of every port register more than 40 ps after the mean
   at SS by the placement's estimate, and move a leaf buffer whose port
   registers are still late one stage up the tree.
#. Repair setup and hold on the new placement.
#. Route globally, repair slew, capacitance, setup and hold at both corners
   on the global routes, and legalize the changed cells.
#. Route in detail, fill the rows, route again and run the stage checks,
   and stop if a port register lies beyond A0's bound from its clock's
   mean arrival.
#. Run A0's hold ECO, then write the database, DEF, netlist, SDC and GDS.

B0 has a sign-off configuration of its own with A0's limits and its own die
area goal. Its frozen start is A0's final DEF, and it holds B0 to A0's ports,
logic and north pin order. The project's B0 checks compare utilization,
standard-cell area and pins with A0's layouts as this section states.

Budgets
-------

============================== ======================================================
Item                           Figure
============================== ======================================================
Cells                          about 50,000 placed: headroom array 17,000, 512-bit
                               datapaths 11,000, allocator 4,000, scheduler 4,000 at a
                               window of 16, other control 4,000, hold, tree and
                               repair buffers 6,000
Flip-flops                     about 14,000, of which 5,100 are queue headroom
Logic depth                    about 15 cells at SS between registers
Threshold voltage              LVT as the main flavour, SLVT on critical paths, at
                               most 35% of cells
Static IR drop                 3% of the supply per rail
============================== ======================================================

``BANK_WINDOW`` moves the total by -3% to +7% (2,300 cells at 8 entries,
7,600 at 32). It is set within 8 to 32 to come nearest to 50,000 placed
cells, and the counts are recorded in the run records.

The first placement of the full design counted far more than planned, and the
window cannot close the gap. The figures below come from the window run
record (flow at commit ``b1208f1``, SS, ideal clocks), and the unit figures
from each unit synthesized alone, so they do not add up exactly.

==================================== ============ ==================================
Item                                 Planned      Measured
==================================== ============ ==================================
Cells after placement (window 16)    50,000       87,204, plus 17,500 taps and
                                                  end caps
Cells after placement (8 and 32)     -3% to +7%   -3.5% and +8.3%
Flip-flops                           14,000       25,211
Buffers and inverters after          6,000        21,766
placement
Reorder buffer and egress            part of      about 28,000 (9,660 flip-flops)
                                     11,000
Headroom array and admission         17,000       19,581
Allocator                            4,000        about 15,000 (free engine 10,000)
Bank scheduler at 16                 4,000        4,090
==================================== ============ ==================================

Three things account for the gap. The reorder buffer's write buffers, packet
records and egress skid entries hold 9,660 flip-flops, where the plan counted
the 512-bit datapaths as logic only. The free engine computes exact free
counts per lane before and after each merged write, which the plan's 4,000
cells for the whole allocator did not cover. And about 12,000 of the
flip-flops have no scan cell with a true output in the kit, so each takes an
inverter. The design is neither padded nor cut, and the planned size is the
figure that is corrected here.

The window is set to 8, the smallest accepted size, because it places the
fewest cells and keeps full rate. The seed regression of the workload run
(``make rate-seeds``, seeds 1 to 20) reads 1,000 ingress and 1,000 egress
beats per 1,000 cycles in the mixed-traffic window and the drain at every
seed with windows of 8, 16 and 32, and the three sizes give the same
figures at every seed, in the same-bank phase too. With reads passing the
oldest only in bursts of one or two beats (Back end), a deeper window finds
no more reads worth issuing early. The run record of the bank scheduler
window gives the figures.

The period leaves about 1,000 ps for logic and wire after 35 ps of
uncertainty, 5% OCV and the flip-flops' clock-to-output and setup, so about
15 cells of 65 ps each with wire. The port budgets leave, inside the block,
611 ps from an ingress pin to its first register, 551 ps for memory inputs
and 671 ps for egress, dequeue and descriptor inputs, less setup. Outputs
come straight from registers.

Units
-----

The top level, ``tomatillo_bm``, connects the units below. Every unit runs
on ``core_clk`` with the synchronous, active-high reset ``rst`` from the core
reset synchronizer, except the AHB-Lite slave, which runs on ``fabric_clk``
with its own reset. Every register group of 16 bits or more that has a load
enable is clocked through ``bm_clock_gate``, whose enable includes ``rst`` so
that a reset reaches it, and whose test enable is ``scan_en``. SRAMs are used
only through the ``bm_sram_*`` wrappers, and every SRAM read is registered
before use. A wrapper's read data is valid in the cycle after the read and
undefined in any other cycle, so it must be captured then.

Pools are numbered 0 (64 bytes), 1 (128), 2 (512) and 3 (1,024). A segment
address is 18 bits, block[11:0] over a unit offset[5:0], as the interface
describes. A beat count is 1 to 32 in a 6-bit field.

Ingress and staging
~~~~~~~~~~~~~~~~~~~

``bm_ingress`` registers every beat. It pushes every beat of a packet of
valid length into staging (``stage_push``, ``stage_push_data``, at most one a
cycle), pad beats included, and raises ``pkt_valid`` for one cycle with
``pkt_queue`` and ``pkt_length`` in the cycle after the packet's first beat is
taken. Two ``pkt_valid`` pulses are always at least as many cycles apart as
the first packet has beats. Beats of a packet with a bad length are not
pushed. ``in_tready`` is a flip-flop, low while ``core_ready`` is low or
``stage_almost_full`` or ``admit_hold`` is high. The unit raises the event
pulses ``ev_rx_packet``, ``ev_drop_length`` and ``ev_length_error``.

``bm_staging`` is a beat FIFO of 128 beats in four ``bm_sram_staging``
(instances ``u_sram0`` to ``u_sram3``, beat pairs in one 1,024-bit word) with
a pair register on the push side. ``almost_full`` is registered and high
while fewer than 16 beats are free. ``avail`` is the number of beats that can
still be popped, pair register included, less the pops already requested.
A ``pop`` with ``avail`` above zero returns the next beat on ``pop_data`` with
``pop_valid`` exactly 3 cycles later, and pops can come in every cycle. A lone
beat in the pair register can be popped, so a packet never waits for the
next one.

Admission
~~~~~~~~~

``bm_queue_acct`` holds the segmenter (``bm_segmenter``) and the headroom
array. With ``pkt_valid`` in cycle ``k+1`` it decides in cycle ``k+3`` at the
latest, with ``adm_valid`` high for one cycle and ``adm_admit``,
``adm_queue``, ``adm_length``, ``adm_beats``, ``adm_pool_a``, ``adm_two`` and
``adm_pool_b``. When it admits, it raises ``reserve_valid`` in the same cycle
with the pools of the packet's segments. It admits only when the queue's
headroom covers the units and ``pool_free_one`` (or ``pool_free_two`` when
both segments are of one pool) allows. ``credit_valid`` with
``credit_queue`` and ``credit_units`` adds units to a queue, one a cycle.
``limit_delta_valid`` with ``limit_delta_queue`` and the signed
``limit_delta`` adds a limit change, taken when ``limit_delta_ready`` is high.
It raises ``ev_admitted``, ``ev_drop_queue`` and ``ev_drop_buffer``.

Allocator
~~~~~~~~~

``bm_allocator`` owns the four ``bm_sram_bitmap`` (``u_bitmap0`` to
``u_bitmap3``), the two ``bm_sram_block_desc`` (``u_block_desc0``,
``u_block_desc1``) and the ``bm_sram_block_state`` (``u_block_state``).
``pool_free_one[p]`` and ``pool_free_two[p]`` are registered and say that
pool ``p`` has at least one or two unreserved segments. They already count a
reservation made in the cycle before. ``reserve_valid`` takes one segment of
``reserve_pool_a`` and, with ``reserve_two``, one of ``reserve_pool_b``.
``alloc_valid`` with ``alloc_pool``, at most one a cycle and only for a
reserved segment, returns ``alloc_segment`` with ``alloc_done`` exactly 2
cycles later. ``free_valid`` with ``free_pool`` and ``free_segment`` frees a
segment and is given only while ``free_ready`` (registered) is high. A free of
a segment that is already free raises ``ev_free_clear``. ``init_done`` rises
once the block state sweep after reset has finished and every pool's two
slots hold a block, about 175 cycles after reset, which the 256-cycle limit
sweep covers. ``bm_bank_mapper`` maps
a segment address to ``bank`` and ``address`` as the interface describes, and
is combinational.

Descriptors and write jobs
~~~~~~~~~~~~~~~~~~~~~~~~~~

``bm_desc_out`` takes each ``adm_valid``. For an admitted packet it issues
``alloc_valid`` for the first segment in the cycle of ``adm_valid`` and for the
second in the next cycle, builds the descriptor with the next write tag, and
offers it on ``desc_data`` through a queue of at least 16 entries. For every
packet, admitted or not, it pushes one write job (``job_push``) with
``job_drop``, ``job_beats``, the pools and segments and ``job_tag``.
``tag_next`` is the tag that the next admitted packet will get. It raises
``admit_hold`` (registered) while the descriptor queue has fewer than 10 free
entries or ``job_space_ok`` is low.

Back end
~~~~~~~~

``bm_backend`` holds the write lane, the bank credits, the dequeue, the read
command FIFO, the bank scheduler and the reorder buffer with the egress
stream.

- ``bm_write_lane`` keeps a job queue of at least 32 entries and holds
  ``job_space_ok`` (registered) high while at least 12 are free. For each job
  in order, it pops the packet's beats from staging. For a dropped packet it
  discards them. For an admitted one it issues one write command per segment,
  once the segment's beats are in staging and its bank has a credit, and
  streams the beats on ``mem_wdata`` from the next cycle. It counts the
  admitted packets whose writes have all been issued, and the dequeue treats
  tags from that count up to ``tag_next`` as pending.
- ``bm_bank_credit`` keeps each bank's outstanding commands against
  ``cfg_credits``, takes the write lane's claim a cycle ahead, and gives the
  scheduler registered per-bank eligibility flags.
- ``bm_dequeue`` takes a descriptor from ``deq_data``, waits while its own
  packet is pending, reserves its beats in the reorder buffer, sends its
  units back with ``credit_valid``, and pushes one read command per segment.
- ``bm_read_fifo`` is the read command FIFO of 512 entries in the two
  ``bm_sram_command`` (``u_sram0``, ``u_sram1``), which together hold two
  commands a word, with a one-command holding register on the push side.
- ``bm_bank_scheduler`` holds a window of ``BANK_WINDOW`` (8) commands from
  the FIFO head and issues, each cycle, one whose bank is eligible and
  whose reorder-buffer parity fits. Among those it takes the oldest that is
  the window's oldest entry or whose first beat continues the parity of the
  returned stream, and otherwise the oldest. An entry other than the oldest
  may be issued only if its burst has one or two beats (below). It frees the
  segment when the read is issued.
- ``bm_reorder`` holds 512 beats in eight ``bm_sram_reorder``
  (``u_sram_even0`` to ``u_sram_even3`` and ``u_sram_odd0`` to
  ``u_sram_odd3``), even slots in one half and odd slots in the other, writes
  returned beats at their slots, and sends packets on the egress stream in
  dequeue order. It raises ``ev_tx_packet``.

The dequeue and the reorder buffer meet at these signals:

==================== ===== ==================================================
Signal               Dir   Meaning
==================== ===== ==================================================
``rob_tail[8:0]``    out   Slot of the next reservation, registered
``rob_free[9:0]``    out   Free slots, registered, counting a reservation made
                           in the cycle before
``rob_info_ok``      out   Room for one more packet record, on the same terms
``rob_reserve``      in    Reserve ``rob_beats`` slots from ``rob_tail`` for a
                           packet of ``rob_queue`` and ``rob_length``, one
                           cycle
``rob_beats[5:0]``   in    Beats of the packet
``rob_queue[7:0]``   in    Queue of the packet, for ``out_tuser``
``rob_length[11:0]`` in    Length of the packet, for ``out_tkeep``
==================== ===== ==================================================

The reorder buffer keeps at least 128 packet records. Each half takes one
access a cycle, a write of a returned beat or a read for egress, and has a
write buffer of 4 beats for returned beats that meet a read. A half holds
its ``ready`` low while all four entries will be taken in the next cycle,
so egress does not read it then and its pending write gets the SRAM port.
No beat can be lost, because a half takes at most one returned beat a cycle
and finds a free entry for it in every cycle: with a read, ``ready`` has
shown that at most three entries are taken, and without one, the cycle's
write frees an entry or writes the beat itself. This holds for every return
order, since bursts of different banks may come back in any order and
``mem_rdata`` is never held back. Egress then waits in slot order until the
half has written enough of its backlog.

The scheduler keeps runs of one parity short, so that egress keeps full rate
with bursts in command order. It counts the odd-length bursts it has issued,
plus one for each that starts on an even slot and minus one for each that
starts on an odd slot, and it issues any window entry but the oldest only
while the count stays within plus or minus 2. Issued in dequeue order, the
slots are contiguous and the count never leaves plus or minus 1. An egress
read of a slot waits until that slot's beat is in the SRAM.

Reads leave the window out of order only in short bursts. At full rate the
return stream and egress both carry one beat a cycle, and the memory returns
reads in the order of their commands. A younger read issued while the oldest
waits for a credit in its bank therefore returns ahead of the oldest, and
egress, which sends in slot order, stops for as many cycles as the younger
read has beats, unless the stream would have been idle anyway. Only bursts
of one or two beats may pass the oldest entry, so a pass costs egress at
most two beats, and at most 14 in one wait of the oldest with a window of 8.
Short bursts are the ones that keep four banks busy in a run of 64-byte
packets, where a bank without a credit must be passed. Long bursts gain
nothing by passing: with 16-beat reads piled on one bank, four 16-beat
reads to other banks issued past the waiting oldest would stop egress for
64 cycles.

Before this limit, the mixed-traffic window of the workload run with a
dequeue offered in every cycle read 982 to 987 egress beats per 1,000 cycles
at three of 20 seeds, because reads issued past a waiting one stopped egress
for up to 85 cycles. With it, every seed from 1 to 20 reads 1,000 there and
in the drain.

Issued in slot order, bursts tile the slots, so the parity count moves by
one and back. Because the oldest entry is exempt from the parity bound, a
wait of the oldest can still take the count to plus or minus 3: two
one-beat bursts pass it at plus 1 and plus 2, and the oldest then issues at
plus 3. The reorder unit testbench builds that case in both egress phases,
and the write buffers hold at most 3 beats in it (``make unit`` on
``554380b``).

Each half writes the beat of the slot at its read pointer first, whether the
beat arrives in that cycle or waits in the write buffer, and otherwise the
lowest buffered entry, then the arriving beat. A beat that reaches its half
by the cycle before the half's egress turn is therefore read on that turn.

Write tags
~~~~~~~~~~

``bm_dequeue`` keeps an owner table of 32 entries of 18 bits, indexed by
the low five bits of the write tag. Each entry holds the first segment of
the newest admitted packet with that tag. It is written from the write job
of an admitted packet (``job_push`` without ``job_drop``, ``job_tag`` and
``job_seg_a``), in the cycle in which the descriptor enters the output
register, so before the descriptor can appear on ``desc_data``.

The tag check is registered a cycle ahead of its use, for the descriptor
that will be held in the next cycle. A descriptor that moves into the held
place waits if its tag lies in the pending range and the table's entry for
the tag holds its first segment. A held descriptor that has been found clear
stays clear, because its packet never becomes pending again, even when a
newer packet takes the same tag while it waits for reorder room. Only the
waiting place therefore reads the table, and ``deq_ready`` stays a
flip-flop with one descriptor taken per cycle.

No entry may be overwritten while its packet is pending, so the table must
be at least as deep as the number of pending packets, and at most 31 are
pending. A packet is admitted only if ``job_space_ok`` was high five cycles
before (a cycle each through ``admit_hold`` and ``in_tready`` and three
through ingress and admission), when the job queue held at most 20 jobs.
The packets pending just after that admission are those 20, the head job
and the job being issued at that time, the 3 packets then between admission
and the job queue, and the 6 admitted from that cycle on, this one included,
31 in all. A packet whose last
write command had already been issued is counted as written within three
cycles, so it is not among them. The depth must be a power of two for the
index to follow the tag across its wrap, so 32 is the smallest. If the job
queue limit or the path from ``job_space_ok`` to admission changes, this
bound must be worked out again.

The table costs 576 flip-flops behind 32 clock gates, a 32-way read
multiplexer of 18 bits and an 18-bit comparator.

Configuration
~~~~~~~~~~~~~

``bm_ahb_slave`` on ``fabric_clk`` decodes AHB-Lite transfers and passes
each access to the core with a four-phase handshake. ``xfer_req`` and the
address, data and direction registers come from ``fabric_clk`` flip-flops,
and the address, data and direction registers have no reset. ``xfer_ack``,
``xfer_error`` and ``xfer_rdata`` come from ``core_clk`` flip-flops and hold
while ``xfer_ack`` is high. Each side synchronizes the other's request or
acknowledge with ``bm_sync``, and the slave also synchronizes ``core_ready``.
``bm_core_regs`` holds the registers, the counters and the queue limit SRAM
(``bm_sram_queue``, ``u_queue_sram``), sweeps the default limits into it after
reset, and raises ``core_ready`` once its sweep and the allocator's have
finished.

B1 revision
-----------

B1 is a functional ECO on B0's routed database. It changes the AHB-Lite
slave so that a reset of either clock domain alone can no longer let a stale
request or acknowledge start or end another access, and it records what the
memory channel's credits can carry against the specified bank time. A0 and
B0 keep their RTL.

Credit budget at the specified bank time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives the bank time, max(2, beats) cycles, one command at a
time per bank, and the credit's return at completion. It does not give the
latency from the port to the start of service. This derivation takes that of
the testbench's memory model: a command on the port in cycle ``N`` is taken at
the end of ``N``, served from ``N`` + 2 at the earliest, and its credit is on
``mem_credit`` in the last cycle of its service. The table follows one credit
through a one-beat read picked in cycle ``P`` and a one-beat write whose claim
is granted in cycle ``G``, at a bank with nothing waiting.

============================================== ============ =============== ===============
Event                                          Read         Write, B0       Write, first pop
============================================== ============ =============== ===============
Credit taken (pick or claim grant)             ``P``        ``G``           ``G``
First staging pop                                           ``G`` + 1       ``G``
Command on the port                            ``P`` + 2    ``G`` + 3       ``G`` + 2
Service                                        ``P`` + 4,   ``G`` + 5,      ``G`` + 4,
                                               ``P`` + 5    ``G`` + 6       ``G`` + 5
Credit on ``mem_credit``                       ``P`` + 5    ``G`` + 6       ``G`` + 5
Credit usable for the next pick or grant       ``P`` + 6    ``G`` + 7       ``G`` + 6
============================================== ============ =============== ===============

In same-bank traffic each of the four banks takes a write and a read every
four cycles and serves one command every two cycles, so it is busy in every
cycle and cannot make up a cycle that it loses. Once the banks are busy,
number the commands of one bank in the order in which it serves them. Command
``k`` starts its service at ``S_k = S_0 + 2k``. At 4 credits it can only use
the credit of command ``k`` - 4, which is usable from ``S_k`` - 6, and it must
be picked by ``S_k`` - 4 to reach its service in time if it is a read, and by
``S_k`` - 5 if it is a B0 write. The pick cycle less twice the command's
number, ``t_k - 2k``, must therefore stay within three values for reads and
two for B0's writes.

In-order streams do not keep to that window. Segment ``i`` of a block lies in
bank ``(i mod 4) xor block[3:2]`` within the block's bank group, so a stream of
64-byte segments visits the four banks in one order for 64 cycles and then in
another, and at the change a bank's next command in that stream comes 1 to 7
cycles after its last one instead of 4. The write and read streams change
blocks at unrelated times. Once all 16 pairs of write and read block orders
have occurred, ``t_k - 2k`` of a bank spreads over at least four values at the
best of the four phases of one stream against the other, and over five or six
at the others (computed over 20 random block sequences and all 64 offsets of
the read stream in its block). Four values do not fit into three, so at 4
credits a pick must wait from time to time, its stream stops for a cycle,
and the lost cycle is never made up. The budget rule of the Sustained rate
section (every credit back within 2 x MEM_CREDITS - 3 cycles of its command
on the port) does not decide this: the model returns each credit 3 cycles
after the port, within the 5 that the rule allows, and full rate is still
missed.

A controller that serves one cycle earlier, from ``N`` + 1, moves the latest
pick of a read to ``S_k`` - 3 and the window to four values. With the write's
credit taken at its first staging pop, so that a write reaches the port two
cycles after its grant as a read does, the best phase then fits, and the
streams settle into it after a few stalls at start-up. B0's write lane keeps
a window of three for writes and still misses.

Four steps were checked. The bank load follows by arithmetic. The round
trips of 6 cycles for a read and 7 for a B0 write were read in the RTL, from
``grant`` through ``grant_last`` to ``mem_rd_valid``, from ``go`` through
``command_valid`` to ``mem_wr_valid``, and back through ``credit_return`` in
``bm_bank_credit``. The offsets of 1 to 7 cycles follow from the mapping, and
the spread of ``t_k - 2k`` was computed as above. These steps are only
asserted:

- Writes cannot be reordered. This is a property of B0's staging FIFO, whose
  beats leave in order, not of the memory contract. A write that stops delays
  every later one, and the write port has no spare cycle, so the lag stays in
  staging, which holds 112 beats before ``in_tready`` falls.
- A read passed twice returns two slots late and costs an egress beat that is
  never made up (Back end). Reads that pass the oldest entry once are
  absorbed.
- No schedule that looks ahead was tried. A cycle model of one bank group
  outside the project, at the model's latency, tried greedy policies that
  take each credit as soon as it is free: writes or reads first, a read
  chosen by age or by the bank that runs out of work first, and at most one
  pass per read. At 4 credits every policy stalled, at best 3.6 write and 5.0
  read stalls per 1,000 cycles with the first-pop write, and none stalled at
  5 credits.

B1 keeps the write lane, the bank credit and the scheduler as they are and
the reset value of MEM_CREDITS at 4. Against the latency that B1 is verified
with, no in-order schedule reaches full rate at 4 credits, and the first-pop
write only narrows the miss. It would also add a combinational path from the
bank credit flags through ``claim_grant`` and ``go`` into the staging macros'
chip enable and pointers, about twelve gate levels on ``core_clk`` that A0 and
B0 do not have, which a functional ECO on a routed layout cannot time before
it is built. If the chip's controller starts service one cycle after the
port, the first-pop write is the change that gives full rate at 4 credits,
and it belongs in a revision whose synthesis times that path. At 5 credits
the window widens and the miss narrows, but traffic whose reads follow the
writes' bank group after a random delay still loses up to 2 beats per 1,000
cycles (the interface, Memory channel, lists the measured rates). Software can
write 5 to CREDITS where the controller accepts 5 commands per bank, and the
same-bank shortfall stays listed with this derivation as its cause.

AHB-Lite handshake across one-domain resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request is ``u_ahb_slave.waiting`` (``xfer_req``) and the acknowledge
``u_core_regs.xfer_ack``, each taken into the other domain through a
two-stage ``bm_sync``. An access goes through these steps:

#. Idle: request and acknowledge low. A new access loads its fields at one
   edge and raises the request at the next (below).
#. Request raised: the slave has raised the request and the core has not yet
   seen it.
#. Request seen: the core has taken the access and is carrying it out.
#. Acknowledge raised: the core has finished the access.
#. Acknowledge seen: the slave answers the bus and lowers the request.
#. Request dropped: the core has not yet seen the request low.
#. Acknowledge dropped: the core has lowered the acknowledge and the slave
   has not yet seen it low.

In B0 a fabric reset lowers the request at once. At steps 2 and 3 the core
can then finish the access while its synchronized request is still high, and
it raises its acknowledge for one or two core cycles after the request has
fallen. That pulse reaches the slave or not, depending on the crossing's
delay. With the acknowledge 3 ns late it arrives after the slave has seen the
acknowledge low during its next request, and it ends that access. No rule on
two wires can tell that pulse from a real acknowledge once the slave has
forgotten its request, so in B1 the slave does not forget it.

In B1 the request belongs to the handshake, not to the bus access. The slave
raises it for an access and lowers it only when it sees the acknowledge high
or the core's ready flag low. A fabric reset returns the bus side to idle
and leaves the request alone, so the interrupted access finishes its
four-phase handshake on its own. A new access loads the address, direction
and data that the core reads while the request and the synchronized
acknowledge are both low, and raises its request at the next edge. Only the
access that raised a request takes its acknowledge as its answer. The loaded
fields stay as they are until the acknowledge is seen, and an address phase
that comes in the meantime is kept in a register of its own and waits in
wait states.

Neither the load nor the rise happens while the fabric reset is asserted,
because the master, which the same reset stops, may no longer drive the
access's data. The reset is asserted asynchronously, so at the edge where it
arrives the flip-flops that sample it can see it differently. The load and
the rise therefore happen at different edges. A reset that arrives at the
load edge is settled high at the next one, so the request does not rise and
the access does not happen, whatever the fields took. A reset that arrives
at the rise edge meets the request register alone. Either the request stays
low and the access does not happen, or it rises with the fields taken a cycle
earlier from a valid bus, and the access completes whole as at step 2.

The rise also needs the synchronized ready flag high. A load in the first
two fabric edges after ``core_ready`` falls still sees the flag high, and a
request raised from it at the next edge would be lowered only at the edge
after. A core reset with a sweep of only three fabric edges could then end
with that request still synchronized high in the core, which would take it
with the next access's fields. With the flag in the rise, such an access
ends with ERROR and raises no request.

The table gives what each side does when one domain alone is reset at each
step.

=============== ================================================ ================================================
Step            Fabric reset alone                               Core reset alone
=============== ================================================ ================================================
1 Idle          The slave returns to idle. The core sees         ``core_ready`` is low for the reset and the
                nothing.                                         256-cycle sweep. The slave ends every access in
                                                                 that time with ERROR and raises no request
1 Load and      At the load edge: no request rises, the access   The load and the rise both need ready high. An
rise            does not happen. At the rise edge: the request   access whose rise sees ready low ends with
                stays low and the access does not happen, or it  ERROR, and a request that rises as the core is
                rises with the fields loaded a cycle before, and reset is answered as at step 2
                the access completes whole as at step 2
2 Request       The bus access ends without an answer. The       The core's request synchronizer is reset and
raised          request stays high, the core takes the access,   the core takes no access until ready. The slave
                carries it out whole and raises the              sees ready low, ends the access with ERROR and
                acknowledge, and the slave lowers the request    lowers the request, long before the sweep ends
                when it sees it
3 Request       As at step 2. The access completes whole         The access is lost, as the reset loses every
seen                                                             register. The slave ends it with ERROR as at
                                                                 step 2
4 Acknowledge   The request stays high until the slave sees the  The reset lowers the acknowledge. The slave
raised          acknowledge, then falls, and the core lowers     ends the access with OKAY if its synchronizer
                the acknowledge                                  caught the acknowledge, otherwise with ERROR.
                                                                 The registers read their reset values either way
5 Acknowledge   The request is already low. The next request     The access has its answer. Every later access
seen            waits until the acknowledge is seen low          ends with ERROR until ready rises
6 Request       As at step 5                                     As at step 5
dropped
7 Acknowledge   As at step 5                                     As at step 5
dropped
=============== ================================================ ================================================

After a fabric reset the slave ignores the bus for two rising edges and takes
the address phase at the third, as before. If the interrupted handshake has
not finished by then, the access gets wait states until the request and the
acknowledge are both low, and then runs as usual. An access that a fabric
reset interrupts therefore completes whole once its request was raised, and
does not happen if the reset came before that. Every access takes one
fabric cycle more than in B0, for the edge between the load and the rise.

Every step of the fabric reset's column is a plain four-phase handshake, so
its outcome depends neither on the delay of the request or the acknowledge
nor on the ratio of the two clocks. The core reset's
column relies on one bound only: the slave must see ``core_ready`` low before
the core's sweep ends, 256 core cycles (301 ns) after the reset. A stale
acknowledge left by a core reset then reaches the slave while every access
ends with ERROR and no request is raised.

The request register takes no fabric reset, so it must be cleared at power-up
by the core's ready flag. At power-up ``fabric_clk`` must therefore run for at
least three cycles while ``core_ready`` is low, counted from the first
``core_clk`` edge in reset to the end of the sweep: two for the ready
synchronizer and one for the request, which clears at the first fabric edge
at which the synchronized ready flag reads low. Edges before the core clock
runs do not count, because ``core_ready`` is not yet low then. A request left high from
power-up would otherwise reach the core when it becomes ready, with address,
direction and data that no reset has set, and the core would carry it out.

No crossing signal is renamed or added. The request stays in
``u_ahb_slave.waiting``, the acknowledge in ``u_core_regs.xfer_ack``, and the
held address, direction and data in ``u_ahb_slave.xfer_addr``,
``xfer_write`` and ``xfer_wdata``. These three now load one fabric edge
before the request rises, the address and direction from the new address
register, and hold until the acknowledge is seen, so the sign-off's reason
for them (held from before the request rises until the acknowledge falls)
stays true.

Patch
~~~~~

Only ``bm_ahb_slave`` changes. The core side already answers a four-phase
handshake, and its drop of an access whose request falls early is now used
only by a core reset, which clears it anyway.

========================= ==============================================================
Register                  Change
========================= ==============================================================
``waiting``               Request. Set from ``loaded`` outside the fabric reset while
                          the synchronized ready flag is high. Cleared when the
                          acknowledge or a low ready flag is seen, and not by the
                          fabric reset
``loaded``                New. The cycle between the load of the fields and the rise
                          of the request. Taken from ``start`` when the request and the
                          synchronized acknowledge are low and ready is high, cleared
                          by the fabric reset. It goes on to the ERROR answer if ready
                          reads low at the rise
``idle``, ``start``,      Bus side of the access. ``start`` waits for the handshake to
``error_cycle``,          be free. The data phase that waits for the core is the state
``response_error``        in which none of ``idle``, ``start``, ``loaded`` and
                          ``error_cycle`` is set, so it needs no register
``ack_low_seen``          Removed, because a new request is raised only after the
                          acknowledge is seen low
``address_hold``,         New, no reset. Address and direction of the last address
``write_hold``            phase. Synthesis keeps only the bits that the core reads
                          (``haddr`` bits 12 and 9:2), as it does for ``xfer_addr``
``xfer_addr``,            Loaded from ``address_hold`` and ``write_hold`` as ``loaded``
``xfer_write``            is set, outside the fabric reset
``xfer_wdata``            Loaded at that edge only, so that a write still waiting for
                          its acknowledge keeps its data
``ahb_hrdata``            Loaded when the access that raised the request sees its
                          acknowledge
========================= ==============================================================

The patch adds 11 flip-flops (``address_hold`` bits 12 and 9:2,
``write_hold`` and ``loaded``) and removes one (``ack_low_seen``), all on
``fabric_clk``. The registers whose fan-in changes are the state registers
``waiting``, ``idle``, ``start``, ``error_cycle`` and ``response_error``, 9
bits of ``xfer_addr``, ``xfer_write``, the 19 bits of ``xfer_wdata`` that the
core reads and the 32 bits of ``ahb_hrdata``. Every new path lies in the
fabric domain, whose period is 2.0 ns: one gate level more in front of the
state registers and a two-input multiplexer in front of ``xfer_addr`` and
``xfer_write``. No ``core_clk`` path changes, and no port changes.

Layout
~~~~~~

B1 is made from B0's routed database and keeps its ports, pins, pin order,
outline, placement and clock trees, apart from the cells that the patch and
the clock pin repair change. The patched RTL is synthesized with A0's
script and settings, and its netlist is compared with A0's endpoint by
endpoint. Cones that differ are copied into B0's database, the old cells
that nothing else reads are removed, and the new cells are placed with
every other cell locked. The changed nets are routed again, and their
repair times B0's unchanged nets on B0's own parasitics, so that it has no
reason to touch them. B0's hold ECO and final stage then run as they are.

The sign-off configuration bounds the change by the patch's size. The patch
adds 111 cells (100 logic cells and 11 registers) and changes the pins of
258 nets. The repair of the patched paths may add as many cells again, and
the clock pin repair adds at most one buffer to each of B0's 9 slow clock
nets in each of its 3 rounds, so at most 2 x 111 + 27 = 249 cells are
added. The router may move two neighbours of each changed net, so at most
3 x 258 = 774 nets are routed again.

Every clock pin of a register, clock gate or SRAM must read at most 60 ps
at TT, the limit that sign-off applies to register clock pins. B0 has 63
such pins over it on 9 leaf nets, at worst 86.5 ps at a clock gate on the
flow's extraction. The repair first gives a slow net's driver a stronger
cell. Where that is not enough, it adds a buffer of the leaf buffer's own
cell on the leaf buffer's input net, halfway to the far slow pins, so that
the registers keep their depth in the tree and the port registers stay
within their bound of the mean arrival. Where no slow pin is far, the
farther half of the slow pins takes the new buffer, because a cluster of
clock gates beside its leaf buffer can be slow on load alone. It runs once before the reroute, on placement estimates, and
once after, on the routed wires. Clock buffer inputs inside the tree and the
nets that drive moved leaf buffers are measured and listed, not judged.
B1 also keeps B0's bound of at most 2% more standard-cell area than A0.

.. include:: allocator.rst

.. include:: protocol_models.rst
