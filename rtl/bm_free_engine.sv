// Free engine and bitmap port

module bm_free_engine (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Frees that miss every slot, and the word of any free waiting at F1
  input  logic                  free_waiting,
  input  logic                  free_valid,
  input  logic [11:0]           free_block,
  input  logic [5:0]            free_index,
  input  logic [1:0]            free_pool,
  output logic                  free_accept,

  // Write-backs of filled blocks
  input  logic [3:0]            retire_valid,
  input  logic [3:0][11:0]      retire_block,
  output logic [3:0]            retire_issue,

  // Fetch of a listed block
  input  logic                  fetch_valid,
  input  logic [11:0]           fetch_block,
  input  logic [1:0]            fetch_pool,
  output logic                  fetch_issue,
  output logic [3:0]            early_valid,
  output logic [3:0]            load_valid,
  output logic [63:0]           load_bitmap,
  output logic [3:0]            add_valid,
  output logic [6:0]            add_count,

  // Pending frees to a list head
  input  logic [11:0]           check_block,
  output logic                  check_busy,

  // Threshold crossings, one record per word
  output logic                  move_valid,
  output logic [1:0]            move_macro,
  output logic [7:0]            move_word,
  output logic [3:0][1:0]       move_kind,
  output logic [3:0][1:0]       move_pool,
  input  logic                  move_done,

  // Frees that found a clear bit
  output logic [2:0]            clear_count,

  // Bitmap macros
  output logic [3:0]            bitmap_ce,
  output logic [3:0]            bitmap_we,
  output logic [3:0][7:0]       bitmap_addr,
  output logic [255:0]          bitmap_wdata,
  input  logic [3:0][255:0]     bitmap_rdata
);

  localparam int ENTRIES = 4;
  localparam int RECORDS = 8;

  localparam logic [1:0] OP_FREE   = 2'd0;
  localparam logic [1:0] OP_RETIRE = 2'd1;
  localparam logic [1:0] OP_FETCH  = 2'd2;

  localparam logic [1:0] MOVE_NONE    = 2'd0;
  localparam logic [1:0] MOVE_LIST    = 2'd1;
  localparam logic [1:0] MOVE_RELEASE = 2'd2;
  localparam logic [1:0] MOVE_UNLINK  = 2'd3;

  // Merge queue entries, each with the entries older than itself
  logic [ENTRIES-1:0]                 queue_valid;
  logic [ENTRIES-1:0]                 queue_passed;
  logic [ENTRIES-1:0][ENTRIES-1:0]    queue_older;
  logic [ENTRIES-1:0][1:0]            queue_macro;
  logic [ENTRIES-1:0][7:0]            queue_word;
  logic [ENTRIES-1:0][2:0]            queue_count;
  logic [ENTRIES-1:0][3:0]            queue_lanes;
  logic [ENTRIES-1:0][3:0][1:0]       queue_lane_pool;
  logic [ENTRIES-1:0][3:0][1:0]       queue_free_lane;
  logic [ENTRIES-1:0][3:0][5:0]       queue_free_index;

  // Port pipeline: read, capture, modify, account, record
  logic                               read_valid;
  logic [1:0]                         read_op;
  logic [1:0]                         read_macro;
  logic [7:0]                         read_word;
  logic [1:0]                         read_lane;
  logic [1:0]                         read_pool;
  logic [2:0]                         read_count;
  logic [3:0]                         read_lanes;
  logic [3:0][1:0]                    read_lane_pool;
  logic [3:0][1:0]                    read_free_lane;
  logic [3:0][5:0]                    read_free_index;

  logic                               capture_valid;
  logic [1:0]                         capture_op;
  logic [1:0]                         capture_macro;
  logic [7:0]                         capture_word;
  logic [1:0]                         capture_lane;
  logic [1:0]                         capture_pool;
  logic [2:0]                         capture_count;
  logic [3:0]                         capture_lanes;
  logic [3:0][1:0]                    capture_lane_pool;
  logic [3:0][1:0]                    capture_free_lane;
  logic [3:0][5:0]                    capture_free_index;

  logic                               modify_valid;
  logic [1:0]                         modify_op;
  logic [1:0]                         modify_macro;
  logic [7:0]                         modify_word;
  logic [1:0]                         modify_lane;
  logic [1:0]                         modify_pool;
  logic [3:0]                         modify_lanes;
  logic [3:0][1:0]                    modify_lane_pool;
  logic [3:0]                         modify_retire_lane;
  logic [3:0][3:0]                    modify_free_lane;
  logic [3:0][7:0]                    modify_free_high;
  logic [3:0][7:0]                    modify_free_low;
  logic [3:0][2:0]                    modify_lane_frees;
  logic [255:0]                       modify_data;

  logic                               account_valid;
  logic [1:0]                         account_op;
  logic [1:0]                         account_macro;
  logic [7:0]                         account_word;
  logic [1:0]                         account_lane;
  logic [1:0]                         account_pool;
  logic [3:0]                         account_lanes;
  logic [3:0][1:0]                    account_lane_pool;
  logic [3:0][2:0]                    account_frees;
  logic [3:0][7:0][3:0]               account_old;
  logic [3:0][7:0][3:0]               account_new;

  logic                               record_valid;
  logic [1:0]                         record_next_macro;
  logic [7:0]                         record_next_word;
  logic [3:0][1:0]                    record_next_kind;
  logic [3:0][1:0]                    record_next_pool;

  // Move queue, oldest record first
  logic [3:0]                         move_count;
  logic [RECORDS-1:0][1:0]            record_macro;
  logic [RECORDS-1:0][7:0]            record_word;
  logic [RECORDS-1:0][3:0][1:0]       record_kind;
  logic [RECORDS-1:0][3:0][1:0]       record_pool;

  // Hold back frees while the move queue could overflow. A write-back puts a
  // whole lane of a full block, which crosses no threshold.
  logic [2:0] writes_in_flight;
  logic       move_room;

  always_comb begin
    writes_in_flight = 3'(record_valid);
    if (read_valid && read_op == OP_FREE) begin
      writes_in_flight = writes_in_flight + 3'd1;
    end
    if (capture_valid && capture_op == OP_FREE) begin
      writes_in_flight = writes_in_flight + 3'd1;
    end
    if (modify_valid && modify_op == OP_FREE) begin
      writes_in_flight = writes_in_flight + 3'd1;
    end
    if (account_valid && account_op == OP_FREE) begin
      writes_in_flight = writes_in_flight + 3'd1;
    end
  end

  assign move_room = move_count + 4'(writes_in_flight) < 4'(RECORDS);

  // A read started next cycle must avoid the macro written then and a word still to be written
  function automatic logic port_blocked(input logic [1:0] macro);
    return capture_valid && capture_op != OP_FETCH && capture_macro == macro;
  endfunction

  function automatic logic word_blocked(input logic [1:0] macro, input logic [7:0] word);
    return read_valid && read_op != OP_FETCH && read_macro == macro && read_word == word;
  endfunction

  // Select one operation: fetch, then write-back, then the oldest ready entry
  logic                 fetch_ready;
  logic [3:0]           retire_ready;
  logic [ENTRIES-1:0]   entry_hold;
  logic [ENTRIES-1:0]   entry_ready;
  logic [ENTRIES-1:0]   entry_select;
  logic [3:0]           retire_select;
  logic                 entry_taken;
  logic                 retire_taken;

  assign fetch_ready = fetch_valid && !port_blocked(fetch_block[1:0]);
  assign fetch_issue = fetch_ready;

  for (genvar pool = 0; pool < 4; pool++) begin : g_retire_ready
    assign retire_ready[pool] = retire_valid[pool]
                             && !port_blocked(retire_block[pool][1:0])
                             && !word_blocked(retire_block[pool][1:0], retire_block[pool][11:4]);
  end

  always_comb begin
    retire_select = '0;
    if (!fetch_ready) begin
      for (int pool = 3; pool >= 0; pool--) begin
        if (retire_ready[pool]) begin
          retire_select = 4'b0001 << pool;
        end
      end
    end
  end

  assign retire_issue = retire_select;
  assign retire_taken = retire_select != '0;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_ready
    logic [ENTRIES-1:0] same_word;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_same_word
      assign same_word[other] = queue_valid[other] && queue_macro[other] == queue_macro[entry]
                             && queue_word[other] == queue_word[entry];
    end

    // Hold an entry that may take the free at F1 in this cycle. An entry that
    // was held and missed the free is not held again until it takes one, so
    // frees to slots in its word cannot keep it from the port.
    assign entry_hold[entry] = free_waiting && queue_valid[entry] && !queue_passed[entry] && queue_count[entry] != 3'd4
                            && queue_macro[entry] == free_block[1:0] && queue_word[entry] == free_block[11:4];

    assign entry_ready[entry] = queue_valid[entry] && move_room
                             && (same_word & queue_older[entry]) == '0
                             && !entry_hold[entry]
                             && !port_blocked(queue_macro[entry])
                             && !word_blocked(queue_macro[entry], queue_word[entry]);

    assign entry_select[entry] = !fetch_ready && !retire_taken && entry_ready[entry]
                              && (entry_ready & queue_older[entry]) == '0;
  end

  assign entry_taken = entry_select != '0;

  // Merge the free into the open entry of its word unless that entry leaves
  // for the port now, or open an entry in a free place. Every older entry of
  // the word holds four frees, so the word has at most one open entry. The
  // place of an entry that leaves now can be opened again, and a full queue
  // still takes a free that merges.
  logic [1:0]         free_macro;
  logic [7:0]         free_word;
  logic [1:0]         free_lane;
  logic [ENTRIES-1:0] mergeable;
  logic [ENTRIES-1:0] staying;
  logic [ENTRIES-1:0] merge_select;
  logic [ENTRIES-1:0] open_select;
  logic               merge;
  logic               offer;

  assign free_macro  = free_block[1:0];
  assign free_word   = free_block[11:4];
  assign free_lane   = free_block[3:2];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_merge_select
    assign mergeable[entry] = queue_valid[entry] && !entry_select[entry]
                           && queue_macro[entry] == free_macro && queue_word[entry] == free_word
                           && queue_count[entry] != 3'd4;
  end

  assign staying      = queue_valid & ~entry_select;
  assign free_accept  = staying != '1 || mergeable != '0;
  assign offer        = free_valid && free_accept;
  assign merge_select = mergeable & {ENTRIES{offer}};

  assign merge = merge_select != '0;

  bm_find_first #(
    .WIDTH       (ENTRIES),
    .INDEX_WIDTH (2)
  ) u_open (
    .bits    (~staying & {ENTRIES{offer && !merge}}),
    .found   (),
    .one_hot (open_select),
    .index   ()
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid  <= '0;
      queue_passed <= '0;
    end else begin
      queue_valid  <= staying | open_select;
      queue_passed <= (entry_hold & ~merge_select) | (queue_passed & ~merge_select & ~open_select);
    end
  end

  // A new entry is younger than every entry still in the queue
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (open_select[entry]) begin
        queue_older[entry] <= staying;
      end else begin
        queue_older[entry] <= queue_older[entry] & ~open_select;
      end
    end
  end

  // Write each entry in place
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                 entry_clk;
    logic [1:0]           macro;
    logic [7:0]           word;
    logic [2:0]           count;
    logic [3:0]           lanes;
    logic [3:0][1:0]      lane_pool;
    logic [3:0][1:0]      free_lanes;
    logic [3:0][5:0]      free_indexes;

    assign queue_macro[entry]      = macro;
    assign queue_word[entry]       = word;
    assign queue_count[entry]      = count;
    assign queue_lanes[entry]      = lanes;
    assign queue_lane_pool[entry]  = lane_pool;
    assign queue_free_lane[entry]  = free_lanes;
    assign queue_free_index[entry] = free_indexes;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || merge_select[entry] || open_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (open_select[entry]) begin
        macro           <= free_macro;
        word            <= free_word;
        count           <= 3'd1;
        lanes           <= 4'b0001 << free_lane;
        lane_pool       <= {4{free_pool}};
        free_lanes[0]   <= free_lane;
        free_indexes[0] <= free_index;
      end else begin
        count                        <= count + 3'd1;
        lanes[free_lane]             <= 1'b1;
        lane_pool[free_lane]         <= free_pool;
        free_lanes[count[1:0]]       <= free_lane;
        free_indexes[count[1:0]]     <= free_index;
      end
    end
  end

  // Load the read stage with the selected operation
  logic [1:0]  retire_pool;
  logic [11:0] selected_block;

  always_comb begin
    retire_pool = '0;
    for (int pool = 0; pool < 4; pool++) begin
      if (retire_select[pool]) begin
        retire_pool = 2'(pool);
      end
    end
  end

  assign selected_block = fetch_ready ? fetch_block : retire_block[retire_pool];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_ready || retire_taken || entry_taken;
    end
  end

  always_ff @(posedge clk) begin
    read_op         <= fetch_ready ? OP_FETCH : (retire_taken ? OP_RETIRE : OP_FREE);
    read_macro      <= selected_block[1:0];
    read_word       <= selected_block[11:4];
    read_lane       <= selected_block[3:2];
    read_pool       <= fetch_ready ? fetch_pool : retire_pool;
    read_lanes      <= 4'b0001 << selected_block[3:2];
    read_lane_pool  <= {4{fetch_ready ? fetch_pool : retire_pool}};
    read_count      <= '0;
    read_free_lane  <= '0;
    read_free_index <= '0;
    if (!fetch_ready && !retire_taken) begin
      read_macro     <= '0;
      read_word      <= '0;
      read_lanes     <= '0;
      read_lane_pool <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_select[entry]) begin
          read_macro      <= queue_macro[entry];
          read_word       <= queue_word[entry];
          read_lanes      <= queue_lanes[entry];
          read_lane_pool  <= queue_lane_pool[entry];
          read_count      <= queue_count[entry];
          read_free_lane  <= queue_free_lane[entry];
          read_free_index <= queue_free_index[entry];
        end
      end
    end
  end

  // Capture stage: decode the positions to change while the macro reads
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      modify_valid  <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      modify_valid  <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_op         <= read_op;
    capture_macro      <= read_macro;
    capture_word       <= read_word;
    capture_lane       <= read_lane;
    capture_pool       <= read_pool;
    capture_count      <= read_count;
    capture_lanes      <= read_lanes;
    capture_lane_pool  <= read_lane_pool;
    capture_free_lane  <= read_free_lane;
    capture_free_index <= read_free_index;

    modify_op          <= capture_op;
    modify_macro       <= capture_macro;
    modify_word        <= capture_word;
    modify_lane        <= capture_lane;
    modify_pool        <= capture_pool;
    modify_lanes       <= capture_lanes;
    modify_lane_pool   <= capture_lane_pool;
    modify_retire_lane <= (capture_op == OP_RETIRE) ? 4'b0001 << capture_lane : 4'b0000;
    for (int index = 0; index < 4; index++) begin
      if (capture_op == OP_FREE && 3'(index) < capture_count) begin
        modify_free_lane[index] <= 4'b0001 << capture_free_lane[index];
      end else begin
        modify_free_lane[index] <= 4'b0000;
      end
      modify_free_high[index] <= 8'b0000_0001 << capture_free_index[index][5:3];
      modify_free_low[index]  <= 8'b0000_0001 << capture_free_index[index][2:0];
    end
  end

  // Frees per lane
  logic [3:0][2:0] capture_lane_frees;

  always_comb begin
    capture_lane_frees = '0;
    for (int index = 0; index < 4; index++) begin
      if (capture_op == OP_FREE && 3'(index) < capture_count) begin
        capture_lane_frees[capture_free_lane[index]] = capture_lane_frees[capture_free_lane[index]] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    modify_lane_frees <= capture_lane_frees;
  end

  // Register the word read in the cycle before
  logic capture_clk;

  bm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rst || capture_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    modify_data <= bitmap_rdata[capture_macro];
  end

  // Segments of each lane's pool
  logic [3:0][63:0] lane_segments;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_segments
    always_comb begin
      case (modify_lane_pool[lane])
        2'd0:    lane_segments[lane] = {64{1'b1}};
        2'd1:    lane_segments[lane] = {32'd0, {32{1'b1}}};
        2'd2:    lane_segments[lane] = {56'd0, 8'hff};
        default: lane_segments[lane] = {60'd0, 4'hf};
      endcase
    end
  end

  // Modify stage: clear the freed bits, or mark every segment of a written-back block in use
  logic [3:0][63:0] old_lanes;
  logic [3:0][63:0] new_lanes;
  logic             modify_write;

  assign old_lanes    = modify_data;
  assign modify_write = modify_valid && modify_op != OP_FETCH;

  for (genvar lane = 0; lane < 4; lane++) begin : g_new_lane
    for (genvar position = 0; position < 64; position++) begin : g_bit
      logic cleared;

      assign cleared = (modify_free_lane[0][lane] && modify_free_high[0][position / 8] && modify_free_low[0][position % 8])
                    || (modify_free_lane[1][lane] && modify_free_high[1][position / 8] && modify_free_low[1][position % 8])
                    || (modify_free_lane[2][lane] && modify_free_high[2][position / 8] && modify_free_low[2][position % 8])
                    || (modify_free_lane[3][lane] && modify_free_high[3][position / 8] && modify_free_low[3][position % 8]);

      assign new_lanes[lane][position] = modify_retire_lane[lane] ? lane_segments[lane][position]
                                       : old_lanes[lane][position] && !cleared;
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_port
    logic write_here;

    assign write_here         = modify_write && modify_macro == 2'(macro);
    assign bitmap_ce[macro]   = write_here || (read_valid && read_macro == 2'(macro));
    assign bitmap_we[macro]   = write_here;
    assign bitmap_addr[macro] = write_here ? modify_word : read_word;
  end

  assign bitmap_wdata = new_lanes;

  for (genvar pool = 0; pool < 4; pool++) begin : g_slot_ports
    assign early_valid[pool] = read_valid && read_op == OP_FETCH && read_pool == 2'(pool);
    assign load_valid[pool]  = modify_valid && modify_op == OP_FETCH && modify_pool == 2'(pool);
  end

  assign load_bitmap = old_lanes[modify_lane];

  // Count free segments per 8-bit group, before and after
  logic [3:0][7:0][3:0] old_groups;
  logic [3:0][7:0][3:0] new_groups;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_count
    for (genvar group = 0; group < 8; group++) begin : g_group
      bm_group_count u_old (
        .bits  (~old_lanes[lane][8*group +: 8] & lane_segments[lane][8*group +: 8]),
        .count (old_groups[lane][group])
      );

      bm_group_count u_new (
        .bits  (~new_lanes[lane][8*group +: 8] & lane_segments[lane][8*group +: 8]),
        .count (new_groups[lane][group])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      account_valid <= 1'b0;
    end else begin
      account_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    account_op        <= modify_op;
    account_macro     <= modify_macro;
    account_word      <= modify_word;
    account_lane      <= modify_lane;
    account_pool      <= modify_pool;
    account_lanes     <= modify_lanes;
    account_lane_pool <= modify_lane_pool;
    account_frees     <= modify_lane_frees;
    account_old       <= old_groups;
    account_new       <= new_groups;
  end

  // Account stage: each lane's crossing from its counts before and after
  logic [3:0][6:0] old_free;
  logic [3:0][6:0] new_free;
  logic [3:0][1:0] lane_kind;
  logic [3:0][2:0] lane_clear;

  for (genvar lane = 0; lane < 4; lane++) begin : g_crossing
    logic [1:0] pool;
    logic [6:0] segments;
    logic [6:0] threshold;

    assign pool           = account_lane_pool[lane];
    assign segments       = (pool == 2'd0) ? 7'd64 : (pool == 2'd1) ? 7'd32 : (pool == 2'd2) ? 7'd8 : 7'd4;
    assign threshold      = segments >> 2;
    assign old_free[lane] = ((7'(account_old[lane][0]) + 7'(account_old[lane][1]))
                           + (7'(account_old[lane][2]) + 7'(account_old[lane][3])))
                          + ((7'(account_old[lane][4]) + 7'(account_old[lane][5]))
                           + (7'(account_old[lane][6]) + 7'(account_old[lane][7])));
    assign new_free[lane] = ((7'(account_new[lane][0]) + 7'(account_new[lane][1]))
                           + (7'(account_new[lane][2]) + 7'(account_new[lane][3])))
                          + ((7'(account_new[lane][4]) + 7'(account_new[lane][5]))
                           + (7'(account_new[lane][6]) + 7'(account_new[lane][7])));

    always_comb begin
      lane_kind[lane] = MOVE_NONE;
      if (account_valid && account_op == OP_FREE && account_lanes[lane]) begin
        if (new_free[lane] == segments && old_free[lane] != segments) begin
          lane_kind[lane] = (old_free[lane] < threshold) ? MOVE_RELEASE : MOVE_UNLINK;
        end else if (new_free[lane] >= threshold && old_free[lane] < threshold) begin
          lane_kind[lane] = MOVE_LIST;
        end
      end
    end

    assign lane_clear[lane] = (account_valid && account_op == OP_FREE)
                            ? account_frees[lane] - 3'(new_free[lane] - old_free[lane]) : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count  <= '0;
      record_valid <= 1'b0;
    end else begin
      clear_count  <= lane_clear[0] + lane_clear[1] + lane_clear[2] + lane_clear[3];
      record_valid <= lane_kind != '0;
    end
  end

  always_ff @(posedge clk) begin
    record_next_macro <= account_macro;
    record_next_word  <= account_word;
    record_next_kind  <= lane_kind;
    record_next_pool  <= account_lane_pool;
  end

  for (genvar pool = 0; pool < 4; pool++) begin : g_add
    assign add_valid[pool] = account_valid && account_op == OP_FETCH && account_pool == 2'(pool);
  end

  assign add_count = old_free[account_lane];

  // Queue the record of the word's crossings
  always_ff @(posedge clk) begin
    if (rst) begin
      move_count <= '0;
    end else begin
      move_count <= move_count + 4'(record_valid) - 4'(move_done);
    end
  end

  logic                         record_clk;
  logic [RECORDS-1:0][1:0]      shifted_macro;
  logic [RECORDS-1:0][7:0]      shifted_word;
  logic [RECORDS-1:0][3:0][1:0] shifted_kind;
  logic [RECORDS-1:0][3:0][1:0] shifted_pool;
  logic [2:0]                   tail;

  always_comb begin
    shifted_macro = record_macro;
    shifted_word  = record_word;
    shifted_kind  = record_kind;
    shifted_pool  = record_pool;
    tail          = 3'(move_count);
    if (move_done) begin
      for (int record = 0; record < RECORDS - 1; record++) begin
        shifted_macro[record] = record_macro[record + 1];
        shifted_word[record]  = record_word[record + 1];
        shifted_kind[record]  = record_kind[record + 1];
        shifted_pool[record]  = record_pool[record + 1];
      end
      tail = 3'(move_count - 4'd1);
    end
    if (record_valid) begin
      shifted_macro[tail] = record_next_macro;
      shifted_word[tail]  = record_next_word;
      shifted_kind[tail]  = record_next_kind;
      shifted_pool[tail]  = record_next_pool;
    end
  end

  bm_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rst || record_valid || move_done),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_macro <= shifted_macro;
    record_word  <= shifted_word;
    record_kind  <= shifted_kind;
    record_pool  <= shifted_pool;
  end

  assign move_valid = move_count != 4'd0;
  assign move_macro = record_macro[0];
  assign move_word  = record_word[0];
  assign move_kind  = record_kind[0];
  assign move_pool  = record_pool[0];

  // Look for frees to a list head anywhere in flight
  logic [1:0] check_macro;
  logic [7:0] check_word;
  logic [1:0] check_lane;

  assign check_macro = check_block[1:0];
  assign check_word  = check_block[11:4];
  assign check_lane  = check_block[3:2];

  function automatic logic holds_free(input logic valid, input logic [1:0] op, input logic [1:0] macro,
                                      input logic [7:0] word, input logic [3:0] lanes);
    return valid && op == OP_FREE && macro == check_macro && word == check_word && lanes[check_lane];
  endfunction

  always_comb begin
    check_busy = free_valid && free_block == check_block;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (holds_free(queue_valid[entry], OP_FREE, queue_macro[entry], queue_word[entry], queue_lanes[entry])) begin
        check_busy = 1'b1;
      end
    end
    if (holds_free(read_valid, read_op, read_macro, read_word, read_lanes)
        || holds_free(capture_valid, capture_op, capture_macro, capture_word, capture_lanes)
        || holds_free(modify_valid, modify_op, modify_macro, modify_word, modify_lanes)
        || holds_free(account_valid, account_op, account_macro, account_word, account_lanes)) begin
      check_busy = 1'b1;
    end
    if (record_valid && record_next_macro == check_macro && record_next_word == check_word
        && record_next_kind[check_lane] != MOVE_NONE) begin
      check_busy = 1'b1;
    end
    for (int record = 0; record < RECORDS; record++) begin
      if (4'(record) < move_count && record_macro[record] == check_macro
          && record_word[record] == check_word && record_kind[record][check_lane] != MOVE_NONE) begin
        check_busy = 1'b1;
      end
    end
  end

endmodule
