// Reorder buffer unit testbench

`timescale 1ns/1ps

module bm_reorder_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en;

  logic [8:0]   rob_tail;
  logic [9:0]   rob_free;
  logic         rob_info_ok;
  logic         rob_reserve;
  logic [5:0]   rob_beats;
  logic [7:0]   rob_queue;
  logic [11:0]  rob_length;

  logic [511:0] mem_rdata;
  logic         mem_rvalid;
  logic         mem_rlast;
  logic [8:0]   mem_rtag;

  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic [7:0]   out_tuser;
  logic         out_tvalid;
  logic         out_tready;
  logic         ev_tx_packet;

  always #0.588 clk = ~clk;

  bm_reorder dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rob_tail     (rob_tail),
    .rob_free     (rob_free),
    .rob_info_ok  (rob_info_ok),
    .rob_reserve  (rob_reserve),
    .rob_beats    (rob_beats),
    .rob_queue    (rob_queue),
    .rob_length   (rob_length),
    .mem_rdata    (mem_rdata),
    .mem_rvalid   (mem_rvalid),
    .mem_rlast    (mem_rlast),
    .mem_rtag     (mem_rtag),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .ev_tx_packet (ev_tx_packet)
  );

  // Packets in egress order and bursts on their way through memory
  typedef struct packed {
    logic [31:0] serial;
    logic [7:0]  queue;
    logic [11:0] length;
    logic [5:0]  beats;
  } packet_t;

  typedef struct packed {
    logic [31:0] serial;
    logic [8:0]  tag;
    logic [5:0]  first;
    logic [5:0]  beats;
    logic [3:0]  bank;
    logic [31:0] start;
  } burst_t;

  packet_t expected[$];
  burst_t  pending[$];
  burst_t  issued[$];

  // Directed packet sizes and issue order, used before the random ones
  int      sizes[$];
  int      forced[$];

  // Test settings
  int  packets_total;
  int  beats_min;
  int  beats_max;
  int  window;
  bit  biased;
  int  latency_min;
  int  latency_max;
  int  return_gap_percent;
  int  ready_percent;
  int  dequeue_percent;
  int  stall_at;
  int  stall_length;
  int  reset_at;
  int  cycle_limit;
  bit  count_bubbles;
  bit  bank_returns;
  bit  internals;
  int  stop_limit;

  // Model state
  int          cycle;
  int          serial_next;
  int          packets_sent;
  bit          have_packet;
  packet_t     next_packet;
  int          parity_count;
  int          swing;
  int          burst_beat;
  bit          burst_active;
  burst_t      burst;
  int          egress_beat;
  int          beats_out;
  int          packets_out;
  int          model_free;
  logic [8:0]  model_tail;
  int          records_open;
  int          last_return_end;
  bit          tx_expected;
  bit          held_valid;
  logic [584:0] held_beat;
  int          bubbles;
  bit          egress_started;
  int          last_out_cycle;
  int          buffer_peak [2];
  bit          info_low_seen;
  bit          slots_refused;
  int          test_start;
  int          collisions;
  int          fill_peak;
  int          errors;
  int          checks;

  // Build a beat that no other packet or beat shares
  function automatic logic [511:0] beat_data(int serial, int beat);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++)
      data[lane*32 +: 32] = serial * 32'h9E3779B1 + beat * 32'h85EBCA77 + lane * 32'hC2B2AE3D;
    return data;
  endfunction

  // Size the first segment as the cover table does
  function automatic int first_segment(int beats);
    int size;
    if (beats <= 2)
      size = beats;
    else if (beats <= 4)
      size = 2;
    else if (beats <= 10)
      size = 8;
    else
      size = 16;
    return (beats < size) ? beats : size;
  endfunction

  function automatic int parity_step(burst_t entry);
    if (entry.beats[0] == 1'b0)
      return 0;
    return entry.tag[0] ? -1 : 1;
  endfunction

  function automatic logic [63:0] keep_of(packet_t packet, int beat);
    int bytes;
    if (beat != packet.beats - 1)
      return '1;
    bytes = packet.length - 64 * (packet.beats - 1);
    return (bytes == 64) ? '1 : ((64'd1 << bytes) - 64'd1);
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // Clear the models, as a core reset does to the dequeue and the memory
  task automatic clear_models();
    expected.delete();
    pending.delete();
    issued.delete();
    sizes.delete();
    forced.delete();
    have_packet     = 1'b0;
    parity_count    = 0;
    swing           = 1;
    burst_active    = 1'b0;
    egress_beat     = 0;
    model_free      = 512;
    model_tail      = 9'd0;
    records_open    = 0;
    last_return_end = 0;
    tx_expected     = 1'b0;
    held_valid      = 1'b0;
    egress_started  = 1'b0;
    last_out_cycle  = cycle;
  endtask

  // Make the next packet, its length consistent with its beats
  task automatic make_packet();
    int beats;
    if (sizes.size() != 0)
      beats = sizes.pop_front();
    else
      beats = $urandom_range(beats_max, beats_min);
    next_packet.serial = serial_next;
    next_packet.queue  = 8'($urandom);
    next_packet.beats  = 6'(beats);
    next_packet.length = 12'(64 * (beats - 1) + $urandom_range(64, 1));
    serial_next++;
    have_packet = 1'b1;
  endtask

  // Reserve slots as the dequeue does, and split the packet into bursts
  task automatic drive_dequeue();
    burst_t entry;
    int first;
    rob_reserve = 1'b0;
    rob_beats   = 'x;
    rob_queue   = 'x;
    rob_length  = 'x;
    if (packets_sent >= packets_total)
      return;
    if (!have_packet)
      make_packet();
    if ($urandom_range(99, 0) >= dequeue_percent)
      return;
    if (!rob_info_ok)
      return;
    if (rob_free < 10'(next_packet.beats)) begin
      slots_refused = 1'b1;
      return;
    end
    rob_reserve = 1'b1;
    rob_beats   = next_packet.beats;
    rob_queue   = next_packet.queue;
    rob_length  = next_packet.length;
    expected.push_back(next_packet);
    first = first_segment(int'(next_packet.beats));
    entry.serial = next_packet.serial;
    entry.tag    = rob_tail;
    entry.first  = 6'd0;
    entry.beats  = 6'(first);
    entry.start  = 0;
    pending.push_back(entry);
    if (first < next_packet.beats) begin
      entry.tag   = rob_tail + 9'(first);
      entry.first = 6'(first);
      entry.beats = next_packet.beats - 6'(first);
      pending.push_back(entry);
    end
    model_free   -= int'(next_packet.beats);
    model_tail   += 9'(next_packet.beats);
    records_open++;
    packets_sent++;
    have_packet = 1'b0;
  endtask

  // Issue one read a cycle under the parity rule
  task automatic drive_scheduler();
    int pick;
    int step;
    int latency;
    burst_t entry;
    if (pending.size() == 0)
      return;

    // Swing the imbalance between its limits when biased
    if (parity_count * swing >= 2)
      swing = -swing;
    pick = 0;

    // Follow the directed order, waiting for each slot to be reserved
    if (forced.size() != 0) begin
      pick = -1;
      for (int index = 0; index < pending.size(); index++)
        if (int'(pending[index].tag) == forced[0])
          pick = index;
      if (pick < 0)
        return;
      void'(forced.pop_front());
      window = 1;
    end

    for (int index = 1; index < window && index < pending.size(); index++) begin
      step = parity_step(pending[index]);
      if (parity_count + step > 2 || parity_count + step < -2)
        continue;
      if (biased) begin
        if (step == swing) begin
          pick = index;
          break;
        end
      end else if ($urandom_range(3, 0) == 0) begin
        pick = index;
        break;
      end
    end
    entry = pending[pick];
    pending.delete(pick);
    parity_count += parity_step(entry);
    latency = $urandom_range(latency_max, latency_min);
    if (bank_returns) begin
      entry.bank  = 4'($urandom);
      entry.start = cycle + latency;
    end else begin
      entry.start = (cycle + latency > last_return_end) ? cycle + latency : last_return_end;
      last_return_end = entry.start + int'(entry.beats);
    end
    issued.push_back(entry);
  endtask

  // Pick a ready burst among each bank's oldest, at random
  function automatic int ready_burst();
    bit seen [16];
    int ready [$];
    foreach (issued[index]) begin
      if (seen[issued[index].bank])
        continue;
      seen[issued[index].bank] = 1'b1;
      if (issued[index].start <= cycle)
        ready.push_back(index);
    end
    if (ready.size() == 0)
      return -1;
    return ready[$urandom_range(ready.size() - 1, 0)];
  endfunction

  // Return bursts in issue order, or in each bank's order with bank_returns,
  // never interleaved
  task automatic drive_memory();
    int pick;
    mem_rvalid = 1'b0;
    mem_rlast  = 1'bx;
    mem_rtag   = 'x;
    mem_rdata  = 'x;
    if (!burst_active && issued.size() != 0) begin
      if (bank_returns)
        pick = ready_burst();
      else
        pick = (issued[0].start <= cycle) ? 0 : -1;
      if (pick >= 0) begin
        burst = issued[pick];
        issued.delete(pick);
        burst_beat = 0;
        burst_active = 1'b1;
      end
    end
    if (!burst_active)
      return;
    if ($urandom_range(99, 0) < return_gap_percent)
      return;
    mem_rvalid = 1'b1;
    mem_rtag   = burst.tag;
    mem_rlast  = (burst_beat == int'(burst.beats) - 1);
    mem_rdata  = beat_data(int'(burst.serial), int'(burst.first) + burst_beat);
    burst_beat++;
    if (mem_rlast)
      burst_active = 1'b0;
  endtask

  task automatic drive_ready();
    if (stall_length != 0 && cycle - test_start >= stall_at && cycle - test_start < stall_at + stall_length)
      out_tready = 1'b0;
    else
      out_tready = ($urandom_range(99, 0) < ready_percent);
  endtask

  // Check registered outputs against the models
  task automatic check_state();
    check(rob_tail == model_tail, $sformatf("rob_tail %0d, expected %0d", rob_tail, model_tail));
    if (internals) begin
      check(rob_free == 10'(model_free), $sformatf("rob_free %0d, expected %0d", rob_free, model_free));
      if (!rob_info_ok)
        check(records_open >= 128, $sformatf("rob_info_ok low with %0d records", records_open));
      else
        check(records_open < 130, $sformatf("rob_info_ok high with %0d records", records_open));
    end
    check(ev_tx_packet == tx_expected, "ev_tx_packet does not follow the last beat");
    if (held_valid) begin
      check(out_tvalid == 1'b1, "out_tvalid fell before the beat was taken");
      check({out_tuser, out_tlast, out_tkeep, out_tdata} == held_beat, "beat changed while held");
    end
    if (!rob_info_ok)
      info_low_seen = 1'b1;
  endtask

  // Watch the write buffers and the egress reads
  task automatic watch_internals();
    // A beat to buffer with no entry free or written this cycle is lost
    if (dut.u_half_even.buffer_push && dut.u_half_even.buffer_load == 4'd0)
      fail("even write buffer overflows");
    if (dut.u_half_odd.buffer_push && dut.u_half_odd.buffer_load == 4'd0)
      fail("odd write buffer overflows");
    if ($countones(dut.u_half_even.buffer_valid) > buffer_peak[0])
      buffer_peak[0] = $countones(dut.u_half_even.buffer_valid);
    if ($countones(dut.u_half_odd.buffer_valid) > buffer_peak[1])
      buffer_peak[1] = $countones(dut.u_half_odd.buffer_valid);
    if (dut.u_half_even.read && dut.u_half_even.beat_valid)
      collisions++;
    if (dut.u_half_odd.read && dut.u_half_odd.beat_valid)
      collisions++;
    if (dut.issue)
      model_free++;
    if (dut.packet_done)
      records_open--;
  endtask

  // Compare a beat taken at the next edge with the expected one
  task automatic check_egress();
    packet_t packet;
    tx_expected = 1'b0;
    held_valid  = out_tvalid && !out_tready;
    held_beat   = {out_tuser, out_tlast, out_tkeep, out_tdata};
    if (count_bubbles && egress_started && !out_tvalid && out_tready && expected.size() != 0)
      bubbles++;
    if (!(out_tvalid && out_tready))
      return;
    egress_started = 1'b1;
    last_out_cycle = cycle;
    if (expected.size() == 0) begin
      fail("beat with no packet expected");
      return;
    end
    packet = expected[0];
    check(out_tdata == beat_data(int'(packet.serial), egress_beat),
          $sformatf("data of packet %0d beat %0d", packet.serial, egress_beat));
    check(out_tkeep == keep_of(packet, egress_beat),
          $sformatf("tkeep %h of packet %0d beat %0d", out_tkeep, packet.serial, egress_beat));
    check(out_tlast == (egress_beat == int'(packet.beats) - 1),
          $sformatf("tlast of packet %0d beat %0d", packet.serial, egress_beat));
    check(out_tuser == packet.queue, $sformatf("tuser of packet %0d", packet.serial));
    beats_out++;
    egress_beat++;
    if (out_tlast) begin
      tx_expected = 1'b1;
      packets_out++;
    end
    if (egress_beat == int'(packet.beats)) begin
      void'(expected.pop_front());
      egress_beat = 0;
    end
  endtask

  // Hold reset for a few cycles, checking the outputs it clears
  task automatic apply_reset(int cycles);
    rst         = 1'b1;
    rob_reserve = 1'b0;
    mem_rvalid  = 1'b0;
    out_tready  = 1'b0;
    clear_models();
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      check(out_tvalid == 1'b0, "out_tvalid high in reset");
      check(ev_tx_packet == 1'b0, "ev_tx_packet high in reset");
      check(rob_free == 10'd512, "rob_free not 512 in reset");
      check(rob_tail == 9'd0, "rob_tail not 0 in reset");
      check(rob_info_ok == 1'b1, "rob_info_ok low in reset");
    end
    rst = 1'b0;
  endtask

  // Run one test until every packet has left
  task automatic run_test(string name, bit fill = 1'b0);
    int start_beats;
    int first_beat_cycle;
    test_start = cycle;
    start_beats = beats_out;
    first_beat_cycle = -1;
    packets_sent = 0;
    bubbles = 0;
    buffer_peak[0] = 0;
    buffer_peak[1] = 0;
    info_low_seen = 1'b0;
    slots_refused = 1'b0;
    collisions = 0;
    $display("test %s: %0d packets of %0d to %0d beats", name, packets_total, beats_min, beats_max);
    apply_reset(3);
    if (fill) begin
      for (int slot = 0; slot < 72; slot++)
        sizes.push_back(1);
      sizes.push_back(2);
      for (int slot = 0; slot < 64; slot++)
        forced.push_back(slot);
      forced = {forced, 65, 67, 64, 66, 68, 70, 72, 69, 71};
    end
    forever begin
      check_state();
      if (internals)
        watch_internals();
      drive_ready();
      check_egress();
      if (first_beat_cycle < 0 && egress_started)
        first_beat_cycle = cycle;
      drive_dequeue();
      drive_scheduler();
      drive_memory();
      if (reset_at != 0 && cycle - test_start == reset_at) begin
        $display("test %s: core reset at cycle %0d, %0d packets out", name, cycle - test_start, packets_out);
        reset_at = 0;
        apply_reset(4);
        check_state();
        drive_ready();
        check_egress();
        drive_dequeue();
        check(rob_reserve == 1'b1, "no reservation in the first cycle after reset");
        drive_scheduler();
        drive_memory();
      end
      if (packets_sent >= packets_total && expected.size() == 0 && issued.size() == 0 && !burst_active)
        break;
      if (stop_limit != 0 && expected.size() != 0 && pending.size() == 0 && issued.size() == 0 && !burst_active
          && cycle - last_out_cycle > stop_limit) begin
        fail($sformatf("test %s: egress stopped for good, %0d of %0d packets out, no beat for %0d cycles with every beat returned",
                       name, packets_sent - expected.size(), packets_sent, stop_limit));
        break;
      end
      if (cycle - test_start > cycle_limit) begin
        fail($sformatf("test %s timed out with %0d packets still expected", name, expected.size()));
        break;
      end
      @(negedge clk);
      cycle++;
    end

    // Let the last reads settle, then check that every slot is free again
    out_tready = 1'b1;
    rob_reserve = 1'b0;
    mem_rvalid = 1'b0;
    repeat (4) begin
      @(negedge clk);
      cycle++;
      check_state();
      if (internals)
        watch_internals();
      check_egress();
    end
    check(rob_free == 10'd512, $sformatf("rob_free %0d after the test", rob_free));
    check(out_tvalid == 1'b0, "beat left over after the test");
    if (internals)
      check(dut.u_half_even.buffer_valid == 4'd0 && dut.u_half_odd.buffer_valid == 4'd0, "write buffer left full");
    if (count_bubbles)
      check(bubbles == 0, $sformatf("%0d egress bubbles with out_tready high", bubbles));
    if (internals)
      $display("test %s: %0d beats in %0d cycles from the first beat, %0d collisions, write buffer peak %0d even %0d odd",
               name, beats_out - start_beats, cycle - first_beat_cycle, collisions, buffer_peak[0], buffer_peak[1]);
    else
      $display("test %s: %0d beats in %0d cycles from the first beat", name, beats_out - start_beats, cycle - first_beat_cycle);
  endtask

  // Return one-beat packets just in time for their egress turns, with the
  // wanted slot of one half arriving a cycle behind a higher slot of that half
  task automatic run_turn(string name, int parity, int distance, int slack);
    localparam int SLOTS = 40;
    localparam int BACKLOG = 16;
    localparam int BACKLOG_AT = 60;
    localparam int RELEASE = 100;
    // A slot read in cycle t leaves on egress from cycle t + 2, through the
    // SRAM read register and the output register.
    localparam int READ_TO_OUT = 2;

    int wanted;
    int higher;
    int order[$];
    int serial_of[SLOTS];
    int turn[SLOTS];
    int returned[SLOTS];
    int return_slot[int];
    int stream_start;
    int margin;
    int margin_min;
    int slot;
    int now;
    int start_beats;

    wanted = 24 + parity;
    higher = wanted + distance;
    $display("test %s: slot %0d behind slot %0d, %0d cycles of slack", name, wanted, higher, slack);
    test_start = cycle;
    start_beats = beats_out;
    packets_sent = 0;
    packets_total = SLOTS;
    apply_reset(3);
    for (int index = 0; index < SLOTS; index++)
      sizes.push_back(1);

    // Order the returns: backlog, the higher slot ahead of the wanted one, the rest
    for (int index = BACKLOG; index < SLOTS; index++)
      if (index != higher)
        order.push_back(index);
    for (int index = 0; index < order.size(); index++)
      if (order[index] == wanted) begin
        order.insert(index, higher);
        break;
      end

    // Time the stream so that the wanted slot reaches its half slack cycles
    // before the last cycle that the rule allows
    for (int index = 0; index < SLOTS; index++)
      turn[index] = RELEASE + index - READ_TO_OUT;
    foreach (order[index])
      if (order[index] == wanted)
        stream_start = turn[wanted] - 1 - slack - 1 - index;
    for (int index = 0; index < BACKLOG; index++)
      returned[index] = BACKLOG_AT + index;
    foreach (order[index])
      returned[order[index]] = stream_start + index;

    // Check the schedule against the rule before running it
    margin_min = SLOTS;
    for (int index = 0; index < SLOTS; index++) begin
      margin = turn[index] - 1 - (returned[index] + 1);
      check(margin >= 0, $sformatf("slot %0d scheduled %0d cycles late", index, -margin));
      if (index >= BACKLOG && margin < margin_min)
        margin_min = margin;
      return_slot[returned[index]] = index;
    end
    check(margin_min == 0 || slack != 0, "no slot scheduled on its deadline");

    forever begin
      now = cycle - test_start;
      check_state();
      watch_internals();
      out_tready = (now >= RELEASE);

      // Expect an unbroken stream from the release
      if (now >= RELEASE && now < RELEASE + SLOTS) begin
        slot = now - RELEASE;
        check(out_tvalid, $sformatf("slot %0d missed its egress turn with %0d cycles of margin",
                                    slot, turn[slot] - 2 - returned[slot]));
      end
      check_egress();

      // Reserve one slot a cycle
      drive_dequeue();
      if (rob_reserve)
        serial_of[pending[$].tag] = int'(pending[$].serial);
      pending.delete();

      // See each returned beat reach its half a cycle after the port
      if (return_slot.exists(now - 1)) begin
        slot = return_slot[now - 1];
        if (slot % 2 == 0)
          check(dut.u_half_even.beat_valid && dut.u_half_even.beat_address == 8'(slot / 2),
                $sformatf("slot %0d not at the even half", slot));
        else
          check(dut.u_half_odd.beat_valid && dut.u_half_odd.beat_address == 8'(slot / 2),
                $sformatf("slot %0d not at the odd half", slot));
      end

      // Return this cycle's beat
      mem_rvalid = 1'b0;
      mem_rlast  = 1'bx;
      mem_rtag   = 'x;
      mem_rdata  = 'x;
      if (return_slot.exists(now)) begin
        slot = return_slot[now];
        mem_rvalid = 1'b1;
        mem_rlast  = 1'b1;
        mem_rtag   = 9'(slot);
        mem_rdata  = beat_data(serial_of[slot], 0);
      end

      if (now > RELEASE && packets_sent >= packets_total && expected.size() == 0)
        break;
      if (now > RELEASE + 4 * SLOTS) begin
        fail($sformatf("test %s timed out with %0d packets still expected", name, expected.size()));
        break;
      end
      @(negedge clk);
      cycle++;
    end

    // Check that every slot is free again
    mem_rvalid = 1'b0;
    repeat (4) begin
      @(negedge clk);
      cycle++;
      check_state();
      watch_internals();
      check_egress();
    end
    check(rob_free == 10'd512, $sformatf("rob_free %0d after the test", rob_free));
    check(out_tvalid == 1'b0, "beat left over after the test");
    check(dut.u_half_even.buffer_valid == 4'd0 && dut.u_half_odd.buffer_valid == 4'd0, "write buffer left full");
    $display("test %s: %0d beats, %0d cycles of least margin after the backlog", name, beats_out - start_beats, margin_min);
  endtask

  // Return one-beat packets as a controller with a queue per bank may: a run
  // of one slot parity, then the other parity while egress reads both halves
  // in turn, then the rest. Slot s is on bank s mod 4, and every bank returns
  // its slots in command order.
  task automatic run_parity_run(string name, int first);
    localparam int SLOTS = 120;
    localparam int RUN_END = 50;
    localparam int RETURN_AT = 140;
    localparam int STOP = 2000;

    int order[$];
    int serial_of[SLOTS];
    int bank_last[4];
    int start_beats;
    int first_out;
    int gap;
    int gap_most;
    int now;
    int slot;

    $display("test %s: slots of parity %0d up to %0d, then the other parity, with egress running", name, first, RUN_END);
    test_start = cycle;
    start_beats = beats_out;
    packets_sent = 0;
    packets_total = SLOTS;
    apply_reset(3);
    for (int index = 0; index < SLOTS; index++)
      sizes.push_back(1);

    // Order the returns and check each bank's order
    for (int index = first; index < RUN_END; index += 2)
      order.push_back(index);
    for (int index = 1 - first; index < SLOTS; index += 2)
      order.push_back(index);
    for (int index = RUN_END + first; index < SLOTS; index += 2)
      order.push_back(index);
    check(order.size() == SLOTS, $sformatf("%0d slots in the return order", order.size()));
    foreach (bank_last[bank])
      bank_last[bank] = -1;
    foreach (order[index]) begin
      check(order[index] > bank_last[order[index] % 4], $sformatf("slot %0d returned out of its bank's order", order[index]));
      bank_last[order[index] % 4] = order[index];
    end

    first_out = -1;
    gap = 0;
    gap_most = 0;
    forever begin
      now = cycle - test_start;
      check_state();
      out_tready = 1'b1;
      check_egress();
      if (beats_out > start_beats) begin
        if (first_out < 0)
          first_out = now;
        gap = (cycle == last_out_cycle) ? 0 : gap + 1;
        gap_most = (gap > gap_most) ? gap : gap_most;
      end

      // Reserve one slot a cycle
      drive_dequeue();
      if (rob_reserve)
        serial_of[pending[$].tag] = int'(pending[$].serial);
      pending.delete();

      // Return one beat a cycle
      mem_rvalid = 1'b0;
      mem_rlast  = 1'bx;
      mem_rtag   = 'x;
      mem_rdata  = 'x;
      if (now >= RETURN_AT && now < RETURN_AT + SLOTS) begin
        slot = order[now - RETURN_AT];
        mem_rvalid = 1'b1;
        mem_rlast  = 1'b1;
        mem_rtag   = 9'(slot);
        mem_rdata  = beat_data(serial_of[slot], 0);
      end

      if (now > RETURN_AT && expected.size() == 0)
        break;
      if (now >= RETURN_AT + SLOTS && cycle - last_out_cycle > STOP) begin
        fail($sformatf("test %s: egress stopped for good, %0d of %0d packets out, no beat for %0d cycles with every beat returned",
                       name, SLOTS - expected.size(), SLOTS, STOP));
        break;
      end
      @(negedge clk);
      cycle++;
    end

    // Check that every slot is free again
    mem_rvalid = 1'b0;
    repeat (4) begin
      @(negedge clk);
      cycle++;
      check_state();
      check_egress();
    end
    check(rob_free == 10'd512, $sformatf("rob_free %0d after the test", rob_free));
    check(out_tvalid == 1'b0, "beat left over after the test");
    $display("test %s: %0d of %0d beats out, egress from cycle %0d to %0d after the first return, longest gap %0d cycles",
             name, beats_out - start_beats, SLOTS, first_out - RETURN_AT, last_out_cycle - test_start - RETURN_AT, gap_most);
  endtask

  // Defaults for a test: full rate, in order
  task automatic set_defaults();
    beats_min = 1;
    beats_max = 1;
    window = 1;
    biased = 1'b0;
    latency_min = 30;
    latency_max = 30;
    return_gap_percent = 0;
    ready_percent = 100;
    dequeue_percent = 100;
    stall_at = 0;
    stall_length = 0;
    reset_at = 0;
    cycle_limit = 40000;
    count_bubbles = 1'b0;
    bank_returns = 1'b0;
    internals = 1'b1;
    stop_limit = 0;
  endtask

  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      return 1'b1;
    return chosen == name;
  endfunction

  // Run a test that is left out of the full run, by name
  function automatic bit named(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      return 1'b0;
    return chosen == name;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    scan_en = 1'b0;
    rst = 1'b1;
    out_tready = 1'b0;
    cycle = 0;
    serial_next = 1;
    errors = 0;
    checks = 0;
    beats_out = 0;
    packets_out = 0;
    clear_models();

    // Full rate with one-beat packets, then with an even and an odd
    // egress lag, so returns meet egress reads in both parity phases
    for (int lag = 0; lag < 8; lag++) begin
      if (!selected("full_rate"))
        break;
      set_defaults();
      packets_total = 1500;
      count_bubbles = 1'b1;
      if (lag != 0) begin
        stall_at = 200;
        stall_length = lag;
      end
      run_test($sformatf("full_rate_lag%0d", lag));
    end

    // Full rate with mixed lengths in dequeue order
    if (selected("full_rate_mixed")) begin
      set_defaults();
      packets_total = 400;
      beats_max = 32;
      count_bubbles = 1'b1;
      stall_at = 300;
      stall_length = 2;
      run_test("full_rate_mixed");
    end

    // Bursts of mixed lengths out of order, with gaps and back-pressure
    if (selected("out_of_order")) begin
      set_defaults();
      packets_total = 600;
      beats_max = 32;
      window = 16;
      latency_min = 24;
      latency_max = 40;
      return_gap_percent = 10;
      ready_percent = 80;
      run_test("out_of_order");
    end

    // Parity imbalance held at the limit, egress at full rate behind a backlog
    if (selected("buffer_bound")) begin
      set_defaults();
      packets_total = 2000;
      beats_max = 3;
      window = 16;
      biased = 1'b1;
      stall_at = 100;
      stall_length = 40;
      run_test("buffer_bound_short");
      set_defaults();
      packets_total = 600;
      beats_max = 32;
      window = 16;
      biased = 1'b1;
      stall_at = 100;
      stall_length = 41;
      run_test("buffer_bound_mixed");

      // Worst case within plus or minus 2: two odd one-beat bursts, four
      // even ones, then a two-beat burst from an even slot, returned while
      // egress reads a backlog at full rate. Both egress phases are run.
      fill_peak = 0;
      for (int phase = 0; phase < 2; phase++) begin
        set_defaults();
        packets_total = 200;
        stall_length = 60 + phase;
        run_test($sformatf("buffer_fill_phase%0d", phase), 1'b1);
        fill_peak = (buffer_peak[0] > fill_peak) ? buffer_peak[0] : fill_peak;
        fill_peak = (buffer_peak[1] > fill_peak) ? buffer_peak[1] : fill_peak;
      end
      check(fill_peak == 3, $sformatf("directed write buffer peak %0d, expected 3", fill_peak));
    end

    // Wanted slot one cycle behind a higher slot of its half, in both halves
    if (selected("half_turn")) begin
      for (int parity = 0; parity < 2; parity++)
        for (int distance = 2; distance <= 6; distance += 2)
          for (int slack = 0; slack < 3; slack++) begin
            string half;
            half = (parity == 0) ? "even" : "odd";
            set_defaults();
            run_turn($sformatf("half_turn_%s_distance%0d_slack%0d", half, distance, slack), parity, distance, slack);
          end
    end

    // Long back-pressure that fills every slot, then every record
    if (selected("back_pressure")) begin
      set_defaults();
      packets_total = 300;
      beats_min = 4;
      beats_max = 32;
      window = 16;
      stall_at = 50;
      stall_length = 3000;
      run_test("back_pressure_slots");
      check(slots_refused, "no reservation waited for slots");
      set_defaults();
      packets_total = 400;
      stall_at = 50;
      stall_length = 1000;
      run_test("back_pressure_records");
      check(info_low_seen, "rob_info_ok never fell");
    end

    // Slot and record wrap, many times over
    if (selected("wrap")) begin
      set_defaults();
      packets_total = 3000;
      beats_max = 5;
      window = 4;
      ready_percent = 90;
      run_test("wrap");
    end

    // Core reset in mid-traffic, then a reservation in the first cycle
    if (selected("reset")) begin
      set_defaults();
      packets_total = 400;
      beats_max = 32;
      window = 16;
      latency_min = 24;
      latency_max = 40;
      ready_percent = 70;
      reset_at = 700;
      run_test("reset");
    end

    // Returns out of command order across banks. These run only by name,
    // each as its own run.
    if (named("parity_run")) begin
      for (int first = 0; first < 2; first++) begin
        string parity;
        parity = (first == 0) ? "even" : "odd";
        set_defaults();
        internals = 1'b0;
        run_parity_run({"parity_run_", parity, "_first"}, first);
      end
    end

    // Packets of 1 to 8 beats, bursts returned in each bank's order but in
    // random order across banks, at latencies of 1 to 100 cycles
    if (named("bank_order")) begin
      set_defaults();
      internals = 1'b0;
      bank_returns = 1'b1;
      packets_total = 3000;
      beats_max = 8;
      window = 8;
      latency_min = 1;
      latency_max = 100;
      stop_limit = 2000;
      cycle_limit = 100000;
      run_test("bank_order");
    end

    // Wait a cycle, so that the simulator shows the final counts
    @(negedge clk);
    $display("%0d checks, %0d errors, %0d packets and %0d beats out", checks, errors, packets_out, beats_out);
    if (errors != 0 || checks == 0)
      $fatal(1, "bm_reorder_tb FAIL");
    $display("bm_reorder_tb PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $fatal(1, "bm_reorder_tb FAIL: watchdog");
  end

endmodule
