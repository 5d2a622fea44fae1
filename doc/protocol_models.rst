Protocol models
===============

Two Murphi models in ``model/murphi`` check the memory protocol and the allocator pipeline. You run them with ``make model``, which fails on any error, deadlock or run longer than five minutes, and with ``make model-faults``, which breaks one rule at a time and fails unless the intended check catches it.

The message model carries one-segment packets through admission, the write lane, the traffic manager, the dequeue, a scheduler window of two, the bank queues of the controller and the reorder buffer, at two segments, two banks, two credits per bank and a 2-bit write tag. A message that its receiver does not expect is an error. It checks that no segment has two live owners, that each read returns the data of its own packet, that egress keeps dequeue order and that the buffer can drain once traffic stops. It leaves out two-segment packets, drops, blocks and pools, the read command FIFO, write data beats, the reorder parity rule and the one-cycle-conservative bank flags.

The allocator model runs one pool cycle by cycle with its current and next registers, the unreserved count, a bitmap macro whose read data is used two cycles after the read, the free engine, block state, the list and the free-block search. It has three blocks of three segments, two blocks per bitmap word and a ``REUSE_THRESHOLD`` of 2. It checks that no allocated segment reads as free (so none is handed out twice), that every segment is free or allocated, that every reservation finds a segment and that no state is stuck. With four segments per block the run was stopped after 15 minutes at 19 million states, so blocks were cut to three. It leaves out the other pools, the timing of list moves and block search, and any limit on the buffer of the free engine.

The allocator model follows the plan's stated stalls and bypasses, and the
allocator design above differs from it in four places. The design refuses to
pop a list head while a free to it is pending (it then takes a free block for
a next slot), where the model hands the waiting frees to the fetch. The
design's free engine has a four-entry merge queue with ``free_ready`` as
back-pressure, which the model leaves out. The design adds frees to the
unreserved count a cycle late and a fetched block's segments one and two
cycles after its read, where the model adds them at once. The design moves a
filled block to a write-back register and gives pool 3 a third slot, which
the model, with its one pool of current and next registers, does not have.
Each difference delays an action that the model takes at once or adds a
register that it lacks. The model checks none of the four, and the
allocator's unit testbench and the top-level runs are all that cover them.

Decisions
---------

- A write leaves the pending range when its command is sent, because the controller keeps each bank's commands in order and the read of the segment goes to the same bank later.
- A write and a read to one bank in one cycle are modelled as two steps in either order, so the write-first order is covered.
- Read bursts of different banks may return in any order. Data is compared by write tag, so a stale read would pass only with a multiple of four packets between writer and reader.
- The current block counts as filled only after the free of the same cycle, so a free in the cycle of its last allocation keeps it current.
- A bitmap access waits while another access to its word is in flight. Frees that arrive meanwhile wait per word and join the next access, and a fetch takes over the waiting frees of its block.
- A listed block leaves the list and is marked in use when its fetch read starts, so the free engine cannot move it while the read is in flight.
- One merged write can cross both thresholds, and the block then goes from full straight to free.
- The allocator model checks deadlock with the checker's stuttering test, because a liveness proof over its states took longer than the search.

Results
-------

============= ========= ======== ======================
Model         States    Run time Command (four threads)
============= ========= ======== ======================
bm_messages   1,262,692 17 s     ``make model``
bm_allocator  1,255,848 40 s     ``make model``
============= ========= ======== ======================

The nominal models gave no counterexample. Each fault run gave one, and each becomes a directed test:

- counterexample: the traffic manager returns a descriptor before the packet's write command is sent, and the read reaches the bank first -> directed test: return each descriptor at once while ingress holds back the last beat, and check the egress data.
- counterexample: a segment freed at dequeue goes to a new packet while the old read waits in the window -> directed test: withhold the credits of the read's bank while ingress runs, and check that no descriptor names the segment before the read issues.
- counterexample: two packets in different banks are dequeued and the second burst returns first -> directed test: return bursts of different banks out of command order, and check egress against dequeue order.
- counterexample: a lone packet waits in the write lane after ingress stops, and its dequeue waits on its tag forever (design review, O4) -> directed test: one packet, idle ingress, then its dequeue.
- counterexample: the traffic manager returns a descriptor twice -> directed test: repeat a descriptor, and check that the free of a clear bit is counted and no segment is reused early (design review, L6).
- counterexample: a free to a filled block starts its read-modify-write while the write-back is in flight and writes the old word back, so live segments read as free (design review, O3) -> directed test: fill a block, free a segment of it and of the other block in its word in each of the next three cycles, and check that live segments stay allocated.
- counterexample: the list head is fetched while a free to it waits in the free engine, and the free is lost -> directed test: free a segment of the list head in the cycle before its fetch, and check that the segment is allocated again.
- counterexample: with one free segment left, admission that looks only for a free bit reserves in two cycles and the second packet finds no segment (design review, L1) -> directed test: back-to-back packets into a nearly full pool, and check that every packet beyond the count is dropped.
- counterexample: two merged frees lift a full block past ``REUSE_THRESHOLD``, a test for equality never lists it, and once every block is lost this way the allocator stops -> directed test: free two segments of a full block in consecutive cycles, and check that the block is listed and reused.
- counterexample: the last segment of the current block is allocated in the cycle of a free to that block, and a fill decided first loses the free -> directed test: allocate the last segment and free another of the block in one cycle, and check that the freed segment is allocated next.
