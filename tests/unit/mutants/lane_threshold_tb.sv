// Detection threshold unit bench
`timescale 1ns / 1ps

module lane_threshold_tb;

  localparam int TRIALS = 400;
  localparam int MULTIPLY_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = TRIALS * (MULTIPLY_CYCLES + 16) + 100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [30:0] energy = '0;
  logic [15:0] threshold = '0;
  logic [25:0] peak = '0;
  logic        detected;

  int          cycles = 0;
  int          checked = 0;
  int          errors = 0;

  ncm_lane_threshold dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .energy   (energy),
    .threshold(threshold),
    .peak     (peak),
    .detected (detected)
  );

  always #3.255 clk = ~clk;

  // count cycles and stop a hung run
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $display("lane_threshold_tb: FAIL, watchdog after %0d cycles", cycles);
      $fatal(1, "watchdog");
    end
  end

  // check detected for one peak against the limit of the start operands
  task automatic check_peak(input logic [25:0] test_peak, input logic [47:0] limit, input int trial);
    logic expected;
    peak = test_peak;
    #0.5;
    expected = {22'd0, test_peak} > limit;
    checked++;
    if (detected !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("lane_threshold_tb: error in trial %0d, peak %0d, limit %0d, detected %b, expected %b", trial,
                 test_peak, limit, detected, expected);
      end
    end
  endtask

  // Start one multiply. With vary set, the inputs change in every cycle of
  // the multiply and after it, and the result must still be that of the
  // operands at start.
  task automatic trial(input logic [30:0] start_energy, input logic [15:0] start_threshold, input logic vary,
                       input int number);
    logic [47:0] limit;
    limit = (48'(start_threshold) * 48'(start_energy)) >> 16;
    @(negedge clk);
    start = 1'b1;
    energy = start_energy;
    threshold = start_threshold;
    @(negedge clk);
    start = 1'b0;
    for (int cycle = 0; cycle < MULTIPLY_CYCLES + 2; cycle++) begin
      if (vary) begin
        energy = 31'($urandom);
        threshold = 16'($urandom);
      end
      @(negedge clk);
    end

    // probe both sides of the limit and a few peaks at random
    if (limit < 48'h3ff_ffff) begin
      check_peak(26'(limit), limit, number);
      check_peak(26'(limit + 1), limit, number);
    end
    if (limit > 0 && limit < 48'h400_0000) begin
      check_peak(26'(limit - 1), limit, number);
    end
    repeat (4) check_peak(26'($urandom), limit, number);
    check_peak(26'h3ff_ffff, limit, number);
    check_peak(26'd0, limit, number);
  endtask

  initial begin
    logic [30:0] draw_energy;
    logic [15:0] draw_threshold;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // start with the corner operands
    trial(31'h7fff_ffff, 16'hffff, 1'b0, 0);
    trial(31'd0, 16'hffff, 1'b1, 1);
    trial(31'h7fff_ffff, 16'd0, 1'b1, 2);
    trial(31'd65536, 16'd1, 1'b1, 3);

    // draw operands, held or changing while the multiply runs
    for (int number = 4; number < TRIALS; number++) begin
      draw_energy = 31'($urandom) >> $urandom_range(30);
      draw_threshold = 16'($urandom) >> $urandom_range(15);
      trial(draw_energy, draw_threshold, number % 4 != 0, number);
    end

    $display("lane_threshold_tb: %0d trials, %0d peaks checked, %0d errors", TRIALS, checked, errors);
    if (errors == 0) begin
      $display("lane_threshold_tb: PASS");
      $finish;
    end
    $display("lane_threshold_tb: FAIL");
    $fatal(1, "lane_threshold_tb failed");
  end

endmodule
