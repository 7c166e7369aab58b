// Sorted candidate list
module ncm_cand_list #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        insert,
  input  logic [29:0] insert_peak,
  input  logic [8:0]  insert_id,
  input  logic [7:0]  insert_bin,
  input  logic        pop,
  output logic [29:0] head_peak,
  output logic [8:0]  head_id,
  output logic [7:0]  head_bin,
  output logic [5:0]  count,
  output logic        busy
);

  logic [ENTRIES-1:0] valid;
  logic [29:0]        peak [ENTRIES];
  logic [8:0]         id   [ENTRIES];
  logic [7:0]         bin  [ENTRIES];

  logic               compare_stage;
  logic               shift_stage;
  logic [29:0]        new_peak;
  logic [8:0]         new_id;
  logic [7:0]         new_bin;
  logic [ENTRIES-1:0] beats;
  logic [ENTRIES-1:0] beats_next;
  logic [ENTRIES-1:0] take_above;
  logic [29:0]        above_peak [ENTRIES];
  logic [8:0]         above_id   [ENTRIES];
  logic [7:0]         above_bin  [ENTRIES];
  logic [29:0]        below_peak [ENTRIES];
  logic [8:0]         below_id   [ENTRIES];
  logic [7:0]         below_bin  [ENTRIES];

  assign head_peak = peak[0];
  assign head_id   = id[0];
  assign head_bin  = bin[0];
  assign busy      = compare_stage || shift_stage;

  // Rank against every entry: higher peak first, then lower identity
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      beats_next[j] = !valid[j] || ({new_peak, ~new_id} > {peak[j], ~id[j]});
    end
  end

  // Stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= 1'b0;
      shift_stage   <= 1'b0;
      beats         <= '0;
    end else begin
      compare_stage <= insert;
      shift_stage   <= compare_stage;
      beats         <= beats_next;
    end
  end

  // Hold the new result over both stages
  always_ff @(posedge clk) begin
    if (insert) begin
      new_peak <= insert_peak;
      new_id   <= insert_id;
      new_bin  <= insert_bin;
    end
  end

  // Entry valid flags and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      count <= '0;
    end else if (clear) begin
      valid <= '0;
      count <= '0;
    end else if (shift_stage) begin
      valid <= {valid[ENTRIES-2:0], 1'b1};
      if (count != 6'(ENTRIES)) begin
        count <= count + 6'd1;
      end
    end else if (pop) begin
      valid <= valid >> 1;
    end
  end

  // Neighbours of each entry
  assign take_above = beats << 1;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (j == 0) begin
        above_peak[j] = new_peak;
        above_id[j]   = new_id;
        above_bin[j]  = new_bin;
      end else begin
        above_peak[j] = peak[j-1];
        above_id[j]   = id[j-1];
        above_bin[j]  = bin[j-1];
      end
      if (j == ENTRIES - 1) begin
        below_peak[j] = peak[j];
        below_id[j]   = id[j];
        below_bin[j]  = bin[j];
      end else begin
        below_peak[j] = peak[j+1];
        below_id[j]   = id[j+1];
        below_bin[j]  = bin[j+1];
      end
    end
  end

  // Shift entries down behind the new one, or up on a pop
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (shift_stage && beats[j]) begin
        if (take_above[j]) begin
          peak[j] <= above_peak[j];
          id[j]   <= above_id[j];
          bin[j]  <= above_bin[j];
        end else begin
          peak[j] <= new_peak;
          id[j]   <= new_id;
          bin[j]  <= new_bin;
        end
      end else if (!shift_stage && pop) begin
        peak[j] <= below_peak[j];
        id[j]   <= below_id[j];
        bin[j]  <= below_bin[j];
      end
    end
  end

endmodule
