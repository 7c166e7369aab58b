// Lane pending index proof

// Check the pending index where the write path reads it. The lane reads
// pending_k only while write_pending is high, for digits 2 and 3 of a pair.
// mutant_k loads as mutant 102 does, on every lane clock edge without a high
// butterfly output, so wherever the lane reads pending_k the mutant would
// read mutant_k. With CONTROL set, mutant_k loads only while no butterfly
// output is valid, and the check must fail.
module lane_pending_check (
  input logic       lane_clk,
  input logic       butterfly_out_valid,
  input logic [5:0] butterfly_out_tag,
  input logic       write_pending,
  input logic [4:0] pending_k
);

  logic [4:0] mutant_k;
  logic       first = 1'b1;

  // load as the mutant does
  always_ff @(posedge lane_clk) begin
`ifdef CONTROL
    if (!butterfly_out_valid) begin
`else
    if (!(butterfly_out_valid && butterfly_out_tag[0])) begin
`endif
      mutant_k <= butterfly_out_tag[5:1];
    end
  end

  // start both from the same value
  always_ff @(posedge lane_clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (mutant_k == pending_k);
    end
  end

  // compare where the lane reads it
  always_comb begin
    if (write_pending) begin
      assert (mutant_k == pending_k);
    end
  end

endmodule

bind ncm_lane lane_pending_check u_pending_check (
  .lane_clk           (lane_clk),
  .butterfly_out_valid(butterfly_out_valid),
  .butterfly_out_tag  (butterfly_out_tag),
  .write_pending      (write_pending),
  .pending_k          (pending_k)
);

// One lane with free inputs, reset at the start
module lane_pending_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        round_start,
  input logic [8:0]  candidate_id,
  input logic [15:0] threshold,
  input logic        data_valid,
  input logic [31:0] data,
  input logic        result_ack
);

  logic first = 1'b1;

  // hold reset until the first clock edge
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  ncm_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .round_start    (round_start),
    .candidate_id   (candidate_id),
    .threshold      (threshold),
    .data_valid     (data_valid),
    .data           (data),
    .ready          (),
    .idle           (),
    .result_valid   (),
    .result_ack     (result_ack),
    .result_id      (),
    .result_detected(),
    .result_peak    (),
    .result_bin     ()
  );

endmodule
