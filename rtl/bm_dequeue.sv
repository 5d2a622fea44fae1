// Dequeue

module bm_dequeue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_ready,

  // Dequeue port
  input  logic [63:0] deq_data,
  input  logic        deq_valid,
  output logic        deq_ready,

  // Write progress
  input  logic [7:0]  written_tag,
  input  logic [7:0]  tag_next,
  input  logic        owner_write,
  input  logic [7:0]  owner_tag,
  input  logic [17:0] owner_segment,

  // Reorder buffer
  input  logic [8:0]  rob_tail,
  input  logic [9:0]  rob_free,
  input  logic        rob_info_ok,
  output logic        rob_reserve,
  output logic [5:0]  rob_beats,
  output logic [7:0]  rob_queue,
  output logic [11:0] rob_length,

  // Headroom return
  output logic        credit_valid,
  output logic [7:0]  credit_queue,
  output logic [5:0]  credit_units,

  // Read commands
  output logic        cmd_push,
  output logic [32:0] cmd_data
);

  localparam int OWNERS = 32;
  localparam int OWNER_BITS = $clog2(OWNERS);

  // Two waiting descriptors ahead of the held one
  // The second place takes the descriptor that arrives in the cycle in which
  // the held one turns out to wait, so deq_ready can come from a flip-flop
  // and still take one descriptor in every cycle.
  logic        wait_valid [2];
  logic [63:0] wait_data [2];
  logic        accept;
  logic        hold_valid;
  logic        hold_done;
  logic        hold_load;

  assign accept = deq_valid && deq_ready;
  assign hold_load = wait_valid[0] && (!hold_valid || hold_done);

  logic [1:0]  wait_load;
  logic [63:0] wait_next [2];

  always_comb begin
    wait_load = '0;
    wait_next[0] = deq_data;
    wait_next[1] = deq_data;
    if (hold_load) begin
      wait_load[0] = wait_valid[1] || accept;
      wait_load[1] = wait_valid[1] && accept;
      if (wait_valid[1])
        wait_next[0] = wait_data[1];
    end else begin
      wait_load[0] = !wait_valid[0] && accept;
      wait_load[1] = wait_valid[0] && !wait_valid[1] && accept;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_wait
    logic        wait_clk;
    logic [63:0] stored;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      (wait_load[index] || rst),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk)
      stored <= wait_next[index];

    assign wait_data[index] = stored;
  end

  logic [1:0] wait_fill;

  assign wait_fill = 2'(wait_valid[0]) + 2'(wait_valid[1]) + 2'(accept) - 2'(hold_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
      deq_ready <= 1'b0;
    end else begin
      wait_valid[0] <= wait_fill != 2'd0;
      wait_valid[1] <= wait_fill == 2'd2;
      deq_ready <= core_ready && wait_fill != 2'd2;
    end
  end

  // Cover the packet from its beat count
  logic [11:0] load_length;
  logic [5:0]  load_beats;
  logic [5:0]  load_units;
  logic [1:0]  load_pool_a;
  logic [1:0]  load_pool_b;
  logic        load_two;
  logic [4:0]  load_beats_a;

  assign load_length = wait_data[0][55:44];
  assign load_beats = load_length[11:6] + 6'(load_length[5:0] != 6'd0);

  always_comb begin
    load_pool_b = 2'd0;
    load_two = 1'b1;
    load_beats_a = 5'd16;
    if (load_beats <= 6'd2) begin
      load_pool_a = 2'(load_beats - 6'd1);
      load_two = 1'b0;
      load_beats_a = 5'(load_beats);
      load_units = load_beats;
    end else if (load_beats <= 6'd4) begin
      load_pool_a = 2'd1;
      load_pool_b = 2'(load_beats - 6'd3);
      load_beats_a = 5'd2;
      load_units = load_beats;
    end else if (load_beats <= 6'd8) begin
      load_pool_a = 2'd2;
      load_two = 1'b0;
      load_beats_a = 5'(load_beats);
      load_units = 6'd8;
    end else if (load_beats <= 6'd10) begin
      load_pool_a = 2'd2;
      load_pool_b = 2'(load_beats - 6'd9);
      load_beats_a = 5'd8;
      load_units = load_beats;
    end else if (load_beats <= 6'd16) begin
      load_pool_a = 2'd3;
      load_two = 1'b0;
      load_beats_a = 5'(load_beats);
      load_units = 6'd16;
    end else if (load_beats <= 6'd18) begin
      load_pool_a = 2'd3;
      load_pool_b = 2'(load_beats - 6'd17);
      load_units = load_beats;
    end else if (load_beats <= 6'd24) begin
      load_pool_a = 2'd3;
      load_pool_b = 2'd2;
      load_units = 6'd24;
    end else begin
      load_pool_a = 2'd3;
      load_pool_b = 2'd3;
      load_units = 6'd32;
    end
  end

  // Held descriptor
  logic [7:0]  hold_queue;
  logic [11:0] hold_length;
  logic [5:0]  hold_beats;
  logic [5:0]  hold_units;
  logic [1:0]  hold_pool_a;
  logic [1:0]  hold_pool_b;
  logic        hold_two;
  logic [4:0]  hold_beats_a;
  logic [17:0] hold_seg_a;
  logic [17:0] hold_seg_b;
  logic [7:0]  hold_tag;
  logic        hold_clk;

  bm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load || rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_queue <= wait_data[0][63:56];
    hold_length <= load_length;
    hold_beats <= load_beats;
    hold_units <= load_units;
    hold_pool_a <= load_pool_a;
    hold_pool_b <= load_pool_b;
    hold_two <= load_two;
    hold_beats_a <= load_beats_a;
    hold_seg_a <= wait_data[0][43:26];
    hold_seg_b <= wait_data[0][25:8];
    hold_tag <= wait_data[0][7:0];
  end

  // First segment of the newest packet of each tag
  // The write lane's job queue limit keeps at most 31 packets pending, so no
  // entry is overwritten while its packet is still pending.
  logic [17:0] owner_entry [OWNERS];

  for (genvar index = 0; index < OWNERS; index++) begin : g_owner
    logic        owner_clk;
    logic [17:0] stored;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((owner_write && owner_tag[OWNER_BITS-1:0] == OWNER_BITS'(index)) || rst),
      .test_enable (scan_en),
      .gated_clk   (owner_clk)
    );

    always_ff @(posedge owner_clk)
      stored <= owner_segment;

    assign owner_entry[index] = stored;
  end

  // Check the write tag a cycle ahead
  // A tag in the pending range belongs to this descriptor only if the
  // pending packet of that tag starts at the same segment, because a segment
  // is freed only when the read of its packet is issued. Once clear, the
  // held descriptor stays clear, because its packet never becomes pending
  // again, even when a newer packet takes the same tag.
  logic [7:0]  pending_count;
  logic [7:0]  hold_distance;
  logic [7:0]  wait_distance;
  logic [17:0] wait_owner;
  logic        wait_pending;
  logic        tag_clear;

  assign pending_count = tag_next - written_tag;
  assign hold_distance = hold_tag - written_tag;
  assign wait_distance = wait_data[0][7:0] - written_tag;
  assign wait_owner = owner_entry[wait_data[0][OWNER_BITS-1:0]];
  assign wait_pending = wait_distance < pending_count && wait_owner == wait_data[0][43:26];

  always_ff @(posedge clk) begin
    if (rst)
      tag_clear <= 1'b0;
    else if (hold_load)
      tag_clear <= !wait_pending;
    else
      tag_clear <= tag_clear || hold_distance >= pending_count;
  end

  // Reserve the reorder slots and push the first segment
  logic second_phase;
  logic [8:0] slot_b;

  assign rob_reserve = hold_valid && !second_phase && tag_clear
                    && rob_free >= 10'(hold_beats) && rob_info_ok;
  assign rob_beats = hold_beats;
  assign rob_queue = hold_queue;
  assign rob_length = hold_length;

  assign hold_done = (rob_reserve && !hold_two) || second_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      second_phase <= 1'b0;
    end else begin
      if (hold_load)
        hold_valid <= 1'b1;
      else if (hold_done)
        hold_valid <= 1'b0;
      second_phase <= rob_reserve && hold_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rob_reserve)
      slot_b <= rob_tail + 9'(hold_beats_a);
  end

  // Push one read command per segment
  logic command_clk;

  bm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (rob_reserve || second_phase || rst),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (second_phase)
      cmd_data <= {hold_pool_b, hold_seg_b, 4'(hold_beats - 6'(hold_beats_a) - 6'd1), slot_b};
    else
      cmd_data <= {hold_pool_a, hold_seg_a, 4'(hold_beats_a - 5'd1), rob_tail};
  end

  // Return the packet's units to its queue
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_push <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      cmd_push <= rob_reserve || second_phase;
      credit_valid <= rob_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (rob_reserve) begin
      credit_queue <= hold_queue;
      credit_units <= hold_units;
    end
  end

endmodule
