// SINR clamp unit bench
`timescale 1ns / 1ps

module clamp_tb;

  localparam int LOWEST = -23;
  localparam int HIGHEST = 40;

  logic [7:0] code;
  logic [7:0] clamped;
  int         errors = 0;

  ncm_averager_clamp dut (
    .code   (code),
    .clamped(clamped)
  );

  // Give the field for one code: -128 kept, every other code limited
  function automatic logic [7:0] expected_field(input logic [7:0] value);
    int decibels;
    decibels = int'($signed(value));
    if (value == 8'h80) begin
      return value;
    end
    if (decibels < LOWEST) begin
      return 8'(LOWEST);
    end
    if (decibels > HIGHEST) begin
      return 8'(HIGHEST);
    end
    return value;
  endfunction

  // Check every code
  initial begin
    for (int n = 0; n < 256; n++) begin
      code = 8'(n);
      #1;
      if (clamped !== expected_field(code)) begin
        errors++;
        if (errors <= 10) begin
          $display("clamp_tb: error at code %0d, clamped %0d, expected %0d", $signed(code), $signed(clamped),
                   $signed(expected_field(code)));
        end
      end
    end
    if (errors == 0) begin
      $display("clamp_tb: PASS, 256 codes");
    end else begin
      $display("clamp_tb: FAIL, %0d of 256 codes wrong", errors);
      $error("clamp_tb failed");
    end
    $finish;
  end

endmodule
