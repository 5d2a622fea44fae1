// Bank mapper unit testbench

`timescale 1ns / 1ps

module bm_bank_mapper_tb;

  logic [17:0] segment;
  logic [3:0]  bank;
  logic [13:0] address;

  bm_bank_mapper dut (
    .segment (segment),
    .bank    (bank),
    .address (address)
  );

  int errors;
  int checked;

  // Offset of segment index within its block, as the interface defines it
  function automatic logic [5:0] offset_of(input int index, input int units);
    int chunk;
    int unit;

    chunk = index % 4;
    unit  = (index / 4) * units;
    return 6'(chunk * 16 + unit);
  endfunction

  initial begin
    errors  = 0;
    checked = 0;

    // Every segment of every pool in every block
    $display("TEST mapping: every segment of the four pools in all 4,096 blocks");
    for (int block = 0; block < 4096; block++) begin
      for (int pool = 0; pool < 4; pool++) begin
        int units;
        int count;

        units = (pool == 0) ? 1 : (pool == 1) ? 2 : (pool == 2) ? 8 : 16;
        count = 64 / units;
        for (int index = 0; index < count; index++) begin
          int chunk;
          int expected_bank;
          int expected_address;

          segment = {12'(block), offset_of(index, units)};
          #1;
          chunk            = block * 4 + index % 4;
          expected_bank    = (chunk % 16) ^ ((chunk / 16) % 16);
          expected_address = (chunk / 16) * 16 + (index / 4) * units;
          if (bank != 4'(expected_bank) || address != 14'(expected_address)) begin
            errors++;
            if (errors < 10) begin
              $display("ERROR block %0d pool %0d index %0d: bank %0d address %0d, expected %0d and %0d",
                       block, pool, index, bank, address, expected_bank, expected_address);
            end
          end
          if (int'(address) % 16 + units > 16) begin
            errors++;
            $display("ERROR block %0d pool %0d index %0d crosses its chunk", block, pool, index);
          end
          checked++;
        end
      end
    end

    // Consecutive 64-byte segments of a block rotate over four banks
    $display("TEST rotation: four consecutive 64-byte segments use four banks");
    for (int block = 0; block < 4096; block++) begin
      logic [15:0] used;

      used = '0;
      for (int index = 0; index < 4; index++) begin
        segment = {12'(block), offset_of(index, 1)};
        #1;
        used[bank] = 1'b1;
      end
      if ($countones(used) != 4) begin
        errors++;
        $display("ERROR block %0d: 64-byte segments 0 to 3 use banks %b", block, used);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS: %0d segments mapped", checked);
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bank mapper unit test failed");
    end
    $finish;
  end

endmodule
