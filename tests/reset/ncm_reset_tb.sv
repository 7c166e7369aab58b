// Reset from unknown state
module ncm_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 3.255;
  localparam int RESET_AXI_CYCLES = 4;
  localparam int CHECK_CLK_CYCLES = 64;
  localparam int READY_CLK_CYCLES = 4;
  localparam int OUTPUTS = 9;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic        re_ready;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [1:0]  s_axi_rresp;
  logic        irq_done;

  ncm dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (),
    .re_valid     (1'b0),
    .re_ready     (re_ready),
    .re_i         (16'd0),
    .re_q         (16'd0),
    .re_subframe  (4'd0),
    .re_subcarrier(4'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (12'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (12'd0),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (),
    .s_axi_rresp  (s_axi_rresp),
    .irq_done     (irq_done)
  );

  // Clocks, axi_clk rising with every second clk edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    fork
      forever begin
        #(HALF_PERIOD) clk = ~clk;
      end
      begin
        #(HALF_PERIOD);
        forever begin
          axi_clk = ~axi_clk;
          #(2.0 * HALF_PERIOD);
        end
      end
    join_none
  end

  string names [OUTPUTS] = '{"re_ready", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                             "s_axi_rvalid", "irq_done", "s_axi_bresp", "s_axi_rresp"};
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    last_unknown [OUTPUTS];
  int    errors;

  // Sample the control outputs, the responses only while valid
  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] result;
    result[0] = $isunknown(re_ready);
    result[1] = $isunknown(s_axi_awready);
    result[2] = $isunknown(s_axi_wready);
    result[3] = $isunknown(s_axi_bvalid);
    result[4] = $isunknown(s_axi_arready);
    result[5] = $isunknown(s_axi_rvalid);
    result[6] = $isunknown(irq_done);
    result[7] = s_axi_bvalid !== 1'b0 && $isunknown(s_axi_bresp);
    result[8] = s_axi_rvalid !== 1'b0 && $isunknown(s_axi_rresp);
    return result;
  endfunction

  initial begin
    errors = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      last_unknown[index] = -1;
    end

    // Hold both resets from the start
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    $display("reset: both resets low for %0d axi_clk cycles, every register unknown", RESET_AXI_CYCLES);
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    #1;

    // Note what is still unknown at the release
    begin
      logic [OUTPUTS-1:0] during;
      during = unknown_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (during[index]) begin
          $display("reset: %s still unknown at the release", names[index]);
        end
      end
    end

    // Release and watch the outputs with the inputs idle
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset: released, checking %0d clk cycles", CHECK_CLK_CYCLES);
    for (int cycle = 1; cycle <= CHECK_CLK_CYCLES; cycle++) begin
      logic [OUTPUTS-1:0] now;
      @(negedge clk);
      now = unknown_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (now[index]) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = cycle;
            $display("reset: %s unknown %0d clk cycles after the release", names[index], cycle);
          end
          unknown[index]++;
          last_unknown[index] = cycle;
        end
      end

      // Idle bus: no response, and the RE link open after four cycles
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        $display("reset: a response is valid %0d clk cycles after the release, with no request", cycle);
        errors++;
      end
      if (cycle > READY_CLK_CYCLES && re_ready !== 1'b1) begin
        $display("reset: re_ready is %b %0d clk cycles after the release", re_ready, cycle);
        errors++;
      end
      if (cycle % 16 == 0) begin
        $display("reset: %0d clk cycles after the release", cycle);
      end
    end

    // Verdict
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("reset: %s unknown in %0d cycles, from cycle %0d to %0d", names[index], unknown[index],
                 first_unknown[index], last_unknown[index]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("reset: PASSED, %0d control outputs known for %0d clk cycles after the release", OUTPUTS,
               CHECK_CLK_CYCLES);
      $finish;
    end
    $fatal(1, "reset: FAILED, %0d errors", errors);
  end

endmodule
