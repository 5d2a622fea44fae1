// Write lane unit test

module bm_write_lane_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // Staging, write lane and bank credits
  logic         stage_push;
  logic [511:0] stage_push_data;
  logic         stage_almost_full;
  logic         stage_pop;
  logic         stage_pop_valid;
  logic [511:0] stage_pop_data;
  logic [7:0]   stage_avail;

  logic         job_push;
  logic         job_drop;
  logic [5:0]   job_beats;
  logic [1:0]   job_pool_a;
  logic [17:0]  job_seg_a;
  logic [17:0]  job_seg_b;
  logic         job_space_ok;

  logic [15:0]  claim_hot;
  logic         claim_grant;
  logic [15:0]  read_ok_fresh;
  logic [15:0]  read_ok_repeat;
  logic [3:0]   cfg_credits;
  logic [15:0]  mem_credit;

  logic         mem_wr_valid;
  logic [3:0]   mem_wr_bank;
  logic [13:0]  mem_wr_addr;
  logic [3:0]   mem_wr_beats;
  logic [511:0] mem_wdata;
  logic         mem_wvalid;
  logic         mem_wlast;
  logic [7:0]   written_tag;

  bm_staging u_staging (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .push        (stage_push),
    .push_data   (stage_push_data),
    .almost_full (stage_almost_full),
    .pop         (stage_pop),
    .pop_valid   (stage_pop_valid),
    .pop_data    (stage_pop_data),
    .avail       (stage_avail)
  );

  bm_write_lane dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .job_push        (job_push),
    .job_drop        (job_drop),
    .job_beats       (job_beats),
    .job_pool_a      (job_pool_a),
    .job_seg_a       (job_seg_a),
    .job_seg_b       (job_seg_b),
    .job_space_ok    (job_space_ok),
    .stage_pop       (stage_pop),
    .stage_avail     (stage_avail),
    .claim_hot       (claim_hot),
    .claim_grant     (claim_grant),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_bank     (mem_wr_bank),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_beats    (mem_wr_beats),
    .mem_wvalid      (mem_wvalid),
    .mem_wlast       (mem_wlast),
    .written_tag     (written_tag)
  );

  // Write data comes from the staging output register, as in the back end
  assign mem_wdata = stage_pop_data;

  bm_bank_credit u_credit (
    .clk            (clk),
    .rst            (rst),
    .cfg_credits    (cfg_credits),
    .mem_credit     (mem_credit),
    .claim_hot      (claim_hot),
    .claim_grant    (claim_grant),
    .read_bank      (16'd0),
    .read_ok_fresh  (read_ok_fresh),
    .read_ok_repeat (read_ok_repeat)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Segment mapping as the interface gives it
  function automatic logic [3:0] bank_of(logic [17:0] segment);
    return segment[7:4] ^ segment[11:8];
  endfunction

  function automatic logic [13:0] address_of(logic [17:0] segment);
    return {segment[17:8], segment[3:0]};
  endfunction

  function automatic logic [511:0] beat_data(int packet, int beat);
    return {16{packet[15:0], beat[15:0]}};
  endfunction

  // Source of beats and jobs
  typedef struct {
    int          packet;
    int          first_beat;
    logic        drop;
    int          beats;
    logic [1:0]  pool_a;
    logic [17:0] seg_a;
    logic [17:0] seg_b;
  } job_t;

  logic [511:0] beat_queue [$];
  job_t         job_queue [$];
  int           beats_queued = 0;
  int           beats_pushed = 0;
  int           packets = 0;
  bit           source_hold = 1'b0;
  int           source_gap = 1;

  typedef struct {
    logic [3:0]  bank;
    logic [13:0] addr;
    logic [3:0]  beats;
    int          packet;
    int          first;
  } command_t;

  command_t     expect_commands [$];
  int           admitted = 0;

  task automatic add_packet(input logic drop, input int beats, input logic [1:0] pool_a,
                            input logic [17:0] seg_a, input logic [17:0] seg_b);
    job_t job;
    int units;
    int beats_a;
    command_t command;

    job.packet = packets;
    job.first_beat = beats_queued;
    job.drop = drop;
    job.beats = beats;
    job.pool_a = pool_a;
    job.seg_a = seg_a;
    job.seg_b = seg_b;
    job_queue.push_back(job);
    for (int beat = 0; beat < beats; beat++)
      beat_queue.push_back(beat_data(packets, beat));
    beats_queued += beats;

    units = pool_a == 0 ? 1 : pool_a == 1 ? 2 : pool_a == 2 ? 8 : 16;
    beats_a = beats < units ? beats : units;
    if (!drop) begin
      command.bank = bank_of(seg_a);
      command.addr = address_of(seg_a);
      command.beats = 4'(beats_a - 1);
      command.packet = packets;
      command.first = 0;
      expect_commands.push_back(command);
      if (beats > beats_a) begin
        command.bank = bank_of(seg_b);
        command.addr = address_of(seg_b);
        command.beats = 4'(beats - beats_a - 1);
        command.first = beats_a;
        expect_commands.push_back(command);
      end
      admitted++;
    end
    packets++;
  endtask

  // Push one beat and at most one job each cycle
  always @(posedge clk) begin
    stage_push <= 1'b0;
    job_push <= 1'b0;
    if (!rst && !source_hold) begin
      if (beat_queue.size() != 0 && !stage_almost_full && cycle % source_gap == 0) begin
        stage_push <= 1'b1;
        stage_push_data <= beat_queue.pop_front();
        beats_pushed <= beats_pushed + 1;
      end
      if (job_queue.size() != 0 && job_queue[0].first_beat < beats_pushed && job_space_ok) begin
        job_t job;
        job = job_queue.pop_front();
        job_push <= 1'b1;
        job_drop <= job.drop;
        job_beats <= 6'(job.beats);
        job_pool_a <= job.pool_a;
        job_seg_a <= job.seg_a;
        job_seg_b <= job.seg_b;
      end
    end
  end

  // Memory model: one command at a time per bank, credit back on completion
  int          bank_busy [16];
  int          bank_queue [16][$];
  int          outstanding [16];
  bit [15:0]   bank_frozen = '0;

  always @(posedge clk) begin
    logic [15:0] credit;

    credit = '0;
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_busy[bank] > 0) begin
        bank_busy[bank]--;
        if (bank_busy[bank] == 0)
          credit[bank] = 1'b1;
      end else if (bank_queue[bank].size() != 0 && !bank_frozen[bank]) begin
        bank_busy[bank] = bank_queue[bank].pop_front();
      end
    end
    mem_credit <= credit;
  end

  // Check commands, credits and data
  int       data_pending = 0;
  int       data_packet [$];
  int       data_beat [$];
  bit       data_last [$];
  int       commands_seen = 0;
  int       first_command_cycle = -1;
  int       last_command_cycle = -1;
  int       beats_sent = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (mem_credit[bank])
          outstanding[bank]--;
      end

      // Data beats of earlier commands, one per cycle without gaps
      if (data_pending > 0) begin
        if (!mem_wvalid) begin
          $error("cycle %0d: gap in write data", cycle);
          errors++;
        end else begin
          int packet;
          int beat;
          bit last;
          packet = data_packet.pop_front();
          beat = data_beat.pop_front();
          last = data_last.pop_front();
          if (mem_wdata !== beat_data(packet, beat) || mem_wlast !== last) begin
            $error("cycle %0d: packet %0d beat %0d data or last wrong", cycle, packet, beat);
            errors++;
          end
          beats_sent++;
        end
        data_pending--;
      end else if (mem_wvalid) begin
        $error("cycle %0d: write data without a command", cycle);
        errors++;
      end

      if (mem_wr_valid) begin
        command_t command;
        if (data_pending != 0) begin
          $error("cycle %0d: write command before the last beat of the one before", cycle);
          errors++;
        end
        if (expect_commands.size() == 0) begin
          $error("cycle %0d: unexpected write command", cycle);
          errors++;
        end else begin
          command = expect_commands.pop_front();
          if (mem_wr_bank !== command.bank || mem_wr_addr !== command.addr
              || mem_wr_beats !== command.beats) begin
            $error("cycle %0d: packet %0d command bank %0d addr %h beats %0d, expected %0d %h %0d",
                   cycle, command.packet, mem_wr_bank, mem_wr_addr, mem_wr_beats,
                   command.bank, command.addr, command.beats);
            errors++;
          end
          for (int beat = 0; beat <= int'(command.beats); beat++) begin
            data_packet.push_back(command.packet);
            data_beat.push_back(command.first + beat);
            data_last.push_back(beat == int'(command.beats));
          end
          data_pending += int'(command.beats) + 1;
        end
        outstanding[mem_wr_bank]++;
        if (outstanding[mem_wr_bank] > int'(cfg_credits)) begin
          $error("cycle %0d: bank %0d has %0d commands against %0d credits",
                 cycle, mem_wr_bank, outstanding[mem_wr_bank], cfg_credits);
          errors++;
        end
        bank_queue[mem_wr_bank].push_back(mem_wr_beats < 4'd2 ? 2 : int'(mem_wr_beats) + 1);
        commands_seen++;
        if (first_command_cycle < 0)
          first_command_cycle = cycle;
        last_command_cycle = cycle;
      end
    end
  end

  // Check that mem_wlast stays low between beats, in reset too
  // The check starts at the second edge, once reset has acted. The write
  // data flags are held at their reset values for the whole reset, and the
  // first cycle after it still shows them.
  int reset_edges = 0;
  int idle_checked = 0;

  always @(posedge clk) begin
    if (rst)
      reset_edges <= reset_edges + 1;
    if (reset_edges != 0) begin
      idle_checked++;
      if (mem_wlast && !mem_wvalid) begin
        $error("cycle %0d: mem_wlast high without a data beat%s", cycle, rst ? " during reset" : "");
        errors++;
      end
    end
  end

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expect_commands.size() != 0 || data_pending != 0 || beat_queue.size() != 0
            || job_queue.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("timed out with %0d commands and %0d beats outstanding",
             expect_commands.size(), data_pending);
      errors++;
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic check_written(input int expected);
    if (int'(written_tag) != expected % 256) begin
      $error("written tag %0d, expected %0d", written_tag, expected % 256);
      errors++;
    end
  endtask

  initial begin
    int span;
    logic [17:0] segment;

    @(negedge clk);

    cfg_credits <= 4'd4;
    stage_push = 1'b0;
    job_push = 1'b0;
    mem_credit = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    $display("write lane: back-to-back 64-byte jobs");
    first_command_cycle = -1;
    for (int index = 0; index < 64; index++)
      add_packet(1'b0, 1, 2'd0, {12'd7, 2'(index), 4'(index / 4)}, 18'd0);
    wait_idle(400);
    span = last_command_cycle - first_command_cycle;
    $display("  64 commands over %0d cycles", span + 1);
    if (span != 63) begin
      $error("64-byte writes are not back to back: %0d cycles for 64", span + 1);
      errors++;
    end
    check_written(admitted);

    $display("write lane: dropped job between admitted ones");
    add_packet(1'b0, 3, 2'd1, 18'h01230, 18'h00451);
    add_packet(1'b1, 5, 2'd2, 18'h0, 18'h0);
    add_packet(1'b1, 32, 2'd3, 18'h0, 18'h0);
    add_packet(1'b0, 10, 2'd2, 18'h02240, 18'h03310);
    wait_idle(400);
    check_written(admitted);

    $display("write lane: packet sizes from 1 to 32 beats");
    for (int beats = 1; beats <= 32; beats++) begin
      logic [1:0] pool;
      pool = beats <= 1 ? 2'd0 : beats <= 4 ? 2'd1 : beats <= 10 ? 2'd2 : 2'd3;
      add_packet(1'b0, beats, pool, 18'(beats * 4099), 18'(beats * 1031));
    end
    wait_idle(2000);
    check_written(admitted);

    $display("write lane: beats arriving every fifth cycle");
    source_gap = 5;
    for (int beats = 1; beats <= 20; beats += 3) begin
      add_packet(1'b0, beats, beats <= 4 ? 2'd1 : 2'd3, 18'(beats * 577), 18'(beats * 91));
      add_packet(1'b1, beats, 2'd0, 18'd0, 18'd0);
      add_packet(1'b0, 1, 2'd0, 18'(beats * 33), 18'd0);
      add_packet(1'b0, 2, 2'd1, 18'(beats * 35), 18'd0);
    end
    wait_idle(2000);
    source_gap = 1;
    check_written(admitted);

    $display("write lane: lone beat, then idle");
    add_packet(1'b0, 1, 2'd0, 18'h3ff05, 18'd0);
    begin
      int waited;
      waited = 0;
      while (expect_commands.size() != 0 && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      $display("  command after %0d cycles", waited);
      if (waited >= 40) begin
        $error("lone beat was never written");
        errors++;
      end
    end
    wait_idle(100);
    check_written(admitted);

    $display("write lane: credits exhausted on one bank");
    @(negedge clk);
    cfg_credits <= 4'd2;
    bank_frozen[5] = 1'b1;
    for (int index = 0; index < 4; index++) begin
      segment = {6'd0, 4'(index), 4'd5 ^ 4'(index), 4'd0};
      add_packet(1'b0, 1, 2'd0, segment, 18'd0);
    end
    repeat (60) @(posedge clk);
    $display("  %0d of 4 writes to bank 5 issued while its credits are held", 4 - expect_commands.size());
    if (expect_commands.size() != 2) begin
      $error("expected 2 writes held back, found %0d", expect_commands.size());
      errors++;
    end
    source_gap = 12;
    add_packet(1'b0, 4, 2'd1, 18'h00c40, 18'h00d80);
    while (job_queue.size() != 0)
      @(posedge clk);
    bank_frozen[5] = 1'b0;
    wait_idle(400);
    source_gap = 1;
    check_written(admitted);

    $display("write lane: written tag wraps");
    @(negedge clk);
    cfg_credits <= 4'd4;
    for (int index = 0; index < 200; index++)
      add_packet(index % 7 == 3, 1 + index % 3, 2'd1, 18'(index * 64 + 16), 18'(index * 64 + 32));
    wait_idle(3000);
    check_written(admitted);
    $display("  %0d admitted packets, written tag %0d", admitted, written_tag);
    $display("write lane: mem_wlast checked against mem_wvalid in %0d cycles from reset on", idle_checked);

    if (errors != 0)
      $fatal(1, "bm_write_lane_tb: FAIL with %0d errors", errors);
    $display("bm_write_lane_tb: PASS (%0d commands, %0d beats)", commands_seen, beats_sent);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "bm_write_lane_tb: FAIL, watchdog");
  end

endmodule
