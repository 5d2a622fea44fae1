// Ingress stream receiver

module bm_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,
  input  logic [15:0]  cfg_timeout,

  input  logic [511:0] in_tdata,
  input  logic [63:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [19:0]  in_tuser,
  input  logic         in_tvalid,
  output logic         in_tready,

  input  logic         stage_almost_full,
  input  logic         admit_hold,
  output logic         stage_push,
  output logic [511:0] stage_push_data,

  output logic         pkt_valid,
  output logic [7:0]   pkt_queue,
  output logic [11:0]  pkt_length,

  output logic         ev_rx_packet,
  output logic         ev_drop_length,
  output logic         ev_length_error
);

  localparam logic [1:0] START   = 2'd0;
  localparam logic [1:0] BODY    = 2'd1;
  localparam logic [1:0] PAD     = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  logic [1:0]  state;
  logic [5:0]  remaining;
  logic        discard_after_pad;
  logic [15:0] timer;

  logic [1:0]  state_next;
  logic [5:0]  remaining_next;
  logic        discard_after_pad_next;

  // Decode the first beat
  logic [11:0] length;
  logic        length_ok;
  logic [5:0]  first_remaining;

  assign length          = in_tuser[11:0];
  assign length_ok       = (length[11:6] != 6'd0) && (!length[11] || length[10:0] == 11'd0);
  assign first_remaining = length[11:6] - {5'd0, length[5:0] == 6'd0};

  // Classify this cycle
  logic take;
  logic first;
  logic take_beat;
  logic last_by_length;
  logic push_pad;
  logic idle;
  logic timeout;
  logic [5:0] left_after;

  assign take           = in_tvalid && in_tready;
  assign first          = state == START;
  assign take_beat      = take && (state == BODY || (first && length_ok));
  assign last_by_length = first ? length[11:0] == 12'd64 : remaining == 6'd1;
  assign push_pad       = state == PAD && !stage_almost_full;
  assign idle           = state == BODY && in_tready && !in_tvalid;
  assign timeout        = idle && timer == 16'd1;
  assign left_after     = first ? first_remaining : remaining - 6'd1;

  // Step the packet state
  always_comb begin
    state_next             = state;
    remaining_next         = remaining;
    discard_after_pad_next = discard_after_pad;
    if (take_beat) begin
      if (last_by_length) begin
        state_next = in_tlast ? START : DISCARD;
      end else if (in_tlast) begin
        state_next             = PAD;
        remaining_next         = left_after;
        discard_after_pad_next = 1'b0;
      end else begin
        state_next     = BODY;
        remaining_next = left_after;
      end
    end else if (take && first) begin
      state_next = in_tlast ? START : DISCARD;
    end else if (take && state == DISCARD && in_tlast) begin
      state_next = START;
    end else if (timeout) begin
      state_next             = PAD;
      discard_after_pad_next = 1'b1;
    end else if (push_pad) begin
      remaining_next = remaining - 6'd1;
      if (remaining == 6'd1) begin
        state_next = discard_after_pad ? DISCARD : START;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= START;
      remaining         <= 6'd0;
      discard_after_pad <= 1'b0;
      in_tready         <= 1'b0;
    end else begin
      state             <= state_next;
      remaining         <= remaining_next;
      discard_after_pad <= discard_after_pad_next;
      in_tready         <= core_ready && !stage_almost_full && !admit_hold && state_next != PAD;
    end
  end

  // Count idle cycles down from the timeout, reloaded by every beat
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= 16'd0;
    end else if (take) begin
      timer <= cfg_timeout;
    end else if (idle && timer != 16'd0) begin
      timer <= timer - 16'd1;
    end
  end

  // Register the beat, zero for padding
  always_ff @(posedge clk) begin
    stage_push_data <= in_tdata & {512{state != PAD}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_push <= 1'b0;
    end else begin
      stage_push <= take_beat || push_pad;
    end
  end

  // Announce the packet to admission
  always_ff @(posedge clk) begin
    pkt_queue  <= in_tuser[19:12];
    pkt_length <= length;
  end

  // Raise the event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid       <= 1'b0;
      ev_rx_packet    <= 1'b0;
      ev_drop_length  <= 1'b0;
      ev_length_error <= 1'b0;
    end else begin
      pkt_valid       <= take && first && length_ok;
      ev_rx_packet    <= take && first;
      ev_drop_length  <= take && first && !length_ok;
      ev_length_error <= (take_beat && last_by_length != in_tlast) || timeout;
    end
  end

endmodule
