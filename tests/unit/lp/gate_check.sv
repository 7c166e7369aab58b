// Clock gate check
`timescale 1ns / 1ps

module gate_check #(
  parameter string NAME = "gate"
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic expected,
  output int   errors,
  output int   edges
);

  logic expected_at_edge;
  logic ticked;
  logic armed;
  int   clock_edges;

  initial begin
    errors = 0;
    edges = 0;
    ticked = 1'b0;
    armed = 1'b0;
    clock_edges = 0;
  end

  // Take the expected value as it stands before the edge, since the gate's
  // latch holds what its enable was in the low phase.
  always @(posedge clk) begin
    expected_at_edge = expected;
    armed = 1'b1;
    clock_edges++;
  end

  always @(posedge gated_clk) begin
    ticked = 1'b1;
    edges++;
  end

  // compare at the falling edge that follows
  always @(negedge clk) begin
    if (armed && ticked !== expected_at_edge) begin
      errors++;
      if (errors <= 5) begin
        $display("%s: gated clock %s at edge %0d of its clock, expected %s", NAME, ticked ? "ticked" : "held",
                 clock_edges, expected_at_edge === 1'b1 ? "a tick" : expected_at_edge === 1'b0 ? "none" : "unknown");
      end
    end
    ticked = 1'b0;
  end

endmodule
