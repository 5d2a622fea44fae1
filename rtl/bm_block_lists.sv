// Block engine: state sweep, block search and pool lists

module bm_block_lists (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              sweep_done,

  // Blocks for empty slots
  input  logic [3:0]        need_block,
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

  typedef enum logic [4:0] {
    SWEEP,
    IDLE,
    POP,
    POP_LINK,
    SEARCH_READ,
    SEARCH_CAPTURE,
    SEARCH_CLAIM,
    LIST_TAIL,
    LIST_BLOCK,
    RELEASE_READ,
    RELEASE_CAPTURE,
    RELEASE_WRITE,
    UNLINK_READ,
    UNLINK_CAPTURE,
    UNLINK_WRITE,
    UNLINK_TAIL,
    UNLINK_NEXT,
    UNLINK_WRITE_PREVIOUS,
    UNLINK_WRITE_NEXT
  } step_t;

  step_t             step;
  logic [6:0]        sweep_word;
  logic              prefer_moves;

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
  logic [3:0] lanes_done;
  logic [3:0] lanes_left;
  logic       lane_found;
  logic [1:0] lane_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lanes_left
    assign lanes_left[lane] = move_valid && move_kind[lane] != MOVE_NONE && !lanes_done[lane];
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

  // Pools waiting for a block, from their list or from the free blocks
  logic [127:0] summary;
  logic         summary_found;
  logic [6:0]   summary_first;
  logic [3:0]   pop_wanted;
  logic [3:0]   refill_wanted;
  logic         refill_found;
  logic [3:0]   refill_one_hot;
  logic [1:0]   refill_pool;

  bm_find_first #(
    .WIDTH       (128),
    .INDEX_WIDTH (7)
  ) u_summary (
    .bits    (summary),
    .found   (summary_found),
    .one_hot (),
    .index   (summary_first)
  );

  assign pop_wanted    = need_block & list_valid & {4{!fetch_valid}};
  assign refill_wanted = pop_wanted | (need_block & ~list_valid & {4{summary_found}});

  bm_find_first #(
    .WIDTH       (4),
    .INDEX_WIDTH (2)
  ) u_refill (
    .bits    (refill_wanted),
    .found   (refill_found),
    .one_hot (refill_one_hot),
    .index   (refill_pool)
  );

  // Alternate between crossings and refills
  logic start_move;
  logic start_refill;

  assign start_move   = step == IDLE && lane_found && (prefer_moves || !refill_found);
  assign start_refill = step == IDLE && refill_found && !start_move;

  // Free block of a captured state word
  logic [31:0] field_free;
  logic [31:0] field_one_hot;
  logic [4:0]  field_index;

  for (genvar field = 0; field < 32; field++) begin : g_field_free
    assign field_free[field] = state_word[2*field +: 2] == 2'b00;
  end

  bm_find_first #(
    .WIDTH       (32),
    .INDEX_WIDTH (5)
  ) u_field (
    .bits    (field_free),
    .found   (),
    .one_hot (field_one_hot),
    .index   (field_index)
  );

  logic [63:0] claimed_word;
  logic [63:0] released_word;

  for (genvar field = 0; field < 32; field++) begin : g_field_write
    assign claimed_word[2*field +: 2]  = state_word[2*field +: 2] | {2{field_one_hot[field]}};
    assign released_word[2*field +: 2] = (job_block[4:0] == 5'(field)) ? 2'b00 : state_word[2*field +: 2];
  end

  // Pop only when no free to the head is in flight
  logic pop_taken;

  assign check_block = head[job_pool];
  assign pop_taken   = step == POP && !check_busy;

  assign claim_block = (step == POP) ? head[job_pool] : {search_word, field_index};

  for (genvar pool = 0; pool < 4; pool++) begin : g_claim
    assign claim_fetch[pool] = pop_taken && job_pool == 2'(pool);
    assign claim_free[pool]  = step == SEARCH_CLAIM && job_pool == 2'(pool);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (pop_taken) begin
      fetch_valid <= 1'b1;
    end else if (fetch_issue) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_taken) begin
      fetch_block <= head[job_pool];
      fetch_pool  <= job_pool;
    end
  end

  // Block state port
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
      RELEASE_READ, UNLINK_READ: begin
        state_ce = 1'b1;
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
      POP: begin
        desc_read  = 1'b1;
        desc_block = head[job_pool];
      end
      UNLINK_READ: begin
        desc_read = 1'b1;
      end
      UNLINK_WRITE: begin
        desc_read  = !job_is_head;
        desc_block = previous_block;
      end
      UNLINK_NEXT: begin
        desc_read  = 1'b1;
        desc_block = next_block;
      end
      LIST_TAIL: begin
        desc_write = list_valid[job_pool];
        desc_block = tail[job_pool];
        desc_wdata = {15'd0, tail_previous[job_pool], job_block};
      end
      LIST_BLOCK: begin
        desc_write = 1'b1;
        desc_wdata = {15'd0, tail[job_pool], 12'd0};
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

  // Finish a crossing and drop the record after its last lane
  logic job_done;

  assign job_done = (step == LIST_TAIL && !list_valid[job_pool])
                 || step == LIST_BLOCK
                 || step == RELEASE_WRITE
                 || (step == UNLINK_WRITE && job_is_head)
                 || step == UNLINK_TAIL
                 || step == UNLINK_WRITE_NEXT;

  assign move_done = job_done && (lanes_left & ~(4'b0001 << job_lane)) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_done <= '0;
    end else if (move_done) begin
      lanes_done <= '0;
    end else if (job_done) begin
      lanes_done[job_lane] <= 1'b1;
    end
  end

  // Step through the jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      step         <= SWEEP;
      sweep_word   <= '0;
      sweep_done   <= 1'b0;
      prefer_moves <= 1'b0;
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
          if (start_move) begin
            prefer_moves <= 1'b0;
            case (move_kind[lane_next])
              MOVE_LIST:    step <= LIST_TAIL;
              MOVE_RELEASE: step <= RELEASE_READ;
              default:      step <= UNLINK_READ;
            endcase
          end else if (start_refill) begin
            prefer_moves <= 1'b1;
            step         <= ((pop_wanted & refill_one_hot) != '0) ? POP : SEARCH_READ;
          end
        end
        POP:                   step <= pop_taken ? POP_LINK : IDLE;
        SEARCH_READ:           step <= SEARCH_CAPTURE;
        SEARCH_CAPTURE:        step <= SEARCH_CLAIM;
        LIST_TAIL:             step <= list_valid[job_pool] ? LIST_BLOCK : IDLE;
        RELEASE_READ:          step <= RELEASE_CAPTURE;
        RELEASE_CAPTURE:       step <= RELEASE_WRITE;
        UNLINK_READ:           step <= UNLINK_CAPTURE;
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
    if (start_move) begin
      job_pool  <= move_pool[lane_next];
      job_block <= {move_word, lane_next, move_macro};
      job_lane  <= lane_next;
    end else if (start_refill) begin
      job_pool    <= refill_pool;
      search_word <= summary_first;
    end else if (step == POP) begin
      job_block <= head[job_pool];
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
  logic summary_load;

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
      summary[search_word] <= (field_free & ~field_one_hot) != '0;
    end else begin
      summary[job_block[11:5]] <= 1'b1;
    end
  end

  // List registers
  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else begin
      if (step == LIST_TAIL && !list_valid[job_pool]) begin
        list_valid[job_pool] <= 1'b1;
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
    case (step)
      LIST_TAIL: begin
        if (!list_valid[job_pool]) begin
          head[job_pool] <= job_block;
          tail[job_pool] <= job_block;
        end
      end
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
