// Neighbor-cell measurement engine
module ncm #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        re_valid,
  output logic        re_ready,
  input  logic [15:0] re_i,
  input  logic [15:0] re_q,
  input  logic [3:0]  re_subframe,
  input  logic [3:0]  re_subcarrier,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq_done
);

  // Resets
  logic core_reset_n;
  logic axi_reset_n;
  logic core_reset_early_n;

  // Register crossing
  logic        request_toggle;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic        irq_level;

  // Capture control and buffer reads
  logic        freeze;
  logic [3:0]  subframe_tag0;
  logic [3:0]  subframe_tag1;
  logic [3:0]  subframe_tag2;
  logic [2:0]  arm;
  logic        error_clear;
  logic [2:0]  complete;
  logic [2:0]  buffer_done;
  logic [15:0] re_errors;
  logic [2:0]  read_enable;
  logic [7:0]  read_address0;
  logic [7:0]  read_address1;
  logic [7:0]  read_address2;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic [31:0] read_data2;
  logic [31:0] nrs_data1;
  logic [31:0] nrs_data2;

  // Lanes
  logic                nsss_start;
  logic [LANES-1:0]    round_start;
  logic [LANES*9-1:0]  candidate_id;
  logic [15:0]         threshold;
  logic [LANES-1:0]    lane_valid;
  logic [LANES*32-1:0] lane_data;
  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_idle;
  logic [LANES-1:0]    result_valid;
  logic [LANES-1:0]    result_ack;
  logic [LANES*9-1:0]  result_id;
  logic [LANES-1:0]    result_detected;
  logic [LANES*30-1:0] result_peak;
  logic [LANES*8-1:0]  result_bin;

  // Measurements
  logic       rssi_start;
  logic       rssi_valid;
  logic [7:0] rssi_code;
  logic       measure_start;
  logic [8:0] measure_id;
  logic [4:0] measure_index;
  logic       measure_valid;
  logic [4:0] measure_index_out;
  logic [7:0] rsrp_code;
  logic [7:0] rsrq_code;

  // Scan chains are stitched into the netlist after synthesis
  assign scan_out = '0;

  // The core enters reset five clk edges after its early reset falls, so
  // that the AXI slave, whose readies and responses are registered on
  // axi_clk, and the RE link take no transfer from that edge on. It leaves
  // reset one edge after the early reset rises.
  ncm_reset_sync #(
    .HOLD_STAGES(4)
  ) u_reset_core (
    .clk          (clk),
    .reset_n_in   (rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (core_reset_n),
    .reset_n_early(core_reset_early_n)
  );

  ncm_reset_sync u_reset_axi (
    .clk          (axi_clk),
    .reset_n_in   (axi_rst_n),
    .test_mode    (test_mode),
    .reset_n_out  (axi_reset_n),
    .reset_n_early()
  );

  ncm_capture u_capture (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .ready_reset_n(core_reset_early_n),
    .scan_en      (scan_en),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_i         (re_i),
    .re_q         (re_q),
    .re_subframe  (re_subframe),
    .re_subcarrier(re_subcarrier),
    .freeze       (freeze),
    .subframe_tag0(subframe_tag0),
    .subframe_tag1(subframe_tag1),
    .subframe_tag2(subframe_tag2),
    .arm          (arm),
    .error_clear  (error_clear),
    .complete     (complete),
    .buffer_done  (buffer_done),
    .re_errors    (re_errors),
    .read_enable  (read_enable),
    .read_address0(read_address0),
    .read_address1(read_address1),
    .read_address2(read_address2),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .read_data2   (read_data2)
  );

  ncm_bcast #(
    .LANES(LANES)
  ) u_bcast (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .nsss_start   (nsss_start),
    .read_enable0 (read_enable[0]),
    .read_address0(read_address0),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .read_data2   (read_data2),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .nrs_data1    (nrs_data1),
    .nrs_data2    (nrs_data2)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ncm_lane u_lane (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .round_start    (round_start[l]),
      .candidate_id   (candidate_id[l*9 +: 9]),
      .threshold      (threshold),
      .data_valid     (lane_valid[l]),
      .data           (lane_data[l*32 +: 32]),
      .ready          (lane_ready[l]),
      .idle           (lane_idle[l]),
      .result_valid   (result_valid[l]),
      .result_ack     (result_ack[l]),
      .result_id      (result_id[l*9 +: 9]),
      .result_detected(result_detected[l]),
      .result_peak    (result_peak[l*30 +: 30]),
      .result_bin     (result_bin[l*8 +: 8])
    );
  end

  ncm_nrs_est u_est (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .rssi_start       (rssi_start),
    .measure_start    (measure_start),
    .measure_id       (measure_id),
    .measure_index    (measure_index),
    .subframe_tag1    (subframe_tag1),
    .subframe_tag2    (subframe_tag2),
    .read_enable      (read_enable[2:1]),
    .read_address1    (read_address1),
    .read_address2    (read_address2),
    .nrs_data1        (nrs_data1),
    .nrs_data2        (nrs_data2),
    .rssi_valid       (rssi_valid),
    .rssi_code        (rssi_code),
    .measure_valid    (measure_valid),
    .measure_index_out(measure_index_out),
    .rsrp_code        (rsrp_code),
    .rsrq_code        (rsrq_code)
  );

  ncm_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .axi_reset_n      (axi_reset_n),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .response_toggle  (response_toggle),
    .response_error   (response_error),
    .response_data    (response_data),
    .irq_level        (irq_level),
    .freeze           (freeze),
    .subframe_tag0    (subframe_tag0),
    .subframe_tag1    (subframe_tag1),
    .subframe_tag2    (subframe_tag2),
    .arm              (arm),
    .error_clear      (error_clear),
    .complete         (complete),
    .buffer_done      (buffer_done),
    .re_errors        (re_errors),
    .nsss_start       (nsss_start),
    .round_start      (round_start),
    .candidate_id     (candidate_id),
    .threshold        (threshold),
    .lane_ready       (lane_ready),
    .lane_idle        (lane_idle),
    .result_valid     (result_valid),
    .result_ack       (result_ack),
    .result_id        (result_id),
    .result_detected  (result_detected),
    .result_peak      (result_peak),
    .result_bin       (result_bin),
    .rssi_start       (rssi_start),
    .rssi_valid       (rssi_valid),
    .rssi_code        (rssi_code),
    .measure_start    (measure_start),
    .measure_id       (measure_id),
    .measure_index    (measure_index),
    .measure_valid    (measure_valid),
    .measure_index_out(measure_index_out),
    .rsrp_code        (rsrp_code),
    .rsrq_code        (rsrq_code)
  );

  ncm_axil u_axil (
    .axi_clk           (axi_clk),
    .axi_reset_n       (axi_reset_n),
    .core_reset_n      (core_reset_n),
    .core_reset_early_n(core_reset_early_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq_done          (irq_done),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .response_toggle   (response_toggle),
    .response_error    (response_error),
    .response_data     (response_data),
    .irq_level         (irq_level)
  );

endmodule
