// Bank scheduler

module bm_bank_scheduler #(
  parameter int BANK_WINDOW = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Read command FIFO
  input  logic        fifo_valid,
  input  logic [32:0] fifo_cmd,
  output logic        fifo_pop,

  // Bank credit
  input  logic [15:0] read_ok_fresh,
  input  logic [15:0] read_ok_repeat,
  output logic [15:0] read_bank,

  // Segment frees
  output logic        free_valid,
  output logic [1:0]  free_pool,
  output logic [17:0] free_segment,
  input  logic        free_ready,

  // Memory reads
  output logic        mem_rd_valid,
  output logic [3:0]  mem_rd_bank,
  output logic [13:0] mem_rd_addr,
  output logic [3:0]  mem_rd_beats,
  output logic [8:0]  mem_rd_tag
);

  localparam int W = BANK_WINDOW;
  localparam int PAIRS = W * (W - 1) / 2;

  // Window entries
  logic [W-1:0] entry_valid;
  logic [15:0]  entry_bank [W];
  logic [32:0]  entry_cmd [W];
  logic [W-1:0] entry_odd;
  logic [W-1:0] entry_start_odd;
  logic [W-1:0] entry_short;
  logic [W-1:0] grant;
  logic [W-1:0] grant_last;

  for (genvar index = 0; index < W; index++) begin : g_fields
    assign entry_odd[index] = !entry_cmd[index][9];
    assign entry_start_odd[index] = entry_cmd[index][0];
    assign entry_short[index] = entry_cmd[index][12:10] == 3'd0;
  end

  // Clear the entry picked in the cycle before
  // The pick clears its entry through grant_last, a cycle late, so that the
  // pick loop ends at the grant register.
  logic [W-1:0] live;

  assign live = entry_valid & ~grant_last;

  // Load the FIFO head into the lowest free entry
  logic [W-1:0] free_slots;
  logic [W-1:0] load;
  logic [3:0]   load_bank;
  logic [13:0]  load_addr;
  logic [15:0]  load_bank_hot;

  assign free_slots = ~live;
  assign fifo_pop = fifo_valid && free_slots != '0;
  assign load = {W{fifo_pop}} & free_slots & (~free_slots + W'(1));

  bm_bank_mapper u_load_map (
    .segment (fifo_cmd[30:13]),
    .bank    (load_bank),
    .address (load_addr)
  );

  always_comb begin
    load_bank_hot = '0;
    load_bank_hot[load_bank] = 1'b1;
  end

  for (genvar index = 0; index < W; index++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored_bank;
    logic [32:0] stored_cmd;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index] || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_bank <= load_bank_hot;
      stored_cmd <= fifo_cmd;
    end

    assign entry_bank[index] = stored_bank;
    assign entry_cmd[index] = stored_cmd;

    always_ff @(posedge clk) begin
      if (rst)
        entry_valid[index] <= 1'b0;
      else
        entry_valid[index] <= load[index] || live[index];
    end
  end

  // Record age and bank match per pair of entries
  // A pair's bits are rewritten when either entry is loaded.
  // older_than[row][column] is high when column entered the window first.
  logic [PAIRS-1:0] order_bits;
  logic [PAIRS-1:0] match_bits;
  logic [W-1:0]     older_than [W];
  logic [W-1:0]     same_bank [W];

  for (genvar row = 0; row < W; row++) begin : g_row
    assign older_than[row][row] = 1'b0;
    assign same_bank[row][row] = 1'b1;

    for (genvar column = row + 1; column < W; column++) begin : g_pair
      localparam int PAIR = row * W - row * (row + 1) / 2 + column - row - 1;

      always_ff @(posedge clk) begin
        if (load[row] || load[column]) begin
          order_bits[PAIR] <= load[column];
          match_bits[PAIR] <= load[column] ? |(load_bank_hot & entry_bank[row])
                                           : |(load_bank_hot & entry_bank[column]);
        end
      end

      assign older_than[column][row] = order_bits[PAIR];
      assign older_than[row][column] = !order_bits[PAIR];
      assign same_bank[row][column] = match_bits[PAIR];
      assign same_bank[column][row] = match_bits[PAIR];
    end
  end

  // Fold in the entry picked in the cycle before
  // The oldest entry may take the count past plus or minus 2, by at most the
  // window size, so the count is kept in seven bits.
  logic signed [6:0] balance;
  logic       within_minus_4_0;
  logic       within_minus_3_1;
  logic       within_minus_2_2;
  logic       within_minus_1_3;
  logic       within_0_4;
  logic       return_parity;
  logic       picked_last;
  logic       picked_plus;
  logic       picked_minus;
  logic       picked_end_parity;
  logic       can_plus;
  logic       can_minus;
  logic       can_even;
  logic       next_parity;

  assign picked_last = grant_last != '0;
  assign picked_plus = |(grant_last & entry_odd & ~entry_start_odd);
  assign picked_minus = |(grant_last & entry_odd & entry_start_odd);
  assign picked_end_parity = |(grant_last & (entry_odd ^ entry_start_odd));

  // Test the count after each kind of burst against plus or minus 2
  assign can_plus = picked_plus ? within_minus_4_0 : (picked_minus ? within_minus_2_2 : within_minus_3_1);
  assign can_minus = picked_plus ? within_minus_2_2 : (picked_minus ? within_0_4 : within_minus_1_3);
  assign can_even = picked_plus ? within_minus_3_1 : (picked_minus ? within_minus_1_3 : within_minus_2_2);
  assign next_parity = picked_last ? picked_end_parity : return_parity;

  // Qualify each entry by bank credit, parity bound and age
  // Only bursts of one or two beats may pass the oldest entry. The memory
  // returns reads in command order, so every beat issued ahead of a waiting
  // oldest entry can delay egress by a cycle.
  logic [W-1:0] oldest;
  logic [W-1:0] bank_ok;
  logic [W-1:0] fits;
  logic [W-1:0] continues;
  logic [W-1:0] candidate;
  logic [W-1:0] preferred;
  logic         free_room;

  for (genvar row = 0; row < W; row++) begin : g_qualify
    logic picked_same;

    assign picked_same = |(grant_last & same_bank[row]);
    assign oldest[row] = live[row] && (live & older_than[row]) == '0;
    assign bank_ok[row] = picked_same ? |(entry_bank[row] & read_ok_repeat)
                                      : |(entry_bank[row] & read_ok_fresh);
    assign fits[row] = entry_odd[row] ? (entry_start_odd[row] ? can_minus : can_plus) : can_even;
    assign continues[row] = entry_start_odd[row] == next_parity;
    assign candidate[row] = free_room && live[row] && bank_ok[row] && (oldest[row] || (fits[row] && entry_short[row]));
    assign preferred[row] = candidate[row] && (oldest[row] || continues[row]);
  end

  // Pick the oldest preferred entry, else the oldest candidate
  logic [W-1:0] grant_candidate;
  logic [W-1:0] grant_preferred;

  for (genvar row = 0; row < W; row++) begin : g_pick
    assign grant_candidate[row] = candidate[row] && (candidate & older_than[row]) == '0;
    assign grant_preferred[row] = preferred[row] && (preferred & older_than[row]) == '0;
  end

  assign grant = preferred != '0 ? grant_preferred : grant_candidate;

  always_ff @(posedge clk) begin
    if (rst)
      grant_last <= '0;
    else
      grant_last <= grant;
  end

  // Select the picked command
  logic [32:0] picked_cmd;

  always_comb begin
    picked_cmd = '0;
    read_bank = '0;
    for (int index = 0; index < W; index++) begin
      picked_cmd = picked_cmd | ({33{grant_last[index]}} & entry_cmd[index]);
      read_bank = read_bank | ({16{grant_last[index]}} & entry_bank[index]);
    end
  end

  // Keep the count of odd bursts by start parity
  logic signed [6:0] balance_next;

  assign balance_next = balance + 7'(picked_plus) - 7'(picked_minus);

  always_ff @(posedge clk) begin
    if (rst) begin
      balance <= '0;
      return_parity <= 1'b0;
      within_minus_4_0 <= 1'b1;
      within_minus_3_1 <= 1'b1;
      within_minus_2_2 <= 1'b1;
      within_minus_1_3 <= 1'b1;
      within_0_4 <= 1'b1;
    end else begin
      balance <= balance_next;
      return_parity <= next_parity;
      within_minus_4_0 <= balance_next >= -4 && balance_next <= 0;
      within_minus_3_1 <= balance_next >= -3 && balance_next <= 1;
      within_minus_2_2 <= balance_next >= -2 && balance_next <= 2;
      within_minus_1_3 <= balance_next >= -1 && balance_next <= 3;
      within_0_4 <= balance_next >= 0 && balance_next <= 4;
    end
  end

  // Issue the read
  logic [3:0]  picked_bank;
  logic [13:0] picked_addr;
  logic        issue_clk;

  bm_bank_mapper u_issue_map (
    .segment (picked_cmd[30:13]),
    .bank    (picked_bank),
    .address (picked_addr)
  );

  bm_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (picked_last || rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    mem_rd_bank <= picked_bank;
    mem_rd_addr <= picked_addr;
    mem_rd_beats <= picked_cmd[12:9];
    mem_rd_tag <= picked_cmd[8:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      mem_rd_valid <= 1'b0;
    else
      mem_rd_valid <= picked_last;
  end

  // Queue the frees for the allocator
  // A pick is held back unless the queue has room for it and for the pick
  // of the cycle before, so a low free_ready holds the issue.
  logic [19:0] free_entry [4];
  logic [1:0]  free_write_ptr;
  logic [1:0]  free_read_ptr;
  logic [2:0]  free_count;
  logic [2:0]  free_count_next;
  logic        free_take;

  for (genvar index = 0; index < 4; index++) begin : g_free
    logic        free_clk;
    logic [19:0] stored;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((picked_last && free_write_ptr == 2'(index)) || rst),
      .test_enable (scan_en),
      .gated_clk   (free_clk)
    );

    always_ff @(posedge free_clk)
      stored <= picked_cmd[32:13];

    assign free_entry[index] = stored;
  end

  assign free_take = free_count != 3'd0 && free_ready;
  assign free_count_next = free_count + 3'(picked_last) - 3'(free_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_write_ptr <= '0;
      free_read_ptr <= '0;
      free_count <= '0;
      free_room <= 1'b0;
    end else begin
      free_write_ptr <= free_write_ptr + 2'(picked_last);
      free_read_ptr <= free_read_ptr + 2'(free_take);
      free_count <= free_count_next;
      free_room <= free_count_next <= 3'd2;
    end
  end

  assign free_valid = free_take;
  assign {free_pool, free_segment} = free_entry[free_read_ptr];

endmodule
