// Capture, distribution and NRS measurement test
`timescale 1ns / 1ps

module tb_est;

  localparam int VECTOR_MAX = 1 << 16;
  localparam int LANES = 4;
  localparam int NSSS_WORDS = 132;
  localparam int TIMEOUT = 1000;

  localparam logic [7:0] OP_RE = 8'h01;
  localparam logic [7:0] OP_SET = 8'h03;
  localparam logic [7:0] OP_CHECK = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_OCCASION = 8'h10;
  localparam logic [7:0] OP_RSSI = 8'h12;
  localparam logic [7:0] OP_MEASURE = 8'h13;
  localparam logic [7:0] OP_OCCASION_END = 8'h14;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        re_valid = 1'b0;
  logic        re_ready;
  logic [15:0] re_i = '0;
  logic [15:0] re_q = '0;
  logic [3:0]  re_subframe = '0;
  logic [3:0]  re_subcarrier = '0;
  logic        freeze = 1'b0;
  logic [3:0]  subframe_tag [3];
  logic [2:0]  arm;
  logic        arm_load = 1'b0;
  logic [2:0]  arm_value = 3'b111;
  logic [2:0]  complete;
  logic [2:0]  buffer_done;
  logic [15:0] re_errors;
  logic [2:0]  read_enable;
  logic [7:0]  read_address [3];
  logic [31:0] read_data [3];

  logic                  nsss_start = 1'b0;
  logic [LANES-1:0]      lane_valid;
  logic [LANES*32-1:0]   lane_data;
  logic [31:0]           nrs_data1;
  logic [31:0]           nrs_data2;

  logic        rssi_start = 1'b0;
  logic        measure_start = 1'b0;
  logic [8:0]  measure_id = '0;
  logic [4:0]  measure_index = '0;
  logic        rssi_valid;
  logic [7:0]  rssi_code;
  logic        measure_valid;
  logic [4:0]  measure_index_out;
  logic [7:0]  rsrp_code;
  logic [7:0]  rsrq_code;

  logic [63:0] vectors [VECTOR_MAX];
  int          checks = 0;
  int          failures = 0;
  int          occasions = 0;
  int          candidates = 0;
  int          measure_cycles = 0;
  int          rssi_cycles = 0;

  always #3.255 clk = ~clk;

  ncm_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_reset_n(rst_n),
    .scan_en      (1'b0),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_i         (re_i),
    .re_q         (re_q),
    .re_subframe  (re_subframe),
    .re_subcarrier(re_subcarrier),
    .freeze       (freeze),
    .subframe_tag0(subframe_tag[0]),
    .subframe_tag1(subframe_tag[1]),
    .subframe_tag2(subframe_tag[2]),
    .arm          (arm),
    .error_clear  (1'b0),
    .complete     (complete),
    .buffer_done  (buffer_done),
    .re_errors    (re_errors),
    .read_enable  (read_enable),
    .read_address0(read_address[0]),
    .read_address1(read_address[1]),
    .read_address2(read_address[2]),
    .read_data0   (read_data[0]),
    .read_data1   (read_data[1]),
    .read_data2   (read_data[2])
  );

  ncm_bcast #(
    .LANES(LANES)
  ) u_bcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .nsss_start   (nsss_start),
    .read_enable0 (read_enable[0]),
    .read_address0(read_address[0]),
    .read_data0   (read_data[0]),
    .read_data1   (read_data[1]),
    .read_data2   (read_data[2]),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .nrs_data1    (nrs_data1),
    .nrs_data2    (nrs_data2)
  );

  ncm_nrs_est u_nrs_est (
    .clk              (clk),
    .rst_n            (rst_n),
    .rssi_start       (rssi_start),
    .measure_start    (measure_start),
    .measure_id       (measure_id),
    .measure_index    (measure_index),
    .subframe_tag1    (subframe_tag[1]),
    .subframe_tag2    (subframe_tag[2]),
    .read_enable      (read_enable[2:1]),
    .read_address1    (read_address[1]),
    .read_address2    (read_address[2]),
    .nrs_data1        (nrs_data1),
    .nrs_data2        (nrs_data2),
    .rssi_valid       (rssi_valid),
    .rssi_code        (rssi_code),
    .measure_valid    (measure_valid),
    .measure_index_out(measure_index_out),
    .rsrp_code        (rsrp_code),
    .rsrq_code        (rsrq_code)
  );

  // Clear ARM on completion, as the sequencer does
  always @(posedge clk) begin
    if (arm_load) begin
      arm <= arm_value;
    end else begin
      arm <= arm & ~buffer_done;
    end
  end

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      if (failures <= 30) begin
        $display("tb_est: FAIL %s: %h, expected %h", what, seen, wanted);
      end
    end
  endtask

  initial begin
    int pc;
    int cycles;
    int first_valid;
    logic [63:0] item;

    $readmemh("est.hex", vectors);
    $display("tb_est: start");

    pc = 0;
    forever begin
      item = vectors[pc];
      pc++;
      case (item[63:56])
        OP_RESET: begin
          @(negedge clk);
          re_valid = 1'b0;
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
          repeat (3) @(negedge clk);
        end

        OP_SET: begin
          @(negedge clk);
          re_valid = 1'b0;
          subframe_tag[0] = item[11:8];
          subframe_tag[1] = item[15:12];
          subframe_tag[2] = item[19:16];
          arm_value = item[2:0];
          arm_load = 1'b1;
          @(negedge clk);
          arm_load = 1'b0;
        end

        OP_RE: begin
          @(negedge clk);
          re_valid = 1'b1;
          re_subframe = item[47:44];
          re_subcarrier = item[43:40];
          re_q = item[31:16];
          re_i = item[15:0];
        end

        OP_CHECK: begin
          @(negedge clk);
          re_valid = 1'b0;
          repeat (4) @(negedge clk);
          expect_equal("complete", {29'd0, complete}, {29'd0, item[18:16]});
          expect_equal("re_errors", {16'd0, re_errors}, 32'd0);
        end

        // Start an occasion and follow the NSSS words to every lane
        OP_OCCASION: begin
          @(negedge clk);
          re_valid = 1'b0;
          freeze = 1'b1;
          repeat (2) @(negedge clk);
          nsss_start = 1'b1;
          @(negedge clk);
          nsss_start = 1'b0;
          first_valid = 1;
          while (lane_valid == '0 && first_valid < TIMEOUT) begin
            @(negedge clk);
            first_valid++;
          end
          for (int n = 0; n < NSSS_WORDS; n++) begin
            item = vectors[pc];
            pc++;
            expect_equal($sformatf("lane valid at word %0d", n), {{(32-LANES){1'b0}}, lane_valid},
                         {{(32-LANES){1'b0}}, {LANES{1'b1}}});
            for (int l = 0; l < LANES; l++) begin
              expect_equal($sformatf("lane %0d word %0d", l, n), lane_data[l*32 +: 32], item[31:0]);
            end
            @(negedge clk);
          end
          expect_equal("lane valid after the NSSS", {{(32-LANES){1'b0}}, lane_valid}, 32'd0);
          occasions++;
          $display("tb_est: occasion %0d, NSSS words on all lanes %0d cycles after nsss_start",
                   occasions, first_valid);
        end

        OP_RSSI: begin
          rssi_start = 1'b1;
          @(negedge clk);
          rssi_start = 1'b0;
          cycles = 1;
          while (!rssi_valid && cycles < TIMEOUT) begin
            @(negedge clk);
            cycles++;
          end
          rssi_cycles = cycles;
          expect_equal("rssi_code", {24'd0, rssi_code}, {24'd0, item[7:0]});
          $display("tb_est: RSSI code %0d after %0d cycles", rssi_code, cycles);
        end

        OP_MEASURE: begin
          measure_start = 1'b1;
          measure_id = item[8:0];
          measure_index = item[20:16];
          @(negedge clk);
          measure_start = 1'b0;
          measure_id = 'x;
          measure_index = 'x;
          cycles = 1;
          while (!measure_valid && cycles < TIMEOUT) begin
            @(negedge clk);
            cycles++;
          end
          measure_cycles = cycles;
          candidates++;
          expect_equal($sformatf("index of id %0d", item[8:0]), {27'd0, measure_index_out}, {27'd0, item[20:16]});
          expect_equal($sformatf("RSRP of id %0d", item[8:0]), {24'd0, rsrp_code}, {24'd0, item[31:24]});
          expect_equal($sformatf("RSRQ of id %0d", item[8:0]), {24'd0, rsrq_code}, {24'd0, item[39:32]});
        end

        OP_OCCASION_END: begin
          @(negedge clk);
          freeze = 1'b0;
          $display("tb_est: occasion %0d, %0d candidates so far, %0d cycles each, %0d failures so far",
                   occasions, candidates, measure_cycles, failures);
        end

        OP_END: begin
          $display("tb_est: %0d occasions, %0d candidates, %0d checks, %0d failures",
                   occasions, candidates, checks, failures);
          $display("tb_est: RSSI takes %0d cycles, a candidate %0d cycles from start to result",
                   rssi_cycles, measure_cycles);
          if (failures != 0) begin
            $fatal(1, "tb_est: FAILED");
          end
          $display("tb_est: PASSED");
          $finish;
        end

        default: begin
          $fatal(1, "tb_est: bad vector %h at %0d", item, pc - 1);
        end
      endcase
    end
  end

endmodule
