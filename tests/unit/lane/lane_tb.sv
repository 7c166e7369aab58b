// Lane unit testbench
`timescale 1ns / 1ps

module lane_tb;

  localparam int ROUND_WORDS = 136;
  localparam int MAX_ROUNDS = 64;
  localparam int LATENCY_BUDGET = 11;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        round_start = 1'b0;
  logic [8:0]  candidate_id = '0;
  logic [15:0] threshold = '0;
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

  logic [31:0] rounds [1 + MAX_ROUNDS * ROUND_WORDS];
  int          round_count;
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          results = 0;
  int          starts = 0;
  int          first_start_cycle = 0;
  int          last_start_cycle = 0;
  int          longest_gap = 0;
  int          shortest_gap = 0;
  int          worst_latency = 0;
  int          latency_errors = 0;

  ncm_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  always @(posedge clk) cycle <= cycle + 1;

  // load the rounds
  initial begin
    string path;
    if (!$value$plusargs("rounds=%s", path)) begin
      path = "rounds.hex";
    end
    $readmemh(path, rounds);
    if ($test$plusargs("vcd")) begin
      $dumpfile("lane_tb.vcd");
      $dumpvars(0, lane_tb);
    end
    round_count = int'(rounds[0]);
    $display("lane_tb: %0d rounds from %s", round_count, path);
  end

  // drive the rounds as the sequencer does, inputs change on falling edges
  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!ready || !idle) begin
      $display("FAIL: lane not ready and idle after reset");
      failed++;
    end
    for (int r = 0; r < round_count; r++) begin
      int base;
      base = 1 + r * ROUND_WORDS;
      while (!ready) @(negedge clk);
      repeat ($urandom_range(2, 0)) @(negedge clk);
      while (!ready) @(negedge clk);
      round_start = 1'b1;
      candidate_id = rounds[base][8:0];
      threshold = rounds[base + 1][15:0];
      if (starts > 0 && cycle - last_start_cycle > longest_gap) begin
        longest_gap = cycle - last_start_cycle;
      end
      if (starts == 1 || (starts > 1 && cycle - last_start_cycle < shortest_gap)) begin
        shortest_gap = cycle - last_start_cycle;
      end
      if (starts == 0) begin
        first_start_cycle = cycle;
      end
      last_start_cycle = cycle;
      starts++;
      @(negedge clk);
      round_start = 1'b0;
      repeat ($urandom_range(5, 0)) @(negedge clk);
      for (int n = 0; n < 132; n++) begin
        data_valid = 1'b1;
        data = rounds[base + 4 + n];
        @(negedge clk);
      end
      data_valid = 1'b0;
      data = $urandom();
    end
  end

  // take the results after a random delay, at times long enough to stall
  // the lane, and check that they hold until taken
  initial begin
    logic [8:0]  held_id;
    logic [29:0] held_peak;
    logic [7:0]  held_bin;
    logic        held_detected;
    int          hold;
    @(posedge rst_n);
    while (results < round_count) begin
      int base;
      logic [29:0] expect_peak;
      logic [7:0]  expect_bin;
      logic        expect_detected;
      @(negedge clk);
      if (!result_valid) continue;
      held_id = result_id;
      held_peak = result_peak;
      held_bin = result_bin;
      held_detected = result_detected;
      hold = $urandom_range(3, 0) == 0 ? $urandom_range(700, 200) : $urandom_range(6, 0);
      repeat (hold) begin
        @(negedge clk);
        if (!result_valid || result_id !== held_id || result_peak !== held_peak || result_bin !== held_bin || result_detected !== held_detected) begin
          $display("FAIL: result changed before it was taken");
          failed++;
        end
      end
      result_ack = 1'b1;
      @(negedge clk);
      result_ack = 1'b0;
      base = 1 + results * ROUND_WORDS;
      expect_peak = rounds[base + 2][29:0];
      expect_bin = rounds[base + 3][7:0];
      expect_detected = rounds[base + 3][8];
      if (held_id === rounds[base][8:0] && held_peak === expect_peak && held_bin === expect_bin && held_detected === expect_detected) begin
        passed++;
        $display("round %0d: id %0d peak %0d bin %0d detected %0d ok", results, held_id, held_peak, held_bin, held_detected);
      end else begin
        failed++;
        $display("FAIL round %0d: id %0d peak %0d bin %0d detected %0d, expected id %0d peak %0d bin %0d detected %0d",
                 results, held_id, held_peak, held_bin, held_detected, rounds[base][8:0], expect_peak, expect_bin, expect_detected);
      end
      results++;
    end
  end

  // Check that each butterfly's results are written at most 11 cycles after
  // its first read address. Passes 2 and 3 read one buffer pair and write the
  // other; pass 1 reads the sum ring while it issues.
  int group_read [128];
  int last_pass = -1;

  function automatic logic [6:0] key_of(input logic macro, input logic [5:0] address);
    return {address, macro ^ address[5] ^ address[3] ^ address[1]};
  endfunction

  function automatic logic [6:0] group_of(input int pass_index, input logic [6:0] key);
    case (pass_index)
      1: return {key[6], 2'b00, key[3:0]};
      2: return {key[6:4], 2'b00, key[1:0]};
      3: return {key[6:2], 2'b00};
      default: return {1'b0, key[5:0]};
    endcase
  endfunction

  task automatic note_read(input int pass_index, input logic macro, input logic [5:0] address);
    logic [6:0] group = group_of(pass_index, key_of(macro, address));
    if (group_read[group] < 0) begin
      group_read[group] = cycle;
    end
  endtask

  task automatic note_write(input int pass_index, input logic macro, input logic [5:0] address);
    logic [6:0] group = group_of(pass_index, key_of(macro, address));
    int latency = cycle - group_read[group];
    if (group_read[group] < 0 || latency > LATENCY_BUDGET) begin
      if (latency_errors < 5) begin
        $display("FAIL: pass %0d write of key %0d at latency %0d", pass_index + 1, key_of(macro, address), latency);
      end
      latency_errors++;
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      int pass_index;
      pass_index = int'(dut.pass);
      if (pass_index != last_pass) begin
        for (int g = 0; g < 128; g++) group_read[g] = -1;
      end
      last_pass = pass_index;
      if (dut.issuing && pass_index == 0) begin
        group_read[{1'b0, dut.issue[5:0]}] = cycle;
      end
      if (dut.u_pair_a0.enable && !dut.u_pair_a0.write) note_read(pass_index, 1'b0, dut.u_pair_a0.address);
      if (dut.u_pair_a1.enable && !dut.u_pair_a1.write) note_read(pass_index, 1'b1, dut.u_pair_a1.address);
      if (dut.u_pair_b0.enable && !dut.u_pair_b0.write) note_read(pass_index, 1'b0, dut.u_pair_b0.address);
      if (dut.u_pair_b1.enable && !dut.u_pair_b1.write) note_read(pass_index, 1'b1, dut.u_pair_b1.address);
      if (dut.u_pair_a0.enable && dut.u_pair_a0.write) note_write(pass_index, 1'b0, dut.u_pair_a0.address);
      if (dut.u_pair_a1.enable && dut.u_pair_a1.write) note_write(pass_index, 1'b1, dut.u_pair_a1.address);
      if (dut.u_pair_b0.enable && dut.u_pair_b0.write) note_write(pass_index, 1'b0, dut.u_pair_b0.address);
      if (dut.u_pair_b1.enable && dut.u_pair_b1.write) note_write(pass_index, 1'b1, dut.u_pair_b1.address);
    end
  end

  // finish when every result is in, or on a timeout
  initial begin
    @(posedge rst_n);
    fork
      begin
        wait (results == round_count);
        repeat (4) @(negedge clk);
      end
      begin
        repeat (round_count * 1200 + 2000) @(negedge clk);
        $display("FAIL: timeout with %0d of %0d results", results, round_count);
        failed++;
      end
    join_any
    if (!idle) begin
      $display("FAIL: lane not idle at the end");
      failed++;
    end
    if (latency_errors > 0) begin
      $display("FAIL: %0d writes over the %0d-cycle budget", latency_errors, LATENCY_BUDGET);
      failed++;
    end
    $display("round_start to round_start: %0d cycles at least, %0d on average, %0d at most; worst write latency %0d cycles",
             shortest_gap, starts > 1 ? (last_start_cycle - first_start_cycle) / (starts - 1) : 0, longest_gap, worst_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "lane_tb failed");
    end
    $finish;
  end

endmodule
