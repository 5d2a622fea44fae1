Tomatillo-BM plan
=================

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
once the block state sweep after reset has finished. ``bm_bank_mapper`` maps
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
- ``bm_dequeue`` takes a descriptor from ``deq_data``, waits while its tag is
  pending, reserves its beats in the reorder buffer, sends its units back
  with ``credit_valid``, and pushes one read command per segment.
- ``bm_read_fifo`` is the read command FIFO of 512 entries in the two
  ``bm_sram_command`` (``u_sram0``, ``u_sram1``), which together hold two
  commands a word, with a one-command holding register on the push side.
- ``bm_bank_scheduler`` holds a window of ``BANK_WINDOW`` (16) commands from
  the FIFO head and issues, each cycle, the oldest whose bank is eligible and
  whose reorder-buffer parity fits. It frees the segment when the read is
  issued.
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
write buffer of 4 beats for returned beats that meet a read. The scheduler
keeps the write buffers from overflowing: it counts the odd-length bursts it
has issued, plus one for each that starts on an even slot and minus one for
each that starts on an odd slot, and it issues any window entry but the
oldest only while the count stays within plus or minus 2. Issued in dequeue
order, the slots are contiguous and the count never leaves plus or minus 1.
An egress read of a slot waits until that slot's beat is in the SRAM.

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
