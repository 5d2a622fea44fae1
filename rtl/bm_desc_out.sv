// Descriptor and write job output

module bm_desc_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        adm_valid,
  input  logic        adm_admit,
  input  logic [7:0]  adm_queue,
  input  logic [11:0] adm_length,
  input  logic [5:0]  adm_beats,
  input  logic [1:0]  adm_pool_a,
  input  logic        adm_two,
  input  logic [1:0]  adm_pool_b,

  output logic        alloc_valid,
  output logic [1:0]  alloc_pool,
  input  logic        alloc_done,
  input  logic [17:0] alloc_segment,

  output logic [63:0] desc_data,
  output logic        desc_valid,
  input  logic        desc_ready,

  output logic        job_push,
  output logic        job_drop,
  output logic [5:0]  job_beats,
  output logic [1:0]  job_pool_a,
  output logic [17:0] job_seg_a,
  output logic        job_two,
  output logic [1:0]  job_pool_b,
  output logic [17:0] job_seg_b,
  output logic [7:0]  job_tag,
  input  logic        job_space_ok,
  output logic [7:0]  tag_next,

  output logic        admit_hold
);

  localparam int DEPTH = 16;

  // Packet fields on their way to the segments
  logic [2:0]  stage_valid;
  logic [2:0]  stage_admit;
  logic [7:0]  stage_queue [3];
  logic [11:0] stage_length [3];
  logic [5:0]  stage_beats [3];
  logic [1:0]  stage_pool_a [3];
  logic [2:0]  stage_two;
  logic [1:0]  stage_pool_b [3];
  logic [7:0]  stage_tag [3];
  logic [17:0] segment_a;

  // Allocate the first segment now and the second in the next cycle
  assign alloc_valid = (adm_valid && adm_admit) || (stage_valid[0] && stage_admit[0] && stage_two[0]);
  assign alloc_pool  = adm_valid ? adm_pool_a : stage_pool_b[0];

  // Number the admitted packets
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_next <= 8'd0;
    end else begin
      tag_next <= tag_next + {7'd0, adm_valid && adm_admit};
    end
  end

  // Carry each packet three cycles, until its last segment returns
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], adm_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_admit     <= {stage_admit[1:0], adm_admit};
    stage_two       <= {stage_two[1:0], adm_two};
    stage_queue[0]  <= adm_queue;
    stage_length[0] <= adm_length;
    stage_beats[0]  <= adm_beats;
    stage_pool_a[0] <= adm_pool_a;
    stage_pool_b[0] <= adm_pool_b;
    stage_tag[0]    <= tag_next;
    for (int i = 1; i < 3; i++) begin
      stage_queue[i]  <= stage_queue[i - 1];
      stage_length[i] <= stage_length[i - 1];
      stage_beats[i]  <= stage_beats[i - 1];
      stage_pool_a[i] <= stage_pool_a[i - 1];
      stage_pool_b[i] <= stage_pool_b[i - 1];
      stage_tag[i]    <= stage_tag[i - 1];
    end
    segment_a <= alloc_segment;
  end

  // Build the job and the descriptor
  logic        push;
  logic        admitted;
  logic [17:0] segment_b;
  logic [63:0] descriptor;

  assign push      = stage_valid[2];
  assign admitted  = stage_admit[2];
  assign segment_b = alloc_segment & {18{alloc_done && stage_two[2]}};

  assign job_push   = push;
  assign job_drop   = !admitted;
  assign job_beats  = stage_beats[2];
  assign job_pool_a = stage_pool_a[2];
  assign job_seg_a  = segment_a;
  assign job_two    = stage_two[2];
  assign job_pool_b = stage_pool_b[2];
  assign job_seg_b  = segment_b;
  assign job_tag    = stage_tag[2];

  assign descriptor = {stage_queue[2], stage_length[2], segment_a, segment_b, stage_tag[2]};

  // Descriptor queue
  logic [63:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  stored;
  logic [4:0]  pending;
  logic        desc_push;
  logic        out_load;
  logic        bypass;
  logic        store;
  logic        unload;

  assign desc_push = push && admitted;
  assign out_load  = !desc_valid || desc_ready;
  assign unload    = out_load && stored != 5'd0;
  assign bypass    = out_load && stored == 5'd0 && desc_push;
  assign store     = desc_push && !bypass;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (store && write_pointer == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= descriptor;
    end

    assign entry[e] = value;
  end

  // Output register
  logic out_clk;

  bm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst || unload || bypass),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    desc_data <= unload ? entry[read_pointer] : descriptor;
  end

  // Count what admission has promised to the queue
  logic [4:0] pending_next;

  assign pending_next = pending + {4'd0, adm_valid && adm_admit} - {4'd0, desc_valid && desc_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      stored        <= 5'd0;
      pending       <= 5'd0;
      desc_valid    <= 1'b0;
      admit_hold    <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {3'd0, store};
      read_pointer  <= read_pointer + {3'd0, unload};
      stored        <= stored + {4'd0, store} - {4'd0, unload};
      pending       <= pending_next;
      desc_valid    <= out_load ? unload || bypass : desc_valid;
      admit_hold    <= pending_next > 5'(DEPTH - 9) || !job_space_ok;
    end
  end

endmodule
