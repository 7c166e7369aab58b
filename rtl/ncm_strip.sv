// NSSS stripping, subcarrier sums and energy
module ncm_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  candidate_id,
  input  logic        data_valid,
  input  logic [31:0] data,
  input  logic        sum_read,
  output logic        done,
  output logic [30:0] energy,
  output logic [1:0]  exponent,
  output logic [23:0] sum_point
);

  logic       loading;
  logic [7:0] element;
  logic [7:0] root;
  logic [6:0] mask;
  logic [7:0] phase;
  logic [7:0] step;
  logic       take;

  logic [7:0] root_wide;
  logic [8:0] phase_sum;
  logic [8:0] step_sum;
  logic [7:0] phase_next;
  logic [7:0] step_next;

  logic [7:0] valid_pipe;
  logic [5:0] first_pipe;
  logic [6:0] final_pipe;
  logic [9:0] last_pipe;

  logic [31:0] sample0;
  logic [31:0] sample1;
  logic [31:0] sample2;
  logic [6:0]  table_index;
  logic        folded0;
  logic        negative0;
  logic        folded1;
  logic        negative1;

  logic signed [11:0] table_cos;
  logic [10:0]        table_sin;
  logic signed [11:0] cos1;
  logic [10:0]        sin1;
  logic signed [11:0] coefficient_i;
  logic signed [11:0] coefficient_q;

  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_qi;
  logic signed [27:0] product_iq;

  logic [16:0]        low_i;
  logic [16:0]        low_q;
  logic [1:0]         carry_i;
  logic [1:0]         carry_q;
  logic signed [12:0] high_a_i;
  logic signed [12:0] high_b_i;
  logic signed [12:0] high_a_q;
  logic signed [12:0] high_b_q;
  logic signed [13:0] round_i;
  logic signed [13:0] round_q;
  logic signed [11:0] product_i;
  logic signed [11:0] product_q;

  logic signed [15:0] sum_i [12];
  logic signed [15:0] sum_q [12];
  logic signed [15:0] head_i;
  logic signed [15:0] head_q;
  logic               wide;
  logic               wider;
  logic [12:0]        halved_i;
  logic [12:0]        halved_q;
  logic [12:0]        rounded_i;
  logic [12:0]        rounded_q;

  logic [22:0] square_i;
  logic [22:0] square_q;
  logic [23:0] element_energy;
  logic [15:0] energy_low;
  logic [14:0] energy_high;
  logic        energy_carry;
  logic [30:0] energy_total;

  assign take = loading & data_valid;

  // derive the root index of the identity
  always_comb begin
    if (candidate_id >= 9'd378) begin
      root_wide = 8'(candidate_id - 9'd375);
    end else if (candidate_id >= 9'd252) begin
      root_wide = 8'(candidate_id - 9'd249);
    end else if (candidate_id >= 9'd126) begin
      root_wide = 8'(candidate_id - 9'd123);
    end else begin
      root_wide = 8'(candidate_id + 9'd3);
    end
  end

  // advance the phase index and its step, both mod 131
  assign phase_sum = {1'b0, phase} + {1'b0, step};
  assign step_sum = {1'b0, step} + {1'b0, root};
  assign phase_next = phase_sum >= 9'd131 ? 8'(phase_sum - 9'd131) : phase_sum[7:0];
  assign step_next = step_sum >= 9'd131 ? 8'(step_sum - 9'd131) : step_sum[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      element <= 8'd0;
      root <= 8'd0;
      mask <= 7'd0;
      phase <= 8'd0;
      step <= 8'd0;
    end else if (start) begin
      loading <= 1'b1;
      element <= 8'd0;
      root <= root_wide;
      mask <= candidate_id >= 9'd378 ? 7'd127 : candidate_id >= 9'd252 ? 7'd63 : candidate_id >= 9'd126 ? 7'd31 : 7'd0;
      phase <= 8'd0;
      step <= root_wide;
    end else if (take) begin
      loading <= element != 8'd131;
      element <= element + 8'd1;
      phase <= element == 8'd130 ? 8'd0 : phase_next;
      step <= element == 8'd130 ? root : step_next;
    end
  end

  // register the element with its folded phase and sign
  always_ff @(posedge clk) begin
    if (take) begin
      sample0 <= data;
      table_index <= phase > 8'd65 ? 7'(8'd131 - phase) : phase[6:0];
      folded0 <= phase > 8'd65;
      negative0 <= ^(element[6:0] & mask);
    end
  end

  // look up the coefficient
  ncm_zc_rom u_rom (
    .index (table_index),
    .cosine(table_cos),
    .sine  (table_sin)
  );

  always_ff @(posedge clk) begin
    sample1 <= sample0;
    cos1 <= table_cos;
    sin1 <= table_sin;
    folded1 <= folded0;
    negative1 <= negative0;
  end

  // apply the sign: C = b * (cos, -sin), with sin negated again when folded
  always_ff @(posedge clk) begin
    sample2 <= sample1;
    coefficient_i <= negative1 ? -cos1 : cos1;
    coefficient_q <= negative1 ^ folded1 ? signed'({1'b0, sin1}) : -signed'({1'b0, sin1});
  end

  // multiply by the conjugate coefficient
  assign y_i = signed'(sample2[15:0]);
  assign y_q = signed'(sample2[31:16]);

  always_ff @(posedge clk) begin
    product_ii <= y_i * coefficient_i;
    product_qq <= y_q * coefficient_q;
    product_qi <= y_q * coefficient_i;
    product_iq <= y_i * coefficient_q;
  end

  // add the low 15 bits with the rounding constant 2^14, keep the carries
  assign low_i = {2'b0, product_ii[14:0]} + {2'b0, product_qq[14:0]} + 17'd16384;
  assign low_q = {2'b0, product_qi[14:0]} + {2'b0, ~product_iq[14:0]} + 17'd16385;

  always_ff @(posedge clk) begin
    carry_i <= low_i[16:15];
    carry_q <= low_q[16:15];
    high_a_i <= product_ii[27:15];
    high_b_i <= product_qq[27:15];
    high_a_q <= product_qi[27:15];
    high_b_q <= ~product_iq[27:15];
  end

  // add the high bits and clamp to 12 bits
  assign round_i = 14'(high_a_i) + 14'(high_b_i) + 14'(carry_i);
  assign round_q = 14'(high_a_q) + 14'(high_b_q) + 14'(carry_q);

  always_ff @(posedge clk) begin
    product_i <= round_i > 14'sd2047 ? 12'sd2047 : round_i < -14'sd2048 ? -12'sd2048 : round_i[11:0];
    product_q <= round_q > 14'sd2047 ? 12'sd2047 : round_q < -14'sd2048 ? -12'sd2048 : round_q[11:0];
  end

  // accumulate the subcarrier sums in a ring, or turn it to read them out
  assign head_i = sum_read ? sum_i[11] : (first_pipe[5] ? 16'sd0 : sum_i[11]) + 16'(product_i);
  assign head_q = sum_read ? sum_q[11] : (first_pipe[5] ? 16'sd0 : sum_q[11]) + 16'(product_q);

  always_ff @(posedge clk) begin
    if (valid_pipe[5] || sum_read) begin
      sum_i[0] <= head_i;
      sum_q[0] <= head_q;
      for (int k = 1; k < 12; k++) begin
        sum_i[k] <= sum_i[k-1];
        sum_q[k] <= sum_q[k-1];
      end
    end
  end

  // Pick the block exponent from the finished sums: wide when a sum leaves
  // 12 bits at a shift of 2, wider when it also does at a shift of 3
  always_ff @(posedge clk) begin
    if (start) begin
      wide <= 1'b0;
      wider <= 1'b0;
    end else if (valid_pipe[6] && final_pipe[6]) begin
      wide <= wide | sum_i[0] > 16'sd8189 | sum_i[0] < -16'sd8194 | sum_q[0] > 16'sd8189 | sum_q[0] < -16'sd8194;
      wider <= wider | sum_i[0] > 16'sd16379 | sum_i[0] < -16'sd16388 | sum_q[0] > 16'sd16379 | sum_q[0] < -16'sd16388;
    end
  end

  // Round the sums to the 12-bit FFT input as ((S >>> (1+e)) + 1) >>> 1.
  // The exponent keeps every result within 12 bits, so the low 13 bits of
  // the sum suffice and no clamp is needed.
  assign halved_i = wider ? sum_i[11][15:3] : wide ? sum_i[11][14:2] : sum_i[11][13:1];
  assign halved_q = wider ? sum_q[11][15:3] : wide ? sum_q[11][14:2] : sum_q[11][13:1];
  assign rounded_i = halved_i + 13'd1;
  assign rounded_q = halved_q + 13'd1;

  always_ff @(posedge clk) begin
    if (!sum_read) begin
      sum_point <= 24'd0;
    end else begin
      sum_point[11:0] <= rounded_i[12:1];
      sum_point[23:12] <= rounded_q[12:1];
    end
  end

  // square the products
  always_ff @(posedge clk) begin
    square_i <= 23'(23'(product_i) * 23'(product_i));
    square_q <= 23'(23'(product_q) * 23'(product_q));
    element_energy <= {1'b0, square_i} + {1'b0, square_q};
  end

  // accumulate the energy with the carry of the low half one cycle late
  always_ff @(posedge clk) begin
    if (start) begin
      energy_low <= 16'd0;
      energy_high <= 15'd0;
      energy_carry <= 1'b0;
    end else begin
      {energy_carry, energy_low} <= {1'b0, energy_low} + (valid_pipe[7] ? {1'b0, element_energy[15:0]} : 17'd0);
      energy_high <= energy_high + (valid_pipe[7] ? {7'd0, element_energy[23:16]} : 15'd0) + {14'd0, energy_carry};
    end
  end

  // scale the energy as the FFT input
  assign energy_total = {energy_high, energy_low};
  assign energy = wider ? energy_total >> 4 : wide ? energy_total >> 2 : energy_total;
  assign exponent = {wider, wide & ~wider};

  // track the elements through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      final_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:0], take};
      first_pipe <= {first_pipe[4:0], take && element < 8'd12};
      final_pipe <= {final_pipe[5:0], take && element >= 8'd120};
      last_pipe <= {last_pipe[8:0], take && element == 8'd131};
    end
  end

  assign done = last_pipe[9];

endmodule
