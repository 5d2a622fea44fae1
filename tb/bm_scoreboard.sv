// Scoreboard

module bm_scoreboard
  import bm_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [511:0] in_tdata,
  input logic         in_tlast,
  input logic [19:0]  in_tuser,
  input logic         in_tvalid,
  input logic         in_tready,
  input logic [511:0] out_tdata,
  input logic [63:0]  out_tkeep,
  input logic         out_tlast,
  input logic [7:0]   out_tuser,
  input logic         out_tvalid,
  input logic         out_tready,
  input logic [63:0]  deq_data,
  input logic         deq_valid,
  input logic         deq_ready,
  input logic [63:0]  desc_data,
  input logic         desc_valid,
  input logic         desc_ready,
  input logic         mem_wr_valid,
  input logic [3:0]   mem_wr_bank,
  input logic [13:0]  mem_wr_addr,
  input logic [3:0]   mem_wr_beats,
  input logic [511:0] mem_wdata,
  input logic         mem_wvalid,
  input logic         mem_rd_valid,
  input logic [3:0]   mem_rd_bank,
  input logic [13:0]  mem_rd_addr,
  input logic [3:0]   mem_rd_beats,
  input logic         mem_rvalid,
  input logic         mem_rlast,
  input logic [8:0]   mem_rtag
);

  // Cycles of pipeline between an event at a port and its effect on admission
  localparam int WINDOW = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int PARSE_IDLE = 0;
  localparam int PARSE_PACKET = 1;
  localparam int PARSE_DISCARD = 2;

  typedef struct {
    longint cycle;
    int     queue;
    int     units;
    longint number;
  } dequeue_t;

  typedef struct {
    int          id;
    bit          repeated;
    logic [63:0] desc;
  } egress_t;

  typedef struct {
    longint cycle;
    int     beats;
  } write_t;

  // Settings from the test
  int timeout_cycles;
  int limit_low [256];
  int limit_high [256];
  bit measure_latency;
  bit trace;

  // Packets since the start, and their beats
  packet_t      packets [$];
  logic [511:0] beat_store [$];
  int           awaiting [$];
  int           dropped [$];
  int           unclassified [$];

  // Ingress parser
  int  parse_state;
  int  parse_id;
  int  stall;

  // Admission accounting
  longint   admitted_sure [256];
  longint   admitted_maybe [256];
  longint   dequeued_old [256];
  dequeue_t recent [$];
  longint   first_read [longint];
  longint   dequeue_count;
  longint   dequeue_number [int];
  longint   live_sure;
  longint   live_maybe;
  int       block_live [4096];
  longint   stranded;
  int       tag_count;

  // Segments and memory traffic
  int       owner [BUFFER_UNITS];
  int       live_desc [int];
  write_t   write_seen [int];
  write_t   orphan_write [int];
  int       read_expect [int];
  int       repeat_reads [int];
  logic [63:0] repeat_list [$];
  int       write_owner;
  int       write_offset;
  int       write_left;
  int       write_index;

  // Egress
  egress_t  egress [$];
  int       unwritten [$];
  int       egress_beat;
  bit       out_hold;
  logic [511:0] out_prev_data;
  logic [63:0]  out_prev_keep;
  logic         out_prev_last;
  logic [7:0]   out_prev_user;
  bit       desc_hold;
  logic [63:0] desc_prev;

  // Expected counters
  longint rx;
  longint admitted;
  longint drop_length;
  longint drop_queue;
  longint drop_buffer;
  longint drop_either;
  longint length_error;
  longint free_clear;
  longint tx;

  // Measurements
  longint cycle;
  longint last_activity;
  longint in_beats;
  longint out_beats;
  int     worst_latency;
  int     latency_count;
  longint word_meetings;
  longint fill_cycle [int];
  int     fill_block [int];
  longint free_cycle [int];
  int     free_block [int];
  longint next_block_frees;
  longint whole_block_frees;
  longint whole_start [int];
  int     pool_block [4];
  longint pool_since [4];
  int     pool_epoch [4];
  int     early_frees [4][4096];
  int     early_epoch [4][4096];

  bit     armed;
  bit     in_reset;
  longint release_cycle;
  int     errors;
  int     failures [string];
  longint resets;

  task automatic report_failures();
    foreach (failures[kind]) $display("failed %0d times: scoreboard: %s", failures[kind], kind);
  endtask

  // Print the first few failures of each kind, count them all
  task automatic fail(input string message);
    string kind;
    kind = message_kind(message);
    errors++;
    if (!failures.exists(kind)) failures[kind] = 0;
    failures[kind]++;
    if (failures[kind] <= 3) $display("ERROR %s", $sformatf("scoreboard: %s (cycle %0d)", message, cycle));
    if (failures[kind] == 3) $display("ERROR scoreboard: further failures of this kind are counted, not printed");
  endtask

  // Empty everything that a core reset empties
  task automatic core_reset();
    awaiting.delete();
    dropped.delete();
    unclassified.delete();
    parse_state = PARSE_IDLE;
    stall = 0;
    for (int q = 0; q < 256; q++) begin
      admitted_sure[q] = 0;
      admitted_maybe[q] = 0;
      dequeued_old[q] = 0;
      limit_low[q] = DEFAULT_LIMIT;
      limit_high[q] = DEFAULT_LIMIT;
    end
    recent.delete();
    first_read.delete();
    dequeue_number.delete();
    live_sure = 0;
    live_maybe = 0;
    for (int b = 0; b < 4096; b++) block_live[b] = 0;
    stranded = 0;
    tag_count = 0;
    for (int i = 0; i < BUFFER_UNITS; i++) owner[i] = -1;
    live_desc.delete();
    write_seen.delete();
    orphan_write.delete();
    read_expect.delete();
    repeat_reads.delete();
    repeat_list.delete();
    write_left = 0;
    egress.delete();
    unwritten.delete();
    egress_beat = 0;
    out_hold = 0;
    desc_hold = 0;
    rx = 0;
    admitted = 0;
    drop_length = 0;
    drop_queue = 0;
    drop_buffer = 0;
    drop_either = 0;
    length_error = 0;
    free_clear = 0;
    tx = 0;
    timeout_cycles = DEFAULT_TIMEOUT;
    fill_cycle.delete();
    fill_block.delete();
    free_cycle.delete();
    free_block.delete();
    for (int p = 0; p < 4; p++) begin
      pool_block[p] = -1;
      pool_since[p] = 0;
      pool_epoch[p] = 0;
      for (int b = 0; b < 4096; b++) early_epoch[p][b] = -1;
    end
  endtask

  // Frees to the block that a pool allocates from next, counted once that block
  // takes over. A free more than 16 cycles after the block before it took over
  // found it in the prefetched next slot.
  task automatic note_allocation(input logic [17:0] segment, input logic [1:0] pool);
    int block;
    block = int'(segment[17:6]);
    if (block == pool_block[pool]) return;
    if (early_epoch[pool][block] == pool_epoch[pool]) next_block_frees += early_frees[pool][block];
    pool_epoch[pool]++;
    pool_block[pool] = block;
    pool_since[pool] = cycle;
  endtask

  task automatic note_pool_free(input logic [17:0] segment, input logic [1:0] pool);
    int block;
    block = int'(segment[17:6]);
    if (block == pool_block[pool] || cycle - pool_since[pool] <= 16) return;
    if (early_epoch[pool][block] != pool_epoch[pool]) begin
      early_epoch[pool][block] = pool_epoch[pool];
      early_frees[pool][block] = 0;
    end
    early_frees[pool][block]++;
  endtask

  // Packets admitted and not yet sent, including those the traffic manager holds
  function automatic int outstanding();
    return awaiting.size() + live_desc.size() + egress.size();
  endfunction

  function automatic bit ingress_idle();
    return parse_state == PARSE_IDLE;
  endfunction

  task automatic expect_repeat(input logic [63:0] desc);
    repeat_list.push_back(desc);
  endtask

  function automatic logic [511:0] expected_beat(int id, int index);
    if (index < packets[id].taken) return beat_store[packets[id].base + index];
    return '0;
  endfunction

  function automatic logic [63:0] expected_keep(int id, int index);
    if (index == packets[id].beats - 1) return last_keep(packets[id].length, packets[id].beats);
    return '1;
  endfunction

  // Ingress parser, from the ingress rules
  task automatic new_packet(input int queue, input int length);
    packet_t packet;
    packet.queue = queue;
    packet.length = length;
    packet.beats = beats_of(length);
    packet.taken = 1;
    packet.base = beat_store.size();
    packet.error = 0;
    packet.complete = 0;
    packet.first_cycle = cycle;
    packet.cls = CLASS_NONE;
    packet.can_queue = 0;
    packet.can_buffer = 0;
    packet.resolved = 0;
    packet.admitted = 0;
    packet.units = packet_units(packet.beats);
    packet.desc = '0;
    packet.desc_cycle = 0;
    packet.dequeued = 0;
    packet.sent = 0;
    parse_id = packets.size();
    packets.push_back(packet);
    beat_store.push_back(in_tdata);
    awaiting.push_back(parse_id);
    unclassified.push_back(parse_id);
  endtask

  task automatic end_packet(input bit error, input bit discard);
    packets[parse_id].complete = 1;
    packets[parse_id].error = error;
    if (error) length_error++;
    parse_state = discard ? PARSE_DISCARD : PARSE_IDLE;
  endtask

  task automatic take_beat();
    in_beats++;
    case (parse_state)
      PARSE_IDLE: begin
        int queue;
        int length;
        queue = int'(in_tuser[19:12]);
        length = int'(in_tuser[11:0]);
        rx++;
        if (length < 64 || length > 2048) begin
          drop_length++;
          parse_state = in_tlast ? PARSE_IDLE : PARSE_DISCARD;
        end else begin
          new_packet(queue, length);
          stall = 0;
          if (packets[parse_id].beats == 1) end_packet(!in_tlast, !in_tlast);
          else if (in_tlast) end_packet(1, 0);
          else parse_state = PARSE_PACKET;
        end
      end
      PARSE_PACKET: begin
        if (timeout_cycles != 0 && stall >= timeout_cycles - 2)
          fail($sformatf("bench: a stall of %0d cycles is too close to INGRESS_TIMEOUT %0d to judge",
                         stall, timeout_cycles));
        stall = 0;
        beat_store.push_back(in_tdata);
        packets[parse_id].taken++;
        if (packets[parse_id].taken == packets[parse_id].beats) end_packet(!in_tlast, !in_tlast);
        else if (in_tlast) end_packet(1, 0);
      end
      default: begin
        if (in_tlast) parse_state = PARSE_IDLE;
      end
    endcase
  endtask

  task automatic ingress();
    if (in_tvalid && in_tready) begin
      take_beat();
    end else if (parse_state == PARSE_PACKET && in_tready && !in_tvalid) begin
      stall++;
      if (timeout_cycles != 0 && stall == timeout_cycles + 3) end_packet(1, 1);
    end
  endtask

  // Admission class of a packet, from the headroom and buffer rules
  task automatic classify(input int id);
    int     queue;
    int     units;
    longint first;
    longint dequeued_sure;
    longint dequeued_all;
    longint occupancy_max;
    longint occupancy_min;
    bit     queue_ok;
    bit     queue_bad;
    bit     buffer_ok;
    bit     buffer_bad;
    longint slack;

    queue = packets[id].queue;
    units = packets[id].units;
    first = packets[id].first_cycle;
    dequeued_sure = dequeued_old[queue];
    dequeued_all = dequeued_old[queue];
    // Units return between the dequeue handshake and the packet's first read
    foreach (recent[i]) begin
      if (recent[i].queue == queue) begin
        dequeued_all += recent[i].units;
        if (first_read.exists(recent[i].number) && first_read[recent[i].number] < first - WINDOW)
          dequeued_sure += recent[i].units;
      end
    end
    occupancy_max = admitted_sure[queue] + admitted_maybe[queue] - dequeued_sure;
    occupancy_min = admitted_sure[queue] - dequeued_all;
    queue_ok = longint'(limit_low[queue]) - occupancy_max >= units;
    queue_bad = longint'(limit_high[queue]) - occupancy_min < units;

    // Space that the allocator may hold back: the current and next blocks of the
    // other pools, and up to a quarter of each block that is partly in use.
    slack = 512 + stranded;
    buffer_ok = live_sure + live_maybe + units <= BUFFER_UNITS - slack;
    buffer_bad = live_sure + units > BUFFER_UNITS;

    if (queue_ok && buffer_ok) packets[id].cls = CLASS_ADMIT;
    else if (queue_bad || buffer_bad) packets[id].cls = CLASS_DROP;
    else packets[id].cls = CLASS_MAYBE;
    packets[id].can_queue = !queue_ok;
    packets[id].can_buffer = !buffer_ok;

    if (packets[id].cls == CLASS_ADMIT) begin
      admitted_sure[queue] += units;
      live_sure += units;
    end else if (packets[id].cls == CLASS_MAYBE) begin
      admitted_maybe[queue] += units;
      live_maybe += units;
    end
  endtask

  task automatic classify_through(input int id);
    while (unclassified.size() != 0 && unclassified[0] <= id)
      classify(unclassified.pop_front());
  endtask

  task automatic drop_unexpected(input int id);
    fail($sformatf("packet %0d (queue %0d, %0d bytes) was dropped, though it had headroom and buffer space",
                   id, packets[id].queue, packets[id].length));
    packets[id].resolved = 1;
    admitted_sure[packets[id].queue] -= packets[id].units;
    live_sure -= packets[id].units;
    drop_either++;
  endtask

  task automatic admit_unexpected(input int id, input logic [63:0] desc);
    fail($sformatf("packet %0d (queue %0d, %0d bytes) was admitted, though the rules drop it",
                   id, packets[id].queue, packets[id].length));
    if (packets[id].can_queue && packets[id].can_buffer) drop_either--;
    else if (packets[id].can_queue) drop_queue--;
    else if (packets[id].can_buffer) drop_buffer--;
    admitted_sure[packets[id].queue] += packets[id].units;
    live_sure += packets[id].units;
    packets[id].cls = CLASS_ADMIT;
    resolve_admit(id, desc);
  endtask

  task automatic resolve_drop(input int id);
    packets[id].resolved = 1;
    dropped.push_back(id);
    if (dropped.size() > 32) void'(dropped.pop_front());
    if (packets[id].cls == CLASS_MAYBE) begin
      admitted_maybe[packets[id].queue] -= packets[id].units;
      live_maybe -= packets[id].units;
    end
    if (packets[id].can_queue && packets[id].can_buffer) drop_either++;
    else if (packets[id].can_queue) drop_queue++;
    else if (packets[id].can_buffer) drop_buffer++;
    else fail($sformatf("packet %0d (queue %0d, %0d bytes) dropped with headroom and buffer space",
                        id, packets[id].queue, packets[id].length));
  endtask

  function automatic int block_slack(int units);
    if (units <= 0 || units >= BLOCK_UNITS) return 0;
    return (BLOCK_UNITS - units > 16) ? 16 : BLOCK_UNITS - units;
  endfunction

  task automatic block_change(input logic [17:0] segment, input int units);
    int block;
    block = int'(segment[17:6]);
    stranded -= block_slack(block_live[block]);
    block_live[block] += units;
    stranded += block_slack(block_live[block]);
  endtask

  task automatic claim_segment(input int id, input logic [17:0] segment, input logic [1:0] pool,
                               input int beats);
    int key;
    if (!seg_aligned(segment, pool)) begin
      fail($sformatf("packet %0d: segment 0x%05h is not aligned for pool %0d", id, segment, pool));
      return;
    end
    for (int k = 0; k < pool_units(pool); k++) begin
      int unit;
      unit = seg_unit(segment, k);
      if (owner[unit] >= 0)
        fail($sformatf("packet %0d: segment 0x%05h overlaps live packet %0d", id, segment, owner[unit]));
      owner[unit] = id;
    end
    block_change(segment, pool_units(pool));
    note_allocation(segment, pool);
    key = seg_unit(segment, 0);
    if (orphan_write.exists(key)) begin
      if (orphan_write[key].cycle >= packets[id].first_cycle) begin
        write_seen[key] = orphan_write[key];
        if (orphan_write[key].beats != beats)
          fail($sformatf("packet %0d: write of %0d beats to segment 0x%05h, expected %0d",
                         id, orphan_write[key].beats, segment, beats));
      end
      orphan_write.delete(key);
    end
  endtask

  task automatic resolve_admit(input int id, input logic [63:0] desc);
    cover_t layout;
    logic [17:0] seg_a;
    logic [17:0] seg_b;
    int first;

    packets[id].resolved = 1;
    packets[id].admitted = 1;
    packets[id].desc = desc;
    packets[id].desc_cycle = cycle;
    admitted++;
    if (packets[id].cls == CLASS_MAYBE) begin
      admitted_maybe[packets[id].queue] -= packets[id].units;
      admitted_sure[packets[id].queue] += packets[id].units;
      live_maybe -= packets[id].units;
      live_sure += packets[id].units;
    end

    if (desc[7:0] != 8'(tag_count))
      fail($sformatf("packet %0d: write tag %0d, expected %0d", id, desc[7:0], tag_count % 256));
    tag_count++;

    if (measure_latency) begin
      int latency;
      latency = int'(cycle - packets[id].first_cycle);
      if (latency > worst_latency) worst_latency = latency;
      latency_count++;
    end

    layout = cover_of(packets[id].beats);
    seg_a = desc[43:26];
    seg_b = desc[25:8];
    first = first_beats(packets[id].beats);
    claim_segment(id, seg_a, layout.pool_a, first);
    if (layout.two) claim_segment(id, seg_b, layout.pool_b, packets[id].beats - first);
    else if (seg_b != '0)
      fail($sformatf("packet %0d: second segment 0x%05h given for a one-segment packet", id, seg_b));
    if (live_desc.exists(int'(seg_a)))
      fail($sformatf("packet %0d: first segment 0x%05h already names packet %0d", id, seg_a, live_desc[int'(seg_a)]));
    live_desc[int'(seg_a)] = id;

    // A bitmap word holds blocks that agree in bits 11:4 and 1:0
    if (layout.pool_a == 2'd0 && seg_a[5:0] == 6'h3F) begin
      int block;
      int word;
      block = int'(seg_a[17:6]);
      word = {block[11:4], block[1:0]};
      if (free_cycle.exists(word) && cycle - free_cycle[word] <= 4 && free_block[word] != block)
        word_meetings++;
      fill_cycle[word] = cycle;
      fill_block[word] = block;
    end
  endtask

  task automatic on_descriptor(input logic [63:0] desc);
    int queue;
    int length;
    queue = int'(desc[63:56]);
    length = int'(desc[55:44]);
    forever begin
      int id;
      if (awaiting.size() == 0) begin
        fail($sformatf("descriptor 0x%016h with no packet waiting for one", desc));
        return;
      end
      id = awaiting[0];
      classify_through(id);
      if (packets[id].cls == CLASS_DROP) begin
        resolve_drop(awaiting.pop_front());
        continue;
      end
      if (packets[id].queue == queue && packets[id].length == length) begin
        resolve_admit(awaiting.pop_front(), desc);
        return;
      end
      if (packets[id].cls == CLASS_MAYBE) begin
        resolve_drop(awaiting.pop_front());
        continue;
      end
      // Find the packet further on or among those already dropped, so that one
      // wrong decision costs one failure and the books stay in step
      for (int k = 1; k < awaiting.size() && k < 1024; k++) begin
        classify_through(awaiting[k]);
        if (packets[awaiting[k]].queue == queue && packets[awaiting[k]].length == length) begin
          for (int j = 0; j < k; j++) begin
            id = awaiting.pop_front();
            if (packets[id].cls == CLASS_ADMIT) drop_unexpected(id);
            else resolve_drop(id);
          end
          resolve_admit(awaiting.pop_front(), desc);
          return;
        end
      end
      for (int k = dropped.size() - 1; k >= 0; k--) begin
        id = dropped[k];
        if (packets[id].queue == queue && packets[id].length == length && !packets[id].admitted) begin
          admit_unexpected(id, desc);
          return;
        end
      end
      fail($sformatf("descriptor 0x%016h (queue %0d, %0d bytes) for packet %0d of queue %0d, %0d bytes",
                     desc, queue, length, id, packets[id].queue, packets[id].length));
      resolve_admit(awaiting.pop_front(), desc);
      return;
    end
  endtask

  task automatic descriptors();
    if (desc_hold && (!desc_valid || desc_data != desc_prev))
      fail("desc_data changed or desc_valid fell before desc_ready");
    if (desc_valid && !desc_hold) on_descriptor(desc_data);
    desc_hold = desc_valid && !desc_ready;
    desc_prev = desc_data;
  endtask

  // Write commands and data, checked against the packet that owns the segment
  task automatic writes();
    if (mem_wvalid && write_left > 0) begin
      if (write_owner >= 0) begin
        logic [511:0] mask;
        int index;
        index = write_offset + write_index;
        mask = keep_mask(expected_keep(write_owner, index));
        if (index < packets[write_owner].taken || packets[write_owner].complete) begin
          if ((mem_wdata & mask) != (expected_beat(write_owner, index) & mask))
            fail($sformatf("write data of packet %0d beat %0d differs from its ingress beat",
                           write_owner, index));
        end
      end
      write_index++;
      write_left--;
    end

    if (mem_wr_valid) begin
      int key;
      int id;
      write_t record;
      key = unit_index(mem_wr_bank, mem_wr_addr);
      record.cycle = cycle;
      record.beats = int'(mem_wr_beats) + 1;
      id = owner[key];
      write_owner = -1;
      write_left = record.beats;
      write_index = 0;
      if (id < 0) begin
        orphan_write[key] = record;
      end else begin
        logic [17:0] seg_a;
        logic [17:0] seg_b;
        int first;
        cover_t layout;
        layout = cover_of(packets[id].beats);
        seg_a = packets[id].desc[43:26];
        seg_b = packets[id].desc[25:8];
        first = first_beats(packets[id].beats);
        if (key == seg_unit(seg_a, 0)) begin
          write_owner = id;
          write_offset = 0;
          if (record.beats != first)
            fail($sformatf("packet %0d: write of %0d beats to its first segment, expected %0d",
                           id, record.beats, first));
        end else if (layout.two && key == seg_unit(seg_b, 0)) begin
          write_owner = id;
          write_offset = first;
          if (record.beats != packets[id].beats - first)
            fail($sformatf("packet %0d: write of %0d beats to its second segment, expected %0d",
                           id, record.beats, packets[id].beats - first));
        end else begin
          fail($sformatf("write to bank %0d address 0x%04h, inside a segment of live packet %0d",
                         mem_wr_bank, mem_wr_addr, id));
        end
        if (write_seen.exists(key) && write_seen[key].cycle >= packets[id].first_cycle)
          fail($sformatf("packet %0d: second write to bank %0d address 0x%04h", id, mem_wr_bank, mem_wr_addr));
        write_seen[key] = record;
      end
    end
  endtask

  function automatic bit written_since(int key, longint since);
    return write_seen.exists(key) && write_seen[key].cycle >= since;
  endfunction

  function automatic bit all_written(int id);
    cover_t layout;
    layout = cover_of(packets[id].beats);
    if (!written_since(seg_unit(packets[id].desc[43:26], 0), packets[id].first_cycle)) return 0;
    if (layout.two && !written_since(seg_unit(packets[id].desc[25:8], 0), packets[id].first_cycle)) return 0;
    return 1;
  endfunction

  task automatic dequeues();
    logic [63:0] desc;
    logic [17:0] seg_a;
    logic [17:0] seg_b;
    dequeue_t event_record;
    egress_t entry;
    int found;

    if (!(deq_valid && deq_ready)) return;
    desc = deq_data;
    seg_a = desc[43:26];
    seg_b = desc[25:8];
    event_record.cycle = cycle;
    event_record.queue = int'(desc[63:56]);
    event_record.units = packet_units(beats_of(int'(desc[55:44])));
    event_record.number = dequeue_count++;

    if (live_desc.exists(int'(seg_a)) && packets[live_desc[int'(seg_a)]].desc == desc) begin
      int id;
      cover_t layout;
      id = live_desc[int'(seg_a)];
      live_desc.delete(int'(seg_a));
      layout = cover_of(packets[id].beats);
      packets[id].dequeued = 1;

      // The dequeue stage holds at most three taken descriptors, so no more
      // than three dequeued packets may be waiting for their writes at a time.
      while (unwritten.size() != 0 && all_written(unwritten[0])) void'(unwritten.pop_front());
      if (!all_written(id)) unwritten.push_back(id);
      if (unwritten.size() > 3)
        fail($sformatf("packet %0d dequeued while %0d packets dequeued before it still wait for their writes",
                       id, unwritten.size() - 1));
      read_expect[seg_unit(seg_a, 0)] = id * 2;
      if (layout.two) read_expect[seg_unit(seg_b, 0)] = id * 2 + 1;
      dequeue_number[seg_unit(seg_a, 0)] = event_record.number;
      if (layout.two) dequeue_number[seg_unit(seg_b, 0)] = event_record.number;
      entry.id = id;
      entry.repeated = 0;
      entry.desc = desc;
      egress.push_back(entry);
      recent.push_back(event_record);
      return;
    end

    found = -1;
    foreach (repeat_list[i]) if (repeat_list[i] == desc && found < 0) found = i;
    if (found >= 0) begin
      cover_t layout;
      int beats;
      repeat_list.delete(found);
      beats = beats_of(int'(desc[55:44]));
      layout = cover_of(beats);
      repeat_reads[seg_unit(seg_a, 0)] = 1;
      if (layout.two) repeat_reads[seg_unit(seg_b, 0)] = 1;
      dequeue_number[seg_unit(seg_a, 0)] = event_record.number;
      if (layout.two) dequeue_number[seg_unit(seg_b, 0)] = event_record.number;
      entry.id = -1;
      entry.repeated = 1;
      entry.desc = desc;
      egress.push_back(entry);
      recent.push_back(event_record);
      return;
    end

    fail($sformatf("dequeue of descriptor 0x%016h, which names no live packet", desc));
  endtask

  task automatic note_free(input logic [17:0] segment);
    int block;
    int word;
    block = int'(segment[17:6]);
    word = {block[11:4], block[1:0]};
    if (fill_cycle.exists(word) && cycle - fill_cycle[word] <= 4 && fill_block[word] != block)
      word_meetings++;
    free_cycle[word] = cycle;
    free_block[word] = block;
  endtask

  // Full blocks whose every unit is freed within four cycles
  task automatic note_whole_block(input logic [17:0] segment, input int units);
    int block;
    block = int'(segment[17:6]);
    if (block_live[block] + units == BLOCK_UNITS)
      whole_start[block] = cycle;
    else if (block_live[block] == 0 && whole_start.exists(block) && cycle - whole_start[block] <= 3)
      whole_block_frees++;
  endtask

  task automatic reads();
    int key;
    if (!mem_rd_valid) return;
    key = unit_index(mem_rd_bank, mem_rd_addr);
    if (dequeue_number.exists(key)) begin
      if (!first_read.exists(dequeue_number[key])) first_read[dequeue_number[key]] = cycle;
      dequeue_number.delete(key);
    end
    if (read_expect.exists(key)) begin
      int id;
      int index;
      int beats;
      logic [17:0] segment;
      cover_t layout;
      logic [1:0] pool;
      id = read_expect[key] / 2;
      index = read_expect[key] % 2;
      read_expect.delete(key);
      layout = cover_of(packets[id].beats);
      beats = first_beats(packets[id].beats);
      segment = packets[id].desc[43:26];
      pool = layout.pool_a;
      if (index == 1) begin
        beats = packets[id].beats - beats;
        segment = packets[id].desc[25:8];
        pool = layout.pool_b;
      end
      if (int'(mem_rd_beats) + 1 != beats)
        fail($sformatf("packet %0d: read of %0d beats from segment %0d, expected %0d",
                       id, mem_rd_beats + 1, index, beats));
      if (!written_since(key, packets[id].first_cycle))
        fail($sformatf("packet %0d: read issued before the write of its segment %0d", id, index));
      else if (!all_written(id))
        fail($sformatf("packet %0d: read of segment %0d issued before the last write of the packet", id, index));
      for (int k = 0; k < pool_units(pool); k++) owner[seg_unit(segment, k)] = -1;
      live_sure -= pool_units(pool);
      block_change(segment, -pool_units(pool));
      note_whole_block(segment, pool_units(pool));
      note_free(segment);
      note_pool_free(segment, pool);
    end else if (repeat_reads.exists(key)) begin
      repeat_reads.delete(key);
      if (owner[key] >= 0)
        fail($sformatf("bench: a repeated descriptor frees a segment of live packet %0d", owner[key]));
      free_clear++;
    end else begin
      fail($sformatf("read of bank %0d address 0x%04h, which no dequeued packet holds",
                     mem_rd_bank, mem_rd_addr));
    end
  endtask

  // Egress beats in dequeue order
  task automatic egress_check();
    if (out_hold && (!out_tvalid || out_tdata != out_prev_data || out_tkeep != out_prev_keep
                     || out_tlast != out_prev_last || out_tuser != out_prev_user))
      fail("egress beat changed or out_tvalid fell before out_tready");

    if (out_tvalid && out_tready) begin
      out_beats++;
      if (egress.size() == 0) begin
        fail("egress beat with no dequeued packet to send");
      end else begin
        int queue;
        int length;
        int beats;
        logic [63:0] keep;
        queue = int'(egress[0].desc[63:56]);
        length = int'(egress[0].desc[55:44]);
        beats = beats_of(length);
        keep = (egress_beat == beats - 1) ? last_keep(length, beats) : '1;
        if (out_tuser != 8'(queue))
          fail($sformatf("egress beat %0d: out_tuser %0d, expected queue %0d", egress_beat, out_tuser, queue));
        if (out_tkeep != keep)
          fail($sformatf("egress beat %0d of %0d: out_tkeep 0x%016h, expected 0x%016h",
                         egress_beat, beats, out_tkeep, keep));
        if (out_tlast != (egress_beat == beats - 1))
          fail($sformatf("egress beat %0d of %0d: out_tlast is %0b", egress_beat, beats, out_tlast));
        if (!egress[0].repeated) begin
          logic [511:0] mask;
          mask = keep_mask(keep);
          if ((out_tdata & mask) != (expected_beat(egress[0].id, egress_beat) & mask))
            fail($sformatf("egress data of packet %0d (queue %0d) beat %0d differs from ingress",
                           egress[0].id, queue, egress_beat));
        end
        egress_beat++;
        if (egress_beat == beats) begin
          if (!egress[0].repeated) packets[egress[0].id].sent = 1;
          void'(egress.pop_front());
          egress_beat = 0;
          tx++;
        end
      end
    end
    out_hold = out_tvalid && !out_tready;
    out_prev_data = out_tdata;
    out_prev_keep = out_tkeep;
    out_prev_last = out_tlast;
    out_prev_user = out_tuser;
  endtask

  // Port events, printed with +trace
  task automatic trace_ports();
    if (in_tvalid && in_tready) $display("trace %0d in user %05h last %0b", cycle, in_tuser, in_tlast);
    if (desc_valid) $display("trace %0d desc %016h ready %0b", cycle, desc_data, desc_ready);
    if (deq_valid && deq_ready) $display("trace %0d deq %016h", cycle, deq_data);
    if (mem_wr_valid) $display("trace %0d write bank %0d addr %04h beats %0d", cycle, mem_wr_bank, mem_wr_addr, mem_wr_beats + 1);
    if (mem_rd_valid) $display("trace %0d read bank %0d addr %04h beats %0d", cycle, mem_rd_bank, mem_rd_addr, mem_rd_beats + 1);
    if (out_tvalid && out_tready) $display("trace %0d out user %0d last %0b", cycle, out_tuser, out_tlast);
    if (mem_rvalid) $display("trace %0d read data tag %0d last %0b", cycle, mem_rtag, mem_rlast);
  endtask

  task automatic housekeeping();
    while (unclassified.size() != 0 && packets[unclassified[0]].first_cycle + WINDOW <= cycle)
      classify(unclassified.pop_front());
    while (awaiting.size() != 0 && packets[awaiting[0]].cls == CLASS_DROP)
      resolve_drop(awaiting.pop_front());
    while (recent.size() != 0 && first_read.exists(recent[0].number)
           && first_read[recent[0].number] < cycle - 4 * WINDOW) begin
      dequeued_old[recent[0].queue] += recent[0].units;
      first_read.delete(recent[0].number);
      void'(recent.pop_front());
    end
  endtask

  // Close the books once traffic has stopped
  task automatic settle();
    classify_through(packets.size());
    while (awaiting.size() != 0) begin
      int id;
      id = awaiting.pop_front();
      if (packets[id].cls == CLASS_ADMIT)
        fail($sformatf("packet %0d (queue %0d, %0d bytes) was to be admitted but gave no descriptor",
                       id, packets[id].queue, packets[id].length));
      else
        resolve_drop(id);
    end
  endtask

  task automatic check_counter(input string name, input logic [31:0] value, input longint expected);
    if (value != 32'(expected)) fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic check_drops(input logic [31:0] queue_value, input logic [31:0] buffer_value);
    if (longint'(queue_value) < drop_queue || longint'(buffer_value) < drop_buffer
        || longint'(queue_value) + longint'(buffer_value) != drop_queue + drop_buffer + drop_either)
      fail($sformatf("DROPQ %0d and DROPBUF %0d, expected %0d and %0d with %0d more in either",
                     queue_value, buffer_value, drop_queue, drop_buffer, drop_either));
  endtask

  task automatic check_outputs_quiet();
    if (in_tready || deq_ready || out_tvalid || desc_valid || mem_wr_valid || mem_rd_valid || mem_wvalid)
      fail($sformatf("during core reset: in_tready %0b deq_ready %0b out_tvalid %0b desc_valid %0b mem_wr_valid %0b mem_rd_valid %0b mem_wvalid %0b",
                     in_tready, deq_ready, out_tvalid, desc_valid, mem_wr_valid, mem_rd_valid, mem_wvalid));
  endtask

  initial begin
    cycle = 0;
    last_activity = 0;
    armed = 0;
    in_reset = 0;
    release_cycle = 0;
    errors = 0;
    resets = 0;
    measure_latency = 0;
    trace = $test$plusargs("trace");
    worst_latency = 0;
    latency_count = 0;
    word_meetings = 0;
    next_block_frees = 0;
    whole_block_frees = 0;
    in_beats = 0;
    out_beats = 0;
    parse_id = 0;
    dequeue_count = 0;
    write_owner = -1;
    write_offset = 0;
    write_index = 0;
    core_reset();
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (in_reset) check_outputs_quiet();
      else begin
        core_reset();
        resets++;
      end
      in_reset = 1;
      armed = 1;
    end else if (armed) begin
      if (in_reset) release_cycle = cycle;
      in_reset = 0;
      if (cycle - release_cycle < SWEEP_CYCLES && (in_tready || deq_ready))
        fail("in_tready or deq_ready high during the initialization sweep");
      if (in_tvalid && in_tready || desc_valid || deq_valid && deq_ready || out_tvalid
          || mem_wr_valid || mem_rd_valid || mem_wvalid)
        last_activity = cycle;
      if (trace) trace_ports();
      writes();
      ingress();
      descriptors();
      dequeues();
      reads();
      egress_check();
      housekeeping();
    end
  end

endmodule
