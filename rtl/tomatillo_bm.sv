// Tomatillo-BM packet buffer manager slice

module tomatillo_bm (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Ingress stream
  input  logic [511:0] in_tdata,
  input  logic [63:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [19:0]  in_tuser,
  input  logic         in_tvalid,
  output logic         in_tready,

  // Egress stream
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic [7:0]   out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  // Dequeue requests
  input  logic [63:0]  deq_data,
  input  logic         deq_valid,
  output logic         deq_ready,

  // Descriptors
  output logic [63:0]  desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,

  // Memory commands
  output logic         mem_wr_valid,
  output logic [3:0]   mem_wr_bank,
  output logic [13:0]  mem_wr_addr,
  output logic [3:0]   mem_wr_beats,
  output logic         mem_rd_valid,
  output logic [3:0]   mem_rd_bank,
  output logic [13:0]  mem_rd_addr,
  output logic [3:0]   mem_rd_beats,
  output logic [8:0]   mem_rd_tag,
  input  logic [15:0]  mem_credit,

  // Memory data
  output logic [511:0] mem_wdata,
  output logic         mem_wvalid,
  output logic         mem_wlast,
  input  logic [511:0] mem_rdata,
  input  logic         mem_rvalid,
  input  logic         mem_rlast,
  input  logic [8:0]   mem_rtag,

  // AHB-Lite configuration
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst;
  logic fabric_rst;

  bm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  bm_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .rst       (fabric_rst)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'h00;

  // Configuration and status
  logic        core_ready;
  logic        alloc_init_done;
  logic [15:0] cfg_timeout;
  logic [3:0]  cfg_credits;
  logic        limit_delta_valid;
  logic [7:0]  limit_delta_queue;
  logic [20:0] limit_delta;
  logic        limit_delta_ready;

  // Event pulses for the counters
  logic ev_rx_packet;
  logic ev_admitted;
  logic ev_drop_length;
  logic ev_drop_queue;
  logic ev_drop_buffer;
  logic ev_length_error;
  logic ev_free_clear;
  logic ev_tx_packet;

  // Ingress to staging and admission
  logic         stage_push;
  logic [511:0] stage_push_data;
  logic         stage_almost_full;
  logic         admit_hold;
  logic         pkt_valid;
  logic [7:0]   pkt_queue;
  logic [11:0]  pkt_length;

  // Staging to write lane
  logic         stage_pop;
  logic         stage_pop_valid;
  logic [511:0] stage_pop_data;
  logic [7:0]   stage_avail;

  // Admission and allocator
  logic [3:0]  pool_free_one;
  logic [3:0]  pool_free_two;
  logic        reserve_valid;
  logic [1:0]  reserve_pool_a;
  logic        reserve_two;
  logic [1:0]  reserve_pool_b;
  logic        adm_valid;
  logic        adm_admit;
  logic [7:0]  adm_queue;
  logic [11:0] adm_length;
  logic [5:0]  adm_beats;
  logic [1:0]  adm_pool_a;
  logic        adm_two;
  logic [1:0]  adm_pool_b;
  logic        alloc_valid;
  logic [1:0]  alloc_pool;
  logic        alloc_done;
  logic [17:0] alloc_segment;

  // Write jobs
  logic        job_push;
  logic        job_drop;
  logic [5:0]  job_beats;
  logic [1:0]  job_pool_a;
  logic [17:0] job_seg_a;
  logic        job_two;
  logic [1:0]  job_pool_b;
  logic [17:0] job_seg_b;
  logic [7:0]  job_tag;
  logic        job_space_ok;
  logic [7:0]  tag_next;

  // Returns from the dequeue side
  logic        credit_valid;
  logic [7:0]  credit_queue;
  logic [5:0]  credit_units;
  logic        free_valid;
  logic [1:0]  free_pool;
  logic [17:0] free_segment;
  logic        free_ready;

  // AHB-Lite crossing
  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic        xfer_error;
  logic [31:0] xfer_rdata;

  bm_ingress u_ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .core_ready        (core_ready),
    .cfg_timeout       (cfg_timeout),
    .in_tdata          (in_tdata),
    .in_tkeep          (in_tkeep),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .stage_almost_full (stage_almost_full),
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

  bm_staging u_staging (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .push        (stage_push),
    .push_data   (stage_push_data),
    .almost_full (stage_almost_full),
    .pop         (stage_pop),
    .pop_valid   (stage_pop_valid),
    .pop_data    (stage_pop_data),
    .avail       (stage_avail)
  );

  bm_queue_acct u_queue_acct (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .pkt_valid         (pkt_valid),
    .pkt_queue         (pkt_queue),
    .pkt_length        (pkt_length),
    .pool_free_one     (pool_free_one),
    .pool_free_two     (pool_free_two),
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
    .credit_valid      (credit_valid),
    .credit_queue      (credit_queue),
    .credit_units      (credit_units),
    .limit_delta_valid (limit_delta_valid),
    .limit_delta_queue (limit_delta_queue),
    .limit_delta       (limit_delta),
    .limit_delta_ready (limit_delta_ready),
    .ev_admitted       (ev_admitted),
    .ev_drop_queue     (ev_drop_queue),
    .ev_drop_buffer    (ev_drop_buffer)
  );

  bm_allocator u_allocator (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .init_done      (alloc_init_done),
    .pool_free_one  (pool_free_one),
    .pool_free_two  (pool_free_two),
    .reserve_valid  (reserve_valid),
    .reserve_pool_a (reserve_pool_a),
    .reserve_two    (reserve_two),
    .reserve_pool_b (reserve_pool_b),
    .alloc_valid    (alloc_valid),
    .alloc_pool     (alloc_pool),
    .alloc_done     (alloc_done),
    .alloc_segment  (alloc_segment),
    .free_valid     (free_valid),
    .free_pool      (free_pool),
    .free_segment   (free_segment),
    .free_ready     (free_ready),
    .ev_free_clear  (ev_free_clear)
  );

  bm_desc_out u_desc_out (
    .clk           (core_clk),
    .rst           (core_rst),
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
    .desc_ready    (desc_ready),
    .job_push      (job_push),
    .job_drop      (job_drop),
    .job_beats     (job_beats),
    .job_pool_a    (job_pool_a),
    .job_seg_a     (job_seg_a),
    .job_two       (job_two),
    .job_pool_b    (job_pool_b),
    .job_seg_b     (job_seg_b),
    .job_tag       (job_tag),
    .job_space_ok  (job_space_ok),
    .tag_next      (tag_next),
    .admit_hold    (admit_hold)
  );

  bm_backend u_backend (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .cfg_credits     (cfg_credits),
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

  bm_ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata),
    .core_ready    (core_ready)
  );

  bm_core_regs u_core_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .xfer_req          (xfer_req),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_error        (xfer_error),
    .xfer_rdata        (xfer_rdata),
    .alloc_init_done   (alloc_init_done),
    .core_ready        (core_ready),
    .cfg_timeout       (cfg_timeout),
    .cfg_credits       (cfg_credits),
    .limit_delta_valid (limit_delta_valid),
    .limit_delta_queue (limit_delta_queue),
    .limit_delta       (limit_delta),
    .limit_delta_ready (limit_delta_ready),
    .ev_rx_packet      (ev_rx_packet),
    .ev_admitted       (ev_admitted),
    .ev_drop_length    (ev_drop_length),
    .ev_drop_queue     (ev_drop_queue),
    .ev_drop_buffer    (ev_drop_buffer),
    .ev_length_error   (ev_length_error),
    .ev_free_clear     (ev_free_clear),
    .ev_tx_packet      (ev_tx_packet)
  );

endmodule
