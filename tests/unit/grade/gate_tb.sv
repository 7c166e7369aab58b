// Speed grade clock gate bench
`timescale 1ns / 1ps

module gate_tb;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic axi_reset_n = 1'b1;

  int cycles = 0;
  int errors = 0;

  always #2.7125 clk = ~clk;

  always @(posedge clk) cycles <= cycles + 1;

  // seed the calling thread from the run's seed
  function automatic void seed_thread(input int stream);
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed * 1000 + stream));
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("gate_tb: error in cycle %0d, %s", cycles, message);
    end
  endtask

  // Sequencer with the lanes and the estimator of its own unit bench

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

  ncm_seq #(
    .LANES(LANES)
  ) u_seq (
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
    .re_errors        (16'd3),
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
    .sinr_code        (8'd5)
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

  // Averager on its own

  logic        sample_valid = 1'b0;
  logic        sample_rssi = 1'b0;
  logic        sample_slot = 1'b0;
  logic        sample_first = 1'b0;
  logic        sample_last = 1'b0;
  logic [1:0]  rotation1 = '0;
  logic [1:0]  rotation2 = '0;
  logic [31:0] sample1 = '0;
  logic [31:0] sample2 = '0;
  logic        averager_rssi_valid;
  logic [7:0]  averager_rssi_code;
  logic        averager_measure_valid;
  logic [4:0]  averager_index;
  logic [7:0]  averager_rsrp;
  logic [7:0]  averager_rsrq;
  logic [7:0]  averager_sinr;

  ncm_averager u_averager (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_rssi      (sample_rssi),
    .sample_slot      (sample_slot),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .rotation1        (rotation1),
    .rotation2        (rotation2),
    .sample1          (sample1),
    .sample2          (sample2),
    .measure_index    (5'd7),
    .rssi_valid       (averager_rssi_valid),
    .rssi_code        (averager_rssi_code),
    .measure_valid    (averager_measure_valid),
    .measure_index_out(averager_index),
    .rsrp_code        (averager_rsrp),
    .rsrq_code        (averager_rsrq),
    .sinr_code        (averager_sinr)
  );

  // Load conditions of both groups, from the bench's inputs. The sequencer
  // takes a request in the first cycle that the toggle differs from the one
  // it took last, outside the AXI side's reset, which also clears that
  // record. Word energies reach their accumulator two cycles after their
  // sample.
  logic taken = 1'b0;
  logic request_load;
  logic word_stage = 1'b0;
  logic energy_stage = 1'b0;
  logic energy_load;

  assign request_load = axi_reset_n && request_toggle != taken;
  assign energy_load = energy_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      word_stage <= 1'b0;
      energy_stage <= 1'b0;
    end else begin
      if (!axi_reset_n) begin
        taken <= 1'b0;
      end else if (request_load) begin
        taken <= request_toggle;
      end
      word_stage <= sample_valid & ~sample_rssi;
      energy_stage <= word_stage;
    end
  end

  // Each gate passes an edge when its group loads, and every edge in reset
  // and scan shift
  int request_errors;
  int request_edges;
  int energy_errors;
  int energy_edges;

  gate_check #(.NAME("gate_tb: request gate")) u_request_check (
    .clk      (clk),
    .gated_clk(u_seq.request_clk),
    .expected (request_load | ~rst_n | scan_en),
    .errors   (request_errors),
    .edges    (request_edges)
  );

  gate_check #(.NAME("gate_tb: energy gate")) u_energy_check (
    .clk      (clk),
    .gated_clk(u_averager.energy_clk),
    .expected (energy_load | ~rst_n | scan_en),
    .errors   (energy_errors),
    .edges    (energy_edges)
  );

  // Count the edges that only one cause opens, so that each is seen
  int request_by_load = 0;
  int request_by_reset = 0;
  int request_by_scan = 0;
  int request_closed = 0;
  int energy_by_load = 0;
  int energy_by_reset = 0;
  int energy_by_scan = 0;
  int energy_closed = 0;

  always @(posedge clk) begin
    if (request_load && rst_n && !scan_en) request_by_load++;
    if (!request_load && !rst_n && !scan_en) request_by_reset++;
    if (!request_load && rst_n && scan_en) request_by_scan++;
    if (!request_load && rst_n && !scan_en) request_closed++;
    if (energy_load && rst_n && !scan_en) energy_by_load++;
    if (!energy_load && !rst_n && !scan_en) energy_by_reset++;
    if (!energy_load && rst_n && scan_en) energy_by_scan++;
    if (!energy_load && rst_n && !scan_en) energy_closed++;
  end

  // The request fields hold the request after each load, and the energy
  // rows the accumulator's next value
  logic        request_loaded = 1'b0;
  logic        energy_loaded = 1'b0;
  logic [35:0] request_fields;
  logic [36:0] energy_next [2];

  always @(posedge clk) begin
    request_loaded = rst_n && request_load;
    request_fields = {request_write, request_address, request_data[19:0], request_strobe[2:0], 2'b00};
    energy_loaded = rst_n && energy_load;
    energy_next = u_averager.energy_next;
  end

  always @(negedge clk) begin
    if (rst_n && u_seq.taken_toggle !== taken) begin
      error($sformatf("sequencer took toggle %b, the bench %b", u_seq.taken_toggle, taken));
    end
    if (rst_n && u_averager.energy_valid !== energy_stage) begin
      error($sformatf("energy_valid %b, the bench %b", u_averager.energy_valid, energy_stage));
    end
    if (request_loaded && rst_n && {u_seq.write_request, u_seq.word, u_seq.write_data, u_seq.write_strobe, 2'b00}
                          !== request_fields) begin
      error("the request fields did not load");
    end
    if (energy_loaded && rst_n && (u_averager.energy_rows[0] !== energy_next[0] || u_averager.energy_rows[1] !== energy_next[1])) begin
      error("the energy rows did not load");
    end
    request_loaded = 1'b0;
    energy_loaded = 1'b0;
  end

  // Pass one request over the crossing and wait for its response
  int requests = 0;

  task automatic request(input logic write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_value);
    int wait_cycles;
    @(negedge clk);
    request_write = write;
    request_address = address[11:2];
    request_data = data;
    request_strobe = write ? 4'hF : 4'($urandom);
    repeat ($urandom_range(1)) @(negedge clk);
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
  endtask

  task automatic read_random(input int count);
    logic [31:0] value;
    for (int n = 0; n < count; n++) begin
      request(1'b0, $urandom_range(1) ? 12'($urandom_range(10) * 4) : 12'h100 + 12'($urandom_range(127) * 4),
              32'd0, value);
      repeat ($urandom_range(3)) @(negedge clk);
    end
  endtask

  // run an occasion, reading at random until it ends
  int occasions = 0;

  task automatic run_occasion();
    logic [31:0] value;
    int          polls;
    request(1'b1, 12'h004, 32'h1, value);
    request(1'b0, 12'h008, 32'd0, value);
    if (!value[0]) begin
      error("the occasion did not start");
    end
    occasions++;
    polls = 0;
    do begin
      repeat ($urandom_range(200, 20)) @(negedge clk);
      read_random(2);
      request(1'b0, 12'h008, 32'd0, value);
      polls++;
    end while (value[0] && polls < 2000);
    if (value[0]) begin
      error("the occasion did not end");
    end
    request(1'b1, 12'h008, 32'h6, value);
  endtask

  // Feed the averager samples at random: measurements of pairs in slots 0
  // and 1 and RSSI samples, with gaps
  bit feeding = 1'b0;

  initial begin
    seed_thread(1);
    forever begin
      @(negedge clk);
      if (feeding && $urandom_range(2) != 0) begin
        sample_valid = 1'b1;
        sample_rssi = $urandom_range(4) == 0;
        sample_slot = ~sample_slot;
        sample_first = $urandom_range(7) == 0;
        sample_last = $urandom_range(7) == 0;
        rotation1 = 2'($urandom);
        rotation2 = 2'($urandom);
      end else begin
        sample_valid = 1'b0;
      end
      sample1 = $urandom;
      sample2 = $urandom;
    end
  end

  task automatic core_reset(input logic toggle_in_reset);
    @(negedge clk);
    request_toggle = toggle_in_reset;
    rst_n = 1'b0;
    repeat ($urandom_range(6, 3)) @(negedge clk);
    rst_n = 1'b1;
    request_toggle = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    logic [31:0] value;
    seed_thread(2);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // registers, table reads and an occasion
    feeding = 1'b1;
    request(1'b1, 12'h000, 32'h1, value);
    request(1'b1, 12'h00C, 32'd384, value);
    request(1'b1, 12'h010, 32'h0004_0109, value);
    request(1'b1, 12'h014, 32'h7, value);
    read_random(30);
    run_occasion();

    // the same with scan_en at random
    fork
      begin
        read_random(40);
      end
      begin
        repeat (300) begin
          @(negedge clk);
          scan_en = $urandom_range(3) == 0;
        end
      end
    join
    scan_en = 1'b0;

    // Toggles while the AXI side is in reset, which the sequencer ignores.
    // The AXI side leaves its reset with its toggle at 0.
    @(negedge clk);
    axi_reset_n = 1'b0;
    repeat (10) begin
      @(negedge clk);
      request_toggle = ~request_toggle;
    end
    request_toggle = 1'b0;
    @(negedge clk);
    axi_reset_n = 1'b1;
    read_random(10);

    // core resets with the toggle at 0 and at 1, during a measurement and idle
    core_reset(1'b0);
    read_random(5);
    core_reset(1'b1);
    read_random(5);
    feeding = 1'b0;
    core_reset(1'b0);
    repeat (5) @(negedge clk);
    feeding = 1'b1;
    run_occasion();
    read_random(10);
    feeding = 1'b0;
    repeat (10) @(negedge clk);

    errors += request_errors + energy_errors;
    $display("gate_tb: %0d requests, %0d occasions, %0d cycles, %0d errors", requests, occasions, cycles, errors);
    $display("gate_tb: request gate %0d edges, cycles opened by the load alone %0d, by reset %0d, by scan_en %0d, closed %0d",
             request_edges, request_by_load, request_by_reset, request_by_scan, request_closed);
    $display("gate_tb: energy gate %0d edges, cycles opened by the load alone %0d, by reset %0d, by scan_en %0d, closed %0d",
             energy_edges, energy_by_load, energy_by_reset, energy_by_scan, energy_closed);
    if (errors == 0 && occasions == 2 && request_by_load > 0 && request_by_reset > 0 && request_by_scan > 0
        && request_closed > 0 && energy_by_load > 0 && energy_by_reset > 0 && energy_by_scan > 0
        && energy_closed > 0) begin
      $display("gate_tb: PASS");
      $finish;
    end
    $display("gate_tb: FAIL");
    $fatal(1, "gate_tb failed");
  end

endmodule
