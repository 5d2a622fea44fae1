// AHB-Lite master

module bm_ahb_master
  import bm_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 2000;

  int     errors;
  int     failures [string];
  longint transfers;
  longint unsigned rng;
  bit     busy;

  // Writes driven while the slave is in reset, from the test
  bit          noise;
  logic [15:0] noise_addr [4];
  logic [31:0] noise_data [4];
  int          noise_index;
  int          released_edges;
  event        address_taken;

  // Requests from the test, served in order
  ahb_request_t  request;
  ahb_request_t  second_request;
  ahb_response_t response;
  ahb_response_t second_response;
  bit            pair;
  int            requested;
  int            served;

  task automatic report_failures();
    foreach (failures[kind]) $display("failed %0d times: ahb: %s", failures[kind], kind);
  endtask

  // Print the first few failures of each kind, count them all
  task automatic fail(input string message);
    string kind;
    kind = message_kind(message);
    errors++;
    if (!failures.exists(kind)) failures[kind] = 0;
    failures[kind]++;
    if (failures[kind] <= 3) $display("ERROR %s", $sformatf("ahb: %s", message));
    if (failures[kind] == 3) $display("ERROR ahb: further failures of this kind are counted, not printed");
  endtask

  // Another write on every edge of a fabric reset and the first edge after it,
  // then an idle transfer with the slave selected on the second edge, which the
  // slave still spends in reset because its reset passes two synchronizer stages
  function automatic bit noise_window();
    return noise && (!hresetn || released_edges < 2);
  endfunction

  task automatic drive_noise();
    ahb_hsel <= 1'b1;
    ahb_htrans <= (!hresetn || released_edges == 0) ? HTRANS_NONSEQ : HTRANS_IDLE;
    ahb_haddr <= noise_addr[noise_index % 4];
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    ahb_hwdata <= noise_data[noise_index % 4];
    noise_index++;
  endtask

  task automatic drive_idle();
    if (noise_window()) begin
      drive_noise();
      return;
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_haddr <= 16'(rng_below(rng, 1 << 16));
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
  endtask

  task automatic drive_address(input ahb_request_t request);
    ahb_hsel <= request.select;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= request.addr;
    ahb_hwrite <= request.write;
    ahb_hsize <= request.size;
  endtask

  // Wait out a data phase, checking the two-cycle ERROR response
  task automatic finish_data(inout ahb_response_t response);
    bit first_error;
    first_error = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        response.aborted = 1;
        return;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp && !first_error) fail("ERROR response without its first, waiting cycle");
        if (!ahb_hresp && first_error) fail("OKAY response after the first cycle of an ERROR");
        response.error = ahb_hresp;
        response.rdata = ahb_hrdata;
        return;
      end
      if (ahb_hresp) first_error = 1;
      else if (first_error) fail("ERROR response withdrawn before it ended");
      response.waits++;
      if (response.waits > WAIT_LIMIT) begin
        fail("transfer never ended");
        response.aborted = 1;
        return;
      end
    end
  endtask

  // Wait for the address phase to be taken
  task automatic finish_address(inout ahb_response_t response);
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        response.aborted = 1;
        return;
      end
      if (ahb_hreadyout) return;
      response.waits++;
      if (response.waits > WAIT_LIMIT) begin
        fail("HREADY never rose for an address phase");
        response.aborted = 1;
        return;
      end
    end
  endtask

  task automatic transfer(input ahb_request_t request, output ahb_response_t response);
    busy = 1;
    response.rdata = '0;
    response.error = 0;
    response.aborted = 0;
    response.waits = 0;
    @(negedge hclk);
    if (!hresetn) begin
      response.aborted = 1;
      busy = 0;
      return;
    end
    drive_address(request);
    finish_address(response);
    if (!response.aborted) -> address_taken;
    @(negedge hclk);
    drive_idle();
    if (!noise_window()) ahb_hwdata <= request.write ? request.wdata : 32'(rng_next(rng));
    if (!response.aborted && request.select) finish_data(response);
    if (response.aborted) begin
      @(negedge hclk);
      drive_idle();
    end
    transfers++;
    busy = 0;
  endtask

  // Two transfers back to back, the second address phase in the first data phase
  task automatic transfer_pair(input ahb_request_t first, input ahb_request_t second,
                               output ahb_response_t first_response, output ahb_response_t second_response);
    busy = 1;
    first_response = '{rdata: '0, error: 0, aborted: 0, waits: 0};
    second_response = '{rdata: '0, error: 0, aborted: 0, waits: 0};
    @(negedge hclk);
    drive_address(first);
    finish_address(first_response);
    @(negedge hclk);
    drive_address(second);
    ahb_hwdata <= first.write ? first.wdata : 32'(rng_next(rng));
    if (!first_response.aborted) finish_data(first_response);
    @(negedge hclk);
    drive_idle();
    ahb_hwdata <= second.write ? second.wdata : 32'(rng_next(rng));
    if (!first_response.aborted && !second_response.aborted) finish_data(second_response);
    transfers += 2;
    busy = 0;
  endtask

  // The slave is idle during a fabric reset, from the first edge after assertion
  int reset_edges;
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_edges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("HREADYOUT %b and HRESP %b during a fabric reset", ahb_hreadyout, ahb_hresp));
      reset_edges++;
      released_edges = 0;
    end else begin
      reset_edges = 0;
      if (released_edges < 1000) released_edges++;
    end
  end

  // Start the other writes at the first falling edge of a reset, even in the
  // middle of a transfer, which then ends as cut off
  always @(negedge hclk) begin
    if (noise_window() && (!busy || !hresetn)) drive_noise();
  end

  initial begin
    reset_edges = 0;
    released_edges = 1000;
    noise = 0;
    noise_index = 0;
    errors = 0;
    transfers = 0;
    busy = 0;
    requested = 0;
    served = 0;
    pair = 0;
    rng = rng_seed(1, 5);
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    forever begin
      wait (requested != served);
      if (pair) transfer_pair(request, second_request, response, second_response);
      else transfer(request, response);
      served++;
    end
  end

endmodule
