// Lockstep test of two RTL versions
module ncm_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 3.255;
  localparam real PI = 3.141592653589793;

  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] COMMAND       = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] THRESHOLD     = 12'h00C;
  localparam logic [11:0] SUBFRAME_TAGS = 12'h010;
  localparam logic [11:0] ARM           = 12'h014;
  localparam logic [11:0] CAND_COUNT    = 12'h018;
  localparam logic [11:0] RE_ERRORS     = 12'h01C;
  localparam logic [11:0] RSSI          = 12'h020;
  localparam logic [11:0] CYCLES        = 12'h024;
  localparam logic [11:0] INFO          = 12'h028;
  localparam logic [11:0] TABLE         = 12'h100;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Occasions end within 56,700 clk cycles of START
  localparam int OCCASION_LIMIT = 60000;

  // Requests that the block ignores while BUSY are sent only this long after
  // START, since an occasion with complete buffers runs about 38,000 cycles.
  localparam int IGNORED_WINDOW = 30000;

  typedef enum int {
    UNDISTURBED,
    CORE_RESET,
    AXI_RESET
  } disturbance_t;

  // ---------------------------------------------------------------------
  // Ports

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;

  logic        re_valid;
  logic [15:0] re_i;
  logic [15:0] re_q;
  logic [3:0]  re_subframe;
  logic [3:0]  re_subcarrier;

  logic        s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rready;

  logic [15:0] reference_scan_out;
  logic        reference_re_ready;
  logic        reference_awready;
  logic        reference_wready;
  logic        reference_bvalid;
  logic [1:0]  reference_bresp;
  logic        reference_arready;
  logic        reference_rvalid;
  logic [31:0] reference_rdata;
  logic [1:0]  reference_rresp;
  logic        reference_irq_done;

  logic [15:0] design_scan_out;
  logic        design_re_ready;
  logic        design_awready;
  logic        design_wready;
  logic        design_bvalid;
  logic [1:0]  design_bresp;
  logic        design_arready;
  logic        design_rvalid;
  logic [31:0] design_rdata;
  logic [1:0]  design_rresp;
  logic        design_irq_done;

  reference_ncm u_reference (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (reference_scan_out),
    .re_valid     (re_valid),
    .re_ready     (reference_re_ready),
    .re_i         (re_i),
    .re_q         (re_q),
    .re_subframe  (re_subframe),
    .re_subcarrier(re_subcarrier),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(reference_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (reference_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (reference_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (reference_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(reference_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (reference_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (reference_rdata),
    .s_axi_rresp  (reference_rresp),
    .irq_done     (reference_irq_done)
  );

  ncm u_design (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (design_scan_out),
    .re_valid     (re_valid),
    .re_ready     (design_re_ready),
    .re_i         (re_i),
    .re_q         (re_q),
    .re_subframe  (re_subframe),
    .re_subcarrier(re_subcarrier),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(design_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (design_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (design_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (design_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(design_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (design_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (design_rdata),
    .s_axi_rresp  (design_rresp),
    .irq_done     (design_irq_done)
  );

  // ---------------------------------------------------------------------
  // Random numbers
  // Each process draws from a stream of its own, so that the order in which
  // processes run at one edge cannot change the stimulus.

  localparam int RE_STREAM      = 0;
  localparam int BUS_STREAM     = 1;
  localparam int CONTROL_STREAM = 2;

  logic [63:0] random_state [3];
  int unsigned seed;

  function automatic logic [31:0] draw(input int stream);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic int below(input int stream, input int limit);
    return int'(draw(stream) % limit);
  endfunction

  function automatic int between(input int stream, input int low, input int high);
    return low + below(stream, high - low + 1);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return below(stream, 100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  // axi_clk rises on every second rising edge of clk. A phase shift request
  // stretches one low phase of axi_clk by a clk period.

  bit  clocks_ready;
  bit  axi_phase;
  bit  phase_shift_request;
  int  phase_shifts;
  longint clk_cycle;
  longint axi_cycle;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    wait (clocks_ready);
    fork
      forever begin
        #(HALF_PERIOD);
        clk = ~clk;
      end
      begin
        if (axi_phase) begin
          #(2.0 * HALF_PERIOD);
        end
        #(HALF_PERIOD);
        forever begin
          axi_clk = ~axi_clk;
          #(2.0 * HALF_PERIOD);
          if (!axi_clk && phase_shift_request) begin
            #(2.0 * HALF_PERIOD);
            phase_shift_request = 1'b0;
            phase_shifts++;
          end
        end
      end
    join_none
  end

  always @(posedge clk) begin
    clk_cycle++;
  end

  always @(posedge axi_clk) begin
    axi_cycle++;
  end

  // ---------------------------------------------------------------------
  // Comparison of every output in every clk cycle
  // Outputs change on rising edges only, so the falling edge of clk sees
  // each clk cycle and each half of every axi_clk cycle settled.

  longint compared_cycles;
  longint unknown_cycles;
  bit     released;

  task automatic mismatch(input string port, input logic [31:0] reference_value, input logic [31:0] design_value);
    $display("lockstep: FAIL first mismatch at clk cycle %0d (axi_clk cycle %0d, %0.1f ns): %s reference 0x%0h design 0x%0h",
             clk_cycle, axi_cycle, $realtime, port, reference_value, design_value);
    report();
    $error("lockstep: %s differs at clk cycle %0d", port, clk_cycle);
    $finish;
  endtask

  always @(negedge clk) begin
    compared_cycles++;
    if (released && $isunknown({reference_re_ready, reference_scan_out, reference_awready, reference_wready,
                                reference_bvalid, reference_bresp, reference_arready, reference_rvalid,
                                reference_rdata, reference_rresp, reference_irq_done})) begin
      unknown_cycles++;
    end
    if (reference_re_ready !== design_re_ready) begin
      mismatch("re_ready", 32'(reference_re_ready), 32'(design_re_ready));
    end
    if (reference_scan_out !== design_scan_out) begin
      mismatch("scan_out", 32'(reference_scan_out), 32'(design_scan_out));
    end
    if (reference_awready !== design_awready) begin
      mismatch("s_axi_awready", 32'(reference_awready), 32'(design_awready));
    end
    if (reference_wready !== design_wready) begin
      mismatch("s_axi_wready", 32'(reference_wready), 32'(design_wready));
    end
    if (reference_bvalid !== design_bvalid) begin
      mismatch("s_axi_bvalid", 32'(reference_bvalid), 32'(design_bvalid));
    end
    if (reference_bresp !== design_bresp) begin
      mismatch("s_axi_bresp", 32'(reference_bresp), 32'(design_bresp));
    end
    if (reference_arready !== design_arready) begin
      mismatch("s_axi_arready", 32'(reference_arready), 32'(design_arready));
    end
    if (reference_rvalid !== design_rvalid) begin
      mismatch("s_axi_rvalid", 32'(reference_rvalid), 32'(design_rvalid));
    end
    if (reference_rdata !== design_rdata) begin
      mismatch("s_axi_rdata", reference_rdata, design_rdata);
    end
    if (reference_rresp !== design_rresp) begin
      mismatch("s_axi_rresp", 32'(reference_rresp), 32'(design_rresp));
    end
    if (reference_irq_done !== design_irq_done) begin
      mismatch("irq_done", 32'(reference_irq_done), 32'(design_irq_done));
    end
  end

  // ---------------------------------------------------------------------
  // Resets
  // The pins follow the requests on clock edges. In the test_mode stretch
  // the controller drives them directly between edges instead.

  bit core_reset_request;
  bit axi_reset_request;
  bit direct_resets;

  always @(posedge clk) begin
    if (!direct_resets) begin
      rst_n <= !core_reset_request;
    end
  end

  // ---------------------------------------------------------------------
  // Cells of the current occasion
  // The RE source builds the NSSS subframe and the two NRS subframes from
  // these. Each cell's NRS pairs are set in the descrambled domain: the two
  // slots of a pair hold gain + residual and gain - residual, which sets the
  // measured SINR.

  int cell_count;
  int cell_id [4];
  int cell_amplitude [4];
  int cell_turn [4];
  int cell_ramp [4];
  int cell_gain [4];
  int cell_residual [4];
  int nsss_noise;
  int nrs_noise;
  int shadow_tag [3];
  int threshold;

  function automatic logic [15:0] saturate16(input int value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  // Bits c(218) to c(221) of the Gold sequence for c_init
  function automatic logic [3:0] gold_bits(input logic [30:0] c_init);
    logic [30:0] x1;
    logic [30:0] x2;
    logic [3:0]  bits;
    x1 = 31'd1;
    x2 = c_init;
    for (int k = 0; k < 1600 + 222; k++) begin
      if (k >= 1600 + 218) begin
        bits[k - 1600 - 218] = x1[0] ^ x2[0];
      end
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return bits;
  endfunction

  function automatic int noise(input int level);
    return level == 0 ? 0 : between(RE_STREAM, -level, level);
  endfunction

  localparam int HADAMARD [4] = '{0, 31, 63, 127};

  // NSSS of every cell with its turn and timing ramp, over noise
  function automatic void nsss_subframe(output logic [31:0] words [168]);
    for (int word = 0; word < 168; word++) begin
      real y_i;
      real y_q;
      y_i = noise(nsss_noise);
      y_q = noise(nsss_noise);
      if (word >= 36) begin
        int n;
        int n_wrapped;
        int m;
        n = word - 36;
        n_wrapped = n % 131;
        m = n % 128;
        for (int c = 0; c < cell_count; c++) begin
          int  root;
          int  row;
          int  phase_index;
          real sign;
          real angle;
          real turn;
          root = cell_id[c] % 126 + 3;
          row = cell_id[c] / 126;
          phase_index = (root * ((n_wrapped * (n_wrapped + 1) / 2) % 131)) % 131;
          sign = $countones(m & HADAMARD[row]) % 2 ? -1.0 : 1.0;
          angle = -2.0 * PI * phase_index / 131.0;
          turn = PI / 2.0 * cell_turn[c] + 2.0 * PI * (n % 12) * cell_ramp[c] / 256.0;
          y_i += sign * cell_amplitude[c] * $cos(angle + turn);
          y_q += sign * cell_amplitude[c] * $sin(angle + turn);
        end
      end
      words[word] = {saturate16(int'(y_q)), saturate16(int'(y_i))};
    end
  endfunction

  // NRS of every cell in one subframe, over noise
  function automatic void nrs_subframe(input int tag, output logic [31:0] words [168]);
    for (int word = 0; word < 168; word++) begin
      words[word] = {saturate16(noise(nrs_noise)), saturate16(noise(nrs_noise))};
    end
    for (int c = 0; c < cell_count; c++) begin
      int gain_i;
      int gain_q;
      int turn;
      turn = below(RE_STREAM, 4);
      gain_i = turn == 0 ? cell_gain[c] : turn == 2 ? -cell_gain[c] : 0;
      gain_q = turn == 1 ? cell_gain[c] : turn == 3 ? -cell_gain[c] : 0;
      for (int symbol = 5; symbol <= 6; symbol++) begin
        for (int t = 0; t < 2; t++) begin
          int residual_i;
          int residual_q;
          int subcarrier;
          turn = below(RE_STREAM, 4);
          residual_i = turn == 0 ? cell_residual[c] : turn == 2 ? -cell_residual[c] : 0;
          residual_q = turn == 1 ? cell_residual[c] : turn == 3 ? -cell_residual[c] : 0;
          subcarrier = 6 * t + ((symbol == 5 ? 0 : 3) + cell_id[c] % 6) % 6;
          for (int slot = 0; slot < 2; slot++) begin
            int          slot_number;
            logic [30:0] c_init;
            logic [3:0]  bits;
            int          sign_r;
            int          sign_q;
            int          h_i;
            int          h_q;
            slot_number = 2 * tag + slot;
            c_init = 31'((1 << 10) * (7 * (slot_number + 1) + symbol + 1) * (2 * cell_id[c] + 1)
                         + 2 * cell_id[c] + 1);
            bits = gold_bits(c_init);
            sign_r = bits[2 * t] ? -1 : 1;
            sign_q = bits[2 * t + 1] ? -1 : 1;
            h_i = slot == 0 ? gain_i + residual_i : gain_i - residual_i;
            h_q = slot == 0 ? gain_q + residual_q : gain_q - residual_q;
            words[12 * (7 * slot + symbol) + subcarrier] = {saturate16((h_i * sign_q + h_q * sign_r) / 2),
                                                            saturate16((h_i * sign_r - h_q * sign_q) / 2)};
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // RE source
  // Subframes follow the radio frame's order, with random gaps, tags,
  // shortened subframes and position errors. ready is an output, so the
  // source offers each RE until a rising edge sees valid and ready.

  logic [39:0] re_queue [$];
  int  last_tag;
  int  gap;
  int  valid_percent;
  longint re_transfers;
  int  subframes_sent;
  int  errors_sent;

  function automatic void next_subframe();
    logic [31:0] words [168];
    int tag;
    int length;
    int error_at;

    if (chance(RE_STREAM, 3)) begin
      gap = below(RE_STREAM, 1500);
    end
    valid_percent = chance(RE_STREAM, 40) ? 100 : between(RE_STREAM, 30, 95);

    // choose the tag
    if (chance(RE_STREAM, 90)) begin
      tag = (last_tag + 1) % 10;
    end else if (chance(RE_STREAM, 80)) begin
      tag = below(RE_STREAM, 10);
    end else begin
      tag = between(RE_STREAM, 10, 15);
    end
    last_tag = tag;

    // fill the words
    if (tag == shadow_tag[0]) begin
      nsss_subframe(words);
    end else if (tag == shadow_tag[1] || tag == shadow_tag[2]) begin
      nrs_subframe(tag, words);
    end else begin
      int level;
      level = chance(RE_STREAM, 20) ? 32767 : below(RE_STREAM, 4000);
      for (int word = 0; word < 168; word++) begin
        words[word] = {saturate16(noise(level)), saturate16(noise(level))};
      end
    end

    // queue the REs, some subframes short or with a position error
    length = chance(RE_STREAM, 4) ? between(RE_STREAM, 1, 167) : 168;
    error_at = chance(RE_STREAM, 6) ? below(RE_STREAM, length) : -1;
    for (int word = 0; word < length; word++) begin
      logic [3:0] subframe;
      logic [3:0] subcarrier;
      subframe = 4'(tag);
      subcarrier = 4'(word % 12);
      if (word == error_at) begin
        errors_sent++;
        case (below(RE_STREAM, 3))
          0: subcarrier = 4'(between(RE_STREAM, 12, 15));
          1: subcarrier = 4'((word + between(RE_STREAM, 1, 11)) % 12);
          default: subframe = 4'((tag + between(RE_STREAM, 1, 9)) % 10);
        endcase
      end
      re_queue.push_back({subframe, subcarrier, words[word]});
    end
    subframes_sent++;
  endfunction

  always @(posedge clk) begin
    if (re_valid && reference_re_ready) begin
      void'(re_queue.pop_front());
      re_transfers++;
    end
    if (re_queue.size() == 0) begin
      next_subframe();
    end

    // offer the next RE, or noise with valid low
    if (gap > 0) begin
      gap--;
    end
    if (gap == 0 && chance(RE_STREAM, valid_percent)) begin
      re_valid <= 1'b1;
      {re_subframe, re_subcarrier, re_q, re_i} <= re_queue[0];
    end else begin
      re_valid <= 1'b0;
      {re_subframe, re_subcarrier, re_q, re_i} <= {draw(RE_STREAM), draw(RE_STREAM)};
    end
    scan_in <= 16'(draw(RE_STREAM));
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master
  // One write and one read can be outstanding, each on its own channels. A
  // request waits its delay in axi_clk cycles before its valid rises, and 0
  // presents it at the next edge. While the AXI reset is requested the
  // master is in reset too: it drops every request, answered or not.

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          delay;
  } request_t;

  typedef enum int {
    CHANNEL_IDLE,
    CHANNEL_DELAY,
    CHANNEL_ADDRESS,
    CHANNEL_RESPONSE
  } channel_t;

  request_t   write_queue [$];
  request_t   read_queue [$];
  channel_t   write_state;
  channel_t   read_state;
  int         write_wait;
  int         read_wait;
  int         address_hold;
  int         data_hold;
  bit         address_sent;
  bit         data_sent;
  request_t   write_now;
  request_t   read_now;

  int         writes_queued;
  int         writes_finished;
  int         reads_queued;
  int         reads_finished;
  logic [1:0] write_response [int];
  logic [1:0] read_response [int];
  logic [31:0] read_value [int];
  bit         write_dropped [int];
  bit         read_dropped [int];

  int writes_okay;
  int writes_error;
  int reads_okay;
  int reads_error;
  int transfers_dropped;
  int irq_rises;
  logic irq_before;
  int crossings;

  function automatic void present_write();
    address_sent = 1'b0;
    data_sent = 1'b0;
    address_hold = write_now.delay == 0 ? 0 : below(BUS_STREAM, 3);
    data_hold = write_now.delay == 0 ? 0 : below(BUS_STREAM, 3);
    write_state = CHANNEL_ADDRESS;
  endfunction

  function automatic void drop_all();
    if (write_state != CHANNEL_IDLE) begin
      write_dropped[writes_finished] = 1'b1;
      writes_finished++;
      transfers_dropped++;
    end
    if (read_state != CHANNEL_IDLE) begin
      read_dropped[reads_finished] = 1'b1;
      reads_finished++;
      transfers_dropped++;
    end
    while (write_queue.size() > 0) begin
      void'(write_queue.pop_front());
      write_dropped[writes_finished] = 1'b1;
      writes_finished++;
      transfers_dropped++;
    end
    while (read_queue.size() > 0) begin
      void'(read_queue.pop_front());
      read_dropped[reads_finished] = 1'b1;
      reads_finished++;
      transfers_dropped++;
    end
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
  endfunction

  always @(posedge axi_clk) begin
    if (!direct_resets) begin
      axi_rst_n <= !axi_reset_request;
    end
    if (reference_irq_done === 1'b1 && irq_before !== 1'b1) begin
      irq_rises++;
    end
    irq_before = reference_irq_done;

    // Count the requests passed to the core since the last reset of either
    // domain: the AXI side toggles its request line for each one it accepts
    // and clears the line in either reset, so the count's parity is the line.
    if (core_reset_request || axi_reset_request) begin
      crossings = 0;
    end else if ((s_axi_awvalid && reference_awready === 1'b1) || (s_axi_arvalid && reference_arready === 1'b1)) begin
      crossings++;
    end

    if (axi_reset_request) begin
      drop_all();
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin

      // write channels
      case (write_state)
        CHANNEL_IDLE: begin
          if (write_queue.size() > 0) begin
            write_now = write_queue.pop_front();
            if (write_now.delay == 0) begin
              present_write();
            end else begin
              write_wait = write_now.delay;
              write_state = CHANNEL_DELAY;
            end
          end
        end
        CHANNEL_DELAY: begin
          write_wait--;
          if (write_wait == 0) begin
            present_write();
          end
        end
        CHANNEL_RESPONSE: begin
          if (reference_bvalid === 1'b1 && s_axi_bready) begin
            write_response[writes_finished] = reference_bresp;
            write_dropped[writes_finished] = 1'b0;
            if (reference_bresp == OKAY) begin
              writes_okay++;
            end else begin
              writes_error++;
            end
            writes_finished++;
            write_state = CHANNEL_IDLE;
          end
        end
        default: ;
      endcase

      if (write_state == CHANNEL_ADDRESS) begin
        if (s_axi_awvalid && reference_awready === 1'b1) begin
          address_sent = 1'b1;
        end
        if (s_axi_wvalid && reference_wready === 1'b1) begin
          data_sent = 1'b1;
        end
        if (address_sent && data_sent) begin
          write_state = CHANNEL_RESPONSE;
        end
      end

      s_axi_awvalid <= write_state == CHANNEL_ADDRESS && !address_sent && address_hold == 0;
      s_axi_wvalid <= write_state == CHANNEL_ADDRESS && !data_sent && data_hold == 0;
      if (address_hold > 0) begin
        address_hold--;
      end
      if (data_hold > 0) begin
        data_hold--;
      end
      s_axi_awaddr <= write_state == CHANNEL_ADDRESS ? write_now.address : 12'(draw(BUS_STREAM));
      s_axi_wdata <= write_state == CHANNEL_ADDRESS ? write_now.data : draw(BUS_STREAM);
      s_axi_wstrb <= write_state == CHANNEL_ADDRESS ? write_now.strobe : 4'(draw(BUS_STREAM));
      s_axi_bready <= write_state == CHANNEL_RESPONSE ? chance(BUS_STREAM, 60) : chance(BUS_STREAM, 20);

      // read channels
      case (read_state)
        CHANNEL_IDLE: begin
          if (read_queue.size() > 0) begin
            read_now = read_queue.pop_front();
            if (read_now.delay == 0) begin
              read_state = CHANNEL_ADDRESS;
            end else begin
              read_wait = read_now.delay;
              read_state = CHANNEL_DELAY;
            end
          end
        end
        CHANNEL_DELAY: begin
          read_wait--;
          if (read_wait == 0) begin
            read_state = CHANNEL_ADDRESS;
          end
        end
        CHANNEL_ADDRESS: begin
          if (s_axi_arvalid && reference_arready === 1'b1) begin
            read_state = CHANNEL_RESPONSE;
          end
        end
        CHANNEL_RESPONSE: begin
          if (reference_rvalid === 1'b1 && s_axi_rready) begin
            read_response[reads_finished] = reference_rresp;
            read_value[reads_finished] = reference_rdata;
            read_dropped[reads_finished] = 1'b0;
            if (reference_rresp == OKAY) begin
              reads_okay++;
            end else begin
              reads_error++;
            end
            reads_finished++;
            read_state = CHANNEL_IDLE;
          end
        end
        default: ;
      endcase

      s_axi_arvalid <= read_state == CHANNEL_ADDRESS;
      s_axi_araddr <= read_state == CHANNEL_ADDRESS ? read_now.address : 12'(draw(BUS_STREAM));
      s_axi_rready <= read_state == CHANNEL_RESPONSE ? chance(BUS_STREAM, 60) : chance(BUS_STREAM, 20);
    end
  end

  // ---------------------------------------------------------------------
  // Controller
  // It acts on falling edges of clk, between the edges where the master,
  // the RE source and the designs act.

  int     occasions_wanted;
  longint cycle_limit;
  int     occasions_completed;
  int     occasions_aborted;
  int     occasions_refused;
  int     occasion_lengths [$];
  int     table_full;
  int     entries_read;
  int     sinr_lowest;
  int     sinr_highest;
  int     sinr_none;
  int     core_resets;
  int     core_resets_in_occasion;
  int     core_resets_in_transfer;
  int     axi_resets;
  int     axi_resets_in_occasion;
  int     axi_resets_in_transfer;
  int     test_mode_resets;
  int     toggle_resets;
  int     toggle_resets_outstanding;
  int     toggle_resets_answered;
  int     first_cycle_accesses;
  bit     busy;

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
    if (clk_cycle > cycle_limit) begin
      $display("lockstep: FAIL the run passed %0d clk cycles", cycle_limit);
      report();
      $error("lockstep: cycle limit");
      $finish;
    end
  endtask

  function automatic int start_write(input logic [11:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe = 4'hF, input int delay = -1);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.delay = delay < 0 ? below(CONTROL_STREAM, 4) : delay;
    write_queue.push_back(request);
    writes_queued++;
    return writes_queued - 1;
  endfunction

  function automatic int start_read(input logic [11:0] address, input int delay = -1);
    request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.delay = delay < 0 ? below(CONTROL_STREAM, 4) : delay;
    read_queue.push_back(request);
    reads_queued++;
    return reads_queued - 1;
  endfunction

  task automatic finish_write(input int ticket, output logic [1:0] response, output bit dropped);
    while (writes_finished <= ticket) begin
      step();
    end
    dropped = write_dropped[ticket];
    response = dropped ? 2'bxx : write_response[ticket];
  endtask

  task automatic finish_read(input int ticket, output logic [31:0] data, output logic [1:0] response,
                             output bit dropped);
    while (reads_finished <= ticket) begin
      step();
    end
    dropped = read_dropped[ticket];
    response = dropped ? 2'bxx : read_response[ticket];
    data = dropped ? 'x : read_value[ticket];
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         dropped;
    finish_write(start_write(address, data, strobe), response, dropped);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         dropped;
    finish_read(start_read(address), data, response, dropped);
  endtask

  function automatic bit transfer_open();
    return write_state != CHANNEL_IDLE || read_state != CHANNEL_IDLE
           || write_queue.size() > 0 || read_queue.size() > 0;
  endfunction

  task automatic wait_idle_bus();
    while (transfer_open()) begin
      step();
    end
  endtask

  // A transfer presented in the first cycle after a reset ends
  function automatic void first_access();
    logic [11:0] address;
    address = chance(CONTROL_STREAM, 50) ? STATUS : 12'(4 * below(CONTROL_STREAM, 12));
    if (read_state == CHANNEL_IDLE && read_queue.size() == 0 && chance(CONTROL_STREAM, 60)) begin
      void'(start_read(address, 0));
    end else if (write_state == CHANNEL_IDLE && write_queue.size() == 0) begin
      void'(start_write(chance(CONTROL_STREAM, 50) ? THRESHOLD : CTRL, draw(CONTROL_STREAM), 4'hF, 0));
    end else begin
      void'(start_read(address, 0));
    end
  endfunction

  function automatic void default_tags();
    shadow_tag = '{9, 1, 4};
  endfunction

  // Core reset alone, held 4 to 12 axi_clk cycles
  task automatic core_reset(input bit shift_phase);
    core_resets++;
    if (busy) begin
      core_resets_in_occasion++;
    end
    if (transfer_open()) begin
      core_resets_in_transfer++;
    end
    core_reset_request = 1'b1;
    busy = 1'b0;
    step(3);
    if (shift_phase) begin
      phase_shift_request = 1'b1;
    end
    step(2 * between(CONTROL_STREAM, 4, 12));
    default_tags();
    if (chance(CONTROL_STREAM, 50)) begin
      step(below(CONTROL_STREAM, 2));
    end
    first_access();
    core_reset_request = 1'b0;
    first_cycle_accesses++;
  endtask

  // AXI reset alone, held 4 to 10 axi_clk cycles
  task automatic axi_reset();
    axi_resets++;
    if (busy) begin
      axi_resets_in_occasion++;
    end
    if (transfer_open()) begin
      axi_resets_in_transfer++;
    end
    axi_reset_request = 1'b1;
    step(2 * between(CONTROL_STREAM, 4, 10) + below(CONTROL_STREAM, 2));
    while (transfer_open()) begin
      step();
    end
    first_access();
    axi_reset_request = 1'b0;
    first_cycle_accesses++;
  endtask

  // Every register, as after each reset
  task automatic read_registers();
    logic [31:0] data;
    for (int index = 0; index < 12; index++) begin
      read_register(12'(4 * index), data);
    end
  endtask

  // Reset of one domain a few cycles into the last of one to three
  // transfers, then every register
  // The writes are ones whose effect a register shows, and the next occasion
  // writes each of them again.
  task automatic reset_in_transfer(input disturbance_t domain, input bit shift_phase = 1'b0);
    logic [11:0] address;
    int          transfers;
    transfers = between(CONTROL_STREAM, 1, 3);
    for (int index = 0; index < transfers; index++) begin
      if (index > 0) begin
        wait_idle_bus();
      end
      if (chance(CONTROL_STREAM, 25)) begin
        address = chance(CONTROL_STREAM, 50) ? STATUS : TABLE + 12'(4 * below(CONTROL_STREAM, 128));
        void'(start_read(address, 0));
      end else begin
        case (below(CONTROL_STREAM, 5))
          0: address = CTRL;
          1: address = THRESHOLD;
          2: address = SUBFRAME_TAGS;
          3: address = ARM;
          default: address = RE_ERRORS;
        endcase
        void'(start_write(address, draw(CONTROL_STREAM), 4'hF, 0));
      end
    end
    step(below(CONTROL_STREAM, 9));
    if (domain == CORE_RESET) begin
      core_reset(shift_phase);
    end else begin
      axi_reset();
    end
    wait_idle_bus();
    read_registers();
  endtask

  // Core reset 0 to 40 clk cycles after a request crosses with the request
  // toggle at 1, then every register
  // A core that takes the request again after its reset shows it at the
  // next read. Each seed's first two requests are SUBFRAME_TAGS writes that
  // change every tag, whose effect no access after the reset hides.
  task automatic reset_after_crossing();
    logic [31:0] data;
    logic [31:0] tags;
    int          kind;
    int          ticket;
    int          offset;
    bit          write;
    bit          answered;

    // make the request the odd one since the last reset
    wait_idle_bus();
    repeat (below(CONTROL_STREAM, 3)) begin
      read_register(12'(4 * below(CONTROL_STREAM, 12)), data);
    end
    if (crossings % 2 == 1) begin
      read_register(STATUS, data);
    end

    // send the request
    kind = toggle_resets < 2 ? 0 : below(CONTROL_STREAM, 4);
    write = kind != 3;
    case (kind)
      0: begin
        do begin
          tags = draw(CONTROL_STREAM) & 32'h000F_0F0F;
        end while (tags[3:0] == 4'd9 || tags[11:8] == 4'd1 || tags[19:16] == 4'd4);
        ticket = start_write(SUBFRAME_TAGS, tags | (draw(CONTROL_STREAM) & 32'hFFF0_F0F0), 4'hF, 0);
      end
      1: ticket = start_write(THRESHOLD, 32'(below(CONTROL_STREAM, 384)), 4'hF, 0);
      2: ticket = start_write(CTRL, 32'd1, 4'hF, 0);
      default: ticket = start_read(chance(CONTROL_STREAM, 50) ? STATUS : TABLE + 12'(4 * below(CONTROL_STREAM, 128)), 0);
    endcase

    // reset the core once the AXI side has taken it
    while (!(write ? s_axi_awvalid && reference_awready === 1'b1 : s_axi_arvalid && reference_arready === 1'b1)) begin
      step();
    end
    offset = chance(CONTROL_STREAM, 40) ? 0 : chance(CONTROL_STREAM, 50) ? between(CONTROL_STREAM, 1, 3)
                                                                        : between(CONTROL_STREAM, 4, 40);
    step(offset);
    answered = write ? writes_finished > ticket : reads_finished > ticket;
    core_reset(1'b0);
    wait_idle_bus();
    toggle_resets++;
    if (answered) begin
      toggle_resets_answered++;
    end else if ((write ? write_response[ticket] : read_response[ticket]) == SLVERR) begin
      toggle_resets_outstanding++;
    end
    read_registers();
  endtask

  // One random transfer of the traffic that runs beside an occasion
  task automatic random_transfer(input bit ignored_allowed);
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    data = draw(CONTROL_STREAM);
    strobe = chance(CONTROL_STREAM, 70) ? 4'hF : 4'(draw(CONTROL_STREAM));
    kind = below(CONTROL_STREAM, 100);
    if (kind < 35) begin
      void'(start_read(STATUS));
    end else if (kind < 50) begin
      void'(start_read(12'(4 * below(CONTROL_STREAM, 12)) | 12'(below(CONTROL_STREAM, 4))));
    end else if (kind < 60) begin
      void'(start_read(TABLE + 12'(4 * below(CONTROL_STREAM, 128))));
    end else if (kind < 64) begin
      void'(start_read(chance(CONTROL_STREAM, 50) ? 12'(between(CONTROL_STREAM, 'h02C, 'h0FF))
                                                  : 12'(between(CONTROL_STREAM, 'h300, 'hFFF))));
    end else if (kind < 70) begin
      void'(start_write(CTRL, {data[31:1], chance(CONTROL_STREAM, 80)}, strobe));
    end else if (kind < 74) begin
      void'(start_write(RE_ERRORS, data, strobe));
    end else if (kind < 78) begin
      void'(start_write(STATUS, data, strobe));
    end else if (kind < 82) begin
      void'(start_write(TABLE + 12'(4 * below(CONTROL_STREAM, 128)), data, strobe));
    end else if (kind < 85) begin
      void'(start_write(chance(CONTROL_STREAM, 50) ? 12'(between(CONTROL_STREAM, 'h02C, 'h0FF))
                                                   : 12'(between(CONTROL_STREAM, 'h300, 'hFFF)), data, strobe));
    end else if (kind < 88) begin
      void'(start_write(chance(CONTROL_STREAM, 50) ? CAND_COUNT : INFO, data, strobe));
    end else if (ignored_allowed) begin
      case (below(CONTROL_STREAM, 4))
        0: void'(start_write(COMMAND, data | 32'd1, strobe | 4'd1));
        1: void'(start_write(THRESHOLD, data, strobe));
        2: void'(start_write(SUBFRAME_TAGS, data, strobe));
        default: void'(start_write(ARM, data, strobe));
      endcase
    end else begin
      void'(start_read(CYCLES));
    end
  endtask

  // Cells, levels and limits of one occasion
  task automatic choose_cells(input int occasion);
    int roots [$];
    int shifts [$];
    cell_count = chance(CONTROL_STREAM, 10) ? below(CONTROL_STREAM, 2) : between(CONTROL_STREAM, 2, 4);
    for (int c = 0; c < cell_count; c++) begin
      int  id;
      int  class_of_cell;
      real sinr;
      real gain;
      real residual;

      // identities on distinct roots and NRS subcarriers
      do begin
        bit taken;
        id = below(CONTROL_STREAM, 504);
        taken = 1'b0;
        foreach (roots[index]) begin
          taken |= roots[index] == id % 126 || shifts[index] == id % 6;
        end
        if (!taken) begin
          break;
        end
      end while (1);
      roots.push_back(id % 126);
      shifts.push_back(id % 6);
      cell_id[c] = id;
      cell_amplitude[c] = c < 2 ? between(CONTROL_STREAM, 8000, 12000) : between(CONTROL_STREAM, 2000, 8000);
      cell_turn[c] = below(CONTROL_STREAM, 4);
      cell_ramp[c] = between(CONTROL_STREAM, -32, 31);

      // NRS gain and residual for a SINR class: the first two cells near
      // the two bounds of the SINR clamp, the others any class
      if (c < 2) begin
        class_of_cell = (occasion + c) % 2 ? 1 : chance(CONTROL_STREAM, 70) ? 3 : 4;
      end else begin
        class_of_cell = below(CONTROL_STREAM, 5);
      end
      case (class_of_cell)
        0: begin
          gain = between(CONTROL_STREAM, 200, 8000);
          residual = gain + between(CONTROL_STREAM, 1, int'(gain));
        end
        1: begin
          sinr = between(CONTROL_STREAM, -40, -22);
          residual = between(CONTROL_STREAM, 2000, 17000);
          gain = residual * $sqrt(1.0 + 2.0 * 10.0 ** (sinr / 10.0));
        end
        2: begin
          sinr = between(CONTROL_STREAM, -21, 38);
          residual = between(CONTROL_STREAM, 100, 8000);
          gain = residual * $sqrt(1.0 + 2.0 * 10.0 ** (sinr / 10.0));
          if (gain > 40000.0) begin
            residual = residual * 40000.0 / gain;
            gain = 40000.0;
          end
        end
        3: begin
          sinr = between(CONTROL_STREAM, 39, 60);
          gain = between(CONTROL_STREAM, 10000, 40000);
          residual = gain / $sqrt(1.0 + 2.0 * 10.0 ** (sinr / 10.0));
        end
        default: begin
          gain = between(CONTROL_STREAM, 2000, 40000);
          residual = 0.0;
        end
      endcase
      cell_gain[c] = int'(gain);
      cell_residual[c] = int'(residual);

      // Halve without remainder: the gain and the residual of a pair have
      // equal parity.
      if ((cell_gain[c] - cell_residual[c]) % 2 != 0) begin
        cell_gain[c]++;
      end
    end
    nsss_noise = chance(CONTROL_STREAM, 25) ? 0 : below(CONTROL_STREAM, 1500);
    nrs_noise = below(CONTROL_STREAM, 2000);
  endtask

  // Registers, with tags and threshold for the next occasion
  // The first three occasions to complete take the default threshold, 0
  // and a low one, in the order of the seed.
  int threshold_plan [3];

  task automatic configure();
    int tags [3];
    if (chance(CONTROL_STREAM, 50)) begin
      tags = '{9, 1, 4};
    end else begin
      tags[0] = below(CONTROL_STREAM, 10);
      do begin
        tags[1] = below(CONTROL_STREAM, 10);
      end while (tags[1] == tags[0]);
      do begin
        tags[2] = below(CONTROL_STREAM, 10);
      end while (tags[2] == tags[0] || tags[2] == tags[1]);
    end
    case (occasions_completed < 3 ? threshold_plan[occasions_completed] : below(CONTROL_STREAM, 4))
      0: threshold = 384;
      1: threshold = 0;
      2: threshold = between(CONTROL_STREAM, 100, 350);
      default: threshold = below(CONTROL_STREAM, 65536);
    endcase
    write_register(SUBFRAME_TAGS, {draw(CONTROL_STREAM) & 32'hFFF0_F0F0} | 32'(tags[2] << 16)
                                  | 32'(tags[1] << 8) | 32'(tags[0]));
    shadow_tag = tags;
    write_register(THRESHOLD, {draw(CONTROL_STREAM) & 32'hFFFF_0000} | 32'(threshold));
    write_register(CTRL, {draw(CONTROL_STREAM) & 32'hFFFF_FFFE} | 32'(chance(CONTROL_STREAM, 85)));
    if (chance(CONTROL_STREAM, 40)) begin
      write_register(RE_ERRORS, draw(CONTROL_STREAM));
    end
    write_register(STATUS, draw(CONTROL_STREAM));
    write_register(ARM, {draw(CONTROL_STREAM) & 32'hFFFF_FFF8} | 32'd7);
  endtask

  // Poll until every buffer holds a new subframe, or start early on purpose
  task automatic capture(input bit early, input bit reset_wanted, output bit captured);
    logic [31:0] status;
    logic [31:0] arm;
    longint      deadline;
    longint      reset_at;
    deadline = clk_cycle + 60000;
    reset_at = reset_wanted ? clk_cycle + between(CONTROL_STREAM, 200, 3000) : -1;
    captured = 1'b0;
    while (clk_cycle < deadline) begin
      step(between(CONTROL_STREAM, 50, 600));
      if (reset_at >= 0 && clk_cycle >= reset_at) begin
        reset_at = -1;
        if (chance(CONTROL_STREAM, 30)) begin
          core_reset(1'b0);
          wait_idle_bus();
          read_registers();
        end else begin
          reset_in_transfer(CORE_RESET);
        end
        wait_idle_bus();
        configure();
        continue;
      end
      read_register(STATUS, status);
      read_register(ARM, arm);
      if (chance(CONTROL_STREAM, 30)) begin
        random_transfer(1'b0);
      end
      if (early && status[10:8] != 3'b111 && status[10:8] != 3'b000) begin
        return;
      end
      if (arm[2:0] == 3'b000 && status[10:8] == 3'b111) begin
        captured = 1'b1;
        return;
      end
    end
  endtask

  // Start, traffic and the read of the results of one occasion
  // Each occasion that starts takes the next disturbance of the plan.
  disturbance_t plan [$];

  task automatic occasion(input int number, input bit early);
    disturbance_t disturbance;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] count;
    logic [1:0]  response;
    bit          dropped;
    bit          captured;
    bit          done;
    longint      start_cycle;
    longint      disturb_at;
    int          irq_before_start;
    int          resets;
    int          crossing_reset;

    choose_cells(number);
    configure();
    capture(early, chance(CONTROL_STREAM, 40), captured);

    // start
    wait_idle_bus();
    irq_before_start = irq_rises;
    write_register(COMMAND, {draw(CONTROL_STREAM) | 32'd1}, 4'hF);
    start_cycle = clk_cycle;
    read_register(STATUS, status);
    if (!status[0]) begin
      occasions_refused++;
      $display("lockstep: clk cycle %0d: occasion %0d ended at once, STATUS 0x%0h", clk_cycle, number, status);
      read_register(CYCLES, data);
      write_register(STATUS, 32'h6);
      return;
    end
    busy = 1'b1;
    disturbance = plan.size() > 0 ? plan.pop_front() : UNDISTURBED;
    $display("lockstep: clk cycle %0d: occasion %0d started, %0d cells, THRESHOLD %0d, %s", clk_cycle, number,
             cell_count, threshold,
             disturbance == CORE_RESET ? "core reset inside" : disturbance == AXI_RESET ? "AXI reset inside"
             : "undisturbed");

    // traffic until the end or a core reset
    disturb_at = disturbance == UNDISTURBED ? -1 : start_cycle + between(CONTROL_STREAM, 2000, IGNORED_WINDOW);
    done = 1'b0;
    while (!done) begin
      if (chance(CONTROL_STREAM, 20)) begin
        random_transfer(clk_cycle < start_cycle + IGNORED_WINDOW);
      end
      random_transfer(clk_cycle < start_cycle + IGNORED_WINDOW);
      wait_idle_bus();
      step(below(CONTROL_STREAM, chance(CONTROL_STREAM, 10) ? 3000 : 300));
      if (disturb_at >= 0 && clk_cycle >= disturb_at) begin
        disturb_at = -1;
        reset_in_transfer(disturbance, disturbance == CORE_RESET);
        if (disturbance == CORE_RESET) begin
          occasions_aborted++;
          $display("lockstep: clk cycle %0d: occasion %0d stopped by a core reset", clk_cycle, number);
          wait_idle_bus();
          return;
        end
        wait_idle_bus();
      end
      read_register(STATUS, status);
      done = !status[0] || irq_rises != irq_before_start;
      if (clk_cycle > start_cycle + OCCASION_LIMIT) begin
        $display("lockstep: FAIL occasion %0d of the reference still busy after %0d clk cycles", number,
                 OCCASION_LIMIT);
        report();
        $error("lockstep: occasion did not end");
        $finish;
      end
    end
    while (status[0]) begin
      step(below(CONTROL_STREAM, 20));
      read_register(STATUS, status);
    end
    busy = 1'b0;

    // results, the whole table and every register
    read_register(CYCLES, data);
    occasion_lengths.push_back(int'(data));
    read_register(CAND_COUNT, count);
    if (count == 32) begin
      table_full++;
    end
    occasions_completed++;
    $display("lockstep: clk cycle %0d: occasion %0d completed, OCCASION_CYCLES %0d, CAND_COUNT %0d", clk_cycle,
             number, data, count);
    for (int word = 0; word < 128; word++) begin
      int ticket;
      ticket = start_read(TABLE + 12'(4 * word));
      if (chance(CONTROL_STREAM, 10)) begin
        random_transfer(1'b0);
      end
      finish_read(ticket, data, response, dropped);

      // count the SINR codes at the clamp's bounds
      if (word % 4 == 2 && word / 4 < count && !dropped) begin
        entries_read++;
        sinr_lowest += data[15:8] == 8'hE9;
        sinr_highest += data[15:8] == 8'd40;
        sinr_none += data[15:8] == 8'h80;
      end
    end
    read_registers();
    write_register(STATUS, 32'h6);

    // Resets between occasions, one of them just after a request crosses.
    // The seed's first such reset comes twice in a row: a design that kept
    // its toggle through an earlier core reset may be out of step with the
    // count, and then the first reset brings it back for the second.
    resets = below(CONTROL_STREAM, 4);
    crossing_reset = below(CONTROL_STREAM, resets + 1);
    for (int index = 0; index <= resets; index++) begin
      if (index == crossing_reset) begin
        repeat (toggle_resets == 0 ? 2 : 1) begin
          reset_after_crossing();
        end
      end else begin
        reset_in_transfer(chance(CONTROL_STREAM, 50) ? CORE_RESET : AXI_RESET);
      end
    end
  endtask

  // test_mode at 1 with a reset of each domain through its pin
  task automatic test_mode_stretch();
    logic [31:0] data;
    wait_idle_bus();
    $display("lockstep: clk cycle %0d: test_mode 1 with a reset of each domain", clk_cycle);
    #1;
    test_mode = 1'b1;
    direct_resets = 1'b1;
    read_register(STATUS, data);

    step();
    #1;
    axi_rst_n = 1'b0;
    axi_reset_request = 1'b1;
    axi_resets++;
    test_mode_resets++;
    step(2 * between(CONTROL_STREAM, 4, 6) + 1);
    #1;
    first_access();
    axi_rst_n = 1'b1;
    axi_reset_request = 1'b0;
    first_cycle_accesses++;
    wait_idle_bus();
    read_registers();

    step(between(CONTROL_STREAM, 1, 40));
    #1;
    rst_n = 1'b0;
    core_reset_request = 1'b1;
    core_resets++;
    test_mode_resets++;
    step(2 * between(CONTROL_STREAM, 4, 6) + 1);
    #1;
    default_tags();
    first_access();
    rst_n = 1'b1;
    core_reset_request = 1'b0;
    first_cycle_accesses++;
    wait_idle_bus();
    read_registers();
    step(between(CONTROL_STREAM, 4, 20));
    #1;
    test_mode = 1'b0;
    direct_resets = 1'b0;
    step();
  endtask

  function automatic void report();
    string lengths;
    lengths = "";
    foreach (occasion_lengths[index]) begin
      lengths = {lengths, $sformatf(" %0d", occasion_lengths[index])};
    end
    $display("lockstep: seed %0d, axi_clk phase %0d, %0d phase shifts", seed, axi_phase, phase_shifts);
    $display("lockstep: %0d clk cycles (%0d axi_clk cycles) compared, reference outputs unknown in %0d after the first reset",
             compared_cycles, axi_cycle, unknown_cycles);
    $display("lockstep: occasions %0d completed, %0d stopped by a core reset, %0d ended at once; %0d with a full table",
             occasions_completed, occasions_aborted, occasions_refused, table_full);
    $display("lockstep: OCCASION_CYCLES of the completed occasions:%s", lengths);
    $display("lockstep: core resets %0d (%0d in an occasion, %0d in a transfer), AXI resets %0d (%0d in an occasion, %0d in a transfer), %0d with test_mode 1",
             core_resets, core_resets_in_occasion, core_resets_in_transfer, axi_resets, axi_resets_in_occasion,
             axi_resets_in_transfer, test_mode_resets);
    $display("lockstep: core resets just after a request crossed %0d: %0d answered SLVERR by the AXI side, %0d with the response taken, %0d with it on its way",
             toggle_resets, toggle_resets_outstanding, toggle_resets_answered,
             toggle_resets - toggle_resets_outstanding - toggle_resets_answered);
    $display("lockstep: AXI transfers %0d: writes %0d OKAY, %0d SLVERR; reads %0d OKAY, %0d SLVERR; %0d dropped by AXI resets; %0d presented in the first cycle after a reset",
             writes_okay + writes_error + reads_okay + reads_error + transfers_dropped, writes_okay, writes_error,
             reads_okay, reads_error, transfers_dropped, first_cycle_accesses);
    $display("lockstep: %0d table entries read, SINR -23 in %0d, +40 in %0d, -128 in %0d", entries_read,
             sinr_lowest, sinr_highest, sinr_none);
    $display("lockstep: %0d REs transferred in %0d subframes, %0d position errors sent, %0d irq_done rises",
             re_transfers, subframes_sent, errors_sent, irq_rises);
  endfunction

  initial begin
    logic [31:0] data;
    int          number;

    if (!$value$plusargs("seed=%d", seed) || seed == 0) begin
      seed = 1;
    end
    if (!$value$plusargs("occasions=%d", occasions_wanted)) begin
      occasions_wanted = 3;
    end
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 1000000;
    end
    random_state[RE_STREAM] = {32'h9E37_79B9, seed};
    random_state[BUS_STREAM] = {32'h85EB_CA6B, seed};
    random_state[CONTROL_STREAM] = {32'hC2B2_AE35, seed};
    for (int stream = 0; stream < 3; stream++) begin
      repeat (8) begin
        void'(draw(stream));
      end
    end

    // Both domains in reset from the start
    axi_phase = draw(CONTROL_STREAM) % 2;
    clocks_ready = 1'b1;
    test_mode = 1'b0;

    // Hold scan_en at 0 throughout: at 1 it opens every clock gate, and which
    // registers then load is the implementation's choice, not a behaviour of
    // the ports.
    scan_en = 1'b0;
    direct_resets = 1'b0;
    core_reset_request = 1'b1;
    axi_reset_request = 1'b1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_in = '0;
    re_valid = 1'b0;
    {re_subframe, re_subcarrier, re_q, re_i} = '0;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr} = '0;
    default_tags();
    last_tag = below(RE_STREAM, 10);
    $display("lockstep: seed %0d, %0d occasions, axi_clk rising on clk edge %0d of 2", seed, occasions_wanted,
             axi_phase + 1);

    step(2 * between(CONTROL_STREAM, 4, 8));
    if (chance(CONTROL_STREAM, 50)) begin
      axi_reset_request = 1'b0;
      step(below(CONTROL_STREAM, 8));
    end
    first_access();
    core_reset_request = 1'b0;
    axi_reset_request = 1'b0;
    first_cycle_accesses++;
    wait_idle_bus();
    released = 1'b1;
    read_registers();

    // Occasions, the first three that start each with one disturbance
    plan = '{CORE_RESET, AXI_RESET, UNDISTURBED};
    threshold_plan = '{0, 1, 2};
    for (int index = 2; index > 0; index--) begin
      int other;
      disturbance_t kept;
      int kept_threshold;
      other = below(CONTROL_STREAM, index + 1);
      kept = plan[index];
      plan[index] = plan[other];
      plan[other] = kept;
      other = below(CONTROL_STREAM, index + 1);
      kept_threshold = threshold_plan[index];
      threshold_plan[index] = threshold_plan[other];
      threshold_plan[other] = kept_threshold;
    end
    number = 0;
    while (occasions_completed < occasions_wanted) begin
      occasion(number, number == 1 || chance(CONTROL_STREAM, 20));
      if (number == 1) begin
        test_mode_stretch();
      end
      number++;
    end

    wait_idle_bus();
    step(100);
    report();
    $display("lockstep: PASS");
    $finish;
  end

endmodule
