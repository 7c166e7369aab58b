// 64x64 SRAM wrapper unit bench
`timescale 1ns / 1ps

module sram_64x64_tb;

  localparam int OPERATIONS = 3000;
  localparam int WATCHDOG_CYCLES = 2 * OPERATIONS + 200;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [5:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;

  logic [63:0] contents [64];
  logic [1:0]  expect_valid = '0;
  logic [63:0] expect_data [2];
  int          cycles = 0;
  int          writes = 0;
  int          reads = 0;
  int          checked = 0;
  int          errors = 0;

  ncm_sram_64x64 dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (read_data)
  );

  always #3.255 clk = ~clk;

  // count cycles and stop a hung run
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $display("sram_64x64_tb: FAIL, watchdog after %0d cycles", cycles);
      $fatal(1, "watchdog");
    end
  end

  // Check the macro pins at each macro clock edge. A write with A_REN high
  // also reads in the kit's model, which then puts the written word on A_DOUT.
  always @(posedge dut.u_macro.A_CLK) begin
    if (dut.u_macro.A_MEN === 1'b1 && dut.u_macro.A_WEN === 1'b1 && dut.u_macro.A_REN !== 1'b0) begin
      errors++;
      if (errors <= 10) begin
        $display("sram_64x64_tb: error in cycle %0d, write to address %0d with A_REN %b", cycles,
                 dut.u_macro.A_ADDR, dut.u_macro.A_REN);
      end
    end
  end

  // check the read data two cycles after the read
  task automatic check_read();
    if (expect_valid[1]) begin
      checked++;
      if (read_data !== expect_data[1]) begin
        errors++;
        if (errors <= 10) begin
          $display("sram_64x64_tb: error in cycle %0d, read data %h, expected %h", cycles, read_data,
                   expect_data[1]);
        end
      end
    end
  endtask

  // drive one access on the falling edge
  task automatic access(input logic access_enable, input logic access_write, input logic [5:0] access_address,
                        input logic [63:0] access_data);
    @(negedge clk);
    check_read();
    enable = access_enable;
    write = access_write;
    address = access_address;
    write_data = access_data;
    expect_valid = {expect_valid[0], access_enable && !access_write};
    expect_data[1] = expect_data[0];
    expect_data[0] = contents[access_address];
    if (access_enable && access_write) begin
      contents[access_address] = access_data;
      writes++;
    end else if (access_enable) begin
      reads++;
    end
  endtask

  initial begin
    logic [5:0] next_address;
    int         choice;

    // fill every word
    for (int word = 0; word < 64; word++) begin
      access(1'b1, 1'b1, 6'(word), {$urandom, $urandom});
    end

    // read back in order
    for (int word = 0; word < 64; word++) begin
      access(1'b1, 1'b0, 6'(word), '0);
    end

    // mix reads, writes and idle cycles
    for (int operation = 0; operation < OPERATIONS; operation++) begin
      next_address = 6'($urandom_range(63));
      choice = $urandom_range(9);
      if (choice < 4) begin
        access(1'b1, 1'b0, next_address, {$urandom, $urandom});
      end else if (choice < 8) begin
        access(1'b1, 1'b1, next_address, {$urandom, $urandom});
      end else begin
        access(1'b0, choice[0], next_address, {$urandom, $urandom});
      end
    end

    // drain the read pipeline
    repeat (3) access(1'b0, 1'b0, '0, '0);

    $display("sram_64x64_tb: %0d writes, %0d reads, %0d read data checked, %0d errors", writes, reads, checked,
             errors);
    if (errors == 0 && checked > 0) begin
      $display("sram_64x64_tb: PASS");
      $finish;
    end
    $display("sram_64x64_tb: FAIL");
    $fatal(1, "sram_64x64_tb failed");
  end

endmodule
