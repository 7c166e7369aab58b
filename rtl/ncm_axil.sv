// AXI4-Lite slave
module ncm_axil (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        core_reset_n,
  input  logic        core_reset_early_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq_done,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        irq_level
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   write_taken;
  logic   read_taken;
  logic   response_taken;
  logic   response_here;

  assign write_taken    = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_taken     = s_axi_arready && s_axi_arvalid;
  assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);
  assign response_here  = response_toggle == request_toggle;

  // Transfer control
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      state           <= IDLE;
      s_axi_awready   <= 1'b0;
      s_axi_wready    <= 1'b0;
      s_axi_arready   <= 1'b0;
      s_axi_bvalid    <= 1'b0;
      s_axi_bresp     <= RESP_OKAY;
      s_axi_rvalid    <= 1'b0;
      s_axi_rresp     <= RESP_OKAY;
      s_axi_rdata     <= '0;
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_strobe  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (core_reset_early_n && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= ACCEPT;
          end else if (core_reset_early_n && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= ACCEPT;
          end
        end

        // Take the address, and pass the request to the core only after a
        // handshake. A master that enters reset drops its valids even after
        // the readies rose.
        ACCEPT: begin
          s_axi_awready  <= 1'b0;
          s_axi_wready   <= 1'b0;
          s_axi_arready  <= 1'b0;
          request_write  <= s_axi_awready;
          request_data   <= s_axi_wdata;
          request_strobe <= s_axi_wstrb;
          if (s_axi_awready) begin
            request_address <= s_axi_awaddr[11:2];
          end else begin
            request_address <= s_axi_araddr[11:2];
          end
          if (!write_taken && !read_taken) begin
            state <= IDLE;
          end else if (core_reset_early_n) begin
            request_toggle <= ~request_toggle;
            state          <= WAIT;
          end else begin
            s_axi_bvalid <= s_axi_awready;
            s_axi_bresp  <= RESP_SLVERR;
            s_axi_rvalid <= s_axi_arready;
            s_axi_rresp  <= RESP_SLVERR;
            s_axi_rdata  <= '0;
            state        <= RESPOND;
          end
        end

        // The early core reset answers a transfer with SLVERR in time for a
        // master that takes it at once to do so before the core enters
        // reset. The reset check comes first: the core clears its response
        // toggle in reset, which can make it equal the request toggle.
        WAIT: begin
          if (!core_reset_early_n) begin
            s_axi_bvalid <= request_write;
            s_axi_bresp  <= RESP_SLVERR;
            s_axi_rvalid <= ~request_write;
            s_axi_rresp  <= RESP_SLVERR;
            s_axi_rdata  <= '0;
            state        <= RESPOND;
          end else if (response_here) begin
            s_axi_bvalid <= request_write;
            s_axi_bresp  <= response_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rvalid <= ~request_write;
            s_axi_rresp  <= response_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata  <= response_data;
            state        <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // hold the toggle at 0 while the core is in reset
      if (!core_reset_n) begin
        request_toggle <= 1'b0;
      end
    end
  end

  // Interrupt
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      irq_done <= 1'b0;
    end else begin
      irq_done <= irq_level;
    end
  end

endmodule
