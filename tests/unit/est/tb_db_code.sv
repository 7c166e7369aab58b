// Half-decibel code unit test
`timescale 1ns / 1ps

module tb_db_code;

  localparam int VECTOR_MAX = 1 << 14;
  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic [34:0] value = '0;
  logic [7:0]  code;
  logic        zero;

  logic [63:0] vectors [VECTOR_MAX];
  logic [63:0] expected [LATENCY];
  logic [LATENCY-1:0] pending = '0;
  int          count = 0;
  int          checks = 0;
  int          failures = 0;

  always #3.255 clk = ~clk;

  ncm_db_code dut (
    .clk  (clk),
    .value(value),
    .code (code),
    .zero (zero)
  );

  initial begin
    for (int n = 0; n < VECTOR_MAX; n++) begin
      vectors[n] = '1;
    end
    $readmemh("db.hex", vectors);
    while (count < VECTOR_MAX && vectors[count] != '1) begin
      count++;
    end
    $display("tb_db_code: %0d values", count);

    // Drive one value a cycle and compare LATENCY cycles later
    for (int n = 0; n < count + LATENCY; n++) begin
      @(negedge clk);
      if (pending[LATENCY-1]) begin
        checks++;
        if (code !== expected[LATENCY-1][7:0] || zero !== expected[LATENCY-1][60]) begin
          failures++;
          if (failures <= 20) begin
            $display("tb_db_code: FAIL value %0d: code %0d zero %b, expected %0d zero %b",
                     expected[LATENCY-1][42:8], code, zero, expected[LATENCY-1][7:0], expected[LATENCY-1][60]);
          end
        end
      end
      for (int s = LATENCY - 1; s > 0; s--) begin
        expected[s] = expected[s-1];
      end
      pending = {pending[LATENCY-2:0], n < count};
      if (n < count) begin
        expected[0] = vectors[n];
        value = vectors[n][42:8];
      end
    end

    $display("tb_db_code: %0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $fatal(1, "tb_db_code: FAILED");
    end
    $display("tb_db_code: PASSED");
    $finish;
  end

endmodule
