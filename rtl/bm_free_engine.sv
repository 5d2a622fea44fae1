// Free engine and bitmap port

module bm_free_engine (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Frees that miss every slot
  input  logic                  free_valid,
  input  logic [11:0]           free_block,
  input  logic [5:0]            free_index,
  input  logic [1:0]            free_pool,
  output logic                  free_accept,

  // Write-backs of retired slots
  input  logic [3:0]            retire_valid,
  input  logic [3:0][11:0]      retire_block,
  input  logic [3:0][63:0]      retire_bitmap,
  output logic [3:0]            retire_issue,
  output logic [3:0]            retire_write,

  // Fetch of a listed block
  input  logic                  fetch_valid,
  input  logic [11:0]           fetch_block,
  input  logic [1:0]            fetch_pool,
  output logic                  fetch_issue,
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
  localparam int RECORDS = 5;

  localparam logic [1:0] OP_FREE   = 2'd0;
  localparam logic [1:0] OP_RETIRE = 2'd1;
  localparam logic [1:0] OP_FETCH  = 2'd2;

  localparam logic [1:0] MOVE_NONE    = 2'd0;
  localparam logic [1:0] MOVE_LIST    = 2'd1;
  localparam logic [1:0] MOVE_RELEASE = 2'd2;
  localparam logic [1:0] MOVE_UNLINK  = 2'd3;

  // Merge queue, oldest entry first
  logic [ENTRIES-1:0]                 queue_valid;
  logic [ENTRIES-1:0]                 queue_fresh;
  logic [ENTRIES-1:0][1:0]            queue_macro;
  logic [ENTRIES-1:0][7:0]            queue_word;
  logic [ENTRIES-1:0][2:0]            queue_count;
  logic [ENTRIES-1:0][3:0]            queue_lanes;
  logic [ENTRIES-1:0][3:0][1:0]       queue_lane_pool;
  logic [ENTRIES-1:0][3:0][1:0]       queue_free_lane;
  logic [ENTRIES-1:0][3:0][5:0]       queue_free_index;

  // Port pipeline: read, capture, modify, account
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
  logic [2:0]                         modify_count;
  logic [3:0]                         modify_lanes;
  logic [3:0][1:0]                    modify_lane_pool;
  logic [3:0][1:0]                    modify_free_lane;
  logic [3:0][5:0]                    modify_free_index;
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
  logic [3:0][3:0][4:0]               account_old;
  logic [3:0][3:0][4:0]               account_new;

  // Move queue, oldest record first
  logic [2:0]                         move_count;
  logic [RECORDS-1:0][1:0]            record_macro;
  logic [RECORDS-1:0][7:0]            record_word;
  logic [RECORDS-1:0][3:0][1:0]       record_kind;
  logic [RECORDS-1:0][3:0][1:0]       record_pool;

  // Count the writes that may still add a record
  logic [2:0] writes_in_flight;
  logic       move_room;

  always_comb begin
    writes_in_flight = '0;
    if (read_valid && read_op != OP_FETCH) begin
      writes_in_flight = writes_in_flight + 3'd1;
    end
    if (capture_valid && capture_op != OP_FETCH) begin
      writes_in_flight = writes_in_flight + 3'd1;
    end
    if (modify_valid && modify_op != OP_FETCH) begin
      writes_in_flight = writes_in_flight + 3'd1;
    end
    if (account_valid && account_op != OP_FETCH) begin
      writes_in_flight = writes_in_flight + 3'd1;
    end
  end

  assign move_room = 4'(move_count) + 4'(writes_in_flight) < 4'(RECORDS);

  // Words that a read started in the next cycle must avoid
  function automatic logic port_blocked(input logic [1:0] macro);
    return capture_valid && capture_op != OP_FETCH && capture_macro == macro;
  endfunction

  function automatic logic word_blocked(input logic [1:0] macro, input logic [7:0] word);
    return read_valid && read_op != OP_FETCH && read_macro == macro && read_word == word;
  endfunction

  // Select one operation for the port
  logic                 fetch_ready;
  logic [3:0]           retire_ready;
  logic [ENTRIES-1:0]   entry_ready;
  logic [ENTRIES-1:0]   entry_select;
  logic [3:0]           retire_select;
  logic                 entry_taken;

  assign fetch_ready = fetch_valid && !port_blocked(fetch_block[1:0]);

  for (genvar pool = 0; pool < 4; pool++) begin : g_retire_ready
    assign retire_ready[pool] = retire_valid[pool] && move_room
                             && !port_blocked(retire_block[pool][1:0])
                             && !word_blocked(retire_block[pool][1:0], retire_block[pool][11:4]);
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_ready
    logic older_same_word;

    always_comb begin
      older_same_word = 1'b0;
      for (int older = 0; older < entry; older++) begin
        if (queue_valid[older] && queue_macro[older] == queue_macro[entry]
            && queue_word[older] == queue_word[entry]) begin
          older_same_word = 1'b1;
        end
      end
    end

    assign entry_ready[entry] = queue_valid[entry] && move_room && !older_same_word
                             && (queue_count[entry] == 3'd4 || !queue_fresh[entry])
                             && !port_blocked(queue_macro[entry])
                             && !word_blocked(queue_macro[entry], queue_word[entry]);
  end

  always_comb begin
    fetch_issue   = fetch_ready;
    retire_select = '0;
    entry_select  = '0;
    if (!fetch_ready) begin
      for (int pool = 3; pool >= 0; pool--) begin
        if (retire_ready[pool]) begin
          retire_select = 4'b0001 << pool;
        end
      end
      if (retire_select == '0) begin
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
          if (entry_ready[entry]) begin
            entry_select = ENTRIES'(1) << entry;
          end
        end
      end
    end
  end

  assign retire_issue = retire_select;
  assign entry_taken  = |entry_select;

  // Merge the free into an entry of its word, or open a new one
  logic [1:0]         free_macro;
  logic [7:0]         free_word;
  logic [1:0]         free_lane;
  logic [ENTRIES-1:0] merge_match;
  logic [ENTRIES-1:0] merge_select;
  logic               merge;
  logic [2:0]         queue_used;
  logic               open_entry;

  assign free_macro = free_block[1:0];
  assign free_word  = free_block[11:4];
  assign free_lane  = free_block[3:2];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_merge_match
    assign merge_match[entry] = free_valid && queue_valid[entry] && !entry_select[entry]
                             && queue_macro[entry] == free_macro && queue_word[entry] == free_word
                             && queue_count[entry] != 3'd4;
  end

  always_comb begin
    merge_select = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (merge_match[entry]) begin
        merge_select = ENTRIES'(1) << entry;
      end
    end
    queue_used = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      queue_used = queue_used + 3'(queue_valid[entry]);
    end
  end

  assign merge       = |merge_select;
  assign open_entry  = free_valid && !merge && (queue_used != 3'(ENTRIES) || entry_taken);
  assign free_accept = free_valid && (merge || open_entry);

  // Build the next queue: merge in place, close the gap, append at the end
  logic [ENTRIES-1:0]             next_valid;
  logic [ENTRIES-1:0]             next_fresh;
  logic [ENTRIES-1:0][1:0]        next_macro;
  logic [ENTRIES-1:0][7:0]        next_word;
  logic [ENTRIES-1:0][2:0]        next_count;
  logic [ENTRIES-1:0][3:0]        next_lanes;
  logic [ENTRIES-1:0][3:0][1:0]   next_lane_pool;
  logic [ENTRIES-1:0][3:0][1:0]   next_free_lane;
  logic [ENTRIES-1:0][3:0][5:0]   next_free_index;

  always_comb begin
    logic [ENTRIES-1:0] kept;
    int                 slot;

    kept            = queue_valid & ~entry_select;
    next_valid      = '0;
    next_fresh      = '0;
    next_macro      = queue_macro;
    next_word       = queue_word;
    next_count      = queue_count;
    next_lanes      = queue_lanes;
    next_lane_pool  = queue_lane_pool;
    next_free_lane  = queue_free_lane;
    next_free_index = queue_free_index;
    slot            = 0;

    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (kept[entry]) begin
        next_valid[slot]      = 1'b1;
        next_macro[slot]      = queue_macro[entry];
        next_word[slot]       = queue_word[entry];
        next_count[slot]      = queue_count[entry];
        next_lanes[slot]      = queue_lanes[entry];
        next_lane_pool[slot]  = queue_lane_pool[entry];
        next_free_lane[slot]  = queue_free_lane[entry];
        next_free_index[slot] = queue_free_index[entry];
        if (merge_select[entry]) begin
          next_fresh[slot]                              = 1'b1;
          next_count[slot]                              = queue_count[entry] + 3'd1;
          next_lanes[slot][free_lane]                   = 1'b1;
          next_lane_pool[slot][free_lane]               = free_pool;
          next_free_lane[slot][queue_count[entry][1:0]]  = free_lane;
          next_free_index[slot][queue_count[entry][1:0]] = free_index;
        end
        slot = slot + 1;
      end
    end

    if (open_entry) begin
      next_valid[slot]              = 1'b1;
      next_fresh[slot]              = 1'b1;
      next_macro[slot]              = free_macro;
      next_word[slot]               = free_word;
      next_count[slot]              = 3'd1;
      next_lanes[slot]              = 4'b0001 << free_lane;
      next_lane_pool[slot]          = {4{free_pool}};
      next_free_lane[slot][0]       = free_lane;
      next_free_index[slot][0]      = free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_fresh <= '0;
    end else begin
      queue_valid <= next_valid;
      queue_fresh <= next_fresh;
    end
  end

  logic queue_clk;

  bm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (rst || entry_taken || free_accept),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_macro      <= next_macro;
    queue_word       <= next_word;
    queue_count      <= next_count;
    queue_lanes      <= next_lanes;
    queue_lane_pool  <= next_lane_pool;
    queue_free_lane  <= next_free_lane;
    queue_free_index <= next_free_index;
  end

  // Load the read stage with the selected operation
  logic [1:0] retire_pool;

  always_comb begin
    retire_pool = '0;
    for (int pool = 0; pool < 4; pool++) begin
      if (retire_select[pool]) begin
        retire_pool = 2'(pool);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_issue || |retire_select || entry_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      read_op         <= OP_FETCH;
      read_macro      <= fetch_block[1:0];
      read_word       <= fetch_block[11:4];
      read_lane       <= fetch_block[3:2];
      read_pool       <= fetch_pool;
      read_lanes      <= 4'b0001 << fetch_block[3:2];
      read_lane_pool  <= {4{fetch_pool}};
      read_count      <= '0;
    end else if (|retire_select) begin
      read_op         <= OP_RETIRE;
      read_macro      <= retire_block[retire_pool][1:0];
      read_word       <= retire_block[retire_pool][11:4];
      read_lane       <= retire_block[retire_pool][3:2];
      read_pool       <= retire_pool;
      read_lanes      <= 4'b0001 << retire_block[retire_pool][3:2];
      read_lane_pool  <= {4{retire_pool}};
      read_count      <= '0;
    end else begin
      read_op         <= OP_FREE;
      read_macro      <= '0;
      read_word       <= '0;
      read_lane       <= '0;
      read_pool       <= '0;
      read_lanes      <= '0;
      read_lane_pool  <= '0;
      read_count      <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_select[entry]) begin
          read_macro     <= queue_macro[entry];
          read_word      <= queue_word[entry];
          read_lanes     <= queue_lanes[entry];
          read_lane_pool <= queue_lane_pool[entry];
          read_count     <= queue_count[entry];
        end
      end
    end
    read_free_lane  <= '0;
    read_free_index <= '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_select[entry]) begin
        read_free_lane  <= queue_free_lane[entry];
        read_free_index <= queue_free_index[entry];
      end
    end
  end

  // Advance the capture and modify stages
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
    modify_count       <= capture_count;
    modify_lanes       <= capture_lanes;
    modify_lane_pool   <= capture_lane_pool;
    modify_free_lane   <= capture_free_lane;
    modify_free_index  <= capture_free_index;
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

  // Apply the frees or the retired bitmap to the word
  logic [3:0][63:0] old_lanes;
  logic [3:0][63:0] new_lanes;
  logic [3:0][2:0]  lane_frees;
  logic             modify_write;

  assign old_lanes    = modify_data;
  assign modify_write = modify_valid && modify_op != OP_FETCH;

  always_comb begin
    new_lanes  = old_lanes;
    lane_frees = '0;
    if (modify_op == OP_RETIRE) begin
      new_lanes[modify_lane] = retire_bitmap[modify_pool];
    end else if (modify_op == OP_FREE) begin
      for (int index = 0; index < 4; index++) begin
        if (3'(index) < modify_count) begin
          new_lanes[modify_free_lane[index]][modify_free_index[index]] = 1'b0;
          lane_frees[modify_free_lane[index]] = lane_frees[modify_free_lane[index]] + 3'd1;
        end
      end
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
    assign retire_write[pool] = modify_valid && modify_op == OP_RETIRE && modify_pool == 2'(pool);
    assign load_valid[pool]   = modify_valid && modify_op == OP_FETCH && modify_pool == 2'(pool);
  end

  assign load_bitmap = old_lanes[modify_lane];

  // Count free segments per 16-bit group, before and after
  logic [3:0][3:0][4:0] old_groups;
  logic [3:0][3:0][4:0] new_groups;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_count
    logic [63:0] segments;

    always_comb begin
      case (modify_lane_pool[lane])
        2'd0:    segments = {64{1'b1}};
        2'd1:    segments = {32'd0, {32{1'b1}}};
        2'd2:    segments = {56'd0, 8'hff};
        default: segments = {60'd0, 4'hf};
      endcase
    end

    for (genvar group = 0; group < 4; group++) begin : g_group
      bm_group_count u_old (
        .bits  (~old_lanes[lane][16*group +: 16] & segments[16*group +: 16]),
        .count (old_groups[lane][group])
      );

      bm_group_count u_new (
        .bits  (~new_lanes[lane][16*group +: 16] & segments[16*group +: 16]),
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
    account_frees     <= lane_frees;
    account_old       <= old_groups;
    account_new       <= new_groups;
  end

  // Find each lane's crossing from its counts before and after
  logic [3:0][6:0] old_free;
  logic [3:0][6:0] new_free;
  logic [3:0][1:0] lane_kind;
  logic [3:0][2:0] lane_clear;

  for (genvar lane = 0; lane < 4; lane++) begin : g_crossing
    logic [6:0] segments;
    logic [6:0] threshold;
    logic [1:0] pool;

    assign pool           = account_lane_pool[lane];
    assign segments       = 7'd64 >> ((pool == 2'd0) ? 0 : (pool == 2'd1) ? 1 : (pool == 2'd2) ? 3 : 4);
    assign threshold      = segments >> 2;
    assign old_free[lane] = 7'(account_old[lane][0]) + 7'(account_old[lane][1])
                          + 7'(account_old[lane][2]) + 7'(account_old[lane][3]);
    assign new_free[lane] = 7'(account_new[lane][0]) + 7'(account_new[lane][1])
                          + 7'(account_new[lane][2]) + 7'(account_new[lane][3]);

    // A retired block counts as full before its write-back
    always_comb begin
      logic [6:0] prior_free;

      prior_free       = (account_op == OP_RETIRE) ? 7'd0 : old_free[lane];
      lane_kind[lane] = MOVE_NONE;
      lane_clear[lane] = '0;
      if (account_valid && account_op != OP_FETCH && account_lanes[lane]) begin
        if (new_free[lane] == segments && prior_free != segments) begin
          lane_kind[lane] = (prior_free < threshold) ? MOVE_RELEASE : MOVE_UNLINK;
        end else if (new_free[lane] >= threshold && prior_free < threshold) begin
          lane_kind[lane] = MOVE_LIST;
        end
      end
      if (account_valid && account_op == OP_FREE) begin
        lane_clear[lane] = account_frees[lane] - 3'(new_free[lane] - prior_free);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
    end else begin
      clear_count <= lane_clear[0] + lane_clear[1] + lane_clear[2] + lane_clear[3];
    end
  end

  for (genvar pool = 0; pool < 4; pool++) begin : g_add
    assign add_valid[pool] = account_valid && account_op == OP_FETCH && account_pool == 2'(pool);
  end

  assign add_count = old_free[account_lane];

  // Queue the record of the word's crossings
  logic record_push;

  assign record_push = |lane_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      move_count <= '0;
    end else begin
      move_count <= move_count + 3'(record_push) - 3'(move_done);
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
    tail          = move_count;
    if (move_done) begin
      for (int record = 0; record < RECORDS - 1; record++) begin
        shifted_macro[record] = record_macro[record + 1];
        shifted_word[record]  = record_word[record + 1];
        shifted_kind[record]  = record_kind[record + 1];
        shifted_pool[record]  = record_pool[record + 1];
      end
      tail = move_count - 3'd1;
    end
    if (record_push) begin
      shifted_macro[tail] = account_macro;
      shifted_word[tail]  = account_word;
      shifted_kind[tail]  = lane_kind;
      shifted_pool[tail]  = account_lane_pool;
    end
  end

  bm_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rst || record_push || move_done),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_macro <= shifted_macro;
    record_word  <= shifted_word;
    record_kind  <= shifted_kind;
    record_pool  <= shifted_pool;
  end

  assign move_valid = move_count != 3'd0;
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

  always_comb begin
    check_busy = free_valid && free_block == check_block;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (queue_valid[entry] && queue_macro[entry] == check_macro && queue_word[entry] == check_word
          && queue_lanes[entry][check_lane]) begin
        check_busy = 1'b1;
      end
    end
    if (read_valid && read_op == OP_FREE && read_macro == check_macro && read_word == check_word
        && read_lanes[check_lane]) begin
      check_busy = 1'b1;
    end
    if (capture_valid && capture_op == OP_FREE && capture_macro == check_macro
        && capture_word == check_word && capture_lanes[check_lane]) begin
      check_busy = 1'b1;
    end
    if (modify_valid && modify_op == OP_FREE && modify_macro == check_macro
        && modify_word == check_word && modify_lanes[check_lane]) begin
      check_busy = 1'b1;
    end
    if (account_valid && account_op == OP_FREE && account_macro == check_macro
        && account_word == check_word && account_lanes[check_lane]) begin
      check_busy = 1'b1;
    end
    for (int record = 0; record < RECORDS; record++) begin
      if (3'(record) < move_count && record_macro[record] == check_macro
          && record_word[record] == check_word && record_kind[record][check_lane] != MOVE_NONE) begin
        check_busy = 1'b1;
      end
    end
  end

endmodule
