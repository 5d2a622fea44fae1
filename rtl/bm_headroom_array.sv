// Per-queue headroom array

module bm_headroom_array (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [7:0]  admit_read_queue,
  output logic [19:0] admit_read_data,
  input  logic [7:0]  credit_read_queue,
  output logic [19:0] credit_read_data,

  input  logic        admit_write,
  input  logic [7:0]  admit_write_queue,
  input  logic [19:0] admit_write_data,
  input  logic        credit_write,
  input  logic [7:0]  credit_write_queue,
  input  logic [19:0] credit_write_data
);

  localparam logic [19:0] DEFAULT_HEADROOM = 20'd4096;

  logic [5119:0] values;

  // Decode the write queues
  logic [255:0] admit_select;
  logic [255:0] credit_select;
  logic [19:0]  credit_bus;

  assign admit_select  = {255'd0, admit_write} << admit_write_queue;
  assign credit_select = {255'd0, credit_write} << credit_write_queue;

  // Reset loads every queue through the credit bus
  assign credit_bus = rst ? DEFAULT_HEADROOM : credit_write_data;

  // Store one queue behind its own clock gate
  for (genvar q = 0; q < 256; q++) begin : g_queue
    logic        take_credit;
    logic        take_admit;
    logic        gated_clk;
    logic [19:0] value;

    assign take_credit = rst || credit_select[q];
    assign take_admit  = admit_select[q];

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_credit || take_admit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // The credit port wins, because its value already holds the admission port's older one
    always_ff @(posedge gated_clk) begin
      value <= take_credit ? credit_bus : admit_write_data;
    end

    assign values[20 * q +: 20] = value;
  end

  // Read both ports
  bm_headroom_read u_admit_read (
    .queue  (admit_read_queue),
    .values (values),
    .data   (admit_read_data)
  );

  bm_headroom_read u_credit_read (
    .queue  (credit_read_queue),
    .values (values),
    .data   (credit_read_data)
  );

endmodule
