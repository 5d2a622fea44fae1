// Ingress unit test

module bm_ingress_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         core_ready = 1'b0;
  logic [15:0]  cfg_timeout = 16'd256;
  logic [511:0] in_tdata = '0;
  logic [63:0]  in_tkeep = '1;
  logic         in_tlast = 1'b0;
  logic [19:0]  in_tuser = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic         stage_almost_full = 1'b0;
  logic         admit_hold = 1'b0;
  logic         stage_push;
  logic [511:0] stage_push_data;
  logic         pkt_valid;
  logic [7:0]   pkt_queue;
  logic [11:0]  pkt_length;
  logic         ev_rx_packet;
  logic         ev_drop_length;
  logic         ev_length_error;

  bm_ingress dut (.*);

  always #0.588 clk = !clk;

  // Expected traffic
  logic [511:0] expect_push [$];
  logic [19:0]  expect_packet [$];
  int           expect_packet_cycle [$];
  int           expect_rx = 0;
  int           expect_drop_length = 0;
  int           expect_length_error = 0;

  // Seen traffic
  int cycle = 0;
  int seen_rx = 0;
  int seen_drop_length = 0;
  int seen_length_error = 0;
  int errors = 0;
  int pushes = 0;
  int last_beat_cycle = 0;
  int first_pad_cycle = -1;
  logic reset_before = 1'b1;
  logic ready_before = 1'b0;
  logic full_before = 1'b0;
  logic blocked_before = 1'b0;

  // Set while the driver offers the first beat of a packet
  logic         driving_first = 1'b0;
  logic [19:0]  driving_user = '0;

  // Check every cycle at the edge that ends it
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      expect_push.delete();
      expect_packet.delete();
      expect_packet_cycle.delete();
      if (in_tready && reset_before) begin
        $display("  cycle %0d: in_tready high during reset", cycle);
        errors++;
      end
    end else begin
      if (in_tvalid && in_tready) begin
        last_beat_cycle = cycle;
        if (driving_first && (driving_user[11:0] >= 12'd64 && driving_user[11:0] <= 12'd2048)) begin
          expect_packet.push_back(driving_user);
          expect_packet_cycle.push_back(cycle + 1);
        end
      end
      if (blocked_before && in_tready) begin
        $display("  cycle %0d: in_tready high one cycle after a hold", cycle);
        errors++;
      end
      if (stage_push) begin
        pushes++;
        if (stage_push_data == '0) begin
          if (first_pad_cycle < 0) first_pad_cycle = cycle;
          if (ready_before || full_before) begin
            $display("  cycle %0d: pad beat pushed while in_tready %0d, almost full %0d", cycle, ready_before, full_before);
            errors++;
          end
        end
        if (expect_push.size() == 0) begin
          $display("  cycle %0d: unexpected push", cycle);
          errors++;
        end else begin
          if (stage_push_data != expect_push[0]) begin
            $display("  cycle %0d: push %h, want %h", cycle, stage_push_data[31:0], expect_push[0][31:0]);
            errors++;
          end
          void'(expect_push.pop_front());
        end
      end
      if (pkt_valid) begin
        if (expect_packet.size() == 0) begin
          $display("  cycle %0d: unexpected pkt_valid", cycle);
          errors++;
        end else begin
          if ({pkt_queue, pkt_length} != expect_packet[0] || cycle != expect_packet_cycle[0]) begin
            $display("  cycle %0d: pkt_valid %h/%0d, want %h/%0d in cycle %0d", cycle, pkt_queue, pkt_length,
                     expect_packet[0][19:12], expect_packet[0][11:0], expect_packet_cycle[0]);
            errors++;
          end
          void'(expect_packet.pop_front());
          void'(expect_packet_cycle.pop_front());
        end
      end
      seen_rx           += int'(ev_rx_packet);
      seen_drop_length  += int'(ev_drop_length);
      seen_length_error += int'(ev_length_error);
    end
    reset_before   = rst;
    ready_before   = in_tready;
    full_before    = stage_almost_full;
    blocked_before = stage_almost_full || admit_hold || !core_ready;
  end

  // Offer one beat and wait until it is taken
  task automatic send_beat(input logic [511:0] data, input logic last, input logic [19:0] user,
                           input logic first);
    in_tvalid     <= 1'b1;
    in_tdata      <= data;
    in_tlast      <= last;
    in_tuser      <= user;
    driving_first <= first;
    driving_user  <= user;
    while (!in_tready) @(negedge clk);
    @(negedge clk);
    in_tvalid     <= 1'b0;
    driving_first <= 1'b0;
  endtask

  function automatic logic [511:0] beat_data(input int packet, input int index);
    return {16{packet[15:0], index[15:0]}};
  endfunction

  int packet_id = 0;

  // Send a packet of sent beats with tlast on beat last_at (0: none), then account for it.
  // A partial packet is expected whole, because the caller sends its tail later.
  task automatic send_packet(input int queue, input int length, input int sent, input int last_at,
                             input int gap, input bit timed_out, input bit partial = 1'b0);
    int beats;
    logic [19:0] user;
    packet_id++;
    beats = (length + 63) / 64;
    user  = {8'(queue), 12'(length)};
    expect_rx++;
    if (length < 64 || length > 2048) begin
      expect_drop_length++;
    end else begin
      int kept;
      kept = sent < beats && !partial ? sent : beats;
      if (last_at != 0 && last_at < kept) kept = last_at;
      for (int i = 1; i <= kept; i++) expect_push.push_back(beat_data(packet_id, i));
      for (int i = kept + 1; i <= beats; i++) expect_push.push_back('0);
      if ((last_at != beats && !partial) || timed_out) expect_length_error++;
    end
    for (int i = 1; i <= sent; i++) begin
      send_beat(beat_data(packet_id, i), i == last_at, i == 1 ? user : 20'($urandom), i == 1);
      if (i == last_at) break;
      repeat (gap == 0 ? 0 : $urandom_range(gap)) @(negedge clk);
    end
  endtask

  task automatic settle();
    repeat (100) @(negedge clk);
  endtask

  task automatic check_counts(input string name);
    settle();
    if (expect_push.size() != 0 || expect_packet.size() != 0) begin
      $display("  %s: %0d pushes and %0d packets missing", name, expect_push.size(), expect_packet.size());
      errors++;
      expect_push.delete();
      expect_packet.delete();
      expect_packet_cycle.delete();
    end
    if (seen_rx != expect_rx || seen_drop_length != expect_drop_length || seen_length_error != expect_length_error) begin
      $display("  %s: events rx %0d drop %0d error %0d, want %0d %0d %0d", name, seen_rx, seen_drop_length,
               seen_length_error, expect_rx, expect_drop_length, expect_length_error);
      errors++;
    end
    $display("ingress: %s done, %0d errors so far", name, errors);
  endtask

  // Hold back-pressure at random while traffic runs
  bit noisy = 1'b0;

  always @(negedge clk) begin
    if (noisy) begin
      stage_almost_full <= $urandom_range(9) == 0;
      admit_hold        <= $urandom_range(9) == 0;
      core_ready        <= $urandom_range(19) != 0;
    end
  end

  initial begin
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);
    core_ready <= 1'b1;
    repeat (3) @(negedge clk);

    $display("ingress: good packets");
    begin
      int lengths [10] = '{64, 65, 127, 128, 129, 1000, 1024, 1025, 2047, 2048};
      foreach (lengths[i]) begin
        int beats;
        beats = (lengths[i] + 63) / 64;
        send_packet(i, lengths[i], beats, beats, 0, 0);
      end
      for (int i = 0; i < 20; i++) begin
        int length;
        int beats;
        length = $urandom_range(2048, 64);
        beats  = (length + 63) / 64;
        send_packet($urandom_range(255), length, beats, beats, 3, 0);
      end
    end
    check_counts("good packets");

    $display("ingress: early tlast");
    send_packet(1, 1000, 16, 5, 0, 0);
    send_packet(2, 130, 3, 1, 0, 0);
    send_packet(3, 64, 1, 1, 0, 0);
    check_counts("early tlast");

    $display("ingress: late tlast");
    send_packet(4, 200, 7, 7, 0, 0);
    send_packet(5, 64, 3, 3, 0, 0);
    send_packet(6, 2048, 40, 40, 0, 0);
    send_packet(7, 300, 5, 5, 0, 0);
    check_counts("late tlast");

    $display("ingress: timeout");
    cfg_timeout <= 16'd20;
    send_packet(8, 1024, 5, 0, 0, 1);
    first_pad_cycle = -1;
    begin
      int stall_start;
      stall_start = last_beat_cycle;
      repeat (60) @(negedge clk);
      if (first_pad_cycle != stall_start + 20 + 2) begin
        $display("  first pad in cycle %0d, want %0d", first_pad_cycle, stall_start + 22);
        errors++;
      end
    end
    // The rest of the stalled packet is discarded up to its tlast
    for (int i = 6; i <= 16; i++) send_beat(beat_data(packet_id, i), i == 16, 20'($urandom), 0);
    send_packet(9, 256, 4, 4, 0, 0);
    // Every beat restarts the count, so gaps just under the timeout are kept
    send_packet(17, 640, 1, 0, 0, 0, 1);
    for (int i = 2; i <= 10; i++) begin
      repeat (19) @(negedge clk);
      send_beat(beat_data(packet_id, i), i == 10, 20'($urandom), 0);
    end
    check_counts("timeout");

    $display("ingress: no timeout while in_tready is low or the timeout is off");
    send_packet(10, 640, 3, 0, 0, 0, 1);
    admit_hold <= 1'b1;
    repeat (100) @(negedge clk);
    admit_hold <= 1'b0;
    for (int i = 4; i <= 10; i++) send_beat(beat_data(packet_id, i), i == 10, 20'($urandom), 0);
    cfg_timeout <= 16'd0;
    send_packet(11, 640, 3, 0, 0, 0, 1);
    repeat (400) @(negedge clk);
    for (int i = 4; i <= 10; i++) send_beat(beat_data(packet_id, i), i == 10, 20'($urandom), 0);
    cfg_timeout <= 16'd256;
    check_counts("held stall");

    $display("ingress: bad lengths");
    send_packet(12, 0, 1, 1, 0, 0);
    send_packet(13, 63, 2, 2, 0, 0);
    send_packet(14, 2049, 33, 33, 0, 0);
    send_packet(15, 4095, 3, 3, 0, 0);
    send_packet(16, 64, 1, 1, 0, 0);
    check_counts("bad lengths");

    $display("ingress: back-pressure");
    noisy = 1'b1;
    for (int i = 0; i < 60; i++) begin
      int length;
      int beats;
      int kind;
      length = $urandom_range(2048, 64);
      beats  = (length + 63) / 64;
      kind   = $urandom_range(3);
      if (kind == 0 && beats > 1) begin
        send_packet($urandom_range(255), length, beats, $urandom_range(beats - 1, 1), 2, 0);
      end else if (kind == 1) begin
        send_packet($urandom_range(255), length, beats + 2, beats + 2, 2, 0);
      end else if (kind == 2) begin
        send_packet($urandom_range(255), 3000, 4, 4, 2, 0);
      end else begin
        send_packet($urandom_range(255), length, beats, beats, 2, 0);
      end
    end
    noisy = 1'b0;
    stage_almost_full <= 1'b0;
    admit_hold        <= 1'b0;
    core_ready        <= 1'b1;
    check_counts("back-pressure");

    $display("ingress: reset in mid-packet, then a packet as soon as in_tready rises");
    // The source is reset with the slice, so it drops the packet it was sending
    fork
      send_packet(18, 2048, 32, 32, 0, 0);
      repeat (10) @(negedge clk);
    join_any
    disable fork;
    rst       <= 1'b1;
    in_tvalid <= 1'b0;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    repeat (5) @(negedge clk);
    expect_push.delete();
    expect_packet.delete();
    expect_packet_cycle.delete();
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    seen_rx = 0;
    seen_drop_length = 0;
    seen_length_error = 0;
    expect_rx = 0;
    expect_drop_length = 0;
    expect_length_error = 0;
    send_packet(19, 200, 4, 4, 0, 0);
    check_counts("reset");

    $display("ingress: %0d pushes checked", pushes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("ingress mismatch");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
