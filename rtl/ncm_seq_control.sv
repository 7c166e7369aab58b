// Occasion control
module ncm_seq_control #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                occasion_start,
  output logic                occasion_end,
  output logic [5:0]          candidate_count,

  output logic                nsss_start,
  output logic [LANES-1:0]    round_start,
  output logic [LANES*9-1:0]  candidate_id,
  input  logic [LANES-1:0]    lane_ready,
  input  logic [LANES-1:0]    lane_idle,
  input  logic [LANES-1:0]    result_valid,
  output logic [LANES-1:0]    result_ack,
  input  logic [LANES*9-1:0]  result_id,
  input  logic [LANES-1:0]    result_detected,
  input  logic [LANES*30-1:0] result_peak,
  input  logic [LANES*8-1:0]  result_bin,

  output logic                rssi_start,
  input  logic                rssi_valid,
  output logic                measure_start,
  output logic [8:0]          measure_id,
  output logic [4:0]          measure_index,
  input  logic                measure_valid,
  input  logic [4:0]          measure_index_out,
  input  logic [7:0]          rsrp_code,
  input  logic [7:0]          rsrq_code,

  output logic                table_write,
  output logic [5:0]          table_address,
  output logic [63:0]         table_data
);

  localparam int IDENTITIES = 504;
  localparam int ROUNDS     = (IDENTITIES + LANES - 1) / LANES;
  localparam int RESULTS    = ROUNDS * LANES;

  // The distribution unit reads 132 words per round, so rounds start at
  // least that far apart whatever the lanes report.
  localparam int ROUND_SPACING = 132;

  typedef enum logic [2:0] {
    IDLE,
    ROUNDS_RUN,
    DRAIN,
    RSSI_WAIT,
    MEASURE_ISSUE,
    MEASURE_WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic [7:0]  spacing;
  logic [8:0]  round;
  logic [8:0]  round_base;
  logic [9:0]  results_taken;
  logic [5:0]  measured;

  logic [LANES-1:0] pending;
  logic [LANES-1:0] pick;
  logic             pick_any;
  logic [8:0]       pick_id;
  logic             pick_detected;
  logic [29:0]      pick_peak;
  logic [7:0]       pick_bin;
  logic             insert;

  logic [29:0] head_peak;
  logic [8:0]  head_id;
  logic [7:0]  head_bin;
  logic [5:0]  list_count;
  logic        list_busy;
  logic        list_clear;
  logic        list_pop;
  logic [7:0]  head_offset;

  // Pick the lowest lane with a result, one every other cycle
  assign pending  = (|result_ack) ? '0 : result_valid;
  assign pick     = pending & (~pending + 1'b1);
  assign pick_any = |pending;

  always_comb begin
    pick_id       = '0;
    pick_detected = 1'b0;
    pick_peak     = '0;
    pick_bin      = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pick[l]) begin
        pick_id       = result_id[l*9 +: 9];
        pick_detected = result_detected[l];
        pick_peak     = result_peak[l*30 +: 30];
        pick_bin      = result_bin[l*8 +: 8];
      end
    end
  end

  assign insert = pick_any && pick_detected && (pick_id < 9'(IDENTITIES));

  // Acknowledge results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ack    <= '0;
      results_taken <= '0;
    end else begin
      result_ack <= pick;
      if (occasion_start) begin
        results_taken <= '0;
      end else if (pick_any) begin
        results_taken <= results_taken + 10'd1;
      end
    end
  end

  ncm_cand_list u_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (list_clear),
    .insert     (insert),
    .insert_peak(pick_peak),
    .insert_id  (pick_id),
    .insert_bin (pick_bin),
    .pop        (list_pop),
    .head_peak  (head_peak),
    .head_id    (head_id),
    .head_bin   (head_bin),
    .count      (list_count),
    .busy       (list_busy)
  );

  assign list_clear = occasion_start;
  assign list_pop   = state == MEASURE_ISSUE;

  // frame position and timing from the peak bin
  assign head_offset = 8'd32 - head_bin;

  // Occasion steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      spacing         <= '0;
      round           <= '0;
      round_base      <= '0;
      measured        <= '0;
      candidate_count <= '0;
      occasion_end    <= 1'b0;
      nsss_start      <= 1'b0;
      round_start     <= '0;
      candidate_id    <= '0;
      rssi_start      <= 1'b0;
      measure_start   <= 1'b0;
      measure_id      <= '0;
      measure_index   <= '0;
      table_write     <= 1'b0;
      table_address   <= '0;
      table_data      <= '0;
    end else begin
      occasion_end  <= 1'b0;
      nsss_start    <= 1'b0;
      round_start   <= '0;
      rssi_start    <= 1'b0;
      measure_start <= 1'b0;
      table_write   <= 1'b0;
      if (spacing != 8'd0) begin
        spacing <= spacing - 8'd1;
      end

      case (state)
        IDLE: begin
          if (occasion_start) begin
            round      <= '0;
            round_base <= '0;
            measured   <= '0;
            state      <= ROUNDS_RUN;
          end
        end

        // start a round on every lane
        ROUNDS_RUN: begin
          if (spacing == 8'd0 && (&lane_ready)) begin
            nsss_start  <= 1'b1;
            round_start <= '1;
            for (int l = 0; l < LANES; l++) begin
              candidate_id[l*9 +: 9] <= round_base + 9'(l);
            end
            round_base <= round_base + 9'(LANES);
            round      <= round + 9'd1;
            spacing    <= 8'(ROUND_SPACING - 1);
            if (round == 9'(ROUNDS - 1)) begin
              state <= DRAIN;
            end
          end
        end

        // wait for the last results, then measure RSSI
        DRAIN: begin
          if (spacing == 8'd0 && results_taken == 10'(RESULTS) && !list_busy && (&lane_idle)) begin
            candidate_count <= list_count;
            rssi_start      <= 1'b1;
            state           <= RSSI_WAIT;
          end
        end

        RSSI_WAIT: begin
          if (rssi_valid) begin
            if (candidate_count == 6'd0) begin
              state <= FINISH;
            end else begin
              state <= MEASURE_ISSUE;
            end
          end
        end

        // measure the head entry and write its first table word
        MEASURE_ISSUE: begin
          measure_start <= 1'b1;
          measure_id    <= head_id;
          measure_index <= measured[4:0];
          table_write   <= 1'b1;
          table_address <= {measured[4:0], 1'b0};
          table_data    <= {17'd0, head_peak, head_offset[5] ^ 1'b1, head_offset[4:0], head_offset[7:6], head_id};
          state         <= MEASURE_WAIT;
        end

        // write the entry's powers
        MEASURE_WAIT: begin
          if (measure_valid) begin
            table_write   <= 1'b1;
            table_address <= {measure_index_out, 1'b1};
            table_data    <= {48'd0, rsrq_code, rsrp_code};
            measured      <= measured + 6'd1;
            if (measured + 6'd1 == candidate_count) begin
              state <= FINISH;
            end else begin
              state <= MEASURE_ISSUE;
            end
          end
        end

        FINISH: begin
          occasion_end <= 1'b1;
          state        <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
