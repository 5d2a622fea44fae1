// Segmenter unit test

module bm_segmenter_tb;

  logic [5:0] beats;
  logic [1:0] pool_a;
  logic       two;
  logic [1:0] pool_b;
  logic [5:0] units;

  bm_segmenter dut (
    .beats  (beats),
    .pool_a (pool_a),
    .two    (two),
    .pool_b (pool_b),
    .units  (units)
  );

  int errors = 0;

  // Segment sizes in units, by pool
  function automatic int size_of(input int pool);
    return pool == 0 ? 1 : pool == 1 ? 2 : pool == 2 ? 8 : 16;
  endfunction

  // Search every one- and two-segment cover for the least waste
  task automatic best_cover(input int need, output int best_a, output int best_two,
                            output int best_b, output int best_units);
    best_units = 1000;
    best_a     = 0;
    best_two   = 0;
    best_b     = 0;
    for (int a = 0; a < 4; a++) begin
      if (size_of(a) >= need && size_of(a) < best_units) begin
        best_units = size_of(a);
        best_a     = a;
        best_two   = 0;
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b <= a; b++) begin
        if (size_of(a) + size_of(b) >= need && size_of(a) + size_of(b) < best_units) begin
          best_units = size_of(a) + size_of(b);
          best_a     = a;
          best_two   = 1;
          best_b     = b;
        end
      end
    end
  endtask

  initial begin
    int want_a;
    int want_two;
    int want_b;
    int want_units;

    $display("segmenter: checking beat counts 1 to 32");
    for (int n = 1; n <= 32; n++) begin
      beats = 6'(n);
      #1;
      best_cover(n, want_a, want_two, want_b, want_units);
      if (int'(pool_a) != want_a || int'(two) != want_two || (want_two == 1 && int'(pool_b) != want_b)
          || int'(units) != want_units) begin
        $display("  beats %0d: got pool %0d two %0d pool %0d units %0d, want %0d %0d %0d %0d",
                 n, pool_a, two, pool_b, units, want_a, want_two, want_b, want_units);
        errors++;
      end else begin
        $display("  beats %2d: pools %0d%s units %0d", n, pool_a, two ? $sformatf("+%0d", pool_b) : "  ", units);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("segmenter mismatch");
    end
    $finish;
  end

endmodule
