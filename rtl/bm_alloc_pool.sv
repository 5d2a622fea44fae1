// Allocator pool slots and count

module bm_alloc_pool #(
  parameter int WIDTH       = 64,
  parameter int INDEX_WIDTH = 6,
  parameter int SLOTS       = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Reservations and allocation
  input  logic                   reserve_valid,
  input  logic [1:0]             reserve_count,
  input  logic                   alloc,
  output logic [5:0]             alloc_offset,
  output logic [11:0]            alloc_block,
  output logic                   pool_free_one,
  output logic                   pool_free_two,

  // Free at F1
  input  logic                   free_valid,
  input  logic [11:0]            free_block,
  input  logic [INDEX_WIDTH-1:0] free_index,
  output logic                   free_hit,
  output logic                   free_wait,
  output logic                   free_clear,
  output logic [2:0]             park_clear,

  // Block hand-over
  output logic                   need_pop,
  output logic                   need_search,
  output logic                   slots_active,
  output logic [7:0]             unreserved,
  input  logic                   claim_fetch,
  input  logic                   claim_free,
  input  logic [11:0]            claim_block,
  input  logic                   early_valid,
  input  logic                   load_valid,
  input  logic [WIDTH-1:0]       load_bitmap,
  input  logic                   add_valid,
  input  logic [6:0]             add_count,

  // Write-back of a filled block
  output logic                   retire_valid,
  output logic [11:0]            retire_block,
  input  logic                   retire_issue
);

  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] FETCHING = 2'd1;
  localparam logic [1:0] ACTIVE   = 2'd2;

  localparam int ROLE_WIDTH = (SLOTS == 3) ? 2 : 1;
  localparam int THRESHOLD  = WIDTH / 4;

  logic [SLOTS-1:0][1:0]       state;
  logic [SLOTS-1:0][11:0]      block;
  logic [SLOTS-1:0][WIDTH-1:0] bitmap;

  // Slot roles. A third slot, when present, is refilled after the next one
  logic [ROLE_WIDTH-1:0] current;
  logic [ROLE_WIDTH-1:0] next;
  logic [ROLE_WIDTH-1:0] last;

  // Find the lowest free segment of each slot
  logic [SLOTS-1:0][WIDTH-1:0]       view;
  logic [SLOTS-1:0]                   has_free;
  logic [SLOTS-1:0][WIDTH-1:0]       free_one_hot;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] free_position;

  // No state gate is needed here. A slot reads as full after reset, and a
  // reservation counts only segments that are in an active slot by the time
  // its allocation arrives.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_find
    assign view[slot] = ~bitmap[slot];

    bm_find_first #(
      .WIDTH       (WIDTH),
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_find (
      .bits    (view[slot]),
      .found   (has_free[slot]),
      .one_hot (free_one_hot[slot]),
      .index   (free_position[slot])
    );
  end

  // Read slots by role from copies padded to every role code
  // A role register of pool 3 is two bits wide for three slots. Code 3 never
  // occurs, and the padding reads it as an empty, full slot, so that no read
  // passes the end of an array and synthesis and simulation agree.
  localparam int ROLES = 1 << ROLE_WIDTH;

  logic [ROLES-1:0]                   has_free_of;
  logic [ROLES-1:0][INDEX_WIDTH-1:0] position_of;
  logic [ROLES-1:0][11:0]             block_of;
  logic [ROLES-1:0][1:0]              state_of;

  if (ROLES > SLOTS) begin : g_padded
    assign has_free_of = {1'b0, has_free};
    assign position_of = {{INDEX_WIDTH{1'b0}}, free_position};
    assign block_of    = {12'd0, block};
    assign state_of    = {EMPTY, state};
  end else begin : g_exact
    assign has_free_of = has_free;
    assign position_of = free_position;
    assign block_of    = block;
    assign state_of    = state;
  end

  // Pick the current slot unless it is full
  logic [ROLE_WIDTH-1:0]  pick;
  logic [INDEX_WIDTH-1:0] index;

  if (SLOTS == 3) begin : g_pick_three
    assign pick = has_free_of[current] ? current : (has_free_of[next] ? next : last);
  end else begin : g_pick_two
    assign pick = has_free_of[current] ? current : next;
  end

  assign index        = position_of[pick];
  assign alloc_block  = block_of[pick];
  assign alloc_offset = {index[1:0], 4'((6'(index) >> 2) << (6 - INDEX_WIDTH))};

  // Match the free against every slot. A hit clears the bit whether or not it
  // is set, so the bit select stays out of the bitmap update: a full slot has
  // every bit set. A free to a slot that retires in this cycle matches no
  // slot. It goes to the free engine, like a free to a block that waits for
  // its write-back, and the engine writes the block back first.
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] loading;
  logic [SLOTS-1:0] retiring;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign match[slot]   = free_valid && state[slot] != EMPTY && block[slot] == free_block && !retiring[slot];
    assign waiting[slot] = match[slot] && state[slot] == FETCHING;
    assign hit[slot]     = match[slot] && state[slot] == ACTIVE;
    assign used[slot]    = match[slot] && bitmap[slot][free_index];
  end

  // Park frees to a slot that is still fetching, and clear their bits as the
  // bitmap loads, so that the frees behind them keep moving. A free that meets
  // the load is cleared with it. A free waits when every place is taken or when
  // it repeats a parked free.
  localparam int PARKED = 4;

  logic [PARKED-1:0]                   parked_valid;
  logic [PARKED-1:0][SLOTS-1:0]        parked_slot;
  logic [PARKED-1:0][INDEX_WIDTH-1:0]  parked_index;
  logic [PARKED-1:0]                   parked_load;
  logic [PARKED-1:0]                   parked_used;
  logic [PARKED-1:0]                   parked_repeat;
  logic [PARKED-1:0]                   park_select;
  logic                                park;
  logic                                take;
  logic                                take_used;

  for (genvar place = 0; place < PARKED; place++) begin : g_parked
    assign parked_load[place]   = parked_valid[place] && (parked_slot[place] & loading) != '0;
    assign parked_used[place]   = load_bitmap[parked_index[place]];
    assign parked_repeat[place] = parked_valid[place] && (parked_slot[place] & waiting) != '0
                               && parked_index[place] == free_index;
  end

  bm_find_first #(
    .WIDTH       (PARKED),
    .INDEX_WIDTH (2)
  ) u_park (
    .bits    (~parked_valid),
    .found   (),
    .one_hot (park_select),
    .index   ()
  );

  assign park      = waiting != '0 && (waiting & loading) == '0 && parked_valid != '1 && parked_repeat == '0;
  assign take      = (waiting & loading) != '0 && parked_repeat == '0;
  assign take_used = load_bitmap[free_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_valid <= '0;
    end else begin
      parked_valid <= (parked_valid & ~parked_load) | (park_select & {PARKED{park}});
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < PARKED; place++) begin
      if (park && park_select[place]) begin
        parked_slot[place]  <= waiting;
        parked_index[place] <= free_index;
      end
    end
  end

  assign free_hit  = match != '0;
  assign free_wait = waiting != '0 && !park && !take;

  // A free of a clear bit changes nothing
  assign free_clear = hit != '0 && used == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_clear <= '0;
    end else begin
      park_clear <= 3'(parked_load[0] && !parked_used[0]) + 3'(parked_load[1] && !parked_used[1])
                  + 3'(parked_load[2] && !parked_used[2]) + 3'(parked_load[3] && !parked_used[3])
                  + 3'(take && !take_used);
    end
  end

  // Retire a full current slot once the next one is active, or a full next
  // slot while the current one still has room. One write-back waits at a time.
  // A free that reaches the slot does not hold it back (see the match above).
  logic advance;
  logic retire_next;

  assign advance     = !has_free_of[current] && state_of[next] == ACTIVE && !retire_valid;
  assign retire_next = has_free_of[current] && !has_free_of[next] && state_of[next] == ACTIVE && !retire_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_retiring
    assign retiring[slot] = (advance && current == ROLE_WIDTH'(slot)) || (retire_next && next == ROLE_WIDTH'(slot));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else if (retire_issue) begin
      retire_valid <= 1'b0;
    end else if ((advance && state_of[current] == ACTIVE) || retire_next) begin
      retire_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      retire_block <= block_of[current];
    end else if (retire_next) begin
      retire_block <= block_of[next];
    end
  end

  // Rotate the roles
  if (SLOTS == 3) begin : g_roles_three
    always_ff @(posedge clk) begin
      if (rst) begin
        current <= 2'd0;
        next    <= 2'd1;
        last    <= 2'd2;
      end else if (advance) begin
        current <= next;
        next    <= last;
        last    <= current;
      end else if (retire_next) begin
        next <= last;
        last <= next;
      end
    end
  end else begin : g_roles_two
    always_ff @(posedge clk) begin
      if (rst) begin
        current <= 1'b0;
      end else if (advance) begin
        current <= next;
      end
    end

    assign next = ~current;
    assign last = next;
  end

  // Claims fill the next slot first. Loads arrive in claim order.
  logic [ROLE_WIDTH-1:0] target;
  logic [ROLE_WIDTH-1:0] load_target;

  assign target      = (state_of[next] == EMPTY) ? next : last;
  assign load_target = (state_of[next] == FETCHING) ? next : last;

  // A third slot asks for a block only once the count could not cover a
  // packet, so that listed blocks otherwise stay in the list and gather frees.
  // Every slot that asks takes a free block when the list cannot serve it.
  logic [7:0] count;
  logic       count_short;

  assign count_short  = count <= 8'd2;
  assign need_pop     = state_of[next] == EMPTY || (state_of[last] == EMPTY && (SLOTS == 2 || count_short));
  assign need_search  = need_pop;
  assign slots_active = state_of[current] == ACTIVE && state_of[next] == ACTIVE;
  assign unreserved   = count;

  // Slot states
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_state
    logic claimed;
    logic loaded;

    assign claimed       = target == ROLE_WIDTH'(slot);
    assign loaded        = load_valid && load_target == ROLE_WIDTH'(slot);
    assign loading[slot] = loaded;

    always_ff @(posedge clk) begin
      if (rst) begin
        state[slot] <= EMPTY;
      end else if ((advance && current == ROLE_WIDTH'(slot)) || (retire_next && next == ROLE_WIDTH'(slot))) begin
        state[slot] <= EMPTY;
      end else begin
        case (state[slot])
          EMPTY:    state[slot] <= (claimed && claim_free) ? ACTIVE : ((claimed && claim_fetch) ? FETCHING : EMPTY);
          FETCHING: state[slot] <= loaded ? ACTIVE : FETCHING;
          default:  state[slot] <= state[slot];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (claimed && (claim_free || claim_fetch)) begin
        block[slot] <= claim_block;
      end
    end
  end

  // Slot bitmaps
  logic [WIDTH-1:0] free_mask;

  assign free_mask = WIDTH'(1) << free_index;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bitmap
    logic [WIDTH-1:0] parked_mask;
    logic             set;
    logic             cleared;
    logic             loaded;
    logic             load;
    logic [WIDTH-1:0] bitmap_next;

    assign set     = alloc && pick == ROLE_WIDTH'(slot);
    assign cleared = claim_free && target == ROLE_WIDTH'(slot);
    assign loaded  = load_valid && load_target == ROLE_WIDTH'(slot);
    assign load    = cleared || loaded;

    always_comb begin
      parked_mask = '0;
      for (int place = 0; place < PARKED; place++) begin
        if (parked_valid[place] && parked_slot[place][slot]) begin
          parked_mask[parked_index[place]] = 1'b1;
        end
      end
      if (take && waiting[slot]) begin
        parked_mask = parked_mask | free_mask;
      end
    end

    always_comb begin
      if (loaded) begin
        bitmap_next = load_bitmap & ~parked_mask;
      end else if (cleared) begin
        bitmap_next = '0;
      end else begin
        bitmap_next = bitmap[slot];
        if (hit[slot]) begin
          bitmap_next = bitmap_next & ~free_mask;
        end
        if (set) begin
          bitmap_next = bitmap_next | free_one_hot[slot];
        end
      end
    end

    logic [WIDTH-1:0] value;

    assign bitmap[slot] = value;

    if (WIDTH >= 16) begin : g_gated
      logic bitmap_clk;

      bm_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || load || set || hit[slot]),
        .test_enable (scan_en),
        .gated_clk   (bitmap_clk)
      );

      always_ff @(posedge bitmap_clk) begin
        if (rst) begin
          value <= '1;
        end else begin
          value <= bitmap_next;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (rst) begin
          value <= '1;
        end else if (load || set || hit[slot]) begin
          value <= bitmap_next;
        end
      end
    end
  end

  // Count of unreserved segments. A fetched block is a listed one, so it holds
  // at least THRESHOLD free segments: those are added as its lane is read,
  // early enough to be reserved for an allocation that finds the lane loaded,
  // and the rest once the lane has been counted.
  logic       free_added;
  logic [2:0] parked_added;
  logic [7:0] load_added;
  logic [7:0] count_kept;
  logic [7:0] count_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_added   <= 1'b0;
      parked_added <= '0;
      load_added   <= '0;
    end else begin
      free_added   <= (hit & used) != '0;
      parked_added <= 3'(parked_load[0] && parked_used[0]) + 3'(parked_load[1] && parked_used[1])
                    + 3'(parked_load[2] && parked_used[2]) + 3'(parked_load[3] && parked_used[3])
                    + 3'(take && take_used);
      load_added <= (claim_free ? 8'(WIDTH) : 8'd0)
                  + (early_valid ? 8'(THRESHOLD) : 8'd0)
                  + (add_valid ? 8'(add_count) - 8'(THRESHOLD) : 8'd0);
    end
  end

  // Work out both outcomes, because the reservation strobe arrives late
  assign count_kept  = count + 8'(free_added) + 8'(parked_added) + load_added;
  assign count_taken = count_kept - 8'(reserve_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= '0;
      pool_free_one <= 1'b0;
      pool_free_two <= 1'b0;
    end else if (reserve_valid) begin
      count         <= count_taken;
      pool_free_one <= count_taken >= 8'd1;
      pool_free_two <= count_taken >= 8'd2;
    end else begin
      count         <= count_kept;
      pool_free_one <= count_kept >= 8'd1;
      pool_free_two <= count_kept >= 8'd2;
    end
  end

endmodule
