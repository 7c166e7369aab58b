// AXI port and RE link around resets
module ncm_axi_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 3.255;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  OFFSETS = 16;
  localparam int  CORE_RESET_CYCLES = 10;
  localparam int  SETTLE_CYCLES = 60;
  localparam int  WAIT_CYCLES = 400;
  localparam real WATCHDOG_NS = 2.0e6;

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h00C;
  localparam logic [11:0] ARM_ADDRESS = 12'h014;
  localparam logic [31:0] THRESHOLD_RESET = 32'd384;
  localparam logic [31:0] ARM_RESET = 32'd7;

  // Clocks: axi_clk rises on every second clk edge, and shift_phase holds it
  // low for one more clk cycle
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  bit   shift_phase;

  initial begin
    forever begin
      #(HALF_PERIOD) clk = ~clk;
    end
  end

  initial begin
    #(HALF_PERIOD);
    forever begin
      axi_clk = 1'b1;
      #(2.0 * HALF_PERIOD);
      axi_clk = 1'b0;
      #(2.0 * HALF_PERIOD);
      if (shift_phase) begin
        #(2.0 * HALF_PERIOD);
        shift_phase = 1'b0;
      end
    end
  end

  // Number of the clk edge at the current time, the first rising edge being 0
  function automatic longint clk_edge();
    return longint'(($realtime - HALF_PERIOD) / (2.0 * HALF_PERIOD) + 0.25);
  endfunction

  // Design under test
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        re_valid = 1'b0;
  logic        re_ready;
  logic [15:0] re_i = '0;
  logic [15:0] re_q = '0;
  logic [3:0]  re_subframe = '0;
  logic [3:0]  re_subcarrier = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b1;
  logic [31:0] rdata;
  logic [1:0]  rresp;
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
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_i         (re_i),
    .re_q         (re_q),
    .re_subframe  (re_subframe),
    .re_subcarrier(re_subcarrier),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr (awaddr),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_bresp  (bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr (araddr),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .irq_done     (irq_done)
  );

  int errors;

  task automatic report_error(input string message);
    errors++;
    $error("axi-reset: clk edge %0d: %s", clk_edge(), message);
  endtask

  // Handshakes on each axi_clk edge
  // Every check reads the inputs and outputs as sampled on the edge, and
  // judges them at the next falling clk edge, once the core reset of the
  // edge has settled.
  bit     address_write;
  bit     address_read;
  bit     response_write;
  bit     response_read;
  logic   axi_core_before;
  logic   axi_reset_before;
  logic   toggle_before;
  logic   [1:0] response_code;
  logic   [31:0] response_data;
  bit     axi_pending;
  longint axi_edge;

  int     outstanding;
  int     address_handshakes;
  int     responses;
  int     slverr_responses;
  int     resets_entered;
  bit     reset_since_address;
  longint address_edge;
  event   address_taken;
  event   response_taken;

  always @(posedge axi_clk) begin
    address_write = awvalid && awready === 1'b1 && wvalid && wready === 1'b1;
    address_read = arvalid && arready === 1'b1;
    response_write = bvalid === 1'b1 && bready;
    response_read = rvalid === 1'b1 && rready;
    response_code = response_write ? bresp : rresp;
    response_data = rdata;
    axi_core_before = dut.core_reset_n;
    axi_reset_before = dut.axi_reset_n;
    toggle_before = dut.u_axil.request_toggle;
    axi_edge = clk_edge();
    axi_pending = 1'b1;
    if ((awvalid && awready === 1'b1) != (wvalid && wready === 1'b1)) begin
      report_error("write address and write data taken on different edges");
    end
  end

  // Core reset and RE link on each clk edge
  logic   clk_core_before;
  bit     re_taken;
  longint reset_entry_edge;
  longint reset_exit_edge;

  always @(posedge clk) begin
    clk_core_before = dut.core_reset_n;
    re_taken = re_valid && re_ready === 1'b1;
  end

  always @(negedge clk) begin
    logic core_after;
    core_after = dut.core_reset_n;
    if (rst_n === 1'b0) begin
      reset_since_address = 1'b1;
    end

    // the core enters reset on the edge where its reset falls
    if (clk_core_before === 1'b1 && core_after === 1'b0) begin
      resets_entered++;
      reset_entry_edge = clk_edge();
    end
    if (clk_core_before === 1'b0 && core_after === 1'b1) begin
      reset_exit_edge = clk_edge();
    end
    if (re_taken && !(clk_core_before === 1'b1 && core_after === 1'b1)) begin
      report_error("RE taken while the core is in reset");
    end

    if (axi_pending) begin
      axi_pending = 1'b0;
      if ((address_write || address_read || response_write || response_read)
          && !(axi_core_before === 1'b1 && core_after === 1'b1)) begin
        report_error($sformatf("AXI handshake while the core is in reset:%s%s%s%s",
                               address_write ? " AW and W" : "", address_read ? " AR" : "",
                               response_write ? " B" : "", response_read ? " R" : ""));
      end

      // A request reaches the core only on the edge of its handshake
      if (dut.u_axil.request_toggle !== toggle_before && axi_reset_before === 1'b1 && dut.axi_reset_n === 1'b1
          && axi_core_before === 1'b1 && !address_write && !address_read) begin
        report_error("request passed to the core without a handshake at the port");
      end

      // one transfer at a time, each answered once
      if (address_write || address_read) begin
        outstanding++;
        address_handshakes++;
        reset_since_address = rst_n === 1'b0;
        address_edge = axi_edge;
        -> address_taken;
      end
      if (response_write || response_read) begin
        outstanding--;
        responses++;
        if (response_code === SLVERR) begin
          slverr_responses++;
          if (!reset_since_address) begin
            report_error("SLVERR with rst_n high from the address handshake on");
          end
          if (response_read && response_data !== 32'h0) begin
            report_error($sformatf("SLVERR read data 0x%08h", response_data));
          end
        end else if (response_code !== OKAY) begin
          report_error($sformatf("response code %b", response_code));
        end
        -> response_taken;
      end
      if (outstanding < 0 || outstanding > 1) begin
        report_error($sformatf("%0d transfers outstanding", outstanding));
      end
    end
  end

  // Single transfers
  task automatic axi_step(input int cycles = 1);
    repeat (cycles) @(posedge axi_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int latency);
    longint handshake;
    arvalid = 1'b1;
    araddr = address;
    do begin
      @(posedge axi_clk);
    end while (arready !== 1'b1);
    handshake = clk_edge();
    #(DRIVE_DELAY);
    arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
    end while (rvalid !== 1'b1);
    data = rdata;
    response = rresp;
    latency = int'(clk_edge() - handshake);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output int latency);
    longint handshake;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    do begin
      @(posedge axi_clk);
    end while (awready !== 1'b1);
    handshake = clk_edge();
    #(DRIVE_DELAY);
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      @(posedge axi_clk);
    end while (bvalid !== 1'b1);
    response = bresp;
    latency = int'(clk_edge() - handshake);
    #(DRIVE_DELAY);
  endtask

  task automatic check_register(input string label, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    axi_read(address, data, response, latency);
    if (response !== OKAY || data !== expected) begin
      report_error($sformatf("%s: read 0x%08h with response %b, expected 0x%08h", label, data, response, expected));
    end
  endtask

  task automatic reset_both();
    axi_step();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_step(6);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_step(6);
  endtask

  // Register response latencies, in clk cycles from the address handshake
  // to the edge that takes the response
  task automatic measure_latency();
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    axi_read(THRESHOLD_ADDRESS, data, response, latency);
    $display("axi-reset: register read answered %0d clk cycles after its address handshake", latency);
    axi_write(CTRL_ADDRESS, 32'h0, response, latency);
    $display("axi-reset: register write answered %0d clk cycles after its address handshake", latency);
  endtask

  // AXI reset between the slave's ready and the handshake
  // The master presents a transfer, the slave raises its ready, and the AXI
  // reset falls before the next edge: the master then drops its valids and
  // shows another address and data, and no register may change.
  task automatic axi_reset_before_handshake(input bit is_write, input int low_cycles);
    int requests;
    logic [1:0] response;
    int latency;

    // start from the reset values
    axi_write(ARM_ADDRESS, ARM_RESET, response, latency);
    axi_write(THRESHOLD_ADDRESS, THRESHOLD_RESET, response, latency);
    requests = address_handshakes;
    axi_step();
    if (is_write) begin
      awaddr = THRESHOLD_ADDRESS;
      wdata = 32'h0000_0100;
      wstrb = 4'hF;
      awvalid = 1'b1;
      wvalid = 1'b1;
    end else begin
      araddr = ARM_ADDRESS;
      arvalid = 1'b1;
    end

    // wait for the edge that raises the ready
    do begin
      @(posedge axi_clk);
      #(DRIVE_DELAY);
    end while ((is_write ? awready : arready) !== 1'b1);

    axi_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    awaddr = ARM_ADDRESS;
    wdata = 32'h0;
    araddr = THRESHOLD_ADDRESS;
    axi_step(low_cycles);
    axi_rst_n = 1'b1;
    axi_step(6);

    if (address_handshakes != requests) begin
      report_error("a handshake took place although the master dropped its valids");
    end
    check_register($sformatf("ARM after an AXI reset of %0d cycles", low_cycles), ARM_ADDRESS, ARM_RESET);
    check_register($sformatf("THRESHOLD after an AXI reset of %0d cycles", low_cycles), THRESHOLD_ADDRESS,
                   THRESHOLD_RESET);
    $display("axi-reset: %s, AXI reset for %0d axi_clk cycles after the ready rose: %0d errors so far",
             is_write ? "write" : "read", low_cycles, errors);
  endtask

  // A master that breaks the protocol withdraws ARVALID after the ready rose
  // and presents a write instead. No request may reach the core from the read
  // channel's ACCEPT cycle, and the write must then complete on its own.
  task automatic read_withdrawn_for_write();
    logic [1:0] response;
    int latency;
    int requests;

    axi_write(THRESHOLD_ADDRESS, THRESHOLD_RESET, response, latency);
    requests = address_handshakes;
    araddr = ARM_ADDRESS;
    arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      #(DRIVE_DELAY);
    end while (arready !== 1'b1);
    arvalid = 1'b0;
    axi_write(THRESHOLD_ADDRESS, 32'h0000_0100, response, latency);
    axi_step(4);
    if (address_handshakes != requests + 1) begin
      report_error($sformatf("%0d handshakes for one write after a withdrawn read",
                             address_handshakes - requests));
    end
    check_register("THRESHOLD after a withdrawn read and a write", THRESHOLD_ADDRESS, 32'h0000_0100);
    axi_write(THRESHOLD_ADDRESS, THRESHOLD_RESET, response, latency);
    $display("axi-reset: read withdrawn after its ready rose, then a write: %0d errors so far", errors);
  endtask

  task automatic test_handshake();
    $display("axi-reset: AXI reset between the slave's ready and the handshake");
    read_withdrawn_for_write();
    for (int phase = 0; phase < 2; phase++) begin
      for (int low_cycles = 4; low_cycles <= 6; low_cycles++) begin
        axi_reset_before_handshake(1'b1, low_cycles);
        axi_reset_before_handshake(1'b0, low_cycles);
      end
      shift_phase = 1'b1;
      axi_step(4);
      $display("axi-reset: axi_clk phase shifted by one clk cycle");
    end
  endtask

  // Back-to-back master: the valids stay high, and each handshake is followed
  // by the next transfer, its address and data set after the edge
  bit streaming;
  bit stream_writes;
  int stream_count;
  int shift_phase_count;

  always @(posedge axi_clk) begin
    if (streaming) begin
      bit taken;
      taken = stream_writes ? (awvalid && awready === 1'b1) : (arvalid && arready === 1'b1);
      #(DRIVE_DELAY);
      if (taken || !(awvalid || arvalid)) begin
        stream_count++;
        if (stream_writes) begin
          awaddr = stream_count[0] ? THRESHOLD_ADDRESS : CTRL_ADDRESS;
          wdata = stream_count[0] ? 32'(stream_count) & 32'hFFFF : 32'h0;
          wstrb = 4'hF;
          awvalid = 1'b1;
          wvalid = 1'b1;
        end else begin
          araddr = stream_count[0] ? THRESHOLD_ADDRESS : CTRL_ADDRESS;
          arvalid = 1'b1;
        end
      end
    end
  end

  task automatic stop_stream();
    streaming = 1'b0;
    do begin
      bit write_taken;
      bit read_taken;
      @(posedge axi_clk);
      write_taken = awvalid && awready === 1'b1;
      read_taken = arvalid && arready === 1'b1;
      #(DRIVE_DELAY);
      if (write_taken) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (read_taken) begin
        arvalid = 1'b0;
      end
    end while (awvalid || arvalid || outstanding != 0);
    axi_step(2);
  endtask

  // Core reset at each clk offset from an address handshake
  task automatic core_reset_at(input int offset, input int low_cycles);
    int     responses_before;
    longint entry;
    longint exit_edge;
    longint last_before;
    responses_before = responses;
    @(address_taken);
    last_before = address_edge;
    @(posedge clk);
    repeat (offset) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // transfers must flow again after the release
    fork
      begin
        repeat (3) @(response_taken);
      end
      begin
        repeat (WAIT_CYCLES) @(posedge clk);
        report_error($sformatf("no transfer completed within %0d clk cycles of the release", WAIT_CYCLES));
      end
    join_any
    disable fork;
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("axi-reset: %s, axi_clk phase %0d, rst_n low %0d clk cycles from %0d after a handshake: core in reset from clk edge %0d to %0d, %0d responses, %0d errors so far",
             stream_writes ? "writes" : "reads", shift_phase_count % 2, low_cycles, offset, reset_entry_edge,
             reset_exit_edge, responses - responses_before, errors);
  endtask

  task automatic test_sweep();
    int resets;
    int slverr;
    $display("axi-reset: core reset at every clk offset, both axi_clk phases, the RE link and the bus busy");
    re_valid = 1'b1;
    resets = resets_entered;
    slverr = slverr_responses;
    for (int writes = 0; writes < 2; writes++) begin
      for (int phase = 0; phase < 2; phase++) begin
        stream_writes = 1'(writes);
        streaming = 1'b1;
        for (int offset = 0; offset < OFFSETS; offset++) begin
          core_reset_at(offset, CORE_RESET_CYCLES + phase);
        end
        stop_stream();
        shift_phase = 1'b1;
        shift_phase_count++;
        axi_step(4);
      end
    end
    re_valid = 1'b0;
    $display("axi-reset: %0d core resets, %0d transfers answered SLVERR", resets_entered - resets,
             slverr_responses - slverr);
    if (resets_entered - resets != 4 * OFFSETS) begin
      report_error($sformatf("%0d core resets seen, expected %0d", resets_entered - resets, 4 * OFFSETS));
    end
  endtask

  // Run
  initial begin
    string test;
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    reset_both();
    measure_latency();
    if (test == "handshake" || test == "all") begin
      test_handshake();
    end
    if (test == "sweep" || test == "all") begin
      test_sweep();
    end
    if (test != "handshake" && test != "sweep" && test != "all") begin
      report_error($sformatf("no test named %s", test));
    end
    if (errors == 0) begin
      $display("axi-reset: PASSED, test %s", test);
      $finish;
    end
    $fatal(1, "axi-reset: FAILED, test %s, %0d errors", test, errors);
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "axi-reset: FAILED, watchdog after %0.0f ns", WATCHDOG_NS);
  end

endmodule
