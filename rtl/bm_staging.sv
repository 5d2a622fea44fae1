// Staging beat FIFO

module bm_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [511:0] push_data,
  output logic         almost_full,

  input  logic         pop,
  output logic         pop_valid,
  output logic [511:0] pop_data,
  output logic [7:0]   avail
);

  // Beat sources for a pop
  localparam logic [1:0] FROM_WORD_LOW  = 2'd0;
  localparam logic [1:0] FROM_READ      = 2'd1;
  localparam logic [1:0] FROM_WORD_HIGH = 2'd2;

  logic         pair_valid;
  logic [511:0] pair_beat;
  logic [6:0]   words_unclaimed;
  logic         high_pending;
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic         read_deferred;
  logic         read_done;
  logic [511:0] word_low;
  logic [511:0] word_high;
  logic         lone_to_high;

  // Find where the next beat is
  logic pop_high;
  logic pop_word;
  logic pop_pair;

  assign pop_high = pop && high_pending;
  assign pop_word = pop && !high_pending && words_unclaimed != 7'd0;
  assign pop_pair = pop && !high_pending && words_unclaimed == 7'd0;

  // Write a pair in the cycle its second beat arrives. A read that meets the
  // write goes one cycle later, which is free because writes never follow
  // each other.
  logic write;
  logic read;
  logic pair_load;

  assign write     = push && pair_valid && !pop_pair;
  assign read      = (pop_word && !write) || read_deferred;
  assign pair_load = push && !write;

  // Drive the four macros as one word
  logic [1023:0] read_word;
  logic [5:0]    address;

  assign address = write ? write_address : read_address;

  logic [1023:0] write_word;

  assign write_word = {push_data, pair_beat};

  bm_sram_staging u_sram0 (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (address),
    .wdata (write_word[255:0]),
    .rdata (read_word[255:0])
  );

  bm_sram_staging u_sram1 (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (address),
    .wdata (write_word[511:256]),
    .rdata (read_word[511:256])
  );

  bm_sram_staging u_sram2 (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (address),
    .wdata (write_word[767:512]),
    .rdata (read_word[767:512])
  );

  bm_sram_staging u_sram3 (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (address),
    .wdata (write_word[1023:768]),
    .rdata (read_word[1023:768])
  );

  // Track pointers and counts
  logic [7:0] avail_next;

  assign avail_next = avail + {7'd0, push} - {7'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid      <= 1'b0;
      words_unclaimed <= 7'd0;
      high_pending    <= 1'b0;
      write_address   <= 6'd0;
      read_address    <= 6'd0;
      read_deferred   <= 1'b0;
      read_done       <= 1'b0;
      lone_to_high    <= 1'b0;
      avail           <= 8'd0;
      almost_full     <= 1'b0;
    end else begin
      pair_valid      <= push ? !write : pair_valid && !pop_pair;
      words_unclaimed <= words_unclaimed + {6'd0, write} - {6'd0, pop_word};
      high_pending    <= pop_word || (high_pending && !pop);
      write_address   <= write_address + {5'd0, write};
      read_address    <= read_address + {5'd0, read};
      read_deferred   <= pop_word && write;
      read_done       <= read;
      lone_to_high    <= pop_pair ? !lone_to_high : lone_to_high && !pop;
      avail           <= avail_next;
      almost_full     <= avail_next > 8'd112;
    end
  end

  // Hold the first beat of a pair
  logic pair_clk;

  bm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (rst || pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_beat <= push_data;
  end

  // Capture the word read in the cycle before, or a lone beat. Lone beats
  // alternate between the halves so that back-to-back lone pops do not
  // overwrite each other, and the first one after a word takes the low half.
  logic lone_low;
  logic lone_high;
  logic low_clk;
  logic high_clk;

  assign lone_low  = pop_pair && !lone_to_high;
  assign lone_high = pop_pair && lone_to_high;

  bm_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (rst || read_done || lone_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  bm_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (rst || read_done || lone_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    word_low <= lone_low ? pair_beat : read_word[511:0];
  end

  always_ff @(posedge high_clk) begin
    word_high <= lone_high ? pair_beat : read_word[1023:512];
  end

  // Deliver each pop three cycles later
  logic       pop_valid_1;
  logic       pop_valid_2;
  logic [1:0] source_1;
  logic [1:0] source_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid_1 <= 1'b0;
      pop_valid_2 <= 1'b0;
      pop_valid   <= 1'b0;
    end else begin
      pop_valid_1 <= pop;
      pop_valid_2 <= pop_valid_1;
      pop_valid   <= pop_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    source_1 <= (pop_high || lone_high) ? FROM_WORD_HIGH : (pop_word && write) ? FROM_READ : FROM_WORD_LOW;
    source_2 <= source_1;
  end

  logic out_clk;

  bm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst || pop_valid_2),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    case (source_2)
      FROM_READ:      pop_data <= read_word[511:0];
      FROM_WORD_HIGH: pop_data <= word_high;
      default:        pop_data <= word_low;
    endcase
  end

endmodule
