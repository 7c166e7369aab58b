// Comparison test of two RTL versions with different timing
package ncm_compare_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    ENTRY_READ,
    ENTRY_WRITE,
    ENTRY_IRQ,
    ENTRY_SUMMARY,
    ENTRY_POLL
  } entry_kind_t;

  // How the two designs' values of an entry must agree
  typedef enum int {
    RULE_EXACT,
    RULE_RESPONSE,
    RULE_CYCLES
  } rule_t;

  typedef struct {
    int          step;
    string       step_text;
    int          occasion;
    bit          occasion_result;
    bit          completed;
    int          candidates;
    string       what;
    entry_kind_t kind;
    rule_t       rule;
    bit          race;
    int          witness;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    bit          hung;
    bit          done;
    longint      cycle;
    int          polls;
    bit          poll_bad;
    string       poll_reason;
  } entry_t;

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

  function automatic string register_name(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= 12'h100 && word < 12'h300) begin
      int index;
      index = (int'(word) - 'h100) / 16;
      case (word[3:2])
        2'd0: return $sformatf("CAND_ID[%0d]", index);
        2'd1: return $sformatf("CAND_PEAK[%0d]", index);
        2'd2: return $sformatf("CAND_POWER[%0d]", index);
        default: return $sformatf("reserved word of entry %0d", index);
      endcase
    end
    case (word)
      CTRL:          return "CTRL";
      COMMAND:       return "COMMAND";
      STATUS:        return "STATUS";
      THRESHOLD:     return "THRESHOLD";
      SUBFRAME_TAGS: return "SUBFRAME_TAGS";
      ARM:           return "ARM";
      CAND_COUNT:    return "CAND_COUNT";
      RE_ERRORS:     return "RE_ERRORS";
      RSSI:          return "RSSI";
      CYCLES:        return "OCCASION_CYCLES";
      INFO:          return "INFO";
      default:       return $sformatf("unmapped 0x%03h", address);
    endcase
  endfunction

endpackage

// One design's stimulus thread: clocks, resets, RE link and AXI master
module ncm_compare_side #(
  parameter string NAME = "reference"
) (
  input  logic        clk,
  output logic        axi_clk,
  output logic        rst_n,
  output logic        axi_rst_n,
  output logic        test_mode,
  output logic        scan_en,
  output logic [15:0] scan_in,

  output logic        re_valid,
  input  logic        re_ready,
  output logic [15:0] re_i,
  output logic [15:0] re_q,
  output logic [3:0]  re_subframe,
  output logic [3:0]  re_subcarrier,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        irq_done
);

  timeunit 1ns;
  timeprecision 1ps;

  import ncm_compare_pkg::*;

  localparam real PI = 3.141592653589793;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // An occasion must end within 56,700 clk cycles of START.
  localparam int OCCASION_LIMIT = 70000;

  // Window of the program inside an occasion
  // The program inside an occasion, its closing STATUS read included, ends
  // within WINDOW clk cycles of the poll that saw BUSY. The reference's
  // shortest occasion takes 37,770 cycles (an empty table), and a design's
  // occasions take 0 to DELTA_MAX cycles more than the reference's, so a
  // transfer that either side ends inside the window meets BUSY in both. The
  // margin of 500 cycles covers the poll that saw BUSY, which ends up to one
  // poll (10 cycles on the reference) after BUSY rises, and the closing read,
  // with AXI responses many times slower than the reference's. The closing
  // read must find BUSY on the reference, or the run has no verdict.
  localparam int SHORTEST_OCCASION = 37770;
  localparam int WINDOW = SHORTEST_OCCASION - 500;

  // The last reads start LAST_READS cycles before the window ends, and the
  // steps before them start at least SLOT_TAIL cycles before that, which
  // is more than the longest step takes.
  localparam int LAST_READS = 500;
  localparam int SLOT_TAIL = 2500;

  localparam int POLL_INTERVAL = 200;
  localparam int TRANSFER_LIMIT = 4000;

  // Cycles after the last RE of a delivery, or the last transfer before a
  // reset, before the program goes on
  localparam int SETTLE = 100;

  typedef enum int {
    UNDISTURBED,
    CORE_RESET,
    AXI_RESET,
    REFUSED
  } disturbance_t;

  typedef enum int {
    QUIET,
    AT_HANDSHAKE,
    RESPONSE_WAITING,
    PRESENTED_IN_RESET,
    IN_SUBFRAME,
    AFTER_WRITE
  } variant_t;

  typedef enum int {
    EVENT_CORE_QUIET,
    EVENT_CORE_HANDSHAKE,
    EVENT_CORE_RESPONSE,
    EVENT_CORE_PRESENTED,
    EVENT_CORE_SUBFRAME,
    EVENT_CORE_AFTER_WRITE,
    EVENT_AXI_QUIET,
    EVENT_AXI_TRANSFER,
    EVENT_AXI_RESPONSE,
    EVENT_TEST_MODE
  } event_t;

  // Where a random transfer is sent: inside an occasion, between occasions
  // with the RE link quiet, or beside a delivery on the RE link
  typedef enum int {
    IN_OCCASION,
    BETWEEN,
    BESIDE_DELIVERY
  } place_t;

  typedef enum int {
    CONTENT_NSSS,
    CONTENT_NRS,
    CONTENT_NOISE
  } content_t;

  entry_t log [$];
  bit     finished;
  bit     program_error;

  // ---------------------------------------------------------------------
  // Random program
  // Every draw is made by the program thread in program order, never in a
  // loop whose length depends on the design's timing, so both sides draw
  // the same numbers at the same program points.

  logic [63:0] random_state;
  int unsigned seed;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % limit);
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Clock
  // axi_clk rises on every second rising edge of the shared clk. A stretch
  // keeps one low phase for a further clk period, which moves the phase.

  bit     axi_stretch;
  int     phase_shifts;
  longint clk_cycle;
  longint axi_cycle;

  initial begin
    axi_clk = 1'b0;
  end

  always @(posedge clk) begin
    clk_cycle++;
    if (axi_clk) begin
      axi_clk = 1'b0;
    end else if (axi_stretch) begin
      axi_stretch = 1'b0;
      phase_shifts++;
    end else begin
      axi_clk = 1'b1;
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // RE link
  // The program queues whole deliveries, each RE or idle cycle drawn in
  // advance. The lines keep their last value between deliveries.

  typedef struct {
    bit          valid;
    logic [39:0] word;
  } re_item_t;

  re_item_t re_queue [$];
  bit       re_presenting;
  longint   re_transfers;
  int       subframes_sent;
  int       errors_sent;

  always @(posedge clk) begin
    if (re_presenting && (!re_valid || re_ready === 1'b1)) begin
      if (re_valid) begin
        re_transfers++;
      end
      void'(re_queue.pop_front());
    end
    re_presenting = re_queue.size() > 0;
    if (re_presenting) begin
      re_valid <= re_queue[0].valid;
      {re_subframe, re_subcarrier, re_q, re_i} <= re_queue[0].word;
    end else begin
      re_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master
  // One write and one read can be under way, each on its own channels. A
  // request waits its delay in axi_clk cycles before its valid rises; its
  // ready lag delays BREADY or RREADY, and a lag of -1 holds it low until
  // the program releases it. While master_reset is set the master is in
  // reset with the AXI domain and drops every request.

  typedef struct {
    int          id;
    int          entry;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          delay;
    int          address_lag;
    int          data_lag;
    int          ready_lag;
    logic [11:0] idle_address;
    logic [31:0] idle_data;
  } request_t;

  typedef enum int {
    CHANNEL_IDLE,
    CHANNEL_DELAY,
    CHANNEL_ADDRESS,
    CHANNEL_RESPONSE
  } channel_t;

  request_t write_queue [$];
  request_t read_queue [$];
  request_t write_now;
  request_t read_now;
  channel_t write_state;
  channel_t read_state;
  int       write_wait;
  int       read_wait;
  int       address_wait;
  int       data_wait;
  int       read_address_wait;
  int       bready_wait;
  int       rready_wait;
  bit       address_sent;
  bit       data_sent;
  bit       master_reset;

  int          requests_made;
  bit          finished_request [int];
  bit          accepted [int];
  bit          answered [int];
  bit          released [int];
  logic [1:0]  response_of [int];
  logic [31:0] data_of [int];
  bit          dropped_of [int];

  int writes_okay;
  int writes_error;
  int reads_okay;
  int reads_error;
  int transfers_dropped;
  int irq_rises;
  bit irq_last;
  int crossings;

  function automatic void complete(input request_t request, input logic [1:0] response, input logic [31:0] data,
                                   input bit dropped);
    finished_request[request.id] = 1'b1;
    response_of[request.id] = response;
    data_of[request.id] = data;
    dropped_of[request.id] = dropped;
    if (dropped) begin
      transfers_dropped++;
    end else if (request.write) begin
      if (response == OKAY) begin
        writes_okay++;
      end else begin
        writes_error++;
      end
    end else if (response == OKAY) begin
      reads_okay++;
    end else begin
      reads_error++;
    end
    if (request.entry >= 0) begin
      log[request.entry].response = dropped ? 2'b00 : response;
      log[request.entry].data = dropped || request.write ? 32'd0 : data;
      log[request.entry].dropped = dropped;
      log[request.entry].done = 1'b1;
      log[request.entry].cycle = clk_cycle;
    end
  endfunction

  function automatic void drop_all();
    if (write_state != CHANNEL_IDLE) begin
      complete(write_now, 2'b00, 32'd0, 1'b1);
    end
    if (read_state != CHANNEL_IDLE) begin
      complete(read_now, 2'b00, 32'd0, 1'b1);
    end
    while (write_queue.size() > 0) begin
      complete(write_queue.pop_front(), 2'b00, 32'd0, 1'b1);
    end
    while (read_queue.size() > 0) begin
      complete(read_queue.pop_front(), 2'b00, 32'd0, 1'b1);
    end
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
  endfunction

  always @(posedge axi_clk) begin
    axi_cycle++;
    if (irq_done === 1'b1 && !irq_last) begin
      irq_rises++;
    end
    irq_last = irq_done === 1'b1;

    // Count the addresses taken since either domain's last reset. Its
    // parity is the request toggle, which each reset clears.
    if (master_reset || !rst_n || !axi_rst_n) begin
      crossings = 0;
    end else if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_arvalid && s_axi_arready === 1'b1)) begin
      crossings++;
    end

    if (master_reset) begin
      drop_all();
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin

      // write handshakes of the cycle that ends at this edge
      if (write_state == CHANNEL_ADDRESS) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          address_sent = 1'b1;
          accepted[write_now.id] = 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          data_sent = 1'b1;
        end
        if (address_sent && data_sent) begin
          write_state = CHANNEL_RESPONSE;
          bready_wait = write_now.ready_lag;
        end
      end else if (write_state == CHANNEL_RESPONSE) begin
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          complete(write_now, s_axi_bresp, 32'd0, 1'b0);
          write_state = CHANNEL_IDLE;
        end else if (s_axi_bvalid === 1'b1) begin
          answered[write_now.id] = 1'b1;
        end
      end

      // next write
      if (write_state == CHANNEL_IDLE && write_queue.size() > 0) begin
        write_now = write_queue.pop_front();
        write_wait = write_now.delay;
        write_state = CHANNEL_DELAY;
      end
      if (write_state == CHANNEL_DELAY) begin
        if (write_wait > 0) begin
          write_wait--;
        end else begin
          write_state = CHANNEL_ADDRESS;
          address_sent = 1'b0;
          data_sent = 1'b0;
          address_wait = write_now.address_lag;
          data_wait = write_now.data_lag;
        end
      end

      // write outputs
      s_axi_awvalid <= write_state == CHANNEL_ADDRESS && !address_sent && address_wait == 0;
      s_axi_wvalid <= write_state == CHANNEL_ADDRESS && !data_sent && data_wait == 0;
      if (write_state == CHANNEL_ADDRESS) begin
        s_axi_awaddr <= write_now.address;
        s_axi_wdata <= write_now.data;
        s_axi_wstrb <= write_now.strobe;
        if (address_wait > 0) begin
          address_wait--;
        end
        if (data_wait > 0) begin
          data_wait--;
        end
      end else if (write_state == CHANNEL_DELAY) begin
        s_axi_awaddr <= write_now.idle_address;
        s_axi_wdata <= write_now.idle_data;
        s_axi_wstrb <= write_now.idle_data[3:0];
      end
      if (write_state == CHANNEL_RESPONSE) begin
        if (write_now.ready_lag < 0) begin
          s_axi_bready <= released.exists(write_now.id);
        end else if (bready_wait > 0) begin
          s_axi_bready <= 1'b0;
          bready_wait--;
        end else begin
          s_axi_bready <= 1'b1;
        end
      end else begin
        s_axi_bready <= 1'b0;
      end

      // read handshakes
      if (read_state == CHANNEL_ADDRESS) begin
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          accepted[read_now.id] = 1'b1;
          read_state = CHANNEL_RESPONSE;
          rready_wait = read_now.ready_lag;
        end
      end else if (read_state == CHANNEL_RESPONSE) begin
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          complete(read_now, s_axi_rresp, s_axi_rdata, 1'b0);
          read_state = CHANNEL_IDLE;
        end else if (s_axi_rvalid === 1'b1) begin
          answered[read_now.id] = 1'b1;
        end
      end

      // next read
      if (read_state == CHANNEL_IDLE && read_queue.size() > 0) begin
        read_now = read_queue.pop_front();
        read_wait = read_now.delay;
        read_state = CHANNEL_DELAY;
      end
      if (read_state == CHANNEL_DELAY) begin
        if (read_wait > 0) begin
          read_wait--;
        end else begin
          read_state = CHANNEL_ADDRESS;
          read_address_wait = read_now.address_lag;
        end
      end

      // read outputs
      s_axi_arvalid <= read_state == CHANNEL_ADDRESS && read_address_wait == 0;
      if (read_state == CHANNEL_ADDRESS) begin
        s_axi_araddr <= read_now.address;
        if (read_address_wait > 0) begin
          read_address_wait--;
        end
      end else if (read_state == CHANNEL_DELAY) begin
        s_axi_araddr <= read_now.idle_address;
      end
      if (read_state == CHANNEL_RESPONSE) begin
        if (read_now.ready_lag < 0) begin
          s_axi_rready <= released.exists(read_now.id);
        end else if (rready_wait > 0) begin
          s_axi_rready <= 1'b0;
          rready_wait--;
        end else begin
          s_axi_rready <= 1'b1;
        end
      end else begin
        s_axi_rready <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Program bookkeeping

  int     step_number;
  string  step_text;
  int     occasion_number;
  bit     in_occasion;
  longint busy_seen;
  bit     irq_enabled;
  int     shadow_tag [3];
  int     link_tag;

  int occasions_wanted;
  int occasions_completed;
  int occasions_aborted;
  int occasions_refused;
  int table_full;
  int core_resets;
  int core_resets_in_occasion;
  int axi_resets;
  int axi_resets_in_occasion;
  int test_mode_resets;
  int variant_count [event_t];
  int first_cycle_transfers;
  int race_transfers;
  int straddles;
  int starts_in_capture;
  bit straddling;
  int aimed_resets;
  int axi_resets_with_done;
  int window_used;
  int longest_peek;
  int least_room;
  int closing_offset;
  int writes_in_delivery;
  int start_errors_sent;
  int busy_errors_sent;
  bit link_reset;
  bit keep_done;
  bit keep_irq;

  // Aimed cases that every seed reaches: an RE error that starts a
  // subframe between occasions and while BUSY, an error inside a subframe
  // while BUSY, the writes that BUSY ignores, and ARM and SUBFRAME_TAGS
  // written while a delivery goes on
  bit aim_start_error_between;
  bit aim_start_error_busy;
  bit aim_error_busy;
  bit aim_ignored_writes;
  bit aim_write_in_delivery;

  function automatic void begin_step(input string text);
    step_number++;
    step_text = text;
  endfunction

  task automatic lose_verdict(input string reason);
    $display("compare: %s: NO VERDICT at program step %0d (%s), clk cycle %0d: %s", NAME, step_number, step_text,
             clk_cycle, reason);
    program_error = 1'b1;
    finished = 1'b1;
    forever step();
  endtask

  function automatic rule_t rule_of(input bit write, input logic [11:0] address);
    if (!write && {address[11:2], 2'b00} == CYCLES) begin
      return in_occasion ? RULE_RESPONSE : RULE_CYCLES;
    end
    return RULE_EXACT;
  endfunction

  function automatic int new_entry(input entry_kind_t kind, input string what, input rule_t rule,
                                   input logic [11:0] address = '0);
    entry_t entry;
    entry.step = step_number;
    entry.step_text = step_text;
    entry.occasion = occasion_number;
    entry.occasion_result = 1'b0;
    entry.completed = 1'b0;
    entry.candidates = 0;
    entry.what = what;
    entry.kind = kind;
    entry.rule = rule;
    entry.race = 1'b0;
    entry.witness = -1;
    entry.address = address;
    entry.data = '0;
    entry.response = '0;
    entry.dropped = 1'b0;
    entry.hung = 1'b0;
    entry.done = 1'b0;
    entry.cycle = 0;
    entry.polls = 0;
    entry.poll_bad = 1'b0;
    entry.poll_reason = "";
    log.push_back(entry);
    return log.size() - 1;
  endfunction

  // A request with handshake delays drawn from the program
  function automatic request_t plan(input bit write, input logic [11:0] address, input logic [31:0] data = '0,
                                    input logic [3:0] strobe = 4'hF, input bit quick = 1'b0);
    request_t request;
    request.id = requests_made++;
    request.entry = -1;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.delay = quick || chance(50) ? 0 : between(1, 3);
    request.address_lag = write && !quick && chance(25) ? between(1, 2) : 0;
    request.data_lag = write && !quick && chance(25) ? between(1, 2) : 0;
    request.ready_lag = quick || chance(60) ? 0 : between(1, 3);
    request.idle_address = 12'(draw());
    request.idle_data = draw();
    if (write && address[11:2] == CTRL[11:2] && strobe[0]) begin
      irq_enabled = data[0];
    end
    return request;
  endfunction

  // A logged request
  function automatic request_t logged(input bit write, input logic [11:0] address, input logic [31:0] data = '0,
                                      input logic [3:0] strobe = 4'hF, input bit quick = 1'b0);
    request_t request;
    string    what;
    request = plan(write, address, data, strobe, quick);
    what = write ? $sformatf("write %s 0x%08h strobe 0x%0h", register_name(address), data, strobe)
                 : $sformatf("read %s", register_name(address));
    if (address[1:0] != 2'b00) begin
      what = {what, $sformatf(" at 0x%03h", address)};
    end
    request.entry = new_entry(write ? ENTRY_WRITE : ENTRY_READ, what, rule_of(write, address), address);
    return request;
  endfunction

  function automatic void send(input request_t request);
    if (request.write) begin
      write_queue.push_back(request);
    end else begin
      read_queue.push_back(request);
    end
  endfunction

  task automatic wait_for(input request_t request);
    longint deadline;
    deadline = clk_cycle + TRANSFER_LIMIT;
    while (!finished_request.exists(request.id)) begin
      if (clk_cycle > deadline) begin
        if (request.entry >= 0) begin
          log[request.entry].hung = 1'b1;
          log[request.entry].done = 1'b1;
        end
        lose_verdict($sformatf("no response to %s within %0d clk cycles",
                               request.entry >= 0 ? log[request.entry].what : register_name(request.address),
                               TRANSFER_LIMIT));
      end
      step();
    end
  endtask

  // Wait until the master has seen the address taken, or the response
  task automatic wait_until_seen(input request_t request, input bit response);
    longint deadline;
    deadline = clk_cycle + TRANSFER_LIMIT;
    while (!(response ? answered.exists(request.id) : accepted.exists(request.id))
           && !finished_request.exists(request.id)) begin
      if (clk_cycle > deadline) begin
        lose_verdict($sformatf("%s of %s not seen within %0d clk cycles", response ? "response" : "address handshake",
                               register_name(request.address), TRANSFER_LIMIT));
      end
      step();
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    request_t request;
    request = logged(1'b0, address);
    send(request);
    wait_for(request);
    data = data_of[request.id];
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    request_t request;
    request = logged(1'b1, address, data, strobe);
    send(request);
    wait_for(request);
  endtask

  // A read that draws nothing and is not compared, for polls whose count
  // depends on the design's timing
  task automatic peek(input logic [11:0] address, output logic [31:0] data);
    request_t request;
    longint   sent;
    request.id = requests_made++;
    request.entry = -1;
    request.write = 1'b0;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.delay = 0;
    request.address_lag = 0;
    request.data_lag = 0;
    request.ready_lag = 0;
    request.idle_address = address;
    request.idle_data = '0;
    sent = clk_cycle;
    send(request);
    wait_for(request);
    data = data_of[request.id];
    longest_peek = clk_cycle - sent > longest_peek ? int'(clk_cycle - sent) : longest_peek;
  endtask

  // STATUS polls of one wait, checked against the pattern of that wait
  // While START is awaited, STATUS reads idle until BUSY, or DONE with
  // ERROR, appears. While DONE is awaited, it reads BUSY until DONE
  // appears. COMPLETE keeps its value and no other bit is set, so the entry
  // holds the last value alone and the number of polls is not compared.
  function automatic int poll_entry(input string what);
    return new_entry(ENTRY_POLL, what, RULE_EXACT, STATUS);
  endfunction

  function automatic void poll_value(input int index, input logic [31:0] value, input bit done_wait);
    logic [2:0] flags;
    bit         allowed;
    flags = value[2:0];
    allowed = done_wait ? flags inside {3'b001, 3'b010} : flags inside {3'b000, 3'b001, 3'b110};
    if (!log[index].poll_bad) begin
      if ($isunknown(value) || (value & ~32'h0000_0707) != 0) begin
        log[index].poll_bad = 1'b1;
        log[index].poll_reason = $sformatf("poll %0d read 0x%08h, with bits outside the fields", log[index].polls + 1,
                                           value);
      end else if (log[index].polls > 0 && value[10:8] != log[index].data[10:8]) begin
        log[index].poll_bad = 1'b1;
        log[index].poll_reason = $sformatf("poll %0d read 0x%08h, COMPLETE changed from 0x%0h", log[index].polls + 1,
                                           value, log[index].data[10:8]);
      end else if (!allowed) begin
        log[index].poll_bad = 1'b1;
        log[index].poll_reason = $sformatf("poll %0d read 0x%08h, BUSY %0d, DONE %0d and ERROR %0d out of order",
                                           log[index].polls + 1, value, flags[0], flags[1], flags[2]);
      end
    end
    log[index].polls++;
    log[index].data = value;
  endfunction

  function automatic void poll_end(input int index, input bit done_wait);
    logic [2:0] flags;
    flags = log[index].data[2:0];
    if (!log[index].poll_bad && !(done_wait ? flags == 3'b010 : flags inside {3'b001, 3'b110})) begin
      log[index].poll_bad = 1'b1;
      log[index].poll_reason = $sformatf("%0d polls ended at 0x%08h, before %s", log[index].polls,
                                         log[index].data, done_wait ? "DONE" : "BUSY or DONE");
    end
    log[index].done = 1'b1;
    log[index].cycle = clk_cycle;
  endfunction

  function automatic bit bus_busy();
    return write_state != CHANNEL_IDLE || read_state != CHANNEL_IDLE || write_queue.size() > 0
           || read_queue.size() > 0;
  endfunction

  task automatic wait_quiet();
    while (bus_busy()) begin
      step();
    end
  endtask

  task automatic irq_checkpoint(input string where);
    int index;
    step(64);
    index = new_entry(ENTRY_IRQ, $sformatf("irq_done rises so far, %s", where), RULE_EXACT);
    log[index].data = irq_rises;
    log[index].done = 1'b1;
    log[index].cycle = clk_cycle;
  endtask

  task automatic sweep();
    logic [31:0] data;
    for (int index = 0; index < 12; index++) begin
      read(12'(4 * index), data);
    end
  endtask

  function automatic logic [31:0] junk(input logic [31:0] keep_mask, input logic [31:0] value);
    return (draw() & ~keep_mask) | (value & keep_mask);
  endfunction

  function automatic void default_tags();
    shadow_tag = '{9, 1, 4};
  endfunction

  // ---------------------------------------------------------------------
  // Random transfers

  function automatic logic [11:0] unmapped_address();
    return chance(50) ? 12'(between('h02C, 'h0FF)) : 12'(between('h300, 'hFFF));
  endfunction

  function automatic logic [11:0] table_address();
    return TABLE + 12'(4 * below(128));
  endfunction

  // One transfer of the traffic for a place, logged
  function automatic request_t random_transfer(input place_t place, input bit quick = 1'b0);
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    data = draw();
    strobe = chance(70) ? 4'hF : 4'(draw());
    kind = below(100);
    if (kind < 25) begin
      return logged(1'b0, place == BESIDE_DELIVERY ? CTRL : STATUS, '0, '0, quick);
    end else if (kind < 35) begin
      return logged(1'b0, CYCLES | 12'(below(4)), '0, '0, quick);
    end else if (kind < 50) begin
      do begin
        address = 12'(4 * below(11));
      end while (place == BESIDE_DELIVERY && (address == STATUS || address == ARM || address == RE_ERRORS));
      return logged(1'b0, address | 12'(below(4)), '0, '0, quick);
    end else if (kind < 60) begin
      return logged(1'b0, table_address(), '0, '0, quick);
    end else if (kind < 64) begin
      return logged(1'b0, unmapped_address(), '0, '0, quick);
    end else if (kind < 70) begin
      return logged(1'b1, CTRL, {data[31:1], chance(80) || keep_irq}, strobe, quick);
    end else if (kind < 74 && place != BESIDE_DELIVERY) begin
      return logged(1'b1, RE_ERRORS, data, strobe, quick);
    end else if (kind < 78) begin
      return logged(1'b1, STATUS, keep_done ? data & ~32'h2 : data, strobe, quick);
    end else if (kind < 82) begin
      return logged(1'b1, table_address(), data, strobe, quick);
    end else if (kind < 85) begin
      return logged(1'b1, unmapped_address(), data, strobe, quick);
    end else if (kind < 90) begin
      case (below(5))
        0: address = CAND_COUNT;
        1: address = INFO;
        2: address = RSSI;
        3: address = CYCLES;
        default: address = COMMAND;
      endcase
      return logged(1'b1, address, address == COMMAND ? data & ~32'd1 : data, strobe, quick);
    end else if (place == IN_OCCASION) begin
      case (below(4))
        0: return logged(1'b1, COMMAND, data | 32'd1, strobe | 4'd1, quick);
        1: return logged(1'b1, THRESHOLD, data, strobe, quick);
        2: return logged(1'b1, SUBFRAME_TAGS, data, strobe, quick);
        default: return logged(1'b1, ARM, data, strobe, quick);
      endcase
    end
    return logged(1'b0, CYCLES, '0, '0, quick);
  endfunction

  // A transfer that changes nothing that a later read shows, whether or
  // not the core takes it
  function automatic request_t harmless_transfer();
    logic [31:0] data;
    data = draw();
    case (below(8))
      0: return logged(1'b0, STATUS, '0, '0, 1'b1);
      1: return logged(1'b0, 12'(4 * below(11)), '0, '0, 1'b1);
      2: return logged(1'b0, table_address(), '0, '0, 1'b1);
      3: return logged(1'b1, STATUS, data & ~32'h6, 4'hF, 1'b1);
      4: return logged(1'b1, COMMAND, data & ~32'd1, 4'hF, 1'b1);
      5: return logged(1'b1, chance(50) ? INFO : CAND_COUNT, data, 4'hF, 1'b1);
      6: return logged(1'b1, table_address(), data, 4'hF, 1'b1);
      default: return logged(1'b1, unmapped_address(), data, 4'hF, 1'b1);
    endcase
  endfunction

  // A transfer for a core reset at its handshake. It writes neither CTRL
  // nor STATUS, since an irq_done rise just before the reset would depend
  // on the latencies.
  function automatic request_t race_transfer(input place_t place);
    logic [31:0] data;
    data = draw();
    case (below(10))
      0, 1: return logged(1'b0, STATUS, '0, '0, 1'b1);
      2: return logged(1'b0, 12'(4 * below(11)) | 12'(below(4)), '0, '0, 1'b1);
      3: return logged(1'b0, table_address(), '0, '0, 1'b1);
      4: return logged(1'b0, unmapped_address(), '0, '0, 1'b1);
      5: return logged(1'b1, THRESHOLD, data, 4'hF, 1'b1);
      6: return logged(1'b1, RE_ERRORS, data, 4'hF, 1'b1);
      7: return logged(1'b1, table_address(), data, 4'hF, 1'b1);
      8: return logged(1'b1, unmapped_address(), data, 4'hF, 1'b1);
      default: return logged(1'b1, COMMAND, place == IN_OCCASION ? data | 32'd1 : data & ~32'd1, 4'hF, 1'b1);
    endcase
  endfunction

  task automatic traffic(input place_t place, input int count);
    request_t request;
    repeat (count) begin
      request = random_transfer(place);
      send(request);
      wait_for(request);
    end
  endtask

  // A write and a read presented on the same edge
  task automatic paired(input place_t place);
    request_t    write_request;
    request_t    read_request;
    logic [11:0] address;
    logic [31:0] data;
    wait_quiet();
    data = draw();
    case (below(5))
      0: address = CTRL;
      1: address = STATUS;
      2: address = RE_ERRORS;
      3: address = place == IN_OCCASION ? THRESHOLD : CTRL;
      default: address = 12'(4 * below(11));
    endcase
    if (address == COMMAND || (place != IN_OCCASION && address inside {THRESHOLD, SUBFRAME_TAGS, ARM})) begin
      address = CTRL;
    end
    if (address == CTRL) begin
      data[0] = chance(70);
    end else if (address == STATUS && keep_done) begin
      data[1] = 1'b0;
    end
    write_request = logged(1'b1, address, data, 4'hF, 1'b1);
    read_request = logged(1'b0, chance(80) ? address : 12'(4 * below(11)), '0, '0, 1'b1);
    send(write_request);
    send(read_request);
    wait_for(write_request);
    wait_for(read_request);
  endtask

  // ---------------------------------------------------------------------
  // Cells of the next occasion
  // The NSSS subframe and the two NRS subframes are built from these. An NRS
  // pair holds gain + residual in slot 0 and gain - residual in slot 1 after
  // descrambling.

  localparam int HADAMARD [4] = '{0, 31, 63, 127};

  int cell_count;
  int cell_id [4];
  int cell_amplitude [4];
  int cell_turn [4];
  int cell_ramp [4];
  int cell_gain [4];
  int cell_residual [4];
  int nsss_noise;
  int nrs_noise;

  function automatic logic [15:0] clamp16(input real value);
    if (value > 32767.0) begin
      return 16'sd32767;
    end
    if (value < -32768.0) begin
      return -16'sd32768;
    end
    return 16'(int'(value));
  endfunction

  function automatic int noise(input int level);
    return level == 0 ? 0 : between(-level, level);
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

  function automatic void choose_cells();
    int roots [$];
    int shifts [$];
    cell_count = chance(10) ? below(2) : between(2, 4);
    for (int c = 0; c < cell_count; c++) begin
      int id;
      bit taken;

      // identities on distinct roots and NRS subcarriers
      do begin
        id = below(504);
        taken = 1'b0;
        foreach (roots[index]) begin
          taken |= roots[index] == id % 126 || shifts[index] == id % 6;
        end
      end while (taken);
      roots.push_back(id % 126);
      shifts.push_back(id % 6);
      cell_id[c] = id;
      cell_amplitude[c] = c < 2 ? between(7000, 12000) : between(1500, 7000);
      cell_turn[c] = below(4);
      cell_ramp[c] = between(-32, 31);
      cell_gain[c] = chance(10) ? 0 : between(200, 30000);
      cell_residual[c] = chance(15) ? 0 : below(cell_gain[c] / 2 + 1);
    end
    nsss_noise = chance(25) ? 0 : below(1500);
    nrs_noise = below(2000);
  endfunction

  function automatic void nsss_words(output logic [31:0] words [168]);
    for (int word = 0; word < 168; word++) begin
      real y_i;
      real y_q;
      y_i = noise(nsss_noise);
      y_q = noise(nsss_noise);
      if (word >= 36) begin
        int n;
        int wrapped;
        n = word - 36;
        wrapped = n % 131;
        for (int c = 0; c < cell_count; c++) begin
          int  root;
          int  phase_index;
          real sign;
          real angle;
          root = cell_id[c] % 126 + 3;
          phase_index = (root * ((wrapped * (wrapped + 1) / 2) % 131)) % 131;
          sign = $countones((n % 128) & HADAMARD[cell_id[c] / 126]) % 2 ? -1.0 : 1.0;
          angle = -2.0 * PI * phase_index / 131.0 + PI / 2.0 * cell_turn[c]
                  + 2.0 * PI * (word % 12) * cell_ramp[c] / 256.0;
          y_i += sign * cell_amplitude[c] * $cos(angle);
          y_q += sign * cell_amplitude[c] * $sin(angle);
        end
      end
      words[word] = {clamp16(y_q), clamp16(y_i)};
    end
  endfunction

  function automatic void nrs_words(input int tag, output logic [31:0] words [168]);
    for (int word = 0; word < 168; word++) begin
      words[word] = {clamp16(noise(nrs_noise)), clamp16(noise(nrs_noise))};
    end
    for (int c = 0; c < cell_count; c++) begin
      int turn;
      turn = below(4);
      for (int symbol = 5; symbol <= 6; symbol++) begin
        for (int t = 0; t < 2; t++) begin
          int residual_turn;
          int subcarrier;
          int gain_i;
          int gain_q;
          int residual_i;
          int residual_q;
          residual_turn = below(4);
          subcarrier = 6 * t + ((symbol == 5 ? 0 : 3) + cell_id[c] % 6) % 6;
          gain_i = turn == 0 ? cell_gain[c] : turn == 2 ? -cell_gain[c] : 0;
          gain_q = turn == 1 ? cell_gain[c] : turn == 3 ? -cell_gain[c] : 0;
          residual_i = residual_turn == 0 ? cell_residual[c] : residual_turn == 2 ? -cell_residual[c] : 0;
          residual_q = residual_turn == 1 ? cell_residual[c] : residual_turn == 3 ? -cell_residual[c] : 0;
          for (int slot = 0; slot < 2; slot++) begin
            int          h_i;
            int          h_q;
            int          sign_r;
            int          sign_q;
            logic [30:0] c_init;
            logic [3:0]  bits;
            h_i = slot == 0 ? gain_i + residual_i : gain_i - residual_i;
            h_q = slot == 0 ? gain_q + residual_q : gain_q - residual_q;
            c_init = 31'((1 << 10) * (7 * (2 * tag + slot + 1) + symbol + 1) * (2 * cell_id[c] + 1)
                         + 2 * cell_id[c] + 1);
            bits = gold_bits(c_init);
            sign_r = bits[2 * t] ? -1 : 1;
            sign_q = bits[2 * t + 1] ? -1 : 1;
            words[12 * (7 * slot + symbol) + subcarrier] = {clamp16((h_q * sign_r + h_i * sign_q) / 2),
                                                            clamp16((h_i * sign_r - h_q * sign_q) / 2)};
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Deliveries

  localparam int NO_ERROR = 0;
  localparam int ANY_ERROR = 1;
  localparam int START_ERROR = 2;
  localparam int INSIDE_ERROR = 3;

  function automatic void plan_subframe(ref re_item_t items [$], input int tag, input content_t content,
                                        input int length, input int error, input int density = -1,
                                        input int spread = 0);
    logic [31:0] words [168];
    int          error_at;
    int          level;

    case (content)
      CONTENT_NSSS: nsss_words(words);
      CONTENT_NRS: nrs_words(tag, words);
      default: begin
        level = chance(20) ? 32767 : below(4000);
        for (int word = 0; word < 168; word++) begin
          words[word] = {clamp16(noise(level)), clamp16(noise(level))};
        end
      end
    endcase

    // idle cycles ahead of it and between its REs
    if (density < 0) begin
      density = chance(40) ? 100 : between(40, 95);
    end
    repeat (chance(20) ? between(1, 200) : 0) begin
      items.push_back('{1'b0, 40'({draw(), draw()})});
    end
    case (error)
      NO_ERROR: error_at = -1;
      START_ERROR: error_at = 0;
      INSIDE_ERROR: error_at = length > 1 ? between(1, length - 1) : -1;
      default: error_at = below(length);
    endcase
    for (int word = 0; word < length; word++) begin
      logic [3:0] subframe;
      logic [3:0] subcarrier;
      for (int idle = 0; idle < 4 && !chance(density); idle++) begin
        items.push_back('{1'b0, 40'({draw(), draw()})});
      end
      if (spread > 0 && word > 0) begin
        logic [39:0] noise_word;
        noise_word = 40'({draw(), draw()});
        repeat (spread) begin
          items.push_back('{1'b0, noise_word});
        end
      end
      subframe = 4'(tag);
      subcarrier = 4'(word % 12);
      if (word == error_at) begin
        errors_sent++;
        start_errors_sent += error == START_ERROR;
        busy_errors_sent += in_occasion;
        case (error == START_ERROR ? below(2) : below(3))
          0: subcarrier = 4'(between(12, 15));
          1: subcarrier = 4'((word + between(1, 11)) % 12);
          default: subframe = 4'((tag + between(1, 9)) % 10);
        endcase
      end
      items.push_back('{1'b1, {subframe, subcarrier, words[word]}});
      link_tag = int'(subframe);
      link_reset = 1'b0;
    end
    subframes_sent++;
  endfunction

  function automatic int other_tag(input int avoid_shadow);
    int tag;
    do begin
      tag = chance(85) ? below(10) : between(10, 15);
    end while (tag == link_tag || (avoid_shadow && (tag == shadow_tag[0] || tag == shadow_tag[1]
                                                    || tag == shadow_tag[2])));
    return tag;
  endfunction

  task automatic play(input re_item_t items [$]);
    foreach (items[index]) begin
      re_queue.push_back(items[index]);
    end
    while (re_queue.size() > 0 || re_presenting) begin
      step();
    end
  endtask

  // A delivery that goes on beside the program
  bit     background_running;
  longint background_start;

  task automatic play_beside(input re_item_t items [$]);
    background_running = 1'b1;
    background_start = re_transfers;
    fork
      begin
        play(items);
        background_running = 1'b0;
      end
    join_none
  endtask

  task automatic wait_background();
    longint deadline;
    deadline = clk_cycle + 120000;
    while (background_running) begin
      if (clk_cycle > deadline) begin
        lose_verdict("a delivery beside the program did not end");
      end
      step();
    end
    step(SETTLE);
  endtask

  task automatic play_traffic(input request_t requests [$], input int gaps [$]);
    foreach (requests[index]) begin
      step(gaps[index]);
      send(requests[index]);
      wait_for(requests[index]);
    end
  endtask

  // An RE slot of a planned delivery more than QUIET_GUARD slots away from
  // every RE whose tag a buffer holds, or -1. A register write issued there
  // reaches the core between two such REs on either design.
  localparam int QUIET_GUARD = 300;

  function automatic int quiet_point(input re_item_t items [$]);
    int distance [$];
    int last;
    int points [$];
    last = -QUIET_GUARD - 1;
    foreach (items[index]) begin
      int tag;
      tag = int'(items[index].word[39:36]);
      if (items[index].valid && (tag == shadow_tag[0] || tag == shadow_tag[1] || tag == shadow_tag[2])) begin
        last = index;
      end
      distance.push_back(index - last);
    end
    last = items.size() + QUIET_GUARD + 1;
    for (int index = items.size() - 1; index >= 0; index--) begin
      int tag;
      tag = int'(items[index].word[39:36]);
      if (items[index].valid && (tag == shadow_tag[0] || tag == shadow_tag[1] || tag == shadow_tag[2])) begin
        last = index;
      end
      if (distance[index] > QUIET_GUARD && last - index > QUIET_GUARD) begin
        points.push_back(index);
      end
    end
    return points.size() > 0 ? points[below(points.size())] : -1;
  endfunction

  // Writes issued a given number of clk cycles into a delivery
  task automatic play_at(input request_t requests [$], input int offset);
    step(offset);
    foreach (requests[index]) begin
      send(requests[index]);
      wait_for(requests[index]);
    end
  endtask

  // Subframes for the three buffers, or a few while BUSY, with traffic
  // beside them between occasions
  task automatic deliver(input bit busy_now, input int broken_buffer);
    re_item_t items [$];
    request_t requests [$];
    request_t aimed [$];
    int       gaps [$];
    int       order [3];
    int       count;
    int       slow_before;
    int       aimed_at;

    aimed_at = -1;
    if (busy_now) begin
      count = aim_start_error_busy && aim_error_busy ? 2 : between(1, 2);
      for (int index = 0; index < count; index++) begin
        int length;
        int error;
        length = chance(20) ? between(1, 167) : 168;
        error = chance(30);
        if (aim_start_error_busy && !link_reset) begin
          error = START_ERROR;
          aim_start_error_busy = 1'b0;
        end else if (aim_error_busy) begin
          error = INSIDE_ERROR;
          length = 168;
          aim_error_busy = 1'b0;
        end
        plan_subframe(items, other_tag(1'b0), chance(50) ? CONTENT_NOISE : CONTENT_NSSS, length, error);
      end
    end else begin
      order = '{0, 1, 2};
      for (int index = 2; index > 0; index--) begin
        int other;
        int kept;
        other = below(index + 1);
        kept = order[index];
        order[index] = order[other];
        order[other] = kept;
      end

      // a noise subframe ahead, at times with an error on its first RE
      if (chance(40) || (aim_start_error_between && !link_reset)) begin
        int error;
        error = chance(20);
        if (aim_start_error_between && !link_reset) begin
          error = START_ERROR;
          aim_start_error_between = 1'b0;
        end
        plan_subframe(items, other_tag(1'b1), CONTENT_NOISE, chance(30) ? between(1, 167) : 168, error);
      end

      // A slow noise subframe ahead of one buffer's gives the writes of ARM
      // and SUBFRAME_TAGS a quiet point.
      slow_before = aim_write_in_delivery || chance(20) ? below(3) : -1;
      foreach (order[index]) begin
        int buffer;
        buffer = order[index];
        if (index == slow_before) begin
          plan_subframe(items, other_tag(1'b1), CONTENT_NOISE, 168, NO_ERROR, 100, 5);
        end
        if (chance(25) || shadow_tag[buffer] == link_tag) begin
          plan_subframe(items, other_tag(1'b1), CONTENT_NOISE, chance(30) ? between(1, 167) : 168, chance(20));
        end
        plan_subframe(items, shadow_tag[buffer], buffer == 0 ? CONTENT_NSSS : CONTENT_NRS,
                      buffer == broken_buffer || chance(2) ? between(1, 167) : 168, chance(3));
      end
      repeat (below(5)) begin
        requests.push_back(random_transfer(BESIDE_DELIVERY));
        gaps.push_back(below(300));
      end

      // Every buffer armed again at the quiet point, so that a buffer that
      // completed earlier in the delivery reads armed afterwards, and the
      // tags written unchanged
      if (slow_before >= 0) begin
        aimed_at = quiet_point(items);
      end
      if (aimed_at >= 0) begin
        aimed.push_back(logged(1'b1, ARM, junk(32'h7, 32'h7), 4'hF, 1'b1));
        aimed.push_back(logged(1'b1, SUBFRAME_TAGS,
                               junk(32'h000F_0F0F, 32'(shadow_tag[2] << 16) | 32'(shadow_tag[1] << 8)
                                                   | 32'(shadow_tag[0])), 4'hF, 1'b1));
        aim_write_in_delivery = 1'b0;
        writes_in_delivery++;
      end
    end
    fork
      play(items);
      play_traffic(requests, gaps);
      if (aimed_at >= 0) begin
        play_at(aimed, aimed_at);
      end
    join
    step(SETTLE);
  endtask

  // A subframe cut short just ahead of a core reset
  task automatic deliver_cut();
    re_item_t items [$];
    int tag;
    tag = chance(50) ? shadow_tag[below(3)] : other_tag(1'b0);
    if (tag == link_tag) begin
      tag = other_tag(1'b0);
    end
    plan_subframe(items, tag, CONTENT_NOISE, between(1, 160), 1'b0);
    play(items);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // Core reset alone, held 4 to 12 axi_clk cycles, then every register
  task automatic core_reset(input variant_t variant, input place_t place);
    request_t request;
    request_t first;
    bit       pending;
    bit       first_sent;
    bit       shift;
    int       hold;
    int       release_at;

    core_resets++;
    if (in_occasion) begin
      core_resets_in_occasion++;
    end
    pending = 1'b0;
    first_sent = 1'b0;
    release_at = -1;
    case (variant)
      AT_HANDSHAKE: begin
        wait_quiet();
        step(SETTLE);
        request = race_transfer(place);
        if (!request.write) begin
          logic [31:0] data;
          read(request.address, data);
          log[request.entry].witness = log.size() - 1;
        end
        log[request.entry].race = 1'b1;
        send(request);
        pending = 1'b1;
        wait_until_seen(request, 1'b0);
        step(below(2));
        race_transfers++;
      end
      RESPONSE_WAITING: begin
        wait_quiet();
        request = random_transfer(place, 1'b1);
        request.ready_lag = -1;
        send(request);
        pending = 1'b1;
        wait_until_seen(request, 1'b1);
        step(SETTLE + below(4));
        release_at = below(30);
      end
      IN_SUBFRAME: deliver_cut();

      // The last request before the reset is a write that leaves the
      // toggles at 1 and a value no reset gives. A core that takes that
      // request again after its reset shows it at the next read.
      AFTER_WRITE: begin
        logic [31:0] data;
        wait_quiet();
        write(STATUS, 32'h6);
        if (crossings % 2 == 1) begin
          peek(STATUS, data);
        end
        case (below(3))
          0: write(SUBFRAME_TAGS, junk(32'h000F_0F0F, 32'h0003_0205));
          1: write(THRESHOLD, junk(32'h0000_FFFF, 32'(between(1, 383))));
          default: write(CTRL, junk(32'h1, 32'h1));
        endcase
        aimed_resets++;
        step(chance(50) ? below(4) : between(4, 40));
      end
      default: begin
        wait_quiet();
        step(SETTLE);
      end
    endcase

    rst_n = 1'b0;
    link_reset = 1'b1;
    hold = variant == PRESENTED_IN_RESET ? 2 * between(10, 14) : 2 * between(4, 12);
    shift = chance(30);
    for (int cycle = 0; cycle < hold; cycle++) begin
      step();
      if (shift && cycle == 4) begin
        axi_stretch = 1'b1;
      end
      if (variant == PRESENTED_IN_RESET && cycle == 12) begin
        request = random_transfer(BETWEEN, 1'b1);
        send(request);
        pending = 1'b1;
      end
      if (cycle == release_at) begin
        released[request.id] = 1'b1;
      end
    end

    // a transfer presented in the first cycle after the release
    if (variant != AFTER_WRITE && chance(50) && !bus_busy()) begin
      first = chance(50) ? logged(1'b0, 12'(4 * below(11)), '0, '0, 1'b1)
                         : logged(1'b1, chance(50) ? THRESHOLD : CTRL, draw(), 4'hF, 1'b1);
      first_sent = 1'b1;
      first_cycle_transfers++;
      send(first);
    end
    rst_n = 1'b1;
    irq_enabled = first_sent && first.write && first.address == CTRL ? first.data[0] : 1'b0;
    default_tags();
    if (variant == RESPONSE_WAITING && !released.exists(request.id)) begin
      step(below(20));
      released[request.id] = 1'b1;
    end
    if (pending) begin
      wait_for(request);
    end
    if (first_sent) begin
      wait_for(first);
    end
    wait_quiet();
    sweep();
  endtask

  // AXI reset alone, held 4 to 10 axi_clk cycles, then every register
  task automatic axi_reset(input variant_t variant, input place_t place);
    request_t request;
    request_t first;
    bit       pending;
    bit       first_sent;

    axi_resets++;
    if (in_occasion) begin
      axi_resets_in_occasion++;
    end
    pending = 1'b0;
    first_sent = 1'b0;
    wait_quiet();
    step(SETTLE);
    case (variant)

      // the master never takes the response, so the reset drops it
      AT_HANDSHAKE: begin
        request = harmless_transfer();
        request.ready_lag = -1;
        send(request);
        pending = 1'b1;
        if (chance(60)) begin
          wait_until_seen(request, 1'b0);
          step(2 * below(12));
        end else begin
          step(below(6));
        end
      end
      RESPONSE_WAITING: begin
        request = random_transfer(place, 1'b1);
        request.ready_lag = -1;
        send(request);
        pending = 1'b1;
        wait_until_seen(request, 1'b1);
        step(SETTLE + below(4));
      end
      default: ;
    endcase

    axi_rst_n = 1'b0;
    master_reset = 1'b1;
    step(2 * between(4, 10) + below(2));

    // a transfer in the first cycle after the release, which leaves
    // IRQ_ENABLE and DONE alone while irq_done comes back
    if (chance(50)) begin
      first = chance(50) ? logged(1'b0, 12'(4 * below(11)), '0, '0, 1'b1)
                         : logged(1'b1, THRESHOLD, draw(), 4'hF, 1'b1);
      first_sent = 1'b1;
      first_cycle_transfers++;
    end
    master_reset = 1'b0;
    axi_rst_n = 1'b1;
    if (first_sent) begin
      send(first);
    end
    if (pending) begin
      wait_for(request);
    end
    if (first_sent) begin
      wait_for(first);
    end
    wait_quiet();
    sweep();
  endtask

  // test_mode at 1 with resets through the pins, bus idle
  task automatic test_mode_stretch();
    wait_quiet();
    step(SETTLE);
    test_mode = 1'b1;
    step(2);
    if (test_mode_resets == 0 || chance(60)) begin
      axi_rst_n = 1'b0;
      master_reset = 1'b1;
      axi_resets++;
      test_mode_resets++;
      step(2 * between(4, 6) + 1);
      master_reset = 1'b0;
      axi_rst_n = 1'b1;
      step(between(2, 10));
    end
    rst_n = 1'b0;
    link_reset = 1'b1;
    core_resets++;
    test_mode_resets++;
    step(2 * between(4, 6) + 1);
    rst_n = 1'b1;
    irq_enabled = 1'b0;
    default_tags();
    step(between(4, 20));
    sweep();
    test_mode = 1'b0;
    step(2);
  endtask

  task automatic reset_event(input event_t kind, input place_t place);
    variant_count[kind]++;
    case (kind)
      EVENT_CORE_QUIET: core_reset(QUIET, place);
      EVENT_CORE_HANDSHAKE: core_reset(AT_HANDSHAKE, place);
      EVENT_CORE_RESPONSE: core_reset(RESPONSE_WAITING, place);
      EVENT_CORE_PRESENTED: core_reset(PRESENTED_IN_RESET, place);
      EVENT_CORE_SUBFRAME: core_reset(IN_SUBFRAME, place);
      EVENT_CORE_AFTER_WRITE: core_reset(AFTER_WRITE, place);
      EVENT_AXI_QUIET: axi_reset(QUIET, place);
      EVENT_AXI_TRANSFER: axi_reset(AT_HANDSHAKE, place);
      EVENT_AXI_RESPONSE: axi_reset(RESPONSE_WAITING, place);
      default: test_mode_stretch();
    endcase
  endtask

  // ---------------------------------------------------------------------
  // Occasions

  disturbance_t disturbance_plan [$];
  int           threshold_plan [3];
  event_t       event_bag [$];

  function automatic void fill_bag();
    for (int index = 0; index <= int'(EVENT_TEST_MODE); index++) begin
      event_bag.push_back(event_t'(index));
    end
    event_bag.push_back(EVENT_CORE_AFTER_WRITE);
    for (int index = event_bag.size() - 1; index > 0; index--) begin
      int     other;
      event_t kept;
      other = below(index + 1);
      kept = event_bag[index];
      event_bag[index] = event_bag[other];
      event_bag[other] = kept;
    end
  endfunction

  function automatic event_t next_event(input bit core_only, input bit axi_only);
    event_t kind;
    if (event_bag.size() == 0) begin
      fill_bag();
    end

    // The first kind in the bag that fits, or a random one of the domain
    // when none is left, so that every kind of the first bag comes once
    foreach (event_bag[index]) begin
      kind = event_bag[index];
      if (core_only ? kind < EVENT_AXI_QUIET
          : !axi_only || (kind >= EVENT_AXI_QUIET && kind != EVENT_TEST_MODE)) begin
        event_bag.delete(index);
        return kind;
      end
    end
    return core_only ? event_t'(below(6)) : event_t'(int'(EVENT_AXI_QUIET) + below(3));
  endfunction

  task automatic configure();
    int          tags [3];
    int          threshold;
    logic [31:0] data;
    begin_step($sformatf("occasion %0d configuration", occasion_number));
    if (chance(50)) begin
      tags = '{9, 1, 4};
    end else begin
      tags[0] = below(10);
      do begin
        tags[1] = below(10);
      end while (tags[1] == tags[0]);
      do begin
        tags[2] = below(10);
      end while (tags[2] == tags[0] || tags[2] == tags[1]);
    end
    case (occasions_completed < 3 ? threshold_plan[occasions_completed] : below(5))
      0: threshold = 384;
      1: threshold = 0;
      2: threshold = between(100, 350);
      3: threshold = 384;
      default: threshold = below(65536);
    endcase
    // A threshold of 0 fills the table only where the NSSS carries energy.
    if (threshold == 0 && cell_count == 0 && nsss_noise == 0) begin
      nsss_noise = between(200, 1500);
    end
    write(SUBFRAME_TAGS, junk(32'h000F_0F0F, 32'(tags[2] << 16) | 32'(tags[1] << 8) | 32'(tags[0])));
    shadow_tag = tags;
    write(THRESHOLD, junk(32'h0000_FFFF, 32'(threshold)));
    write(CTRL, junk(32'h1, 32'(chance(80))));
    if (chance(40)) begin
      write(RE_ERRORS, draw(), 4'(draw()));
    end
    write(STATUS, draw());
    write(ARM, junk(32'h7, 32'h7));
    if (chance(50)) begin
      read(THRESHOLD, data);
      read(SUBFRAME_TAGS, data);
    end
  endtask

  // Wait for DONE, by irq_done or by polls whose number is not compared
  task automatic wait_done(input int irq_before);
    logic [31:0] status;
    longint      deadline;
    int          poll;
    deadline = busy_seen + OCCASION_LIMIT;
    if (irq_enabled && chance(50)) begin
      while (irq_rises == irq_before && clk_cycle < deadline) begin
        step();
      end
    end
    poll = poll_entry("STATUS polls until DONE");
    do begin
      step(POLL_INTERVAL);
      peek(STATUS, status);
      poll_value(poll, status, 1'b1);
    end while (!(status[1] && !status[0]) && clk_cycle < deadline);
    poll_end(poll, 1'b1);
  endtask

  task automatic results(input bit completed);
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] rssi;
    logic [31:0] errors;
    logic [31:0] signature;
    int          words [128];
    int          index;

    // Leave DONE set at times, so that resets meet irq_done high. The first
    // occasion to complete takes an AXI reset so, with IRQ_ENABLE set. Until
    // the next START, random writes of STATUS then leave DONE alone.
    keep_done = completed && (occasions_completed == 0 || chance(35));

    begin_step($sformatf("occasion %0d results", occasion_number));
    read(CYCLES, data);
    log[log.size() - 1].occasion_result = 1'b1;
    log[log.size() - 1].completed = completed;
    if (completed && closing_offset >= 0 && (least_room < 0 || int'(data) - closing_offset < least_room)) begin
      least_room = int'(data) - closing_offset;
    end
    read(CAND_COUNT, count);
    read(RSSI, rssi);
    read(RE_ERRORS, errors);
    read(STATUS, data);
    read(CTRL, data);
    read(THRESHOLD, data);
    read(SUBFRAME_TAGS, data);
    read(ARM, data);
    if (count == 32) begin
      table_full++;
    end

    // the table, in order or shuffled, with other traffic between
    foreach (words[word]) begin
      words[word] = word;
    end
    if (chance(30)) begin
      for (int word = 127; word > 0; word--) begin
        int other;
        int kept;
        other = below(word + 1);
        kept = words[word];
        words[word] = words[other];
        words[other] = kept;
      end
    end
    signature = {count[7:0], rssi[7:0], errors[15:0]};
    foreach (words[word]) begin
      read(TABLE + 12'(4 * words[word]) | (chance(5) ? 12'(below(4)) : 12'd0), data);
      signature = {signature[30:0], signature[31]} ^ data ^ 32'(words[word]);
      if (chance(8)) begin
        traffic(BETWEEN, 1);
      end
    end
    index = new_entry(ENTRY_SUMMARY, $sformatf("results of occasion %0d: CAND_COUNT %0d, RSSI %0d, RE_ERRORS %0d",
                                               occasion_number, count, rssi, errors), RULE_EXACT);
    log[index].data = signature;
    log[index].candidates = count;
    log[index].done = 1'b1;

    // Random writes of CTRL keep IRQ_ENABLE set through the AXI reset.
    if (keep_done) begin
      if (occasions_completed == 0 || chance(50)) begin
        irq_checkpoint($sformatf("after occasion %0d, ahead of an AXI reset", occasion_number));
        begin_step($sformatf("AXI reset after occasion %0d with DONE set", occasion_number));
        read(STATUS, data);
        if (!data[1]) begin
          lose_verdict("DONE was cleared ahead of the AXI reset");
        end
        write(CTRL, junk(32'h1, 32'h1));
        irq_checkpoint("with IRQ_ENABLE set");
        axi_resets_with_done++;
        keep_irq = 1'b1;
        reset_event(next_event(1'b0, 1'b1), BETWEEN);
        keep_irq = 1'b0;
      end
    end else begin
      write(STATUS, junk(32'h6, 32'h6));
    end
    irq_checkpoint($sformatf("after occasion %0d", occasion_number));
  endtask

  task automatic wait_offset(input int offset);
    while (clk_cycle < busy_seen + offset) begin
      step();
    end
  endtask

  // The program inside an occasion, kept to the window
  // Each step starts in its own slot, so that a step that runs long delays
  // the next one alone. Aimed steps still pending come first, ahead of a
  // core reset, and the last reads start near the end of the window.
  task automatic occasion_program(input disturbance_t disturbance, output bit aborted);
    int          operations;
    int          disturb_at;
    int          slot;
    int          kinds [$];
    int          aimed;
    logic [31:0] data;
    operations = between(8, 14);
    aborted = 1'b0;
    closing_offset = -1;

    // A subframe spread over about 50,000 clk cycles starts now and ends
    // after the occasion, on a buffer's tag that is armed again once DONE is
    // set. It must not be written, since it started while BUSY. A core reset
    // inside would meet it at an RE that the latencies choose, so none comes,
    // and the RE link stays free while an aimed delivery is pending.
    straddling = disturbance != CORE_RESET && !aim_start_error_busy && !aim_error_busy && chance(25);
    if (straddling) begin
      re_item_t items [$];
      int       tag;
      begin_step($sformatf("occasion %0d subframe across the end", occasion_number));
      tag = shadow_tag[below(3)];
      if (tag == link_tag) begin
        tag = other_tag(1'b0);
      end
      plan_subframe(items, tag, chance(50) ? CONTENT_NSSS : CONTENT_NOISE, 168, NO_ERROR, 100, 300);
      play_beside(items);
      straddles++;
    end

    // steps of the window
    if (aim_start_error_busy || aim_error_busy) begin
      kinds.push_back(3);
    end
    if (aim_ignored_writes) begin
      kinds.push_back(4);
    end
    aimed = kinds.size();
    while (kinds.size() < operations) begin
      kinds.push_back(below(6));
    end
    disturb_at = disturbance inside {CORE_RESET, AXI_RESET}
                 ? between(disturbance == CORE_RESET ? aimed : 0, operations - 1) : -1;
    slot = (WINDOW - LAST_READS - SLOT_TAIL - 50) / operations;

    for (int index = 0; index < operations; index++) begin
      wait_offset(50 + index * slot + below(slot / 3));
      if (index == disturb_at) begin
        if (disturbance == CORE_RESET) begin
          begin_step($sformatf("occasion %0d core reset inside", occasion_number));
          reset_event(next_event(1'b1, 1'b0), IN_OCCASION);
          aborted = 1'b1;
          return;
        end
        begin_step($sformatf("occasion %0d AXI reset inside", occasion_number));
        reset_event(next_event(1'b0, 1'b1), IN_OCCASION);
      end
      case (kinds[index])
        0, 1: begin
          begin_step($sformatf("occasion %0d traffic", occasion_number));
          traffic(IN_OCCASION, between(1, 3));
        end
        2: begin
          begin_step($sformatf("occasion %0d write and read on one edge", occasion_number));
          paired(IN_OCCASION);
        end
        3: begin
          if (straddling) begin
            begin_step($sformatf("occasion %0d traffic", occasion_number));
            traffic(IN_OCCASION, between(1, 3));
          end else begin
            begin_step($sformatf("occasion %0d subframes while BUSY", occasion_number));
            deliver(1'b1, -1);
            read(RE_ERRORS, data);
            read(STATUS, data);
          end
        end
        4: begin
          begin_step($sformatf("occasion %0d ignored writes", occasion_number));
          read(THRESHOLD, data);
          write(THRESHOLD, data ^ 32'h0000_FFFF, 4'(draw()) | 4'd3);
          write(ARM, draw(), 4'(draw()) | 4'd1);
          write(SUBFRAME_TAGS, draw());
          write(COMMAND, draw() | 32'd1);
          read(THRESHOLD, data);
          read(SUBFRAME_TAGS, data);
          read(ARM, data);
          aim_ignored_writes = 1'b0;
        end
        default: begin
          begin_step($sformatf("occasion %0d status", occasion_number));
          read(STATUS, data);
          read(CYCLES, data);
          read(CAND_COUNT, data);
          read(RSSI, data);
        end
      endcase
    end

    // The last reads and writes before the earliest DONE, and the closing
    // read of STATUS. Writes of 1 to DONE and ERROR while BUSY clear nothing.
    wait_offset(WINDOW - LAST_READS);
    begin_step($sformatf("occasion %0d last reads before DONE", occasion_number));
    read(STATUS, data);
    read(RE_ERRORS, data);
    read(CAND_COUNT, data);
    read(RSSI, data);
    read(table_address(), data);
    write(table_address(), draw());
    write(STATUS, junk(32'h6, 32'h6));
    read(THRESHOLD, data);
    write(THRESHOLD, data ^ 32'h0000_FFFF);
    read(THRESHOLD, data);
    read(CYCLES, data);
    wait_quiet();
    read(STATUS, data);
    closing_offset = int'(clk_cycle - busy_seen);
    window_used = closing_offset > window_used ? closing_offset : window_used;
    if (closing_offset > WINDOW) begin
      lose_verdict($sformatf("the program inside occasion %0d took %0d clk cycles, more than its window of %0d",
                             occasion_number, closing_offset, WINDOW));
    end
    if (NAME == "reference" && !data[0]) begin
      lose_verdict($sformatf("occasion %0d ended inside the program's window", occasion_number));
    end
  endtask

  task automatic occasion();
    disturbance_t disturbance;
    logic [31:0]  status;
    logic [31:0]  data;
    bit           aborted;
    bit           capturing;
    int           irq_before;
    int           poll;

    disturbance = disturbance_plan.size() > 0 ? disturbance_plan.pop_front()
                  : chance(15) ? CORE_RESET : chance(18) ? AXI_RESET : chance(8) ? REFUSED : UNDISTURBED;

    // resets between occasions
    if (chance(55)) begin
      begin_step($sformatf("reset ahead of occasion %0d", occasion_number));
      reset_event(next_event(1'b0, 1'b0), BETWEEN);
    end

    choose_cells();
    configure();

    // The subframes, again while a buffer stays incomplete. An occasion to
    // be refused gets a short subframe, or a START while a buffer is
    // written.
    capturing = disturbance == REFUSED && chance(50);
    for (int attempt = 0; attempt < 3; attempt++) begin
      begin_step($sformatf("occasion %0d subframes, delivery %0d", occasion_number, attempt + 1));
      deliver(1'b0, disturbance == REFUSED && !capturing && attempt == 0 ? below(3) : -1);
      read(STATUS, status);
      read(ARM, data);
      read(RE_ERRORS, data);
      if (status[10:8] == 3'b111 || (disturbance == REFUSED && !capturing)) begin
        break;
      end
    end
    if (chance(30)) begin
      begin_step($sformatf("occasion %0d traffic ahead of START", occasion_number));
      traffic(BETWEEN, between(1, 4));
      if (chance(30)) begin
        paired(BETWEEN);
      end
    end

    // Start, at times while a buffer armed again takes a subframe. START
    // then finds that buffer incomplete, so the occasion ends at once.
    begin_step($sformatf("occasion %0d START", occasion_number));
    keep_done = 1'b0;
    write(STATUS, 32'h6);
    irq_checkpoint($sformatf("before occasion %0d", occasion_number));
    irq_before = irq_rises;
    capturing &= status[10:8] == 3'b111;
    if (capturing) begin
      re_item_t items [$];
      int       buffer;
      int       ahead;
      buffer = below(3);
      begin_step($sformatf("occasion %0d START while buffer %0d takes a subframe", occasion_number, buffer));
      write(ARM, junk(32'h7, 32'(1 << buffer)));
      if (shadow_tag[buffer] == link_tag) begin
        plan_subframe(items, other_tag(1'b1), CONTENT_NOISE, 168, 1'b0);
      end
      ahead = 0;
      foreach (items[index]) begin
        ahead += items[index].valid;
      end
      plan_subframe(items, shadow_tag[buffer], buffer == 0 ? CONTENT_NSSS : CONTENT_NRS, 168, 1'b0,
                    between(40, 60));
      ahead += between(10, 80);
      play_beside(items);
      while (re_transfers < background_start + ahead && background_running) begin
        step();
      end
      starts_in_capture++;
    end
    write(COMMAND, junk(32'h1, 32'h1), chance(80) ? 4'hF : 4'(draw()) | 4'd1);
    busy_seen = clk_cycle + TRANSFER_LIMIT;
    poll = poll_entry("STATUS polls until BUSY or DONE");
    do begin
      peek(STATUS, status);
      poll_value(poll, status, 1'b0);
    end while (!status[0] && !status[1] && clk_cycle < busy_seen);
    poll_end(poll, 1'b0);
    busy_seen = clk_cycle;
    read(STATUS, status);
    if (capturing) begin
      wait_background();
      read(STATUS, data);
      read(ARM, data);
    end
    if (!status[0]) begin
      occasions_refused++;
      $display("compare: %s: clk cycle %0d: occasion %0d ended at once, STATUS 0x%0h", NAME, clk_cycle,
               occasion_number, status);
      results(1'b0);
      return;
    end
    in_occasion = 1'b1;
    $display("compare: %s: clk cycle %0d: occasion %0d started, %0d cells, %s", NAME, clk_cycle, occasion_number,
             cell_count, disturbance == CORE_RESET ? "core reset inside" : disturbance == AXI_RESET
             ? "AXI reset inside" : "undisturbed");
    occasion_program(disturbance, aborted);
    if (aborted) begin
      in_occasion = 1'b0;
      occasions_aborted++;
      $display("compare: %s: clk cycle %0d: occasion %0d stopped by a core reset", NAME, clk_cycle,
               occasion_number);
      return;
    end

    // end
    begin_step($sformatf("occasion %0d wait for DONE", occasion_number));
    wait_done(irq_before);
    in_occasion = 1'b0;
    read(STATUS, status);
    if (straddling) begin
      write(ARM, junk(32'h7, 32'h7));
    end
    results(1'b1);
    if (straddling) begin
      begin_step($sformatf("end of the subframe across occasion %0d", occasion_number));
      wait_background();
      straddling = 1'b0;
      read(STATUS, data);
      read(ARM, data);
      read(RE_ERRORS, data);
    end
    occasions_completed++;
    $display("compare: %s: clk cycle %0d: occasion %0d completed", NAME, clk_cycle, occasion_number);

    if (chance(40)) begin
      begin_step($sformatf("traffic after occasion %0d", occasion_number));
      traffic(BETWEEN, between(1, 6));
    end
  endtask

  function automatic int race_errors();
    int count;
    count = 0;
    foreach (log[index]) begin
      count += log[index].race && log[index].done && !log[index].dropped
               && log[index].response == SLVERR;
    end
    return count;
  endfunction

  function automatic void report();
    string kinds;
    int    polls;
    int    waits;
    kinds = "";
    polls = 0;
    waits = 0;
    foreach (log[index]) begin
      if (log[index].kind == ENTRY_POLL) begin
        polls += log[index].polls;
        waits++;
      end
    end
    for (int index = 0; index <= int'(EVENT_TEST_MODE); index++) begin
      kinds = {kinds, $sformatf(" %0d", variant_count.exists(event_t'(index)) ? variant_count[event_t'(index)] : 0)};
    end
    $display("compare: %s: %0d clk cycles, %0d program steps, %0d entries, %0d phase shifts", NAME, clk_cycle,
             step_number, log.size(), phase_shifts);
    $display("compare: %s: occasions %0d completed, %0d stopped by a core reset, %0d ended at once, %0d with a full table",
             NAME, occasions_completed, occasions_aborted, occasions_refused, table_full);
    $display("compare: %s: core resets %0d (%0d in an occasion, %0d just after a write), AXI resets %0d (%0d in an occasion, %0d with DONE set), %0d with test_mode 1",
             NAME, core_resets, core_resets_in_occasion, aimed_resets, axi_resets, axi_resets_in_occasion,
             axi_resets_with_done, test_mode_resets);
    $display("compare: %s: reset events by kind (core quiet, at handshake, response waiting, presented in reset, in subframe, after a write; AXI quiet, in transfer, response waiting; test_mode):%s",
             NAME, kinds);
    $display("compare: %s: AXI transfers: writes %0d OKAY, %0d SLVERR; reads %0d OKAY, %0d SLVERR; %0d dropped; %0d in the first cycle after a reset; %0d met by a core reset at the handshake, %0d of them SLVERR",
             NAME, writes_okay, writes_error, reads_okay, reads_error, transfers_dropped, first_cycle_transfers,
             race_transfers, race_errors());
    $display("compare: %s: %0d REs in %0d subframes, %0d position errors sent (%0d while BUSY, %0d on the first RE of a subframe), %0d STARTs while a buffer takes a subframe, %0d subframes across an occasion's end",
             NAME, re_transfers, subframes_sent, errors_sent, busy_errors_sent, start_errors_sent, starts_in_capture,
             straddles);
    $display("compare: %s: %0d irq_done rises, longest program inside an occasion %0d clk cycles, least room from its closing read to DONE %0d",
             NAME, irq_rises, window_used, least_room);
    $display("compare: %s: %0d STATUS polls in %0d waits, longest poll %0d clk cycles, %0d deliveries with ARM and SUBFRAME_TAGS written",
             NAME, polls, waits, longest_peek, writes_in_delivery);
  endfunction

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("seed=%d", seed) || seed == 0) begin
      seed = 1;
    end
    if (!$value$plusargs("occasions=%d", occasions_wanted)) begin
      occasions_wanted = 6;
    end
    random_state = {32'hC2B2_AE35, seed};
    repeat (8) begin
      void'(draw());
    end

    // both domains in reset from the start
    axi_stretch = draw() % 2;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    master_reset = 1'b1;
    re_valid = 1'b0;
    {re_subframe, re_subcarrier, re_q, re_i} = '0;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr} = '0;
    default_tags();
    link_tag = -1;
    link_reset = 1'b1;
    least_room = -1;
    occasion_number = 0;
    {aim_start_error_between, aim_start_error_busy, aim_error_busy, aim_ignored_writes, aim_write_in_delivery} = '1;
    fill_bag();
    begin_step("first release");
    step(2 * between(4, 8));
    if (chance(50)) begin
      master_reset = 1'b0;
      axi_rst_n = 1'b1;
      step(below(8));
    end
    master_reset = 1'b0;
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    sweep();

    // the first four occasions take one disturbance each, the first three to
    // complete a threshold each, in the order of the seed
    disturbance_plan = '{CORE_RESET, AXI_RESET, REFUSED, UNDISTURBED};
    threshold_plan = '{0, 1, 2};
    for (int index = 3; index > 0; index--) begin
      int           other;
      disturbance_t kept;
      other = below(index + 1);
      kept = disturbance_plan[index];
      disturbance_plan[index] = disturbance_plan[other];
      disturbance_plan[other] = kept;
    end
    for (int index = 2; index > 0; index--) begin
      int other;
      int kept;
      other = below(index + 1);
      kept = threshold_plan[index];
      threshold_plan[index] = threshold_plan[other];
      threshold_plan[other] = kept;
    end

    // Occasions go on until the aimed steps inside one have run.
    while (occasions_completed < occasions_wanted || aim_start_error_busy || aim_error_busy || aim_ignored_writes) begin
      occasion();
      occasion_number++;
    end

    // aimed deliveries and reset kinds still pending
    for (int attempt = 0; aim_start_error_between || aim_write_in_delivery; attempt++) begin
      if (attempt == 3) begin
        lose_verdict("an aimed delivery found no place");
      end
      begin_step("aimed delivery after the occasions");
      deliver(1'b0, -1);
      read(STATUS, data);
      read(ARM, data);
      read(RE_ERRORS, data);
    end
    while (event_bag.size() > 0) begin
      begin_step("reset left in the bag");
      reset_event(event_bag.pop_front(), BETWEEN);
    end

    begin_step("end of the program");
    wait_quiet();
    sweep();
    irq_checkpoint("at the end");
    report();
    finished = 1'b1;
  end

endmodule

module ncm_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ncm_compare_pkg::*;

  localparam real HALF_PERIOD = 3.255;

  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------
  // The two designs, each with its own stimulus thread

  `define NCM_COMPARE_SIDE(side, label, instance, module_name) \
    logic        side``_axi_clk; \
    logic        side``_rst_n; \
    logic        side``_axi_rst_n; \
    logic        side``_test_mode; \
    logic        side``_scan_en; \
    logic [15:0] side``_scan_in; \
    logic [15:0] side``_scan_out; \
    logic        side``_re_valid; \
    logic        side``_re_ready; \
    logic [15:0] side``_re_i; \
    logic [15:0] side``_re_q; \
    logic [3:0]  side``_re_subframe; \
    logic [3:0]  side``_re_subcarrier; \
    logic        side``_awvalid; \
    logic        side``_awready; \
    logic [11:0] side``_awaddr; \
    logic        side``_wvalid; \
    logic        side``_wready; \
    logic [31:0] side``_wdata; \
    logic [3:0]  side``_wstrb; \
    logic        side``_bvalid; \
    logic        side``_bready; \
    logic [1:0]  side``_bresp; \
    logic        side``_arvalid; \
    logic        side``_arready; \
    logic [11:0] side``_araddr; \
    logic        side``_rvalid; \
    logic        side``_rready; \
    logic [31:0] side``_rdata; \
    logic [1:0]  side``_rresp; \
    logic        side``_irq_done; \
    ncm_compare_side #(.NAME(label)) u_``side``_side ( \
      .clk(clk), .axi_clk(side``_axi_clk), .rst_n(side``_rst_n), .axi_rst_n(side``_axi_rst_n), \
      .test_mode(side``_test_mode), .scan_en(side``_scan_en), .scan_in(side``_scan_in), \
      .re_valid(side``_re_valid), .re_ready(side``_re_ready), .re_i(side``_re_i), .re_q(side``_re_q), \
      .re_subframe(side``_re_subframe), .re_subcarrier(side``_re_subcarrier), \
      .s_axi_awvalid(side``_awvalid), .s_axi_awready(side``_awready), .s_axi_awaddr(side``_awaddr), \
      .s_axi_wvalid(side``_wvalid), .s_axi_wready(side``_wready), .s_axi_wdata(side``_wdata), \
      .s_axi_wstrb(side``_wstrb), .s_axi_bvalid(side``_bvalid), .s_axi_bready(side``_bready), \
      .s_axi_bresp(side``_bresp), .s_axi_arvalid(side``_arvalid), .s_axi_arready(side``_arready), \
      .s_axi_araddr(side``_araddr), .s_axi_rvalid(side``_rvalid), .s_axi_rready(side``_rready), \
      .s_axi_rdata(side``_rdata), .s_axi_rresp(side``_rresp), .irq_done(side``_irq_done)); \
    module_name instance ( \
      .clk(clk), .axi_clk(side``_axi_clk), .rst_n(side``_rst_n), .axi_rst_n(side``_axi_rst_n), \
      .test_mode(side``_test_mode), .scan_en(side``_scan_en), .scan_in(side``_scan_in), \
      .scan_out(side``_scan_out), \
      .re_valid(side``_re_valid), .re_ready(side``_re_ready), .re_i(side``_re_i), .re_q(side``_re_q), \
      .re_subframe(side``_re_subframe), .re_subcarrier(side``_re_subcarrier), \
      .s_axi_awvalid(side``_awvalid), .s_axi_awready(side``_awready), .s_axi_awaddr(side``_awaddr), \
      .s_axi_wvalid(side``_wvalid), .s_axi_wready(side``_wready), .s_axi_wdata(side``_wdata), \
      .s_axi_wstrb(side``_wstrb), .s_axi_bvalid(side``_bvalid), .s_axi_bready(side``_bready), \
      .s_axi_bresp(side``_bresp), .s_axi_arvalid(side``_arvalid), .s_axi_arready(side``_arready), \
      .s_axi_araddr(side``_araddr), .s_axi_rvalid(side``_rvalid), .s_axi_rready(side``_rready), \
      .s_axi_rdata(side``_rdata), .s_axi_rresp(side``_rresp), .irq_done(side``_irq_done));

  `NCM_COMPARE_SIDE(reference, "reference", u_reference, reference_ncm)
  `NCM_COMPARE_SIDE(design, "design", u_design, ncm)

  // ---------------------------------------------------------------------
  // Comparison of the two logs in program order

  int     delta_max;
  bit     trace;
  longint cycle_limit;
  longint clk_cycle;
  int     compared;
  int     reference_cycles [int];
  int     design_cycles [int];
  int     largest_difference;
  int     smallest_difference;

  // Bounds of the design's OCCASION_CYCLES against the reference's
  // Every read may exceed the reference's by 0 to +delta_max cycles. With
  // +extra_base and +extra_per_candidate, each completed occasion must also
  // take exactly extra_base + extra_per_candidate x CAND_COUNT more, the
  // figure that the interface specification states for the speed grade.
  bit     exact_extra;
  int     extra_base;
  int     extra_per_candidate;

  function automatic int extra_low(input int reference_value);
    return 0;
  endfunction

  function automatic int extra_high(input int reference_value);
    return delta_max;
  endfunction

  function automatic string shown(input entry_t entry);
    if (entry.hung) begin
      return "no response";
    end
    if (entry.dropped) begin
      return "dropped by the AXI reset";
    end
    case (entry.kind)
      ENTRY_READ: return $sformatf("%s, data 0x%08h (%0d)", entry.response == 2'b00 ? "OKAY" : entry.response == 2'b10
                                   ? "SLVERR" : $sformatf("RESP %0d", entry.response), entry.data, entry.data);
      ENTRY_WRITE: return entry.response == 2'b00 ? "OKAY" : entry.response == 2'b10 ? "SLVERR"
                          : $sformatf("RESP %0d", entry.response);
      ENTRY_IRQ: return $sformatf("%0d", entry.data);
      ENTRY_POLL: return entry.poll_bad ? entry.poll_reason
                         : $sformatf("%0d polls, the last 0x%08h", entry.polls, entry.data);
      default: return $sformatf("signature 0x%08h", entry.data);
    endcase
  endfunction

  task automatic mismatch(input int index, input string reason);
    entry_t reference_entry;
    entry_t design_entry;
    reference_entry = u_reference_side.log[index];
    design_entry = u_design_side.log[index];
    $display("compare: FAIL first mismatch at program step %0d (%s), entry %0d, %s: %s",
             reference_entry.step, reference_entry.step_text, index, reference_entry.what, reason);
    $display("compare:     reference %s at clk cycle %0d", shown(reference_entry), reference_entry.cycle);
    $display("compare:     design    %s at clk cycle %0d", shown(design_entry), design_entry.cycle);
    if (design_entry.what != reference_entry.what) begin
      $display("compare:     design entry: program step %0d (%s), %s", design_entry.step, design_entry.step_text,
               design_entry.what);
    end
    u_reference_side.report();
    u_design_side.report();
    report();
    $error("compare: entry %0d differs", index);
    $finish;
  endtask

  task automatic check_race(input int index, input entry_t entry, input entry_t side_log [$], input string side);
    if (entry.response == 2'b10) begin
      if (entry.kind == ENTRY_READ && entry.data !== 32'd0) begin
        mismatch(index, $sformatf("the %s answers SLVERR with data other than 0", side));
      end
    end else if (entry.response != 2'b00) begin
      mismatch(index, $sformatf("the %s answers neither OKAY nor SLVERR", side));
    end else if (entry.kind == ENTRY_READ && entry.witness >= 0 && side_log[entry.witness].rule == RULE_EXACT
                 && (side_log[entry.witness].response !== entry.response
                     || side_log[entry.witness].data !== entry.data)) begin
      mismatch(index, $sformatf("the %s answers OKAY with another value than the read just before", side));
    end
  endtask

  task automatic compare_entry(input int index);
    entry_t reference_entry;
    entry_t design_entry;
    int     difference;
    reference_entry = u_reference_side.log[index];
    design_entry = u_design_side.log[index];
    if (trace) begin
      $display("compare: entry %0d, step %0d (%s), %s: reference %s, design %s", index, reference_entry.step,
               reference_entry.step_text, reference_entry.what, shown(reference_entry), shown(design_entry));
    end
    if (reference_entry.step != design_entry.step || reference_entry.what != design_entry.what) begin
      mismatch(index, "the two programs are out of step");
    end
    if (reference_entry.hung || design_entry.hung) begin
      mismatch(index, "a transfer got no response");
    end
    if (reference_entry.dropped != design_entry.dropped) begin
      mismatch(index, "dropped on one side only");
    end
    if (reference_entry.dropped) begin
      return;
    end

    // Each side's polls must keep to the pattern of their wait, and the
    // last values must agree.
    if (reference_entry.kind == ENTRY_POLL) begin
      if (reference_entry.poll_bad) begin
        mismatch(index, {"the reference's ", reference_entry.poll_reason});
      end
      if (design_entry.poll_bad) begin
        mismatch(index, {"the design's ", design_entry.poll_reason});
      end
      if (reference_entry.data !== design_entry.data) begin
        mismatch(index, "the last polls differ");
      end
      return;
    end

    // A transfer that meets a core reset at its handshake may be answered
    // before the AXI side sees the reset or not, by the latencies of each
    // design. Either answer is right: OKAY with the value of a normal read
    // of the same address just before (its witness), or SLVERR with data 0.
    if (reference_entry.race) begin
      check_race(index, reference_entry, u_reference_side.log, "reference");
      check_race(index, design_entry, u_design_side.log, "design");
      if (reference_entry.response != design_entry.response) begin
        return;
      end
    end
    if (reference_entry.response !== design_entry.response) begin
      mismatch(index, "response codes differ");
    end
    if (reference_entry.kind == ENTRY_WRITE || reference_entry.rule == RULE_RESPONSE) begin
      return;
    end
    if (reference_entry.rule == RULE_CYCLES) begin
      difference = int'(design_entry.data) - int'(reference_entry.data);
      if ($isunknown(design_entry.data) || difference < extra_low(int'(reference_entry.data))
          || difference > extra_high(int'(reference_entry.data))) begin
        mismatch(index, $sformatf("OCCASION_CYCLES differ by %0d, outside %0d to %0d", difference,
                                  extra_low(int'(reference_entry.data)), extra_high(int'(reference_entry.data))));
      end
      if (reference_entry.occasion_result && reference_entry.completed) begin
        reference_cycles[reference_entry.occasion] = int'(reference_entry.data);
        design_cycles[reference_entry.occasion] = int'(design_entry.data);
        if (reference_cycles.size() == 1 || difference > largest_difference) begin
          largest_difference = difference;
        end
        if (reference_cycles.size() == 1 || difference < smallest_difference) begin
          smallest_difference = difference;
        end
      end
      return;
    end
    if (reference_entry.data !== design_entry.data) begin
      mismatch(index, reference_entry.kind == ENTRY_IRQ ? "irq_done rise counts differ" : "values differ");
    end
    if (reference_entry.kind == ENTRY_SUMMARY && !reference_cycles.exists(reference_entry.occasion)) begin
      $display("compare: equal %s, table signature 0x%08h; the occasion ended at once", reference_entry.what,
               reference_entry.data);
    end else if (reference_entry.kind == ENTRY_SUMMARY) begin
      int occasion;
      occasion = reference_entry.occasion;
      $display("compare: equal %s, table signature 0x%08h; OCCASION_CYCLES reference %0d, design %0d (%0s%0d)",
               reference_entry.what, reference_entry.data, reference_cycles[occasion], design_cycles[occasion],
               design_cycles[occasion] >= reference_cycles[occasion] ? "+" : "",
               design_cycles[occasion] - reference_cycles[occasion]);
      if (exact_extra && design_cycles[occasion] - reference_cycles[occasion]
          != extra_base + extra_per_candidate * reference_entry.candidates) begin
        mismatch(index, $sformatf("OCCASION_CYCLES differ by %0d, not %0d + %0d x %0d candidates",
                                  design_cycles[occasion] - reference_cycles[occasion], extra_base,
                                  extra_per_candidate, reference_entry.candidates));
      end
    end
  endtask

  function automatic void report();
    string lengths;
    lengths = "";
    foreach (reference_cycles[occasion]) begin
      lengths = {lengths, $sformatf(" %0d:%0d/%0d(%0s%0d)", occasion, reference_cycles[occasion],
                                    design_cycles[occasion], design_cycles[occasion] >= reference_cycles[occasion]
                                    ? "+" : "", design_cycles[occasion] - reference_cycles[occasion])};
    end
    $display("compare: %0d entries compared, OCCASION_CYCLES bound 0 to +%0d", compared, delta_max);
    $display("compare: OCCASION_CYCLES by occasion, reference/design (difference):%s", lengths);
    if (reference_cycles.size() > 0) begin
      $display("compare: OCCASION_CYCLES difference %0d to %0d over %0d completed occasions", smallest_difference,
               largest_difference, reference_cycles.size());
    end
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("delta_max=%d", delta_max)) begin
      delta_max = 0;
    end
    exact_extra = $value$plusargs("extra_base=%d", extra_base);
    if (exact_extra && !$value$plusargs("extra_per_candidate=%d", extra_per_candidate)) begin
      $fatal(1, "compare: +extra_base needs +extra_per_candidate");
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 3000000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("compare: seed %0d, OCCASION_CYCLES of the design within 0 to +%0d of the reference's", seed, delta_max);
  end

  always @(posedge clk) begin
    clk_cycle++;
  end

  always @(negedge clk) begin
    while (compared < u_reference_side.log.size() && compared < u_design_side.log.size()
           && u_reference_side.log[compared].done && u_design_side.log[compared].done) begin
      compare_entry(compared);
      compared++;
    end
    if (u_reference_side.finished && u_design_side.finished) begin
      if (u_reference_side.program_error || u_design_side.program_error) begin
        report();
        $display("compare: NO VERDICT, a program stopped");
        $error("compare: no verdict");
        $finish;
      end
      if (compared < u_reference_side.log.size() || compared < u_design_side.log.size()) begin
        $display("compare: FAIL first mismatch at entry %0d: the reference logged %0d entries, the design %0d",
                 compared, u_reference_side.log.size(), u_design_side.log.size());
        report();
        $error("compare: the logs differ in length");
        $finish;
      end
      report();
      $display("compare: PASS");
      $finish;
    end
    if (clk_cycle > cycle_limit) begin
      u_reference_side.report();
      u_design_side.report();
      report();
      $display("compare: NO VERDICT, the run passed %0d clk cycles", cycle_limit);
      $error("compare: cycle limit");
      $finish;
    end
  end

endmodule
