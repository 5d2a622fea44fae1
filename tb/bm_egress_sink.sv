// Egress sink

module bm_egress_sink
  import bm_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic out_tready
);

  // Settings from the test
  int ready_mode;
  int ready_percent;
  int ready_run_min;
  int ready_run_max;
  // Public, so that Verilator keeps the random state between cycles instead of
  // turning it into a local that starts from zero in every clocked evaluation
  longint unsigned rng /*verilator public*/;

  bit ready_next;
  int run_left;

  initial begin
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_run_min = 1;
    ready_run_max = 1;
    rng = rng_seed(1, 4);
    ready_next = 0;
    run_left = 0;
    out_tready = 0;
  end

  // Choose the next ready value
  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: ready_next = 1;
      READY_NEVER: ready_next = 0;
      READY_RANDOM: ready_next = rng_below(rng, 100) < ready_percent;
      default: begin
        if (run_left == 0) begin
          run_left = ready_run_min + rng_below(rng, ready_run_max - ready_run_min + 1);
          ready_next = !ready_next;
        end else begin
          run_left--;
        end
      end
    endcase
  end

  always @(negedge clk) out_tready <= ready_next;

endmodule
