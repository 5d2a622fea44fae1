// Set bits of an 8-bit group

module bm_group_count (
  input  logic [7:0] bits,
  output logic [3:0] count
);

  logic [1:0] pairs [4];
  logic [2:0] quads [2];

  // Add in a balanced tree
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    count = {1'b0, quads[0]} + {1'b0, quads[1]};
  end

endmodule
