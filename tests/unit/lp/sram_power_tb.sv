// SRAM wrapper power bench
`timescale 1ns / 1ps

module sram_power_tb;

  localparam int OPERATIONS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic        enable64 = 1'b0;
  logic        write64 = 1'b0;
  logic [5:0]  address64 = '0;
  logic [63:0] write_data64 = '0;
  logic [63:0] read_data64;

  logic        enable32 = 1'b0;
  logic        write32 = 1'b0;
  logic [7:0]  address32 = '0;
  logic [31:0] write_data32 = '0;
  logic [31:0] read_data32;

  logic [63:0] contents64 [64];
  logic [31:0] contents32 [256];
  logic [63:0] expect64 [3];
  logic [31:0] expect32 [3];
  logic [2:0]  read64_pipe = '0;
  logic [2:0]  read32_pipe = '0;
  logic        held64_valid = 1'b0;
  logic        held32_valid = 1'b0;
  logic [63:0] held64;
  logic [31:0] held32;

  int cycles = 0;
  int reads = 0;
  int writes = 0;
  int checked = 0;
  int errors = 0;
  int gate_errors [2];
  int gate_edges [2];

  ncm_sram_64x64 dut64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable64),
    .write     (write64),
    .address   (address64),
    .write_data(write_data64),
    .read_data (read_data64)
  );

  ncm_sram_256x32 dut32 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable32),
    .write     (write32),
    .address   (address32),
    .write_data(write_data32),
    .read_data (read_data32)
  );

  always #3.255 clk = ~clk;

  always @(posedge clk) cycles <= cycles + 1;

  // The read-data gate passes the edge after a read, and every edge in reset
  // and scan shift
  gate_check #(.NAME("sram_power_tb: 64x64 read gate")) u_check64 (
    .clk      (clk),
    .gated_clk(dut64.read_clk),
    .expected (read64_pipe[1] | ~rst_n | scan_en),
    .errors   (gate_errors[0]),
    .edges    (gate_edges[0])
  );

  gate_check #(.NAME("sram_power_tb: 256x32 read gate")) u_check32 (
    .clk      (clk),
    .gated_clk(dut32.read_clk),
    .expected (read32_pipe[1] | ~rst_n | scan_en),
    .errors   (gate_errors[1]),
    .edges    (gate_edges[1])
  );

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("sram_power_tb: error in cycle %0d, %s", cycles, message);
    end
  endtask

  // Check the data pins before each edge: zero but in a write
  always @(posedge clk) begin
    if (dut64.u_macro.A_DIN !== (write64 ? write_data64 : 64'd0)) begin
      error($sformatf("64x64 A_DIN %h with write %b, data %h", dut64.u_macro.A_DIN, write64, write_data64));
    end
    if (dut32.u_macro.A_DIN !== (write32 ? write_data32 : 32'd0)) begin
      error($sformatf("256x32 A_DIN %h with write %b, data %h", dut32.u_macro.A_DIN, write32, write_data32));
    end
  end

  // Check that the read data give the word read two cycles before and hold
  // it until the next read's word arrives
  task automatic check_reads();
    if (read64_pipe[1]) begin
      held64 = expect64[1];
      held64_valid = 1'b1;
    end
    if (read32_pipe[1]) begin
      held32 = expect32[1];
      held32_valid = 1'b1;
    end
    if (held64_valid) begin
      checked++;
      if (read_data64 !== held64) begin
        error($sformatf("64x64 read data %h, expected %h", read_data64, held64));
      end
    end
    if (held32_valid) begin
      checked++;
      if (read_data32 !== held32) begin
        error($sformatf("256x32 read data %h, expected %h", read_data32, held32));
      end
    end
  endtask

  // Drive one cycle from the falling edge
  task automatic step(input logic access64, input logic access_write64, input logic access32,
                      input logic access_write32);
    @(negedge clk);
    check_reads();
    read64_pipe = {read64_pipe[1:0], access64 && !access_write64};
    read32_pipe = {read32_pipe[1:0], access32 && !access_write32};
    expect64[1] = expect64[0];
    expect32[1] = expect32[0];
    enable64 = access64;
    write64 = access_write64;
    address64 = 6'($urandom);
    write_data64 = {$urandom, $urandom};
    enable32 = access32;
    write32 = access_write32;
    address32 = 8'($urandom);
    write_data32 = $urandom;
    expect64[0] = contents64[address64];
    expect32[0] = contents32[address32];
    if (access64 && access_write64) begin
      contents64[address64] = write_data64;
      writes++;
    end else if (access64) begin
      reads++;
    end
    if (access32 && access_write32) begin
      contents32[address32] = write_data32;
      writes++;
    end else if (access32) begin
      reads++;
    end
  endtask

  task automatic random_step(input int idle_share);
    step($urandom_range(99) >= idle_share, $urandom_range(1), $urandom_range(99) >= idle_share, $urandom_range(1));
  endtask

  initial begin
    // hold reset for a few cycles, then fill both memories
    repeat (4) step(1'b0, 1'b0, 1'b0, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      check_reads();
      read64_pipe = {read64_pipe[1:0], 1'b0};
      read32_pipe = {read32_pipe[1:0], 1'b0};
      enable64 = word < 64;
      write64 = word < 64;
      address64 = 6'(word);
      write_data64 = {$urandom, $urandom};
      enable32 = 1'b1;
      write32 = 1'b1;
      address32 = 8'(word);
      write_data32 = $urandom;
      if (word < 64) begin
        contents64[word] = write_data64;
      end
      contents32[word] = write_data32;
    end

    // mix reads, writes and idle cycles
    for (int operation = 0; operation < OPERATIONS; operation++) begin
      random_step(30);
    end

    // open the gates by scan_en, between accesses and during them
    for (int operation = 0; operation < 400; operation++) begin
      scan_en = $urandom_range(3) == 0;
      random_step(50);
    end
    scan_en = 1'b0;

    // reset between accesses, which must leave the held data as they are
    repeat (3) random_step(0);
    repeat (3) step(1'b0, 1'b0, 1'b0, 1'b0);
    rst_n = 1'b0;
    repeat (6) step(1'b0, 1'b0, 1'b0, 1'b0);
    rst_n = 1'b1;
    for (int operation = 0; operation < 400; operation++) begin
      random_step(30);
    end
    repeat (4) step(1'b0, 1'b0, 1'b0, 1'b0);

    errors += gate_errors[0] + gate_errors[1];
    $display("sram_power_tb: %0d writes, %0d reads, %0d read data checked, read gate edges %0d and %0d, %0d errors",
             writes, reads, checked, gate_edges[0], gate_edges[1], errors);
    if (errors == 0 && checked > 0) begin
      $display("sram_power_tb: PASS");
      $finish;
    end
    $display("sram_power_tb: FAIL");
    $fatal(1, "sram_power_tb failed");
  end

endmodule
