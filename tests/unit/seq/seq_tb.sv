// Sequencer and AXI slave unit bench
`timescale 1ps/1ps
module seq_tb
  import seq_unit_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int HALF       = 3255;
  localparam int ROUNDS     = (504 + LANES - 1) / LANES;
  localparam int IDENTITIES = 504;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] CTRL            = 12'h000;
  localparam logic [11:0] COMMAND         = 12'h004;
  localparam logic [11:0] STATUS          = 12'h008;
  localparam logic [11:0] THRESHOLD       = 12'h00C;
  localparam logic [11:0] SUBFRAME_TAGS   = 12'h010;
  localparam logic [11:0] ARM             = 12'h014;
  localparam logic [11:0] CAND_COUNT      = 12'h018;
  localparam logic [11:0] RE_ERRORS       = 12'h01C;
  localparam logic [11:0] RSSI            = 12'h020;
  localparam logic [11:0] OCCASION_CYCLES = 12'h024;
  localparam logic [11:0] INFO            = 12'h028;

  // Clocks from one time base
  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  int   axi_phase;

  always #(HALF) clk = ~clk;

  initial begin
    if (!$value$plusargs("axi_phase=%d", axi_phase)) begin
      axi_phase = 0;
    end
    #(HALF + axi_phase * 2 * HALF);
    forever begin
      axi_clk = 1'b1;
      #(2 * HALF);
      axi_clk = 1'b0;
      #(2 * HALF);
    end
  end

  // Design under test
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;
  logic core_reset_n;
  logic core_reset_early_n;
  logic axi_reset_n;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bvalid;
  logic        bready  = 1'b1;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr  = '0;
  logic        rvalid;
  logic        rready  = 1'b1;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq_done;

  logic        request_toggle;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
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
  logic [2:0]  complete    = 3'b000;
  logic [2:0]  buffer_done = 3'b000;
  logic [15:0] re_errors;
  logic        error_bump  = 1'b0;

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

  ncm_reset_sync #(
    .HOLD_STAGES(4)
  ) u_reset_core (
    .clk          (clk),
    .reset_n_in   (rst_n),
    .test_mode    (1'b0),
    .reset_n_out  (core_reset_n),
    .reset_n_early(core_reset_early_n)
  );

  ncm_reset_sync u_reset_axi (
    .clk          (axi_clk),
    .reset_n_in   (axi_rst_n),
    .test_mode    (1'b0),
    .reset_n_out  (axi_reset_n),
    .reset_n_early()
  );

  ncm_axil u_axil (
    .axi_clk        (axi_clk),
    .axi_reset_n    (axi_reset_n),
    .core_reset_n   (core_reset_n),
    .core_reset_early_n(core_reset_early_n),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .irq_done       (irq_done),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .response_toggle(response_toggle),
    .response_error (response_error),
    .response_data  (response_data),
    .irq_level      (irq_level)
  );

  ncm_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (1'b0),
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
    .complete         (complete),
    .buffer_done      (buffer_done),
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
    .rsrq_code        (rsrq_code)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    seq_lane_model #(
      .LANE (l),
      .LANES(LANES)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_reset_n),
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

  seq_estimator_model u_est (
    .clk              (clk),
    .rst_n            (core_reset_n),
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

  // Error counter of the capture unit
  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      re_errors <= '0;
    end else if (error_clear) begin
      re_errors <= '0;
    end else if (error_bump) begin
      re_errors <= re_errors + 16'd1;
    end
  end

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL: %s", what);
    end
  endtask

  // Watch the round protocol
  int  busy_cycles;
  int  nsss_count;
  int  since_nsss;
  bit  counting;

  always @(negedge clk) begin
    if (freeze) begin
      busy_cycles++;
    end
    since_nsss++;
    if (!core_reset_n) begin
      since_nsss = 1000;
    end
    if (nsss_start) begin
      nsss_count++;
      if (since_nsss < 132 && nsss_count > 1) begin
        $error("FAIL: rounds %0d cycles apart", since_nsss);
        failed++;
      end
      since_nsss = 0;
    end
    if (|round_start && (round_start != '1 || !nsss_start)) begin
      $error("FAIL: round_start not on every lane with nsss_start");
      failed++;
    end
    if ((rssi_start || measure_start || nsss_start) && !freeze) begin
      $error("FAIL: occasion step while not busy");
      failed++;
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp);
    @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    do @(negedge axi_clk); while (!(awready && wready));
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!bvalid) @(negedge axi_clk);
    resp = bresp;
    @(negedge axi_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] resp);
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr  = address;
    do @(negedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge axi_clk);
    data = rdata;
    resp = rresp;
    @(negedge axi_clk);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    check(resp == expected, $sformatf("write 0x%03x: response %0d, expected %0d", address, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    check(resp == expected_resp && data == expected,
          $sformatf("read 0x%03x: 0x%08x/%0d, expected 0x%08x/%0d", address, data, resp, expected, expected_resp));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    check(resp == OKAY, $sformatf("read 0x%03x: response %0d", address, resp));
  endtask

  task automatic reset_both();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) @(negedge axi_clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge axi_clk);
  endtask

  // Expected table of one occasion
  int         expected_count;
  logic [8:0] expected_id [32];

  task automatic expect_table(input logic [15:0] thr);
    bit          taken [IDENTITIES];
    logic        detected;
    logic [29:0] peak;
    logic [7:0]  bin;
    int          best;
    logic [29:0] best_peak;
    expected_count = 0;
    for (int id = 0; id < IDENTITIES; id++) begin
      taken[id] = 1'b0;
    end
    for (int k = 0; k < 32; k++) begin
      best      = -1;
      best_peak = '0;
      for (int id = 0; id < IDENTITIES; id++) begin
        outcome(9'(id), thr, detected, peak, bin);
        if (detected && !taken[id] && (best < 0 || peak > best_peak)) begin
          best      = id;
          best_peak = peak;
        end
      end
      if (best >= 0) begin
        taken[best]                 = 1'b1;
        expected_id[expected_count] = 9'(best);
        expected_count++;
      end
    end
  endtask

  // Run one occasion and compare the whole table
  task automatic run_occasion(input logic [15:0] thr, input logic [3:0] tag1, input logic [3:0] tag2);
    logic [31:0] data;
    logic        detected;
    logic [29:0] peak;
    logic [7:0]  bin;
    logic [7:0]  offset;
    logic [5:0]  timing;
    logic [7:0]  rsrp;
    logic [7:0]  rsrq;
    longint      start_time;
    longint      irq_time;

    write_expect(THRESHOLD, {16'd0, thr}, 4'b0011, OKAY);
    write_expect(SUBFRAME_TAGS, {12'd0, tag2, 4'd0, tag1, 4'd0, 4'd9}, 4'b1111, OKAY);
    write_expect(CTRL, 32'd1, 4'b0001, OKAY);
    expect_table(thr);
    busy_cycles = 0;
    nsss_count  = 0;

    write_expect(COMMAND, 32'd1, 4'b0001, OKAY);
    start_time = $time;
    read_expect(STATUS, {21'd0, complete, 8'b0000_0001}, OKAY);

    // while busy: table reads fail, settings and START are ignored
    read_expect(12'h100, 32'd0, SLVERR);
    read_expect(12'h2FC, 32'd0, SLVERR);
    write_expect(THRESHOLD, 32'd5, 4'b1111, OKAY);
    write_expect(ARM, 32'd0, 4'b1111, OKAY);
    write_expect(SUBFRAME_TAGS, 32'd0, 4'b1111, OKAY);
    write_expect(COMMAND, 32'd1, 4'b1111, OKAY);
    read_expect(THRESHOLD, {16'd0, thr}, OKAY);
    read_expect(ARM, 32'd7, OKAY);
    read_expect(SUBFRAME_TAGS, {12'd0, tag2, 4'd0, tag1, 4'd0, 4'd9}, OKAY);
    read_expect(CAND_COUNT, 32'd0, OKAY);

    $display("occasion: threshold %0d, %0d candidates expected", thr, expected_count);
    while (!irq_done) @(negedge axi_clk);
    irq_time = $time;
    $display("occasion: done after %0d clk cycles, %0d rounds", (irq_time - start_time) / (2 * HALF), nsss_count);
    check(nsss_count == ROUNDS, $sformatf("%0d rounds, expected %0d", nsss_count, ROUNDS));
    check((irq_time - start_time) / (2 * HALF) <= ROUNDS * 450, "occasion too long");

    read_expect(STATUS, {21'd0, complete, 8'b0000_0010}, OKAY);
    read_expect(CAND_COUNT, 32'(expected_count), OKAY);
    read_expect(RSSI, {24'd0, tag1, tag2}, OKAY);
    read_expect(OCCASION_CYCLES, 32'(busy_cycles), OKAY);

    // compare the table
    for (int i = 0; i < 32; i++) begin
      if (i < expected_count) begin
        outcome(expected_id[i], thr, detected, peak, bin);
        offset = 8'((256 - int'(bin) + 32) % 256);
        rsrp   = expected_id[i][7:0] ^ {tag1, tag2};
        rsrq   = expected_id[i][8:1] + 8'(i);
        timing = 6'(int'(offset % 64) - 32);
        read_expect(12'(12'h100 + 16 * i), {10'd0, timing, 2'd0, 2'(offset / 64), 3'd0, expected_id[i]}, OKAY);
        read_expect(12'(12'h104 + 16 * i), {2'd0, peak}, OKAY);
        read_expect(12'(12'h108 + 16 * i), {8'd0, rsrq, 8'd0, rsrp}, OKAY);
      end else begin
        read_expect(12'(12'h100 + 16 * i), 32'd0, OKAY);
        read_expect(12'(12'h104 + 16 * i), 32'd0, OKAY);
        read_expect(12'(12'h108 + 16 * i), 32'd0, OKAY);
      end
      read_expect(12'(12'h10C + 16 * i), 32'd0, OKAY);
    end

    // clear DONE and see the interrupt fall
    write_expect(STATUS, 32'h2, 4'b0001, OKAY);
    repeat (2) @(negedge axi_clk);
    check(!irq_done, "irq_done after DONE cleared");
    read_expect(STATUS, {21'd0, complete, 8'b0000_0000}, OKAY);
  endtask

  // Test sequence
  initial begin
    logic [31:0] data;
    logic [1:0]  resp;

    reset_both();

    // reset values
    $display("registers: reset values");
    read_expect(CTRL, 32'd0, OKAY);
    read_expect(COMMAND, 32'd0, OKAY);
    read_expect(STATUS, 32'd0, OKAY);
    read_expect(THRESHOLD, 32'd384, OKAY);
    read_expect(SUBFRAME_TAGS, 32'h0004_0109, OKAY);
    read_expect(ARM, 32'd7, OKAY);
    read_expect(CAND_COUNT, 32'd0, OKAY);
    read_expect(RE_ERRORS, 32'd0, OKAY);
    read_expect(RSSI, 32'd0, OKAY);
    read_expect(OCCASION_CYCLES, 32'd0, OKAY);
    read_expect(INFO, {16'd0, 8'd32, 4'd0, 4'(LANES)}, OKAY);
    read_expect(12'h100, 32'd0, OKAY);

    // map and responses
    $display("registers: address map and responses");
    read_expect(12'h02C, 32'd0, SLVERR);
    read_expect(12'h0FC, 32'd0, SLVERR);
    read_expect(12'h300, 32'd0, SLVERR);
    read_expect(12'hFFC, 32'd0, SLVERR);
    write_expect(12'h02C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(12'h100, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(12'h2FC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(CAND_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(RSSI, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(OCCASION_CYCLES, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(INFO, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(CAND_COUNT, 32'd0, OKAY);
    read_expect(INFO, {16'd0, 8'd32, 4'd0, 4'(LANES)}, OKAY);
    read_expect(12'h00B, 32'd0, OKAY);
    read_expect(12'h00F, 32'd384, OKAY);

    // byte strobes
    $display("registers: byte strobes");
    write_expect(THRESHOLD, 32'hFFFF_ABCD, 4'b0001, OKAY);
    read_expect(THRESHOLD, 32'h0000_01CD, OKAY);
    write_expect(THRESHOLD, 32'hFFFF_ABCD, 4'b0010, OKAY);
    read_expect(THRESHOLD, 32'h0000_ABCD, OKAY);
    write_expect(THRESHOLD, 32'h1234_5678, 4'b1100, OKAY);
    read_expect(THRESHOLD, 32'h0000_ABCD, OKAY);
    write_expect(SUBFRAME_TAGS, 32'hFFFF_FFF3, 4'b0001, OKAY);
    read_expect(SUBFRAME_TAGS, 32'h0004_0103, OKAY);
    write_expect(SUBFRAME_TAGS, 32'hFFFF_F5FF, 4'b0010, OKAY);
    read_expect(SUBFRAME_TAGS, 32'h0004_0503, OKAY);
    write_expect(SUBFRAME_TAGS, 32'hFFF6_FFFF, 4'b0100, OKAY);
    read_expect(SUBFRAME_TAGS, 32'h0006_0503, OKAY);
    write_expect(SUBFRAME_TAGS, 32'hFFFF_FFFF, 4'b1000, OKAY);
    read_expect(SUBFRAME_TAGS, 32'h0006_0503, OKAY);
    write_expect(CTRL, 32'hFFFF_FFFF, 4'b1110, OKAY);
    read_expect(CTRL, 32'd0, OKAY);
    write_expect(CTRL, 32'hFFFF_FFFF, 4'b0001, OKAY);
    read_expect(CTRL, 32'd1, OKAY);
    write_expect(CTRL, 32'd0, 4'b0001, OKAY);
    write_expect(ARM, 32'hFFFF_FFF2, 4'b0001, OKAY);
    read_expect(ARM, 32'd2, OKAY);
    write_expect(ARM, 32'hFFFF_FFFF, 4'b1110, OKAY);
    read_expect(ARM, 32'd2, OKAY);

    // ARM cleared by a completing buffer, also against a write
    $display("registers: ARM and buffer completion");
    write_expect(ARM, 32'd7, 4'b0001, OKAY);
    @(negedge clk);
    buffer_done = 3'b010;
    @(negedge clk);
    buffer_done = 3'b000;
    read_expect(ARM, 32'd5, OKAY);
    fork
      write_expect(ARM, 32'd7, 4'b0001, OKAY);
      begin
        while (!(request_toggle != response_toggle)) @(negedge clk);
        buffer_done = 3'b001;
        @(negedge clk);
        buffer_done = 3'b000;
      end
    join
    read_expect(ARM, 32'd6, OKAY);
    write_expect(ARM, 32'd7, 4'b0001, OKAY);

    // RE_ERRORS cleared by any write
    $display("registers: RE_ERRORS");
    @(negedge clk);
    error_bump = 1'b1;
    repeat (5) @(negedge clk);
    error_bump = 1'b0;
    read_expect(RE_ERRORS, 32'd5, OKAY);
    write_expect(RE_ERRORS, 32'd0, 4'b0000, OKAY);
    read_expect(RE_ERRORS, 32'd0, OKAY);

    // START with an incomplete buffer
    $display("occasion: incomplete buffer");
    complete = 3'b011;
    write_expect(CTRL, 32'd1, 4'b0001, OKAY);
    check(!irq_done, "irq_done before START");
    write_expect(COMMAND, 32'd1, 4'b0001, OKAY);
    read_expect(STATUS, 32'h0000_0306, OKAY);
    read_expect(CAND_COUNT, 32'd0, OKAY);
    check(irq_done, "irq_done after error occasion");
    check(busy_cycles == 0 && nsss_count == 0, "no round without complete buffers");
    write_expect(STATUS, 32'h4, 4'b0001, OKAY);
    read_expect(STATUS, 32'h0000_0302, OKAY);
    write_expect(STATUS, 32'h2, 4'b0010, OKAY);
    read_expect(STATUS, 32'h0000_0302, OKAY);
    write_expect(CTRL, 32'd0, 4'b0001, OKAY);
    repeat (2) @(negedge axi_clk);
    check(!irq_done, "irq_done with IRQ_ENABLE low");
    write_expect(CTRL, 32'd1, 4'b0001, OKAY);
    repeat (2) @(negedge axi_clk);
    check(irq_done, "irq_done with IRQ_ENABLE high");
    write_expect(STATUS, 32'h2, 4'b0001, OKAY);
    read_expect(STATUS, 32'h0000_0300, OKAY);
    write_expect(COMMAND, 32'd0, 4'b0001, OKAY);
    write_expect(COMMAND, 32'd1, 4'b1110, OKAY);
    read_expect(STATUS, 32'h0000_0300, OKAY);

    // write and read on the same edge
    $display("axi: write and read together");
    @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr  = THRESHOLD;
    wvalid  = 1'b1;
    wdata   = 32'd777;
    wstrb   = 4'b0011;
    arvalid = 1'b1;
    araddr  = THRESHOLD;
    fork
      begin
        do @(negedge axi_clk); while (!(awready && wready));
        check(!arready, "arready with the write");
        @(negedge axi_clk);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        while (!bvalid) @(negedge axi_clk);
        check(bresp == OKAY, "write response");
      end
      begin
        do @(negedge axi_clk); while (!arready);
        check(!bvalid && !awvalid, "read taken before the write was answered");
        @(negedge axi_clk);
        arvalid = 1'b0;
        while (!rvalid) @(negedge axi_clk);
        check(rdata == 32'd777 && rresp == OKAY, $sformatf("read after write gave %0d", rdata));
      end
    join
    @(negedge axi_clk);

    // a response is held until taken
    $display("axi: held response");
    rready = 1'b0;
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr  = THRESHOLD;
    do @(negedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge axi_clk);
    repeat (5) @(negedge axi_clk);
    check(rvalid && rdata == 32'd777, "held read response");
    rready = 1'b1;
    @(negedge axi_clk);
    check(!rvalid, "read response taken");

    // whole occasions
    complete = 3'b111;
    run_occasion(16'd384, 4'd1, 4'd4);
    run_occasion(16'd1000, 4'd2, 4'd7);
    run_occasion(16'd60000, 4'd3, 4'd5);
    run_occasion(16'hFFFF, 4'd6, 4'd8);

    // core reset: transfer taken while the core enters reset
    $display("reset: core");
    write_expect(THRESHOLD, 32'd55, 4'b0011, OKAY);
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr  = THRESHOLD;
    rst_n   = 1'b0;
    do @(negedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge axi_clk);
    check(rresp == SLVERR && rdata == 32'd0, "transfer taken as the core enters reset");
    @(negedge axi_clk);
    check(!irq_done, "irq_done in core reset");
    arvalid = 1'b1;
    repeat (6) begin
      @(negedge axi_clk);
      check(!arready, "arready in core reset");
    end
    rst_n = 1'b1;
    do @(negedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge axi_clk);
    check(rresp == OKAY && rdata == 32'd384, "first read after core reset");
    @(negedge axi_clk);
    read_expect(CAND_COUNT, 32'd0, OKAY);
    read_expect(STATUS, {21'd0, complete, 8'd0}, OKAY);

    // core reset in the middle of an occasion
    write_expect(COMMAND, 32'd1, 4'b0001, OKAY);
    repeat (200) @(negedge axi_clk);
    rst_n = 1'b0;
    repeat (6) @(negedge axi_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge axi_clk);
    read_expect(STATUS, {21'd0, complete, 8'd0}, OKAY);
    check(!irq_done, "no interrupt after occasion stopped by reset");

    // AXI reset in the middle of an occasion
    $display("reset: AXI");
    write_expect(CTRL, 32'd1, 4'b0001, OKAY);
    write_expect(COMMAND, 32'd1, 4'b0001, OKAY);
    repeat (100) @(negedge axi_clk);
    @(negedge axi_clk);
    arvalid   = 1'b1;
    araddr    = STATUS;
    do @(negedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid   = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) @(negedge axi_clk);
    check(!rvalid && !arready && !irq_done, "AXI side idle in reset");
    axi_rst_n = 1'b1;
    while (!freeze) @(negedge axi_clk);
    while (freeze) @(negedge axi_clk);
    repeat (3) @(negedge axi_clk);
    check(irq_done, "occasion completes through AXI reset");
    check(!rvalid, "dropped transfer gives no response");
    read_expect(STATUS, {21'd0, complete, 8'b0000_0010}, OKAY);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SEQ UNIT PASS");
    end else begin
      $display("SEQ UNIT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("SEQ UNIT FAIL: timeout");
    $finish;
  end

endmodule
