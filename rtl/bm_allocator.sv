// Segment allocator

module bm_allocator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        init_done,

  // Admission
  output logic [3:0]  pool_free_one,
  output logic [3:0]  pool_free_two,
  input  logic        reserve_valid,
  input  logic [1:0]  reserve_pool_a,
  input  logic        reserve_two,
  input  logic [1:0]  reserve_pool_b,

  // Allocation
  input  logic        alloc_valid,
  input  logic [1:0]  alloc_pool,
  output logic        alloc_done,
  output logic [17:0] alloc_segment,

  // Frees
  input  logic        free_valid,
  input  logic [1:0]  free_pool,
  input  logic [17:0] free_segment,
  output logic        free_ready,
  output logic        ev_free_clear
);

  // Register the allocation request
  logic       request_valid;
  logic [1:0] request_pool;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_pool <= alloc_pool;
  end

  // Take frees into a two-entry buffer, with the segment index of their pool
  logic [5:0] arriving_index;

  always_comb begin
    case (free_pool)
      2'd0:    arriving_index = {free_segment[3:0], free_segment[5:4]};
      2'd1:    arriving_index = {1'b0, free_segment[3:1], free_segment[5:4]};
      2'd2:    arriving_index = {3'b0, free_segment[3], free_segment[5:4]};
      default: arriving_index = {4'b0, free_segment[5:4]};
    endcase
  end

  logic [1:0]       buffer_count;
  logic [1:0][1:0]  buffer_pool;
  logic [1:0][11:0] buffer_block;
  logic [1:0][5:0]  buffer_index;
  logic             free_taken;
  logic [1:0]       buffer_count_next;

  assign buffer_count_next = buffer_count + 2'(free_valid) - 2'(free_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      free_ready   <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      free_ready   <= init_done && buffer_count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (free_taken) begin
      buffer_pool[0]  <= buffer_pool[1];
      buffer_block[0] <= buffer_block[1];
      buffer_index[0] <= buffer_index[1];
    end
    if (free_valid) begin
      buffer_pool[buffer_count - 2'(free_taken)]  <= free_pool;
      buffer_block[buffer_count - 2'(free_taken)] <= free_segment[17:6];
      buffer_index[buffer_count - 2'(free_taken)] <= arriving_index;
    end
  end

  // Route the head free at F1
  logic       head_valid;
  logic [1:0] head_pool;
  logic [11:0] head_block;
  logic [5:0] head_index;
  logic [3:0] pool_hit;
  logic [3:0] pool_wait;
  logic [3:0] pool_clear;
  logic [3:0][2:0] park_clear;
  logic       slot_hit;
  logic       slot_wait;
  logic       engine_accept;

  assign head_valid = buffer_count != 2'd0;
  assign head_pool  = buffer_pool[0];
  assign head_block = buffer_block[0];
  assign head_index = buffer_index[0];
  assign slot_hit   = |pool_hit;
  assign slot_wait  = |pool_wait;
  assign free_taken = head_valid && (slot_hit ? !slot_wait : engine_accept);

  // Pools
  logic [3:0]       pool_alloc;
  logic [3:0][5:0]  pool_offset;
  logic [3:0][11:0] pool_block;
  logic [3:0]       need_pop;
  logic [3:0]       need_search;
  logic [3:0]       slots_active;
  logic [3:0][7:0]  unreserved;
  logic [3:0]       claim_fetch;
  logic [3:0]       claim_free;
  logic [11:0]      claim_block;
  logic [3:0]       early_valid;
  logic [3:0]       load_valid;
  logic [63:0]      load_bitmap;
  logic [3:0]       add_valid;
  logic [6:0]       add_count;
  logic [3:0]       retire_valid;
  logic [3:0][11:0] retire_block;
  logic [3:0]       retire_issue;

  // Pool 3 changes block with every segment when its listed blocks hold one
  // free segment, so it keeps a third block ready from its list
  for (genvar pool = 0; pool < 4; pool++) begin : g_pool
    localparam int WIDTH       = (pool == 0) ? 64 : (pool == 1) ? 32 : (pool == 2) ? 8 : 4;
    localparam int INDEX_WIDTH = (pool == 0) ? 6 : (pool == 1) ? 5 : (pool == 2) ? 3 : 2;
    localparam int SLOTS       = (pool == 3) ? 3 : 2;

    logic [1:0] reserve_count;

    assign reserve_count    = 2'(reserve_pool_a == 2'(pool)) + 2'(reserve_two && reserve_pool_b == 2'(pool));
    assign pool_alloc[pool] = request_valid && request_pool == 2'(pool);

    bm_alloc_pool #(
      .WIDTH       (WIDTH),
      .INDEX_WIDTH (INDEX_WIDTH),
      .SLOTS       (SLOTS)
    ) u_pool (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .reserve_valid (reserve_valid),
      .reserve_count (reserve_count),
      .alloc         (pool_alloc[pool]),
      .alloc_offset  (pool_offset[pool]),
      .alloc_block   (pool_block[pool]),
      .pool_free_one (pool_free_one[pool]),
      .pool_free_two (pool_free_two[pool]),
      .free_valid    (head_valid && head_pool == 2'(pool)),
      .free_block    (head_block),
      .free_index    (head_index[INDEX_WIDTH-1:0]),
      .free_hit      (pool_hit[pool]),
      .free_wait     (pool_wait[pool]),
      .free_clear    (pool_clear[pool]),
      .park_clear    (park_clear[pool]),
      .need_pop      (need_pop[pool]),
      .need_search   (need_search[pool]),
      .slots_active  (slots_active[pool]),
      .unreserved    (unreserved[pool]),
      .claim_fetch   (claim_fetch[pool]),
      .claim_free    (claim_free[pool]),
      .claim_block   (claim_block),
      .early_valid   (early_valid[pool]),
      .load_valid    (load_valid[pool]),
      .load_bitmap   (load_bitmap[WIDTH-1:0]),
      .add_valid     (add_valid[pool]),
      .add_count     (add_count),
      .retire_valid  (retire_valid[pool]),
      .retire_block  (retire_block[pool]),
      .retire_issue  (retire_issue[pool])
    );
  end

  // Register the allocated segment

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_done <= 1'b0;
    end else begin
      alloc_done <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      alloc_segment <= {pool_block[request_pool], pool_offset[request_pool]};
    end
  end

  // Free engine and bitmap macros
  logic             fetch_valid;
  logic [11:0]      fetch_block;
  logic [1:0]       fetch_pool;
  logic             fetch_issue;
  logic [11:0]      check_block;
  logic             check_busy;
  logic             move_valid;
  logic [1:0]       move_macro;
  logic [7:0]       move_word;
  logic [3:0][1:0]  move_kind;
  logic [3:0][1:0]  move_pool;
  logic             move_done;
  logic [2:0]       clear_count;
  logic [3:0]       bitmap_ce;
  logic [3:0]       bitmap_we;
  logic [3:0][7:0]  bitmap_addr;
  logic [255:0]     bitmap_wdata;
  logic [3:0][255:0] bitmap_rdata;

  bm_free_engine u_free_engine (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .free_waiting  (head_valid),
    .free_valid    (head_valid && !slot_hit),
    .free_block    (head_block),
    .free_index    (head_index),
    .free_pool     (head_pool),
    .free_accept   (engine_accept),
    .retire_valid  (retire_valid),
    .retire_block  (retire_block),
    .retire_issue  (retire_issue),
    .fetch_valid   (fetch_valid),
    .fetch_block   (fetch_block),
    .fetch_pool    (fetch_pool),
    .fetch_issue   (fetch_issue),
    .early_valid   (early_valid),
    .load_valid    (load_valid),
    .load_bitmap   (load_bitmap),
    .add_valid     (add_valid),
    .add_count     (add_count),
    .check_block   (check_block),
    .check_busy    (check_busy),
    .move_valid    (move_valid),
    .move_macro    (move_macro),
    .move_word     (move_word),
    .move_kind     (move_kind),
    .move_pool     (move_pool),
    .move_done     (move_done),
    .clear_count   (clear_count),
    .bitmap_ce     (bitmap_ce),
    .bitmap_we     (bitmap_we),
    .bitmap_addr   (bitmap_addr),
    .bitmap_wdata  (bitmap_wdata),
    .bitmap_rdata  (bitmap_rdata)
  );

  bm_sram_bitmap u_bitmap0 (
    .clk   (clk),
    .ce    (bitmap_ce[0]),
    .we    (bitmap_we[0]),
    .addr  (bitmap_addr[0]),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata[0])
  );

  bm_sram_bitmap u_bitmap1 (
    .clk   (clk),
    .ce    (bitmap_ce[1]),
    .we    (bitmap_we[1]),
    .addr  (bitmap_addr[1]),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata[1])
  );

  bm_sram_bitmap u_bitmap2 (
    .clk   (clk),
    .ce    (bitmap_ce[2]),
    .we    (bitmap_we[2]),
    .addr  (bitmap_addr[2]),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata[2])
  );

  bm_sram_bitmap u_bitmap3 (
    .clk   (clk),
    .ce    (bitmap_ce[3]),
    .we    (bitmap_we[3]),
    .addr  (bitmap_addr[3]),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata[3])
  );

  // Block engine, block state and descriptor macros
  logic             sweep_done;
  logic             state_ce;
  logic             state_we;
  logic [6:0]       state_addr;
  logic [63:0]      state_wdata;
  logic [63:0]      state_rdata;
  logic [1:0]       desc_ce;
  logic [1:0]       desc_we;
  logic [1:0][10:0] desc_addr;
  logic [38:0]      desc_wdata;
  logic [1:0][38:0] desc_rdata;

  bm_block_lists u_block_lists (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep_done  (sweep_done),
    .need_pop    (need_pop),
    .need_search (need_search),
    .unreserved  (unreserved),
    .claim_fetch (claim_fetch),
    .claim_free  (claim_free),
    .claim_block (claim_block),
    .fetch_valid (fetch_valid),
    .fetch_block (fetch_block),
    .fetch_pool  (fetch_pool),
    .fetch_issue (fetch_issue),
    .check_block (check_block),
    .check_busy  (check_busy),
    .move_valid  (move_valid),
    .move_macro  (move_macro),
    .move_word   (move_word),
    .move_kind   (move_kind),
    .move_pool   (move_pool),
    .move_done   (move_done),
    .state_ce    (state_ce),
    .state_we    (state_we),
    .state_addr  (state_addr),
    .state_wdata (state_wdata),
    .state_rdata (state_rdata),
    .desc_ce     (desc_ce),
    .desc_we     (desc_we),
    .desc_addr   (desc_addr),
    .desc_wdata  (desc_wdata),
    .desc_rdata  (desc_rdata)
  );

  bm_sram_block_state u_block_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  bm_sram_block_desc u_block_desc0 (
    .clk   (clk),
    .ce    (desc_ce[0]),
    .we    (desc_we[0]),
    .addr  (desc_addr[0]),
    .wdata (desc_wdata),
    .rdata (desc_rdata[0])
  );

  bm_sram_block_desc u_block_desc1 (
    .clk   (clk),
    .ce    (desc_ce[1]),
    .we    (desc_we[1]),
    .addr  (desc_addr[1]),
    .wdata (desc_wdata),
    .rdata (desc_rdata[1])
  );

  // Open once the sweep is done and every slot holds a block
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else if (sweep_done && &slots_active) begin
      init_done <= 1'b1;
    end
  end

  // Report frees of clear bits one a cycle
  logic [4:0] slot_clear;
  logic [7:0] clear_pending;
  logic [7:0] clear_total;

  assign clear_total = clear_pending + 8'(slot_clear) + 8'(clear_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_clear    <= '0;
      clear_pending <= '0;
      ev_free_clear <= 1'b0;
    end else begin
      slot_clear    <= 5'(|pool_clear) + 5'(park_clear[0]) + 5'(park_clear[1]) + 5'(park_clear[2]) + 5'(park_clear[3]);
      clear_pending <= clear_total - 8'(clear_total != '0);
      ev_free_clear <= clear_total != '0;
    end
  end

endmodule
