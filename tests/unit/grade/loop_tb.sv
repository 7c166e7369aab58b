// Butterfly loop latency bench
`timescale 1ns / 1ps

module loop_tb;

  localparam int ROUND_WORDS = 136;
  localparam int MAX_ROUNDS = 64;
  localparam int LATENCY_BUDGET = 11;
  localparam int WORDS = 128;
  localparam int PAIRS = 32;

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
  int          errors = 0;
  int          results = 0;
  int          results_right = 0;
  int          rounds_checked = 0;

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

  always #2.7125 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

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
      $display("loop_tb: error in cycle %0d, %s", cycle, message);
    end
  endtask

  // load the rounds
  initial begin
    string path;
    if (!$value$plusargs("rounds=%s", path)) begin
      path = "rounds.hex";
    end
    $readmemh(path, rounds);
    round_count = int'(rounds[0]);
    $display("loop_tb: %0d rounds from %s", round_count, path);
  end

  // Drive the rounds as the sequencer does, inputs changing on falling edges
  initial begin
    seed_thread(1);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int r = 0; r < round_count; r++) begin
      int base;
      base = 1 + r * ROUND_WORDS;
      while (!ready) @(negedge clk);
      repeat ($urandom_range(2, 0)) @(negedge clk);
      while (!ready) @(negedge clk);
      round_start = 1'b1;
      candidate_id = rounds[base][8:0];
      threshold = rounds[base + 1][15:0];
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

  // Take the results after a random delay, some long enough to stall the
  // lane, and compare them with the reference model's
  initial begin
    seed_thread(2);
    @(posedge rst_n);
    while (results < round_count) begin
      int base;
      @(negedge clk);
      if (!result_valid) continue;
      repeat ($urandom_range(3, 0) == 0 ? $urandom_range(700, 200) : $urandom_range(6, 0)) @(negedge clk);
      base = 1 + results * ROUND_WORDS;
      if (result_id === rounds[base][8:0] && result_peak === rounds[base + 2][29:0]
          && result_bin === rounds[base + 3][7:0] && result_detected === rounds[base + 3][8]) begin
        results_right++;
      end else begin
        error($sformatf("round %0d gave id %0d peak %0d bin %0d detected %0d, expected %0d %0d %0d %0d", results,
                        result_id, result_peak, result_bin, result_detected, rounds[base][8:0],
                        rounds[base + 2][29:0], rounds[base + 3][7:0], rounds[base + 3][8]));
      end
      result_ack = 1'b1;
      @(negedge clk);
      result_ack = 1'b0;
      results++;
    end
  end

  // Match each write to the reads it comes from. The lane works in place: the
  // word of digit r of butterfly pair k has one key in a pass, and so one
  // macro and address, both where the pass reads it and where it writes the
  // result into the other buffer pair. A write to macro m, address a in pass
  // p thus has the read of m, a in pass p as its own source. Every point of a
  // word depends on all four words of its butterfly pair, so its latency
  // counts from the pair's first read, and k follows from the key and the
  // pass. The next pass must read each word that a pass writes, and pass 4
  // hands its outputs, tagged {k, half}, to the peak search without a write.

  // buffer pair 0 is A, 1 is B
  int          read_cycle [4][2][64];
  int          first_read [4][PAIRS];
  int          pair_reads [4][PAIRS];
  int          write_cycle [4][2][64];
  int          written_pass [2][2][64];
  logic [63:0] written_data [2][2][64];
  int          output_seen [2 * PAIRS];
  int          pass_reads [4];
  int          pass_writes [4];
  int          pass_outputs;
  int          current_pass = 0;

  int          worst_latency = 0;
  int          worst_word_latency = 0;
  int          worst_output_latency = 0;
  int          latency_count [32];
  int          writes_checked = 0;
  int          reads_checked = 0;
  int          data_checked = 0;

  // read data due two cycles after each read, by wrapper a0, a1, b0, b1
  logic        due_valid [4][3];
  logic [63:0] due_data [4][3];
  int          due_address [4][3];

  function automatic logic [6:0] key_of(input int macro, input logic [5:0] address);
    return {address, 1'(macro) ^ address[5] ^ address[3] ^ address[1]};
  endfunction

  function automatic int pair_of(input int pass_index, input logic [6:0] key);
    case (pass_index)
      1: return int'({key[6], key[3:0]});
      2: return int'({key[6:4], key[1:0]});
      default: return int'(key[6:2]);
    endcase
  endfunction

  function automatic string pair_name(input int pair);
    return pair == 0 ? "A" : "B";
  endfunction

  // start a round's bookkeeping
  task automatic clear_round();
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 2; m++) begin
        for (int a = 0; a < 64; a++) begin
          read_cycle[p][m][a] = -1;
          write_cycle[p][m][a] = -1;
        end
      end
      for (int k = 0; k < PAIRS; k++) begin
        first_read[p][k] = -1;
        pair_reads[p][k] = 0;
      end
      pass_reads[p] = 0;
      pass_writes[p] = 0;
    end
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 2; m++) begin
        for (int a = 0; a < 64; a++) begin
          written_pass[b][m][a] = -1;
        end
      end
    end
    for (int n = 0; n < 2 * PAIRS; n++) begin
      output_seen[n] = 0;
    end
    pass_outputs = 0;
  endtask

  // check that a pass lost no word and no output
  task automatic finish_pass(input int pass_index);
    int lost;
    lost = 0;
    if (pass_index == 0) begin
      if (pass_writes[0] != WORDS) begin
        error($sformatf("pass 1 wrote %0d words, expected %0d", pass_writes[0], WORDS));
      end
      return;
    end
    if (pass_reads[pass_index] != WORDS) begin
      error($sformatf("pass %0d read %0d words, expected %0d", pass_index + 1, pass_reads[pass_index], WORDS));
    end
    if (pass_index < 3) begin
      for (int m = 0; m < 2; m++) begin
        for (int a = 0; a < 64; a++) begin
          if (read_cycle[pass_index][m][a] >= 0 && write_cycle[pass_index][m][a] < 0) begin
            lost++;
            if (lost <= 3) begin
              error($sformatf("pass %0d read macro %0d address %0d and never wrote its result", pass_index + 1, m, a));
            end
          end
        end
      end
      if (pass_writes[pass_index] != WORDS) begin
        error($sformatf("pass %0d wrote %0d words, expected %0d", pass_index + 1, pass_writes[pass_index], WORDS));
      end
    end else begin
      for (int n = 0; n < 2 * PAIRS; n++) begin
        if (output_seen[n] != 1) begin
          lost++;
          if (lost <= 3) begin
            error($sformatf("pass 4 gave pair %0d half %0d to the peak search %0d times", n >> 1, n & 1,
                            output_seen[n]));
          end
        end
      end
      rounds_checked++;
    end
  endtask

  task automatic note_read(input int pair, input int macro, input logic [5:0] address, output logic expect_valid,
                           output logic [63:0] expect_data);
    int   pass_index;
    int   k;
    pass_index = current_pass;
    expect_valid = 1'b0;
    expect_data = '0;
    if (pass_index == 0 || pair != (pass_index == 2 ? 1 : 0)) begin
      error($sformatf("pass %0d reads pair %s", pass_index + 1, pair_name(pair)));
      return;
    end
    reads_checked++;
    pass_reads[pass_index]++;
    if (read_cycle[pass_index][macro][address] >= 0) begin
      error($sformatf("pass %0d reads macro %0d address %0d twice", pass_index + 1, macro, address));
    end
    read_cycle[pass_index][macro][address] = cycle;
    k = pair_of(pass_index, key_of(macro, address));
    if (first_read[pass_index][k] < 0) begin
      first_read[pass_index][k] = cycle;
    end
    pair_reads[pass_index][k]++;

    // the word must be the previous pass's result
    if (written_pass[pair][macro][address] != pass_index - 1) begin
      error($sformatf("pass %0d reads pair %s macro %0d address %0d, last written in pass %0d", pass_index + 1,
                      pair_name(pair), macro, address, written_pass[pair][macro][address] + 1));
    end else begin
      expect_valid = 1'b1;
      expect_data = written_data[pair][macro][address];
    end
  endtask

  task automatic note_write(input int pair, input int macro, input logic [5:0] address, input logic [63:0] word);
    int pass_index;
    int k;
    int latency;
    int word_latency;
    pass_index = current_pass;
    if (pass_index == 3 || pair != (pass_index == 1 ? 1 : 0)) begin
      error($sformatf("pass %0d writes pair %s", pass_index + 1, pair_name(pair)));
      return;
    end
    pass_writes[pass_index]++;
    if (write_cycle[pass_index][macro][address] >= 0) begin
      error($sformatf("pass %0d writes macro %0d address %0d twice", pass_index + 1, macro, address));
    end
    write_cycle[pass_index][macro][address] = cycle;
    written_pass[pair][macro][address] = pass_index;
    written_data[pair][macro][address] = word;
    if (pass_index == 0) begin
      return;
    end

    // time the write from its own read and from its pair's first read
    if (read_cycle[pass_index][macro][address] < 0) begin
      error($sformatf("pass %0d writes macro %0d address %0d, which it has not read", pass_index + 1, macro, address));
      return;
    end
    k = pair_of(pass_index, key_of(macro, address));
    if (pair_reads[pass_index][k] != 4) begin
      error($sformatf("pass %0d writes a word of pair %0d after %0d of its 4 reads", pass_index + 1, k,
                      pair_reads[pass_index][k]));
    end
    latency = cycle - first_read[pass_index][k];
    word_latency = cycle - read_cycle[pass_index][macro][address];
    writes_checked++;
    latency_count[latency < 31 ? latency : 31]++;
    if (latency > worst_latency) worst_latency = latency;
    if (word_latency > worst_word_latency) worst_word_latency = word_latency;
    if (latency > LATENCY_BUDGET) begin
      error($sformatf("pass %0d writes macro %0d address %0d (pair %0d) %0d cycles after the pair's first read, budget %0d",
                      pass_index + 1, macro, address, k, latency, LATENCY_BUDGET));
    end
  endtask

  // Pass 4 hands a butterfly to the peak search where passes 2 and 3 write
  // its digits 0 and 1. Their digits 2 and 3 follow a cycle later from
  // holding registers, which pass 4 has not, so its bound is one less.
  task automatic note_output(input logic [5:0] tag);
    int k;
    int latency;
    k = int'(tag[5:1]);
    output_seen[tag]++;
    pass_outputs++;
    if (pair_reads[3][k] != 4) begin
      error($sformatf("pass 4 gives pair %0d half %0d to the peak search after %0d of its 4 reads", k, tag[0],
                      pair_reads[3][k]));
      return;
    end
    latency = cycle - first_read[3][k];
    if (latency > worst_output_latency) worst_output_latency = latency;
    if (latency > LATENCY_BUDGET - 1) begin
      error($sformatf("pass 4 gives pair %0d half %0d to the peak search %0d cycles after its first read, bound %0d",
                      k, tag[0], latency, LATENCY_BUDGET - 1));
    end
  endtask

  initial begin
    clear_round();
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < 3; s++) begin
        due_valid[w][s] = 1'b0;
      end
    end
  end

  // sample every access in the middle of its cycle
  always @(negedge clk) begin
    if (rst_n) begin
      logic        enable [4];
      logic        write [4];
      logic [5:0]  address [4];
      logic [63:0] write_data [4];
      logic [63:0] read_data [4];
      int          pass_now;

      enable = '{dut.u_pair_a0.enable, dut.u_pair_a1.enable, dut.u_pair_b0.enable, dut.u_pair_b1.enable};
      write = '{dut.u_pair_a0.write, dut.u_pair_a1.write, dut.u_pair_b0.write, dut.u_pair_b1.write};
      address = '{dut.u_pair_a0.address, dut.u_pair_a1.address, dut.u_pair_b0.address, dut.u_pair_b1.address};
      write_data = '{dut.u_pair_a0.write_data, dut.u_pair_a1.write_data, dut.u_pair_b0.write_data,
                     dut.u_pair_b1.write_data};
      read_data = '{dut.u_pair_a0.read_data, dut.u_pair_a1.read_data, dut.u_pair_b0.read_data,
                    dut.u_pair_b1.read_data};

      // close the pass that has ended
      pass_now = int'(dut.pass);
      if (pass_now != current_pass) begin
        finish_pass(current_pass);
        if (pass_now == 0) begin
          clear_round();
        end
        current_pass = pass_now;
      end

      // a pair is never read and written in one cycle
      if ((dut.read_a && dut.write_a) || (dut.read_b && dut.write_b)) begin
        error($sformatf("a read and a write of one pair in pass %0d", current_pass + 1));
      end

      for (int w = 0; w < 4; w++) begin
        logic        expect_valid;
        logic [63:0] expect_data;
        expect_valid = 1'b0;
        expect_data = '0;
        if (enable[w] === 1'b1 && write[w] === 1'b1) begin
          note_write(w >> 1, w & 1, address[w], write_data[w]);
        end else if (enable[w] === 1'b1 && write[w] === 1'b0) begin
          note_read(w >> 1, w & 1, address[w], expect_valid, expect_data);
        end else if (enable[w] !== 1'b0) begin
          error($sformatf("wrapper %0d has enable %b write %b", w, enable[w], write[w]));
        end

        // the data of the read two cycles back
        due_valid[w][2] = due_valid[w][1];
        due_data[w][2] = due_data[w][1];
        due_address[w][2] = due_address[w][1];
        due_valid[w][1] = due_valid[w][0];
        due_data[w][1] = due_data[w][0];
        due_address[w][1] = due_address[w][0];
        due_valid[w][0] = expect_valid;
        due_data[w][0] = expect_data;
        due_address[w][0] = int'(address[w]);
        if (due_valid[w][2]) begin
          data_checked++;
          if (read_data[w] !== due_data[w][2]) begin
            error($sformatf("pair %s macro %0d address %0d reads %h, written as %h", pair_name(w >> 1), w & 1,
                            due_address[w][2], read_data[w], due_data[w][2]));
          end
        end
      end

      if (dut.peak_valid === 1'b1) begin
        if (current_pass != 3) begin
          error($sformatf("peak search input in pass %0d", current_pass + 1));
        end else begin
          note_output(dut.butterfly_out_tag);
        end
      end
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
        error($sformatf("timeout with %0d of %0d results", results, round_count));
      end
    join_any
    finish_pass(current_pass);
    if (!idle) begin
      error("lane not idle at the end");
    end
    if (rounds_checked != round_count) begin
      error($sformatf("%0d rounds went through pass 4, expected %0d", rounds_checked, round_count));
    end
    $display("loop_tb: %0d rounds, %0d right results, %0d reads, %0d writes timed, %0d words read back, %0d errors",
             round_count, results_right, reads_checked, writes_checked, data_checked, errors);
    $display("loop_tb: worst write latency %0d cycles from the pair's first read, %0d from the word's own read, worst pass 4 output %0d, in %0d cycles",
             worst_latency, worst_word_latency, worst_output_latency, cycle);
    for (int n = 0; n < 32; n++) begin
      if (latency_count[n] > 0) begin
        $display("loop_tb: %0d writes at latency %0d", latency_count[n], n);
      end
    end
    if (errors == 0 && results_right == round_count && writes_checked == 2 * WORDS * round_count) begin
      $display("loop_tb: PASS");
      $finish;
    end
    $display("loop_tb: FAIL");
    $fatal(1, "loop_tb failed");
  end

endmodule
