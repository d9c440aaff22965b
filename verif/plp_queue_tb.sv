// Directed bench: completions held back and returned on all four ports together, parity first
`timescale 1ns/1ps

module plp_queue_tb;
  import plp_tb_pkg::*;

  // All 32 dies, so the first stripe takes 31 data pages and the second the rest of the stream
  localparam logic [63:0] DIE_MASK = 64'h0000_0000_ffff_ffff;
  localparam int BUDGET = 200;
  localparam int START_PAGE = 512;
  localparam longint LPN_BASE = 40000;
  localparam real TIMEOUT_NS = 2000000.0;

  // Completions wait until the engine has been still for quiet_cycles, then all go back at one a port
  // per cycle
  int pages = 32;
  int preload = 16;
  int quiet_cycles = 2000;

  // The first burst holds the first stripe's 31 data records behind its stripe token. No more can wait,
  // because a parity die holds no data record while its stripe record is still queued.
  int min_held = 32;
  int max_held = 32;
  bit spread_out = 1'b0;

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
    $display("QUEUE FAIL %s", message);
  endtask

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
    wb_tvalid <= stream_on && (stream_page < pages);
    wb_tdata <= page_beat(32'(LPN_BASE + stream_page), stream_beat);
    wb_tuser <= {1'b0, 32'(LPN_BASE + stream_page)};
    wb_tlast <= (stream_beat == BEATS - 1);
    wb_end <= stream_on && (stream_page >= pages);
  end

  // Egress pages and their completions

  int port_beat [PORTS] = '{default: 0};
  int port_kind [PORTS];
  bit data_seen [longint];
  int pages_seen [3] = '{default: 0};
  int pending [PORTS][$];
  int outstanding = 0;
  longint last_activity = 0;
  bit burst = 1'b0;
  int bursts = 0;
  longint burst_start = -1;

  function automatic int pending_total();
    int total = 0;
    for (int port = 0; port < PORTS; port++) total += pending[port].size();
    return total;
  endfunction

  always @(posedge clk) begin : ports
    for (int port = 0; port < PORTS; port++) begin
      if (rst_n && eg_valid[port]) begin
        last_activity = cycle;
        if (port_beat[port] == 0) begin
          port_kind[port] = int'(eg_kind[port]);
          if (port_kind[port] == KIND_DATA) begin
            if (data_seen.exists(longint'(eg_data[port][127:96])))
              fail($sformatf("logical page %0d sent twice", eg_data[port][127:96]));
            data_seen[longint'(eg_data[port][127:96])] = 1'b1;
          end
          if (port_kind[port] <= KIND_MAP) pages_seen[port_kind[port]]++;
          else fail($sformatf("page of kind %0d on port %0d", eg_kind[port], port));
        end
        if (eg_last[port] != (port_beat[port] == BEATS - 1))
          fail($sformatf("port %0d: egN_last %0b on beat %0d", port, eg_last[port], port_beat[port]));
        if (port_beat[port] == BEATS - 1) begin
          pending[port].push_back(16 * port_kind[port] + int'(eg_die[port]));
          outstanding++;
          port_beat[port] = 0;
        end else begin
          port_beat[port]++;
        end
      end

      // One completion a port per cycle, every port in the same cycles during a burst
      if (cp_valid[port] && cp_ready[port]) begin
        outstanding--;
        last_activity = cycle;
        cp_valid[port] <= 1'b0;
      end
      if ((burst || spread_out) && (!cp_valid[port] || cp_ready[port]) && pending[port].size() != 0
          && (cycle != burst_start + 1 || pending[port][0] >= 16)) begin
        cp_valid[port] <= 1'b1;
        cp_die[port] <= 4'(pending[port].pop_front() % 16);
        cp_status[port] <= 2'd0;
      end
    end

    // The engine is still once every die it can use is programming. Parity and map completions go
    // first and alone, so that the stripe token waits at the head while the data completions behind
    // it keep it from settling and the append register stays empty.
    if (!burst && stream_on && pending_total() != 0 && cycle - last_activity >= quiet_cycles) begin
      for (int port = 0; port < PORTS; port++) pending[port].rsort();
      burst = 1'b1;
      bursts++;
      burst_start = cycle;
      $display("QUEUE burst %0d at cycle %0d: %0d completions, %0d %0d %0d %0d by port", bursts, cycle,
               pending_total(), pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size());
    end else if (burst && pending_total() == 0) begin
      burst = 1'b0;
    end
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

  task automatic expect_field(input string name, input longint value, input longint expected);
    if (value != expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // Sequence

  initial begin : run
    logic [31:0] value;
    int polls;
    int most_held;

    void'($value$plusargs("pages=%d", pages));
    void'($value$plusargs("preload=%d", preload));
    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    void'($value$plusargs("min_held=%d", min_held));
    void'($value$plusargs("max_held=%d", max_held));
    spread_out = $test$plusargs("spread_out");

    // Both resets, configuration and arming
    #20;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(REG_BUDGET, 32'(BUDGET));
    apb_write(REG_START_PAGE, 32'(START_PAGE));
    apb_write(REG_DIE_MASK_LO, DIE_MASK[31:0]);
    apb_write(REG_DIE_MASK_HI, DIE_MASK[63:32]);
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
      #(TIMEOUT_NS);
    join_any
    disable fork;

    most_held = dut.u_scheduler.queue_most_held;
    if (flush_done !== 1'b1) begin
      fail($sformatf("flush_done not seen by %0.0f ns with %0d completions outstanding", TIMEOUT_NS, outstanding));
    end else begin
      $display("QUEUE flush_done at %0.1f ns after %0d bursts", $realtime, bursts);
      #2000;
      apb_read(REG_STATUS, value);
      expect_field("STATUS state", value[1:0], STATE_DONE);
      expect_field("STATUS end cause", value[10:8], END_WB_END);
      apb_read(REG_PAGES, value);
      expect_field("PAGES data", value[15:0], pages);
      expect_field("PAGES parity", value[23:16], pages_seen[KIND_PARITY]);
      expect_field("PAGES map", value[31:24], pages_seen[KIND_MAP]);
      apb_read(REG_DROPPED, value);
      expect_field("DROPPED", value, 0);
      expect_field("data pages seen", pages_seen[KIND_DATA], pages);
      expect_field("completions outstanding at done", outstanding, 0);
    end

    $display("QUEUE bench: most records held %0d, floor %0d, ceiling %0d", most_held, min_held, max_held);
    if (most_held < min_held) fail($sformatf("the record queue held at most %0d, fewer than %0d", most_held, min_held));
    if (most_held > max_held) fail($sformatf("the record queue held %0d, more than the %0d that can wait", most_held, max_held));
    if (errors == 0) $display("QUEUE PASS");
    else $error("queue depth: %0d checks failed", errors);
    $finish;
  end

endmodule
