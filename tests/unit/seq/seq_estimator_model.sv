// NRS estimator stand-in
`timescale 1ps/1ps
module seq_estimator_model (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] subframe_tag1,
  input  logic [3:0] subframe_tag2,
  input  logic       rssi_start,
  output logic       rssi_valid,
  output logic [7:0] rssi_code,
  input  logic       measure_start,
  input  logic [8:0] measure_id,
  input  logic [4:0] measure_index,
  output logic       measure_valid,
  output logic [4:0] measure_index_out,
  output logic [7:0] rsrp_code,
  output logic [7:0] rsrq_code
);

  localparam int RSSI_CYCLES = 100;

  int         rssi_wait;
  int         measure_wait;
  logic [8:0] held_id;
  logic [4:0] held_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_valid        <= 1'b0;
      rssi_code         <= '0;
      measure_valid     <= 1'b0;
      measure_index_out <= '0;
      rsrp_code         <= '0;
      rsrq_code         <= '0;
      rssi_wait         = 0;
      measure_wait      = 0;
    end else begin
      rssi_valid    <= 1'b0;
      measure_valid <= 1'b0;

      // RSSI
      if (rssi_start) begin
        rssi_wait = RSSI_CYCLES;
      end else if (rssi_wait > 0) begin
        rssi_wait = rssi_wait - 1;
        if (rssi_wait == 0) begin
          rssi_valid <= 1'b1;
          rssi_code  <= {subframe_tag1, subframe_tag2};
        end
      end

      // one candidate at a time
      if (measure_start) begin
        if (measure_wait > 0) begin
          $error("estimator: measure_start while measuring");
        end
        held_id      = measure_id;
        held_index   = measure_index;
        measure_wait = 8 + $urandom_range(0, 20);
      end else if (measure_wait > 0) begin
        measure_wait = measure_wait - 1;
        if (measure_wait == 0) begin
          measure_valid     <= 1'b1;
          measure_index_out <= held_index;
          rsrp_code         <= held_id[7:0] ^ {subframe_tag1, subframe_tag2};
          rsrq_code         <= held_id[8:1] + {3'd0, held_index};
        end
      end
    end
  end

endmodule
