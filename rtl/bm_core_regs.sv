// Core configuration registers and counters

module bm_core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Request from the fabric side
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [15:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic        xfer_error,
  output logic [31:0] xfer_rdata,

  // Status and configuration
  input  logic        alloc_init_done,
  output logic        core_ready,
  output logic [15:0] cfg_timeout,
  output logic [3:0]  cfg_credits,

  // Limit changes to the headroom array
  output logic        limit_delta_valid,
  output logic [7:0]  limit_delta_queue,
  output logic [20:0] limit_delta,
  input  logic        limit_delta_ready,

  // Events
  input  logic        ev_rx_packet,
  input  logic        ev_admitted,
  input  logic        ev_drop_length,
  input  logic        ev_drop_queue,
  input  logic        ev_drop_buffer,
  input  logic        ev_length_error,
  input  logic        ev_free_clear,
  input  logic        ev_tx_packet
);

  localparam logic [31:0] BLOCK_ID        = 32'h424D_0001;
  localparam logic [18:0] DEFAULT_LIMIT   = 19'd4096;
  localparam logic [15:0] DEFAULT_TIMEOUT = 16'd256;
  localparam logic [3:0]  DEFAULT_CREDITS = 4'd4;

  // Synchronize the request
  logic request;

  bm_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (xfer_req),
    .q   (request)
  );

  // Sweep the default limits after reset
  logic       sweeping;
  logic [7:0] sweep_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_queue <= 8'd0;
    end else if (sweeping) begin
      sweeping    <= (sweep_queue != 8'd255);
      sweep_queue <= sweep_queue + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~sweeping & alloc_init_done;
    end
  end

  // Access states, one flop each
  logic taking;
  logic reading;
  logic writing;
  logic dropped;
  logic accept;
  logic finish;

  assign accept = request
                & core_ready
                & ~(taking | reading | writing | limit_delta_valid | xfer_ack);

  // Capture the access
  logic        access_write;
  logic        access_limit;
  logic [7:0]  access_index;
  logic [18:0] access_data;
  logic        capture_clk;

  bm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= xfer_write;
    access_limit <= xfer_addr[12];
    access_index <= xfer_addr[9:2];
    access_data  <= xfer_wdata[18:0];
  end

  assign limit_delta_queue = access_index;

  // Step through the access
  assign finish = (taking & ~access_limit)
                | (reading & ~access_write)
                | (limit_delta_valid & limit_delta_ready);

  // An access whose request falls before it finishes, which only a fabric
  // reset does, ends without an acknowledge. The slave may already wait on a
  // new request, and an acknowledge now would answer that one.
  always_ff @(posedge clk) begin
    if (rst) begin
      taking            <= 1'b0;
      reading           <= 1'b0;
      writing           <= 1'b0;
      limit_delta_valid <= 1'b0;
      xfer_ack          <= 1'b0;
      dropped           <= 1'b0;
    end else begin
      taking            <= accept;
      reading           <= taking & access_limit;
      writing           <= reading & access_write;
      limit_delta_valid <= writing | (limit_delta_valid & ~limit_delta_ready);
      xfer_ack          <= (finish & request & ~dropped) | (xfer_ack & request);
      dropped           <= ~accept & (dropped | ~request);
    end
  end

  // Every error is found by the slave from the address or from core_ready
  assign xfer_error = 1'b0;

  // Queue limit SRAM
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [18:0] sram_limit;
  logic [63:0] sram_rdata;

  assign sram_ce    = sweeping | (taking & access_limit) | writing;
  assign sram_we    = sweeping | writing;
  assign sram_addr  = sweeping ? sweep_queue : access_index;
  assign sram_limit = sweeping ? DEFAULT_LIMIT : access_data;

  bm_sram_queue u_queue_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({45'd0, sram_limit}),
    .rdata (sram_rdata)
  );

  // Configuration registers
  // The slave passes register writes to TIMEOUT and CREDITS alone, so bit 0
  // of the index tells them apart.
  logic register_write;
  logic timeout_write;
  logic timeout_clk;

  assign register_write = taking & access_write & ~access_limit;
  assign timeout_write  = register_write & ~access_index[0];

  bm_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_write | rst),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst) begin
      cfg_timeout <= DEFAULT_TIMEOUT;
    end else begin
      cfg_timeout <= access_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_credits <= DEFAULT_CREDITS;
    end else if (register_write & access_index[0]) begin
      cfg_credits <= access_data[3:0];
    end
  end

  // Register the events
  logic [7:0] events;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 8'd0;
    end else begin
      events <= {ev_tx_packet, ev_free_clear, ev_length_error, ev_drop_buffer,
                 ev_drop_queue, ev_drop_length, ev_admitted, ev_rx_packet};
    end
  end

  // Event counters
  logic [7:0][31:0] counters;

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic counter_clk;

    bm_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (events[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        counters[i] <= 32'd0;
      end else begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

  // Select the register read
  logic [31:0] register_value;

  always_comb begin
    case (access_index[3:0])
      4'd0:    register_value = BLOCK_ID;
      4'd1:    register_value = {31'd0, core_ready};
      4'd2:    register_value = {16'd0, cfg_timeout};
      4'd3:    register_value = {28'd0, cfg_credits};
      4'd4:    register_value = counters[0];
      4'd5:    register_value = counters[1];
      4'd6:    register_value = counters[2];
      4'd7:    register_value = counters[3];
      4'd8:    register_value = counters[4];
      4'd9:    register_value = counters[5];
      4'd10:   register_value = counters[6];
      4'd11:   register_value = counters[7];
      default: register_value = 32'd0;
    endcase
  end

  // Return read data
  // A limit write also loads the old limit here, and the delta is taken from
  // it in the next cycle.
  logic rdata_clk;

  bm_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      ((taking & ~access_limit) | reading),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reading) begin
      xfer_rdata <= {13'd0, sram_rdata[18:0]};
    end else begin
      xfer_rdata <= register_value;
    end
  end

  // Send the limit change
  logic delta_clk;

  bm_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    limit_delta <= {2'b00, access_data} - {2'b00, xfer_rdata[18:0]};
  end

endmodule
