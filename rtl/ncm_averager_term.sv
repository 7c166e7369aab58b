// Pair product of one buffer
module ncm_averager_term (
  input  logic               clk,
  input  logic               capture,
  input  logic [1:0]         rotation,
  input  logic [31:0]        sample,
  output logic signed [32:0] term
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] pick1;
  logic signed [15:0] pick2;
  logic               negate1;
  logic               negate2;

  logic signed [16:0] factor1;
  logic signed [16:0] factor2;
  logic signed [15:0] second_i;
  logic signed [15:0] second_q;

  logic signed [24:0] product1_high;
  logic signed [24:0] product1_low;
  logic signed [24:0] product2_high;
  logic signed [24:0] product2_low;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // Rotate the first sample: Re(a*conj(b)) = a_i*b_i + a_q*b_q and
  // Im(a*conj(b)) = a_q*b_i - a_i*b_q
  assign pick1 = rotation[1] ? sample_q : sample_i;
  assign pick2 = rotation[1] ? sample_i : sample_q;
  assign negate1 = rotation[0];
  assign negate2 = rotation[0] ^ rotation[1];

  always_ff @(posedge clk) begin
    if (capture) begin
      factor1 <= negate1 ? -17'(pick1) : 17'(pick1);
      factor2 <= negate2 ? -17'(pick2) : 17'(pick2);
    end
    second_i <= sample_i;
    second_q <= sample_q;
  end

  // Split each product at bit 8 of the second factor
  always_ff @(posedge clk) begin
    product1_high <= factor1 * $signed(second_i[15:8]);
    product1_low <= factor1 * $signed({1'b0, second_i[7:0]});
    product2_high <= factor2 * $signed(second_q[15:8]);
    product2_low <= factor2 * $signed({1'b0, second_q[7:0]});
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    term <= (33'(product1_high) <<< 8) + 33'(product1_low) + (33'(product2_high) <<< 8) + 33'(product2_low);
  end

endmodule
