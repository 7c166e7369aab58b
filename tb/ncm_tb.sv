// Top-level testbench
module ncm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] CTRL_ADDRESS            = 12'h000;
  localparam logic [11:0] COMMAND_ADDRESS         = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS          = 12'h008;
  localparam logic [11:0] THRESHOLD_ADDRESS       = 12'h00C;
  localparam logic [11:0] SUBFRAME_TAGS_ADDRESS   = 12'h010;
  localparam logic [11:0] ARM_ADDRESS             = 12'h014;
  localparam logic [11:0] CAND_COUNT_ADDRESS      = 12'h018;
  localparam logic [11:0] RE_ERRORS_ADDRESS       = 12'h01C;
  localparam logic [11:0] RSSI_ADDRESS            = 12'h020;
  localparam logic [11:0] OCCASION_CYCLES_ADDRESS = 12'h024;
  localparam logic [11:0] INFO_ADDRESS            = 12'h028;
  localparam logic [11:0] TABLE_ADDRESS           = 12'h100;

  // Reset values
  localparam logic [31:0] THRESHOLD_RESET     = 32'd384;
  localparam logic [31:0] SUBFRAME_TAGS_RESET = 32'h0004_0109;
  localparam logic [31:0] ARM_RESET           = 32'h7;

  // Status fields
  localparam logic [31:0] STATUS_BUSY  = 32'h1;
  localparam logic [31:0] STATUS_DONE  = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TABLE_ENTRIES  = 32;
  localparam int SUBFRAME_RES   = 168;
  localparam int STREAM_LIMIT   = 16384;
  localparam int AXI_TIMEOUT    = 2000;
  localparam int IDENTITIES     = 504;
  localparam int CYCLES_PER_ROUND = 450;
  localparam int ERROR_COUNT_LIMIT = 65535;

  // OCCASION_CYCLES may fall short of the bench's count from the START handshake to irq_done by the
  // crossings: the START write into the core, and DONE back to the AXI side and its irq_done register
  localparam int CROSSING_CYCLES = 16;

  // Run settings
  string       test_name;
  string       case_name;
  string       extra_case_name;
  int unsigned seed;
  real         period_ns;
  real         half_period;
  real         drive_delay;
  bit          stall_mode;
  bit          checks_enabled;
  int          error_count;
  int          lanes;

  // Clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  bit   axi_phase_shift;
  longint clk_cycles;

  // RE link
  logic        re_valid;
  logic        re_ready;
  logic [15:0] re_i;
  logic [15:0] re_q;
  logic [3:0]  re_subframe;
  logic [3:0]  re_subcarrier;

  // AXI4-Lite, master side before the master's own reset
  logic        master_awvalid;
  logic [11:0] master_awaddr;
  logic        master_wvalid;
  logic [31:0] master_wdata;
  logic [3:0]  master_wstrb;
  logic        master_bready;
  logic        master_arvalid;
  logic [11:0] master_araddr;
  logic        master_rready;

  // AXI4-Lite ports
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq_done;

  logic [15:0] scan_out;

  // Case data
  logic [39:0] stream_words [0:STREAM_LIMIT-1];
  logic [31:0] setup_words [0:9];
  logic [31:0] table_words [0:3*TABLE_ENTRIES-1];

  // Monitor results
  longint write_handshake_cycle;
  longint read_handshake_cycle;
  longint irq_rise_cycle;
  int     irq_rises;
  bit     write_pending;
  bit     read_pending;
  int     axi_transfers_taken;
  longint core_release_cycle;
  longint axi_release_cycle;
  longint previous_edge_cycle;

  // Master drops its requests while in reset
  assign s_axi_awvalid = master_awvalid & axi_rst_n;
  assign s_axi_awaddr  = master_awaddr;
  assign s_axi_wvalid  = master_wvalid & axi_rst_n;
  assign s_axi_wdata   = master_wdata;
  assign s_axi_wstrb   = master_wstrb;
  assign s_axi_bready  = master_bready & axi_rst_n;
  assign s_axi_arvalid = master_arvalid & axi_rst_n;
  assign s_axi_araddr  = master_araddr;
  assign s_axi_rready  = master_rready & axi_rst_n;

  ncm dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_i           (re_i),
    .re_q           (re_q),
    .re_subframe    (re_subframe),
    .re_subcarrier  (re_subcarrier),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq_done       (irq_done)
  );

  // ---------------------------------------------------------------------
  // Reporting

  task automatic note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic report_error(input string message);
    error_count++;
    $error("[%9.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      report_error($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, expected));
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      note($sformatf("test %s finished without mismatches", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("test %s finished with %0d mismatches", test_name, error_count));
      $display("BENCH FAIL");
    end
    $finish;

    // Hold the caller so that nothing prints after the verdict
    forever begin
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------
  // Clocks and cycle count

  // Toggle both clocks from one time base so their rising edges share a time step
  task automatic start_clocks();
    clk = 1'b0;
    axi_clk = 1'b0;
    fork
      forever begin
        #(half_period);
        clk = ~clk;
      end
      begin
        #(half_period);
        forever begin
          axi_clk = ~axi_clk;
          #(2.0 * half_period);

          // Stretch one low phase by a clk period to swap the divider phase
          if (!axi_clk && axi_phase_shift) begin
            #(2.0 * half_period);
            axi_phase_shift = 1'b0;
          end
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  task automatic clk_step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic axi_step(input int cycles = 1);
    repeat (cycles) @(posedge axi_clk);
    #(drive_delay);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic reset_both();
    axi_step();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_step(6);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_step(6);
    checks_enabled = 1'b1;
  endtask

  // Pulse the core reset and release it after a clk edge where axi_clk rose (phase 1) or not (phase 0)
  task automatic pulse_core_reset(input bit release_phase, input bit shift_axi_phase = 1'b0);
    clk_step();
    rst_n = 1'b0;
    note("core reset asserted");
    if (shift_axi_phase) begin
      axi_phase_shift = 1'b1;
    end
    axi_step(6);
    wait (!axi_phase_shift);

    // Read axi_clk after the edge, when both clocks have settled
    clk_step();
    while (axi_clk !== release_phase) begin
      clk_step();
    end
    rst_n = 1'b1;
    core_release_cycle = clk_cycles;
    note($sformatf("core reset released with axi_clk %s", release_phase ? "high" : "low"));
  endtask

  task automatic pulse_axi_reset(input int low_cycles = 5);
    axi_step();
    axi_rst_n = 1'b0;
    note("AXI reset asserted");
    axi_step(low_cycles);
    axi_rst_n = 1'b1;
    axi_release_cycle = clk_cycles;
    note("AXI reset released");
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  task automatic idle_write_channels();
    master_awvalid = 1'b0;
    master_wvalid = 1'b0;
    master_bready = 1'b0;
    master_awaddr = 12'($urandom);
    master_wdata = $urandom;
    master_wstrb = 4'($urandom);
  endtask

  task automatic idle_read_channels();
    master_arvalid = 1'b0;
    master_rready = 1'b0;
    master_araddr = 12'($urandom);
  endtask

  function automatic int stall_cycles(input int most);
    if (!stall_mode) begin
      return 0;
    end
    if ($urandom_range(3, 0) == 0) begin
      return 0;
    end
    return int'($urandom_range(most, 0));
  endfunction

  // Write one register; dropped is set when the master's own reset ends the transfer
  task automatic drive_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    int  address_delay;
    int  data_delay;
    int  response_delay;
    int  waited;
    bit  address_done;
    bit  data_done;
    bit  address_taken;
    bit  data_taken;
    bit  response_taken;

    response = 2'bxx;
    dropped = 1'b0;
    address_delay = stall_cycles(4);
    data_delay = stall_cycles(4);
    response_delay = stall_cycles(5);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // Present address and data
    while (!(address_done && data_done)) begin
      if (!address_done && address_delay == 0) begin
        master_awvalid = 1'b1;
        master_awaddr = address;
      end
      if (!data_done && data_delay == 0) begin
        master_wvalid = 1'b1;
        master_wdata = data;
        master_wstrb = strobe;
      end
      address_taken = master_awvalid && s_axi_awready === 1'b1;
      data_taken = master_wvalid && s_axi_wready === 1'b1;
      axi_step();
      if (!axi_rst_n) begin
        idle_write_channels();
        dropped = 1'b1;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        master_awvalid = 1'b0;
        master_awaddr = 12'($urandom);
      end
      if (data_taken) begin
        data_done = 1'b1;
        master_wvalid = 1'b0;
        master_wdata = $urandom;
      end
      if (address_delay > 0) begin
        address_delay--;
      end
      if (data_delay > 0) begin
        data_delay--;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report_error($sformatf("write to 0x%03h not taken within %0d cycles", address, AXI_TIMEOUT));
        finish_run();
      end
    end

    // Take the response
    waited = 0;
    response_taken = 1'b0;
    while (!response_taken) begin
      if (response_delay == 0) begin
        master_bready = 1'b1;
      end else begin
        response_delay--;
      end
      response_taken = master_bready && s_axi_bvalid === 1'b1;
      if (response_taken) begin
        response = s_axi_bresp;
      end
      axi_step();
      if (!axi_rst_n) begin
        idle_write_channels();
        dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report_error($sformatf("no write response for 0x%03h within %0d cycles", address, AXI_TIMEOUT));
        finish_run();
      end
    end
    master_bready = 1'b0;
  endtask

  // Read one register; dropped is set when the master's own reset ends the transfer
  task automatic drive_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    int  address_delay;
    int  response_delay;
    int  waited;
    bit  address_taken;
    bit  response_taken;

    data = 32'hxxxx_xxxx;
    response = 2'bxx;
    dropped = 1'b0;
    address_delay = stall_cycles(4);
    response_delay = stall_cycles(5);
    waited = 0;

    // Present the address
    address_taken = 1'b0;
    while (!address_taken) begin
      if (address_delay == 0) begin
        master_arvalid = 1'b1;
        master_araddr = address;
      end else begin
        address_delay--;
      end
      address_taken = master_arvalid && s_axi_arready === 1'b1;
      axi_step();
      if (!axi_rst_n) begin
        idle_read_channels();
        dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report_error($sformatf("read of 0x%03h not taken within %0d cycles", address, AXI_TIMEOUT));
        finish_run();
      end
    end
    master_arvalid = 1'b0;
    master_araddr = 12'($urandom);

    // Take the data
    waited = 0;
    response_taken = 1'b0;
    while (!response_taken) begin
      if (response_delay == 0) begin
        master_rready = 1'b1;
      end else begin
        response_delay--;
      end
      response_taken = master_rready && s_axi_rvalid === 1'b1;
      if (response_taken) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      axi_step();
      if (!axi_rst_n) begin
        idle_read_channels();
        dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report_error($sformatf("no read data for 0x%03h within %0d cycles", address, AXI_TIMEOUT));
        finish_run();
      end
    end
    master_rready = 1'b0;
  endtask

  // Run every transfer and its checks from one process per direction. Inlining the bus tasks at each call
  // made the simulator build several times slower.
  logic [11:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strobe;
  bit          write_request_checked;
  logic [1:0]  write_request_expected;
  logic [1:0]  write_result_response;
  bit          write_result_dropped;
  int          write_requests;
  int          write_answers;
  logic [11:0] read_request_address;
  bit          read_request_checked;
  logic [1:0]  read_request_expected;
  bit          read_request_compared;
  logic [31:0] read_request_value;
  string       read_request_label;
  logic [31:0] read_result_data;
  logic [1:0]  read_result_response;
  bit          read_result_dropped;
  int          read_requests;
  int          read_answers;

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      2'b01:   return "EXOKAY";
      2'b11:   return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  initial begin
    write_requests = 0;
    write_answers = 0;
    forever begin
      wait (write_requests != write_answers);
      drive_write(write_request_address, write_request_data, write_request_strobe, write_result_response,
                  write_result_dropped);
      if (write_request_checked && write_result_response !== write_request_expected) begin
        report_error($sformatf("write of 0x%08h to 0x%03h (strobe %b): %s, expected %s", write_request_data,
                               write_request_address, write_request_strobe, response_name(write_result_response),
                               response_name(write_request_expected)));
      end
      write_answers++;
    end
  end

  initial begin
    read_requests = 0;
    read_answers = 0;
    forever begin
      wait (read_requests != read_answers);
      drive_read(read_request_address, read_result_data, read_result_response, read_result_dropped);
      if (read_request_checked && read_result_response !== read_request_expected) begin
        report_error($sformatf("read of 0x%03h: %s, expected %s", read_request_address,
                               response_name(read_result_response), response_name(read_request_expected)));
      end else if (read_request_compared) begin
        expect_value(read_request_label, read_result_data, read_request_value);
      end
      read_answers++;
    end
  end

  task automatic request_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input bit checked, input logic [1:0] expected);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_checked = checked;
    write_request_expected = expected;
    write_requests++;
    wait (write_answers == write_requests);
  endtask

  task automatic request_read(input logic [11:0] address, input bit checked, input logic [1:0] expected,
                              input bit compared, input logic [31:0] value, input string label);
    read_request_address = address;
    read_request_checked = checked;
    read_request_expected = expected;
    read_request_compared = compared;
    read_request_value = value;
    read_request_label = label;
    read_requests++;
    wait (read_answers == read_requests);
  endtask

  // Transfers that return their response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    request_write(address, data, strobe, 1'b0, OKAY);
    response = write_result_response;
    dropped = write_result_dropped;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    request_read(address, 1'b0, OKAY, 1'b0, 32'h0, "");
    data = read_result_data;
    response = read_result_response;
    dropped = read_result_dropped;
  endtask

  // Transfers checked against an expected response and value
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY);
    request_write(address, data, strobe, 1'b1, expected);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    request_read(address, 1'b1, expected, 1'b0, 32'h0, "");
    data = read_result_data;
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    request_read(address, 1'b1, OKAY, 1'b1, expected, name);
  endtask

  // ---------------------------------------------------------------------
  // AXI protocol checks

  logic        previous_awvalid;
  logic        previous_awready;
  logic [11:0] previous_awaddr;
  logic        previous_wvalid;
  logic        previous_wready;
  logic [31:0] previous_wdata;
  logic        previous_arvalid;
  logic        previous_arready;
  logic [11:0] previous_araddr;
  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;
  logic        previous_irq_done;
  int          axi_reset_edges;
  int          core_reset_axi_edges;

  always @(posedge axi_clk) begin
    bit address_write;
    bit address_read;

    axi_reset_edges = axi_rst_n ? 0 : axi_reset_edges + 1;
    core_reset_axi_edges = rst_n ? 0 : core_reset_axi_edges + 1;

    // Detect the rise of irq_done one edge late, when it is first sampled high
    if (checks_enabled && irq_done === 1'b1 && previous_irq_done === 1'b0) begin
      irq_rise_cycle = previous_edge_cycle;
      irq_rises++;
    end

    if (!checks_enabled || axi_reset_edges > 0) begin
      write_pending = 1'b0;
      read_pending = 1'b0;

      // Outputs idle once the AXI reset has reached its domain
      if (checks_enabled && axi_reset_edges >= 4) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
            || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || irq_done !== 1'b0) begin
          report_error("AXI outputs not idle during the AXI reset");
        end
      end
    end else begin
      address_write = s_axi_awvalid && s_axi_awready === 1'b1;
      address_read = s_axi_arvalid && s_axi_arready === 1'b1;

      // Known outputs
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq_done})) begin
        report_error("AXI ready, valid or irq_done output unknown");
      end

      // Ready rules of the slave
      if (s_axi_awready !== s_axi_wready) begin
        report_error("s_axi_awready and s_axi_wready differ");
      end
      if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) begin
        report_error("s_axi_awready raised without both write valids");
      end
      if (s_axi_arready === 1'b1 && !s_axi_arvalid) begin
        report_error("s_axi_arready raised without s_axi_arvalid");
      end
      if (s_axi_awready === 1'b1 && previous_awready === 1'b1) begin
        report_error("s_axi_awready high for more than one cycle");
      end
      if (s_axi_arready === 1'b1 && previous_arready === 1'b1) begin
        report_error("s_axi_arready high for more than one cycle");
      end

      // One transfer at a time
      if ((address_write || address_read) && (write_pending || read_pending)) begin
        report_error("address taken while a response is outstanding");
      end
      if (address_write && address_read) begin
        report_error("write and read addresses taken on the same edge");
      end
      if ((address_write || address_read) && core_reset_axi_edges >= 5) begin
        report_error("transfer taken while the core is in reset");
      end

      // Responses only for accepted requests
      if (s_axi_bvalid === 1'b1 && !write_pending) begin
        report_error("s_axi_bvalid without an accepted write");
      end
      if (s_axi_rvalid === 1'b1 && !read_pending) begin
        report_error("s_axi_rvalid without an accepted read");
      end

      // Valid held until ready, payload stable
      if (previous_awvalid && !previous_awready && (!s_axi_awvalid || s_axi_awaddr !== previous_awaddr)) begin
        report_error("master dropped or changed the write address before s_axi_awready");
      end
      if (previous_wvalid && !previous_wready && (!s_axi_wvalid || s_axi_wdata !== previous_wdata)) begin
        report_error("master dropped or changed the write data before s_axi_wready");
      end
      if (previous_arvalid && !previous_arready && (!s_axi_arvalid || s_axi_araddr !== previous_araddr)) begin
        report_error("master dropped or changed the read address before s_axi_arready");
      end
      if (previous_bvalid === 1'b1 && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
        report_error("s_axi_bvalid dropped or s_axi_bresp changed before s_axi_bready");
      end
      if (previous_rvalid === 1'b1 && !previous_rready
          && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata)) begin
        report_error("s_axi_rvalid dropped or read response changed before s_axi_rready");
      end

      // Response codes
      if (s_axi_bvalid === 1'b1 && s_axi_bready && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR) begin
        report_error($sformatf("write response code %b", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR) begin
          report_error($sformatf("read response code %b", s_axi_rresp));
        end
        if (s_axi_rresp === SLVERR && s_axi_rdata !== 32'h0) begin
          report_error($sformatf("SLVERR read data 0x%08h, expected 0", s_axi_rdata));
        end
      end

      // No done interrupt while the core is in reset
      if (core_reset_axi_edges >= 5 && irq_done !== 1'b0) begin
        report_error("irq_done high while the core is in reset");
      end

      // Track outstanding transfers
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_pending = 1'b0;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_pending = 1'b0;
      end
      if (address_write) begin
        write_pending = 1'b1;
        write_handshake_cycle = clk_cycles;
        axi_transfers_taken++;
      end
      if (address_read) begin
        read_pending = 1'b1;
        read_handshake_cycle = clk_cycles;
        axi_transfers_taken++;
      end
    end

    previous_awvalid = s_axi_awvalid;
    previous_awready = s_axi_awready;
    previous_awaddr = s_axi_awaddr;
    previous_wvalid = s_axi_wvalid;
    previous_wready = s_axi_wready;
    previous_wdata = s_axi_wdata;
    previous_arvalid = s_axi_arvalid;
    previous_arready = s_axi_arready;
    previous_araddr = s_axi_araddr;
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
    previous_irq_done = irq_done;
    previous_edge_cycle = clk_cycles;
  end

  // ---------------------------------------------------------------------
  // RE link checks

  int core_reset_edges;
  int core_awake_edges;

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    core_awake_edges = rst_n ? core_awake_edges + 1 : 0;
    if (core_reset_edges >= 3 && re_ready !== 1'b0) begin
      report_error("re_ready high during the core reset");
    end
    if (checks_enabled && core_awake_edges >= 5 && re_ready !== 1'b1) begin
      report_error("re_ready low out of reset");
    end
  end

  // ---------------------------------------------------------------------
  // RE stream

  task automatic idle_link();
    re_valid = 1'b0;
    re_i = 16'($urandom);
    re_q = 16'($urandom);
    re_subframe = 4'($urandom);
    re_subcarrier = 4'($urandom);
  endtask

  // Send one RE and return after the edge that takes it
  task automatic send_re(input logic [3:0] tag, input logic [3:0] subcarrier, input logic [15:0] in_phase,
                         input logic [15:0] quadrature, input bit stop_on_reset = 1'b0);
    bit taken;
    int waited;
    re_valid = 1'b1;
    re_subframe = tag;
    re_subcarrier = subcarrier;
    re_i = in_phase;
    re_q = quadrature;
    waited = 0;
    taken = 1'b0;
    while (!taken) begin
      if (stop_on_reset && rst_n === 1'b0) begin
        idle_link();
        return;
      end
      taken = re_ready === 1'b1;
      clk_step();
      waited++;
      if (waited > 100000) begin
        report_error("RE not taken within 100000 cycles");
        finish_run();
      end
    end
  endtask

  // Insert a random gap before an RE in stall mode
  task automatic link_gap();
    int gap;
    gap = stall_cycles(6);
    if (gap > 0) begin
      idle_link();
      clk_step(gap);
    end
  endtask

  task automatic send_stream(input int count);
    clk_step();
    for (int n = 0; n < count; n++) begin
      link_gap();
      send_re(stream_words[n][39:36], stream_words[n][35:32], stream_words[n][15:0], stream_words[n][31:16]);
      if (n % 1680 == 1679) begin
        note($sformatf("sent %0d of %0d REs", n + 1, count));
      end
    end
    idle_link();
  endtask

  // Send bad REs, each starting a subframe (tags 4 and 3 in turn) on a subcarrier tag above 11, so that
  // every one counts. Give an even count, after an RE with tag 3.
  task automatic send_error_res(input int count);
    clk_step();
    for (int n = 0; n < count; n++) begin
      send_re(n % 2 == 0 ? 4'd4 : 4'd3, 4'(12 + n % 4), 16'($urandom), 16'($urandom));
      if (n % 16384 == 16383) begin
        note($sformatf("sent %0d of %0d bad REs", n + 1, count));
      end
    end
    idle_link();
  endtask

  // Send one subframe, or its first length REs, with a fixed value
  task automatic send_subframe(input logic [3:0] tag, input logic [15:0] in_phase, input logic [15:0] quadrature,
                               input int length = SUBFRAME_RES);
    clk_step();
    for (int n = 0; n < length; n++) begin
      link_gap();
      send_re(tag, 4'(n % 12), in_phase, quadrature);
    end
    idle_link();
  endtask

  // ---------------------------------------------------------------------
  // Cases

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (setup_words[n]) setup_words[n] = 32'h0;
    foreach (table_words[n]) table_words[n] = 32'h0;
    if (!file_exists({folder, "stream.hex"}) || !file_exists({folder, "setup.hex"})
        || !file_exists({folder, "table.hex"})) begin
      report_error($sformatf("case files missing in %s", folder));
      finish_run();
    end
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "setup.hex"}, setup_words);
    $readmemh({folder, "table.hex"}, table_words);
    if (setup_words[0] > STREAM_LIMIT || setup_words[0] == 0) begin
      report_error($sformatf("case %s: stream length %0d out of range", name, setup_words[0]));
      finish_run();
    end
    note($sformatf("case %s: %0d REs, tags 0x%05h, threshold %0d, %0d candidates expected", name,
                   setup_words[0], setup_words[1], setup_words[2], setup_words[3]));
  endtask

  task automatic read_lanes();
    logic [31:0] info;
    read_register(INFO_ADDRESS, info);
    lanes = int'(info[3:0]);
    if (lanes == 0) begin
      report_error("INFO.LANES reads 0");
      lanes = 1;
    end
    if (info[15:8] !== 8'd32) begin
      report_error($sformatf("INFO table size %0d, expected 32", info[15:8]));
    end
    note($sformatf("%0d lanes, occasion bound %0d cycles", lanes, occasion_bound()));
  endtask

  function automatic longint occasion_bound();
    return longint'((IDENTITIES + lanes - 1) / lanes) * longint'(CYCLES_PER_ROUND);
  endfunction

  // Print the registers that tell where an occasion stands
  task automatic report_state();
    logic [31:0] status;
    logic [31:0] occasion_cycles;
    logic [31:0] control;
    read_register(STATUS_ADDRESS, status);
    read_register(OCCASION_CYCLES_ADDRESS, occasion_cycles);
    read_register(CTRL_ADDRESS, control);
    note($sformatf("STATUS 0x%08h, OCCASION_CYCLES %0d, CTRL 0x%08h, irq_done %b", status, occasion_cycles,
                   control, irq_done));
  endtask

  // Write START and wait for the rise of irq_done; returns the cycles between them
  task automatic run_occasion(output longint cycles);
    int     rises;
    longint start_cycle;
    longint limit;
    rises = irq_rises;
    write_register(COMMAND_ADDRESS, 32'h1);
    start_cycle = write_handshake_cycle;
    limit = 2 * occasion_bound();
    while (irq_rises == rises && clk_cycles - start_cycle < limit) begin
      axi_step();
    end
    if (irq_rises == rises) begin
      report_error($sformatf("no irq_done within %0d cycles of START", limit));
      report_state();
      finish_run();
    end
    cycles = irq_rise_cycle - start_cycle;
    note($sformatf("occasion done, irq_done %0d cycles after START", cycles));
  endtask

  task automatic compare_table(input string label);
    logic [31:0] data;
    int          mismatches;
    mismatches = error_count;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      for (int j = 0; j < 4; j++) begin
        read_register(TABLE_ADDRESS + 12'(16 * i + 4 * j), data);
        case (j)
          0: expect_value($sformatf("%s CAND_ID[%0d]", label, i), data, table_words[3 * i]);
          1: expect_value($sformatf("%s CAND_PEAK[%0d]", label, i), data, table_words[3 * i + 1]);
          2: expect_value($sformatf("%s CAND_POWER[%0d]", label, i), data, table_words[3 * i + 2]);
          default: expect_value($sformatf("%s reserved word of entry %0d", label, i), data, 32'h0);
        endcase
      end
    end
    note($sformatf("%s: table compared, %0d mismatches", label, error_count - mismatches));
  endtask

  // Bound OCCASION_CYCLES by the cycles from the START handshake to the rise of irq_done
  task automatic check_occasion_cycles(input string label, input longint cycles);
    logic [31:0] occasion_cycles;
    read_register(OCCASION_CYCLES_ADDRESS, occasion_cycles);
    note($sformatf("%s OCCASION_CYCLES %0d, %0d cycles from START to irq_done", label, occasion_cycles, cycles));
    if (longint'(occasion_cycles) > cycles || longint'(occasion_cycles) < cycles - CROSSING_CYCLES) begin
      report_error($sformatf("%s OCCASION_CYCLES %0d, expected %0d to %0d", label, occasion_cycles,
                             cycles - CROSSING_CYCLES, cycles));
    end
  endtask

  // Check the results of an occasion, then clear DONE and check STATUS again
  task automatic check_results(input string label, input longint cycles);
    logic [31:0] status;
    check_register({label, " CAND_COUNT"}, CAND_COUNT_ADDRESS, setup_words[3]);
    check_register({label, " RSSI"}, RSSI_ADDRESS, setup_words[4]);
    read_register(STATUS_ADDRESS, status);
    expect_value({label, " STATUS after the occasion"}, status, setup_words[7] | STATUS_DONE);
    if (irq_done !== 1'b1) begin
      report_error({label, " irq_done low with DONE and IRQ_ENABLE set"});
    end
    if (setup_words[7][2] == 1'b0) begin
      check_occasion_cycles(label, cycles);
    end
    compare_table(label);

    // Clear DONE
    write_register(STATUS_ADDRESS, STATUS_DONE);
    check_register({label, " STATUS with DONE cleared"}, STATUS_ADDRESS, setup_words[7]);
    axi_step(4);
    if (irq_done !== 1'b0) begin
      report_error({label, " irq_done high after DONE was cleared"});
    end
  endtask

  // Set up a case and send its stream
  task automatic prepare_case(input string name);
    logic [31:0] status;
    logic [31:0] arm;
    load_case(name);
    write_register(SUBFRAME_TAGS_ADDRESS, setup_words[1]);
    write_register(THRESHOLD_ADDRESS, setup_words[2]);
    write_register(CTRL_ADDRESS, 32'h1);
    check_register("SUBFRAME_TAGS", SUBFRAME_TAGS_ADDRESS, setup_words[1]);
    check_register("THRESHOLD", THRESHOLD_ADDRESS, setup_words[2]);
    note("sending the stream");
    send_stream(int'(setup_words[0]));
    clk_step(8);
    check_register("RE_ERRORS after the stream", RE_ERRORS_ADDRESS, setup_words[5]);
    read_register(STATUS_ADDRESS, status);
    expect_value("STATUS after the stream", status, setup_words[6]);

    // Armed buffers are those not complete
    read_register(ARM_ADDRESS, arm);
    expect_value("ARM after the stream", arm, {29'h0, ~status[10:8]});
  endtask

  // Run the occasion again at the case's second THRESHOLD and check the count
  task automatic run_second_threshold(input string name);
    longint cycles;
    string  label;
    label = $sformatf("%s at THRESHOLD %0d", name, setup_words[8]);
    note($sformatf("second occasion at THRESHOLD %0d, %0d candidates expected", setup_words[8], setup_words[9]));
    write_register(THRESHOLD_ADDRESS, setup_words[8]);
    check_register({label, " THRESHOLD"}, THRESHOLD_ADDRESS, setup_words[8]);
    run_occasion(cycles);
    check_register({label, " CAND_COUNT"}, CAND_COUNT_ADDRESS, setup_words[9]);
    check_register({label, " STATUS"}, STATUS_ADDRESS, setup_words[7] | STATUS_DONE);
    check_occasion_cycles(label, cycles);
    if (setup_words[9] == 0) begin
      check_empty_table(label);
    end
    write_register(STATUS_ADDRESS, STATUS_DONE);
  endtask

  // Standard case procedure
  task automatic run_case(input string name, output longint cycles);
    reset_both();
    read_lanes();
    prepare_case(name);
    note("START");
    run_occasion(cycles);
    check_results(name, cycles);
    if (setup_words[8] != 0) begin
      run_second_threshold(name);
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    longint cycles;
    run_case(case_name, cycles);
    $display("FIGURE occasion_cycles %0d", cycles);
    if (cycles > occasion_bound()) begin
      report_error($sformatf("occasion took %0d cycles, bound %0d at %0d lanes", cycles, occasion_bound(), lanes));
    end
  endtask

  task automatic test_case();
    longint cycles;
    run_case(case_name, cycles);
    if (cycles > occasion_bound()) begin
      report_error($sformatf("occasion took %0d cycles, bound %0d at %0d lanes", cycles, occasion_bound(), lanes));
    end
    if (extra_case_name != "") begin
      note($sformatf("second case %s", extra_case_name));
      run_case(extra_case_name, cycles);
    end
  endtask

  task automatic test_stalls();
    longint cycles;
    stall_mode = 1'b1;
    note($sformatf("random gaps and AXI delays, seed %0d", seed));
    run_case(case_name, cycles);
    if (cycles > occasion_bound()) begin
      report_error($sformatf("occasion took %0d cycles, bound %0d at %0d lanes", cycles, occasion_bound(), lanes));
    end
  endtask

  // Check every register against its reset value
  task automatic check_reset_values(input string label);
    logic [31:0] info;
    check_register({label, " CTRL"}, CTRL_ADDRESS, 32'h0);
    check_register({label, " COMMAND"}, COMMAND_ADDRESS, 32'h0);
    check_register({label, " STATUS"}, STATUS_ADDRESS, 32'h0);
    check_register({label, " THRESHOLD"}, THRESHOLD_ADDRESS, THRESHOLD_RESET);
    check_register({label, " SUBFRAME_TAGS"}, SUBFRAME_TAGS_ADDRESS, SUBFRAME_TAGS_RESET);
    check_register({label, " ARM"}, ARM_ADDRESS, ARM_RESET);
    check_register({label, " CAND_COUNT"}, CAND_COUNT_ADDRESS, 32'h0);
    check_register({label, " RE_ERRORS"}, RE_ERRORS_ADDRESS, 32'h0);
    check_register({label, " RSSI"}, RSSI_ADDRESS, 32'h0);
    check_register({label, " OCCASION_CYCLES"}, OCCASION_CYCLES_ADDRESS, 32'h0);
    read_register(INFO_ADDRESS, info);
    expect_value({label, " INFO"}, info & ~32'hF, 32'h0000_2000);
  endtask

  task automatic check_empty_table(input string label);
    logic [31:0] data;
    for (int address = 'h100; address < 'h300; address += 4) begin
      read_register(12'(address), data);
      expect_value($sformatf("%s table word 0x%03h", label, address), data, 32'h0);
    end
  endtask

  task automatic check_irq(input logic expected, input string label);
    axi_step(6);
    if (irq_done !== expected) begin
      report_error($sformatf("%s: irq_done %b, expected %b", label, irq_done, expected));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] written;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_dropped;
    bit          read_dropped;
    longint      cycles;
    longint      start_cycle;
    int          rises;
    logic [11:0] unmapped [7];

    unmapped = '{12'h02C, 12'h030, 12'h0FC, 12'h300, 12'h404, 12'h80C, 12'hFFC};
    reset_both();
    read_lanes();

    note("reset values");
    check_reset_values("reset");
    check_empty_table("reset");

    note("unmapped addresses");
    foreach (unmapped[n]) begin
      read_register(unmapped[n], data, SLVERR);
      write_register(unmapped[n], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_register("THRESHOLD after unmapped writes", THRESHOLD_ADDRESS, THRESHOLD_RESET);
    check_register("CTRL after unmapped writes", CTRL_ADDRESS, 32'h0);
    check_register("ARM after unmapped writes", ARM_ADDRESS, ARM_RESET);

    note("table writes");
    write_register(12'h100, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h1F4, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h2FC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_register("CAND_ID[0] after a table write", 12'h100, 32'h0);
    check_register("CAND_POWER[15] after a table write", 12'h1F8, 32'h0);

    note("read-write fields");
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFF);
    check_register("CTRL all ones", CTRL_ADDRESS, 32'h1);
    write_register(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    check_register("THRESHOLD all ones", THRESHOLD_ADDRESS, 32'hFFFF);
    write_register(SUBFRAME_TAGS_ADDRESS, 32'hFFFF_FFFF);
    check_register("SUBFRAME_TAGS all ones", SUBFRAME_TAGS_ADDRESS, 32'h000F_0F0F);
    write_register(ARM_ADDRESS, 32'hFFFF_FFFF);
    check_register("ARM all ones", ARM_ADDRESS, 32'h7);
    write_register(CTRL_ADDRESS, 32'h0);
    check_register("CTRL zero", CTRL_ADDRESS, 32'h0);
    write_register(THRESHOLD_ADDRESS, 32'h0);
    check_register("THRESHOLD zero", THRESHOLD_ADDRESS, 32'h0);
    write_register(SUBFRAME_TAGS_ADDRESS, 32'h0);
    check_register("SUBFRAME_TAGS zero", SUBFRAME_TAGS_ADDRESS, 32'h0);
    write_register(ARM_ADDRESS, 32'h0);
    check_register("ARM zero", ARM_ADDRESS, 32'h0);
    write_register(ARM_ADDRESS, 32'h5);
    check_register("ARM 101", ARM_ADDRESS, 32'h5);
    write_register(THRESHOLD_ADDRESS, 32'h0000_A55A);
    check_register("THRESHOLD 0xA55A", THRESHOLD_ADDRESS, 32'hA55A);

    note("address bits 1 and 0 ignored");
    check_register("THRESHOLD at 0x00F", THRESHOLD_ADDRESS | 12'h3, 32'hA55A);
    write_register(THRESHOLD_ADDRESS | 12'h1, 32'h0000_1234);
    check_register("THRESHOLD written at 0x00D", THRESHOLD_ADDRESS, 32'h1234);

    note("write strobes");
    write_register(THRESHOLD_ADDRESS, 32'h0000_0000);
    write_register(THRESHOLD_ADDRESS, 32'h1234_5678, 4'b0001);
    check_register("THRESHOLD strobe 0001", THRESHOLD_ADDRESS, 32'h0078);
    write_register(THRESHOLD_ADDRESS, 32'h1234_9A00, 4'b0010);
    check_register("THRESHOLD strobe 0010", THRESHOLD_ADDRESS, 32'h9A78);
    write_register(THRESHOLD_ADDRESS, 32'hFFFF_0000, 4'b1100);
    check_register("THRESHOLD strobe 1100", THRESHOLD_ADDRESS, 32'h9A78);
    write_register(THRESHOLD_ADDRESS, 32'h0000_FFFF, 4'b0000);
    check_register("THRESHOLD strobe 0000", THRESHOLD_ADDRESS, 32'h9A78);
    write_register(SUBFRAME_TAGS_ADDRESS, 32'h0F0F_0F0F, 4'b0010);
    check_register("SUBFRAME_TAGS strobe 0010", SUBFRAME_TAGS_ADDRESS, 32'h0000_0F00);
    write_register(SUBFRAME_TAGS_ADDRESS, 32'h0003_0502, 4'b0101);
    check_register("SUBFRAME_TAGS strobe 0101", SUBFRAME_TAGS_ADDRESS, 32'h0003_0F02);
    write_register(CTRL_ADDRESS, 32'h0000_0001, 4'b1110);
    check_register("CTRL strobe 1110", CTRL_ADDRESS, 32'h0);
    write_register(ARM_ADDRESS, 32'h0000_0002, 4'b0000);
    check_register("ARM strobe 0000", ARM_ADDRESS, 32'h5);
    write_register(SUBFRAME_TAGS_ADDRESS, SUBFRAME_TAGS_RESET);
    write_register(THRESHOLD_ADDRESS, THRESHOLD_RESET);
    write_register(ARM_ADDRESS, ARM_RESET);

    note("read-only registers");
    write_register(COMMAND_ADDRESS, 32'hFFFF_FFFE);
    check_register("COMMAND", COMMAND_ADDRESS, 32'h0);
    check_register("STATUS after COMMAND without START", STATUS_ADDRESS, 32'h0);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFF9);
    check_register("STATUS after writing its read-only bits", STATUS_ADDRESS, 32'h0);
    write_register(CAND_COUNT_ADDRESS, 32'hFFFF_FFFF);
    check_register("CAND_COUNT after a write", CAND_COUNT_ADDRESS, 32'h0);
    write_register(RSSI_ADDRESS, 32'hFFFF_FFFF);
    check_register("RSSI after a write", RSSI_ADDRESS, 32'h0);
    write_register(OCCASION_CYCLES_ADDRESS, 32'hFFFF_FFFF);
    check_register("OCCASION_CYCLES after a write", OCCASION_CYCLES_ADDRESS, 32'h0);
    read_register(INFO_ADDRESS, written);
    write_register(INFO_ADDRESS, 32'h0);
    check_register("INFO after a write", INFO_ADDRESS, written);

    note("START with no complete buffer");
    write_register(COMMAND_ADDRESS, 32'h1);
    check_register("STATUS after START with incomplete buffers", STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
    check_register("CAND_COUNT after START with incomplete buffers", CAND_COUNT_ADDRESS, 32'h0);

    note("irq_done and W1C");
    check_irq(1'b0, "DONE without IRQ_ENABLE");
    write_register(CTRL_ADDRESS, 32'h1);
    check_irq(1'b1, "DONE with IRQ_ENABLE");
    write_register(STATUS_ADDRESS, 32'h0);
    check_register("STATUS after writing 0", STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
    write_register(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR, 4'b1110);
    check_register("STATUS after W1C with strobe 1110", STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
    write_register(STATUS_ADDRESS, STATUS_DONE);
    check_register("STATUS after clearing DONE", STATUS_ADDRESS, STATUS_ERROR);
    check_irq(1'b0, "DONE cleared");
    write_register(STATUS_ADDRESS, STATUS_ERROR);
    check_register("STATUS after clearing ERROR", STATUS_ADDRESS, 32'h0);
    write_register(COMMAND_ADDRESS, 32'h1);
    check_irq(1'b1, "second DONE with IRQ_ENABLE");
    write_register(CTRL_ADDRESS, 32'h0);
    check_irq(1'b0, "IRQ_ENABLE cleared");
    write_register(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
    write_register(CTRL_ADDRESS, 32'h1);
    check_irq(1'b0, "IRQ_ENABLE without DONE");
    check_register("STATUS after clearing both", STATUS_ADDRESS, 32'h0);

    note("RE errors");
    clk_step();
    send_re(4'd7, 4'd0, 16'h0, 16'h0);
    send_re(4'd0, 4'd0, 16'h0, 16'h0);
    send_re(4'd0, 4'd1, 16'h0, 16'h0);
    send_re(4'd0, 4'd5, 16'h0, 16'h0);
    send_re(4'd0, 4'd6, 16'h0, 16'h0);
    send_re(4'd0, 4'd7, 16'h0, 16'h0);
    send_re(4'd2, 4'd3, 16'h0, 16'h0);
    send_re(4'd3, 4'd0, 16'h0, 16'h0);
    send_re(4'd3, 4'd13, 16'h0, 16'h0);
    idle_link();
    clk_step(8);
    check_register("RE_ERRORS after three bad REs", RE_ERRORS_ADDRESS, 32'h3);
    check_register("STATUS after bad REs", STATUS_ADDRESS, 32'h0);
    write_register(RE_ERRORS_ADDRESS, 32'h0000_1234);
    check_register("RE_ERRORS after a write", RE_ERRORS_ADDRESS, 32'h0);

    note("RE_ERRORS saturates");
    send_error_res(ERROR_COUNT_LIMIT - 1);
    clk_step(8);
    check_register("RE_ERRORS one below saturation", RE_ERRORS_ADDRESS, ERROR_COUNT_LIMIT - 1);
    send_error_res(6);
    clk_step(8);
    check_register("RE_ERRORS after 5 errors beyond the limit", RE_ERRORS_ADDRESS, ERROR_COUNT_LIMIT);
    write_register(RE_ERRORS_ADDRESS, 32'h0);
    check_register("RE_ERRORS cleared from saturation", RE_ERRORS_ADDRESS, 32'h0);

    note("equal tags: the lowest buffer takes the subframe");
    write_register(SUBFRAME_TAGS_ADDRESS, 32'h0005_0509);
    send_subframe(4'd5, 16'h0100, 16'h0000);
    clk_step(8);
    check_register("STATUS after subframe 5", STATUS_ADDRESS, 32'h0000_0200);
    check_register("ARM after subframe 5", ARM_ADDRESS, 32'h5);
    write_register(SUBFRAME_TAGS_ADDRESS, SUBFRAME_TAGS_RESET);
    write_register(ARM_ADDRESS, ARM_RESET);

    note("capture: first write clears COMPLETE, completion clears ARM");
    send_subframe(4'd9, 16'h0000, 16'h0000);
    send_subframe(4'd1, 16'h0010, 16'h0000, 30);
    send_subframe(4'd2, 16'h0000, 16'h0000, 12);
    clk_step(8);
    check_register("STATUS after subframe 9 and part of 1", STATUS_ADDRESS, 32'h0000_0100);
    check_register("ARM after subframe 9 and part of 1", ARM_ADDRESS, 32'h6);
    send_subframe(4'd1, 16'h0010, 16'h0000);
    send_subframe(4'd9, 16'h0123, 16'h0456);
    clk_step(8);
    check_register("STATUS after subframe 1", STATUS_ADDRESS, 32'h0000_0300);
    check_register("ARM after subframe 1", ARM_ADDRESS, 32'h4);

    note("START with buffer 2 incomplete");
    write_register(COMMAND_ADDRESS, 32'h1);
    check_register("STATUS after START with buffer 2 incomplete", STATUS_ADDRESS,
                   32'h0000_0300 | STATUS_DONE | STATUS_ERROR);
    check_register("CAND_COUNT after START with buffer 2 incomplete", CAND_COUNT_ADDRESS, 32'h0);
    send_subframe(4'd4, 16'h0010, 16'h0000);
    send_subframe(4'd5, 16'h0000, 16'h0000, 1);
    clk_step(8);
    check_register("STATUS after subframe 4", STATUS_ADDRESS, 32'h0000_0700 | STATUS_DONE | STATUS_ERROR);
    check_register("ARM after subframe 4", ARM_ADDRESS, 32'h0);

    note("write and read presented on the same edge");
    axi_step();
    fork
      axi_write(THRESHOLD_ADDRESS, 32'h0000_0C0D, 4'hF, write_response, write_dropped);
      axi_read(THRESHOLD_ADDRESS, data, read_response, read_dropped);
    join
    if (write_response !== OKAY || read_response !== OKAY) begin
      report_error($sformatf("same-edge write and read: %s and %s", response_name(write_response),
                             response_name(read_response)));
    end
    expect_value("read presented with a write", data, 32'h0C0D);
    if (read_handshake_cycle <= write_handshake_cycle) begin
      report_error("read taken before the write presented on the same edge");
    end
    write_register(THRESHOLD_ADDRESS, THRESHOLD_RESET);

    note("occasion: START clears DONE and ERROR");
    write_register(COMMAND_ADDRESS, 32'h1);
    start_cycle = write_handshake_cycle;
    check_register("STATUS while BUSY", STATUS_ADDRESS, 32'h0000_0700 | STATUS_BUSY);

    note("table reads and locked writes while BUSY");
    read_register(12'h100, data, SLVERR);
    read_register(12'h10C, data, SLVERR);
    read_register(12'h2F8, data, SLVERR);
    check_register("CAND_COUNT while BUSY", CAND_COUNT_ADDRESS, 32'h0);
    write_register(THRESHOLD_ADDRESS, 32'h0000_0001);
    write_register(SUBFRAME_TAGS_ADDRESS, 32'h0000_0000);
    write_register(ARM_ADDRESS, 32'h7);
    check_register("THRESHOLD written while BUSY", THRESHOLD_ADDRESS, THRESHOLD_RESET);
    check_register("SUBFRAME_TAGS written while BUSY", SUBFRAME_TAGS_ADDRESS, SUBFRAME_TAGS_RESET);
    check_register("ARM written while BUSY", ARM_ADDRESS, 32'h0);
    write_register(CTRL_ADDRESS, 32'h0);
    check_register("CTRL written while BUSY", CTRL_ADDRESS, 32'h0);
    write_register(CTRL_ADDRESS, 32'h1);
    write_register(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
    check_register("STATUS after W1C while BUSY", STATUS_ADDRESS, 32'h0000_0700 | STATUS_BUSY);

    note("START while BUSY is ignored");
    while (clk_cycles - start_cycle < occasion_bound() / 4) begin
      axi_step(64);
    end
    rises = irq_rises;
    write_register(COMMAND_ADDRESS, 32'h1);
    check_register("STATUS after START while BUSY", STATUS_ADDRESS, 32'h0000_0700 | STATUS_BUSY);
    while (irq_rises == rises && clk_cycles - start_cycle < 2 * occasion_bound()) begin
      axi_step();
    end
    if (irq_rises == rises) begin
      report_error("no irq_done after the occasion");
      finish_run();
    end
    cycles = irq_rise_cycle - start_cycle;
    note($sformatf("occasion done, irq_done %0d cycles after START", cycles));
    if (cycles > occasion_bound()) begin
      report_error($sformatf("occasion took %0d cycles, bound %0d", cycles, occasion_bound()));
    end

    note("results of a zero NSSS subframe with flat NRS subframes");
    check_register("STATUS after the occasion", STATUS_ADDRESS, 32'h0000_0700 | STATUS_DONE);
    check_register("CAND_COUNT after the occasion", CAND_COUNT_ADDRESS, 32'h0);
    check_register("RSSI after the occasion", RSSI_ADDRESS, 32'd70);
    check_occasion_cycles("zero NSSS", cycles);
    check_empty_table("after the occasion");
    check_register("STATUS some time after the occasion", STATUS_ADDRESS, 32'h0000_0700 | STATUS_DONE);
    write_register(STATUS_ADDRESS, STATUS_DONE);
    check_irq(1'b0, "DONE cleared after the occasion");
  endtask

  // Core reset around one transfer; offset counts clk cycles from presenting it to asserting the reset
  task automatic reset_during_transfer(input bit is_write, input int offset, input bit release_phase);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    longint      taken_cycle;
    logic [31:0] expected;
    int          transfers;

    write_register(THRESHOLD_ADDRESS, 32'h0000_1234);
    transfers = axi_transfers_taken;
    axi_step();
    fork
      begin
        if (offset < 0) begin
          clk_step(-offset);
        end
        if (is_write) begin
          axi_write(THRESHOLD_ADDRESS, 32'h0000_BEEF, 4'hF, response, dropped);
          taken_cycle = write_handshake_cycle;
        end else begin
          axi_read(THRESHOLD_ADDRESS, data, response, dropped);
          taken_cycle = read_handshake_cycle;
        end
      end
      begin
        if (offset > 0) begin
          #(real'(offset) * 2.0 * half_period);
        end
        pulse_core_reset(release_phase);
      end
    join
    if (axi_transfers_taken == transfers) begin
      report_error("transfer around the core reset never taken");
    end

    // Answer expected: before the reset the old value, after it the reset value
    if (is_write) begin
      if (response !== OKAY && response !== SLVERR) begin
        report_error($sformatf("write around the core reset answered %s", response_name(response)));
      end
      expected = taken_cycle >= core_release_cycle ? 32'h0000_BEEF : THRESHOLD_RESET;
      note($sformatf("core reset %0d cycles after presenting a write: %s, taken %s release", offset,
                     response_name(response), taken_cycle >= core_release_cycle ? "after" : "before"));
    end else begin
      if (response === SLVERR) begin
        expect_value("read answered SLVERR", data, 32'h0);
      end else if (response !== OKAY) begin
        report_error($sformatf("read around the core reset answered %s", response_name(response)));
      end else if (taken_cycle >= core_release_cycle) begin
        expect_value("read taken after the core reset", data, THRESHOLD_RESET);
      end else if (data !== 32'h1234 && data !== THRESHOLD_RESET) begin
        report_error($sformatf("read around the core reset gave 0x%08h", data));
      end
      expected = THRESHOLD_RESET;
      note($sformatf("core reset %0d cycles after presenting a read: %s, taken %s release", offset,
                     response_name(response), taken_cycle >= core_release_cycle ? "after" : "before"));
    end
    check_register("THRESHOLD after the core reset", THRESHOLD_ADDRESS, expected);
  endtask

  // Present a read right after the core reset and bound its handshake
  task automatic read_after_core_reset(input logic [11:0] address, input logic [31:0] expected, input string label);
    check_register(label, address, expected);
    if (read_handshake_cycle - core_release_cycle > 24) begin
      report_error($sformatf("%s taken %0d clk cycles after the release", label,
                             read_handshake_cycle - core_release_cycle));
    end
  endtask

  // With test_mode 1 each domain's reset follows its pin, without the two-flop delay
  task automatic test_mode_resets();
    note("test_mode 1: resets bypass the synchronizers");
    write_register(CTRL_ADDRESS, 32'h1);
    write_register(COMMAND_ADDRESS, 32'h1);
    check_irq(1'b1, "DONE before test_mode");
    axi_step();
    test_mode = 1'b1;
    check_irq(1'b1, "irq_done with test_mode 1");
    check_register("CTRL with test_mode 1", CTRL_ADDRESS, 32'h1);

    // Check the AXI side half a cycle after its reset falls, before any clock edge
    axi_step();
    axi_rst_n = 1'b0;
    #(half_period);
    if (irq_done !== 1'b0) begin
      report_error("irq_done not low half a cycle after axi_rst_n fell with test_mode 1");
    end
    if (re_ready !== 1'b1) begin
      report_error("re_ready low after axi_rst_n alone fell with test_mode 1");
    end
    axi_step(4);
    axi_rst_n = 1'b1;
    axi_release_cycle = clk_cycles;
    note("AXI reset with test_mode 1 released");
    check_register("STATUS after the AXI reset with test_mode 1", STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
    if (read_handshake_cycle - axi_release_cycle > 16) begin
      report_error($sformatf("read taken %0d clk cycles after the AXI release with test_mode 1",
                             read_handshake_cycle - axi_release_cycle));
    end
    check_irq(1'b1, "irq_done after the AXI reset with test_mode 1");

    // Check the core half a cycle after its reset falls, and one edge after it rises
    clk_step();
    rst_n = 1'b0;
    #(half_period);
    if (re_ready !== 1'b0) begin
      report_error("re_ready not low half a cycle after rst_n fell with test_mode 1");
    end
    axi_step(4);
    if (irq_done !== 1'b0) begin
      report_error("irq_done high during the core reset with test_mode 1");
    end
    clk_step();
    rst_n = 1'b1;
    core_release_cycle = clk_cycles;
    clk_step();
    if (re_ready !== 1'b1) begin
      report_error("re_ready not high one clk edge after rst_n rose with test_mode 1");
    end
    note("core reset with test_mode 1 released");
    check_reset_values("after the core reset with test_mode 1");

    // Return to operation through a normal reset
    axi_step();
    test_mode = 1'b0;
    reset_both();
    check_register("CTRL after test_mode", CTRL_ADDRESS, 32'h0);
    write_register(CTRL_ADDRESS, 32'h1);
    check_register("CTRL written after test_mode", CTRL_ADDRESS, 32'h1);
  endtask

  task automatic test_core_reset();
    longint cycles;
    int     rises;

    reset_both();
    read_lanes();
    test_mode_resets();

    note("core reset around reads");
    for (int offset = -8; offset < 14; offset++) begin
      reset_during_transfer(1'b0, offset, 1'(offset));
    end
    note("core reset around writes");
    for (int offset = -8; offset < 14; offset++) begin
      reset_during_transfer(1'b1, offset, 1'(offset + 1));
    end

    note("access in the first cycle after the core reset");
    write_register(CTRL_ADDRESS, 32'h1);
    pulse_core_reset(1'b1);
    read_after_core_reset(CTRL_ADDRESS, 32'h0, "CTRL read at the release");
    write_register(CTRL_ADDRESS, 32'h1);
    pulse_core_reset(1'b0);
    write_register(THRESHOLD_ADDRESS, 32'h0000_0077);
    if (write_handshake_cycle - core_release_cycle > 24) begin
      report_error($sformatf("write taken %0d clk cycles after the release", write_handshake_cycle - core_release_cycle));
    end
    check_register("THRESHOLD written at the release", THRESHOLD_ADDRESS, 32'h77);

    note("core reset while an occasion runs and REs stream");
    pulse_core_reset(1'b1);
    prepare_case(case_name);

    // Move every register away from its reset value
    write_register(THRESHOLD_ADDRESS, 32'h0000_1111);
    write_register(SUBFRAME_TAGS_ADDRESS, 32'h0003_0208);
    clk_step();
    send_re(4'd3, 4'd13, 16'h0, 16'h0);
    idle_link();
    write_register(COMMAND_ADDRESS, 32'h1);
    rises = irq_rises;
    fork
      begin
        clk_step();
        for (int n = 0; rst_n === 1'b1; n++) begin
          send_re(4'((n / SUBFRAME_RES) % 10), 4'(n % 12), 16'($urandom), 16'($urandom), 1'b1);
        end
        idle_link();
      end
      begin
        clk_step(int'(occasion_bound() / 16));
        check_register("STATUS during the occasion", STATUS_ADDRESS, 32'h0000_0700 | STATUS_BUSY);
        clk_step(int'(occasion_bound() / 16));
        pulse_core_reset(1'b0, 1'b1);
      end
    join
    note("axi_clk phase swapped during the core reset");
    read_after_core_reset(STATUS_ADDRESS, 32'h0, "STATUS read at the release");
    check_reset_values("after the core reset");
    check_empty_table("after the core reset");
    clk_step(2000);
    if (irq_rises != rises) begin
      report_error("irq_done rose for the occasion stopped by the core reset");
    end

    note("START after the core reset finds no complete buffer");
    write_register(COMMAND_ADDRESS, 32'h1);
    check_register("STATUS after START", STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
    write_register(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);

    note("full case after the core reset");
    pulse_core_reset(1'b1);
    prepare_case(case_name);
    run_occasion(cycles);
    check_results(case_name, cycles);
  endtask

  // AXI reset around one transfer; offset counts axi_clk cycles from presenting it
  task automatic axi_reset_during_transfer(input bit is_write, input int offset);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    axi_step();
    fork
      begin
        if (is_write) begin
          axi_write(CTRL_ADDRESS, 32'h1, 4'hF, response, dropped);
        end else begin
          axi_read(STATUS_ADDRESS, data, response, dropped);
        end
      end
      begin
        axi_step(offset);
        pulse_axi_reset();
      end
    join

    // Present a read in the first cycle after the release
    read_register(THRESHOLD_ADDRESS, data);
    expect_value("THRESHOLD read at the AXI release", data, setup_words[2]);
    if (read_handshake_cycle - axi_release_cycle > 16) begin
      report_error($sformatf("read taken %0d clk cycles after the AXI release", read_handshake_cycle - axi_release_cycle));
    end
  endtask

  task automatic test_axi_reset();
    longint cycles;
    int     rises;
    longint start_cycle;

    reset_both();
    read_lanes();
    prepare_case(case_name);

    note("AXI reset around transfers");
    for (int offset = 0; offset < 6; offset++) begin
      axi_reset_during_transfer(1'b0, offset);
      axi_reset_during_transfer(1'b1, offset);
    end
    check_register("SUBFRAME_TAGS after AXI resets", SUBFRAME_TAGS_ADDRESS, setup_words[1]);
    check_register("CTRL after AXI resets", CTRL_ADDRESS, 32'h1);
    check_register("RE_ERRORS after AXI resets", RE_ERRORS_ADDRESS, setup_words[5]);
    check_register("STATUS after AXI resets", STATUS_ADDRESS, setup_words[6]);

    note("AXI reset during the occasion");
    rises = irq_rises;
    write_register(COMMAND_ADDRESS, 32'h1);
    start_cycle = write_handshake_cycle;
    clk_step(int'(occasion_bound() / 16));
    axi_reset_during_transfer(1'b0, 1);
    clk_step(int'(occasion_bound() / 16));
    axi_reset_during_transfer(1'b1, 0);
    check_register("STATUS after AXI resets during the occasion", STATUS_ADDRESS, setup_words[6] | STATUS_BUSY);
    while (irq_rises == rises && clk_cycles - start_cycle < 2 * occasion_bound()) begin
      axi_step();
    end
    if (irq_rises == rises) begin
      report_error("no irq_done after AXI resets during the occasion");
      finish_run();
    end
    cycles = irq_rise_cycle - start_cycle;
    note($sformatf("occasion done, irq_done %0d cycles after START", cycles));

    note("AXI reset after the occasion keeps DONE");
    pulse_axi_reset();
    check_register("STATUS after the AXI reset", STATUS_ADDRESS, setup_words[7] | STATUS_DONE);
    check_irq(1'b1, "irq_done after the AXI reset");
    check_results(case_name, cycles);
  endtask

  // Stream random subframes in radio-frame order until told to stop, then finish the subframe
  bit     stream_until_done;
  int     stream_last_tag;
  int     stream_last_position;

  task automatic stream_during_occasion(input int first_tag, input int chain_tag, input int first_length,
                                        input int ending_tag);
    int tag;
    int length;
    tag = first_tag;
    length = first_length;
    clk_step();
    while (1) begin
      for (int n = 0; n < length; n++) begin
        link_gap();
        send_re(4'(tag), 4'(n % 12), 16'($urandom), 16'($urandom));
        if (!stream_until_done && stream_last_position < 0) begin
          stream_last_tag = tag;
          stream_last_position = n;
        end
      end
      if (!stream_until_done) begin
        break;
      end
      chain_tag = (chain_tag + 1) % 10;
      tag = chain_tag;
      length = SUBFRAME_RES;
    end
    idle_link();
    if (ending_tag >= 0 && stream_last_tag != ending_tag) begin
      note($sformatf("occasion ended in subframe %0d, not %0d", stream_last_tag, ending_tag));
    end
  endtask

  task automatic test_late_re();
    longint cycles;
    longint first_cycles;
    int     fill;
    int     first_tag;
    int     chain_tag;
    int     rises;
    longint start_cycle;

    reset_both();
    read_lanes();
    prepare_case(case_name);
    write_register(ARM_ADDRESS, ARM_RESET);

    note("first occasion with REs streaming");
    rises = irq_rises;
    write_register(COMMAND_ADDRESS, 32'h1);
    start_cycle = write_handshake_cycle;
    stream_until_done = 1'b1;
    stream_last_position = -1;
    fork
      stream_during_occasion(0, 0, SUBFRAME_RES, -1);
      begin
        while (irq_rises == rises && clk_cycles - start_cycle < 2 * occasion_bound()) begin
          axi_step();
        end
        stream_until_done = 1'b0;
      end
    join
    if (irq_rises == rises) begin
      report_error("no irq_done in the first occasion");
      finish_run();
    end
    first_cycles = irq_rise_cycle - start_cycle;
    note($sformatf("occasion done, irq_done %0d cycles after START, stream ended at RE %0d of subframe %0d",
                   first_cycles, stream_last_position, stream_last_tag));
    clk_step(8);
    check_register("ARM after the first occasion", ARM_ADDRESS, ARM_RESET);
    check_results({case_name, " first"}, first_cycles);

    // Centre a subframe with buffer 0's tag on the expected end of the second occasion
    fill = int'(first_cycles) - 8 - SUBFRAME_RES / 2;
    chain_tag = ((int'(setup_words[1][3:0]) - (fill + SUBFRAME_RES - 1) / SUBFRAME_RES) % 10 + 10) % 10;
    first_tag = chain_tag == stream_last_tag ? (chain_tag + 5) % 10 : chain_tag;
    note("second occasion, a subframe with buffer 0's tag in progress at its end");
    rises = irq_rises;
    write_register(COMMAND_ADDRESS, 32'h1);
    start_cycle = write_handshake_cycle;
    stream_until_done = 1'b1;
    stream_last_position = -1;
    fork
      stream_during_occasion(first_tag, chain_tag, (fill - 1) % SUBFRAME_RES + 1, int'(setup_words[1][3:0]));
      begin
        while (irq_rises == rises && clk_cycles - start_cycle < 2 * occasion_bound()) begin
          axi_step();
        end
        stream_until_done = 1'b0;
      end
    join
    if (irq_rises == rises) begin
      report_error("no irq_done in the second occasion");
      finish_run();
    end
    cycles = irq_rise_cycle - start_cycle;
    note($sformatf("occasion done, irq_done %0d cycles after START, stream ended at RE %0d of subframe %0d",
                   cycles, stream_last_position, stream_last_tag));
    clk_step(8);
    check_register("ARM after the second occasion", ARM_ADDRESS, ARM_RESET);
    check_results({case_name, " second"}, cycles);
  endtask

  // ---------------------------------------------------------------------
  // Watchdog

  task automatic start_watchdog();
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) begin
      limit = 1_500_000;
    end
    fork
      begin
        #(real'(limit) * period_ns);
        report_error($sformatf("watchdog: run not finished after %0d clk cycles", limit));
        finish_run();
      end
    join_none
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.51;
    end
    case (test_name)
      "workload", "stalls": case_name = "many_cells";
      "core_reset", "axi_reset", "late_re": case_name = "one_cell";
      default: case_name = test_name;
    endcase
    case (test_name)
      "ties":     extra_case_name = "equal_peaks";
      "one_cell": extra_case_name = "full_scale";
      default:    extra_case_name = "";
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("extra_case=%s", extra_case_name));
    void'($urandom(seed));

    drive_delay = period_ns / 5.0;
    error_count = 0;
    lanes = 1;
    stall_mode = 1'b0;
    checks_enabled = 1'b0;
    clk_cycles = 0;
    irq_rises = 0;
    axi_phase_shift = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    idle_write_channels();
    idle_read_channels();
    idle_link();

    // Clear the checkers' counts, which the first edges already read
    axi_reset_edges = 0;
    core_reset_axi_edges = 0;
    core_reset_edges = 0;
    core_awake_edges = 0;
    write_pending = 1'b0;
    read_pending = 1'b0;
    axi_transfers_taken = 0;

    half_period = period_ns / 2.0;
    start_clocks();
    start_watchdog();
    note($sformatf("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed));

    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "registers":  test_registers();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "late_re":    test_late_re();
      "one_cell", "no_cell", "offsets", "bad_tags", "ties", "many_cells_default": test_case();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase

    // Settle outstanding checks
    axi_step(8);
    if (write_pending || read_pending) begin
      report_error("AXI transfer left without a response");
    end
    finish_run();
  end

endmodule
