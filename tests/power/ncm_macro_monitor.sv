// SRAM access monitor
module ncm_macro_monitor #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_WIDTH = 6
) (
  input logic                     clk,
  input logic                     macro_clk,
  input logic                     enable,
  input logic                     write,
  input logic [ADDRESS_WIDTH-1:0] address,
  input logic [WIDTH-1:0]         write_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDLE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;
  localparam int UNKNOWN = 3;
  localparam int STATES = 4;

  longint cycles [STATES];
  longint macro_edges;
  longint data_rises [STATES];
  longint data_falls [STATES];
  longint held_rises [STATES];
  longint held_falls [STATES];
  longint address_rises [STATES];
  longint address_falls [STATES];
  longint write_rises [STATES];
  longint write_falls [STATES];
  longint enable_rises;
  longint enable_falls;

  logic [WIDTH-1:0]         last_data;
  logic [WIDTH-1:0]         last_held;
  logic [ADDRESS_WIDTH-1:0] last_address;
  logic                     last_write;
  logic                     last_enable;

  logic [WIDTH-1:0] held;
  int               state;

  initial begin
    for (int s = 0; s < STATES; s++) begin
      cycles[s] = 0;
      data_rises[s] = 0;
      data_falls[s] = 0;
      held_rises[s] = 0;
      held_falls[s] = 0;
      address_rises[s] = 0;
      address_falls[s] = 0;
      write_rises[s] = 0;
      write_falls[s] = 0;
    end
    macro_edges = 0;
    enable_rises = 0;
    enable_falls = 0;
    last_data = '0;
    last_held = '0;
    last_address = '0;
    last_write = 1'b0;
    last_enable = 1'b0;
  end

  // Count the values that settled in the cycle that this edge ends, each
  // under the access that the edge makes. An unknown bit counts no toggle.
  always @(posedge clk) begin
    if (enable === 1'b0) begin
      state = IDLE;
    end else if (enable === 1'b1 && write === 1'b0) begin
      state = READ;
    end else if (enable === 1'b1 && write === 1'b1) begin
      state = WRITE;
    end else begin
      state = UNKNOWN;
    end
    held = state == WRITE ? write_data : '0;
    cycles[state]++;
    data_rises[state] += $countones(write_data & ~last_data);
    data_falls[state] += $countones(~write_data & last_data);
    held_rises[state] += $countones(held & ~last_held);
    held_falls[state] += $countones(~held & last_held);
    address_rises[state] += $countones(address & ~last_address);
    address_falls[state] += $countones(~address & last_address);
    write_rises[state] += $countones(write & ~last_write);
    write_falls[state] += $countones(~write & last_write);
    enable_rises += $countones(enable & ~last_enable);
    enable_falls += $countones(~enable & last_enable);
    last_data = write_data;
    last_held = held;
    last_address = address;
    last_write = write;
    last_enable = enable;
  end

  always @(posedge macro_clk) begin
    macro_edges++;
  end

  // Print one line per macro at the end of the run
  final begin
    $display("MACRO %m width=%0d time_ns=%0.3f macro_edges=%0d enable_rises=%0d enable_falls=%0d", WIDTH,
             $realtime, macro_edges, enable_rises, enable_falls);
    for (int s = 0; s < STATES; s++) begin
      $display("MACRO %m state=%s cycles=%0d data_rises=%0d data_falls=%0d held_rises=%0d held_falls=%0d address_rises=%0d address_falls=%0d write_rises=%0d write_falls=%0d",
               s == IDLE ? "idle" : s == READ ? "read" : s == WRITE ? "write" : "unknown", cycles[s], data_rises[s], data_falls[s],
               held_rises[s], held_falls[s], address_rises[s], address_falls[s], write_rises[s], write_falls[s]);
    end
  end

endmodule
