// Estimator and averager power bench
`timescale 1ns / 1ps

module est_power_tb;

  localparam int GATES = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic        rssi_start = 1'b0;
  logic        measure_start = 1'b0;
  logic [8:0]  measure_id = '0;
  logic [4:0]  measure_index = '0;
  logic [2:1]  read_enable;
  logic [7:0]  read_address1;
  logic [7:0]  read_address2;
  logic [31:0] nrs_data1 = '0;
  logic [31:0] nrs_data2 = '0;
  logic        rssi_valid;
  logic [7:0]  rssi_code;
  logic        measure_valid;
  logic [4:0]  measure_index_out;
  logic [7:0]  rsrp_code;
  logic [7:0]  rsrq_code;
  logic [7:0]  sinr_code;

  int cycles = 0;
  int errors = 0;
  int rssi_results = 0;
  int measure_results = 0;
  int gate_errors [GATES];
  int gate_edges [GATES];
  logic [GATES-1:0] expected;

  ncm_nrs_est dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rssi_start       (rssi_start),
    .measure_start    (measure_start),
    .measure_id       (measure_id),
    .measure_index    (measure_index),
    .subframe_tag1    (4'd1),
    .subframe_tag2    (4'd4),
    .read_enable      (read_enable),
    .read_address1    (read_address1),
    .read_address2    (read_address2),
    .nrs_data1        (nrs_data1),
    .nrs_data2        (nrs_data2),
    .rssi_valid       (rssi_valid),
    .rssi_code        (rssi_code),
    .measure_valid    (measure_valid),
    .measure_index_out(measure_index_out),
    .rsrp_code        (rsrp_code),
    .rsrq_code        (rsrq_code),
    .sinr_code        (sinr_code)
  );

  always #3.255 clk = ~clk;

  always @(posedge clk) cycles <= cycles + 1;

  // Each gate passes an edge when its group loads, and every edge in reset
  // and scan shift
  always_comb begin
    expected[0] = dut.measure_start;
    expected[1] = dut.gold_valid1;
    expected[2] = dut.u_averager.sample_valid & (dut.u_averager.sample_rssi | ~dut.u_averager.sample_slot);
    expected[3] = dut.u_averager.sum_tag.valid;
    expected[4] = dut.u_averager.code_valid[2] & dut.u_averager.code_rssi[2];
    expected[5] = dut.u_averager.code_valid[2] & ~dut.u_averager.code_rssi[2];
  end

  gate_check #(.NAME("est_power_tb: candidate gate")) u_check0 (
    .clk(clk), .gated_clk(dut.candidate_clk), .expected(expected[0] | ~rst_n | scan_en),
    .errors(gate_errors[0]), .edges(gate_edges[0]));
  gate_check #(.NAME("est_power_tb: Gold bits gate")) u_check1 (
    .clk(clk), .gated_clk(dut.gold_clk), .expected(expected[1] | ~rst_n | scan_en),
    .errors(gate_errors[1]), .edges(gate_edges[1]));
  gate_check #(.NAME("est_power_tb: factor gate")) u_check2 (
    .clk(clk), .gated_clk(dut.u_averager.capture_clk), .expected(expected[2] | ~rst_n | scan_en),
    .errors(gate_errors[2]), .edges(gate_edges[2]));
  gate_check #(.NAME("est_power_tb: total gate")) u_check3 (
    .clk(clk), .gated_clk(dut.u_averager.total_clk), .expected(expected[3] | ~rst_n | scan_en),
    .errors(gate_errors[3]), .edges(gate_edges[3]));
  gate_check #(.NAME("est_power_tb: RSSI gate")) u_check4 (
    .clk(clk), .gated_clk(dut.u_averager.rssi_clk), .expected(expected[4] | ~rst_n | scan_en),
    .errors(gate_errors[4]), .edges(gate_edges[4]));
  gate_check #(.NAME("est_power_tb: result gate")) u_check5 (
    .clk(clk), .gated_clk(dut.u_averager.result_clk), .expected(expected[5] | ~rst_n | scan_en),
    .errors(gate_errors[5]), .edges(gate_edges[5]));

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("est_power_tb: error in cycle %0d, %s", cycles, message);
    end
  endtask

  // Return new NRS words in every cycle
  always @(negedge clk) begin
    nrs_data1 <= {16'($signed($urandom_range(8000)) - 4000), 16'($signed($urandom_range(8000)) - 4000)};
    nrs_data2 <= {16'($signed($urandom_range(8000)) - 4000), 16'($signed($urandom_range(8000)) - 4000)};
  end

  // Check that each result changes only with its valid pulse
  logic [7:0]  last_rssi = '0;
  logic [28:0] last_result = '0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (rssi_valid) begin
        rssi_results++;
      end else if (rssi_code !== last_rssi) begin
        error($sformatf("RSSI code changed to %h without rssi_valid", rssi_code));
      end
      if (measure_valid) begin
        measure_results++;
      end else if ({measure_index_out, rsrp_code, rsrq_code, sinr_code} !== last_result) begin
        error("a measurement changed without measure_valid");
      end
    end
    last_rssi = rssi_code;
    last_result = {measure_index_out, rsrp_code, rsrq_code, sinr_code};
  end

  task automatic pulse_rssi();
    int wait_cycles;
    @(negedge clk);
    rssi_start = 1'b1;
    @(negedge clk);
    rssi_start = 1'b0;
    wait_cycles = 0;
    while (!rssi_valid && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!rssi_valid) begin
      error("no RSSI result");
    end
  endtask

  task automatic measure(input int count);
    int wait_cycles;
    for (int n = 0; n < count; n++) begin
      repeat ($urandom_range(6)) @(negedge clk);
      measure_start = 1'b1;
      measure_id = 9'($urandom_range(503));
      measure_index = 5'(n);
      @(negedge clk);
      measure_start = 1'b0;
      wait_cycles = 0;
      while (!measure_valid && wait_cycles < 100) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (!measure_valid) begin
        error("no measurement result");
      end
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // an RSSI and some candidates
    pulse_rssi();
    measure(12);
    repeat (50) @(negedge clk);

    // the same with scan_en opening every gate at random
    fork
      begin
        pulse_rssi();
        measure(12);
      end
      begin
        repeat (700) begin
          @(negedge clk);
          scan_en = $urandom_range(7) == 0;
        end
      end
    join
    scan_en = 1'b0;

    // reset in the middle of a measurement, then measure again
    @(negedge clk);
    measure_start = 1'b1;
    @(negedge clk);
    measure_start = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
    pulse_rssi();
    measure(6);
    repeat (10) @(negedge clk);

    for (int g = 0; g < GATES; g++) begin
      errors += gate_errors[g];
    end
    $display("est_power_tb: %0d RSSI and %0d measurement results, gate edges %0d %0d %0d %0d %0d %0d in %0d cycles, %0d errors",
             rssi_results, measure_results, gate_edges[0], gate_edges[1], gate_edges[2], gate_edges[3], gate_edges[4],
             gate_edges[5], cycles, errors);
    if (errors == 0 && measure_results >= 30) begin
      $display("est_power_tb: PASS");
      $finish;
    end
    $display("est_power_tb: FAIL");
    $fatal(1, "est_power_tb failed");
  end

endmodule
