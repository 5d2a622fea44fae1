// Segment to bank and bank-local address

module bm_bank_mapper (
  input  logic [17:0] segment,
  output logic [3:0]  bank,
  output logic [13:0] address
);

  logic [13:0] chunk;

  assign chunk   = segment[17:4];
  assign bank    = chunk[3:0] ^ chunk[7:4];
  assign address = {chunk[13:4], segment[3:0]};

endmodule
