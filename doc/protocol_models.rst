Protocol models
===============

Three Murphi models in ``model/murphi`` check the memory protocol, the allocator pipeline and the AHB-Lite request and acknowledge handshake. You run them with ``make model``, which fails on any error, deadlock or run longer than five minutes, and with ``make model-faults``, which breaks one rule at a time and fails unless the intended check catches it.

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

AHB-Lite handshake
------------------

The handshake model holds ``bm_ahb_slave`` and the access control of
``bm_core_regs``, each with its two-stage synchronizers (``u_ack_sync`` and
``u_ready_sync`` on ``fabric_clk``, ``u_req_sync`` on ``core_clk``) and its
reset synchronizer. Each rule is one rising edge of one clock, and the two
clocks interleave freely, so any number of edges of one can fall between two
edges of the other. A crossing of any delay is then the same as the other
clock running faster, and no result depends on the ratio of the clocks.
Either reset can be asserted at any step and released later while the other
domain runs on. Because the synchronized reset is asserted asynchronously,
the request register and the loads of ``xfer_addr``, ``xfer_write`` and
``xfer_wdata`` may each see it or not at the edge where it arrives, and the
master's write data are not valid at any edge in reset. The run starts at
power-up with both resets asserted and with the request, the synchronizers
and the core's outputs at either value. Accesses carry one of three ids,
which is the least number for which a new access always finds an id that
nothing in flight carries (the ``ids`` invariant checks it).

It checks that:

- the core never takes an access under the synchronized request of another
  access (``request``),
- no access ends OKAY on an acknowledge that the core raised for another
  access (``acknowledge``),
- a write is performed at most once, exactly once when it ends OKAY, and an
  interrupted write whose request the core answers has been performed
  (``writes``),
- a read ends OKAY only with the data that the core read for it (``reads``),
- a write is performed only with the data that its master sent (``wdata``),
- once resets stop, the handshake can always return to idle with both
  domains ready (``deadlock``).

It leaves out the address decode and its ERROR responses, register contents
(an access is known by its id, and data by the id of the access that sent or
asked for them), the depth of the core's pipeline (an access that the core
has taken may finish at any later core edge, which covers a limit write that
waits on ``limit_delta_ready``), a core reset that reaches some core
flip-flops and not others at its first edge, and metastability within one
register.

One timing fact is held. The sweep after a core reset ends only after
``SWEEP_EDGES`` (3) fabric edges with ``core_ready`` low, counted from the
first core edge in reset. The real sweep lasts 256 core cycles, about 150
fabric cycles, so the bound matters only where ``fabric_clk`` starts late at
power-up, and the interface (Resets) requires those three cycles. The B1
slave passes at three because its request rises only while the
synchronized ready flag reads high. Without that term (fault 13), an access
whose load edge falls in the first two fabric edges after ``core_ready``
falls raises its request after the slave has seen the flag low, the request
is lowered only at the fourth edge, and the core comes ready in time to take
it with the fields of the next access.

Today's slave, the one of A0 and B0, fails in two ways. In fault 1 a fabric
reset interrupts a write that the core has taken. The core finishes it while
its synchronized request is still high and raises its acknowledge for one or
two core cycles, and the slave, which has meanwhile raised the request of
the next access and seen the acknowledge low, takes that pulse as its
answer. This is the case that the unit run ``ack_margin`` shows at 3 ns of
acknowledge delay. In fault 2 the core has not yet taken the interrupted
request when the slave loads the next access's address, and the core then
takes the old request with the new address. Both come from one cause. The
fabric reset clears the request, and no rule on two wires can then tell a
late acknowledge or a late request from one of the next access. The two
failures come at about the same depth of the search, so fault 1 leaves runs
with a stale request out of its search, and fault 2 runs with a stale
acknowledge.

The B1 slave (the plan, B1 revision) keeps its request through a fabric
reset until the core answers it or is not ready. It loads the held registers
at one edge while the request and the synchronized acknowledge are low, and
raises the request at the next while the ready flag reads high, both with
the reset term, and only the access that raised a request ends on its
acknowledge. It passes with the core side unchanged. Faults 3 to 13 each
break one of these rules or one rule of the core:

===== ============================================================= ===========
Fault Change                                                        Fails on
===== ============================================================= ===========
1     Today's slave, runs with a stale request left out             acknowledge
2     Today's slave, runs with a stale acknowledge left out         request
3     The fabric reset clears the request, runs with a stale        acknowledge
      request left out
4     An access in ``start`` ends on the acknowledge of a request   acknowledge
      that an interrupted access raised
5     ``xfer_addr`` and ``xfer_write`` load at the address phase    request
6     The load does not wait for the acknowledge to fall            acknowledge
7     The core holds its acknowledge after the request falls        deadlock
8     The core takes a new access while its acknowledge is high     writes
9     The core acknowledges a read at the edge that takes it        reads
10    Load and rise at one edge, the reset term on the rise only    wdata
11    Load and rise at one edge, the reset term on both             request
12    Load and rise at one edge, no reset term on either            wdata
13    The rise does not look at the ready flag                      request
===== ============================================================= ===========

Fault 12 is the design review's case B1-2, where a reset in the cycle in
which the request rises lets a write complete with data that the master did
not send. Faults 10 and 11 are the two ways of putting the reset term on one
edge, and each fails at the edge where the reset reaches some flip-flops and
not others: the loaded data are not the master's, or the request goes out
with the previous access's fields. The fault runs of this model search with
one thread, so that each ends on its own check at every run.

The model is written by hand from the RTL of both slaves and of
``bm_core_regs``, and nothing compares it with the RTL, so a change to either
side of the handshake must be carried into it by hand.

B1 and the other models
-----------------------

B1 changes neither the write lane nor the bank credit (the plan, B1
revision, Credit budget at the specified bank time), so the message model
takes no change. It would not hold such a change either. It takes a credit
in the same step that puts the command into the controller's queue, with no
cycles between the claim, the staging pops and the port, and it leaves out
the one-cycle-conservative bank flags. A write credit taken a cycle earlier
or later only moves a command within one step of the model. The message and
allocator models hold ``core_clk`` logic alone, so they get no reset of one
domain.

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
- The handshake model crosses by interleaving and puts no delay on a wire, because with free interleaving a late wire is the same as a fast receiving clock. A wire whose delay exceeds that of a later change on another wire from the same domain is left out.
- An access that the core has taken is performed at the core edge where it finishes, whether or not its request is still high, as in ``bm_core_regs``.
- A new access takes an id that no request, acknowledge or access in flight carries, and data registers that still hold that id lose it, so that old data never pass as new.
- At the edge where a fabric reset arrives, the bus states always see it, because a state that misses it only moves one edge later. The request register and the loads may each miss it.

Results
-------

============= ========= ======== ======================
Model         States    Run time Command (four threads)
============= ========= ======== ======================
bm_messages   1,262,692 15 s     ``make model``
bm_allocator  1,255,848 32 s     ``make model``
bm_handshake    363,408 7 s      ``make model``
============= ========= ======== ======================

The figures are from ``make model`` and ``make model-faults`` on the
commit that added fault 13. The handshake's fault runs took from 2,088
states (fault 6) to 358,608 states (fault 7, which searches every state to
disprove the liveness property), and ``make model-faults`` ran all 23 fault
runs of the three models in 90 seconds, compiling included.

The nominal models gave no counterexample. Each fault run gave one, and each but the last becomes a directed test:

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
- counterexample: a fabric reset interrupts a limit write that the core has taken, and the core's short acknowledge ends the next access, a read of the limit (handshake fault 1) -> directed test: the fabric reset trials of the AHB-Lite slave's unit bench at 1,176 ps, 2 ns, 3 ns and 5 ns of acknowledge delay (``ack_margin`` is the 3 ns run), in which the read must return the old or the new limit and the write must send its change once.
- counterexample: the core takes an interrupted request after the slave has loaded the next access's address (handshake fault 2) -> directed test: the same trials with the request delayed past the fabric reset, and a write to another register in the first cycle after the reset, which must change only that register.
- counterexample: a fabric reset in the cycle in which the request rises sends a write with data that the master did not send (handshake faults 10 and 12, design review B1-2) -> directed test: assert the fabric reset early, in the middle and late in the load cycle of a write while the master drives other data from the reset on, and check that the register holds its old or its written value.
- counterexample: the reset term on the load and the rise of one edge sends a request with the previous access's fields (handshake fault 11) -> directed test: as the one above, with the previous access a write of another value to another register.
- counterexample: an access loaded in the first two fabric edges after ``core_ready`` falls raises its request after the slave has seen the flag low, and with three fabric edges in the sweep the core takes that request with the next access's fields (handshake fault 13) -> no directed test: no run starts ``fabric_clk`` late or gives the sweep only three fabric edges, so only the model covers it (design review B1-3).
- counterexample: a core that holds its acknowledge after the request falls stops the handshake (handshake fault 7) -> directed test: after every reset trial of the unit bench, an access that must end OKAY.
