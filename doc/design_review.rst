Tomatillo-BM design review
==========================

The plan was reviewed against the requirements alone before any design work.
Three independent readings each worked concrete cases through the whole
design, one for ordinary operation (O), one for limits, errors and mode
changes (L) and one for budgets (B). Each finding below was shown with a
failing case, and the plan carries its fix. No finding eased a requirement.

The testbench runs are named by their plusargs (``+test=NAME``), and the
protocol models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - 64-byte packets round robin over 256 queues, then queue 0 alone is
       dequeued at one per cycle. Every free lands in a different full block
       of one bitmap macro, and a free that also rewrote block state and a
       list cost two cycles, so egress fell to half rate.
     - The free engine merges frees per bitmap word, takes the free count
       from the rewritten word, and touches block state and lists only when
       a threshold is crossed.
     - ``workload`` (drain phase, queue 0 checked at 96 beats in 96 cycles,
       and the egress rate figure)
   * - O2
     - serious
     - In the same drain every listed block had one free bit, so each fetch
       of two or three cycles served one allocation and packets were dropped
       while the buffer was nearly empty.
     - A block is listed only once a quarter of its segments are free
       (``REUSE_THRESHOLD``). Pool 3, whose listed blocks may hold a single
       free segment, keeps a third slot, and a filled block waits in a
       write-back register so that its slot is refilled at once.
     - allocator protocol model; ``workload`` drain phase with no buffer
       drops; ``backpressure`` with seed 2; the allocator unit bench's
       refill pace on one-segment listed blocks
   * - O3
     - serious
     - Blocks 20 and 24 share word 1 of bitmap macro 0. The write-back of
       filled block 24 and a read-modify-write free to block 20 overlap, and
       the free writes lane 2 back as zeros, so 64 live segments read as
       free.
     - Every bitmap access is ordered and forwarded per macro and word.
     - allocator protocol model; ``single`` (free and write-back in one
       word); allocator unit test
   * - O4
     - serious
     - One 64-byte packet, then idle ingress. Its beat waits for a partner
       in the pair register, its write is never issued, its dequeue waits on
       the tag, and all egress stops.
     - Staging lets the write lane pop a lone beat from the pair register.
     - ``single``
   * - O5
     - moderate
     - With back-to-back 64-byte packets the limit macro was read every
       cycle, so a limit write either cost ingress a beat or never finished.
     - Headroom lives in flip-flops, admission never reads the macro, and a
       limit write adds the difference.
     - ``workload`` (limit writes during traffic); ``ahb``
   * - L1
     - serious
     - Buffer full with one free bit in pool 0 and no next block. Three
       64-byte packets in three cycles all saw space and were admitted, and
       a 2,048-byte packet was admitted with one 1,024-byte segment left.
     - The segmenter runs before admission, the allocator counts unreserved
       segments in its current and next blocks, and admission reserves the
       whole need in one cycle.
     - ``buffer_full``
   * - L2
     - serious
     - A length of 3,000 has no cover, so the reorder buffer waited for 15
       beats forever, and a length of 0 gave an empty packet.
     - A length outside 64 to 2,048 drops the packet at its first beat and
       is counted.
     - ``lengths`` (0, 63, 2,049 and 4,095)
   * - L3
     - serious
     - A 2,048-byte packet stops after beat 4 without ``tlast``. Its
       descriptor is out, its dequeue waits on its tag, and all egress stops
       for as long as the source is silent.
     - The ingress timeout pads the packet and counts an error, which bounds
       every wait. A dequeue waits only while its tag is in the range of
       pending writes and the pending packet of that tag has its first
       segment, so an older packet whose tag was reused does not wait.
     - ``lengths`` (stalled source, then dequeue); ``tag_wrap``; message
       protocol model
   * - L4
     - serious
     - After a core reset alone, headroom flip-flops behind clock gates saw
       no enabled edge and kept their values, and block state still read
       full, so every packet was dropped.
     - Reset is in every clock gate's enable, and a sweep writes block state
       and the default limits before the ports open.
     - ``core_reset``
   * - L5
     - serious
     - A fabric reset one cycle after an AHB-Lite write request: the core
       sampled address and data after the fabric side had cleared them and
       wrote queue 0's limit with zero.
     - The fabric side's address, data and direction registers have no
       reset, and a new request starts only after the acknowledge falls.
     - ``fabric_reset``
   * - L6
     - moderate
     - A descriptor returned twice, or kept by the traffic manager across a
       core reset, frees a segment that another packet already uses.
     - Integration rule: the traffic manager is reset with ``core_rst_n``
       and returns each descriptor once. A free of a clear bit is dropped
       and counted.
     - ``tag_wrap`` (repeated descriptor); integration notes
   * - L7
     - moderate
     - Push and pop of the read command FIFO hit the same macro in one cycle
       whenever the pointers differed by an even count.
     - The two macros form one word of two commands, written on one cycle
       and read on the other, with a holding register.
     - ``workload`` (64-byte phase); read FIFO unit test
   * - B1
     - serious
     - ``BANK_WINDOW`` moves the count by only -3% to +7%, while the
       occupancy array alone synthesizes to 18,000 to 32,000 cells and 3,563
       macro inputs need hold delay.
     - The budget lists the headroom array and hold cells, the array is
       built by hand, SRAM clocks run about 50 ps early, and the window is
       set after the first placement.
     - first synthesis and placement cell counts in the run records
   * - B2
     - serious
     - Twenty gates between scan flip-flops at SS with 5% OCV miss 1.176 ns
       by 347 ps in RVT.
     - The depth budget is about 15 cells, LVT is the main flavour, and the
       allocator loop is designed to it.
     - placed timing at SS within 5% of the period, in the run records
   * - B3
     - serious
     - The scheduler's pick through credit lookup, oldest pick, grant, bank
       decode and credit update is 17 to 21 cells for 8 to 32 entries.
     - Registered, one-cycle-conservative per-bank eligibility, one-hot
       banks, and the write lane's claim registered a cycle ahead.
     - placed timing at SS for ``BANK_WINDOW`` of 8, 16 and 32, in the run
       records
   * - B4
     - moderate
     - Evenly spread west and east pins put about 55 and 60 pins in the
       north 20 um that B0 removes, yet they must keep their A0 coordinates.
     - West and east pins stay below 195 um.
     - floorplan check in CI (pin sides and extents)

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
Each has a directed test, run on the design as it stood and again after any
fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 30 27

   * - ID
     - Failing case
     - Outcome
     - Covered by
   * - R1
     - A pool's list holds A, B and C, and the last live segment of B is
       freed. With one write per list move, A would still point to B after
       B became free, and two pools could then allocate from B.
     - Already handled. The lists link both ways, and the block engine does
       one list job at a time: an unlink rewrites both neighbours before any
       other list job or free-block search starts.
     - allocator unit bench (three listed blocks, the middle one freed)
   * - R2
     - A free reaches a partly free block that was fetched as the next
       block. Applied only in the bitmap macro, it would be lost when the
       slot's copy is written back, and the block could never become free
       again.
     - Already handled. A free is compared with every slot and write-back
       register of every pool, and one to a block still being fetched waits
       until its lane is in the slot.
     - allocator unit bench (free during and after the fetch);
       ``buffer_full`` (reuse streams, then a fill that must admit exactly
       32,720 packets of 320 bytes)
   * - R3
     - A fabric reset one cycle after a limit write's request rises would
       let the unreset address and data registers load whatever is on the
       bus, and the core would then write a wrong value to a wrong
       register.
     - Already handled. The address and direction registers load only on an
       address phase outside the fabric reset, the data register only in the
       data phase that follows it, and none of them is clock-gated.
     - ``fabric_reset`` (twenty resets 0.25 to 9.75 ns after the address
       phase, with other writes driven on the bus)
   * - R4
     - After a core reset or an ingress timeout, the rest of a packet could
       be taken as a new packet.
     - Settled in the specification. The ingress source is reset with
       ``core_rst_n`` and starts again on a first beat, and the beats left
       after a timeout are discarded up to their ``tlast``.
     - ``core_reset`` (reset with 10 of 32 beats in); ``lengths`` (late beats
       that carry a valid first-beat ``in_tuser``)
   * - R5
     - An old packet whose 8-bit tag was reused by a slow pending packet
       waits behind it, and so does every dequeue after it.
     - Fixed. A dequeue waits only when its tag is pending and the pending
       packet of that tag has its first segment (an owner table of 32
       entries).
     - ``tag_wrap`` (six held packets leave within 500 cycles); dequeue unit
       bench
   * - R6
     - With reads 64 blocks behind writes, both streams use the same four
       banks, which then take two commands per cycle. The credit budget
       counted one.
     - The budget is corrected in the plan and the integration notes: each
       credit is back within 2 x MEM_CREDITS - 3 cycles of its command on
       the port (5 at the reset value), the block taking three cycles of the
       round trip itself. A reorder-buffer half now writes the slot that
       egress wants ahead of older buffered beats, because it flagged that
       slot a cycle late and lost an egress beat (999 per 1,000 cycles).
       The pattern leaves no cycle to spare, so a start-up loss is not made
       up (999 at seed 6).
     - ``workload`` (reads and writes on the same four banks, 1,000 beats
       per 1,000 cycles); reorder unit bench

Scheduler review
----------------

The bank scheduler's rule against reads running ahead of a waiting oldest
read was read against the requirements and the plan by a reviewer with no
part in it, who worked the cases below through a cycle model of the memory
as the plan gives it. The rule under review let any entry pass the oldest
while fewer than 128 read beats were outstanding, and only the oldest issue
above that.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Five 16-beat reads to bank A, then seven 16-beat reads to banks 1 to
       7, at MEM_CREDITS 4. The fifth read to A waits for a credit while
       the count is 64, so four younger 16-beat reads pass it. The memory
       returns in command order, so they come back ahead of it and egress
       stops for 64 cycles, although the count never reached 128.
     - Only bursts of one or two beats may pass the oldest entry, so a pass
       costs egress at most two beats. The count of outstanding beats was
       then dropped: with it, the same-bank phase lost a beat at seeds 1,
       6, 7 and 19 (998 or 999), without it at 6, 7 and 19, and the mixed
       window read 1,000 at every seed either way.
     - ``make rate-seeds`` (mixed window and drain at seeds 1 to 20); no
       directed test of this case yet
   * - S2
     - minor
     - Slots 0, 1 and 3 in a bank with no credit, slots 2 and 4 elsewhere.
       Slots 2 and 4 pass, then slot 0 issues as the oldest, which is exempt
       from the parity bound, and the count reaches plus 3 where the plan
       said plus or minus 1.
     - The plan states plus or minus 3. A reorder half now holds ``ready``
       low while its write buffer is full, so no beat is lost whatever the
       count; the count only keeps egress at full rate in command order.
     - ``return_order`` at the top level, ``parity_run`` and
       ``bank_order`` in the reorder unit testbench
   * - S3
     - minor
     - The threshold of 128 beats was derived at MEM_CREDITS 4 alone. At 8
       one bank can hold 128 beats, and at 0 no command is ever issued.
     - The threshold is gone with S1's fix. A MEM_CREDITS of 0 stops the
       memory channel, which the interface now states.
     - None

B0 outline review
-----------------

The B0 section of the plan was read against the requirements by a reviewer
with no part in it, who worked the cases below on A0's routed DEF and
netlist (the layout of ``087f3bf``). Delay figures in the failing cases are
the reviewer's estimates, not timing runs.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B0-1
     - serious
     - The strip's 13,678 cells legalized one by one with every other cell
       locked: 2,019 of their 2,324 um2 lie at x 50 to 250 um, where the
       rows within 20 um south of the new edge have 1,219 um2 free, and the
       SRAMs reaching y 203 um with their halos close the area to the east.
       Cells move 44 um on average and up to 78 um, the strip's 159 port
       buffers 61 um from their pins, and the band at y 165 to 205 um fills
       from 54% to 87%.
     - Every cell within 60 um of the new edge is placed again from A0's
       placement by an incremental global placement, with the port buffers
       held at their pins, then legalized.
     - B0 record (``runs/b0.rst``); the B0 sign-off run
   * - B0-2
     - moderate
     - 70 of the 1,050 clock tree cells lie in the strip, both roots among
       them. Moved unequally by 30 to 70 um while their sinks stay, they
       change the skew at the port registers that sign-off reads.
     - A0's trees are kept and held while the cells are placed again, and
       their cells in the strip, both roots among them, move down by the
       strip's height with the clock pins, so every branch below them gets
       the same extra wire. Trees built again were tried and dropped: they
       needed over 3,000 more hold delay cells and broke the 2% area budget.
     - The first B0 sign-off's clock check failed on this fix, at clock
       slew at TT of 153.6 ps against 60 ps: the band's placement moved the
       registers away from their held leaf buffers and clock gates. The
       clock leaf repair below answers it; the whole B0 sign-off judges it
   * - B0-3
     - minor
     - The queue counter SRAM's top lies 1.968 um below B0's core edge, not
       2.01 um, so its 2 um halo crosses the edge by 32 nm.
     - The figure is corrected in the plan. No site is lost.
     - The B0 sign-off's placement check
   * - B0-4
     - minor
     - A0's M5 straps end 23 nm above the top rail of their own net, not
       9 nm above the top rail, so a cut at one height leaves a VDD stub over
       the VSS rail and cuts the VSS straps inside their via pads.
     - Each strap is trimmed to the last rail of its own net, in A0's
       pattern.
     - The B0 sign-off's grid, DRC and LVS checks

B0 clock leaf review
--------------------

The repair of B0's clock leaves (plan, B0 outline, Clock trees and timing)
was read against the requirements, the script and the run record by a
reviewer with no part in it, who worked the cases below on the logs and the
final DEF of the layout of ``b9ef1ab``. It ran no timing or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B0-5
     - serious
     - The subtrees are one to three levels deep, so their registers do not
       keep their depth. The stage's own clock report read the
       ``core_clk`` port registers within 111.2 ps of the mean at SS and
       67.1 ps at FF, against 58.8 ps (36.6 and 19.2 ps before the
       repair), and nothing stopped the run. A timing of that layout put 54
       dequeue port registers, under subtrees of two leaf buffers of the
       dequeue wait buffer, 111 ps after the mean. The pending rows had
       been taken off before any sign-off had judged the repair.
     - A slow leaf buffer's net is split among new buffers of its master on
       the same driving net; only clock gates' nets get subtrees. The stage
       stops when a port register lies beyond the bound. The release run
       started on the unreviewed layout was stopped before its sign-off.
     - The outline stage's port check; the whole B0 sign-off (clocks)
   * - B0-6
     - moderate
     - Moving a group's leaf buffers to their clusters lengthens the net
       that drives them, and the script measures slew only at register and
       clock gate pins. ``clknet_leaf_69_core_clk`` spans about 51 by 33 um
       after the moves.
     - Not changed: the port check catches the latency that a long driving
       net adds at port registers, and sign-off's clock slew check judges
       the register pins. A bound on a cluster's distance from its driver
       is not made.
     - The whole B0 sign-off (clocks)
   * - B0-7
     - moderate
     - The plan and the script disagreed: the script kept A0's tree on any
       net with a buffer among its sinks, not only an SRAM's; it moved a
       clock gate only when a leaf buffer clocks it; and the setting
       ``B0_CLOCK_SLEW_FAR`` also decides upsizing.
     - The plan now says what the script does, and the setting's comment
       names all three uses.
     - Reading
   * - B0-8
     - minor
     - Clusters are capped by sink count alone, and the nearest-pair filling
       sends the last sinks to any cluster with room:
       ``clknet_leaf_1__028755_`` (BUFx8, 22 sinks) still reached 143.4 um
       after sharing.
     - Such a net is now split among new buffers (B0-5).
     - The outline stage's log (slow nets and splits)
   * - B0-9
     - minor
     - One empty cluster sends a whole group to the fallback, and a leaf
       buffer without sinks would divide by zero and stop the stage.
     - A buffer without sinks starts its cluster at the sink farthest from
       the other centres, and a driver without sinks is not moved.
     - None: no such buffer arose in the runs
   * - B0-10
     - minor
     - The upsizing pattern missed ``ICGx5p33DC`` and ``ICGx6p67DC`` (13 in
       the layout), and upsizing runs once.
     - The pattern takes the lower-case sizes. A gate still slow after
       upsizing gets a subtree, as before.
     - The outline stage's log
   * - B0-11
     - minor
     - Whether the sign-off's frozen "logic" comparison takes a clock gate
       swapped to ``ICGx8DC`` as a size change was not judged; A0 already
       uses 100 of them.
     - None needed if it does.
     - The whole B0 sign-off (frozen)
   * - B0-12
     - minor
     - Cell area was +1.99% against the limit of 2%, 1.2 um2 to spare, so an
       A0 with a few more cells would break it.
     - With slow leaf buffers split rather than given subtrees (B0-5) it is
       +1.73%, 44 um2 to spare; still listed among the open weaknesses.
     - ``make b0-checks``

B1 review
---------

The B1 section of the plan, with its patch plan, was read before the RTL
changed by a reviewer with no part in it, who worked the cases below by hand
from the plan, the interface and the RTL of B0, and the rate cases in a
four-bank cycle model of its own. No simulation, synthesis or sign-off was
run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1-1
     - serious
     - The claim that 4 credits cannot carry same-bank traffic at full rate
       rests on the controller starting a command two cycles after it is on
       the port, which the Memory channel section did not state. Against a
       controller one cycle faster, which meets the stated contract, the
       reviewer's model gave no stall in 160 runs at 4 credits once the
       write lane takes its credit with its first staging pop. The stated
       rule of a credit back within 2 x MEM_CREDITS - 3 cycles is met by
       the testbench's model while full rate is missed.
     - The interface states the controller's latency that the block is
       built for, and the plan derives the budget against it with the
       reviewer's window argument, naming the steps that are only
       asserted. B1 keeps the write lane, and the same-bank shortfall at
       4 credits stays listed with the derivation as its cause.
     - ``make b1-rate-seeds`` (the same-bank phase at 4 credits listed, at
       5 credits judged), and the memory model's ``+service_latency=1`` for
       a controller one cycle faster
   * - B1-2
     - serious
     - A fabric reset in the cycle in which the request rises left
       ``waiting`` set, because it no longer takes the reset, while
       ``xfer_wdata`` took whatever the master drove during the reset. The
       core would then carry out a write that the master never made, such
       as CREDITS = 0, which stops every memory command.
     - The loads of ``xfer_addr``, ``xfer_write`` and ``xfer_wdata`` take
       the fabric reset at one edge, and the request rises at the next, also
       qualified with the reset. Both terms at one edge, as first proposed,
       can send a request with the previous access's fields when the
       asynchronous reset reaches some flip-flops of that edge and not
       others (handshake model, faults 10 to 12).
     - The AHB-Lite slave's unit bench (the master drops its write data at
       a fabric reset), ``reset_alone``, and ``make model``
   * - B1-3
     - minor
     - The request register takes no fabric reset and is cleared by the
       core's ready flag. If ``fabric_clk`` started only after the core's
       sweep had ended, a request from power-up could carry out a write
       with random address and data. Neither the sign-off's crossing check
       nor the project's X check sees it.
     - The interface (Resets) and the integration notes require
       ``fabric_clk`` to run for at least three cycles while the core is in
       reset or its sweep.
     - None: the rule is on the chip, and no run starts the clocks late
   * - B1-4
     - minor
     - A core reset just after the acknowledge rises leaves a pulse of one
       core cycle, which the slave's synchronizer misses about 4 times in
       10, and the slave then answers ERROR for an access that the core had
       completed. The interface promised OKAY in that case.
     - The interface allows either answer, with the registers at their
       reset values either way. No RTL change.
     - The AHB-Lite slave's unit bench (a core reset just after the
       acknowledge rises must end OKAY with its data or ERROR)
