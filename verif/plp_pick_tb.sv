// Directed bench: the scheduler's die picks for parity, map and data pages
`timescale 1ns/1ps

module plp_pick_tb #(
  parameter int DIES = 32
);
  import plp_tb_pkg::*;

  localparam int START_PAGE = 700;
  localparam longint LPN_BASE = 60000;
  localparam int MAX_STRIPES = 64;
  localparam int MAX_PAGES = 256;
  localparam longint HANG_CYCLES = 20000;

  // Case settings, filled in by the case's name
  string case_name = "";
  logic [63:0] die_mask = '0;
  int budget = 30;
  int preload = 0;
  int pages = 0;
  int stripe_width = 1;
  bit deltas_every_cycle = 1'b0;
  longint timeout_cycles = 200000;

  // Clocks and resets

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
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

  phrae_plp #(
    .NUM_DIES (DIES)
  ) dut (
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
    .eg0_data(eg_data[0]), .eg0_valid(eg_valid[0]), .eg0_ready(1'b1), .eg0_last(eg_last[0]),
    .eg0_die(eg_die[0]), .eg0_page(eg_page[0]), .eg0_kind(eg_kind[0]),
    .eg1_data(eg_data[1]), .eg1_valid(eg_valid[1]), .eg1_ready(1'b1), .eg1_last(eg_last[1]),
    .eg1_die(eg_die[1]), .eg1_page(eg_page[1]), .eg1_kind(eg_kind[1]),
    .eg2_data(eg_data[2]), .eg2_valid(eg_valid[2]), .eg2_ready(1'b1), .eg2_last(eg_last[2]),
    .eg2_die(eg_die[2]), .eg2_page(eg_page[2]), .eg2_kind(eg_kind[2]),
    .eg3_data(eg_data[3]), .eg3_valid(eg_valid[3]), .eg3_ready(1'b1), .eg3_last(eg_last[3]),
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

  // Verdict

  string reason = "";
  bit trace = 1'b0;

  task automatic fail(input string message);
    if (reason == "") reason = message;
    $display("PICK %0d: %s", cycle, message);
  endtask

  // Case settings

  task automatic set_case();
    case (case_name)
      // Dies 0 and 1: stripe 0's parity fails on die 1 just after page 1 is folded in, and die 0 then
      // fails page 1
      "parity_pair_one_die": begin
        die_mask = 64'h3;
        pages = 2;
      end
      // Dies 0 and 4 on port 0: stripe 2's parity fails on both dies, and while the reissue streams a
      // burst of deltas starts a high-water map page, which takes the die of the first attempt
      "reissue_behind_map": begin
        die_mask = 64'h11;
        budget = 24;
        preload = LOG_ENTRIES - 3 * DIES - 2 - 40;
        pages = 8;
      end
      // Dies 0 and 1: the high-water map page fails on one die and can go again only on the other,
      // which programs a slow page 0, while stripe 0's parity page could take the first die
      "map_reissue_first": begin
        die_mask = 64'h3;
        budget = 30;
        preload = LOG_ENTRIES - 3 * DIES - 2 - 1;
        pages = 3;
      end
      // Dies 0, 1 and 2 on three ports: stripe 1's remaining die programs stripe 0's parity page
      "parity_remaining_busy_parity": begin
        die_mask = 64'h7;
        pages = 4;
        stripe_width = 2;
      end
      // The same dies, with stripe 1's remaining die programming a slow data page of stripe 0
      "parity_remaining_busy_data": begin
        die_mask = 64'h7;
        pages = 4;
        stripe_width = 2;
      end
      // Three dies on port 0 and one on port 3, three stripes of seven pages
      "stripe_boundary_port0": begin
        die_mask = 64'h0140_a152;
        pages = 21;
        stripe_width = 7;
      end
      // Forty dies, a delta offered every cycle. The log is full but for a while after each map page
      // completes, and these program times let stripe 1 open there, while stripe 2 cannot (end cause 4).
      "stripe_boundary_forty": begin
        die_mask = (64'd1 << DIES) - 64'd1;
        budget = 400;
        pages = 2 * (DIES - 1);
        stripe_width = DIES - 1;
        deltas_every_cycle = 1'b1;
        timeout_cycles = 400000;
      end
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase
  endtask

  // Program time and status of each page, from the page alone

  function automatic longint program_cycles(input int kind, input longint reference, input int attempt);
    case (case_name)
      "parity_pair_one_die": begin
        if (kind == KIND_DATA) return (reference == 1) ? spread(11, reference, 2500, 4000) : 2;
        if (kind == KIND_PARITY && reference == 0 && attempt == 0) return 30;
        return spread(12, reference * 16 + attempt, 2, 30);
      end
      "reissue_behind_map": begin
        if (kind == KIND_MAP) return spread(21, reference * 16 + attempt, 600, 3000);
        if (kind == KIND_DATA) return spread(22, reference, 20, 300);
        return spread(23, reference * 16 + attempt, 20, 300);
      end
      "map_reissue_first": begin
        if (kind == KIND_DATA && reference == 0) return 9000;
        return spread(31, reference * 16 + attempt, 20, 40);
      end
      "parity_remaining_busy_parity": begin
        if (kind == KIND_PARITY && reference == 0) return spread(41, attempt, 8000, 12000);
        return spread(42, reference * 16 + attempt + kind * 4096, 2, 40);
      end
      "parity_remaining_busy_data": begin
        if (kind == KIND_DATA && reference == 0) return spread(51, reference, 8000, 12000);
        return spread(52, reference * 16 + attempt + kind * 4096, 2, 40);
      end
      "stripe_boundary_forty": return spread(3, reference * 16 + attempt + kind * 4096, 2, 300);
      default: return spread(61, reference * 16 + attempt + kind * 4096, 2, 300);
    endcase
  endfunction

  function automatic int program_status(input int kind, input longint reference, input int attempt);
    case (case_name)
      "parity_pair_one_die": begin
        if (kind == KIND_DATA && reference == 1) return 2;
        if (kind == KIND_PARITY && reference == 0 && attempt == 0) return 1;
      end
      "reissue_behind_map": begin
        if (kind == KIND_PARITY && reference == 2 && attempt < 2) return 1;
      end
      "map_reissue_first": begin
        if (kind == KIND_MAP && reference == 0 && attempt == 0) return 3;
      end
      default: ;
    endcase
    return 0;
  endfunction

  // Write-buffer stream, with the first and last beat taken

  bit stream_on = 1'b0;
  longint stream_page = 0;
  int stream_beat = 0;
  longint beats_taken = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;

  always @(posedge clk) begin : stream
    if (wb_tvalid && wb_tready) begin
      beats_taken++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (stream_beat == BEATS - 1) begin
        stream_beat = 0;
        stream_page++;
      end else begin
        stream_beat++;
      end
    end
    wb_tvalid <= stream_on && (stream_page < pages);
    wb_tdata <= page_beat(32'(LPN_BASE + stream_page), stream_beat);
    wb_tuser <= {1'b0, 32'(LPN_BASE + stream_page)};
    wb_tlast <= (stream_beat == BEATS - 1);
    wb_end <= stream_on && (stream_page >= pages);
  end

  // Deltas

  longint delta_index = 0;
  int delta_burst = 0;

  always @(posedge clk) begin : deltas
    if (delta_valid && delta_ready) begin
      delta_index++;
      if (delta_burst > 0) delta_burst--;
    end
    if (stream_on) begin
      delta_valid <= deltas_every_cycle || (delta_burst > 0);
      delta_data <= delta_value(delta_index);
    end
  end

  // Pages seen on the egress ports

  typedef struct {
    longint due;
    int die;
    int status;
    int kind;
    longint reference;
    int attempt;
  } completion_t;

  int port_beat [PORTS] = '{default: 0};
  int port_kind [PORTS];
  longint port_reference [PORTS];
  int port_attempt [PORTS];
  int port_die [PORTS];

  int data_die [MAX_PAGES];
  longint data_end [MAX_PAGES];
  int parity_sent [MAX_STRIPES] = '{default: 0};
  int parity_die [MAX_STRIPES][4];
  longint parity_start [MAX_STRIPES][4];
  longint parity_end [MAX_STRIPES][4];
  longint parity_return [MAX_STRIPES][4];
  int map_sent [int];
  int map_die [$];
  longint map_start [$];
  longint map_return [$];
  int pages_seen [3] = '{default: 0};
  longint last_egress = 0;

  completion_t pending [PORTS][$];
  completion_t presented [PORTS];
  int outstanding = 0;
  longint last_return = -1;
  bit hung = 1'b0;

  function automatic logic [127:0] parity_first_beat(input int stripe);
    logic [127:0] beat = '0;
    for (int page = stripe * stripe_width; page < (stripe + 1) * stripe_width && page < pages; page++)
      beat ^= page_beat(32'(LPN_BASE + page), 0);
    return beat;
  endfunction

  task automatic page_start(input int port);
    int die;
    int stripe;
    die = 4 * int'(eg_die[port]) + port;
    port_die[port] = die;
    port_kind[port] = int'(eg_kind[port]);
    port_attempt[port] = 0;
    case (int'(eg_kind[port]))
      KIND_DATA: begin
        port_reference[port] = longint'(eg_data[port][127:96]) - LPN_BASE;
        if (port_reference[port] < 0 || port_reference[port] >= pages) begin
          fail($sformatf("data page on die %0d carries logical page %0d", die, eg_data[port][127:96]));
          port_reference[port] = 0;
        end
        data_die[port_reference[port]] = die;
      end
      KIND_PARITY: begin
        stripe = -1;
        for (int candidate = 0; candidate * stripe_width < pages; candidate++)
          if (eg_data[port] == parity_first_beat(candidate)) stripe = candidate;
        if (stripe < 0) begin
          fail($sformatf("parity page on die %0d matches no stripe", die));
          stripe = 0;
        end
        port_reference[port] = stripe;
        port_attempt[port] = parity_sent[stripe];
        if (parity_sent[stripe] < 4) begin
          parity_die[stripe][parity_sent[stripe]] = die;
          parity_start[stripe][parity_sent[stripe]] = cycle;
          parity_return[stripe][parity_sent[stripe]] = -1;
        end
        parity_sent[stripe]++;
      end
      KIND_MAP: begin
        if (eg_data[port][127:96] != MAP_MAGIC) fail($sformatf("map page on die %0d has header %h", die, eg_data[port]));
        port_reference[port] = longint'(eg_data[port][95:80]);
        port_attempt[port] = map_sent.exists(int'(port_reference[port])) ? map_sent[int'(port_reference[port])] : 0;
        map_sent[int'(port_reference[port])] = port_attempt[port] + 1;
        map_die.push_back(die);
        map_start.push_back(cycle);
        map_return.push_back(-1);
      end
      default: fail($sformatf("page of kind %0d on port %0d", eg_kind[port], port));
    endcase
    if (port_kind[port] <= KIND_MAP) pages_seen[port_kind[port]]++;
    if (trace)
      $display("PICK %0d: %s page %0d attempt %0d starts on die %0d", cycle,
               port_kind[port] == KIND_DATA ? "data" : (port_kind[port] == KIND_PARITY ? "parity" : "map"),
               port_reference[port], port_attempt[port], die);
  endtask

  task automatic page_end(input int port);
    completion_t item;
    item.kind = port_kind[port];
    item.reference = port_reference[port];
    item.attempt = port_attempt[port];
    item.die = port_die[port];
    item.status = program_status(item.kind, item.reference, item.attempt);
    item.due = cycle + program_cycles(item.kind, item.reference, item.attempt);
    if (item.kind == KIND_DATA) data_end[item.reference] = cycle;
    if (item.kind == KIND_PARITY && item.attempt < 4) parity_end[item.reference][item.attempt] = cycle;
    pending[port].push_back(item);
    outstanding++;
  endtask

  task automatic returned(input completion_t item);
    last_return = cycle;
    outstanding--;
    if (item.kind == KIND_PARITY && item.attempt < 4) parity_return[item.reference][item.attempt] = cycle;
    if (item.kind == KIND_MAP) map_return[map_return.size() - 1] = cycle;
    if (trace)
      $display("PICK %0d: die %0d returns status %0d", cycle, item.die, item.status);
  endtask

  always @(posedge clk) begin : ports
    int chosen;
    for (int port = 0; port < PORTS; port++) begin
      // Egress, every port always ready
      if (rst_n && eg_valid[port]) begin
        last_egress = cycle;
        if (port_beat[port] == 0) page_start(port);
        if (port_beat[port] == BEATS - 1) begin
          page_end(port);
          port_beat[port] = 0;
        end else begin
          port_beat[port]++;
        end
      end

      // Completions, one a port per cycle, each once its program time has passed
      if (cp_valid[port] && cp_ready[port]) begin
        returned(presented[port]);
        cp_valid[port] <= 1'b0;
      end
      if (!cp_valid[port] || cp_ready[port]) begin
        chosen = -1;
        for (int index = 0; index < pending[port].size(); index++)
          if (pending[port][index].due <= cycle && (chosen < 0 || pending[port][index].due < pending[port][chosen].due))
            chosen = index;
        if (chosen >= 0) begin
          presented[port] = pending[port][chosen];
          pending[port].delete(chosen);
          cp_valid[port] <= 1'b1;
          cp_die[port] <= 4'(presented[port].die / 4);
          cp_status[port] <= 2'(presented[port].status);
        end
      end
    end

    // Nothing left to complete and no page for HANG_CYCLES, yet no flush_done
    if (stream_on && !flush_done && outstanding == 0 && cycle - last_egress > HANG_CYCLES
        && cycle - last_return > HANG_CYCLES)
      hung = 1'b1;
  end

  // A burst of deltas as stripe 2's parity page streams again, so that a high-water map page starts
  always @(posedge clk) begin : high_water_burst
    if (case_name == "reissue_behind_map" && parity_sent[2] == 2 && parity_end[2][1] == 0 && delta_burst == 0
        && delta_index < longint'(preload) + 64)
      delta_burst <= 64;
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
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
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

  task automatic expect_field(input string name, input longint value, input longint expected);
    if (value != expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // Per-case checks once the flush is done

  // A parity page due at cycle ready_cycle must start within this many cycles
  localparam longint PROMPT_CYCLES = 64;

  task automatic check_prompt(input int stripe, input longint ready_cycle);
    if (parity_sent[stripe] == 0)
      fail($sformatf("stripe %0d's parity page never starts", stripe));
    else if (parity_start[stripe][0] > ready_cycle + PROMPT_CYCLES)
      fail($sformatf("stripe %0d's parity page starts on die %0d %0d cycles after it was due", stripe,
                     parity_die[stripe][0], parity_start[stripe][0] - ready_cycle));
    else
      $display("PICK stripe %0d's parity page starts on die %0d, %0d cycles after it was due", stripe,
               parity_die[stripe][0], parity_start[stripe][0] - ready_cycle);
  endtask

  task automatic check_rate();
    longint span;
    span = last_beat_cycle - first_beat_cycle + 1;
    $display("PICK %0d beats took %0d cycles", beats_taken, span);
    expect_field("beats taken", beats_taken, longint'(pages) * BEATS);
    if (span != beats_taken) fail($sformatf("%0d beats took %0d cycles with every port ready", beats_taken, span));
  endtask

  task automatic check_case();
    longint due;
    case (case_name)
      "parity_pair_one_die": begin
        // Stripe 1's parity page is due when page 1 has left and die 1 has returned stripe 0's failure
        if (parity_sent[0] == 0 || parity_return[0][0] < data_end[1])
          fail("case not reached: stripe 0's parity failure came before page 1 was folded in");
        due = (parity_return[0][0] > data_end[1]) ? parity_return[0][0] : data_end[1];
        check_prompt(1, due);
        expect_field("stripe 0 parity pages", parity_sent[0], 2);
      end
      "reissue_behind_map": begin
        if (parity_sent[2] < 2 || map_die.size() == 0 || map_start[0] < parity_start[2][1])
          fail("case not reached: no high-water map page after stripe 2's reissue");
      end
      "map_reissue_first": begin
        // Stripe 0's parity page is due once page 0 has left and the map page's die has returned its failure
        if (map_die.size() < 2 || map_return[0] < 0 || map_die[0] == data_die[0]
            || map_return[0] > data_end[0] + program_cycles(KIND_DATA, 0, 0))
          fail("case not reached: the map page did not fail while page 0 programmed on the other die");
        due = (map_return[0] > data_end[0]) ? map_return[0] : data_end[0];
        check_prompt(0, due);
      end
      "parity_remaining_busy_parity", "parity_remaining_busy_data": begin
        check_prompt(1, data_end[3] > data_end[2] ? data_end[3] : data_end[2]);
      end
      default: check_rate();
    endcase
  endtask

  // Sequence

  initial begin : run
    logic [31:0] value;
    logic [31:0] status_word;
    logic [31:0] pages_word;
    int polls;

    void'($value$plusargs("case=%s", case_name));
    trace = $test$plusargs("trace");
    set_case();

    // Both resets, configuration and arming
    #20;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(REG_BUDGET, 32'(budget));
    apb_write(REG_START_PAGE, 32'(START_PAGE));
    apb_write(REG_DIE_MASK_LO, die_mask[31:0]);
    apb_write(REG_DIE_MASK_HI, die_mask[63:32]);
    apb_write(REG_CTRL, 32'd1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[1:0] != 2'(STATE_ARMED) && polls < 200);
    if (value[1:0] != 2'(STATE_ARMED)) fail($sformatf("engine not armed, STATUS reads %h", value));

    // Deltas while armed
    for (int index = 0; index < preload; index++) begin
      @(posedge clk);
      delta_valid <= 1'b1;
      delta_data <= delta_value(delta_index);
      do @(posedge clk); while (!delta_ready);
      delta_valid <= 1'b0;
    end

    // Flush
    @(posedge clk);
    power_fail <= 1'b1;
    stream_on <= 1'b1;
    fork
      wait (flush_done === 1'b1);
      wait (hung);
      wait (cycle > timeout_cycles);
    join_any
    disable fork;

    apb_read(REG_STATUS, status_word);
    apb_read(REG_PAGES, pages_word);
    $display("PICK %0d: STATUS %h PAGES %h", cycle, status_word, pages_word);
    if (flush_done !== 1'b1) begin
      if (hung)
        fail($sformatf("no flush_done and no page for %0d cycles after the last completion, STATUS %h PAGES %h",
                       HANG_CYCLES, status_word, pages_word));
      else
        fail($sformatf("no flush_done by cycle %0d, %0d completions outstanding, STATUS %h PAGES %h",
                       timeout_cycles, outstanding, status_word, pages_word));
    end else begin
      // Two status images at least before the registers are read
      #2000;
      check_case();
      apb_read(REG_STATUS, value);
      expect_field("STATUS state", value[1:0], STATE_DONE);
      expect_field("STATUS map lost", value[4], 0);
      expect_field("STATUS parity lost", value[11], 0);
      apb_read(REG_PAGES, value);
      expect_field("PAGES data", value[15:0], pages);
      expect_field("PAGES parity", value[23:16], pages_seen[KIND_PARITY]);
      expect_field("PAGES map", value[31:24], pages_seen[KIND_MAP]);
      expect_field("data pages seen", pages_seen[KIND_DATA], pages);
      expect_field("completions outstanding at done", outstanding, 0);
    end

    if (reason == "") $display("REPAIR PASS %s", case_name);
    else $display("REPAIR FAIL %s: %s", case_name, reason);
    $finish;
  end

endmodule

// The forty-die case sets the engine's NUM_DIES on the bench's own instance
module plp_pick_wide_tb;
  plp_pick_tb #(
    .DIES (40)
  ) bench ();
endmodule
