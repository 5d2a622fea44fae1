// Bad unit testbench: does not compile (undeclared signal), which make unit-fails expects the unit runner to refuse

module unit_no_build_tb;

  initial begin
    missing_signal = 1'b1;
    $display("unit_no_build_tb: PASS");
    $finish;
  end

endmodule
