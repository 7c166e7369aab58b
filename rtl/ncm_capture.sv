// RE capture
module ncm_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_reset_n,
  input  logic        scan_en,
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [15:0] re_i,
  input  logic [15:0] re_q,
  input  logic [3:0]  re_subframe,
  input  logic [3:0]  re_subcarrier,
  input  logic        freeze,
  input  logic [3:0]  subframe_tag0,
  input  logic [3:0]  subframe_tag1,
  input  logic [3:0]  subframe_tag2,
  input  logic [2:0]  arm,
  input  logic        error_clear,
  output logic [2:0]  complete,
  output logic [2:0]  buffer_done,
  output logic [15:0] re_errors,
  input  logic [2:0]  read_enable,
  input  logic [7:0]  read_address0,
  input  logic [7:0]  read_address1,
  input  logic [7:0]  read_address2,
  output logic [31:0] read_data0,
  output logic [31:0] read_data1,
  output logic [31:0] read_data2
);

  localparam logic [7:0] LAST_WORD = 8'd167;

  logic        port_valid;
  logic        port_ready;
  logic [31:0] port_word;
  logic [3:0]  port_subframe;
  logic [3:0]  port_subcarrier;

  logic        accepted;
  logic        started;
  logic [3:0]  reference_tag;
  logic        in_order;
  logic [7:0]  next_word;
  logic [3:0]  next_subcarrier;
  logic [2:0]  target;
  logic [2:0]  blocked;

  logic        new_subframe;
  logic        start_ok;
  logic        step_ok;
  logic        position_error;
  logic        writable;
  logic        error_seen;
  logic [2:0]  match;
  logic [2:0]  start_select;

  logic [2:0]  write_select;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [2:0]  write_now;

  logic [7:0]  read_address [3];
  logic [31:0] read_data [3];

  // Register the link at the ports. port_ready keeps re_ready of the same
  // edge, since an RE offered in the cycle before re_ready rises is not taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_ready <= re_ready;
      port_valid <= re_valid;
    end
  end

  // Close the link on the early reset, which falls five edges before the
  // core enters reset, so that no RE is taken on the edge where it does.
  always_ff @(posedge clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      re_ready <= 1'b0;
    end else begin
      re_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= {re_q, re_i};
    port_subframe <= re_subframe;
    port_subcarrier <= re_subcarrier;
  end

  // Check the position of each accepted RE
  assign accepted = port_valid & port_ready;
  assign new_subframe = ~started | (port_subframe != reference_tag);
  assign start_ok = accepted & new_subframe & (port_subcarrier == 4'd0);
  assign step_ok = accepted & ~new_subframe & in_order
                 & (port_subcarrier == next_subcarrier) & (next_word != LAST_WORD + 8'd1);
  assign position_error = accepted & ~start_ok & ~step_ok & (new_subframe | in_order);

  // Pick the lowest armed buffer whose tag matches. The subframe of the first
  // RE after reset is followed like any other but never written.
  assign writable = started & ~freeze;
  assign match[0] = (port_subframe == subframe_tag0) & arm[0] & ~blocked[0];
  assign match[1] = (port_subframe == subframe_tag1) & arm[1] & ~blocked[1];
  assign match[2] = (port_subframe == subframe_tag2) & arm[2] & ~blocked[2];
  assign start_select[0] = match[0] & writable;
  assign start_select[1] = match[1] & ~match[0] & writable;
  assign start_select[2] = match[2] & ~match[1] & ~match[0] & writable;

  // Follow the subframe position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      reference_tag <= 4'd0;
      in_order <= 1'b0;
      next_word <= 8'd0;
      next_subcarrier <= 4'd0;
      target <= 3'b000;
    end else begin
      if (accepted) begin
        started <= 1'b1;
        reference_tag <= port_subframe;
      end

      if (start_ok | step_ok) begin
        next_word <= start_ok ? 8'd1 : next_word + 8'd1;
        next_subcarrier <= (port_subcarrier == 4'd11) ? 4'd0 : port_subcarrier + 4'd1;
      end

      if (start_ok) begin
        in_order <= 1'b1;
      end else if (position_error) begin
        in_order <= 1'b0;
      end

      if (start_ok) begin
        target <= start_select;
      end else if (position_error | freeze) begin
        target <= 3'b000;
      end
    end
  end

  // Queue the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 3'b000;
    end else if (start_ok) begin
      write_select <= start_select;
    end else if (step_ok & ~freeze) begin
      write_select <= target;
    end else begin
      write_select <= 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= start_ok ? 8'd0 : next_word;
    write_data <= port_word;
  end

  // Drop a queued write once an occasion has started
  assign write_now = write_select & ~{3{freeze}};

  // Count position errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      re_errors <= 16'd0;
    end else begin
      error_seen <= position_error;
      if (error_clear) begin
        re_errors <= 16'd0;
      end else if (error_seen & (re_errors != 16'hffff)) begin
        re_errors <= re_errors + 16'd1;
      end
    end
  end

  // Update the buffer flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 3'b000;
      buffer_done <= 3'b000;
      blocked <= 3'b000;
    end else begin
      for (int b = 0; b < 3; b++) begin
        buffer_done[b] <= write_now[b] & (write_address == LAST_WORD);

        if (write_now[b] & (write_address == LAST_WORD)) begin
          complete[b] <= 1'b1;
        end else if (write_now[b] & (write_address == 8'd0)) begin
          complete[b] <= 1'b0;
        end

        // Hold a completed buffer until its ARM bit has been seen low, so
        // that a late clear of ARM cannot let a second subframe in.
        if (write_now[b] & (write_address == LAST_WORD)) begin
          blocked[b] <= 1'b1;
        end else if (~arm[b]) begin
          blocked[b] <= 1'b0;
        end
      end
    end
  end

  // Capture buffers
  assign read_address[0] = read_address0;
  assign read_address[1] = read_address1;
  assign read_address[2] = read_address2;

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    ncm_sram_256x32 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (write_now[b] | read_enable[b]),
      .write     (write_now[b]),
      .address   (write_now[b] ? write_address : read_address[b]),
      .write_data(write_data),
      .read_data (read_data[b])
    );
  end

  assign read_data0 = read_data[0];
  assign read_data1 = read_data[1];
  assign read_data2 = read_data[2];

endmodule
