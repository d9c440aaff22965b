// Directed bench: two stripes lose their parity page while a slow data page still programs
`timescale 1ns/1ps

module plp_lost_stripes_tb;
  import plp_tb_pkg::*;

  `include "lost_stripes_case.svh"

  // flush_done must follow the last completion within HANG_CYCLES, and both losses must come
  // REACH_CYCLES or more before the last data completion, so that neither stripe is released alone
  localparam longint HANG_CYCLES = 20000;
  localparam longint REACH_CYCLES = 100;
  localparam real TIMEOUT_NS = 500000.0;
  localparam int MAX_STRIPES = 8;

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

  // Error reporting

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("LOST FAIL %s", message);
  endtask

  // Page program times and status, taken from the page as the model takes them

  function automatic longint program_cycles(input int kind, input longint reference, input int attempt);
    if (kind == KIND_DATA) begin
      if (run_slow_cycles(reference) != 0) return run_slow_cycles(reference);
      return spread(RUN_SEED, reference, RUN_DATA_LOW, RUN_DATA_HIGH);
    end
    if (kind == KIND_PARITY)
      return spread(RUN_SEED ^ 'h1000, reference * 16 + attempt, RUN_PARITY_LOW, RUN_PARITY_HIGH);
    return spread(RUN_SEED ^ 'h2000, reference * 16 + attempt, RUN_MAP_LOW, RUN_MAP_HIGH);
  endfunction

  function automatic bit program_fails(input int kind, input longint reference, input int attempt);
    if (kind == KIND_DATA) return run_data_fails(reference) != 0;
    if (kind == KIND_PARITY) return attempt < run_parity_fails(reference);
    return attempt < run_map_fails(reference);
  endfunction

  function automatic logic [127:0] parity_first_beat(input int stripe);
    logic [127:0] beat = '0;
    for (longint page = run_stripe_first(stripe); page < run_stripe_first(stripe) + run_stripe_size(stripe); page++)
      beat ^= page_beat(32'(RUN_LPN_BASE + page), 0);
    return beat;
  endfunction

  // Write-buffer stream

  bit stream_on = 1'b0;
  longint stream_page = 0;
  int stream_beat = 0;

  always @(posedge clk) begin : stream
    if (wb_tvalid && wb_tready) begin
      if (stream_beat == BEATS - 1) begin
        stream_beat = 0;
        stream_page++;
      end else begin
        stream_beat++;
      end
    end
    wb_tvalid <= stream_on && (stream_page < RUN_PAGES);
    wb_tdata <= page_beat(32'(RUN_LPN_BASE + stream_page), stream_beat);
    wb_tuser <= {1'b0, 32'(RUN_LPN_BASE + stream_page)};
    wb_tlast <= (stream_beat == BEATS - 1);
    wb_end <= stream_on && (stream_page >= RUN_PAGES);
  end

  // Egress pages as seen at the ports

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
  logic [127:0] port_map [PORTS][$];

  int data_die [longint];
  int data_offset [longint];
  int parity_sent [MAX_STRIPES] = '{default: 0};
  int parity_die [MAX_STRIPES] = '{default: 0};
  int parity_offset [MAX_STRIPES] = '{default: 0};
  int map_sent [longint];
  int data_pages_seen = 0;
  int parity_pages_seen = 0;
  int map_pages_seen = 0;
  logic [127:0] final_map [$];

  completion_t pending [PORTS][$];
  completion_t presented [PORTS];
  int outstanding = 0;

  task automatic page_start(input int port);
    int die;
    int offset;
    die = 4 * int'(eg_die[port]) + port;
    offset = int'(16'(eg_page[port] - 24'(RUN_START_PAGE)));
    port_kind[port] = int'(eg_kind[port]);
    port_attempt[port] = 0;
    case (int'(eg_kind[port]))
      KIND_DATA: begin
        port_reference[port] = longint'(eg_data[port][127:96]) - RUN_LPN_BASE;
        if (port_reference[port] < 0 || port_reference[port] >= RUN_PAGES)
          fail($sformatf("data page on port %0d carries logical page %0d, not one of the stream", port,
                         eg_data[port][127:96]));
        data_die[port_reference[port]] = die;
        data_offset[port_reference[port]] = offset;
        data_pages_seen++;
      end
      KIND_PARITY: begin
        port_reference[port] = -1;
        for (int stripe = 0; stripe < RUN_STRIPES; stripe++)
          if (eg_data[port] == parity_first_beat(stripe)) port_reference[port] = stripe;
        if (port_reference[port] < 0) begin
          fail($sformatf("parity page on die %0d matches no stripe", die));
          port_reference[port] = 0;
        end
        port_attempt[port] = parity_sent[port_reference[port]];
        parity_sent[port_reference[port]]++;
        parity_die[port_reference[port]] = die;
        parity_offset[port_reference[port]] = offset;
        parity_pages_seen++;
      end
      KIND_MAP: begin
        if (eg_data[port][127:96] != MAP_MAGIC)
          fail($sformatf("map page on die %0d has header %h", die, eg_data[port]));
        port_reference[port] = longint'(eg_data[port][95:80]);
        port_attempt[port] = map_sent.exists(port_reference[port]) ? map_sent[port_reference[port]] : 0;
        map_sent[port_reference[port]] = port_attempt[port] + 1;
        port_map[port].delete();
        map_pages_seen++;
      end
      default: fail($sformatf("page of kind %0d on port %0d", eg_kind[port], port));
    endcase
  endtask

  task automatic page_end(input int port);
    completion_t item;
    item.kind = port_kind[port];
    item.reference = port_reference[port];
    item.attempt = port_attempt[port];
    item.die = int'(eg_die[port]);
    item.status = program_fails(item.kind, item.reference, item.attempt) ? 1 : 0;
    item.due = cycle + program_cycles(item.kind, item.reference, item.attempt);
    pending[port].push_back(item);
    outstanding++;
    if (item.kind == KIND_MAP) final_map = port_map[port];
  endtask

  // Completions and the check that the case is reached

  longint last_return = -1;
  longint last_parity_fail = -1;
  int data_returned = 0;
  int parity_failed [MAX_STRIPES] = '{default: 0};
  bit reached = 1'b0;
  bit hung = 1'b0;

  task automatic returned(input completion_t item);
    last_return = cycle;
    outstanding--;
    if (item.kind == KIND_PARITY && item.status != 0) begin
      parity_failed[item.reference]++;
      last_parity_fail = cycle;
    end
    if (item.kind != KIND_DATA) return;
    data_returned++;
    if (data_returned != EXPECT_DATA_PAGES) return;

    // The last data completion: both stripes that the model logs as lost must have had every parity
    // attempt fail, and no attempt left to send, well before it
    reached = (EXPECT_STRIPES_LOST == 2) && (last_parity_fail >= 0) && (last_parity_fail + REACH_CYCLES <= cycle);
    for (int stripe = 0; stripe < RUN_STRIPES; stripe++)
      if (run_stripe_lost(stripe) && (parity_sent[stripe] != run_parity_fails(stripe)
                                      || parity_failed[stripe] != parity_sent[stripe]))
        reached = 1'b0;
    if (reached) begin
      $display("LOST reached: stripes %s lost their parity page, the last %0d cycles before data page %0d completed",
               lost_stripes(), cycle - last_parity_fail, item.reference);
    end else begin
      fail($sformatf("case not reached at data page %0d's completion: stripes %s to be lost, last parity failure at cycle %0d",
                     item.reference, lost_stripes(), last_parity_fail));
      for (int stripe = 0; stripe < RUN_STRIPES; stripe++)
        $display("LOST stripe %0d: %0d parity pages sent, %0d failed", stripe, parity_sent[stripe], parity_failed[stripe]);
    end
  endtask

  function automatic string lost_stripes();
    string names = "";
    for (int stripe = 0; stripe < RUN_STRIPES; stripe++)
      if (run_stripe_lost(stripe)) names = {names, names == "" ? "" : " and ", $sformatf("%0d", stripe)};
    return names;
  endfunction

  always @(posedge clk) begin : ports
    int chosen;
    for (int port = 0; port < PORTS; port++) begin
      // Egress, every port always ready
      if (rst_n && eg_valid[port]) begin
        if (port_beat[port] == 0) page_start(port);
        if (port_kind[port] == KIND_MAP) port_map[port].push_back(eg_data[port]);
        if (eg_last[port] != (port_beat[port] == BEATS - 1))
          fail($sformatf("port %0d: egN_last %0b on beat %0d", port, eg_last[port], port_beat[port]));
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
          cp_die[port] <= 4'(presented[port].die);
          cp_status[port] <= 2'(presented[port].status);
        end
      end
    end

    // Watchdog: nothing is left to complete, so flush_done is due
    if (stream_on && !flush_done && outstanding == 0 && last_return >= 0 && cycle - last_return > HANG_CYCLES)
      hung = 1'b1;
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
    if (apb_pslverr) fail($sformatf("APB access to %h ends with pslverr", address));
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

  task automatic expect_field(input string name, input logic [31:0] value, input longint expected);
    if (longint'(value) != expected) fail($sformatf("%s reads %0d, the model gives %0d", name, value, expected));
  endtask

  // Final map page against the model's. Deltas and stripe records must come in the model's order,
  // because the log keeps the order of stripe records. Data records follow their completions, whose
  // order hangs on the dies that the engine picks, so each is matched by its logical page. The die
  // and page of each record must be those seen on the egress ports.

  task automatic check_final_map();
    logic [127:0] header;
    logic [63:0] entry;
    logic [63:0] expected;
    logic [63:0] model_deltas [$];
    logic [63:0] model_stripes [$];
    logic [63:0] model_data [longint];
    int count;
    int deltas = 0;
    int stripes = 0;
    int stripe;
    longint page;

    if (final_map.size() != BEATS) begin
      fail($sformatf("no whole map page seen (%0d beats)", final_map.size()));
      return;
    end
    header = final_map[0];
    count = int'(header[79:64]);
    expect_field("map page sequence number", 32'(header[95:80]), EXPECT_FINAL_SEQUENCE);
    expect_field("map page entry count", 32'(count), EXPECT_MAP_COUNT);
    expect_field("map page first index", 32'(header[63:48]), EXPECT_MAP_FIRST);
    expect_field("map page stripes closed", 32'(header[47:32]), EXPECT_MAP_CLOSED);
    if (count != EXPECT_MAP_COUNT) return;

    for (int index = 0; index < count; index++) begin
      expected = 64'(expect_entry(index));
      case (expected[63:62])
        2'b00: model_deltas.push_back(expected);
        2'b11: model_stripes.push_back(expected);
        default: model_data[longint'(expected[31:0])] = expected;
      endcase
    end

    for (int index = 0; index < count; index++) begin
      entry = index[0] ? final_map[1 + index / 2][127:64] : final_map[1 + index / 2][63:0];
      case (entry[63:62])
        2'b00: begin
          if (deltas >= model_deltas.size() || entry != model_deltas[deltas])
            fail($sformatf("map entry %0d is delta %h, not the model's delta %0d", index, entry, deltas));
          deltas++;
        end
        2'b11: begin
          stripe = int'(entry[55:48]);
          expected = (stripes < model_stripes.size()) ? model_stripes[stripes] : '0;
          if (stripes >= model_stripes.size() || entry[55:48] != expected[55:48] || entry[31:25] != expected[31:25])
            fail($sformatf("map entry %0d is stripe record %h, where the model's stripe record %0d is stripe %0d with %0d data pages, parity lost %0b",
                           index, entry, stripes + 1, expected[55:48], expected[31:26], expected[25]));
          else if (entry != stripe_record(parity_sent[stripe] ? parity_die[stripe] : 0, stripe,
                   parity_sent[stripe] ? parity_offset[stripe] : 0, int'(entry[31:26]), entry[25]))
            fail($sformatf("map entry %0d is stripe record %h, but stripe %0d's last parity page went to die %0d offset %0d",
                           index, entry, stripe, parity_die[stripe], parity_offset[stripe]));
          else
            $display("LOST stripe record %0d at map entry %0d: stripe %0d, %0d data pages, parity lost %0b, die %0d offset %0d",
                     stripes + 1, index, stripe, entry[31:26], entry[25], entry[61:56], entry[47:32]);
          stripes++;
        end
        default: begin
          page = longint'(entry[31:0]) - RUN_LPN_BASE;
          if (!model_data.exists(longint'(entry[31:0])))
            fail($sformatf("map entry %0d is data record %h, which the model does not log once more", index, entry));
          else if (entry[63:62] != model_data[longint'(entry[31:0])][63:62]
                   || entry[55:48] != model_data[longint'(entry[31:0])][55:48])
            fail($sformatf("map entry %0d is data record %h, the model gives %h", index, entry, model_data[longint'(entry[31:0])]));
          else if (!data_die.exists(page) || entry != data_record(data_die[page], int'(entry[55:48]), data_offset[page],
                   entry[31:0], entry[63:62] == 2'b10))
            fail($sformatf("map entry %0d is data record %h, not the die and page that logical page %0d went to",
                           index, entry, entry[31:0]));
          model_data.delete(longint'(entry[31:0]));
        end
      endcase
    end
    expect_field("deltas in the final map page", deltas, model_deltas.size());
    expect_field("stripe records in the final map page", stripes, model_stripes.size());
    if (model_data.size() != 0) fail($sformatf("%0d data records of the model missing from the final map page", model_data.size()));
  endtask

  task automatic check_registers();
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    expect_field("STATUS state", value[1:0], STATE_DONE);
    expect_field("STATUS map_lost", value[4], EXPECT_MAP_LOST);
    expect_field("STATUS end cause", value[10:8], EXPECT_END_CAUSE);
    expect_field("STATUS parity lost", value[11], EXPECT_PARITY_LOST);
    apb_read(REG_PAGES, value);
    expect_field("PAGES data", value[15:0], EXPECT_DATA_PAGES);
    expect_field("PAGES parity", value[23:16], EXPECT_PARITY_PAGES);
    expect_field("PAGES map", value[31:24], EXPECT_MAP_PAGES);
    apb_read(REG_STRIPES, value);
    expect_field("STRIPES closed", value[15:0], EXPECT_STRIPES);
    expect_field("STRIPES next sequence", value[31:16], EXPECT_MAP_SEQUENCE);
    apb_read(REG_BUDGET_LEFT, value);
    expect_field("BUDGET_LEFT", value[15:0], EXPECT_BUDGET_LEFT);
    expect_field("BUDGET_LEFT reserved", value[31:16], 0);
    apb_read(REG_LOG, value);
    expect_field("LOG live", value[10:0], EXPECT_LIVE);
    expect_field("LOG reserved", value[26:16], 0);
    expect_field("data pages seen", data_pages_seen, EXPECT_DATA_PAGES);
    expect_field("parity pages seen", parity_pages_seen, EXPECT_PARITY_PAGES);
    expect_field("map pages seen", map_pages_seen, EXPECT_MAP_PAGES);
  endtask

  // Sequence

  initial begin : run
    logic [31:0] value;
    int polls;

    if (RUN_STRIPES > MAX_STRIPES) fail($sformatf("the model gives %0d stripes, the bench keeps %0d", RUN_STRIPES, MAX_STRIPES));

    // Both resets, configuration and arming
    #20;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(REG_BUDGET, 32'(RUN_BUDGET));
    apb_write(REG_START_PAGE, 32'(RUN_START_PAGE));
    apb_write(REG_DIE_MASK_LO, RUN_DIE_MASK[31:0]);
    apb_write(REG_DIE_MASK_HI, RUN_DIE_MASK[63:32]);
    apb_write(REG_CTRL, 32'd1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[1:0] != 2'(STATE_ARMED) && polls < 200);
    if (value[1:0] != 2'(STATE_ARMED)) fail($sformatf("engine not armed, STATUS reads %h", value));

    // Deltas while armed
    for (longint index = 0; index < RUN_PRELOAD; index++) begin
      @(posedge clk);
      delta_valid <= 1'b1;
      delta_data <= delta_value(index);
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
      #(TIMEOUT_NS);
    join_any
    disable fork;

    if (flush_done !== 1'b1) begin
      apb_read(REG_STRIPES, value);
      if (hung)
        fail($sformatf("flush_done not seen %0d cycles after the last completion (cycle %0d); STRIPES reads %0d closed, the model %0d",
                       HANG_CYCLES, last_return, value[15:0], EXPECT_STRIPES));
      else
        fail($sformatf("flush_done not seen by %0.0f ns with %0d completions outstanding; STRIPES reads %0d closed",
                       TIMEOUT_NS, outstanding, value[15:0]));
    end else begin
      $display("LOST flush_done at %0.1f ns", $realtime);
      if (!EXPECT_FLUSH_DONE) fail("flush_done rose where the model gives none");
      if (!reached) fail("flush_done rose before the case was reached");
      // Two status images at least before the registers are read
      #2000;
      if (EXPECT_FINAL_MAP) check_final_map();
      check_registers();
      if (outstanding != 0) fail($sformatf("%0d completions outstanding at done", outstanding));
    end

    if (errors == 0) $display("LOST PASS");
    else $error("lost-stripes: %0d checks failed", errors);
    $finish;
  end

endmodule
