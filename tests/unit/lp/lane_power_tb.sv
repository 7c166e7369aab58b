// Lane peak search power bench
`timescale 1ns / 1ps

module lane_power_tb;

  localparam int ROUNDS = 8;
  localparam logic [1:0] BACK_PASS = 2'd1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        round_start = 1'b0;
  logic [8:0]  candidate_id = '0;
  logic [15:0] threshold = 16'd384;
  logic        data_valid = 1'b0;
  logic [31:0] data = '0;
  logic        ready;
  logic        idle;
  logic        result_valid;
  logic        result_ack = 1'b0;
  logic [8:0]  result_id;
  logic        result_detected;
  logic [29:0] result_peak;
  logic [7:0]  result_bin;

  int          cycles = 0;
  int          errors = 0;
  int          results = 0;
  int          compared = 0;
  int          searched = 0;
  int          held = 0;
  int          gate_errors;
  int          gate_edges;
  logic [25:0] expect_peak = '0;
  logic [7:0]  expect_bin = 8'hFF;
  bit          done_rounds = 1'b0;

  ncm_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .round_start    (round_start),
    .candidate_id   (candidate_id),
    .threshold      (threshold),
    .data_valid     (data_valid),
    .data           (data),
    .ready          (ready),
    .idle           (idle),
    .result_valid   (result_valid),
    .result_ack     (result_ack),
    .result_id      (result_id),
    .result_detected(result_detected),
    .result_peak    (result_peak),
    .result_bin     (result_bin)
  );

  always #3.255 clk = ~clk;

  always @(posedge clk) cycles <= cycles + 1;

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("lane_power_tb: error in cycle %0d, %s", cycles, message);
    end
  endtask

  // The stages before the compare take an edge while a point is in them, and
  // every edge in reset and scan shift
  gate_check #(.NAME("lane_power_tb: peak stage gate")) u_check (
    .clk      (dut.lane_clk),
    .gated_clk(dut.u_peak_search.stage_clk),
    .expected (dut.peak_valid | (|dut.u_peak_search.valid_pipe[2:0]) | ~rst_n | scan_en),
    .errors   (gate_errors),
    .edges    (gate_edges)
  );

  // The squarers see the butterfly's points in the last pass and zero in the
  // others
  always @(posedge dut.lane_clk) begin
    if (rst_n) begin
      logic in_last_pass;
      in_last_pass = dut.back_state == BACK_PASS && dut.pass == 2'd3;
      for (int r = 0; r < 4; r++) begin
        logic [12:0] want_i;
        logic [12:0] want_q;
        want_i = in_last_pass ? dut.butterfly_out_points[r][12:0] : 13'd0;
        want_q = in_last_pass ? dut.butterfly_out_points[r][25:13] : 13'd0;
        if (13'(dut.u_peak_search.x_i[r]) !== want_i || 13'(dut.u_peak_search.x_q[r]) !== want_q) begin
          error($sformatf("squarer input %0d is %h %h in pass %0d, expected %h %h", r, dut.u_peak_search.x_q[r],
                          dut.u_peak_search.x_i[r], dut.pass + 1, want_q, want_i));
        end
      end
      if (in_last_pass) begin
        searched++;
      end else begin
        held++;
      end
    end
  end

  // Follow the peak over the last pass's points, a lower bin winning a tie
  always @(posedge dut.lane_clk) begin
    if (!rst_n || dut.u_peak_search.clear) begin
      expect_peak = '0;
      expect_bin = 8'hFF;
    end else if (dut.peak_valid) begin
      for (int r = 0; r < 4; r++) begin
        logic signed [12:0] part_i;
        logic signed [12:0] part_q;
        logic [25:0]        magnitude;
        logic [7:0]         bin;
        part_i = signed'(dut.butterfly_out_points[r][12:0]);
        part_q = signed'(dut.butterfly_out_points[r][25:13]);
        magnitude = 26'(part_i * part_i) + 26'(part_q * part_q);
        bin = {2'(r), dut.peak_in_bin};
        if (magnitude > expect_peak || (magnitude == expect_peak && bin < expect_bin)) begin
          expect_peak = magnitude;
          expect_bin = bin;
        end
      end
    end
  end

  // compare each result as the lane loads it
  always @(posedge dut.lane_clk) begin
    if (rst_n && dut.result_load) begin
      compared++;
      if (dut.peak !== expect_peak || dut.peak_bin !== expect_bin) begin
        error($sformatf("peak %0d in bin %0d, expected %0d in bin %0d", dut.peak, dut.peak_bin, expect_peak,
                        expect_bin));
      end
    end
  end

  // Start the rounds as the sequencer does, inputs changing on falling edges
  task automatic run_rounds(input int count);
    for (int round = 0; round < count; round++) begin
      while (!ready) @(negedge clk);
      round_start = 1'b1;
      candidate_id = 9'($urandom_range(503));
      @(negedge clk);
      round_start = 1'b0;
      repeat ($urandom_range(5, 1)) @(negedge clk);
      for (int word = 0; word < 132; word++) begin
        data_valid = 1'b1;
        data = {16'($signed($urandom_range(4000)) - 2000), 16'($signed($urandom_range(4000)) - 2000)};
        @(negedge clk);
      end
      data_valid = 1'b0;
      data = $urandom;
    end
  endtask

  // take the results after a random delay
  initial begin
    forever begin
      @(negedge clk);
      if (result_valid && rst_n) begin
        repeat ($urandom_range(20)) @(negedge clk);
        result_ack = 1'b1;
        results++;
        @(negedge clk);
        result_ack = 1'b0;
      end
    end
  end

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // plain rounds
    run_rounds(ROUNDS);

    // rounds with scan_en opening every gate at random
    fork
      run_rounds(2);
      begin
        while (!done_rounds) begin
          @(negedge clk);
          scan_en = $urandom_range(7) == 0;
        end
      end
    join_any
    done_rounds = 1'b1;
    scan_en = 1'b0;
    wait (idle);

    // reset while idle, then run again
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    run_rounds(2);
    repeat (2000) begin
      @(negedge clk);
      if (idle) break;
    end
    repeat (5) @(negedge clk);

    if (!idle) begin
      error("lane not idle at the end");
    end
    errors += gate_errors;
    $display("lane_power_tb: %0d results, %0d peaks compared, %0d lane edges in the last pass, %0d outside, %0d stage edges, %0d errors",
             results, compared, searched, held, gate_edges, errors);
    if (errors == 0 && compared >= ROUNDS) begin
      $display("lane_power_tb: PASS");
      $finish;
    end
    $display("lane_power_tb: FAIL");
    $fatal(1, "lane_power_tb failed");
  end

endmodule
