// Read-data distribution
module ncm_bcast #(
  parameter int LANES = 4,
  parameter int BCAST_STAGES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  nsss_start,
  output logic                  read_enable0,
  output logic [7:0]            read_address0,
  input  logic [31:0]           read_data0,
  input  logic [31:0]           read_data1,
  input  logic [31:0]           read_data2,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES*32-1:0]   lane_data,
  output logic [31:0]           nrs_data1,
  output logic [31:0]           nrs_data2
);

  localparam logic [7:0] FIRST_WORD = 8'd36;
  localparam logic [7:0] LAST_WORD = 8'd167;
  localparam int SHARED = BCAST_STAGES - 1;

  logic [1:0]  read_pending;
  logic        shared_valid [SHARED];
  logic [31:0] shared_word [SHARED];
  logic [31:0] nrs_word1 [BCAST_STAGES];
  logic [31:0] nrs_word2 [BCAST_STAGES];

  // Read the NSSS words of buffer 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable0 <= 1'b0;
      read_address0 <= FIRST_WORD;
    end else if (nsss_start) begin
      read_enable0 <= 1'b1;
      read_address0 <= FIRST_WORD;
    end else if (read_enable0) begin
      read_enable0 <= read_address0 != LAST_WORD;
      read_address0 <= read_address0 + 8'd1;
    end
  end

  // Follow each read to the wrapper's output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], read_enable0};
    end
  end

  // Shared stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SHARED; s++) begin
        shared_valid[s] <= 1'b0;
      end
    end else begin
      shared_valid[0] <= read_pending[1];
      for (int s = 1; s < SHARED; s++) begin
        shared_valid[s] <= shared_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    shared_word[0] <= read_data0;
    for (int s = 1; s < SHARED; s++) begin
      shared_word[s] <= shared_word[s-1];
    end
  end

  // Give each lane a last stage of its own
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_stage_valid;
    logic [31:0] lane_stage_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_stage_valid <= 1'b0;
      end else begin
        lane_stage_valid <= shared_valid[SHARED-1];
      end
    end

    always_ff @(posedge clk) begin
      lane_stage_word <= shared_word[SHARED-1];
    end

    assign lane_valid[l] = lane_stage_valid;
    assign lane_data[l*32 +: 32] = lane_stage_word;
  end

  // Carry the NRS buffers with the same delay
  always_ff @(posedge clk) begin
    nrs_word1[0] <= read_data1;
    nrs_word2[0] <= read_data2;
    for (int s = 1; s < BCAST_STAGES; s++) begin
      nrs_word1[s] <= nrs_word1[s-1];
      nrs_word2[s] <= nrs_word2[s-1];
    end
  end

  assign nrs_data1 = nrs_word1[BCAST_STAGES-1];
  assign nrs_data2 = nrs_word2[BCAST_STAGES-1];

endmodule
