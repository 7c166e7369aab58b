// NRS channel estimator
module ncm_nrs_est #(
  parameter int BCAST_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rssi_start,
  input  logic        measure_start,
  input  logic [8:0]  measure_id,
  input  logic [4:0]  measure_index,
  input  logic [3:0]  subframe_tag1,
  input  logic [3:0]  subframe_tag2,
  output logic [2:1]  read_enable,
  output logic [7:0]  read_address1,
  output logic [7:0]  read_address2,
  input  logic [31:0] nrs_data1,
  input  logic [31:0] nrs_data2,
  output logic        rssi_valid,
  output logic [7:0]  rssi_code,
  output logic        measure_valid,
  output logic [4:0]  measure_index_out,
  output logic [7:0]  rsrp_code,
  output logic [7:0]  rsrq_code
);

  localparam int LATENCY = 2 + BCAST_STAGES;

  // Candidate steps, counted from the cycle after measure_start. The reads
  // start before all Gold bits are ready: the data of each symbol return
  // LATENCY cycles later, after its bits have been written.
  localparam logic [3:0] GOLD_FIRST = 4'd1;
  localparam logic [3:0] GOLD_LAST = 4'd8;
  localparam logic [3:0] READ_FIRST = 4'd3;
  localparam logic [3:0] READ_LAST = 4'd10;

  typedef struct packed {
    logic       valid;
    logic       rssi;
    logic       slot;
    logic [1:0] pair;
    logic       first;
    logic       last;
  } read_tag_t;

  logic        measure_active;
  logic [3:0]  step;
  logic [9:0]  id_odd;
  logic [4:0]  index;
  logic [2:0]  weight2_count;
  logic [2:0]  weight4_count;
  logic [4:0]  residue_sum;
  logic [2:0]  v_shift;

  logic        rssi_active;
  logic [5:0]  rssi_count;

  logic        gold_issue;
  logic [2:0]  gold_symbol;
  logic [3:0]  gold_subframe;
  logic        gold_valid0;
  logic        gold_valid1;
  logic [2:0]  gold_symbol0;
  logic [2:0]  gold_symbol1;
  logic [7:0]  a_value;
  logic [17:0] product;
  logic [3:0]  jump_bits;
  logic [3:0]  gold_bits [8];

  logic        measure_issue;
  logic [2:0]  read_step;
  logic [2:0]  shift_offset;
  logic [7:0]  measure_base;
  logic [7:0]  measure_address;
  logic [7:0]  rssi_address;
  logic [7:0]  read_address;
  read_tag_t   issue_tag;
  read_tag_t   read_tag [LATENCY+1];
  read_tag_t   sample_tag;
  logic [1:0]  rotation1;
  logic [1:0]  rotation2;

  // Combine the scrambling of a slot pair into one rotation. For
  // s = sr + j*sq, h_a*conj(h_b) = y_a*conj(y_b)*conj(s_a)*s_b, and
  // conj(s_a)*s_b is 2, 2j, -2 or -2j, so the averager can multiply the raw
  // samples. Bit 1 takes the imaginary part of y_a*conj(y_b), bit 0 negates.
  function automatic logic [1:0] pair_rotation(
    input logic [3:0] slot0_bits,
    input logic [3:0] slot1_bits,
    input logic       t
  );
    logic r0;
    logic q0;
    logic r1;
    logic q1;
    r0 = t ? slot0_bits[2] : slot0_bits[0];
    q0 = t ? slot0_bits[3] : slot0_bits[1];
    r1 = t ? slot1_bits[2] : slot1_bits[0];
    q1 = t ? slot1_bits[3] : slot1_bits[1];
    if ((r0 ^ r1) == (q0 ^ q1)) begin
      pair_rotation = {1'b0, r0 ^ r1};
    end else begin
      pair_rotation = {1'b1, r1 ^ q0};
    end
  endfunction

  // Take a candidate. The next start must wait for this result, since the
  // index and the Gold bits are held until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_active <= 1'b0;
      step <= 4'd0;
    end else if (measure_start) begin
      measure_active <= 1'b1;
      step <= 4'd1;
    end else if (measure_active) begin
      measure_active <= step != READ_LAST;
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (measure_start) begin
      id_odd <= {measure_id, 1'b1};
      index <= measure_index;
    end
  end

  // Reduce the identity mod 6, bit k weighing 2^k mod 6 = 1, 2, 4, 2, 4, ...
  assign weight2_count = 3'(id_odd[2]) + 3'(id_odd[4]) + 3'(id_odd[6]) + 3'(id_odd[8]);
  assign weight4_count = 3'(id_odd[3]) + 3'(id_odd[5]) + 3'(id_odd[7]) + 3'(id_odd[9]);
  assign residue_sum = 5'(id_odd[1]) + 5'({weight2_count, 1'b0}) + 5'({weight4_count, 2'b00});

  always_ff @(posedge clk) begin
    v_shift <= 3'(residue_sum % 5'd6);
  end

  // Step through the eight NRS symbols, l = 5 first
  assign gold_issue = measure_active & (step >= GOLD_FIRST) & (step <= GOLD_LAST);
  assign gold_symbol = 3'(step - GOLD_FIRST);
  assign gold_subframe = gold_symbol[1] ? subframe_tag2 : subframe_tag1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_valid0 <= 1'b0;
      gold_valid1 <= 1'b0;
    end else begin
      gold_valid0 <= gold_issue;
      gold_valid1 <= gold_valid0;
    end
  end

  // Form 7*(ns + 1) + l + 1 = 14*sf + 7*h + l + 8
  always_ff @(posedge clk) begin
    a_value <= 8'(14 * gold_subframe) + (gold_symbol[0] ? 8'd20 : 8'd13) + {7'd0, gold_symbol[2]};
    gold_symbol0 <= gold_symbol;
  end

  always_ff @(posedge clk) begin
    product <= a_value * id_odd;
    gold_symbol1 <= gold_symbol0;
  end

  // 2*id + 1 is below 2^10, so c_init is the product placed above it
  ncm_gold_jump u_gold_jump (
    .c_init({3'd0, product, id_odd}),
    .bits  (jump_bits)
  );

  always_ff @(posedge clk) begin
    if (gold_valid1) begin
      gold_bits[gold_symbol1] <= jump_bits;
    end
  end

  // Take the RSSI request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_active <= 1'b0;
      rssi_count <= 6'd0;
    end else if (rssi_start) begin
      rssi_active <= 1'b1;
      rssi_count <= 6'd0;
    end else if (rssi_active) begin
      rssi_active <= rssi_count != 6'd47;
      rssi_count <= rssi_count + 6'd1;
    end
  end

  // Address symbols 5 and 6, then 12 and 13
  assign rssi_address = (rssi_count < 6'd24) ? 8'd60 + {2'd0, rssi_count} : 8'd120 + {2'd0, rssi_count};

  // Address the NRS pairs, slot 0 before slot 1
  assign measure_issue = measure_active & (step >= READ_FIRST) & (step <= READ_LAST);
  assign read_step = 3'(step - READ_FIRST);
  assign shift_offset = (read_step[2] & (v_shift >= 3'd3)) ? v_shift - 3'd3
                      : read_step[2] ? v_shift + 3'd3
                      : v_shift;

  always_comb begin
    case (read_step)
      3'd0:    measure_base = 8'd60;
      3'd1:    measure_base = 8'd144;
      3'd2:    measure_base = 8'd66;
      3'd3:    measure_base = 8'd150;
      3'd4:    measure_base = 8'd72;
      3'd5:    measure_base = 8'd156;
      3'd6:    measure_base = 8'd78;
      default: measure_base = 8'd162;
    endcase
  end

  assign measure_address = measure_base + {5'd0, shift_offset};

  always_comb begin
    issue_tag.valid = rssi_active | measure_issue;
    issue_tag.rssi = rssi_active;
    issue_tag.slot = read_step[0];
    issue_tag.pair = read_step[2:1];
    issue_tag.first = rssi_active ? rssi_count == 6'd0 : read_step == 3'd1;
    issue_tag.last = rssi_active ? rssi_count == 6'd47 : read_step == 3'd7;
  end

  // Issue the reads to both buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      read_address <= 8'd0;
    end else begin
      read_enable <= {2{issue_tag.valid}};
      read_address <= rssi_active ? rssi_address : measure_address;
    end
  end

  assign read_address1 = read_address;
  assign read_address2 = read_address;

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= LATENCY; s++) begin
        read_tag[s] <= '0;
      end
    end else begin
      read_tag[0] <= issue_tag;
      for (int s = 1; s <= LATENCY; s++) begin
        read_tag[s] <= read_tag[s-1];
      end
    end
  end

  assign sample_tag = read_tag[LATENCY];

  // Rotate each pair by its scrambling
  always_comb begin
    rotation1 = pair_rotation(gold_bits[{sample_tag.pair[1], 2'b00}], gold_bits[{sample_tag.pair[1], 2'b01}],
                              sample_tag.pair[0]);
    rotation2 = pair_rotation(gold_bits[{sample_tag.pair[1], 2'b10}], gold_bits[{sample_tag.pair[1], 2'b11}],
                              sample_tag.pair[0]);
    if (sample_tag.rssi) begin
      rotation1 = 2'b00;
      rotation2 = 2'b00;
    end
  end

  ncm_averager u_averager (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_valid     (sample_tag.valid),
    .sample_rssi      (sample_tag.rssi),
    .sample_slot      (sample_tag.slot),
    .sample_first     (sample_tag.first),
    .sample_last      (sample_tag.last),
    .rotation1        (rotation1),
    .rotation2        (rotation2),
    .sample1          (nrs_data1),
    .sample2          (nrs_data2),
    .measure_index    (index),
    .rssi_valid       (rssi_valid),
    .rssi_code        (rssi_code),
    .measure_valid    (measure_valid),
    .measure_index_out(measure_index_out),
    .rsrp_code        (rsrp_code),
    .rsrq_code        (rsrq_code)
  );

endmodule
