// Back end: writes, dequeue, reads and egress

module bm_backend #(
  parameter int BANK_WINDOW = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [3:0]   cfg_credits,

  // Write jobs
  input  logic         job_push,
  input  logic         job_drop,
  input  logic [5:0]   job_beats,
  input  logic [1:0]   job_pool_a,
  input  logic [17:0]  job_seg_a,
  input  logic         job_two,
  input  logic [1:0]   job_pool_b,
  input  logic [17:0]  job_seg_b,
  input  logic [7:0]   job_tag,
  output logic         job_space_ok,
  input  logic [7:0]   tag_next,

  // Staging
  output logic         stage_pop,
  input  logic         stage_pop_valid,
  input  logic [511:0] stage_pop_data,
  input  logic [7:0]   stage_avail,

  // Memory channel
  output logic         mem_wr_valid,
  output logic [3:0]   mem_wr_bank,
  output logic [13:0]  mem_wr_addr,
  output logic [3:0]   mem_wr_beats,
  output logic [511:0] mem_wdata,
  output logic         mem_wvalid,
  output logic         mem_wlast,
  output logic         mem_rd_valid,
  output logic [3:0]   mem_rd_bank,
  output logic [13:0]  mem_rd_addr,
  output logic [3:0]   mem_rd_beats,
  output logic [8:0]   mem_rd_tag,
  input  logic [15:0]  mem_credit,
  input  logic [511:0] mem_rdata,
  input  logic         mem_rvalid,
  input  logic         mem_rlast,
  input  logic [8:0]   mem_rtag,

  // Dequeue port
  input  logic [63:0]  deq_data,
  input  logic         deq_valid,
  output logic         deq_ready,

  // Headroom and segment returns
  output logic         credit_valid,
  output logic [7:0]   credit_queue,
  output logic [5:0]   credit_units,
  output logic         free_valid,
  output logic [1:0]   free_pool,
  output logic [17:0]  free_segment,
  input  logic         free_ready,

  // Egress stream
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic [7:0]   out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         ev_tx_packet
);

  logic [15:0] claim_hot;
  logic        claim_grant;
  logic [15:0] read_bank;
  logic [15:0] read_ok_fresh;
  logic [15:0] read_ok_repeat;
  logic [7:0]  written_tag;

  logic [8:0]  rob_tail;
  logic [9:0]  rob_free;
  logic        rob_info_ok;
  logic        rob_reserve;
  logic [5:0]  rob_beats;
  logic [7:0]  rob_queue;
  logic [11:0] rob_length;

  logic        cmd_push;
  logic [32:0] cmd_data;
  logic        fifo_valid;
  logic [32:0] fifo_cmd;
  logic        fifo_pop;

  // Drive the write data from the staging output register
  // Each beat reaches that register a fixed three cycles after its pop, so
  // the write lane times mem_wvalid to it and stage_pop_valid is not needed.
  assign mem_wdata = stage_pop_data;

  // The write lane takes the second segment's presence and pool from the
  // beats and the first pool, and counts its tags in job order, so job_two
  // and job_pool_b are left unread.
  bm_write_lane u_write_lane (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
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

  bm_bank_credit u_bank_credit (
    .clk            (clk),
    .rst            (rst),
    .cfg_credits    (cfg_credits),
    .mem_credit     (mem_credit),
    .claim_hot      (claim_hot),
    .claim_grant    (claim_grant),
    .read_bank      (read_bank),
    .read_ok_fresh  (read_ok_fresh),
    .read_ok_repeat (read_ok_repeat)
  );

  bm_dequeue u_dequeue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .deq_data      (deq_data),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .written_tag   (written_tag),
    .tag_next      (tag_next),
    .owner_write   (job_push && !job_drop),
    .owner_tag     (job_tag),
    .owner_segment (job_seg_a),
    .rob_tail      (rob_tail),
    .rob_free      (rob_free),
    .rob_info_ok   (rob_info_ok),
    .rob_reserve   (rob_reserve),
    .rob_beats     (rob_beats),
    .rob_queue     (rob_queue),
    .rob_length    (rob_length),
    .credit_valid  (credit_valid),
    .credit_queue  (credit_queue),
    .credit_units  (credit_units),
    .cmd_push      (cmd_push),
    .cmd_data      (cmd_data)
  );

  bm_read_fifo u_read_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (cmd_push),
    .push_cmd   (cmd_data),
    .head_valid (fifo_valid),
    .head_cmd   (fifo_cmd),
    .pop        (fifo_pop)
  );

  bm_bank_scheduler #(
    .BANK_WINDOW (BANK_WINDOW)
  ) u_bank_scheduler (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_cmd       (fifo_cmd),
    .fifo_pop       (fifo_pop),
    .read_ok_fresh  (read_ok_fresh),
    .read_ok_repeat (read_ok_repeat),
    .read_bank      (read_bank),
    .free_valid     (free_valid),
    .free_pool      (free_pool),
    .free_segment   (free_segment),
    .free_ready     (free_ready),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_bank    (mem_rd_bank),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_beats   (mem_rd_beats),
    .mem_rd_tag     (mem_rd_tag)
  );

  bm_reorder u_reorder (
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

endmodule
