// Queue admission and headroom accounting

module bm_queue_acct (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pkt_valid,
  input  logic [7:0]  pkt_queue,
  input  logic [11:0] pkt_length,

  input  logic [3:0]  pool_free_one,
  input  logic [3:0]  pool_free_two,
  output logic        reserve_valid,
  output logic [1:0]  reserve_pool_a,
  output logic        reserve_two,
  output logic [1:0]  reserve_pool_b,

  output logic        adm_valid,
  output logic        adm_admit,
  output logic [7:0]  adm_queue,
  output logic [11:0] adm_length,
  output logic [5:0]  adm_beats,
  output logic [1:0]  adm_pool_a,
  output logic        adm_two,
  output logic [1:0]  adm_pool_b,

  input  logic        credit_valid,
  input  logic [7:0]  credit_queue,
  input  logic [5:0]  credit_units,

  input  logic        limit_delta_valid,
  input  logic [7:0]  limit_delta_queue,
  input  logic [20:0] limit_delta,
  output logic        limit_delta_ready,

  output logic        ev_admitted,
  output logic        ev_drop_queue,
  output logic        ev_drop_buffer
);

  // Pipeline registers, admission side
  logic        lookup_valid;
  logic        lookup_packet;
  logic [7:0]  lookup_queue;
  logic [11:0] lookup_length;
  logic [5:0]  lookup_beats;
  logic [1:0]  lookup_pool_a;
  logic        lookup_two;
  logic [1:0]  lookup_pool_b;
  logic [5:0]  lookup_units;
  logic [20:0] lookup_delta;

  logic        decide_valid;
  logic        decide_packet;
  logic [7:0]  decide_queue;
  logic [11:0] decide_length;
  logic [5:0]  decide_beats;
  logic [1:0]  decide_pool_a;
  logic        decide_two;
  logic [1:0]  decide_pool_b;
  logic [19:0] decide_headroom;
  logic [20:0] decide_change;
  logic [19:0] decide_admitted_change;
  logic [19:0] decide_refused_change;

  logic        write_valid;
  logic [7:0]  write_queue;
  logic [19:0] write_headroom;

  // Pipeline registers, credit side
  logic        credit_in_valid;
  logic [7:0]  credit_in_queue;
  logic [5:0]  credit_in_units;

  logic        credit_lookup_valid;
  logic [7:0]  credit_lookup_queue;
  logic [20:0] credit_lookup_amount;

  logic        credit_update_valid;
  logic [7:0]  credit_update_queue;
  logic [19:0] credit_update_headroom;
  logic [19:0] credit_update_amount;

  // Limit change waiting for a port
  logic        delta_pending;
  logic [7:0]  delta_queue;
  logic [20:0] delta_value;

  // Headroom array
  logic [19:0] admit_read_data;
  logic [19:0] credit_read_data;
  logic [19:0] decide_result;
  logic [19:0] credit_result;

  bm_headroom_array u_array (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .admit_read_queue   (lookup_queue),
    .admit_read_data    (admit_read_data),
    .credit_read_queue  (credit_lookup_queue),
    .credit_read_data   (credit_read_data),
    .admit_write        (write_valid),
    .admit_write_queue  (write_queue),
    .admit_write_data   (write_headroom),
    .credit_write       (credit_update_valid),
    .credit_write_queue (credit_update_queue),
    .credit_write_data  (credit_result)
  );

  // Take a limit change
  logic delta_clk;
  logic delta_take;
  logic delta_to_credit;
  logic delta_to_admit;

  assign limit_delta_ready = !rst && !delta_pending;
  assign delta_take        = limit_delta_valid && limit_delta_ready;

  bm_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (rst || delta_take),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_queue <= limit_delta_queue;
    delta_value <= limit_delta;
  end

  // Hand the change to a port that is idle or serves its queue. A packet of
  // that queue takes it first, so every decision from three cycles after the
  // handshake sees the change, however long it waits here.
  logic delta_with_packet;

  assign delta_with_packet = delta_pending && pkt_valid && pkt_queue == delta_queue;
  assign delta_to_credit   = delta_pending && !delta_with_packet && (!credit_in_valid || credit_in_queue == delta_queue);
  assign delta_to_admit    = delta_with_packet || (delta_pending && !delta_to_credit && !pkt_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_pending <= 1'b0;
    end else begin
      delta_pending <= delta_take || (delta_pending && !delta_to_credit && !delta_to_admit);
    end
  end

  // Cover the arriving packet
  logic [5:0] beats;
  logic [1:0] pool_a;
  logic       two;
  logic [1:0] pool_b;
  logic [5:0] units;

  assign beats = pkt_length[11:6] + {5'd0, pkt_length[5:0] != 6'd0};

  bm_segmenter u_segmenter (
    .beats  (beats),
    .pool_a (pool_a),
    .two    (two),
    .pool_b (pool_b),
    .units  (units)
  );

  // Admission stage 1: register the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid  <= 1'b0;
      lookup_packet <= 1'b0;
    end else begin
      lookup_valid  <= pkt_valid || delta_to_admit;
      lookup_packet <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_queue  <= pkt_valid ? pkt_queue : delta_queue;
    lookup_length <= pkt_length;
    lookup_beats  <= beats;
    lookup_pool_a <= pool_a;
    lookup_two    <= two;
    lookup_pool_b <= pool_b;
    lookup_units  <= units;
    lookup_delta  <= delta_to_admit ? delta_value : 21'd0;
  end

  // Credit stage 1: register the credit
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_valid <= 1'b0;
    end else begin
      credit_in_valid <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_in_queue <= credit_queue;
    credit_in_units <= credit_units;
  end

  // Credit stage 2: merge the limit change
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_lookup_valid <= 1'b0;
    end else begin
      credit_lookup_valid <= credit_in_valid || delta_to_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_lookup_queue  <= credit_in_valid ? credit_in_queue : delta_queue;
    credit_lookup_amount <= {15'd0, credit_in_valid ? credit_in_units : 6'd0}
                            + (delta_to_credit ? delta_value : 21'd0);
  end

  // Take the newest headroom of a queue, array or in-flight write
  function automatic logic [19:0] newest(input logic [7:0]  queue,
                                         input logic [19:0] array_value);
    if (decide_valid && queue == decide_queue) begin
      newest = decide_result;
    end else if (credit_update_valid && queue == credit_update_queue) begin
      newest = credit_result;
    end else if (write_valid && queue == write_queue) begin
      newest = write_headroom;
    end else begin
      newest = array_value;
    end
  endfunction

  // Admission stage 2: read the headroom, prepare both outcomes
  logic        same_credit;
  logic [20:0] credit_share;

  assign same_credit  = lookup_valid && credit_lookup_valid && lookup_queue == credit_lookup_queue;
  assign credit_share = same_credit ? credit_lookup_amount : 21'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid  <= 1'b0;
      decide_packet <= 1'b0;
    end else begin
      decide_valid  <= lookup_valid;
      decide_packet <= lookup_packet;
    end
  end

  always_ff @(posedge clk) begin
    decide_queue           <= lookup_queue;
    decide_length          <= lookup_length;
    decide_beats           <= lookup_beats;
    decide_pool_a          <= lookup_pool_a;
    decide_two             <= lookup_two;
    decide_pool_b          <= lookup_pool_b;
    decide_headroom        <= newest(lookup_queue, admit_read_data);
    decide_change          <= lookup_delta - {15'd0, lookup_units};
    decide_admitted_change <= 20'(lookup_delta - {15'd0, lookup_units} + credit_share);
    decide_refused_change  <= 20'(lookup_delta + credit_share);
  end

  // Admission stage 3: decide
  logic [20:0] margin;
  logic        fits;
  logic        buffer_ok;
  logic        admit;

  assign margin = {decide_headroom[19], decide_headroom} + decide_change;
  assign fits   = !margin[20];

  always_comb begin
    if (!decide_two) begin
      buffer_ok = pool_free_one[decide_pool_a];
    end else if (decide_pool_a == decide_pool_b) begin
      buffer_ok = pool_free_two[decide_pool_a];
    end else begin
      buffer_ok = pool_free_one[decide_pool_a] && pool_free_one[decide_pool_b];
    end
  end

  // Add both outcomes ahead of the decision, which comes late
  logic [19:0] admitted_result;
  logic [19:0] refused_result;

  assign admitted_result = decide_headroom + decide_admitted_change;
  assign refused_result  = decide_headroom + decide_refused_change;
  assign admit           = decide_packet && fits && buffer_ok;
  assign decide_result   = admit ? admitted_result : refused_result;

  assign adm_valid      = decide_packet;
  assign adm_admit      = admit;
  assign adm_queue      = decide_queue;
  assign adm_length     = decide_length;
  assign adm_beats      = decide_beats;
  assign adm_pool_a     = decide_pool_a;
  assign adm_two        = decide_two;
  assign adm_pool_b     = decide_pool_b;

  assign reserve_valid  = admit;
  assign reserve_pool_a = decide_pool_a;
  assign reserve_two    = decide_two;
  assign reserve_pool_b = decide_pool_b;

  // A headroom drop is counted ahead of a buffer drop
  assign ev_admitted    = admit;
  assign ev_drop_queue  = decide_packet && !fits;
  assign ev_drop_buffer = decide_packet && fits && !buffer_ok;

  // Admission stage 4: write back
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_queue    <= decide_queue;
    write_headroom <= decide_result;
  end

  // Credit stage 3: read the headroom
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_update_valid <= 1'b0;
    end else begin
      credit_update_valid <= credit_lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_update_queue    <= credit_lookup_queue;
    credit_update_headroom <= newest(credit_lookup_queue, credit_read_data);
    credit_update_amount   <= credit_lookup_amount[19:0];
  end

  // Credit stage 4: add and write
  assign credit_result = credit_update_headroom + credit_update_amount;

endmodule
