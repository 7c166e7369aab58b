// Sequencer and register file
module ncm_seq #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                axi_reset_n,

  input  logic                request_toggle,
  input  logic                request_write,
  input  logic [11:2]         request_address,
  input  logic [31:0]         request_data,
  input  logic [3:0]          request_strobe,
  output logic                response_toggle,
  output logic                response_error,
  output logic [31:0]         response_data,
  output logic                irq_level,

  output logic                freeze,
  output logic [3:0]          subframe_tag0,
  output logic [3:0]          subframe_tag1,
  output logic [3:0]          subframe_tag2,
  output logic [2:0]          arm,
  output logic                error_clear,
  input  logic [2:0]          complete,
  input  logic [2:0]          buffer_done,
  input  logic [15:0]         re_errors,

  output logic                nsss_start,
  output logic [LANES-1:0]    round_start,
  output logic [LANES*9-1:0]  candidate_id,
  output logic [15:0]         threshold,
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
  input  logic [7:0]          rssi_code,
  output logic                measure_start,
  output logic [8:0]          measure_id,
  output logic [4:0]          measure_index,
  input  logic                measure_valid,
  input  logic [4:0]          measure_index_out,
  input  logic [7:0]          rsrp_code,
  input  logic [7:0]          rsrq_code
);

  localparam logic [7:0] TABLE_SIZE = 8'd32;

  // register word addresses
  localparam logic [9:0] ADDRESS_CTRL      = 10'h000;
  localparam logic [9:0] ADDRESS_COMMAND   = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS    = 10'h002;
  localparam logic [9:0] ADDRESS_THRESHOLD = 10'h003;
  localparam logic [9:0] ADDRESS_TAGS      = 10'h004;
  localparam logic [9:0] ADDRESS_ARM       = 10'h005;
  localparam logic [9:0] ADDRESS_COUNT     = 10'h006;
  localparam logic [9:0] ADDRESS_ERRORS    = 10'h007;
  localparam logic [9:0] ADDRESS_RSSI      = 10'h008;
  localparam logic [9:0] ADDRESS_CYCLES    = 10'h009;
  localparam logic [9:0] ADDRESS_INFO      = 10'h00A;

  logic        taken_toggle;
  logic        take;
  logic [2:0]  table_stage;

  logic        irq_enable;
  logic        busy;
  logic        done;
  logic        error;
  logic [5:0]  candidate_count;
  logic [7:0]  rssi;
  logic [19:0] occasion_cycles;

  logic        occasion_start;
  logic        occasion_end;
  logic [5:0]  occasion_count;

  logic        table_write;
  logic [5:0]  table_address;
  logic [63:0] table_data;
  logic        host_read;
  logic [5:0]  host_address;
  logic [63:0] table_read_data;

  logic [9:0]  word;
  logic        byte0;
  logic        byte1;
  logic        byte2;
  logic        register_hit;
  logic        table_hit;
  logic [4:0]  entry;
  logic [1:0]  entry_word;
  logic        entry_valid;
  logic        write_allowed;
  logic        start_request;
  logic [31:0] register_value;
  logic [31:0] table_value;

  // Decode the held request
  assign take          = axi_reset_n && request_toggle != taken_toggle;
  assign word          = request_address[11:2];
  assign byte0         = request_strobe[0];
  assign byte1         = request_strobe[1];
  assign byte2         = request_strobe[2];
  assign register_hit  = word <= ADDRESS_INFO;
  assign table_hit     = (word >= 10'h040) && (word < 10'h0C0);
  assign entry         = {request_address[9], request_address[7:4]};
  assign entry_word    = request_address[3:2];
  assign entry_valid   = ({1'b0, entry} < candidate_count) && (entry_word != 2'd3);
  assign write_allowed = take && request_write && !busy;
  assign start_request = take && request_write && word == ADDRESS_COMMAND
                         && byte0 && request_data[0] && !busy;

  // Register read values
  always_comb begin
    case (word)
      ADDRESS_CTRL:      register_value = {31'd0, irq_enable};
      ADDRESS_STATUS:    register_value = {21'd0, complete, 5'd0, error, done, busy};
      ADDRESS_THRESHOLD: register_value = {16'd0, threshold};
      ADDRESS_TAGS:      register_value = {12'd0, subframe_tag2, 4'd0, subframe_tag1, 4'd0, subframe_tag0};
      ADDRESS_ARM:       register_value = {29'd0, arm};
      ADDRESS_COUNT:     register_value = {26'd0, candidate_count};
      ADDRESS_ERRORS:    register_value = {16'd0, re_errors};
      ADDRESS_RSSI:      register_value = {24'd0, rssi};
      ADDRESS_CYCLES:    register_value = {12'd0, occasion_cycles};
      ADDRESS_INFO:      register_value = {16'd0, TABLE_SIZE, 4'd0, 4'(LANES)};
      default:           register_value = 32'd0;
    endcase
  end

  // Table read values
  always_comb begin
    case (entry_word)
      2'd0:    table_value = {10'd0, table_read_data[16:11], 2'd0, table_read_data[10:9], 3'd0, table_read_data[8:0]};
      2'd1:    table_value = {2'd0, table_read_data[46:17]};
      default: table_value = {8'd0, table_read_data[15:8], 8'd0, table_read_data[7:0]};
    endcase
  end

  // Host requests and responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_toggle    <= 1'b0;
      table_stage     <= '0;
      host_read       <= 1'b0;
      host_address    <= '0;
      response_toggle <= 1'b0;
      response_error  <= 1'b0;
      response_data   <= '0;
    end else begin
      table_stage <= {table_stage[1:0], 1'b0};
      host_read   <= 1'b0;

      // Answer at once all but table reads. Writes take effect on the same
      // edge in the register blocks below.
      if (take) begin
        taken_toggle <= request_toggle;
        if (request_write) begin
          response_error  <= !register_hit;
          response_data   <= '0;
          response_toggle <= request_toggle;
        end else if (register_hit) begin
          response_error  <= 1'b0;
          response_data   <= register_value;
          response_toggle <= request_toggle;
        end else if (!table_hit || busy || !entry_valid) begin
          response_error  <= !table_hit || busy;
          response_data   <= '0;
          response_toggle <= request_toggle;
        end else begin
          host_read      <= 1'b1;
          host_address   <= {entry, entry_word[1]};
          table_stage[0] <= 1'b1;
        end
      end

      // answer a table read two cycles after the table address
      if (table_stage[2]) begin
        response_error  <= 1'b0;
        response_data   <= table_value;
        response_toggle <= taken_toggle;
      end

      // drop the crossing state while the AXI side is in reset
      if (!axi_reset_n) begin
        taken_toggle    <= 1'b0;
        response_toggle <= 1'b0;
        table_stage     <= '0;
        host_read       <= 1'b0;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable    <= 1'b0;
      threshold     <= 16'd384;
      subframe_tag0 <= 4'd9;
      subframe_tag1 <= 4'd1;
      subframe_tag2 <= 4'd4;
      arm           <= 3'b111;
      error_clear   <= 1'b0;
      irq_level     <= 1'b0;
    end else begin
      error_clear <= take && request_write && word == ADDRESS_ERRORS;
      irq_level   <= done && irq_enable;

      if (take && request_write && word == ADDRESS_CTRL && byte0) begin
        irq_enable <= request_data[0];
      end

      if (write_allowed && word == ADDRESS_THRESHOLD) begin
        if (byte0) begin
          threshold[7:0] <= request_data[7:0];
        end
        if (byte1) begin
          threshold[15:8] <= request_data[15:8];
        end
      end

      if (write_allowed && word == ADDRESS_TAGS) begin
        if (byte0) begin
          subframe_tag0 <= request_data[3:0];
        end
        if (byte1) begin
          subframe_tag1 <= request_data[11:8];
        end
        if (byte2) begin
          subframe_tag2 <= request_data[19:16];
        end
      end

      // A buffer that completes in the cycle of an ARM write stays disarmed,
      // so that the new subframe is kept.
      if (write_allowed && word == ADDRESS_ARM && byte0) begin
        arm <= request_data[2:0] & ~buffer_done;
      end else begin
        arm <= arm & ~buffer_done;
      end
    end
  end

  // Occasion status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      done            <= 1'b0;
      error           <= 1'b0;
      candidate_count <= '0;
      rssi            <= '0;
      occasion_cycles <= '0;
    end else begin
      if (busy) begin
        occasion_cycles <= occasion_cycles + 20'd1;
      end

      if (take && request_write && word == ADDRESS_STATUS && byte0) begin
        done  <= done && !request_data[1];
        error <= error && !request_data[2];
      end

      if (busy && rssi_valid) begin
        rssi <= rssi_code;
      end

      // start an occasion, or end it at once when a buffer is incomplete
      if (start_request) begin
        candidate_count <= '0;
        rssi            <= '0;
        occasion_cycles <= '0;
        if (complete == 3'b111) begin
          busy  <= 1'b1;
          done  <= 1'b0;
          error <= 1'b0;
        end else begin
          done  <= 1'b1;
          error <= 1'b1;
        end
      end

      if (occasion_end) begin
        busy            <= 1'b0;
        done            <= 1'b1;
        candidate_count <= occasion_count;
      end
    end
  end

  assign occasion_start = start_request && complete == 3'b111;
  assign freeze         = busy;

  ncm_seq_control #(
    .LANES(LANES)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .occasion_start   (occasion_start),
    .occasion_end     (occasion_end),
    .candidate_count  (occasion_count),
    .nsss_start       (nsss_start),
    .round_start      (round_start),
    .candidate_id     (candidate_id),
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
    .measure_start    (measure_start),
    .measure_id       (measure_id),
    .measure_index    (measure_index),
    .measure_valid    (measure_valid),
    .measure_index_out(measure_index_out),
    .rsrp_code        (rsrp_code),
    .rsrq_code        (rsrq_code),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_data       (table_data)
  );

  // The table is written only while busy and read by the host only while
  // idle, so the two never meet at the port.
  ncm_sram_64x64 u_table (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (table_write || host_read),
    .write     (table_write),
    .address   (table_write ? table_address : host_address),
    .write_data(table_data),
    .read_data (table_read_data)
  );

endmodule
