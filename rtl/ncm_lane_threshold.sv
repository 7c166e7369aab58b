// Detection threshold test
module ncm_lane_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [30:0] energy,
  input  logic [15:0] threshold,
  input  logic [25:0] peak,
  output logic        detected
);

  // Multiply THRESHOLD * E by shift and add, half of the 32-bit add per
  // cycle: 32 cycles, well within the FFT passes. Bits 47:16 of the product
  // end in limit, and peak * 65536 > product exactly when peak > limit.

  logic        active;
  logic        upper;
  logic [3:0]  count;
  logic        carry;
  logic [30:0] multiplicand;
  logic [15:0] multiplier;
  logic [31:0] limit;

  logic [16:0] low_sum;
  logic [15:0] high_sum;

  assign low_sum = {1'b0, limit[15:0]} + (multiplier[0] ? {1'b0, multiplicand[15:0]} : 17'd0);
  assign high_sum = limit[31:16] + (multiplier[0] ? {1'b0, multiplicand[30:16]} : 16'd0) + {15'd0, carry};

  // count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      upper <= 1'b0;
      count <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      upper <= 1'b0;
      count <= 4'd0;
    end else if (active) begin
      upper <= !upper;
      if (upper) begin
        count <= count + 4'd1;
        active <= count != 4'd15;
      end
    end
  end

  // add the low half, then the high half and shift right
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= energy;
      multiplier <= threshold;
      limit <= 32'd0;
    end else if (active && !upper) begin
      carry <= low_sum[16];
      limit[15:0] <= low_sum[15:0];
    end else if (active) begin
      limit <= {1'b0, high_sum, limit[15:1]};
      multiplier <= {limit[0], multiplier[15:1]};
    end
  end

  assign detected = limit[31:26] == 6'd0 && peak > limit[25:0];

endmodule
