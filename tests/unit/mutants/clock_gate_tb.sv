// Clock gate unit bench
`timescale 1ns / 1ps

module clock_gate_tb;

  localparam real HALF_PERIOD = 3.255;
  localparam int  PHASE_CYCLES = 32;
  localparam int  RANDOM_CYCLES = 2000;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;

  int   cycles = 0;
  int   edges = 0;
  int   errors = 0;

  ncm_clock_gate dut (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // count the cycles and the gated edges
  always @(posedge clk) cycles <= cycles + 1;

  always @(posedge gated_clk) edges++;

  // Run one cycle from a falling edge to the next. The gate takes the values
  // of the low phase, and a change while clk is high must not reach gated_clk.
  task automatic run_cycle(input logic low_enable, input logic low_scan_en, input logic high_enable,
                           input logic high_scan_en, input string phase);
    int  edges_before;
    real low_delay;
    real high_delay;
    low_delay = 0.1 + 0.01 * $urandom_range(300);
    high_delay = 0.1 + 0.01 * $urandom_range(300);
    edges_before = edges;
    #(low_delay);
    enable = low_enable;
    scan_en = low_scan_en;
    @(posedge clk);
    #(high_delay);
    enable = high_enable;
    scan_en = high_scan_en;
    @(negedge clk);
    if (edges - edges_before != int'(low_enable | low_scan_en)) begin
      errors++;
      if (errors <= 10) begin
        $display("clock_gate_tb: error in cycle %0d (%s), enable %b scan_en %b, %0d gated edges, expected %0d",
                 cycles, phase, low_enable, low_scan_en, edges - edges_before, int'(low_enable | low_scan_en));
      end
    end
  endtask

  initial begin
    logic [3:0] draw;

    // settle the latch in the first low phase
    @(negedge clk);

    // keep the gate closed
    repeat (PHASE_CYCLES) run_cycle(1'b0, 1'b0, 1'b0, 1'b0, "closed");

    // open by enable
    repeat (PHASE_CYCLES) run_cycle(1'b1, 1'b0, 1'b1, 1'b0, "enable");

    // open by scan_en
    repeat (PHASE_CYCLES) run_cycle(1'b0, 1'b1, 1'b0, 1'b1, "scan_en");

    // pulse the inputs while clk is high
    repeat (PHASE_CYCLES) run_cycle(1'b0, 1'b0, 1'b1, 1'b0, "enable while high");
    repeat (PHASE_CYCLES) run_cycle(1'b0, 1'b0, 1'b0, 1'b1, "scan_en while high");

    // mix all four at random
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      draw = 4'($urandom);
      run_cycle(draw[0], draw[1] & draw[2], draw[3], 1'b0, "random");
    end

    $display("clock_gate_tb: %0d cycles, %0d gated edges, %0d errors", cycles, edges, errors);
    if (errors == 0) begin
      $display("clock_gate_tb: PASS");
      $finish;
    end
    $display("clock_gate_tb: FAIL");
    $fatal(1, "clock_gate_tb failed");
  end

endmodule
