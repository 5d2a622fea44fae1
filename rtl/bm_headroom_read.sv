// Headroom array read port

module bm_headroom_read (
  input  logic [7:0]    queue,
  input  logic [5119:0] values,
  output logic [19:0]   data
);

  // Select one queue
  logic [255:0] select;

  assign select = 256'd1 << queue;

  // Mask every value but the selected one
  logic [19:0] masked [256];

  for (genvar q = 0; q < 256; q++) begin : g_mask
    assign masked[q] = values[20 * q +: 20] & {20{select[q]}};
  end

  // Reduce four at a time, so the tree is four levels deep
  logic [19:0] level1 [64];
  logic [19:0] level2 [16];
  logic [19:0] level3 [4];

  for (genvar n = 0; n < 64; n++) begin : g_level1
    assign level1[n] = masked[4 * n] | masked[4 * n + 1] | masked[4 * n + 2] | masked[4 * n + 3];
  end

  for (genvar n = 0; n < 16; n++) begin : g_level2
    assign level2[n] = level1[4 * n] | level1[4 * n + 1] | level1[4 * n + 2] | level1[4 * n + 3];
  end

  for (genvar n = 0; n < 4; n++) begin : g_level3
    assign level3[n] = level2[4 * n] | level2[4 * n + 1] | level2[4 * n + 2] | level2[4 * n + 3];
  end

  assign data = level3[0] | level3[1] | level3[2] | level3[3];

endmodule
