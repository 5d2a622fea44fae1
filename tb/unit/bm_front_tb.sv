// Descriptor latency from the first beat

module bm_front_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic [511:0] in_tdata = '0;
  logic         in_tlast = 1'b0;
  logic [19:0]  in_tuser = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [63:0]  desc_data;
  logic         desc_valid;

  always #0.588 clk = !clk;

  // Front of the slice, wired as at the top level
  logic         stage_push;
  logic [511:0] stage_push_data;
  logic         admit_hold;
  logic         pkt_valid;
  logic [7:0]   pkt_queue;
  logic [11:0]  pkt_length;
  logic         reserve_valid;
  logic [1:0]   reserve_pool_a;
  logic         reserve_two;
  logic [1:0]   reserve_pool_b;
  logic         adm_valid;
  logic         adm_admit;
  logic [7:0]   adm_queue;
  logic [11:0]  adm_length;
  logic [5:0]   adm_beats;
  logic [1:0]   adm_pool_a;
  logic         adm_two;
  logic [1:0]   adm_pool_b;
  logic         alloc_valid;
  logic [1:0]   alloc_pool;
  logic         alloc_done = 1'b0;
  logic [17:0]  alloc_segment = '0;
  logic         job_push;
  logic         job_drop;
  logic [5:0]   job_beats;
  logic [1:0]   job_pool_a;
  logic [17:0]  job_seg_a;
  logic         job_two;
  logic [1:0]   job_pool_b;
  logic [17:0]  job_seg_b;
  logic [7:0]   job_tag;
  logic [7:0]   tag_next;
  logic         ev_rx_packet;
  logic         ev_drop_length;
  logic         ev_length_error;
  logic         ev_admitted;
  logic         ev_drop_queue;
  logic         ev_drop_buffer;
  logic         limit_delta_ready;

  bm_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .core_ready        (1'b1),
    .cfg_timeout       (16'd256),
    .in_tdata          (in_tdata),
    .in_tkeep          ('1),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .stage_almost_full (1'b0),
    .admit_hold        (admit_hold),
    .stage_push        (stage_push),
    .stage_push_data   (stage_push_data),
    .pkt_valid         (pkt_valid),
    .pkt_queue         (pkt_queue),
    .pkt_length        (pkt_length),
    .ev_rx_packet      (ev_rx_packet),
    .ev_drop_length    (ev_drop_length),
    .ev_length_error   (ev_length_error)
  );

  bm_queue_acct u_queue_acct (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pkt_valid         (pkt_valid),
    .pkt_queue         (pkt_queue),
    .pkt_length        (pkt_length),
    .pool_free_one     (4'hf),
    .pool_free_two     (4'hf),
    .reserve_valid     (reserve_valid),
    .reserve_pool_a    (reserve_pool_a),
    .reserve_two       (reserve_two),
    .reserve_pool_b    (reserve_pool_b),
    .adm_valid         (adm_valid),
    .adm_admit         (adm_admit),
    .adm_queue         (adm_queue),
    .adm_length        (adm_length),
    .adm_beats         (adm_beats),
    .adm_pool_a        (adm_pool_a),
    .adm_two           (adm_two),
    .adm_pool_b        (adm_pool_b),
    .credit_valid      (1'b0),
    .credit_queue      (8'd0),
    .credit_units      (6'd0),
    .limit_delta_valid (1'b0),
    .limit_delta_queue (8'd0),
    .limit_delta       (21'd0),
    .limit_delta_ready (limit_delta_ready),
    .ev_admitted       (ev_admitted),
    .ev_drop_queue     (ev_drop_queue),
    .ev_drop_buffer    (ev_drop_buffer)
  );

  bm_desc_out u_desc_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .adm_valid     (adm_valid),
    .adm_admit     (adm_admit),
    .adm_queue     (adm_queue),
    .adm_length    (adm_length),
    .adm_beats     (adm_beats),
    .adm_pool_a    (adm_pool_a),
    .adm_two       (adm_two),
    .adm_pool_b    (adm_pool_b),
    .alloc_valid   (alloc_valid),
    .alloc_pool    (alloc_pool),
    .alloc_done    (alloc_done),
    .alloc_segment (alloc_segment),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .job_push      (job_push),
    .job_drop      (job_drop),
    .job_beats     (job_beats),
    .job_pool_a    (job_pool_a),
    .job_seg_a     (job_seg_a),
    .job_two       (job_two),
    .job_pool_b    (job_pool_b),
    .job_seg_b     (job_seg_b),
    .job_tag       (job_tag),
    .job_space_ok  (1'b1),
    .tag_next      (tag_next),
    .admit_hold    (admit_hold)
  );

  // Allocator: segment 2 cycles after the request
  logic request_valid = 1'b0;

  always @(posedge clk) begin
    request_valid <= alloc_valid;
    alloc_done    <= request_valid;
    alloc_segment <= alloc_segment + 18'(request_valid);
  end

  int cycle = 0;
  int errors = 0;
  int first_cycle [$];
  int first_user [$];
  int worst = 0;
  int descriptors = 0;
  int idle_latency = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (desc_valid) begin
        int latency;
        descriptors++;
        if (first_cycle.size() == 0) begin
          $display("  cycle %0d: descriptor with no packet", cycle);
          errors++;
        end else begin
          latency = cycle - first_cycle.pop_front();
          if (latency > worst) worst = latency;
          if (latency > 8 || (idle_latency != 0 && latency != idle_latency)
              || desc_data[63:44] != 20'(first_user.pop_front())) begin
            $display("  cycle %0d: descriptor %h after %0d cycles", cycle, desc_data, latency);
            errors++;
          end
        end
      end
    end
  end

  // Send a packet; only valid lengths are expected to give a descriptor
  task automatic send(input int queue, input int length);
    int beats;
    beats = (length + 63) / 64;
    for (int i = 1; i <= beats; i++) begin
      @(negedge clk);
      in_tvalid <= 1'b1;
      in_tdata  <= {16{32'(i)}};
      in_tlast  <= i == beats;
      in_tuser  <= {8'(queue), 12'(length)};
      while (!in_tready) @(negedge clk);
      if (i == 1 && length >= 64 && length <= 2048) begin
        first_cycle.push_back(cycle + 1);
        first_user.push_back({8'(queue), 12'(length)});
      end
    end
    @(negedge clk);
    in_tvalid <= 1'b0;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (5) @(negedge clk);

    // An idle path gives the descriptor seven cycles after the first beat
    $display("front: one packet at a time, every size");
    idle_latency = 7;
    for (int beats = 1; beats <= 32; beats++) begin
      send(beats, beats * 64);
      repeat (12) @(negedge clk);
    end
    $display("front: worst latency %0d cycles after the first beat", worst);
    idle_latency = 0;

    $display("front: back-to-back 64-byte packets and a bad length");
    for (int i = 0; i < 40; i++) send(i, i == 20 ? 63 : 64);
    repeat (20) @(negedge clk);

    if (descriptors != 32 + 39 || first_cycle.size() != 0) begin
      $display("  %0d descriptors, %0d packets left", descriptors, first_cycle.size());
      errors++;
    end
    $display("front: worst latency %0d cycles", worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("front mismatch");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
