// Radix-4 butterfly
module ncm_butterfly (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [5:0]       in_tag,
  input  logic [3:0][25:0] in_points,
  input  logic [7:0]       twiddle1,
  input  logic [7:0]       twiddle2,
  input  logic [7:0]       twiddle3,
  output logic             out_valid,
  output logic [5:0]       out_tag,
  output logic [3:0][25:0] out_points,
  output logic             busy
);

  // A point is {q[12:0], i[12:0]}. Pass outputs stay below 2200 in magnitude
  // (x is clamped to 12 bits and a pass at most doubles it), so 13 bits hold
  // every point and the 16-bit and 13-bit clamps of the arithmetic never act.

  logic signed [12:0] a_i [4];
  logic signed [12:0] a_q [4];

  logic signed [13:0] sum02_i;
  logic signed [13:0] sum02_q;
  logic signed [13:0] diff02_i;
  logic signed [13:0] diff02_q;
  logic signed [13:0] sum13_i;
  logic signed [13:0] sum13_q;
  logic signed [13:0] diff13_i;
  logic signed [13:0] diff13_q;

  logic signed [14:0] b_i [4];
  logic signed [14:0] b_q [4];

  logic signed [13:0] w_i [1:3];
  logic signed [13:0] w_q [1:3];

  logic signed [14:0] half0_i;
  logic signed [14:0] half0_q;
  logic signed [12:0] delay0_i [2];
  logic signed [12:0] delay0_q [2];
  logic signed [12:0] out_i [4];
  logic signed [12:0] out_q [4];

  logic [3:0]      valid_pipe;
  logic [3:0][5:0] tag_pipe;

  // unpack the inputs
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      a_i[r] = signed'(in_points[r][12:0]);
      a_q[r] = signed'(in_points[r][25:13]);
    end
  end

  // add and subtract a0, a2 and a1, a3
  always_ff @(posedge clk) begin
    sum02_i <= 14'(a_i[0]) + 14'(a_i[2]);
    sum02_q <= 14'(a_q[0]) + 14'(a_q[2]);
    diff02_i <= 14'(a_i[0]) - 14'(a_i[2]);
    diff02_q <= 14'(a_q[0]) - 14'(a_q[2]);
    sum13_i <= 14'(a_i[1]) + 14'(a_i[3]);
    sum13_q <= 14'(a_q[1]) + 14'(a_q[3]);
    diff13_i <= 14'(a_i[1]) - 14'(a_i[3]);
    diff13_q <= 14'(a_q[1]) - 14'(a_q[3]);
  end

  // form B0 to B3, turning a1 - a3 by -i and +i
  always_ff @(posedge clk) begin
    b_i[0] <= 15'(sum02_i) + 15'(sum13_i);
    b_q[0] <= 15'(sum02_q) + 15'(sum13_q);
    b_i[1] <= 15'(diff02_i) + 15'(diff13_q);
    b_q[1] <= 15'(diff02_q) - 15'(diff13_i);
    b_i[2] <= 15'(sum02_i) - 15'(sum13_i);
    b_q[2] <= 15'(sum02_q) - 15'(sum13_q);
    b_i[3] <= 15'(diff02_i) - 15'(diff13_q);
    b_q[3] <= 15'(diff02_q) + 15'(diff13_i);
  end

  // look up the twiddles alongside the adders
  ncm_twiddle u_twiddle1 (
    .clk  (clk),
    .index(twiddle1),
    .w_i  (w_i[1]),
    .w_q  (w_q[1])
  );

  ncm_twiddle u_twiddle2 (
    .clk  (clk),
    .index(twiddle2),
    .w_i  (w_i[2]),
    .w_q  (w_q[2])
  );

  ncm_twiddle u_twiddle3 (
    .clk  (clk),
    .index(twiddle3),
    .w_i  (w_i[3]),
    .w_q  (w_q[3])
  );

  // multiply B1 to B3 by their twiddles
  for (genvar r = 1; r < 4; r++) begin : g_multiply
    ncm_butterfly_multiply u_multiply (
      .clk     (clk),
      .b_i     (b_i[r]),
      .b_q     (b_q[r]),
      .w_i     (w_i[r]),
      .w_q     (w_q[r]),
      .scaled_i(out_i[r]),
      .scaled_q(out_q[r])
    );
  end

  // scale B0, whose twiddle is 4096, and delay it to match
  assign half0_i = (b_i[0] + 15'sd1) >>> 1;
  assign half0_q = (b_q[0] + 15'sd1) >>> 1;

  always_ff @(posedge clk) begin
    delay0_i[0] <= half0_i[12:0];
    delay0_q[0] <= half0_q[12:0];
    delay0_i[1] <= delay0_i[0];
    delay0_q[1] <= delay0_q[0];
    out_i[0] <= delay0_i[1];
    out_q[0] <= delay0_q[1];
  end

  // carry the tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
      out_valid <= valid_pipe[3];
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[2:0], in_tag};
    out_tag <= tag_pipe[3];
  end

  // pack the outputs
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      out_points[r] = {out_q[r], out_i[r]};
    end
  end

  assign busy = |valid_pipe | out_valid;

endmodule
