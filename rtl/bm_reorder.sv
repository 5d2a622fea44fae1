// Reorder buffer

module bm_reorder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Reservations from the dequeue
  output logic [8:0]   rob_tail,
  output logic [9:0]   rob_free,
  output logic         rob_info_ok,
  input  logic         rob_reserve,
  input  logic [5:0]   rob_beats,
  input  logic [7:0]   rob_queue,
  input  logic [11:0]  rob_length,

  // Read data from memory
  input  logic [511:0] mem_rdata,
  input  logic         mem_rvalid,
  input  logic         mem_rlast,
  input  logic [8:0]   mem_rtag,

  // Egress stream
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic [7:0]   out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  output logic         ev_tx_packet
);

  // Returned beats
  logic         return_valid;
  logic         return_last;
  logic [8:0]   return_tag;
  logic [511:0] return_data;
  logic         return_clk;
  logic         burst_start;
  logic [8:0]   next_slot;
  logic [8:0]   return_slot;

  // Halves
  logic         even_ready;
  logic         odd_ready;
  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic [511:0] even_wdata;
  logic [511:0] even_rdata;
  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [511:0] odd_wdata;
  logic [511:0] odd_rdata;

  // Egress reads
  logic         turn;
  logic         issue;
  logic         room;
  logic         head_valid;
  logic [7:0]   head_queue;
  logic [5:0]   head_beats;
  logic [5:0]   head_bytes;
  logic         take;
  logic         packet_valid;
  logic [7:0]   packet_queue;
  logic [5:0]   packet_bytes;
  logic [5:0]   packet_left;
  logic         packet_last;
  logic         packet_done;

  // Register returned beats at the port
  always_ff @(posedge clk) begin
    if (rst)
      return_valid <= 1'b0;
    else
      return_valid <= mem_rvalid;
  end

  bm_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (mem_rvalid | rst),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_last <= mem_rlast;
    return_tag  <= mem_rtag;
    return_data <= mem_rdata;
  end

  // Place beat k of a burst at slot tag + k
  assign return_slot = burst_start ? return_tag : next_slot;

  always_ff @(posedge clk) begin
    if (rst)
      burst_start <= 1'b1;
    else if (return_valid)
      burst_start <= return_last;
  end

  always_ff @(posedge clk) begin
    if (return_valid)
      next_slot <= return_slot + 9'd1;
  end

  // Write and read each half
  bm_reorder_half u_half_even (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (return_valid & ~return_slot[0]),
    .beat_address (return_slot[8:1]),
    .beat_data    (return_data),
    .read         (issue & ~turn),
    .ready        (even_ready),
    .sram_ce      (even_ce),
    .sram_we      (even_we),
    .sram_addr    (even_addr),
    .sram_wdata   (even_wdata)
  );

  bm_reorder_half u_half_odd (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (return_valid & return_slot[0]),
    .beat_address (return_slot[8:1]),
    .beat_data    (return_data),
    .read         (issue & turn),
    .ready        (odd_ready),
    .sram_ce      (odd_ce),
    .sram_we      (odd_we),
    .sram_addr    (odd_addr),
    .sram_wdata   (odd_wdata)
  );

  // Even slots
  bm_sram_reorder u_sram_even0 (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata[127:0]),
    .rdata (even_rdata[127:0])
  );

  bm_sram_reorder u_sram_even1 (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata[255:128]),
    .rdata (even_rdata[255:128])
  );

  bm_sram_reorder u_sram_even2 (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata[383:256]),
    .rdata (even_rdata[383:256])
  );

  bm_sram_reorder u_sram_even3 (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata[511:384]),
    .rdata (even_rdata[511:384])
  );

  // Odd slots
  bm_sram_reorder u_sram_odd0 (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata[127:0]),
    .rdata (odd_rdata[127:0])
  );

  bm_sram_reorder u_sram_odd1 (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata[255:128]),
    .rdata (odd_rdata[255:128])
  );

  bm_sram_reorder u_sram_odd2 (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata[383:256]),
    .rdata (odd_rdata[383:256])
  );

  bm_sram_reorder u_sram_odd3 (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata[511:384]),
    .rdata (odd_rdata[511:384])
  );

  // Keep packet records
  // Only the low length bits are kept, because the other bits follow from
  // the beat count.
  bm_reorder_records u_records (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reserve       (rob_reserve),
    .reserve_queue (rob_queue),
    .reserve_beats (rob_beats),
    .reserve_bytes (rob_length[5:0]),
    .info_ok       (rob_info_ok),
    .take          (take),
    .head_valid    (head_valid),
    .head_queue    (head_queue),
    .head_beats    (head_beats),
    .head_bytes    (head_bytes)
  );

  // Read the head slot once it is written
  assign issue       = (turn ? odd_ready : even_ready) & packet_valid & room;
  assign packet_last = (packet_left == 6'd0);
  assign packet_done = issue & packet_last;
  assign take        = head_valid & (~packet_valid | packet_done);

  always_ff @(posedge clk) begin
    if (rst)
      turn <= 1'b0;
    else if (issue)
      turn <= ~turn;
  end

  // Step through the current packet
  always_ff @(posedge clk) begin
    if (rst)
      packet_valid <= 1'b0;
    else if (~packet_valid | packet_done)
      packet_valid <= head_valid;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      packet_queue <= head_queue;
      packet_bytes <= head_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      packet_left <= head_beats - 6'd1;
    else if (issue)
      packet_left <= packet_left - 6'd1;
  end

  // Send the read beats out
  bm_egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read         (issue),
    .read_half    (turn),
    .read_last    (packet_last),
    .read_bytes   (packet_bytes),
    .read_queue   (packet_queue),
    .room         (room),
    .even_rdata   (even_rdata),
    .odd_rdata    (odd_rdata),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .ev_tx_packet (ev_tx_packet)
  );

  // Account for reserved slots
  // A slot is free again once egress has read it.
  always_ff @(posedge clk) begin
    if (rst) begin
      rob_tail <= 9'd0;
      rob_free <= 10'd512;
    end else begin
      if (rob_reserve)
        rob_tail <= rob_tail + {3'd0, rob_beats};
      rob_free <= rob_free - (rob_reserve ? {4'd0, rob_beats} : 10'd0) + {9'd0, issue};
    end
  end

endmodule
