// Spectrum peak search
module ncm_peak_search (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [5:0]       in_bin,
  input  logic [3:0][25:0] in_points,
  output logic [25:0]      peak,
  output logic [7:0]       peak_bin,
  output logic             busy
);

  // The four points of a butterfly are bins {r, in_bin}, so a lower r is a
  // lower bin and wins a tie.

  logic signed [12:0] x_i [4];
  logic signed [12:0] x_q [4];

  logic [24:0] square_i [4];
  logic [24:0] square_q [4];
  logic [25:0] magnitude [4];

  logic [25:0] pair_magnitude [2];
  logic        pair_select [2];
  logic [25:0] best_magnitude;
  logic [1:0]  best_r;

  logic [3:0]      valid_pipe;
  logic [3:0][5:0] bin_pipe;

  logic [7:0] candidate_bin;
  logic       better;

  // unpack the points
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      x_i[r] = signed'(in_points[r][12:0]);
      x_q[r] = signed'(in_points[r][25:13]);
    end
  end

  // square the parts
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      square_i[r] <= 25'(26'(x_i[r]) * 26'(x_i[r]));
      square_q[r] <= 25'(26'(x_q[r]) * 26'(x_q[r]));
    end
  end

  // add the squares
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      magnitude[r] <= {1'b0, square_i[r]} + {1'b0, square_q[r]};
    end
  end

  // keep the larger of each pair
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_select[h] <= magnitude[2*h+1] > magnitude[2*h];
      pair_magnitude[h] <= magnitude[2*h+1] > magnitude[2*h] ? magnitude[2*h+1] : magnitude[2*h];
    end
  end

  // keep the larger pair
  always_ff @(posedge clk) begin
    if (pair_magnitude[1] > pair_magnitude[0]) begin
      best_magnitude <= pair_magnitude[1];
      best_r <= {1'b1, pair_select[1]};
    end else begin
      best_magnitude <= pair_magnitude[0];
      best_r <= {1'b0, pair_select[0]};
    end
  end

  // compare with the running peak, a lower bin winning a tie
  assign candidate_bin = {best_r, bin_pipe[3]};
  assign better = best_magnitude > peak || (best_magnitude == peak && candidate_bin < peak_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 26'd0;
      peak_bin <= 8'hFF;
    end else if (clear) begin
      peak <= 26'd0;
      peak_bin <= 8'hFF;
    end else if (valid_pipe[3] && better) begin
      peak <= best_magnitude;
      peak_bin <= candidate_bin;
    end
  end

  // carry the bins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    bin_pipe <= {bin_pipe[2:0], in_bin};
  end

  assign busy = |valid_pipe;

endmodule
