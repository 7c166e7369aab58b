// Correlator lane
module ncm_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_start,
  input  logic [8:0]  candidate_id,
  input  logic [15:0] threshold,
  input  logic        data_valid,
  input  logic [31:0] data,
  output logic        ready,
  output logic        idle,
  output logic        result_valid,
  input  logic        result_ack,
  output logic [8:0]  result_id,
  output logic        result_detected,
  output logic [29:0] result_peak,
  output logic [7:0]  result_bin
);

  // Point n has base-4 digits (d3, d2, d1, d0). A word holds points n (low
  // half) and n + 128 (high half) under the key {d3[0], d2, d1, d0}, in macro
  // d3[0] ^ d2[0] ^ d1[0] ^ d0[0] at address {d3[0], d2, d1, d0[1]}, so that
  // the four words of a butterfly pair alternate between the two macros.

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_LOAD,
    FRONT_FULL
  } front_state_t;

  typedef enum logic [1:0] {
    BACK_IDLE,
    BACK_PASS,
    BACK_DONE
  } back_state_t;

  logic lane_clk;

  front_state_t front_state;
  front_state_t front_next;
  back_state_t  back_state;
  back_state_t  back_next;
  logic [1:0]   pass;
  logic [1:0]   pass_next;
  logic [6:0]   issue;
  logic         result_valid_next;

  logic         start_load;
  logic         start_fft;
  logic         issuing;
  logic         pipeline_busy;
  logic         pass_end;
  logic         result_load;

  logic [8:0]   front_id;
  logic [8:0]   back_id;
  logic [1:0]   back_exponent;

  logic         strip_done;
  logic [30:0]  energy;
  logic [1:0]   exponent;
  logic [23:0]  sum_point;
  logic         sum_read;

  logic [6:0]   read_key_x;
  logic [6:0]   read_key_y;
  logic         read_base;
  logic         read_a;
  logic         read_b;

  logic         read_valid1;
  logic         read_phase1;
  logic [4:0]   read_k1;
  logic         read_base1;
  logic         read_valid2;
  logic         read_phase2;
  logic [4:0]   read_k2;
  logic         read_base2;

  logic [63:0]  read_data_a0;
  logic [63:0]  read_data_a1;
  logic [63:0]  read_data_b0;
  logic [63:0]  read_data_b1;
  logic [63:0]  read_data0;
  logic [63:0]  read_data1;
  logic [63:0]  word_even;
  logic [63:0]  word_odd;
  logic [1:0][63:0] first_words;
  logic [3:0][25:0] high_hold;
  logic         high_pending;
  logic [4:0]   high_k;

  logic         first_valid;
  logic [5:0]   first_j;
  logic [7:0]   twiddle_base;
  logic [7:0]   twiddle1;
  logic [7:0]   twiddle2;
  logic [7:0]   twiddle3;

  logic             butterfly_in_valid;
  logic [5:0]       butterfly_in_tag;
  logic [3:0][25:0] butterfly_in_points;
  logic             butterfly_out_valid;
  logic [5:0]       butterfly_out_tag;
  logic [3:0][25:0] butterfly_out_points;
  logic             butterfly_busy;

  logic [3:0][25:0] low_hold;
  logic [1:0][25:0] high23_hold;
  logic             write_pending;
  logic [4:0]       pending_k;
  logic             write_now;
  logic [6:0]       write_key_x;
  logic [6:0]       write_key_y;
  logic             write_base;
  logic [63:0]      word_x;
  logic [63:0]      word_y;
  logic             write_a;
  logic             write_b;

  logic             peak_valid;
  logic [5:0]       peak_in_bin;
  logic [25:0]      peak;
  logic [7:0]       peak_bin;
  logic             peak_busy;
  logic             detected;

  // key the word of digit r of butterfly pair k in passes 2 to 4
  function automatic logic [6:0] word_key(input logic [1:0] pass_index, input logic [4:0] k, input logic [1:0] r);
    case (pass_index)
      2'd1: word_key = {k[4], r, k[3:0]};
      2'd2: word_key = {k[4], k[3:2], r, k[1:0]};
      default: word_key = {k[4], k[3:0], r};
    endcase
  endfunction

  function automatic logic macro_of(input logic [6:0] key);
    macro_of = key[6] ^ key[4] ^ key[2] ^ key[0];
  endfunction

  // convert between a point and its memory half {q[15:0], i[15:0]}
  function automatic logic [31:0] widen(input logic [25:0] point);
    widen = {{3{point[25]}}, point[25:13], {3{point[12]}}, point[12:0]};
  endfunction

  function automatic logic [25:0] narrow(input logic [31:0] half);
    narrow = {half[28:16], half[12:0]};
  endfunction

  // Gate the lane clock while it has no work, and keep it running in reset.
  // A reset that is low from power-up never falls, so simulation applies it
  // to the lane registers only on a clock edge.
  ncm_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (round_start | ~idle | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // sequence the loads
  assign start_load = round_start && ready;
  assign start_fft = back_state == BACK_IDLE && front_state == FRONT_FULL;

  always_comb begin
    front_next = front_state;
    case (front_state)
      FRONT_IDLE: if (start_load) front_next = FRONT_LOAD;
      FRONT_LOAD: if (strip_done) front_next = FRONT_FULL;
      FRONT_FULL: if (start_fft) front_next = FRONT_IDLE;
      default: front_next = FRONT_IDLE;
    endcase
  end

  // sequence the passes
  assign issuing = back_state == BACK_PASS && !issue[6];
  assign pipeline_busy = read_valid1 | read_valid2 | high_pending | first_valid | butterfly_busy | write_pending | peak_busy;
  assign pass_end = back_state == BACK_PASS && !issuing && !pipeline_busy;
  assign result_load = back_state == BACK_DONE && !result_valid;

  always_comb begin
    back_next = back_state;
    pass_next = pass;
    case (back_state)
      BACK_IDLE: begin
        if (start_fft) begin
          back_next = BACK_PASS;
          pass_next = 2'd0;
        end
      end
      BACK_PASS: begin
        if (pass_end && pass == 2'd3) begin
          back_next = BACK_DONE;
        end else if (pass_end) begin
          pass_next = pass + 2'd1;
        end
      end
      BACK_DONE: if (result_load) back_next = BACK_IDLE;
      default: back_next = BACK_IDLE;
    endcase
  end

  assign result_valid_next = result_load | (result_valid & ~result_ack);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      back_state <= BACK_IDLE;
      pass <= 2'd0;
      issue <= 7'd0;
      ready <= 1'b1;
      idle <= 1'b1;
      result_valid <= 1'b0;
    end else begin
      front_state <= front_next;
      back_state <= back_next;
      pass <= pass_next;
      issue <= back_next != back_state || pass_next != pass ? 7'd0 : issuing ? issue + 7'd1 : issue;
      ready <= front_next == FRONT_IDLE && !(back_next == BACK_PASS && pass_next == 2'd0);
      idle <= front_next == FRONT_IDLE && back_next == BACK_IDLE && !result_valid_next;
      result_valid <= result_valid_next;
    end
  end

  // keep the identities
  always_ff @(posedge lane_clk) begin
    if (start_load) begin
      front_id <= candidate_id;
    end
    if (start_fft) begin
      back_id <= front_id;
      back_exponent <= exponent;
    end
  end

  // strip the NSSS and form the sums
  ncm_strip u_strip (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .start       (start_load),
    .candidate_id(candidate_id),
    .data_valid  (data_valid),
    .data        (data),
    .sum_read    (sum_read),
    .done        (strip_done),
    .energy      (energy),
    .exponent    (exponent),
    .sum_point   (sum_point)
  );

  // read x(j) from the sum ring in pass 1, zero above 11
  assign sum_read = issuing && pass == 2'd0 && issue < 7'd12;

  // address the reads of passes 2 to 4
  assign read_key_x = word_key(pass, issue[5:1], {issue[0], 1'b0});
  assign read_key_y = word_key(pass, issue[5:1], {issue[0], 1'b1});
  assign read_base = macro_of(read_key_x);
  assign read_a = issuing && pass[0];
  assign read_b = issuing && pass == 2'd2;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      first_valid <= issuing && pass == 2'd0;
      read_valid1 <= issuing && pass != 2'd0;
      read_valid2 <= read_valid1;
      high_pending <= read_valid2 && read_phase2;
    end
  end

  always_ff @(posedge lane_clk) begin
    first_j <= issue[5:0];
    read_phase1 <= issue[0];
    read_k1 <= issue[5:1];
    read_base1 <= read_base;
    read_phase2 <= read_phase1;
    read_k2 <= read_k1;
    read_base2 <= read_base1;
  end

  // set the twiddle indices r * j * 64 / span
  always_comb begin
    case (pass)
      2'd0: twiddle_base = {2'b00, issue[5:0]};
      2'd1: twiddle_base = {2'b00, read_k1[3:0], 2'b00};
      2'd2: twiddle_base = {2'b00, read_k1[1:0], 4'd0};
      default: twiddle_base = 8'd0;
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if ((issuing && pass == 2'd0) || (read_valid1 && read_phase1)) begin
      twiddle1 <= twiddle_base;
      twiddle2 <= twiddle_base << 1;
      twiddle3 <= twiddle_base + (twiddle_base << 1);
    end
  end

  // sort the read words by digit
  assign read_data0 = pass == 2'd2 ? read_data_b0 : read_data_a0;
  assign read_data1 = pass == 2'd2 ? read_data_b1 : read_data_a1;
  assign word_even = read_base2 ? read_data1 : read_data0;
  assign word_odd = read_base2 ? read_data0 : read_data1;

  always_ff @(posedge lane_clk) begin
    if (read_valid2 && !read_phase2) begin
      first_words <= {word_odd, word_even};
    end
    if (read_valid2 && read_phase2) begin
      high_hold <= {narrow(word_odd[63:32]), narrow(word_even[63:32]), narrow(first_words[1][63:32]), narrow(first_words[0][63:32])};
      high_k <= read_k2;
    end
  end

  // select the butterfly inputs
  always_comb begin
    butterfly_in_valid = first_valid | (read_valid2 & read_phase2) | high_pending;
    if (first_valid) begin
      butterfly_in_tag = first_j;
      butterfly_in_points = {26'd0, 26'd0, 26'd0, {sum_point[23], sum_point[23:12], sum_point[11], sum_point[11:0]}};
    end else if (high_pending) begin
      butterfly_in_tag = {high_k, 1'b1};
      butterfly_in_points = high_hold;
    end else begin
      butterfly_in_tag = {read_k2, 1'b0};
      butterfly_in_points = {narrow(word_odd[31:0]), narrow(word_even[31:0]), narrow(first_words[1][31:0]), narrow(first_words[0][31:0])};
    end
  end

  ncm_butterfly u_butterfly (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .in_valid  (butterfly_in_valid),
    .in_tag    (butterfly_in_tag),
    .in_points (butterfly_in_points),
    .twiddle1  (twiddle1),
    .twiddle2  (twiddle2),
    .twiddle3  (twiddle3),
    .out_valid (butterfly_out_valid),
    .out_tag   (butterfly_out_tag),
    .out_points(butterfly_out_points),
    .busy      (butterfly_busy)
  );

  // hold the low butterfly and the high one's digits 2 and 3
  always_ff @(posedge lane_clk) begin
    if (butterfly_out_valid && !butterfly_out_tag[0]) begin
      low_hold <= butterfly_out_points;
    end
    if (butterfly_out_valid && butterfly_out_tag[0]) begin
      high23_hold <= butterfly_out_points[3:2];
      pending_k <= butterfly_out_tag[5:1];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= butterfly_out_valid && butterfly_out_tag[0] && (pass == 2'd1 || pass == 2'd2);
    end
  end

  // Pass 1 writes both words of a butterfly at once. Later passes write
  // digits 0 and 1 of a pair with its high butterfly, then digits 2 and 3.
  always_comb begin
    if (pass == 2'd0) begin
      write_now = butterfly_out_valid;
      write_key_x = {1'b0, butterfly_out_tag};
      write_key_y = {1'b1, butterfly_out_tag};
      word_x = {widen(butterfly_out_points[2]), widen(butterfly_out_points[0])};
      word_y = {widen(butterfly_out_points[3]), widen(butterfly_out_points[1])};
    end else if (write_pending) begin
      write_now = 1'b1;
      write_key_x = word_key(pass, pending_k, 2'd2);
      write_key_y = word_key(pass, pending_k, 2'd3);
      word_x = {widen(high23_hold[0]), widen(low_hold[2])};
      word_y = {widen(high23_hold[1]), widen(low_hold[3])};
    end else begin
      write_now = butterfly_out_valid && butterfly_out_tag[0] && pass != 2'd3;
      write_key_x = word_key(pass, butterfly_out_tag[5:1], 2'd0);
      write_key_y = word_key(pass, butterfly_out_tag[5:1], 2'd1);
      word_x = {widen(butterfly_out_points[0]), widen(low_hold[0])};
      word_y = {widen(butterfly_out_points[1]), widen(low_hold[1])};
    end
  end

  assign write_base = macro_of(write_key_x);
  assign write_a = write_now && !pass[0];
  assign write_b = write_now && pass == 2'd1;

  // hold pass 1 and 3 results in pair A
  ncm_sram_64x64 u_pair_a0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (read_a | write_a),
    .write     (write_a),
    .address   (write_a ? (write_base ? write_key_y[6:1] : write_key_x[6:1]) : (read_base ? read_key_y[6:1] : read_key_x[6:1])),
    .write_data(write_base ? word_y : word_x),
    .read_data (read_data_a0)
  );

  ncm_sram_64x64 u_pair_a1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (read_a | write_a),
    .write     (write_a),
    .address   (write_a ? (write_base ? write_key_x[6:1] : write_key_y[6:1]) : (read_base ? read_key_x[6:1] : read_key_y[6:1])),
    .write_data(write_base ? word_x : word_y),
    .read_data (read_data_a1)
  );

  // hold pass 2 results in pair B
  ncm_sram_64x64 u_pair_b0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (read_b | write_b),
    .write     (write_b),
    .address   (write_b ? (write_base ? write_key_y[6:1] : write_key_x[6:1]) : (read_base ? read_key_y[6:1] : read_key_x[6:1])),
    .write_data(write_base ? word_y : word_x),
    .read_data (read_data_b0)
  );

  ncm_sram_64x64 u_pair_b1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (read_b | write_b),
    .write     (write_b),
    .address   (write_b ? (write_base ? write_key_x[6:1] : write_key_y[6:1]) : (read_base ? read_key_x[6:1] : read_key_y[6:1])),
    .write_data(write_base ? word_x : word_y),
    .read_data (read_data_b1)
  );

  // search pass 4 for the peak, bin f = 64 r + 16 d1 + 4 d2 + d3
  assign peak_valid = butterfly_out_valid && pass == 2'd3;
  assign peak_in_bin = {butterfly_out_tag[2:1], butterfly_out_tag[4:3], butterfly_out_tag[0], butterfly_out_tag[5]};

  ncm_peak_search u_peak_search (
    .clk      (lane_clk),
    .rst_n    (rst_n),
    .clear    (pass_end && pass == 2'd2),
    .in_valid (peak_valid),
    .in_bin   (peak_in_bin),
    .in_points(butterfly_out_points),
    .peak     (peak),
    .peak_bin (peak_bin),
    .busy     (peak_busy)
  );

  // compare the peak with THRESHOLD * E
  ncm_lane_threshold u_threshold (
    .clk      (lane_clk),
    .rst_n    (rst_n),
    .start    (start_fft),
    .energy   (energy),
    .threshold(threshold),
    .peak     (peak),
    .detected (detected)
  );

  // hold the result until it is taken, its peak on the scale of exponent 0
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_id <= 9'd0;
      result_detected <= 1'b0;
      result_peak <= 30'd0;
      result_bin <= 8'd0;
    end else if (result_load) begin
      result_id <= back_id;
      result_detected <= detected;
      result_peak <= {4'd0, peak} << {back_exponent, 1'b0};
      result_bin <= peak_bin;
    end
  end

endmodule
