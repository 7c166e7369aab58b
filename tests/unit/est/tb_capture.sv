// Capture unit test
`timescale 1ns / 1ps

module tb_capture;

  localparam int VECTOR_MAX = 1 << 18;

  localparam logic [7:0] OP_RE = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_SET = 8'h03;
  localparam logic [7:0] OP_CLEAR = 8'h04;
  localparam logic [7:0] OP_CHECK = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_WORD = 8'h07;
  localparam logic [7:0] OP_DUMP_BEGIN = 8'h08;
  localparam logic [7:0] OP_DUMP_END = 8'h09;
  localparam logic [7:0] OP_RACE = 8'h0A;
  localparam logic [7:0] OP_END = 8'h0F;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        re_valid = 1'b0;
  logic        re_ready;
  logic [15:0] re_i = '0;
  logic [15:0] re_q = '0;
  logic [3:0]  re_subframe = '0;
  logic [3:0]  re_subcarrier = '0;
  logic        freeze = 1'b0;
  logic        set_freeze = 1'b0;
  logic [3:0]  subframe_tag [3];
  logic [2:0]  arm;
  logic        arm_load = 1'b0;
  logic [2:0]  arm_value = 3'b111;
  logic        error_clear = 1'b0;
  logic [2:0]  complete;
  logic [2:0]  buffer_done;
  logic [15:0] re_errors;
  logic [2:0]  read_enable = '0;
  logic [7:0]  read_address = '0;
  logic [31:0] read_data [3];

  logic [63:0] vectors [VECTOR_MAX];
  logic [3:0]  done_count [3];
  int          checks = 0;
  int          failures = 0;
  int          words_read = 0;

  always #3.255 clk = ~clk;

  ncm_capture dut (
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
    .error_clear  (error_clear),
    .complete     (complete),
    .buffer_done  (buffer_done),
    .re_errors    (re_errors),
    .read_enable  (read_enable),
    .read_address0(read_address),
    .read_address1(read_address),
    .read_address2(read_address),
    .read_data0   (read_data[0]),
    .read_data1   (read_data[1]),
    .read_data2   (read_data[2])
  );

  // Clear ARM on completion, as the sequencer does
  always @(posedge clk) begin
    if (arm_load) begin
      arm <= arm_value;
    end else begin
      arm <= arm & ~buffer_done;
    end
    for (int b = 0; b < 3; b++) begin
      if (buffer_done[b]) begin
        done_count[b] <= done_count[b] + 4'd1;
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      re_valid = 1'b0;
    end
  endtask

  task automatic drive_re(input logic [63:0] item);
    re_valid = 1'b1;
    re_subframe = item[47:44];
    re_subcarrier = item[43:40];
    re_q = item[31:16];
    re_i = item[15:0];
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      if (failures <= 20) begin
        $display("tb_capture: FAIL %s: %h, expected %h", what, seen, wanted);
      end
    end
  endtask

  initial begin
    int pc;
    logic [63:0] item;
    logic [1:0] buffer;

    $readmemh("capture.hex", vectors);
    subframe_tag[0] = 4'd9;
    subframe_tag[1] = 4'd1;
    subframe_tag[2] = 4'd4;
    arm = 3'b111;
    for (int b = 0; b < 3; b++) begin
      done_count[b] = 4'd0;
    end
    $display("tb_capture: start");

    pc = 0;
    forever begin
      item = vectors[pc];
      pc++;
      case (item[63:56])
        OP_RE: begin
          @(negedge clk);
          expect_equal("re_ready", {31'd0, re_ready}, 32'd1);
          drive_re(item);
        end

        OP_IDLE: begin
          idle(int'(item[31:0]));
        end

        OP_SET: begin
          idle(4);
          subframe_tag[0] = item[11:8];
          subframe_tag[1] = item[15:12];
          subframe_tag[2] = item[19:16];
          set_freeze = item[3];
          freeze = item[3];
          arm_value = item[2:0];
          arm_load = 1'b1;
          @(negedge clk);
          arm_load = 1'b0;
          idle(4);
        end

        OP_CLEAR: begin
          idle(2);
          error_clear = 1'b1;
          @(negedge clk);
          error_clear = 1'b0;
          idle(2);
        end

        // Clear on the cycle that the error reaches the counter
        OP_RACE: begin
          @(negedge clk);
          drive_re(item);
          @(negedge clk);
          re_valid = 1'b0;
          @(negedge clk);
          error_clear = 1'b1;
          @(negedge clk);
          error_clear = 1'b0;
        end

        OP_CHECK: begin
          idle(5);
          expect_equal("re_errors", {16'd0, re_errors}, {16'd0, item[15:0]});
          expect_equal("complete", {29'd0, complete}, {29'd0, item[18:16]});
          expect_equal("done count", {20'd0, done_count[2], done_count[1], done_count[0]}, {20'd0, item[31:20]});
          $display("tb_capture: check at vector %0d, RE_ERRORS %0d, COMPLETE %b, %0d failures so far",
                   pc - 1, re_errors, complete, failures);
        end

        // Let the writes in flight finish, since reset drops them
        OP_RESET: begin
          idle(3);
          rst_n = 1'b0;
          idle(3);
          @(negedge clk);
          rst_n = 1'b1;
          // Offer an RE in the cycle before re_ready rises
          drive_re(item);
          subframe_tag[0] = 4'd9;
          subframe_tag[1] = 4'd1;
          subframe_tag[2] = 4'd4;
          freeze = 1'b0;
          set_freeze = 1'b0;
          arm_value = 3'b111;
          arm_load = 1'b1;
          @(negedge clk);
          arm_load = 1'b0;
          re_valid = 1'b0;
          idle(2);
        end

        OP_DUMP_BEGIN: begin
          idle(2);
          freeze = 1'b1;
          idle(3);
        end

        OP_WORD: begin
          buffer = item[41:40];
          @(negedge clk);
          re_valid = 1'b0;
          read_enable = 3'b001 << buffer;
          read_address = item[39:32];
          @(negedge clk);
          read_enable = 3'b000;
          @(negedge clk);
          expect_equal($sformatf("buffer %0d word %0d", buffer, item[39:32]), read_data[buffer], item[31:0]);
          words_read++;
        end

        OP_DUMP_END: begin
          freeze = set_freeze;
          idle(3);
        end

        OP_END: begin
          idle(4);
          $display("tb_capture: %0d vectors, %0d buffer words read, %0d checks, %0d failures",
                   pc, words_read, checks, failures);
          if (failures != 0) begin
            $fatal(1, "tb_capture: FAILED");
          end
          $display("tb_capture: PASSED");
          $finish;
        end

        default: begin
          $fatal(1, "tb_capture: bad vector %h at %0d", item, pc - 1);
        end
      endcase
    end
  end

endmodule
