// Complex twiddle multiply and scale
module ncm_butterfly_multiply (
  input  logic               clk,
  input  logic signed [14:0] b_i,
  input  logic signed [14:0] b_q,
  input  logic signed [13:0] w_i,
  input  logic signed [13:0] w_q,
  output logic signed [12:0] scaled_i,
  output logic signed [12:0] scaled_q
);

  logic signed [7:0]  w_i_low;
  logic signed [6:0]  w_i_high;
  logic signed [7:0]  w_q_low;
  logic signed [6:0]  w_q_high;

  logic signed [22:0] low_ii;
  logic signed [21:0] high_ii;
  logic signed [22:0] low_qq;
  logic signed [21:0] high_qq;
  logic signed [22:0] low_iq;
  logic signed [21:0] high_iq;
  logic signed [22:0] low_qi;
  logic signed [21:0] high_qi;

  logic signed [22:0] high_re;
  logic signed [23:0] low_re;
  logic signed [22:0] high_im;
  logic signed [23:0] low_im;

  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  // Split each twiddle at bit 7 so that a stage holds at most a 15x8 product
  // or a 24-bit add.
  assign w_i_low = signed'({1'b0, w_i[6:0]});
  assign w_i_high = signed'(w_i[13:7]);
  assign w_q_low = signed'({1'b0, w_q[6:0]});
  assign w_q_high = signed'(w_q[13:7]);

  // form the partial products
  always_ff @(posedge clk) begin
    low_ii <= b_i * w_i_low;
    high_ii <= b_i * w_i_high;
    low_qq <= b_q * w_q_low;
    high_qq <= b_q * w_q_high;
    low_iq <= b_i * w_q_low;
    high_iq <= b_i * w_q_high;
    low_qi <= b_q * w_i_low;
    high_qi <= b_q * w_i_high;
  end

  // combine the halves, with the rounding constant 2^12 in the low half
  always_ff @(posedge clk) begin
    high_re <= 23'(high_ii) - 23'(high_qq);
    low_re <= 24'(low_ii) - 24'(low_qq) + 24'sd4096;
    high_im <= 23'(high_iq) + 23'(high_qi);
    low_im <= 24'(low_iq) + 24'(low_qi) + 24'sd4096;
  end

  // add the halves and shift down by 13
  assign sum_re = 24'(high_re) + 24'(low_re >>> 7);
  assign sum_im = 24'(high_im) + 24'(low_im >>> 7);

  always_ff @(posedge clk) begin
    scaled_i <= sum_re[18:6];
    scaled_q <= sum_im[18:6];
  end

endmodule
