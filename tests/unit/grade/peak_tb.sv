// Peak search update bench
`timescale 1ns / 1ps

module peak_tb;

  localparam int SEGMENTS = 60;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             last_pass = 1'b1;
  logic             clear = 1'b0;
  logic             in_valid = 1'b0;
  logic [5:0]       in_bin = '0;
  logic [3:0][25:0] in_points = '0;
  logic [25:0]      peak;
  logic [7:0]       peak_bin;
  logic             busy;

  int cycle = 0;
  int errors = 0;
  int butterflies = 0;
  int segments_checked = 0;
  int segments_wrong = 0;
  int updates = 0;
  int ties_won = 0;
  int ties_lost = 0;
  int stale_wins = 0;
  int clears_over_candidate = 0;
  int full_scale = 0;

  ncm_peak_search dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .last_pass(last_pass),
    .clear    (clear),
    .in_valid (in_valid),
    .in_bin   (in_bin),
    .in_points(in_points),
    .peak     (peak),
    .peak_bin (peak_bin),
    .busy     (busy)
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
      $display("peak_tb: error in cycle %0d, %s", cycle, message);
    end
  endtask

  function automatic logic [25:0] magnitude_of(input logic [25:0] point, input logic keep);
    logic signed [12:0] part_i;
    logic signed [12:0] part_q;
    part_i = keep ? signed'(point[12:0]) : 13'sd0;
    part_q = keep ? signed'(point[25:13]) : 13'sd0;
    return 26'(part_i * part_i) + 26'(part_q * part_q);
  endfunction

  // the candidate beats the peak on magnitude, or on the lower bin at equal magnitude
  function automatic logic beats(input logic [25:0] magnitude, input logic [7:0] bin, input logic [25:0] best,
                                 input logic [7:0] best_bin);
    return magnitude > best || (magnitude == best && bin < best_bin);
  endfunction

  // Reference pipeline, stage n holding what valid_pipe[n] marks. The peak
  // of the model changes on the edge that ends the cycle in which its
  // candidate is in the compare stage, stage 3.
  logic        model_valid [4];
  logic [25:0] model_magnitude [4];
  logic [7:0]  model_candidate_bin [4];
  logic [25:0] model_peak;
  logic [7:0]  model_peak_bin;
  logic [25:0] stale_peak;
  logic [7:0]  stale_bin;

  initial begin
    for (int s = 0; s < 4; s++) begin
      model_valid[s] = 1'b0;
    end
    model_peak = '0;
    model_peak_bin = 8'hFF;
    stale_peak = '0;
    stale_bin = 8'hFF;
  end

  always @(posedge clk) begin
    logic [25:0] best;
    logic [7:0]  best_bin;

    // The state left by the last edge, or by a reset since. A reset that is
    // low from power-up acts only from the first edge.
    if (rst_n !== 1'b1) begin
      if (cycle > 0 && (peak !== 26'd0 || peak_bin !== 8'hFF)) begin
        error($sformatf("peak %0d bin %0d in reset", peak, peak_bin));
      end
    end else begin
      if (peak !== model_peak || peak_bin !== model_peak_bin) begin
        error($sformatf("peak %0d bin %0d, expected %0d bin %0d", peak, peak_bin, model_peak, model_peak_bin));
      end
      if (busy !== (model_valid[0] | model_valid[1] | model_valid[2] | model_valid[3])) begin
        error($sformatf("busy %b with stages %b%b%b%b", busy, model_valid[3], model_valid[2], model_valid[1],
                        model_valid[0]));
      end

      // the compare stage holds the candidate of the point four edges back
      if (dut.valid_pipe[3] !== model_valid[3]) begin
        error($sformatf("compare stage valid %b, expected %b", dut.valid_pipe[3], model_valid[3]));
      end else if (model_valid[3] && (dut.best_magnitude !== model_magnitude[3]
                                      || dut.candidate_bin !== model_candidate_bin[3])) begin
        error($sformatf("compare stage holds %0d bin %0d, expected %0d bin %0d", dut.best_magnitude,
                        dut.candidate_bin, model_magnitude[3], model_candidate_bin[3]));
      end
    end

    // step the model over this edge
    if (rst_n !== 1'b1) begin
      for (int s = 0; s < 4; s++) begin
        model_valid[s] = 1'b0;
      end
      model_peak = '0;
      model_peak_bin = 8'hFF;
    end else begin
      stale_peak = model_peak;
      stale_bin = model_peak_bin;
      if (clear) begin
        if (model_valid[3]) clears_over_candidate++;
        model_peak = '0;
        model_peak_bin = 8'hFF;
      end else if (model_valid[3]) begin
        if (model_magnitude[3] == model_peak) begin
          if (model_candidate_bin[3] < model_peak_bin) ties_won++;
          else ties_lost++;
        end
        if (beats(model_magnitude[3], model_candidate_bin[3], model_peak, model_peak_bin)) begin
          updates++;
          model_peak = model_magnitude[3];
          model_peak_bin = model_candidate_bin[3];
        end
      end

      // a candidate that beats a peak one edge old but not the new one
      if (!clear && model_valid[2] && model_valid[3]
          && beats(model_magnitude[2], model_candidate_bin[2], stale_peak, stale_bin)
          && !beats(model_magnitude[2], model_candidate_bin[2], model_peak, model_peak_bin)) begin
        stale_wins++;
      end

      for (int s = 3; s > 0; s--) begin
        model_valid[s] = model_valid[s - 1];
        model_magnitude[s] = model_magnitude[s - 1];
        model_candidate_bin[s] = model_candidate_bin[s - 1];
      end
      model_valid[0] = in_valid;
      if (in_valid) begin
        best = '0;
        best_bin = 8'hFF;
        for (int r = 0; r < 4; r++) begin
          logic [25:0] value;
          value = magnitude_of(in_points[r], last_pass);
          if (r == 0 || value > best) begin
            best = value;
            best_bin = {2'(r), in_bin};
          end
        end
        model_magnitude[0] = best;
        model_candidate_bin[0] = best_bin;
      end
    end
  end

  // Every point of a segment, for the end result: the largest magnitude and
  // the lowest bin among the points that have it
  logic [25:0] segment_magnitude [$];
  logic [7:0]  segment_bin [$];

  task automatic check_segment(input string kind);
    logic [25:0] largest;
    logic [7:0]  lowest;
    largest = '0;
    lowest = 8'hFF;
    foreach (segment_magnitude[n]) begin
      if (segment_magnitude[n] > largest) largest = segment_magnitude[n];
    end
    foreach (segment_magnitude[n]) begin
      if (segment_magnitude[n] == largest && segment_bin[n] < lowest) lowest = segment_bin[n];
    end
    segments_checked++;
    if (peak !== largest || peak_bin !== lowest) begin
      segments_wrong++;
      error($sformatf("%s segment of %0d points ends at peak %0d bin %0d, expected %0d bin %0d", kind,
                      segment_magnitude.size(), peak, peak_bin, largest, lowest));
    end
    segment_magnitude.delete();
    segment_bin.delete();
  endtask

  function automatic logic [25:0] pack(input int part_i, input int part_q);
    return {13'(part_q), 13'(part_i)};
  endfunction

  function automatic int random_part(input int kind);
    case (kind)
      0: return $urandom_range(8191) - 4096;
      1: return $urandom_range(64) - 32;
      2: begin
        case ($urandom_range(4))
          0: return -4096;
          1: return 4095;
          2: return 0;
          3: return -4095;
          default: return 1;
        endcase
      end
      default: return $urandom_range(2000) - 1000;
    endcase
  endfunction

  // Drive one butterfly of points of a kind. Kind 3 repeats one value in
  // different turns so that the magnitudes tie, within the butterfly and
  // with the running peak.
  task automatic drive_butterfly(input int kind, input int tie_i, input int tie_q);
    in_valid = 1'b1;
    in_bin = 6'($urandom);
    for (int r = 0; r < 4; r++) begin
      int part_i;
      int part_q;
      if (kind == 3 && $urandom_range(2) != 0) begin
        case ($urandom_range(3))
          0: begin part_i = tie_i; part_q = tie_q; end
          1: begin part_i = -tie_i; part_q = tie_q; end
          2: begin part_i = tie_q; part_q = tie_i; end
          default: begin part_i = tie_q; part_q = -tie_i; end
        endcase
      end else if (kind == 3) begin
        part_i = random_part(1);
        part_q = random_part(1);
      end else begin
        part_i = random_part(kind);
        part_q = random_part(kind);
      end
      in_points[r] = pack(part_i, part_q);
      if (part_i == -4096 && part_q == -4096) full_scale++;
    end
    for (int r = 0; r < 4; r++) begin
      segment_magnitude.push_back(magnitude_of(in_points[r], last_pass));
      segment_bin.push_back({2'(r), in_bin});
    end
    butterflies++;
    @(negedge clk);
    in_valid = 1'b0;
    in_points = {4{26'($urandom)}};
    in_bin = 6'($urandom);
  endtask

  // Clear with the pipeline empty, run a segment and compare its end
  task automatic run_segment(input int kind, input int count, input int gap_limit);
    int tie_i;
    int tie_q;
    tie_i = random_part(0) / 2;
    tie_q = random_part(0) / 2;
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    segment_magnitude.delete();
    segment_bin.delete();
    for (int n = 0; n < count; n++) begin
      drive_butterfly(kind, tie_i, tie_q);
      if ($urandom_range(1)) begin
        repeat ($urandom_range(gap_limit)) @(negedge clk);
      end
    end
    repeat (6) @(negedge clk);
    check_segment($sformatf("kind %0d", kind));
  endtask

  initial begin
    seed_thread(1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // A segment of full-scale points and one of zeros
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    in_valid = 1'b1;
    in_bin = 6'd63;
    in_points = {4{pack(0, 0)}};
    for (int r = 0; r < 4; r++) begin
      segment_magnitude.push_back(26'd0);
      segment_bin.push_back({2'(r), 6'd63});
    end
    @(negedge clk);
    in_bin = 6'd5;
    in_points = {pack(-4096, -4096), pack(4095, -4096), pack(-4096, -4096), pack(0, 0)};
    full_scale++;
    for (int r = 0; r < 4; r++) begin
      segment_magnitude.push_back(magnitude_of(in_points[r], 1'b1));
      segment_bin.push_back({2'(r), 6'd5});
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (6) @(negedge clk);
    check_segment("full-scale");

    // random segments of every kind, back to back or with gaps
    for (int s = 0; s < SEGMENTS; s++) begin
      run_segment(s % 4, $urandom_range(60, 8), s % 3 == 0 ? 0 : 3);
    end

    // squarers held outside the last pass
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    segment_magnitude.delete();
    segment_bin.delete();
    for (int n = 0; n < 40; n++) begin
      last_pass = $urandom_range(3) != 0;
      drive_butterfly(n % 3, 0, 0);
    end
    last_pass = 1'b1;
    repeat (6) @(negedge clk);
    check_segment("last-pass");

    // clears at random among a stream of points, and scan_en at random
    for (int n = 0; n < 600; n++) begin
      in_valid = $urandom_range(3) != 0;
      in_bin = 6'($urandom);
      for (int r = 0; r < 4; r++) begin
        in_points[r] = pack(random_part(n % 4), random_part(n % 4));
      end
      clear = $urandom_range(15) == 0;
      scan_en = n >= 300 && $urandom_range(3) == 0;
      if (in_valid) butterflies++;
      @(negedge clk);
    end
    in_valid = 1'b0;
    clear = 1'b0;
    scan_en = 1'b0;
    repeat (6) @(negedge clk);

    // reset with points in flight, then a segment from reset
    for (int n = 0; n < 6; n++) begin
      drive_butterfly(0, 0, 0);
    end
    rst_n = 1'b0;
    drive_butterfly(0, 0, 0);
    @(negedge clk);
    rst_n = 1'b1;
    segment_magnitude.delete();
    segment_bin.delete();
    for (int n = 0; n < 30; n++) begin
      drive_butterfly(n % 4, 100, -900);
    end
    repeat (6) @(negedge clk);
    check_segment("after reset");

    $display("peak_tb: %0d butterflies, %0d segments (%0d ending wrong), %0d updates, ties %0d won and %0d lost, %0d candidates that beat a peak one edge old only, %0d clears over a candidate, %0d full-scale points, %0d errors",
             butterflies, segments_checked, segments_wrong, updates, ties_won, ties_lost, stale_wins, clears_over_candidate,
             full_scale, errors);
    if (errors == 0 && ties_won > 0 && ties_lost > 0 && stale_wins > 0 && clears_over_candidate > 0) begin
      $display("peak_tb: PASS");
      $finish;
    end
    $display("peak_tb: FAIL");
    $fatal(1, "peak_tb failed");
  end

endmodule
