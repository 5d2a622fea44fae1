// Bad unit testbench: ends with exit status 0 and no PASS line, which make unit-fails expects the unit runner to refuse

module unit_no_verdict_tb;

  initial begin
    $display("unit_no_verdict_tb: finished");
    $finish;
  end

endmodule
