// Set bits of a 16-bit group

module bm_group_count (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [1:0] pairs [8];
  logic [2:0] quads [4];
  logic [3:0] octets [2];

  // Add in a balanced tree
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    count = {1'b0, octets[0]} + {1'b0, octets[1]};
  end

endmodule
