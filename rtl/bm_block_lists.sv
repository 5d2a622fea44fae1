// Block engine: state sweep, block search and pool lists

module bm_block_lists (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              sweep_done,

  // Blocks for empty slots: from the list, or from the free blocks
  input  logic [3:0]        need_pop,
  input  logic [3:0]        need_search,
  input  logic [3:0][7:0]   unreserved,
  output logic [3:0]        claim_fetch,
  output logic [3:0]        claim_free,
  output logic [11:0]       claim_block,

  // Fetch of a listed block's bitmap lane
  output logic              fetch_valid,
  output logic [11:0]       fetch_block,
  output logic [1:0]        fetch_pool,
  input  logic              fetch_issue,

  // Pending frees to the head about to be popped
  output logic [11:0]       check_block,
  input  logic              check_busy,

  // Threshold crossings
  input  logic              move_valid,
  input  logic [1:0]        move_macro,
  input  logic [7:0]        move_word,
  input  logic [3:0][1:0]   move_kind,
  input  logic [3:0][1:0]   move_pool,
  output logic              move_done,

  // Block state macro
  output logic              state_ce,
  output logic              state_we,
  output logic [6:0]        state_addr,
  output logic [63:0]       state_wdata,
  input  logic [63:0]       state_rdata,

  // Block descriptor macros
  output logic [1:0]        desc_ce,
  output logic [1:0]        desc_we,
  output logic [1:0][10:0]  desc_addr,
  output logic [38:0]       desc_wdata,
  input  logic [1:0][38:0]  desc_rdata
);

  localparam logic [1:0] MOVE_NONE    = 2'd0;
  localparam logic [1:0] MOVE_LIST    = 2'd1;
  localparam logic [1:0] MOVE_RELEASE = 2'd2;
  localparam logic [1:0] MOVE_UNLINK  = 2'd3;

  typedef enum logic [4:0] {
    SWEEP,
    IDLE,
    POP_LINK,
    SEARCH_READ,
    SEARCH_CAPTURE,
    SEARCH_PICK,
    SEARCH_CLAIM,
    LIST_BLOCK,
    RELEASE_CAPTURE,
    RELEASE_WRITE,
    UNLINK_CAPTURE,
    UNLINK_WRITE,
    UNLINK_TAIL,
    UNLINK_NEXT,
    UNLINK_WRITE_PREVIOUS,
    UNLINK_WRITE_NEXT
  } step_t;

  step_t             step;
  logic [6:0]        sweep_word;
  logic              summary_load;

  // Pool lists
  logic [3:0]        list_valid;
  logic [3:0][11:0]  head;
  logic [3:0][11:0]  tail;
  logic [3:0][11:0]  tail_previous;

  // Current job
  logic [1:0]        job_pool;
  logic [11:0]       job_block;
  logic [1:0]        job_lane;
  logic [6:0]        search_word;
  logic [63:0]       state_word;
  logic [11:0]       previous_block;
  logic [11:0]       next_block;
  logic [11:0]       neighbour_link;
  logic              job_is_head;
  logic              job_is_tail;

  assign job_is_head = job_block == head[job_pool];
  assign job_is_tail = job_block == tail[job_pool];

  // Next lane of the oldest crossing record
  logic [3:0]  lanes_done;
  logic [3:0]  lanes_left;
  logic        lane_found;
  logic [1:0]  lane_next;
  logic [1:0]  kind_next;
  logic [1:0]  pool_next;
  logic [11:0] block_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lanes_left
    assign lanes_left[lane] = move_valid && !move_done && move_kind[lane] != MOVE_NONE && !lanes_done[lane];
  end

  bm_find_first #(
    .WIDTH       (4),
    .INDEX_WIDTH (2)
  ) u_lane (
    .bits    (lanes_left),
    .found   (lane_found),
    .one_hot (),
    .index   (lane_next)
  );

  assign kind_next  = move_kind[lane_next];
  assign pool_next  = move_pool[lane_next];
  assign block_next = {move_word, lane_next, move_macro};

  // Words with a free block, searched a cycle ahead
  logic [127:0] summary;
  logic         summary_any;
  logic [6:0]   summary_lowest;
  logic         summary_found;
  logic [6:0]   summary_first;
  logic         summary_settled;
  logic         summary_ready;

  bm_find_first #(
    .WIDTH       (128),
    .INDEX_WIDTH (7)
  ) u_summary (
    .bits    (summary),
    .found   (summary_any),
    .one_hot (),
    .index   (summary_lowest)
  );

  // Register the search, and skip it in the cycle after a summary change
  always_ff @(posedge clk) begin
    if (rst) begin
      summary_found   <= 1'b0;
      summary_settled <= 1'b0;
    end else begin
      summary_found   <= summary_any;
      summary_settled <= !summary_load;
    end
  end

  always_ff @(posedge clk) begin
    summary_first <= summary_lowest;
  end

  assign summary_ready = summary_found && summary_settled;

  // Pop candidate, lowest pool first, chosen a cycle ahead so that its head
  // can be checked for frees in flight in the cycle that takes it
  logic [3:0] pop_held;
  logic [3:0] pop_wanted;
  logic       pop_found;
  logic [1:0] pop_first;
  logic       pop_ready;
  logic [1:0] pop_pool;
  logic       pop_live;
  logic       pop_busy;

  assign pop_wanted = need_pop & list_valid & ~pop_held;

  bm_find_first #(
    .WIDTH       (4),
    .INDEX_WIDTH (2)
  ) u_pop (
    .bits    (pop_wanted),
    .found   (pop_found),
    .one_hot (),
    .index   (pop_first)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_ready <= 1'b0;
    end else begin
      pop_ready <= pop_found;
    end
  end

  always_ff @(posedge clk) begin
    pop_pool <= pop_first;
  end

  assign pop_live = step == IDLE && pop_ready && need_pop[pop_pool] && list_valid[pop_pool] && !pop_held[pop_pool];
  assign pop_busy = pop_live && check_busy;

  // Time left in each pool at its fastest packets: unreserved segments times
  // 1, 2, 8 and 11 beats a segment for pools 0 to 3
  logic [3:0][9:0] time_left;

  always_ff @(posedge clk) begin
    time_left[0] <= 10'(unreserved[0]);
    time_left[1] <= {1'b0, unreserved[1], 1'b0};
    time_left[2] <= {unreserved[2][6:0], 3'b0};
    time_left[3] <= 10'({unreserved[3], 3'b0}) + 10'({unreserved[3], 1'b0}) + 10'(unreserved[3]);
  end

  // Order the pools by time left, ties to the lower pool, a cycle ahead
  logic [3:0][3:0] search_before;

  always_ff @(posedge clk) begin
    for (int pool = 0; pool < 4; pool++) begin
      for (int other = 0; other < 4; other++) begin
        search_before[pool][other] <= (pool < other) ? time_left[pool] <= time_left[other]
                                                     : time_left[pool] < time_left[other];
      end
    end
  end

  // Searches for slots that the list cannot serve, the pool with the least
  // time left first. Lowest pool first would let lower pools whose blocks
  // last longer hold a pool's search behind a search each.
  logic [3:0] search_wanted;
  logic [3:0] search_chosen;
  logic       search_found;
  logic [1:0] search_first;
  logic [1:0] search_pool;

  assign search_wanted = need_search & ~list_valid & {4{summary_ready}};

  for (genvar pool = 0; pool < 4; pool++) begin : g_search_chosen
    assign search_chosen[pool] = search_wanted[pool] && (~search_wanted | search_before[pool] | (4'b0001 << pool)) == 4'hf;
  end

  bm_find_first #(
    .WIDTH       (4),
    .INDEX_WIDTH (2)
  ) u_search (
    .bits    (search_chosen),
    .found   (),
    .one_hot (),
    .index   (search_first)
  );

  assign search_found = search_wanted != '0;

  // Hold crossings while a refill waits: a pop from the cycle in which its
  // slot asks, before the pop is chosen, and a search also in the cycle in
  // which the summary settles, because a crossing started there would hold
  // every later search for its whole length. Searches wait only while a free
  // word exists.
  logic search_pending;

  assign search_pending = (need_search & ~list_valid) != '0 && summary_found;

  // Refills come before crossings. A pop whose head still has frees in flight
  // is held back for one job, and the slot then takes a free block instead.
  logic start_pop;
  logic start_fallback;
  logic start_search;
  logic start_move;
  logic start_list;
  logic first_in_list;

  assign start_pop      = pop_live && !check_busy && !fetch_valid;
  assign start_fallback = pop_busy && need_search[pop_pool] && summary_ready;
  assign start_search   = start_fallback || (step == IDLE && !pop_live && search_found);
  assign start_move     = step == IDLE && !pop_found && !pop_live && !search_pending && lane_found;
  assign start_list     = start_move && kind_next == MOVE_LIST;
  assign first_in_list  = start_list && !list_valid[pool_next];
  assign search_pool    = start_fallback ? pop_pool : search_first;

  // Hold a busy pop until the next idle cycle without a live pop
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_held <= '0;
    end else if (pop_busy) begin
      pop_held[pop_pool] <= 1'b1;
    end else if (step == IDLE && !pop_live) begin
      pop_held <= '0;
    end
  end

  // Free block of a captured state word
  logic [31:0] field_free;
  logic [31:0] field_first;
  logic [4:0]  field_first_index;
  logic [31:0] field_one_hot;
  logic [4:0]  field_index;
  logic        field_others;

  for (genvar field = 0; field < 32; field++) begin : g_field_free
    assign field_free[field] = state_word[2*field +: 2] == 2'b00;
  end

  bm_find_first #(
    .WIDTH       (32),
    .INDEX_WIDTH (5)
  ) u_field (
    .bits    (field_free),
    .found   (),
    .one_hot (field_first),
    .index   (field_first_index)
  );

  always_ff @(posedge clk) begin
    if (step == SEARCH_PICK) begin
      field_one_hot <= field_first;
      field_index   <= field_first_index;
      field_others  <= (field_free & ~field_first) != '0;
    end
  end

  logic [63:0] claimed_word;
  logic [63:0] released_word;

  for (genvar field = 0; field < 32; field++) begin : g_field_write
    assign claimed_word[2*field +: 2]  = state_word[2*field +: 2] | {2{field_one_hot[field]}};
    assign released_word[2*field +: 2] = (job_block[4:0] == 5'(field)) ? 2'b00 : state_word[2*field +: 2];
  end

  // Claim the list head in the cycle that checks it
  assign check_block = head[pop_pool];
  assign claim_block = start_pop ? head[pop_pool] : {search_word, field_index};

  for (genvar pool = 0; pool < 4; pool++) begin : g_claim
    assign claim_fetch[pool] = start_pop && pop_pool == 2'(pool);
    assign claim_free[pool]  = step == SEARCH_CLAIM && job_pool == 2'(pool);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (start_pop) begin
      fetch_valid <= 1'b1;
    end else if (fetch_issue) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pop) begin
      fetch_block <= head[pop_pool];
      fetch_pool  <= pop_pool;
    end
  end

  // Block state port, first read in the cycle that starts a release or an unlink
  always_comb begin
    state_ce    = 1'b0;
    state_we    = 1'b0;
    state_addr  = job_block[11:5];
    state_wdata = released_word;
    case (step)
      SWEEP: begin
        state_ce    = 1'b1;
        state_we    = 1'b1;
        state_addr  = sweep_word;
        state_wdata = '0;
      end
      IDLE: begin
        state_ce   = start_move && kind_next != MOVE_LIST;
        state_addr = block_next[11:5];
      end
      SEARCH_READ: begin
        state_ce   = 1'b1;
        state_addr = search_word;
      end
      SEARCH_CLAIM: begin
        state_ce    = 1'b1;
        state_we    = 1'b1;
        state_addr  = search_word;
        state_wdata = claimed_word;
      end
      RELEASE_WRITE, UNLINK_WRITE: begin
        state_ce = 1'b1;
        state_we = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Descriptor ports: one read or one write a cycle
  logic        desc_read;
  logic        desc_write;
  logic [11:0] desc_block;
  logic        desc_side;
  logic [38:0] desc_data;

  always_comb begin
    desc_read  = 1'b0;
    desc_write = 1'b0;
    desc_block = job_block;
    desc_wdata = '0;
    case (step)
      IDLE: begin
        desc_read  = pop_live || (start_move && kind_next == MOVE_UNLINK);
        desc_write = start_list && list_valid[pool_next];
        desc_block = pop_live ? head[pop_pool] : (desc_write ? tail[pool_next] : block_next);
        desc_wdata = {15'd0, tail_previous[pool_next], block_next};
      end
      LIST_BLOCK: begin
        desc_write = 1'b1;
        desc_wdata = {15'd0, tail[job_pool], 12'd0};
      end
      UNLINK_WRITE: begin
        desc_read  = !job_is_head;
        desc_block = previous_block;
      end
      UNLINK_NEXT: begin
        desc_read  = 1'b1;
        desc_block = next_block;
      end
      UNLINK_WRITE_PREVIOUS: begin
        desc_write = 1'b1;
        desc_block = previous_block;
        desc_wdata = {15'd0, neighbour_link, next_block};
      end
      UNLINK_WRITE_NEXT: begin
        desc_write = 1'b1;
        desc_block = next_block;
        desc_wdata = {15'd0, previous_block, neighbour_link};
      end
      default: begin
      end
    endcase
  end

  for (genvar side = 0; side < 2; side++) begin : g_desc_port
    assign desc_ce[side]   = (desc_read || desc_write) && desc_block[0] == side[0];
    assign desc_we[side]   = desc_write && desc_block[0] == side[0];
    assign desc_addr[side] = desc_block[11:1];
  end

  always_ff @(posedge clk) begin
    if (desc_read) begin
      desc_side <= desc_block[0];
    end
  end

  assign desc_data = desc_side ? desc_rdata[1] : desc_rdata[0];

  // Finish a crossing, and drop the record in the cycle after its last lane
  logic       job_done;
  logic [1:0] done_lane;

  assign job_done  = first_in_list
                  || step == LIST_BLOCK
                  || step == RELEASE_WRITE
                  || (step == UNLINK_WRITE && job_is_head)
                  || step == UNLINK_TAIL
                  || step == UNLINK_WRITE_NEXT;
  assign done_lane = (step == IDLE) ? lane_next : job_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_done <= '0;
      move_done  <= 1'b0;
    end else begin
      move_done <= job_done && (lanes_left & ~(4'b0001 << done_lane)) == '0;
      if (move_done) begin
        lanes_done <= '0;
      end else if (job_done) begin
        lanes_done[done_lane] <= 1'b1;
      end
    end
  end

  // Step through the jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      step       <= SWEEP;
      sweep_word <= '0;
      sweep_done <= 1'b0;
    end else begin
      case (step)
        SWEEP: begin
          sweep_word <= sweep_word + 7'd1;
          if (sweep_word == 7'd127) begin
            sweep_done <= 1'b1;
            step       <= IDLE;
          end
        end
        IDLE: begin
          if (start_pop) begin
            step <= POP_LINK;
          end else if (start_search) begin
            step <= SEARCH_READ;
          end else if (start_move) begin
            case (kind_next)
              MOVE_LIST:    step <= first_in_list ? IDLE : LIST_BLOCK;
              MOVE_RELEASE: step <= RELEASE_CAPTURE;
              default:      step <= UNLINK_CAPTURE;
            endcase
          end
        end
        SEARCH_READ:           step <= SEARCH_CAPTURE;
        SEARCH_CAPTURE:        step <= SEARCH_PICK;
        SEARCH_PICK:           step <= SEARCH_CLAIM;
        RELEASE_CAPTURE:       step <= RELEASE_WRITE;
        UNLINK_CAPTURE:        step <= UNLINK_WRITE;
        UNLINK_WRITE:          step <= job_is_head ? IDLE : (job_is_tail ? UNLINK_TAIL : UNLINK_NEXT);
        UNLINK_NEXT:           step <= UNLINK_WRITE_PREVIOUS;
        UNLINK_WRITE_PREVIOUS: step <= UNLINK_WRITE_NEXT;
        default:               step <= IDLE;
      endcase
    end
  end

  // Job registers
  always_ff @(posedge clk) begin
    if (start_pop) begin
      job_pool  <= pop_pool;
      job_block <= head[pop_pool];
    end else if (start_search) begin
      job_pool    <= search_pool;
      search_word <= summary_first;
    end else if (start_move) begin
      job_pool  <= pool_next;
      job_block <= block_next;
      job_lane  <= lane_next;
    end
  end

  // Capture the words read in the cycle before
  logic state_clk;

  bm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (rst || step == SEARCH_CAPTURE || step == RELEASE_CAPTURE || step == UNLINK_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_word <= state_rdata;
  end

  always_ff @(posedge clk) begin
    if (step == UNLINK_CAPTURE) begin
      previous_block <= desc_data[23:12];
      next_block     <= desc_data[11:0];
    end
    if (step == UNLINK_NEXT) begin
      neighbour_link <= desc_data[23:12];
    end
    if (step == UNLINK_WRITE_PREVIOUS) begin
      neighbour_link <= desc_data[11:0];
    end
  end

  // Free words, with one bit per state word
  logic summary_clk;

  assign summary_load = step == SEARCH_CLAIM || step == RELEASE_WRITE || step == UNLINK_WRITE;

  bm_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (rst || summary_load),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    if (rst) begin
      summary <= '1;
    end else if (step == SEARCH_CLAIM) begin
      summary[search_word] <= field_others;
    end else begin
      summary[job_block[11:5]] <= 1'b1;
    end
  end

  // List registers
  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else begin
      if (first_in_list) begin
        list_valid[pool_next] <= 1'b1;
      end
      if (step == POP_LINK && job_is_tail) begin
        list_valid[job_pool] <= 1'b0;
      end
      if (step == UNLINK_WRITE && job_is_head && job_is_tail) begin
        list_valid[job_pool] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_in_list) begin
      head[pool_next] <= block_next;
      tail[pool_next] <= block_next;
    end
    case (step)
      LIST_BLOCK: begin
        tail_previous[job_pool] <= tail[job_pool];
        tail[job_pool]          <= job_block;
      end
      POP_LINK: begin
        head[job_pool] <= desc_data[11:0];
      end
      UNLINK_WRITE: begin
        if (job_is_head) begin
          head[job_pool] <= next_block;
        end else if (job_is_tail) begin
          tail[job_pool] <= previous_block;
        end
      end
      UNLINK_TAIL: begin
        tail_previous[job_pool] <= desc_data[23:12];
      end
      UNLINK_WRITE_NEXT: begin
        if (next_block == tail[job_pool]) begin
          tail_previous[job_pool] <= previous_block;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
