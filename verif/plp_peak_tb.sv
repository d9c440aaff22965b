// Full-rate flush of the workload case with all four egress ports busy at once, for peak power
`timescale 1ns/1ps

// A chosen data page's port holds the page's last three beats (egN_ready low) while the next data page
// streams on another port. The data source feeds one port at a time, so the held port moves only those
// beats, and the write-buffer stream must still take one beat per cycle.
module plp_peak_tb;
  import plp_tb_pkg::*;

  localparam int NUM_DIES = 32;
  localparam int CASE_ID = CASE_WORKLOAD;
  localparam int TAIL_BEATS = 3;
  localparam longint GAP_CYCLES = 32;
  localparam longint MAX_HOLD_CYCLES = 3000;
  localparam real MIN_WINDOW_NS = 2000.0;
  localparam real TIMEOUT_NS = 200000.0;
  localparam int MAX_STRIPES = 8;

  // Clocks and resets

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design under test

  logic [127:0] wb_tdata = '0;
  logic wb_tvalid = 1'b0;
  logic wb_tready;
  logic wb_tlast = 1'b0;
  logic [32:0] wb_tuser = '0;
  logic wb_end = 1'b0;

  logic [63:0] delta_data = '0;
  logic delta_valid = 1'b0;
  logic delta_ready;

  logic [127:0] eg_data [PORTS];
  logic [PORTS-1:0] eg_valid;
  logic [PORTS-1:0] eg_last;
  logic [3:0] eg_die [PORTS];
  logic [23:0] eg_page [PORTS];
  logic [1:0] eg_kind [PORTS];
  logic [PORTS-1:0] eg_ready = '1;

  logic [PORTS-1:0] cp_valid = '0;
  logic [PORTS-1:0] cp_ready;
  logic [3:0] cp_die [PORTS] = '{default: '0};
  logic [1:0] cp_status [PORTS] = '{default: '0};

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic power_fail = 1'b0;
  logic flush_done;
  logic [15:0] scan_out;

  phrae_plp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .power_fail(power_fail),
    .flush_done(flush_done),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .wb_tdata(wb_tdata),
    .wb_tvalid(wb_tvalid),
    .wb_tready(wb_tready),
    .wb_tlast(wb_tlast),
    .wb_tuser(wb_tuser),
    .wb_end(wb_end),
    .delta_data(delta_data),
    .delta_valid(delta_valid),
    .delta_ready(delta_ready),
    .eg0_data(eg_data[0]), .eg0_valid(eg_valid[0]), .eg0_ready(eg_ready[0]), .eg0_last(eg_last[0]),
    .eg0_die(eg_die[0]), .eg0_page(eg_page[0]), .eg0_kind(eg_kind[0]),
    .eg1_data(eg_data[1]), .eg1_valid(eg_valid[1]), .eg1_ready(eg_ready[1]), .eg1_last(eg_last[1]),
    .eg1_die(eg_die[1]), .eg1_page(eg_page[1]), .eg1_kind(eg_kind[1]),
    .eg2_data(eg_data[2]), .eg2_valid(eg_valid[2]), .eg2_ready(eg_ready[2]), .eg2_last(eg_last[2]),
    .eg2_die(eg_die[2]), .eg2_page(eg_page[2]), .eg2_kind(eg_kind[2]),
    .eg3_data(eg_data[3]), .eg3_valid(eg_valid[3]), .eg3_ready(eg_ready[3]), .eg3_last(eg_last[3]),
    .eg3_die(eg_die[3]), .eg3_page(eg_page[3]), .eg3_kind(eg_kind[3]),
    .cp0_valid(cp_valid[0]), .cp0_ready(cp_ready[0]), .cp0_die(cp_die[0]), .cp0_status(cp_status[0]),
    .cp1_valid(cp_valid[1]), .cp1_ready(cp_ready[1]), .cp1_die(cp_die[1]), .cp1_status(cp_status[1]),
    .cp2_valid(cp_valid[2]), .cp2_ready(cp_ready[2]), .cp2_die(cp_die[2]), .cp2_status(cp_status[2]),
    .cp3_valid(cp_valid[3]), .cp3_ready(cp_ready[3]), .cp3_die(cp_die[3]), .cp3_status(cp_status[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Error reporting

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in peak)", errors);
      $error("%0d errors in peak", errors);
    end
    $finish(0);
  endtask

  // Case figures

  logic [31:0] lpn_base;
  int stream_pages;
  int stripe_data_pages;

  function automatic longint program_cycles(input int kind, input int reference, input int attempt);
    longint slow;
    if (kind == KIND_DATA) begin
      slow = case_slow_cycles(CASE_ID, reference);
      if (slow != 0) return slow;
      return spread(case_seed(CASE_ID), reference, case_data_low(CASE_ID), case_data_high(CASE_ID));
    end
    if (kind == KIND_PARITY)
      return spread(case_seed(CASE_ID) ^ 'h1000, reference * 16 + attempt, case_parity_low(CASE_ID),
                    case_parity_high(CASE_ID));
    return spread(case_seed(CASE_ID) ^ 'h2000, reference * 16 + attempt, case_map_low(CASE_ID),
                  case_map_high(CASE_ID));
  endfunction

  function automatic bit program_fails(input int kind, input int reference, input int attempt);
    if (kind == KIND_DATA) return case_data_fails(CASE_ID, reference) != 0;
    if (kind == KIND_PARITY) return attempt < case_parity_fails(CASE_ID, reference);
    return attempt < case_map_fails(CASE_ID, reference);
  endfunction

  // Stripes follow stream order, with one die of the mask left for the parity page

  function automatic logic [127:0] stripe_parity_beat(input int stripe, input int beat);
    logic [127:0] value = '0;
    for (int page = stripe * stripe_data_pages; page < (stripe + 1) * stripe_data_pages && page < stream_pages; page++)
      value ^= page_beat(lpn_base + 32'(page), beat);
    return value;
  endfunction

  // Tail holds: data pages whose port keeps its last beats while the next page streams elsewhere

  bit hold_page [longint];
  bit hold_active = 1'b0;
  int hold_port = 0;
  int hold_reference = -1;
  longint hold_since = 0;
  int holds_done = 0;

  // +test=peak holds the tails of pages 29, 31 and 32, which keeps a port busy through the whole stretch in
  // which the parity and map pages stream. +test=workload holds none, as in the locked bench's run.
  task automatic read_hold_pages();
    string test_name;
    string text;
    int value;
    bit in_number;
    if (!$value$plusargs("test=%s", test_name)) test_name = "peak";
    if (test_name != "peak" && test_name != "workload") report($sformatf("no run named %s", test_name));
    if (!$value$plusargs("hold_pages=%s", text)) text = test_name == "peak" ? "29,31,32" : "";
    value = 0;
    in_number = 1'b0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index < text.len() && text.getc(index) >= "0" && text.getc(index) <= "9") begin
        value = value * 10 + int'(text.getc(index) - "0");
        in_number = 1'b1;
      end else if (index == text.len() || text.getc(index) == ",") begin
        if (in_number) hold_page[value] = 1'b1;
        value = 0;
        in_number = 1'b0;
      end else begin
        report($sformatf("+hold_pages=%s: not a list of page numbers", text));
        return;
      end
    end
  endtask

  task automatic release_hold();
    $display("peak: port %0d releases the tail of data page %0d at %0.1f ns", hold_port, hold_reference, $realtime);
    hold_active = 1'b0;
  endtask

  // Egress ports

  bit port_in_page [PORTS] = '{default: 1'b0};
  int port_beat [PORTS] = '{default: 0};
  int port_die [PORTS] = '{default: 0};
  int port_address [PORTS] = '{default: 0};
  int port_kind [PORTS] = '{default: 0};
  int port_reference [PORTS] = '{default: 0};
  int port_attempt [PORTS] = '{default: 0};

  int data_pages = 0;
  int parity_pages = 0;
  int map_pages = 0;
  int next_data_page = 0;
  int parity_attempts [MAX_STRIPES] = '{default: 0};
  int map_attempts [int];
  bit data_seen [int];

  task automatic start_page(input int port);
    int die;
    int page_index;
    logic [127:0] data;
    die = 4 * int'(eg_die[port]) + port;
    data = eg_data[port];
    port_in_page[port] = 1'b1;
    port_beat[port] = 0;
    port_die[port] = die;
    port_address[port] = int'(eg_page[port]);
    port_kind[port] = int'(eg_kind[port]);
    port_attempt[port] = 0;
    case (port_kind[port])
      KIND_DATA: begin
        data_pages++;
        page_index = int'(data[127:96] - lpn_base);
        port_reference[port] = page_index;
        if (page_index != next_data_page)
          report($sformatf("data page %0d out of stream order, expected %0d", page_index, next_data_page));
        if (data_seen.exists(page_index)) report($sformatf("data page %0d sent twice", page_index));
        data_seen[page_index] = 1'b1;
        next_data_page = page_index + 1;
      end
      KIND_PARITY: begin
        parity_pages++;
        port_reference[port] = -1;
        for (int stripe = 0; stripe * stripe_data_pages < next_data_page && stripe < MAX_STRIPES; stripe++)
          if (stripe_parity_beat(stripe, 0) == data) port_reference[port] = stripe;
        if (port_reference[port] < 0) begin
          report($sformatf("parity page on port %0d matches no stripe", port));
        end else begin
          port_attempt[port] = parity_attempts[port_reference[port]];
          parity_attempts[port_reference[port]]++;
        end
      end
      KIND_MAP: begin
        map_pages++;
        port_reference[port] = int'(data[95:80]);
        if (data[127:96] != MAP_MAGIC) report($sformatf("map header magic %h on port %0d", data[127:96], port));
        if (!map_attempts.exists(port_reference[port])) map_attempts[port_reference[port]] = 0;
        port_attempt[port] = map_attempts[port_reference[port]];
        map_attempts[port_reference[port]]++;
      end
      default: report($sformatf("port %0d page kind %0d", port, eg_kind[port]));
    endcase
  endtask

  task automatic check_beat(input int port);
    int beat;
    logic [127:0] expected;
    beat = port_beat[port];
    if (4 * int'(eg_die[port]) + port != port_die[port] || int'(eg_page[port]) != port_address[port] ||
        int'(eg_kind[port]) != port_kind[port])
      report($sformatf("port %0d sideband changed inside a page at beat %0d", port, beat));
    if (eg_last[port] != (beat == BEATS - 1))
      report($sformatf("port %0d last is %0b at beat %0d", port, eg_last[port], beat));
    if (port_kind[port] == KIND_DATA) begin
      expected = page_beat(lpn_base + 32'(port_reference[port]), beat);
      if (eg_data[port] != expected)
        report($sformatf("data page %0d beat %0d is %h, expected %h", port_reference[port], beat, eg_data[port],
                         expected));
    end else if (port_kind[port] == KIND_PARITY && port_reference[port] >= 0) begin
      expected = stripe_parity_beat(port_reference[port], beat);
      if (eg_data[port] != expected)
        report($sformatf("parity of stripe %0d beat %0d is %h, expected %h", port_reference[port], beat,
                         eg_data[port], expected));
    end
  endtask

  // Channel controllers: completions after the case's program time, earliest due first

  typedef struct {
    longint due;
    int die;
    int status;
  } completion_t;

  completion_t pending [PORTS][$];
  int completions_outstanding = 0;

  task automatic end_page(input int port);
    completion_t item;
    int reference;
    reference = port_reference[port];
    port_in_page[port] = 1'b0;
    item.die = port_die[port];
    item.due = cycle + 1 + program_cycles(port_kind[port], reference, port_attempt[port]);
    item.status = (reference >= 0 && program_fails(port_kind[port], reference, port_attempt[port])) ? 1 : 0;
    if (item.status == 1) item.status = 1 + (reference % 3);
    pending[port].push_back(item);
    completions_outstanding++;
  endtask

  // Stream and measurement state

  bit stream_active = 1'b0;
  int stream_page = 0;
  int stream_beat = 0;
  longint beats_accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  int delta_remaining = 0;
  longint deltas_sent = 0;
  bit flush_done_seen = 1'b0;

  // Busy-port windows: ports inside a page at each edge, with gaps up to GAP_CYCLES bridged

  typedef struct {
    longint start;
    longint last;
    real start_time;
    real last_time;
    longint best_start;
    longint best_last;
    real best_start_time;
    real best_last_time;
  } window_t;

  window_t three;
  window_t four;

  task automatic window_clear(inout window_t window);
    window.start = -1;
    window.last = -1;
    window.start_time = 0.0;
    window.last_time = 0.0;
    window.best_start = -1;
    window.best_last = -1;
    window.best_start_time = 0.0;
    window.best_last_time = 0.0;
  endtask

  task automatic window_step(inout window_t window);
    if (window.start < 0 || cycle - window.last > GAP_CYCLES) begin
      window.start = cycle;
      window.start_time = $realtime;
    end
    window.last = cycle;
    window.last_time = $realtime;
    if (window.best_start < 0 || window.last - window.start > window.best_last - window.best_start) begin
      window.best_start = window.start;
      window.best_last = window.last;
      window.best_start_time = window.start_time;
      window.best_last_time = window.last_time;
    end
  endtask

  // Per-cycle work: egress, tail holds, windows, completions, stream and deltas

  always @(posedge clk) begin : per_cycle
    int active;
    int kinds [3];
    int best;
    bit found;

    // Egress beats
    active = 0;
    kinds = '{default: 0};
    for (int port = 0; port < PORTS; port++) begin
      if (eg_valid[port] && eg_ready[port] && rst_n) begin
        if (!port_in_page[port]) start_page(port);
        check_beat(port);
        port_beat[port]++;
        if (port_beat[port] == BEATS) end_page(port);
        if (port_in_page[port] && port_kind[port] == KIND_DATA && port_beat[port] == BEATS - TAIL_BEATS &&
            hold_page.exists(port_reference[port])) begin
          if (hold_active) release_hold();
          $display("peak: port %0d holds the tail of data page %0d from %0.1f ns", port, port_reference[port],
                   $realtime);
          hold_active = 1'b1;
          hold_port = port;
          hold_reference = port_reference[port];
          hold_since = cycle;
          holds_done++;
        end
      end
      if (port_in_page[port]) begin
        active++;
        if (port_kind[port] <= KIND_MAP) kinds[port_kind[port]]++;
      end
    end

    // Windows of three and of four busy ports, the four as two data pages, a parity page and a map page
    if (active >= 3) window_step(three);
    if (active == 4 && kinds[KIND_DATA] == 2 && kinds[KIND_PARITY] == 1 && kinds[KIND_MAP] == 1) window_step(four);

    // A held tail goes once the four-port window has closed, and in any case after MAX_HOLD_CYCLES
    if (hold_active && ((four.start >= 0 && cycle - four.last > GAP_CYCLES) || cycle - hold_since > MAX_HOLD_CYCLES))
      release_hold();
    for (int port = 0; port < PORTS; port++) eg_ready[port] <= !(hold_active && hold_port == port);

    // Completions
    for (int port = 0; port < PORTS; port++) begin
      if (cp_valid[port] && cp_ready[port]) begin
        completions_outstanding--;
        cp_valid[port] <= 1'b0;
        found = 1'b0;
      end else begin
        found = cp_valid[port];
      end
      if (!found) begin
        best = -1;
        for (int index = 0; index < pending[port].size(); index++)
          if (pending[port][index].due <= cycle && (best < 0 || pending[port][index].due < pending[port][best].due))
            best = index;
        if (best >= 0) begin
          cp_valid[port] <= 1'b1;
          cp_die[port] <= 4'(pending[port][best].die / 4);
          cp_status[port] <= 2'(pending[port][best].status);
          pending[port].delete(best);
        end
      end
    end

    // Write-buffer stream, the last page flagged in wb_tuser
    if (wb_tvalid && wb_tready) begin
      beats_accepted++;
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
      stream_beat++;
      if (stream_beat == BEATS) begin
        stream_beat = 0;
        stream_page++;
      end
    end
    if (!stream_active) begin
      wb_tvalid <= 1'b0;
    end else if (!(wb_tvalid && !wb_tready)) begin
      if (stream_page >= stream_pages) begin
        wb_tvalid <= 1'b0;
      end else begin
        wb_tvalid <= 1'b1;
        wb_tdata <= page_beat(lpn_base + 32'(stream_page), stream_beat);
        wb_tlast <= stream_beat == BEATS - 1;
        if (stream_beat == 0) wb_tuser <= {stream_page == stream_pages - 1, lpn_base + 32'(stream_page)};
      end
    end

    // Map deltas
    if (delta_valid && delta_ready) begin
      deltas_sent++;
      delta_remaining--;
    end
    if (delta_remaining <= 0) begin
      delta_valid <= 1'b0;
    end else if (!(delta_valid && !delta_ready)) begin
      delta_valid <= 1'b1;
      delta_data <= delta_value(deltas_sent);
    end

    if (flush_done && rst_n) flush_done_seen = 1'b1;
  end

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 20) begin
        report($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr) report($sformatf("APB access to %h ends with pslverr", address));
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0, value);
  endtask

  // Sequence

  initial begin : run
    logic [31:0] value;
    logic [63:0] mask;
    longint span;
    longint rate;
    real four_ns;
    int polls;

    lpn_base = 32'(case_lpn_base(CASE_ID));
    stream_pages = int'(case_pages(CASE_ID));
    mask = 64'(case_die_mask(CASE_ID)) & ((64'd1 << NUM_DIES) - 1);
    stripe_data_pages = $countones(mask) - 1;
    window_clear(three);
    window_clear(four);
    read_hold_pages();

    fork
      begin
        #(TIMEOUT_NS);
        report($sformatf("watchdog: still running after %0.0f ns", TIMEOUT_NS));
        finish_run();
      end
    join_none

    // Both resets, released as the locked bench releases them, so that the flush keeps its timing
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #40;
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Configuration and arming
    apb_write(REG_BUDGET, 32'(case_budget(CASE_ID)));
    apb_write(REG_START_PAGE, 32'(case_start_page(CASE_ID)));
    apb_write(REG_DIE_MASK_LO, mask[31:0]);
    apb_write(REG_DIE_MASK_HI, {16'd0, mask[47:32]});
    apb_write(REG_CTRL, 32'd1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[1:0] != 2'(STATE_ARMED) && polls < 200);
    if (value[1:0] != 2'(STATE_ARMED)) report($sformatf("engine not armed, STATUS reads %h", value));
    apb_read(REG_STATUS, value);

    // Deltas preloaded while armed
    delta_remaining = int'(case_preload(CASE_ID));
    while (delta_remaining > 0) @(posedge clk);
    @(posedge clk);

    // Flush
    power_fail = 1'b1;
    stream_active = 1'b1;
    while (!flush_done_seen) @(posedge clk);
    repeat (10) @(posedge clk);

    // Pages, rate and windows
    span = last_accept - first_accept + 1;
    rate = span > 0 ? beats_accepted * 1000 / span : 0;
    four_ns = four.best_start < 0 ? 0.0 : four.best_last_time - four.best_start_time;
    $display("FIGURE peak4_beats_per_kcycle %0d", rate);
    $display("FIGURE peak3_start_ns %0d", longint'(three.best_start_time));
    $display("FIGURE peak3_end_ns %0d", longint'(three.best_last_time));
    $display("FIGURE peak4_start_ns %0d", longint'(four.best_start_time));
    $display("FIGURE peak4_end_ns %0d", longint'(four.best_last_time));
    $display("peak: %0d tails held, four ports busy for %0.0f ns", holds_done, four_ns);
    if (rate != 1000) report($sformatf("write-buffer stream at %0d beats per 1000 cycles", rate));
    if (four_ns < MIN_WINDOW_NS)
      report($sformatf("four ports carry beats (two data pages, parity and map) for only %0.0f ns, %0.0f ns needed",
                       four_ns, MIN_WINDOW_NS));
    if (data_pages != case_expect_data_pages(CASE_ID))
      report($sformatf("%0d data pages, model gives %0d", data_pages, case_expect_data_pages(CASE_ID)));
    if (parity_pages != case_expect_parity_pages(CASE_ID))
      report($sformatf("%0d parity pages, model gives %0d", parity_pages, case_expect_parity_pages(CASE_ID)));
    if (map_pages != case_expect_map_pages(CASE_ID))
      report($sformatf("%0d map pages, model gives %0d", map_pages, case_expect_map_pages(CASE_ID)));
    for (int port = 0; port < PORTS; port++)
      if (port_in_page[port]) report($sformatf("port %0d stopped at beat %0d of a page", port, port_beat[port]));
    if (completions_outstanding != 0)
      report($sformatf("%0d completions still due at flush_done", completions_outstanding));

    // Registers after a fresh status image
    #1500;
    apb_read(REG_STATUS, value);
    if (value[1:0] != 2'(STATE_DONE)) report($sformatf("STATUS %h at done", value));
    apb_read(REG_PAGES, value);
    if (value != {8'(map_pages), 8'(parity_pages), 16'(data_pages)})
      report($sformatf("PAGES reads %h, %0d data, %0d parity and %0d map pages left the ports", value, data_pages,
                       parity_pages, map_pages));
    finish_run();
  end

endmodule
