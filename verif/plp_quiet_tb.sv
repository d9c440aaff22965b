// Armed engine with no FTL traffic, the quiet profile of the armed power
`timescale 1ns/1ps

module plp_quiet_tb;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BUDGET = 12'h008;
  localparam logic [11:0] REG_START_PAGE = 12'h00C;
  localparam logic [11:0] REG_DIE_MASK_LO = 12'h010;
  localparam logic [11:0] REG_DIE_MASK_HI = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam int STATE_ARMED = 1;

  // The window opens at a fixed time so that the simulator's activity can
  // start there. Arming settles near 150 ns, well before it.
  localparam real WINDOW_START_NS = 1000.0;
  localparam int WINDOW_CYCLES = 20000;

  // Clocks and resets

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // Design under test

  logic [127:0] eg0_data, eg1_data, eg2_data, eg3_data;
  logic eg0_valid, eg1_valid, eg2_valid, eg3_valid;
  logic eg0_last, eg1_last, eg2_last, eg3_last;
  logic [3:0] eg0_die, eg1_die, eg2_die, eg3_die;
  logic [23:0] eg0_page, eg1_page, eg2_page, eg3_page;
  logic [1:0] eg0_kind, eg1_kind, eg2_kind, eg3_kind;
  logic cp0_ready, cp1_ready, cp2_ready, cp3_ready;
  logic wb_tready;
  logic delta_ready;
  logic flush_done;
  logic [15:0] scan_out;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  phrae_plp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .power_fail(1'b0),
    .flush_done(flush_done),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .wb_tdata(128'd0),
    .wb_tvalid(1'b0),
    .wb_tready(wb_tready),
    .wb_tlast(1'b0),
    .wb_tuser(33'd0),
    .wb_end(1'b0),
    .delta_data(64'd0),
    .delta_valid(1'b0),
    .delta_ready(delta_ready),
    .eg0_data(eg0_data), .eg0_valid(eg0_valid), .eg0_ready(1'b1), .eg0_last(eg0_last),
    .eg0_die(eg0_die), .eg0_page(eg0_page), .eg0_kind(eg0_kind),
    .eg1_data(eg1_data), .eg1_valid(eg1_valid), .eg1_ready(1'b1), .eg1_last(eg1_last),
    .eg1_die(eg1_die), .eg1_page(eg1_page), .eg1_kind(eg1_kind),
    .eg2_data(eg2_data), .eg2_valid(eg2_valid), .eg2_ready(1'b1), .eg2_last(eg2_last),
    .eg2_die(eg2_die), .eg2_page(eg2_page), .eg2_kind(eg2_kind),
    .eg3_data(eg3_data), .eg3_valid(eg3_valid), .eg3_ready(1'b1), .eg3_last(eg3_last),
    .eg3_die(eg3_die), .eg3_page(eg3_page), .eg3_kind(eg3_kind),
    .cp0_valid(1'b0), .cp0_ready(cp0_ready), .cp0_die(4'd0), .cp0_status(2'd0),
    .cp1_valid(1'b0), .cp1_ready(cp1_ready), .cp1_die(4'd0), .cp1_status(2'd0),
    .cp2_valid(1'b0), .cp2_ready(cp2_ready), .cp2_die(4'd0), .cp2_status(2'd0),
    .cp3_valid(1'b0), .cp3_ready(cp3_ready), .cp3_die(4'd0), .cp3_status(2'd0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  int errors = 0;

  task automatic report(input string message);
    errors++;
    $display("QUIET ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // APB access, driven half a nanosecond after the pclk edge and sampled
  // at the falling edge of the access phase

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
      if (apb_pready === 1'b1) break;
      if (++waits > 20) begin
        report($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) report($sformatf("APB access to %h: pslverr %b", address, apb_pslverr));
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused);
  endtask

  // Port checks in the window

  bit window_open = 1'b0;

  always @(posedge clk) begin
    if (window_open) begin
      if ({eg3_valid, eg2_valid, eg1_valid, eg0_valid} !== 4'b0000) report("egress valid while armed");
      if (flush_done !== 1'b0) report("flush_done while armed");
      if (delta_ready !== 1'b1) report("delta_ready low while armed with an empty log");
    end
  end

  // Reset, configure and arm, then idle

  initial begin : arming
    logic [31:0] status;
    real settled_ns;

    #40;
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    apb_write(REG_BUDGET, 32'd20);
    apb_write(REG_START_PAGE, 32'd300);
    apb_write(REG_DIE_MASK_LO, 32'h0EFFFFF0);
    apb_write(REG_DIE_MASK_HI, 32'h0);
    apb_write(REG_CTRL, 32'd1);
    do begin
      apb_access(1'b0, REG_STATUS, '0, status);
    end while (status[1:0] !== 2'(STATE_ARMED) && $realtime < WINDOW_START_NS - 100.0);
    settled_ns = $realtime;
    if (status[1:0] !== 2'(STATE_ARMED)) report($sformatf("STATUS %h, not armed", status));
    $display("QUIET armed settled at %0.1f ns", settled_ns);

    #(WINDOW_START_NS - $realtime);
    window_open = 1'b1;
    $display("QUIET window %0.1f to %0.1f ns, %0d clk cycles of %0.3f ns", WINDOW_START_NS,
             WINDOW_START_NS + WINDOW_CYCLES * period_ns, WINDOW_CYCLES, period_ns);
    #(WINDOW_CYCLES * period_ns);
    window_open = 1'b0;

    if (errors == 0) $display("QUIET PASS");
    else $display("QUIET FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
