// Half-decibel code
module ncm_db_code (
  input  logic        clk,
  input  logic [34:0] value,
  output logic [7:0]  code,
  output logic        zero
);

  logic [34:0] coarse_value;
  logic [2:0]  coarse_shift;
  logic [34:0] coarse_next;
  logic [2:0]  coarse_shift_next;

  logic [34:0] fine_value;
  logic [2:0]  fine_shift;
  logic [5:0]  leading_one;
  logic [3:0]  fraction;
  logic [3:0]  fraction_log;
  logic        fine_zero;

  logic [9:0]  log_value;
  logic        log_zero;
  logic [19:0] scaled;

  // Normalize by 32, 16 and 8
  always_comb begin
    coarse_next = value;
    coarse_shift_next = 3'b000;
    if (coarse_next[34:3] == 32'd0) begin
      coarse_next = coarse_next << 32;
      coarse_shift_next[2] = 1'b1;
    end
    if (coarse_next[34:19] == 16'd0) begin
      coarse_next = coarse_next << 16;
      coarse_shift_next[1] = 1'b1;
    end
    if (coarse_next[34:27] == 8'd0) begin
      coarse_next = coarse_next << 8;
      coarse_shift_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    coarse_value <= coarse_next;
    coarse_shift <= coarse_shift_next;
  end

  // Normalize by 4, 2 and 1
  always_comb begin
    fine_value = coarse_value;
    fine_shift = 3'b000;
    if (fine_value[34:31] == 4'd0) begin
      fine_value = fine_value << 4;
      fine_shift[2] = 1'b1;
    end
    if (fine_value[34:33] == 2'd0) begin
      fine_value = fine_value << 2;
      fine_shift[1] = 1'b1;
    end
    if (!fine_value[34]) begin
      fine_value = fine_value << 1;
      fine_shift[0] = 1'b1;
    end
  end

  assign fine_zero = ~fine_value[34];
  assign leading_one = 6'd34 - {coarse_shift, fine_shift};
  assign fraction = fine_value[33:30];

  // Look up round(16*log2(1 + f/16))
  always_comb begin
    case (fraction)
      4'd0:    fraction_log = 4'd0;
      4'd1:    fraction_log = 4'd1;
      4'd2:    fraction_log = 4'd3;
      4'd3:    fraction_log = 4'd4;
      4'd4:    fraction_log = 4'd5;
      4'd5:    fraction_log = 4'd6;
      4'd6:    fraction_log = 4'd7;
      4'd7:    fraction_log = 4'd8;
      4'd8:    fraction_log = 4'd9;
      4'd9:    fraction_log = 4'd10;
      4'd10:   fraction_log = 4'd11;
      4'd11:   fraction_log = 4'd12;
      4'd12:   fraction_log = 4'd13;
      4'd13:   fraction_log = 4'd14;
      default: fraction_log = 4'd15;
    endcase
  end

  always_ff @(posedge clk) begin
    log_value <= fine_zero ? 10'd0 : {leading_one, fraction_log};
    log_zero <= fine_zero;
  end

  // Scale 16*log2 to half decibels, L*1541/4096 rounded
  assign scaled = {log_value, 10'd0} + {1'b0, log_value, 9'd0} + {8'd0, log_value, 2'd0} + {10'd0, log_value}
                + 20'd2048;

  always_ff @(posedge clk) begin
    code <= scaled[19:12];
    zero <= log_zero;
  end

endmodule
