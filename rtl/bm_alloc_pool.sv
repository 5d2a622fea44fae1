// Allocator pool slots and count

module bm_alloc_pool #(
  parameter int WIDTH       = 64,
  parameter int INDEX_WIDTH = 6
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

  // Block hand-over
  output logic                   need_block,
  output logic                   slots_active,
  input  logic                   claim_fetch,
  input  logic                   claim_free,
  input  logic [11:0]            claim_block,
  input  logic                   load_valid,
  input  logic [WIDTH-1:0]       load_bitmap,
  input  logic                   add_valid,
  input  logic [6:0]             add_count,

  // Write-back of the retired slot
  output logic                   retire_valid,
  output logic [11:0]            retire_block,
  output logic [WIDTH-1:0]       retire_bitmap,
  input  logic                   retire_issue,
  input  logic                   retire_write
);

  localparam logic [2:0] EMPTY    = 3'd0;
  localparam logic [2:0] FETCHING = 3'd1;
  localparam logic [2:0] ACTIVE   = 3'd2;
  localparam logic [2:0] RETIRING = 3'd3;
  localparam logic [2:0] WRITING  = 3'd4;

  logic [1:0][2:0]       state;
  logic [1:0][11:0]      block;
  logic [1:0][WIDTH-1:0] bitmap;
  logic                  current;
  logic                  spare;

  assign spare = ~current;

  // Find the lowest free segment of each slot
  logic [1:0][WIDTH-1:0]       view;
  logic [1:0]                   has_free;
  logic [1:0][WIDTH-1:0]       free_one_hot;
  logic [1:0][INDEX_WIDTH-1:0] free_position;

  // No state gate is needed here. The current slot reads as full after reset,
  // and the next slot is picked only while it is active, because the count
  // covers active slots alone.
  for (genvar slot = 0; slot < 2; slot++) begin : g_find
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

  // Pick the current slot unless it is full
  logic                   pick;
  logic [INDEX_WIDTH-1:0] index;

  assign pick         = has_free[current] ? current : spare;
  assign index        = free_position[pick];
  assign alloc_block  = block[pick];
  assign alloc_offset = {index[1:0], 4'((6'(index) >> 2) << (6 - INDEX_WIDTH))};

  // Match the free against both slots
  logic [1:0] match;
  logic [1:0] apply;
  logic       bit_used;

  for (genvar slot = 0; slot < 2; slot++) begin : g_match
    assign match[slot] = free_valid && state[slot] != EMPTY && block[slot] == free_block;
  end

  assign bit_used  = match[1] ? bitmap[1][free_index] : bitmap[0][free_index];
  assign free_hit  = |match;
  assign free_wait = (match[0] && (state[0] == FETCHING || (state[0] == WRITING && retire_write)))
                  || (match[1] && (state[1] == FETCHING || (state[1] == WRITING && retire_write)));

  // A free of a clear bit changes nothing
  for (genvar slot = 0; slot < 2; slot++) begin : g_apply
    assign apply[slot] = match[slot] && !free_wait && state[slot] != FETCHING && bitmap[slot][free_index];
  end

  assign free_clear = free_hit && !free_wait && !bit_used;

  // Retire a full current slot once the next one is active
  logic swap;

  assign swap = !has_free[current] && !apply[current] && state[spare] == ACTIVE;

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 1'b0;
    end else if (swap) begin
      current <= spare;
    end
  end

  // Slot states
  for (genvar slot = 0; slot < 2; slot++) begin : g_state
    logic is_spare;

    assign is_spare = (slot == 1) ? spare : current;

    always_ff @(posedge clk) begin
      if (rst) begin
        state[slot] <= EMPTY;
      end else if (swap && !is_spare && state[slot] == ACTIVE) begin
        state[slot] <= RETIRING;
      end else if (is_spare) begin
        case (state[slot])
          EMPTY:    state[slot] <= claim_free ? ACTIVE : (claim_fetch ? FETCHING : EMPTY);
          FETCHING: state[slot] <= load_valid ? ACTIVE : FETCHING;
          RETIRING: state[slot] <= retire_issue ? WRITING : RETIRING;
          WRITING:  state[slot] <= retire_write ? EMPTY : WRITING;
          default:  state[slot] <= state[slot];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (is_spare && (claim_free || claim_fetch)) begin
        block[slot] <= claim_block;
      end
    end
  end

  assign need_block    = state[spare] == EMPTY;
  assign slots_active  = state[0] == ACTIVE && state[1] == ACTIVE;
  assign retire_valid  = state[spare] == RETIRING;
  assign retire_block  = block[spare];
  assign retire_bitmap = bitmap[spare];

  // Slot bitmaps
  logic [WIDTH-1:0] free_mask;

  assign free_mask = WIDTH'(1) << free_index;

  for (genvar slot = 0; slot < 2; slot++) begin : g_bitmap
    logic             is_spare;
    logic             set;
    logic             load;
    logic [WIDTH-1:0] bitmap_next;

    assign is_spare = (slot == 1) ? spare : current;
    assign set      = alloc && pick == slot;
    assign load     = is_spare && (claim_free || load_valid);

    always_comb begin
      if (is_spare && load_valid) begin
        bitmap_next = load_bitmap;
      end else if (is_spare && claim_free) begin
        bitmap_next = '0;
      end else begin
        bitmap_next = bitmap[slot];
        if (apply[slot]) begin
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
        .enable      (rst || load || set || apply[slot]),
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
        end else if (load || set || apply[slot]) begin
          value <= bitmap_next;
        end
      end
    end
  end

  // Count of unreserved segments, with frees and loads added a cycle late
  logic       free_added;
  logic [6:0] load_added;
  logic [7:0] count;
  logic [7:0] count_kept;
  logic [7:0] count_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_added <= 1'b0;
      load_added <= '0;
    end else begin
      free_added <= (apply[0] && state[0] == ACTIVE) || (apply[1] && state[1] == ACTIVE);
      if (claim_free) begin
        load_added <= 7'(WIDTH);
      end else if (add_valid) begin
        load_added <= add_count;
      end else begin
        load_added <= '0;
      end
    end
  end

  // Work out both outcomes, because the reservation strobe arrives late
  assign count_kept  = count + 8'(free_added) + 8'(load_added);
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
