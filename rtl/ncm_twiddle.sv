// Twiddle factor lookup
module ncm_twiddle (
  input  logic               clk,
  input  logic [7:0]         index,
  output logic signed [13:0] w_i,
  output logic signed [13:0] w_q
);

  logic        mirrored;
  logic [5:0]  table_index;
  logic [12:0] table_cos;
  logic [12:0] table_sin;

  logic [12:0] cos_q;
  logic [12:0] sin_q;
  logic        mirrored_q;
  logic [1:0]  quadrant_q;

  logic signed [13:0] cos_part;
  logic signed [13:0] sin_part;

  // fold the index into the first octant
  assign mirrored = index[5:0] > 6'd32;
  assign table_index = mirrored ? 6'd0 - index[5:0] : index[5:0];

  ncm_twiddle_rom u_rom (
    .index (table_index),
    .cosine(table_cos),
    .sine  (table_sin)
  );

  always_ff @(posedge clk) begin
    cos_q <= table_cos;
    sin_q <= table_sin;
    mirrored_q <= mirrored;
    quadrant_q <= index[7:6];
  end

  // unfold the octant and the quadrant
  assign cos_part = mirrored_q ? signed'({1'b0, sin_q}) : signed'({1'b0, cos_q});
  assign sin_part = mirrored_q ? signed'({1'b0, cos_q}) : signed'({1'b0, sin_q});

  always_ff @(posedge clk) begin
    case (quadrant_q)
      2'd0: begin
        w_i <= cos_part;
        w_q <= -sin_part;
      end
      2'd1: begin
        w_i <= -sin_part;
        w_q <= -cos_part;
      end
      2'd2: begin
        w_i <= -cos_part;
        w_q <= sin_part;
      end
      default: begin
        w_i <= sin_part;
        w_q <= cos_part;
      end
    endcase
  end

endmodule
