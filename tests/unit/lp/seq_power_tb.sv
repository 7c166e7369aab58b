// Sequencer power bench
`timescale 1ns / 1ps

module seq_power_tb;

  localparam int LANES = 4;
  localparam int GATES = 8;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ROUNDS_RUN = 3'd1;
  localparam logic [2:0] MEASURE_ISSUE = 3'd4;
  localparam logic [2:0] MEASURE_WAIT = 3'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic axi_reset_n = 1'b1;

  logic        request_toggle = 1'b0;
  logic        request_write = 1'b0;
  logic [11:2] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic        irq_level;

  logic        freeze;
  logic [3:0]  subframe_tag0;
  logic [3:0]  subframe_tag1;
  logic [3:0]  subframe_tag2;
  logic [2:0]  arm;
  logic        error_clear;
  logic [15:0] re_errors = 16'd3;

  logic                nsss_start;
  logic [LANES-1:0]    round_start;
  logic [LANES*9-1:0]  candidate_id;
  logic [15:0]         threshold;
  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_idle;
  logic [LANES-1:0]    result_valid;
  logic [LANES-1:0]    result_ack;
  logic [LANES*9-1:0]  result_id;
  logic [LANES-1:0]    result_detected;
  logic [LANES*30-1:0] result_peak;
  logic [LANES*8-1:0]  result_bin;

  logic       rssi_start;
  logic       rssi_valid;
  logic [7:0] rssi_code;
  logic       measure_start;
  logic [8:0] measure_id;
  logic [4:0] measure_index;
  logic       measure_valid;
  logic [4:0] measure_index_out;
  logic [7:0] rsrp_code;
  logic [7:0] rsrq_code;
  logic [7:0] sinr_code = 8'd5;

  int cycles = 0;
  int errors = 0;
  int requests = 0;
  int occasions = 0;
  int gate_errors [GATES];
  int gate_edges [GATES];
  logic [GATES-1:0] expected;

  ncm_seq #(
    .LANES(LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .axi_reset_n      (axi_reset_n),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .response_toggle  (response_toggle),
    .response_error   (response_error),
    .response_data    (response_data),
    .irq_level        (irq_level),
    .freeze           (freeze),
    .subframe_tag0    (subframe_tag0),
    .subframe_tag1    (subframe_tag1),
    .subframe_tag2    (subframe_tag2),
    .arm              (arm),
    .error_clear      (error_clear),
    .complete         (3'b111),
    .buffer_done      (3'b000),
    .re_errors        (re_errors),
    .nsss_start       (nsss_start),
    .round_start      (round_start),
    .candidate_id     (candidate_id),
    .threshold        (threshold),
    .lane_ready       (lane_ready),
    .lane_idle        (lane_idle),
    .result_valid     (result_valid),
    .result_ack       (result_ack),
    .result_id        (result_id),
    .result_detected  (result_detected),
    .result_peak      (result_peak),
    .result_bin       (result_bin),
    .rssi_start       (rssi_start),
    .rssi_valid       (rssi_valid),
    .rssi_code        (rssi_code),
    .measure_start    (measure_start),
    .measure_id       (measure_id),
    .measure_index    (measure_index),
    .measure_valid    (measure_valid),
    .measure_index_out(measure_index_out),
    .rsrp_code        (rsrp_code),
    .rsrq_code        (rsrq_code),
    .sinr_code        (sinr_code)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    seq_lane_model #(
      .LANE (l),
      .LANES(LANES)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .round_start    (round_start[l]),
      .candidate_id   (candidate_id[l*9 +: 9]),
      .threshold      (threshold),
      .ready          (lane_ready[l]),
      .idle           (lane_idle[l]),
      .result_valid   (result_valid[l]),
      .result_ack     (result_ack[l]),
      .result_id      (result_id[l*9 +: 9]),
      .result_detected(result_detected[l]),
      .result_peak    (result_peak[l*30 +: 30]),
      .result_bin     (result_bin[l*8 +: 8])
    );
  end

  seq_estimator_model u_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .subframe_tag1    (subframe_tag1),
    .subframe_tag2    (subframe_tag2),
    .rssi_start       (rssi_start),
    .rssi_valid       (rssi_valid),
    .rssi_code        (rssi_code),
    .measure_start    (measure_start),
    .measure_id       (measure_id),
    .measure_index    (measure_index),
    .measure_valid    (measure_valid),
    .measure_index_out(measure_index_out),
    .rsrp_code        (rsrp_code),
    .rsrq_code        (rsrq_code)
  );

  always #3.255 clk = ~clk;

  always @(posedge clk) cycles <= cycles + 1;

  // Each gate passes an edge when its group loads, and every edge in reset
  // and scan shift
  always_comb begin
    expected[0] = dut.take | dut.table_stage[2];
    expected[1] = dut.take & dut.request_write;
    expected[2] = dut.start_request | (dut.busy & dut.rssi_valid);
    expected[3] = dut.u_control.occasion_start | dut.u_control.pick_any;
    expected[4] = (dut.u_control.state == IDLE && dut.u_control.occasion_start)
                || (dut.u_control.state == ROUNDS_RUN && dut.u_control.spacing == 8'd0 && (&lane_ready));
    expected[5] = dut.u_control.state == MEASURE_ISSUE || (dut.u_control.state == MEASURE_WAIT && measure_valid);
    expected[6] = dut.u_control.u_list.insert;
    expected[7] = dut.u_control.u_list.clear | dut.u_control.u_list.shift_stage | dut.u_control.u_list.pop;
  end

  gate_check #(.NAME("seq_power_tb: response gate")) u_check0 (
    .clk(clk), .gated_clk(dut.response_clk), .expected(expected[0] | ~rst_n | scan_en),
    .errors(gate_errors[0]), .edges(gate_edges[0]));
  gate_check #(.NAME("seq_power_tb: register write gate")) u_check1 (
    .clk(clk), .gated_clk(dut.write_clk), .expected(expected[1] | ~rst_n | scan_en),
    .errors(gate_errors[1]), .edges(gate_edges[1]));
  gate_check #(.NAME("seq_power_tb: RSSI gate")) u_check2 (
    .clk(clk), .gated_clk(dut.rssi_clk), .expected(expected[2] | ~rst_n | scan_en),
    .errors(gate_errors[2]), .edges(gate_edges[2]));
  gate_check #(.NAME("seq_power_tb: results taken gate")) u_check3 (
    .clk(clk), .gated_clk(dut.u_control.taken_clk), .expected(expected[3] | ~rst_n | scan_en),
    .errors(gate_errors[3]), .edges(gate_edges[3]));
  gate_check #(.NAME("seq_power_tb: round gate")) u_check4 (
    .clk(clk), .gated_clk(dut.u_control.round_clk), .expected(expected[4] | ~rst_n | scan_en),
    .errors(gate_errors[4]), .edges(gate_edges[4]));
  gate_check #(.NAME("seq_power_tb: entry gate")) u_check5 (
    .clk(clk), .gated_clk(dut.u_control.entry_clk), .expected(expected[5] | ~rst_n | scan_en),
    .errors(gate_errors[5]), .edges(gate_edges[5]));
  gate_check #(.NAME("seq_power_tb: list insert gate")) u_check6 (
    .clk(clk), .gated_clk(dut.u_control.u_list.insert_clk), .expected(expected[6] | ~rst_n | scan_en),
    .errors(gate_errors[6]), .edges(gate_edges[6]));
  gate_check #(.NAME("seq_power_tb: list gate")) u_check7 (
    .clk(clk), .gated_clk(dut.u_control.u_list.list_clk), .expected(expected[7] | ~rst_n | scan_en),
    .errors(gate_errors[7]), .edges(gate_edges[7]));

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("seq_power_tb: error in cycle %0d, %s", cycles, message);
    end
  endtask

  // Pass one request over the crossing and wait for its response
  task automatic request(input logic write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_value, output logic failed);
    int wait_cycles;
    @(negedge clk);
    request_write = write;
    request_address = address[11:2];
    request_data = data;
    request_strobe = 4'hF;
    @(negedge clk);
    request_toggle = ~request_toggle;
    requests++;
    wait_cycles = 0;
    while (response_toggle !== request_toggle && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (response_toggle !== request_toggle) begin
      error($sformatf("no response to the request at %h", address));
    end
    read_value = response_data;
    failed = response_error;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        failed;
    request(1'b1, address, data, value, failed);
  endtask

  // Read registers and table words at random until the occasion ends
  task automatic run_occasion(input bit toggle_scan_en);
    logic [31:0] value;
    logic        failed;
    int          polls;
    write_register(12'h004, 32'h1);
    occasions++;
    polls = 0;
    do begin
      repeat ($urandom_range(200, 20)) begin
        @(negedge clk);
        if (toggle_scan_en) begin
          scan_en = $urandom_range(15) == 0;
        end
      end
      scan_en = 1'b0;
      request(1'b0, 12'($urandom_range(10) * 4), 32'd0, value, failed);
      request(1'b0, 12'h008, 32'd0, value, failed);
      polls++;
    end while (value[0] && polls < 2000);
    if (value[0]) begin
      error("the occasion did not end");
    end

    // read the table back
    for (int entry = 0; entry < 8; entry++) begin
      for (int word = 0; word < 3; word++) begin
        request(1'b0, 12'h100 + 12'(entry * 16 + word * 4), 32'd0, value, failed);
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        failed;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // set up and read back the control registers
    write_register(12'h000, 32'h1);
    write_register(12'h00C, 32'd384);
    write_register(12'h010, 32'h0004_0109);
    write_register(12'h014, 32'h7);
    for (int n = 0; n < 20; n++) begin
      request(1'b0, 12'($urandom_range(10) * 4), 32'd0, value, failed);
    end

    // an occasion, then one with scan_en opening every gate at random
    run_occasion(1'b0);
    write_register(12'h008, 32'h6);
    run_occasion(1'b1);
    write_register(12'h008, 32'h6);

    // reset in the middle of an occasion, then run another
    write_register(12'h004, 32'h1);
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    run_occasion(1'b0);
    repeat (10) @(negedge clk);

    for (int g = 0; g < GATES; g++) begin
      errors += gate_errors[g];
    end
    $display("seq_power_tb: %0d occasions, %0d requests, gate edges %0d %0d %0d %0d %0d %0d %0d %0d in %0d cycles, %0d errors",
             occasions, requests, gate_edges[0], gate_edges[1], gate_edges[2], gate_edges[3], gate_edges[4],
             gate_edges[5], gate_edges[6], gate_edges[7], cycles, errors);
    if (errors == 0 && occasions == 3) begin
      $display("seq_power_tb: PASS");
      $finish;
    end
    $display("seq_power_tb: FAIL");
    $fatal(1, "seq_power_tb failed");
  end

endmodule
