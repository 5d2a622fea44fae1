// Reorder packet records

module bm_reorder_records (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Reservations
  input  logic       reserve,
  input  logic [7:0] reserve_queue,
  input  logic [5:0] reserve_beats,
  input  logic [5:0] reserve_bytes,
  output logic       info_ok,

  // Next packet for egress
  input  logic       take,
  output logic       head_valid,
  output logic [7:0] head_queue,
  output logic [5:0] head_beats,
  output logic [5:0] head_bytes
);

  localparam int RECORDS = 128;

  logic [RECORDS-1:0][19:0] store;
  logic [6:0]               write_pointer;
  logic [6:0]               read_pointer;
  logic [7:0]               count;
  logic [7:0]               count_next;
  logic                     fetch;
  logic                     head_clk;

  // Store records
  for (genvar entry = 0; entry < RECORDS; entry++) begin : g_entry
    logic        entry_clk;
    logic [19:0] entry_record;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((reserve & (write_pointer == entry)) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= {reserve_queue, reserve_beats, reserve_bytes};
    end

    assign store[entry] = entry_record;
  end

  // Refill the head register whenever it empties
  assign fetch      = (~head_valid | take) & (count != 8'd0);
  assign count_next = count + {7'd0, reserve} - {7'd0, fetch};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      count         <= 8'd0;
      info_ok       <= 1'b1;
    end else begin
      if (reserve)
        write_pointer <= write_pointer + 7'd1;
      if (fetch)
        read_pointer <= read_pointer + 7'd1;
      count   <= count_next;
      info_ok <= (count_next < 8'(RECORDS));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (~head_valid | take)
      head_valid <= fetch;
  end

  bm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fetch | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_queue, head_beats, head_bytes} <= store[read_pointer];
  end

endmodule
