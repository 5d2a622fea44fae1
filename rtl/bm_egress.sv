// Egress stream

module bm_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Slot read issued this cycle
  input  logic         read,
  input  logic         read_half,
  input  logic         read_last,
  input  logic [5:0]   read_bytes,
  input  logic [7:0]   read_queue,
  output logic         room,

  // SRAM read data, valid in the cycle after the read
  input  logic [511:0] even_rdata,
  input  logic [511:0] odd_rdata,

  // Egress stream
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic [7:0]   out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  output logic         ev_tx_packet
);

  localparam int ENTRY = 512 + 64 + 1 + 8;

  logic             beat_valid;
  logic             beat_half;
  logic             beat_last;
  logic [5:0]       beat_bytes;
  logic [7:0]       beat_queue;
  logic [63:0]      beat_keep;
  logic [ENTRY-1:0] beat_entry;

  logic [1:0]       reads_open;
  logic             pop;
  logic             out_load;
  logic             out_clk;

  logic [ENTRY-1:0] skid0;
  logic [ENTRY-1:0] skid1;
  logic [1:0]       skid_count;
  logic             skid_in;
  logic             skid_out;
  logic             skid0_load;
  logic             skid1_load;
  logic             skid0_clk;
  logic             skid1_clk;

  // Follow the read through the SRAM cycle
  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= read;
  end

  always_ff @(posedge clk) begin
    beat_half  <= read_half;
    beat_last  <= read_last;
    beat_bytes <= read_bytes;
    beat_queue <= read_queue;
  end

  // Build the beat, with the byte count on the last one
  // A byte count of zero stands for 64.
  assign beat_keep  = (beat_last && (beat_bytes != 6'd0)) ? ~({64{1'b1}} << beat_bytes) : {64{1'b1}};
  assign beat_entry = {beat_queue, beat_last, beat_keep, beat_half ? odd_rdata : even_rdata};

  // Count reads not yet taken at the port
  // Three entries cover the loop from a read to the credit of its pop, so
  // out_tready never reaches the SRAM controls.
  assign pop  = out_tvalid & out_tready;
  assign room = (reads_open != 2'd3);

  always_ff @(posedge clk) begin
    if (rst)
      reads_open <= 2'd0;
    else
      reads_open <= reads_open + {1'b0, read} - {1'b0, pop};
  end

  // Steer beats between the output and skid registers
  assign out_load   = ~out_tvalid | out_tready;
  assign skid_out   = out_load & (skid_count != 2'd0);
  assign skid_in    = beat_valid & ~(out_load & (skid_count == 2'd0));
  assign skid0_load = skid_out ? ((skid_count == 2'd2) | skid_in) : (skid_in & (skid_count == 2'd0));
  assign skid1_load = skid_in & (skid_out ? (skid_count == 2'd2) : (skid_count == 2'd1));

  always_ff @(posedge clk) begin
    if (rst)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count + {1'b0, skid_in} - {1'b0, skid_out};
  end

  bm_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (skid0_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid0_clk)
  );

  // Select from the count alone, so out_tready reaches only the gate enables
  always_ff @(posedge skid0_clk) begin
    skid0 <= (skid_count == 2'd2) ? skid1 : beat_entry;
  end

  bm_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (skid1_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid1_clk)
  );

  always_ff @(posedge skid1_clk) begin
    skid1 <= beat_entry;
  end

  // Load the output registers
  always_ff @(posedge clk) begin
    if (rst)
      out_tvalid <= 1'b0;
    else if (out_load)
      out_tvalid <= skid_out | beat_valid;
  end

  bm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((out_load & (skid_out | beat_valid)) | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tdata <= (skid_count != 2'd0) ? skid0[511:0] : beat_entry[511:0];
  end

  always_ff @(posedge out_clk) begin
    if (rst)
      {out_tuser, out_tlast, out_tkeep} <= '0;
    else
      {out_tuser, out_tlast, out_tkeep} <= (skid_count != 2'd0) ? skid0[ENTRY-1:512] : beat_entry[ENTRY-1:512];
  end

  // Count a packet when its last beat is taken
  always_ff @(posedge clk) begin
    if (rst)
      ev_tx_packet <= 1'b0;
    else
      ev_tx_packet <= pop & out_tlast;
  end

endmodule
