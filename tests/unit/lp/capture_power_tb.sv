// Capture power bench
`timescale 1ns / 1ps

module capture_power_tb;

  localparam int GATES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic        re_valid = 1'b0;
  logic        re_ready;
  logic [15:0] re_i = '0;
  logic [15:0] re_q = '0;
  logic [3:0]  re_subframe = '0;
  logic [3:0]  re_subcarrier = '0;
  logic        freeze = 1'b0;
  logic [2:0]  arm = 3'b111;
  logic        error_clear = 1'b0;
  logic [2:0]  complete;
  logic [2:0]  buffer_done;
  logic [15:0] re_errors;
  logic [2:0]  read_enable = '0;
  logic [7:0]  read_address = '0;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic [31:0] read_data2;

  int cycles = 0;
  int errors = 0;
  int sent = 0;
  int gate_errors [GATES];
  int gate_edges [GATES];
  logic [GATES-1:0] expected;

  ncm_capture dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_reset_n(rst_n),
    .scan_en      (scan_en),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_i         (re_i),
    .re_q         (re_q),
    .re_subframe  (re_subframe),
    .re_subcarrier(re_subcarrier),
    .freeze       (freeze),
    .subframe_tag0(4'd9),
    .subframe_tag1(4'd1),
    .subframe_tag2(4'd4),
    .arm          (arm),
    .error_clear  (error_clear),
    .complete     (complete),
    .buffer_done  (buffer_done),
    .re_errors    (re_errors),
    .read_enable  (read_enable),
    .read_address0(read_address),
    .read_address1(read_address),
    .read_address2(read_address),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .read_data2   (read_data2)
  );

  always #3.255 clk = ~clk;

  always @(posedge clk) cycles <= cycles + 1;

  // Each gate passes an edge when its group loads, and every edge in reset
  // and scan shift
  always_comb begin
    expected[0] = dut.start_ok | dut.step_ok;
    expected[1] = dut.error_clear | (dut.error_seen & (dut.re_errors != 16'hffff));
  end

  gate_check #(.NAME("capture_power_tb: position gate")) u_check0 (
    .clk(clk), .gated_clk(dut.position_clk), .expected(expected[0] | ~rst_n | scan_en),
    .errors(gate_errors[0]), .edges(gate_edges[0]));
  gate_check #(.NAME("capture_power_tb: error counter gate")) u_check1 (
    .clk(clk), .gated_clk(dut.errors_clk), .expected(expected[1] | ~rst_n | scan_en),
    .errors(gate_errors[1]), .edges(gate_edges[1]));

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("capture_power_tb: error in cycle %0d, %s", cycles, message);
    end
  endtask

  // Send one subframe, with a wrong subcarrier at times, and gaps
  task automatic send_subframe(input logic [3:0] tag, input int fault_share);
    for (int word = 0; word < 168; word++) begin
      while (!re_ready) @(negedge clk);
      re_valid = 1'b1;
      re_i = 16'($urandom);
      re_q = 16'($urandom);
      re_subframe = tag;
      re_subcarrier = $urandom_range(99) < fault_share ? 4'($urandom_range(15)) : 4'(word % 12);
      sent++;
      @(negedge clk);
      if ($urandom_range(7) == 0) begin
        re_valid = 1'b0;
        repeat ($urandom_range(4, 1)) @(negedge clk);
      end
    end
    re_valid = 1'b0;
    @(negedge clk);
  endtask

  // Read the buffers at random while frozen
  task automatic read_buffers(input int count);
    freeze = 1'b1;
    repeat (count) begin
      @(negedge clk);
      read_enable = 3'($urandom);
      read_address = 8'($urandom_range(167));
    end
    @(negedge clk);
    read_enable = '0;
    freeze = 1'b0;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // three good subframes, then faulty ones and a clear
    send_subframe(4'd9, 0);
    send_subframe(4'd1, 0);
    send_subframe(4'd4, 0);
    read_buffers(100);
    send_subframe(4'd2, 10);
    send_subframe(4'd3, 10);
    @(negedge clk);
    error_clear = 1'b1;
    @(negedge clk);
    error_clear = 1'b0;

    // the same with scan_en opening every gate at random
    fork
      begin
        send_subframe(4'd9, 5);
        send_subframe(4'd1, 0);
      end
      begin
        repeat (400) begin
          @(negedge clk);
          scan_en = $urandom_range(7) == 0;
        end
      end
    join
    scan_en = 1'b0;

    // reset in the middle of a subframe, then send again
    fork
      send_subframe(4'd4, 5);
      begin
        repeat (60) @(negedge clk);
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    send_subframe(4'd9, 0);
    repeat (10) @(negedge clk);

    if (re_errors == 16'd0) begin
      error("no position error was counted");
    end
    for (int g = 0; g < GATES; g++) begin
      errors += gate_errors[g];
    end
    $display("capture_power_tb: %0d REs sent, %0d position errors counted, gate edges %0d %0d in %0d cycles, %0d errors",
             sent, re_errors, gate_edges[0], gate_edges[1], cycles, errors);
    if (errors == 0) begin
      $display("capture_power_tb: PASS");
      $finish;
    end
    $display("capture_power_tb: FAIL");
    $fatal(1, "capture_power_tb failed");
  end

endmodule
