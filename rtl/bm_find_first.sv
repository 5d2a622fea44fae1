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

  localparam int SPAN = 1 << INDEX_WIDTH;

  logic [SPAN-1:0]                  padded;
  logic [SPAN-1:0]                  below;
  logic [INDEX_WIDTH:0][SPAN-1:0]   spread;

  assign padded = SPAN'(bits);

  // Mark every position above a set bit, doubling the reach at each level
  assign spread[0] = padded << 1;

  for (genvar level = 0; level < INDEX_WIDTH; level++) begin : g_level
    assign spread[level + 1] = spread[level] | (spread[level] << (1 << level));
  end

  assign below = spread[INDEX_WIDTH];

  assign found   = |bits;
  assign one_hot = bits & ~below[WIDTH-1:0];

  // Encode by halves, so that each index bit is a tree of its own
  always_comb begin
    for (int bit_number = 0; bit_number < INDEX_WIDTH; bit_number++) begin
      index[bit_number] = 1'b0;
      for (int position = 0; position < SPAN; position++) begin
        if (position[bit_number] && padded[position] && !below[position]) begin
          index[bit_number] = 1'b1;
        end
      end
    end
  end

endmodule
