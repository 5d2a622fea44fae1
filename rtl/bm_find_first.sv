// Lowest set bit

module bm_find_first #(
  parameter int WIDTH       = 64,
  parameter int INDEX_WIDTH = 6
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   found,
  output logic [WIDTH-1:0]       one_hot,
  output logic [INDEX_WIDTH-1:0] index
);

  assign found   = |bits;
  assign one_hot = bits & ~(bits - WIDTH'(1));

  // Encode the one-hot position
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (one_hot[position]) begin
        index = index | INDEX_WIDTH'(position);
      end
    end
  end

endmodule
