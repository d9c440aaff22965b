// Armed engine with no FTL traffic, for the quiet profile's register loads
`timescale 1ns/1ps

module plp_quiet_load_tb;
  import plp_tb_pkg::*;

  // The window opens at WINDOW_START_NS and runs for 20,000 clk cycles
  localparam real PERIOD_NS = 1.0;
  localparam real ARMED_BY_NS = 4000.0;
  localparam real WINDOW_START_NS = 5000.0;
  localparam int WINDOW_CYCLES = 20000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // Idle ports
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
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .power_fail(1'b0), .flush_done(flush_done),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .wb_tdata(128'd0), .wb_tvalid(1'b0), .wb_tready(wb_tready), .wb_tlast(1'b0), .wb_tuser(33'd0), .wb_end(1'b0),
    .delta_data(64'd0), .delta_valid(1'b0), .delta_ready(delta_ready),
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
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    rdata = apb_prdata;
    if (apb_pslverr) $error("APB %s %h: pslverr", write ? "write" : "read", address);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] value;
  logic [63:0] mask;

  initial begin
    // Reset both domains
    #40;
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Configure as the logging run does, then arm
    mask = 64'(case_die_mask(CASE_LOGFULL));
    apb_access(1'b1, REG_BUDGET, 32'(case_budget(CASE_LOGFULL)), value);
    apb_access(1'b1, REG_START_PAGE, 32'(case_start_page(CASE_LOGFULL)), value);
    apb_access(1'b1, REG_DIE_MASK_LO, mask[31:0], value);
    apb_access(1'b1, REG_DIE_MASK_HI, {16'd0, mask[47:32]}, value);
    apb_access(1'b1, REG_CTRL, 32'd1, value);
    do apb_access(1'b0, REG_STATUS, '0, value); while (value[1:0] != 2'(STATE_ARMED) && $realtime < ARMED_BY_NS);
    if (value[1:0] != 2'(STATE_ARMED)) begin
      $error("not armed by %0.0f ns (STATUS %h)", ARMED_BY_NS, value);
      $finish(0);
    end
    $display("QUIET armed at %0.1f ns, window %0.1f to %0.1f ns", $realtime, WINDOW_START_NS,
             WINDOW_START_NS + WINDOW_CYCLES * PERIOD_NS);

    // No traffic through the window
    #(WINDOW_START_NS + WINDOW_CYCLES * PERIOD_NS + 100.0 - $realtime);
    apb_access(1'b0, REG_STATUS, '0, value);
    if (value[1:0] != 2'(STATE_ARMED)) $error("left the armed state (STATUS %h)", value);
    else $display("QUIET PASS");
    $finish(0);
  end

endmodule
