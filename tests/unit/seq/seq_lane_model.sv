// Correlator lane stand-in
`timescale 1ps/1ps
module seq_lane_model
  import seq_unit_pkg::*;
#(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        round_start,
  input  logic [8:0]  candidate_id,
  input  logic [15:0] threshold,
  output logic        ready,
  output logic        idle,
  output logic        result_valid,
  input  logic        result_ack,
  output logic [8:0]  result_id,
  output logic        result_detected,
  output logic [29:0] result_peak,
  output logic [7:0]  result_bin
);

  localparam int READY_CYCLES  = 150;
  localparam int RESULT_CYCLES = 190;
  localparam int ROUNDS        = (504 + LANES - 1) / LANES;

  typedef struct {
    logic [8:0] id;
    longint     due;
  } round_t;

  round_t queue[$];
  longint cycle;
  longint ready_at;
  int     rounds_taken;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready        <= 1'b1;
      idle         <= 1'b1;
      result_valid <= 1'b0;
      result_id    <= '0;
      result_detected <= 1'b0;
      result_peak  <= '0;
      result_bin   <= '0;
      cycle        = 0;
      ready_at     = 0;
      rounds_taken = 0;
      queue.delete();
    end else begin
      cycle = cycle + 1;

      // take a round
      if (round_start) begin
        if (!ready) begin
          $error("lane %0d: round_start while not ready", LANE);
        end
        if (candidate_id != 9'(rounds_taken * LANES + LANE)) begin
          $error("lane %0d: candidate %0d, expected %0d", LANE, candidate_id, rounds_taken * LANES + LANE);
        end
        rounds_taken = (rounds_taken + 1) % ROUNDS;
        queue.push_back('{id: candidate_id, due: cycle + RESULT_CYCLES + longint'($urandom_range(0, 40))});
        ready_at = cycle + READY_CYCLES + longint'($urandom_range(0, 12));
        ready <= 1'b0;
      end else if (!ready && cycle >= ready_at) begin
        ready <= 1'b1;
      end

      // hand over results in order, held until acknowledged
      if (result_valid && result_ack) begin
        result_valid <= 1'b0;
        void'(queue.pop_front());
      end else if (!result_valid && queue.size() > 0 && cycle >= queue[0].due) begin
        logic        detected;
        logic [29:0] peak;
        logic [7:0]  bin;
        outcome(queue[0].id, threshold, detected, peak, bin);
        result_valid    <= 1'b1;
        result_id       <= queue[0].id;
        result_detected <= detected;
        result_peak     <= peak;
        result_bin      <= bin;
      end

      if (result_ack && !result_valid) begin
        $error("lane %0d: result_ack without result_valid", LANE);
      end

      idle <= queue.size() == 0;
    end
  end

endmodule
