// RSRP and RSRQ averager
module ncm_averager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_rssi,
  input  logic        sample_slot,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [1:0]  rotation1,
  input  logic [1:0]  rotation2,
  input  logic [31:0] sample1,
  input  logic [31:0] sample2,
  input  logic [4:0]  measure_index,
  output logic        rssi_valid,
  output logic [7:0]  rssi_code,
  output logic        measure_valid,
  output logic [4:0]  measure_index_out,
  output logic [7:0]  rsrp_code,
  output logic [7:0]  rsrq_code
);

  localparam int TERM_STAGES = 3;
  localparam int CODE_STAGES = 3;

  typedef struct packed {
    logic valid;
    logic rssi;
    logic first;
    logic last;
  } term_tag_t;

  logic               capture;
  term_tag_t          sample_tag;
  term_tag_t          term_tag [TERM_STAGES];
  term_tag_t          sum_tag;
  logic signed [32:0] term1;
  logic signed [32:0] term2;
  logic signed [33:0] sum;
  logic signed [38:0] total;
  logic               total_valid;
  logic               total_rssi;
  logic [34:0]        linear;
  logic [CODE_STAGES-1:0] code_valid;
  logic [CODE_STAGES-1:0] code_rssi;
  logic [7:0]         code;
  logic               code_zero;
  logic               rssi_zero;
  logic signed [8:0]  ratio;

  // Multiply each buffer's pair, or square its sample for RSSI
  assign capture = sample_valid & (sample_rssi | ~sample_slot);

  ncm_averager_term u_term1 (
    .clk     (clk),
    .capture (capture),
    .rotation(rotation1),
    .sample  (sample1),
    .term    (term1)
  );

  ncm_averager_term u_term2 (
    .clk     (clk),
    .capture (capture),
    .rotation(rotation2),
    .sample  (sample2),
    .term    (term2)
  );

  always_comb begin
    sample_tag.valid = sample_valid & (sample_rssi | sample_slot);
    sample_tag.rssi = sample_rssi;
    sample_tag.first = sample_first;
    sample_tag.last = sample_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < TERM_STAGES; s++) begin
        term_tag[s] <= '0;
      end
      sum_tag <= '0;
    end else begin
      term_tag[0] <= sample_tag;
      for (int s = 1; s < TERM_STAGES; s++) begin
        term_tag[s] <= term_tag[s-1];
      end
      sum_tag <= term_tag[TERM_STAGES-1];
    end
  end

  // Add both buffers
  always_ff @(posedge clk) begin
    sum <= 34'(term1) + 34'(term2);
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (sum_tag.valid) begin
      total <= sum_tag.first ? 39'(sum) : total + 39'(sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_rssi <= 1'b0;
    end else begin
      total_valid <= sum_tag.valid & sum_tag.last;
      total_rssi <= sum_tag.rssi;
    end
  end

  // The pair terms carry half of corr, so both linear values are the total
  // shifted by 3: RSRP_lin = max(2*total, 0) >> 4 and RSSI_lin = total >> 3.
  assign linear = total[38] ? 35'd0 : total[37:3];

  ncm_db_code u_db_code (
    .clk  (clk),
    .value(linear),
    .code (code),
    .zero (code_zero)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= '0;
      code_rssi <= '0;
    end else begin
      code_valid <= {code_valid[CODE_STAGES-2:0], total_valid};
      code_rssi <= {code_rssi[CODE_STAGES-2:0], total_rssi};
    end
  end

  // Report RSSI, or RSRP and RSRQ
  assign ratio = 9'(code) - 9'(rssi_code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_valid <= 1'b0;
      rssi_code <= 8'd0;
      rssi_zero <= 1'b1;
      measure_valid <= 1'b0;
      measure_index_out <= 5'd0;
      rsrp_code <= 8'd0;
      rsrq_code <= 8'd0;
    end else begin
      rssi_valid <= code_valid[CODE_STAGES-1] & code_rssi[CODE_STAGES-1];
      measure_valid <= code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1];

      if (code_valid[CODE_STAGES-1] & code_rssi[CODE_STAGES-1]) begin
        rssi_code <= code;
        rssi_zero <= code_zero;
      end

      if (code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1]) begin
        measure_index_out <= measure_index;
        rsrp_code <= code;
        if (code_zero | rssi_zero) begin
          rsrq_code <= 8'h80;
        end else if (ratio < -9'sd128) begin
          rsrq_code <= 8'h80;
        end else if (ratio > 9'sd127) begin
          rsrq_code <= 8'h7f;
        end else begin
          rsrq_code <= ratio[7:0];
        end
      end
    end
  end

endmodule
