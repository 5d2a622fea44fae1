// Back end test with staging, memory and traffic manager models

module bm_backend_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  int errors = 0;
  int cycle = 0;
  int credits = 4;
  int full_rate_delay = 40;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Staging and back end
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
  logic         job_two;
  logic [1:0]   job_pool_b;
  logic [17:0]  job_seg_b;
  logic [7:0]   job_tag;
  logic         job_space_ok;
  logic [7:0]   tag_next;

  logic         mem_wr_valid;
  logic [3:0]   mem_wr_bank;
  logic [13:0]  mem_wr_addr;
  logic [3:0]   mem_wr_beats;
  logic [511:0] mem_wdata;
  logic         mem_wvalid;
  logic         mem_wlast;
  logic         mem_rd_valid;
  logic [3:0]   mem_rd_bank;
  logic [13:0]  mem_rd_addr;
  logic [3:0]   mem_rd_beats;
  logic [8:0]   mem_rd_tag;
  logic [15:0]  mem_credit;
  logic [511:0] mem_rdata;
  logic         mem_rvalid;
  logic         mem_rlast;
  logic [8:0]   mem_rtag;

  logic [63:0]  deq_data;
  logic         deq_valid;
  logic         deq_ready;
  logic         credit_valid;
  logic [7:0]   credit_queue;
  logic [5:0]   credit_units;
  logic         free_valid;
  logic [1:0]   free_pool;
  logic [17:0]  free_segment;
  logic         free_ready;

  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic [7:0]   out_tuser;
  logic         out_tvalid;
  logic         out_tready;
  logic         ev_tx_packet;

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

  bm_backend dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .core_ready      (!rst),
    .cfg_credits     (4'(credits)),
    .job_push        (job_push),
    .job_drop        (job_drop),
    .job_beats       (job_beats),
    .job_pool_a      (job_pool_a),
    .job_seg_a       (job_seg_a),
    .job_two         (job_two),
    .job_pool_b      (job_pool_b),
    .job_seg_b       (job_seg_b),
    .job_tag         (job_tag),
    .job_space_ok    (job_space_ok),
    .tag_next        (tag_next),
    .stage_pop       (stage_pop),
    .stage_pop_valid (stage_pop_valid),
    .stage_pop_data  (stage_pop_data),
    .stage_avail     (stage_avail),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_bank     (mem_wr_bank),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_beats    (mem_wr_beats),
    .mem_wdata       (mem_wdata),
    .mem_wvalid      (mem_wvalid),
    .mem_wlast       (mem_wlast),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_bank     (mem_rd_bank),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rd_beats    (mem_rd_beats),
    .mem_rd_tag      (mem_rd_tag),
    .mem_credit      (mem_credit),
    .mem_rdata       (mem_rdata),
    .mem_rvalid      (mem_rvalid),
    .mem_rlast       (mem_rlast),
    .mem_rtag        (mem_rtag),
    .deq_data        (deq_data),
    .deq_valid       (deq_valid),
    .deq_ready       (deq_ready),
    .credit_valid    (credit_valid),
    .credit_queue    (credit_queue),
    .credit_units    (credit_units),
    .free_valid      (free_valid),
    .free_pool       (free_pool),
    .free_segment    (free_segment),
    .free_ready      (free_ready),
    .out_tdata       (out_tdata),
    .out_tkeep       (out_tkeep),
    .out_tlast       (out_tlast),
    .out_tuser       (out_tuser),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .ev_tx_packet    (ev_tx_packet)
  );

  function automatic logic [511:0] beat_data(int packet, int beat);
    return {16{packet[15:0], beat[15:0]}};
  endfunction

  // Segment table and pools
  int table_last [12] = '{1, 2, 3, 4, 8, 9, 10, 16, 17, 18, 24, 32};
  int table_size_a [12] = '{64, 128, 128, 128, 512, 512, 512, 1024, 1024, 1024, 1024, 1024};
  int table_size_b [12] = '{0, 0, 64, 128, 0, 64, 128, 0, 64, 128, 512, 1024};
  int table_units [12] = '{1, 2, 3, 4, 8, 9, 10, 16, 17, 18, 24, 32};

  function automatic int pool_of(int size);
    return size == 64 ? 0 : size == 128 ? 1 : size == 512 ? 2 : 3;
  endfunction

  function automatic int row_of(int beats);
    int row;
    row = 0;
    while (table_last[row] < beats)
      row++;
    return row;
  endfunction

  logic [17:0] pool_free [4][$];
  bit          segment_used [logic [17:0]];

  // Each pool gets 256 segments, taken in index order within each block
  task automatic fill_pools();
    int block;
    block = 0;
    for (int pool = 0; pool < 4; pool++) begin
      int size_units;
      int per_block;
      size_units = pool == 0 ? 1 : pool == 1 ? 2 : pool == 2 ? 8 : 16;
      per_block = 64 / size_units;
      for (int count = 0; count < 256 / per_block; count++) begin
        for (int index = 0; index < per_block; index++)
          pool_free[pool].push_back({12'(block), 2'(index % 4), 4'((index / 4) * size_units)});
        block++;
      end
    end
  endtask

  // Ingress: beats into staging, then the write job and the descriptor
  typedef struct {
    int          packet;
    int          first_beat;
    int          length;
    int          queue;
  } arrival_t;

  typedef struct {
    logic [63:0] data;
    int          ready_at;
    int          packet;
  } held_t;

  typedef struct {
    int          packet;
    int          length;
    int          queue;
    logic [17:0] seg_a;
    logic [17:0] seg_b;
    int          pool_a;
    int          pool_b;
  } packet_t;

  logic [511:0] beat_queue [$];
  arrival_t     arrivals [$];
  held_t        traffic_manager [$];
  packet_t      packets [int];
  int           beats_queued = 0;
  int           beats_pushed = 0;
  int           packet_count = 0;
  int           admitted = 0;
  int           dropped = 0;
  int           return_delay = 40;
  int           ingress_gap = 1;
  bit           shuffle = 1'b0;

  task automatic add_packet(input int length, input int queue);
    arrival_t arrival;
    int beats;
    beats = (length + 63) / 64;
    arrival.packet = packet_count;
    arrival.first_beat = beats_queued;
    arrival.length = length;
    arrival.queue = queue;
    arrivals.push_back(arrival);
    for (int beat = 0; beat < beats; beat++)
      beat_queue.push_back(beat_data(packet_count, beat));
    beats_queued += beats;
    packet_count++;
  endtask

  // Admission as the front end times it: a packet is decided only while
  // job_space_ok was high five cycles before, takes its tag at once, and
  // its job and descriptor follow three cycles later.
  typedef struct {
    bit          valid;
    bit          admit;
    int          beats;
    packet_t     packet;
    logic [7:0]  tag;
  } decision_t;

  logic [4:0]   space_history;
  decision_t    decided [2];

  always @(posedge clk) begin
    decision_t decision;
    stage_push <= 1'b0;
    job_push <= 1'b0;
    decision.valid = 1'b0;
    if (rst) begin
      tag_next <= '0;
      space_history <= '0;
      decided[0].valid <= 1'b0;
      decided[1].valid <= 1'b0;
    end else begin
      space_history <= {space_history[3:0], job_space_ok};

      if (beat_queue.size() != 0 && !stage_almost_full && cycle % ingress_gap == 0) begin
        stage_push <= 1'b1;
        stage_push_data <= beat_queue.pop_front();
        beats_pushed <= beats_pushed + 1;
      end

      // Admit when both segments are free, as the allocator would
      if (arrivals.size() != 0 && arrivals[0].first_beat < beats_pushed && space_history[4]) begin
        arrival_t arrival;
        packet_t packet;
        int row;
        bit admit;
        arrival = arrivals.pop_front();
        decision.beats = (arrival.length + 63) / 64;
        row = row_of(decision.beats);
        packet.packet = arrival.packet;
        packet.length = arrival.length;
        packet.queue = arrival.queue;
        packet.pool_a = pool_of(table_size_a[row]);
        packet.pool_b = table_size_b[row] == 0 ? -1 : pool_of(table_size_b[row]);
        admit = pool_free[packet.pool_a].size() != 0
             && (packet.pool_b < 0 || pool_free[packet.pool_b].size() > (packet.pool_b == packet.pool_a ? 1 : 0));
        packet.seg_a = '0;
        packet.seg_b = '0;
        if (admit) begin
          packet.seg_a = pool_free[packet.pool_a].pop_front();
          segment_used[packet.seg_a] = 1'b1;
          if (packet.pool_b >= 0) begin
            packet.seg_b = pool_free[packet.pool_b].pop_front();
            segment_used[packet.seg_b] = 1'b1;
          end
          tag_next <= tag_next + 8'd1;
          admitted++;
        end else begin
          dropped++;
        end
        decision.valid = 1'b1;
        decision.admit = admit;
        decision.packet = packet;
        decision.tag = tag_next;
      end
      decided[0] <= decision;
      decided[1] <= decided[0];

      // Push the job, and hand the descriptor to the traffic manager
      if (decided[1].valid) begin
        packet_t packet;
        packet = decided[1].packet;
        job_push <= 1'b1;
        job_drop <= !decided[1].admit;
        job_beats <= 6'(decided[1].beats);
        job_pool_a <= 2'(packet.pool_a);
        job_seg_a <= packet.seg_a;
        job_two <= packet.pool_b >= 0;
        job_pool_b <= 2'(packet.pool_b);
        job_seg_b <= packet.seg_b;
        job_tag <= decided[1].tag;
        if (decided[1].admit) begin
          held_t held;
          held.data = {8'(packet.queue), 12'(packet.length), packet.seg_a, packet.seg_b, decided[1].tag};
          held.ready_at = cycle + 1 + return_delay;
          held.packet = packet.packet;
          packets[packet.packet] = packet;
          traffic_manager.push_back(held);
        end
      end
    end
  end

  // The pending count must stay within the dequeue's owner table
  int most_pending = 0;

  always @(posedge clk) begin
    if (!rst) begin
      int pending;
      pending = int'(8'(tag_next - dut.written_tag));
      if (pending > most_pending)
        most_pending = pending;
      assert (pending <= 32)
      else begin
        $error("cycle %0d: %0d packets pending, more than the owner table holds", cycle, pending);
        errors++;
      end
    end
  end

  // Traffic manager: returns every descriptor once, some out of order
  int          deq_packet;
  int          expect_packets [$];

  always @(posedge clk) begin
    if (rst) begin
      deq_valid <= 1'b0;
    end else begin
      if (deq_valid && deq_ready) begin
        expect_packets.push_back(deq_packet);
        deq_valid <= 1'b0;
      end
      if (!(deq_valid && !deq_ready) && traffic_manager.size() != 0) begin
        int pick;
        pick = 0;
        if (shuffle && traffic_manager.size() > 1 && $urandom_range(3) == 0)
          pick = 1;
        if (traffic_manager[pick].ready_at <= cycle) begin
          deq_valid <= 1'b1;
          deq_data <= traffic_manager[pick].data;
          deq_packet <= traffic_manager[pick].packet;
          traffic_manager.delete(pick);
        end
      end
    end
  end

  // Memory controller model
  typedef struct {
    bit          write;
    int          bank;
    int          addr;
    int          beats;
    int          tag;
    int          order;
  } command_t;

  typedef struct {
    int          tag;
    int          beats;
    int          ready_at;
    bit          started;
    logic [511:0] data [16];
  } return_t;

  logic [511:0] memory [int];
  command_t     bank_queue [16][$];
  command_t     bank_current [16];
  int           bank_busy [16];
  int           outstanding [16];
  logic [511:0] write_data [int][$];
  int           write_target [$];
  int           write_count = 0;
  int           write_data_pending = 0;
  return_t      returns [int];
  int           return_order [$];
  int           read_sequence = 0;
  int           sending = -1;
  int           sending_beat = 0;
  int           commands_read = 0;
  int           commands_written = 0;
  bit           mem_hold = 1'b0;

  always @(posedge clk) begin
    logic [15:0] credit;
    credit = '0;
    mem_rvalid <= 1'b0;
    mem_rlast <= 1'b0;
    if (!rst) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (mem_credit[bank])
          outstanding[bank]--;
      end

      // Write data follows its command without gaps
      if (write_data_pending > 0) begin
        if (!mem_wvalid) begin
          $error("cycle %0d: gap in write data", cycle);
          errors++;
        end
        write_data[write_target[0]].push_back(mem_wdata);
        write_data_pending--;
        if (write_data_pending == 0)
          void'(write_target.pop_front());
        if (mem_wlast != (write_data_pending == 0)) begin
          $error("cycle %0d: mem_wlast wrong", cycle);
          errors++;
        end
      end else if (mem_wvalid) begin
        $error("cycle %0d: write data without a command", cycle);
        errors++;
      end

      // Take commands, the write first
      if (mem_wr_valid) begin
        command_t command;
        if (write_data_pending != 0) begin
          $error("cycle %0d: write command before the last beat of the one before", cycle);
          errors++;
        end
        command.write = 1'b1;
        command.bank = mem_wr_bank;
        command.addr = mem_wr_addr;
        command.beats = int'(mem_wr_beats) + 1;
        command.tag = 0;
        command.order = write_count;
        bank_queue[mem_wr_bank].push_back(command);
        write_target.push_back(write_count);
        write_count++;
        write_data_pending = command.beats;
        outstanding[mem_wr_bank]++;
        if (outstanding[mem_wr_bank] > credits) begin
          $error("cycle %0d: write takes bank %0d past its credits", cycle, mem_wr_bank);
          errors++;
        end
        commands_written++;
      end
      if (mem_rd_valid) begin
        command_t command;
        return_t pending_return;
        command.write = 1'b0;
        command.bank = mem_rd_bank;
        command.addr = mem_rd_addr;
        command.beats = int'(mem_rd_beats) + 1;
        command.tag = mem_rd_tag;
        command.order = read_sequence;
        bank_queue[mem_rd_bank].push_back(command);
        pending_return.tag = mem_rd_tag;
        pending_return.beats = command.beats;
        pending_return.ready_at = 0;
        pending_return.started = 1'b0;
        returns[read_sequence] = pending_return;
        return_order.push_back(read_sequence);
        read_sequence++;
        outstanding[mem_rd_bank]++;
        if (outstanding[mem_rd_bank] > credits) begin
          $error("cycle %0d: read takes bank %0d past its credits", cycle, mem_rd_bank);
          errors++;
        end
        commands_read++;
      end

      // Serve each bank in arrival order
      for (int bank = 0; bank < 16; bank++) begin
        if (bank_busy[bank] > 0) begin
          bank_busy[bank]--;
          if (bank_busy[bank] == 0) begin
            command_t done;
            done = bank_current[bank];
            if (done.write) begin
              for (int beat = 0; beat < done.beats; beat++)
                memory[bank * 65536 + done.addr + beat] = write_data[done.order][beat];
              write_data.delete(done.order);
            end
            credit[bank] = 1'b1;
          end
        end
        if (bank_busy[bank] == 0 && bank_queue[bank].size() != 0 && !mem_hold) begin
          command_t next;
          next = bank_queue[bank][0];
          // A write starts once all of its data has arrived
          if (!next.write || (write_data.exists(next.order) && write_data[next.order].size() == next.beats)) begin
            void'(bank_queue[bank].pop_front());
            bank_current[bank] = next;
            bank_busy[bank] = next.beats < 2 ? 2 : next.beats;
            if (!next.write) begin
              returns[next.order].ready_at = cycle + 24 + $urandom_range(16);
              returns[next.order].started = 1'b1;
              for (int beat = 0; beat < next.beats; beat++) begin
                if (memory.exists(bank * 65536 + next.addr + beat))
                  returns[next.order].data[beat] = memory[bank * 65536 + next.addr + beat];
                else
                  returns[next.order].data[beat] = 'x;
              end
            end
          end
        end
      end
      mem_credit <= credit;

      // Return bursts in command order, one beat per cycle
      if (sending < 0 && return_order.size() != 0) begin
        if (returns[return_order[0]].started && returns[return_order[0]].ready_at <= cycle) begin
          sending = return_order.pop_front();
          sending_beat = 0;
        end
      end
      if (sending >= 0) begin
        mem_rvalid <= 1'b1;
        mem_rdata <= returns[sending].data[sending_beat];
        mem_rtag <= 9'(returns[sending].tag);
        mem_rlast <= sending_beat == returns[sending].beats - 1;
        sending_beat++;
        if (sending_beat == returns[sending].beats) begin
          returns.delete(sending);
          sending = -1;
        end
      end
    end else begin
      mem_credit <= '0;
    end
  end

  // Frees go back to the pools once the read is issued
  int frees = 0;

  always @(posedge clk) begin
    if (!rst && free_valid) begin
      if (!free_ready) begin
        $error("cycle %0d: free while free_ready is low", cycle);
        errors++;
      end
      if (!segment_used.exists(free_segment)) begin
        $error("cycle %0d: free of segment %h that is not in use", cycle, free_segment);
        errors++;
      end else begin
        segment_used.delete(free_segment);
        pool_free[free_pool].push_back(free_segment);
      end
      frees++;
    end
  end

  bit free_stall = 1'b0;
  bit egress_stall = 1'b0;

  always @(negedge clk) begin
    free_ready <= !free_stall || $urandom_range(3) != 0;
    out_tready <= !egress_stall || $urandom_range(2) != 0;
  end

  // Check egress against ingress, in dequeue order
  int egress_packet = -1;
  int egress_beat = 0;
  int egress_beats = 0;
  int egress_packets = 0;
  int credits_seen = 0;

  always @(posedge clk) begin
    if (!rst && credit_valid)
      credits_seen++;
    if (!rst && out_tvalid && out_tready) begin
      packet_t packet;
      int beats;
      int tail_bytes;
      logic [63:0] keep;
      if (egress_packet < 0) begin
        if (expect_packets.size() == 0) begin
          $error("cycle %0d: egress beat without a dequeue", cycle);
          errors++;
        end else begin
          egress_packet = expect_packets.pop_front();
          egress_beat = 0;
        end
      end
      if (egress_packet >= 0) begin
        packet = packets[egress_packet];
        beats = (packet.length + 63) / 64;
        tail_bytes = packet.length - 64 * (beats - 1);
        keep = egress_beat == beats - 1 ? (64'd1 << tail_bytes) - 64'd1 : '1;
        if (tail_bytes == 64)
          keep = '1;
        if (out_tdata !== beat_data(egress_packet, egress_beat) || out_tuser !== 8'(packet.queue)
            || out_tkeep !== keep || out_tlast !== (egress_beat == beats - 1)) begin
          $error("cycle %0d: packet %0d beat %0d wrong on egress", cycle, egress_packet, egress_beat);
          errors++;
        end
        egress_beat++;
        egress_beats++;
        if (egress_beat == beats) begin
          packets.delete(egress_packet);
          egress_packet = -1;
          egress_packets++;
        end
      end
    end
  end

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((egress_packets < admitted || beat_queue.size() != 0 || arrivals.size() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("timed out with %0d of %0d packets out", egress_packets, admitted);
      errors++;
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    int start;
    int beats_before;
    int reads_before;

    void'($value$plusargs("credits=%d", credits));
    void'($value$plusargs("delay=%d", full_rate_delay));
    fill_pools();
    free_ready = 1'b1;
    out_tready = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    $display("back end: one 64-byte packet, then idle");
    add_packet(64, 3);
    wait_drained(400);

    $display("back end: dequeue while the packet is still arriving");
    return_delay = 0;
    ingress_gap = 6;
    add_packet(2048, 4);
    add_packet(100, 5);
    wait_drained(1000);
    ingress_gap = 1;
    return_delay = full_rate_delay;

    $display("back end: 64-byte packets at full rate, %0d credits, dequeued %0d cycles after admission",
             credits, full_rate_delay);
    for (int index = 0; index < 3000; index++)
      add_packet(64, index % 256);
    while (egress_packets < 1000)
      @(posedge clk);
    start = cycle;
    beats_before = egress_beats;
    reads_before = commands_read;
    repeat (1000) @(posedge clk);
    $display("  egress %0d beats and %0d reads in 1000 cycles",
             egress_beats - beats_before, commands_read - reads_before);
    if (egress_beats - beats_before < 990) begin
      $error("egress below one beat per cycle at 64-byte packets");
      errors++;
    end
    wait_drained(4000);

    $display("back end: memory holds every command while 64-byte packets keep arriving");
    mem_hold = 1'b1;
    for (int index = 0; index < 600; index++)
      add_packet(64, index % 256);
    repeat (800) @(posedge clk);
    $display("  %0d packets pending at most, %0d written and %0d read", most_pending, commands_written,
             commands_read);
    mem_hold = 1'b0;
    wait_drained(8000);

    $display("back end: mixed sizes, stalls and out-of-order dequeues");
    shuffle = 1'b1;
    free_stall = 1'b1;
    egress_stall = 1'b1;
    return_delay = 5;
    for (int index = 0; index < 1500; index++)
      add_packet($urandom_range(3) == 0 ? $urandom_range(2048, 64) : $urandom_range(300, 64), $urandom_range(255));
    wait_drained(60000);
    shuffle = 1'b0;
    free_stall = 1'b0;
    egress_stall = 1'b0;

    $display("  %0d packets admitted, %0d dropped for space, %0d out, %0d frees, %0d credits",
             admitted, dropped, egress_packets, frees, credits_seen);
    $display("  at most %0d packets pending at once", most_pending);
    if (frees != commands_read || credits_seen != admitted) begin
      $error("%0d frees for %0d reads, %0d credits for %0d packets", frees, commands_read, credits_seen, admitted);
      errors++;
    end

    if (errors != 0)
      $fatal(1, "bm_backend_tb: FAIL with %0d errors", errors);
    $display("bm_backend_tb: PASS (%0d packets, %0d writes, %0d reads)", egress_packets, commands_written, commands_read);
    $finish;
  end

  initial begin
    #800000;
    $fatal(1, "bm_backend_tb: FAIL, watchdog");
  end

endmodule
