// Write lane

module bm_write_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Write jobs
  input  logic         job_push,
  input  logic         job_drop,
  input  logic [5:0]   job_beats,
  input  logic [1:0]   job_pool_a,
  input  logic [17:0]  job_seg_a,
  input  logic [17:0]  job_seg_b,
  output logic         job_space_ok,

  // Staging
  output logic         stage_pop,
  input  logic [7:0]   stage_avail,

  // Bank credit
  output logic [15:0]  claim_hot,
  input  logic         claim_grant,

  // Memory writes
  output logic         mem_wr_valid,
  output logic [3:0]   mem_wr_bank,
  output logic [13:0]  mem_wr_addr,
  output logic [3:0]   mem_wr_beats,
  output logic         mem_wvalid,
  output logic         mem_wlast,
  output logic [7:0]   written_tag
);

  localparam int JOB_DEPTH = 32;
  localparam int JOB_BITS = 46;

  // Split the packet's beats over its segments
  logic [4:0]  push_units;
  logic [4:0]  push_beats_a;
  logic [5:0]  push_beats_b;
  logic [3:0]  push_bank_a;
  logic [13:0] push_addr_a;
  logic [3:0]  push_bank_b;
  logic [13:0] push_addr_b;
  logic [JOB_BITS-1:0] push_job;

  always_comb begin
    case (job_pool_a)
      2'd0:    push_units = 5'd1;
      2'd1:    push_units = 5'd2;
      2'd2:    push_units = 5'd8;
      default: push_units = 5'd16;
    endcase
    if (job_drop)
      push_units = 5'd16;
  end

  assign push_beats_a = job_beats > 6'(push_units) ? push_units : job_beats[4:0];
  assign push_beats_b = job_beats - 6'(push_beats_a);

  bm_bank_mapper u_map_a (
    .segment (job_seg_a),
    .bank    (push_bank_a),
    .address (push_addr_a)
  );

  bm_bank_mapper u_map_b (
    .segment (job_seg_b),
    .bank    (push_bank_b),
    .address (push_addr_b)
  );

  assign push_job = {job_drop,
                     4'(push_beats_a - 5'd1),
                     push_beats_b != 6'd0,
                     4'(push_beats_b - 6'd1),
                     push_bank_a,
                     push_addr_a,
                     push_bank_b,
                     push_addr_b};

  // Job queue
  logic [JOB_BITS-1:0] job_entry [JOB_DEPTH];
  logic [4:0] job_write_ptr;
  logic [4:0] job_read_ptr;
  logic [5:0] job_count;
  logic       job_take;

  for (genvar index = 0; index < JOB_DEPTH; index++) begin : g_job
    logic                entry_clk;
    logic [JOB_BITS-1:0] stored;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((job_push && job_write_ptr == 5'(index)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= push_job;

    assign job_entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write_ptr <= '0;
      job_read_ptr <= '0;
      job_count <= '0;
      job_space_ok <= 1'b0;
    end else begin
      job_write_ptr <= job_write_ptr + 5'(job_push);
      job_read_ptr <= job_read_ptr + 5'(job_take);
      job_count <= job_count + 6'(job_push) - 6'(job_take);
      job_space_ok <= job_count + 6'(job_push) - 6'(job_take) <= 6'(JOB_DEPTH - 12);
    end
  end

  // Head job
  logic        head_valid;
  logic        head_drop;
  logic [3:0]  head_beats_a;
  logic        head_two;
  logic [3:0]  head_beats_b;
  logic [3:0]  head_bank_a;
  logic [13:0] head_addr_a;
  logic [3:0]  head_bank_b;
  logic [13:0] head_addr_b;
  logic        head_used;
  logic        head_clk;

  assign job_take = (!head_valid || head_used) && job_count != 6'd0;

  bm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (job_take || rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    {head_drop, head_beats_a, head_two, head_beats_b,
     head_bank_a, head_addr_a, head_bank_b, head_addr_b} <= job_entry[job_read_ptr];

  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (job_take)
      head_valid <= 1'b1;
    else if (head_used)
      head_valid <= 1'b0;
  end

  // Current segment and the second segment of its packet
  logic        chunk_valid;
  logic        chunk_drop;
  logic [3:0]  chunk_beats;
  logic [3:0]  chunk_bank;
  logic [13:0] chunk_addr;
  logic        chunk_last;
  logic        second_valid;
  logic        second_drop;
  logic [3:0]  second_beats;
  logic [3:0]  second_bank;
  logic [13:0] second_addr;
  logic        want;
  logic        go;
  logic        advance;
  logic        chunk_clk;
  logic        second_clk;

  assign go = want && (chunk_drop || claim_grant);
  assign advance = go || !chunk_valid;
  assign head_used = advance && !second_valid && head_valid;

  // Pick the segment that follows the current one
  logic        next_valid;
  logic        next_drop;
  logic [3:0]  next_beats;
  logic [3:0]  next_bank;
  logic [13:0] next_addr;
  logic        next_last;

  always_comb begin
    if (second_valid) begin
      next_valid = 1'b1;
      next_drop = second_drop;
      next_beats = second_beats;
      next_bank = second_bank;
      next_addr = second_addr;
      next_last = 1'b1;
    end else begin
      next_valid = head_valid;
      next_drop = head_drop;
      next_beats = head_beats_a;
      next_bank = head_bank_a;
      next_addr = head_addr_a;
      next_last = !head_two;
    end
  end

  bm_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_drop <= next_drop;
    chunk_beats <= next_beats;
    chunk_bank <= next_bank;
    chunk_addr <= next_addr;
    chunk_last <= next_last;
  end

  bm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (head_used || rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_drop <= head_drop;
    second_beats <= head_beats_b;
    second_bank <= head_bank_b;
    second_addr <= head_addr_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (advance) begin
      chunk_valid <= next_valid;
      second_valid <= !second_valid && head_valid && head_two;
    end
  end

  // Decide next cycle's claim
  // A segment is wanted once every one of its beats is in staging beyond
  // the pops still owed to earlier segments, and once those pops end by the
  // next cycle, so that its own pops follow them without a gap.
  logic [4:0] pops_left;
  logic [7:0] owed_now;
  logic [7:0] owed_after_go;
  logic       pops_ending;
  logic       chunk_ready;
  logic       next_ready;
  logic       next_ready_after_go;
  logic       want_next;
  logic       want_drop;
  logic [3:0] want_bank;
  logic [15:0] want_hot;

  assign owed_now = 8'(pops_left);
  assign owed_after_go = 8'(pops_left) + 8'd1;
  assign pops_ending = pops_left <= 5'd2;

  assign chunk_ready = chunk_valid && pops_ending
                    && stage_avail >= owed_now + 8'(chunk_beats) + 8'd1;
  assign next_ready = next_valid && pops_ending
                   && stage_avail >= owed_now + 8'(next_beats) + 8'd1;
  assign next_ready_after_go = next_valid && chunk_beats == 4'd0
                            && stage_avail >= owed_after_go + 8'(next_beats) + 8'd1;

  always_comb begin
    if (go) begin
      want_next = next_ready_after_go;
      want_drop = next_drop;
    end else if (chunk_valid) begin
      want_next = chunk_ready;
      want_drop = chunk_drop;
    end else begin
      want_next = next_ready;
      want_drop = next_drop;
    end
  end

  // Register the claimed bank one-hot for the credit unit
  assign want_bank = advance ? next_bank : chunk_bank;

  always_comb begin
    want_hot = '0;
    want_hot[want_bank] = want_next && !want_drop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      want <= 1'b0;
      claim_hot <= '0;
    end else begin
      want <= want_next;
      claim_hot <= want_hot;
    end
  end

  // Pop the segment's beats
  logic active_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      pops_left <= '0;
      active_drop <= 1'b0;
    end else if (go) begin
      pops_left <= 5'(chunk_beats) + 5'd1;
      active_drop <= chunk_drop;
    end else if (pops_left != 5'd0) begin
      pops_left <= pops_left - 5'd1;
    end
  end

  assign stage_pop = pops_left != 5'd0;

  // Flag each beat as it leaves staging
  // A popped beat appears on the staging output register exactly three
  // cycles after its pop, and that register drives mem_wdata, so the valid
  // and last flags are registered here to line up with it.
  logic [1:0] pop_keep;
  logic [1:0] pop_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_keep <= '0;
      pop_last <= '0;
      mem_wvalid <= 1'b0;
      mem_wlast <= 1'b0;
    end else begin
      pop_keep <= {pop_keep[0], stage_pop && !active_drop};
      pop_last <= {pop_last[0], pops_left == 5'd1};
      mem_wvalid <= pop_keep[1];
      mem_wlast <= pop_keep[1] && pop_last[1];
    end
  end

  // Delay the command to one cycle ahead of its first beat
  logic [1:0]  command_valid;
  logic [1:0]  command_last;
  logic [3:0]  command_bank [2];
  logic [13:0] command_addr [2];
  logic [3:0]  command_beats [2];
  logic        command_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= '0;
      command_last <= '0;
    end else begin
      command_valid <= {command_valid[0], go && !chunk_drop};
      command_last <= {command_last[0], chunk_last};
    end
  end

  always_ff @(posedge clk) begin
    command_bank[0] <= chunk_bank;
    command_addr[0] <= chunk_addr;
    command_beats[0] <= chunk_beats;
    command_bank[1] <= command_bank[0];
    command_addr[1] <= command_addr[0];
    command_beats[1] <= command_beats[0];
  end

  bm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid[1] || rst),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    mem_wr_bank <= command_bank[1];
    mem_wr_addr <= command_addr[1];
    mem_wr_beats <= command_beats[1];
  end

  // Count the packets whose writes are all issued
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_wr_valid <= 1'b0;
      written_tag <= '0;
    end else begin
      mem_wr_valid <= command_valid[1];
      written_tag <= written_tag + 8'(command_valid[1] && command_last[1]);
    end
  end

endmodule
