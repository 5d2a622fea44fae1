// Packet segmenter

module bm_segmenter (
  input  logic [5:0] beats,
  output logic [1:0] pool_a,
  output logic       two,
  output logic [1:0] pool_b,
  output logic [5:0] units
);

  // Pick the cover of least waste, larger segment first
  always_comb begin
    pool_a = 2'd3;
    two    = 1'b1;
    pool_b = 2'd3;
    units  = 6'd32;
    case (beats) inside
      6'd1: begin
        pool_a = 2'd0;
        two    = 1'b0;
        units  = 6'd1;
      end
      6'd2: begin
        pool_a = 2'd1;
        two    = 1'b0;
        units  = 6'd2;
      end
      6'd3: begin
        pool_a = 2'd1;
        pool_b = 2'd0;
        units  = 6'd3;
      end
      6'd4: begin
        pool_a = 2'd1;
        pool_b = 2'd1;
        units  = 6'd4;
      end
      [6'd5:6'd8]: begin
        pool_a = 2'd2;
        two    = 1'b0;
        units  = 6'd8;
      end
      6'd9: begin
        pool_a = 2'd2;
        pool_b = 2'd0;
        units  = 6'd9;
      end
      6'd10: begin
        pool_a = 2'd2;
        pool_b = 2'd1;
        units  = 6'd10;
      end
      [6'd11:6'd16]: begin
        two    = 1'b0;
        units  = 6'd16;
      end
      6'd17: begin
        pool_b = 2'd0;
        units  = 6'd17;
      end
      6'd18: begin
        pool_b = 2'd1;
        units  = 6'd18;
      end
      [6'd19:6'd24]: begin
        pool_b = 2'd2;
        units  = 6'd24;
      end
      default: begin
      end
    endcase
  end

endmodule
