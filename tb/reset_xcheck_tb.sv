// Four-state reset check of phrae_plp: no control output is unknown after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.9;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Data buses stay unknown throughout
  logic [127:0] wb_tdata;
  logic [32:0] wb_tuser;
  logic [63:0] delta_data;
  logic [31:0] apb_pwdata;

  // Every other input is held at a known value, egress ready low
  logic power_fail = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic wb_tvalid = 1'b0;
  logic wb_tlast = 1'b0;
  logic wb_end = 1'b0;
  logic delta_valid = 1'b0;
  logic [3:0] eg_ready = '0;
  logic [3:0] cp_valid = '0;
  logic [3:0] cp_die = '0;
  logic [1:0] cp_status = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;

  logic wb_tready;
  logic delta_ready;
  logic flush_done;
  logic [15:0] scan_out;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [127:0] eg_data [4];
  logic [3:0] eg_valid;
  logic [3:0] eg_last;
  logic [3:0] eg_die [4];
  logic [23:0] eg_page [4];
  logic [1:0] eg_kind [4];
  logic [3:0] cp_ready;

  phrae_plp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .power_fail(power_fail),
    .flush_done(flush_done),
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
    .cp0_valid(cp_valid[0]), .cp0_ready(cp_ready[0]), .cp0_die(cp_die), .cp0_status(cp_status),
    .cp1_valid(cp_valid[1]), .cp1_ready(cp_ready[1]), .cp1_die(cp_die), .cp1_status(cp_status),
    .cp2_valid(cp_valid[2]), .cp2_ready(cp_ready[2]), .cp2_die(cp_die), .cp2_status(cp_status),
    .cp3_valid(cp_valid[3]), .cp3_ready(cp_ready[3]), .cp3_die(cp_die), .cp3_status(cp_status),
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
  bit core_in_reset = 1'b0;

  task automatic expect_known(input string name, input logic [63:0] value, input string phase);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("XCHECK %s: %s is %b at %0.3f ns", phase, name, value, $realtime);
    end
  endtask

  task automatic check_outputs(input string phase);
    expect_known("wb_tready", 64'(wb_tready), phase);
    expect_known("delta_ready", 64'(delta_ready), phase);
    expect_known("flush_done", 64'(flush_done), phase);
    expect_known("scan_out", 64'(scan_out), phase);
    expect_known("apb_pready", 64'(apb_pready), phase);
    expect_known("apb_pslverr", 64'(apb_pslverr), phase);
    for (int port = 0; port < 4; port++) begin
      expect_known($sformatf("cp%0d_ready", port), 64'(cp_ready[port]), phase);
      expect_known($sformatf("eg%0d_valid", port), 64'(eg_valid[port]), phase);
      expect_known($sformatf("eg%0d_last", port), 64'(eg_last[port]), phase);
      expect_known($sformatf("eg%0d_kind", port), 64'(eg_kind[port]), phase);
      expect_known($sformatf("eg%0d_die", port), 64'(eg_die[port]), phase);
      expect_known($sformatf("eg%0d_page", port), 64'(eg_page[port]), phase);
    end
  endtask

  // Ready and valid outputs are low from the moment a reset is asserted
  task automatic check_gated(input string phase);
    if (wb_tready !== 1'b0 || delta_ready !== 1'b0 || cp_ready !== 4'b0 || eg_valid !== 4'b0) begin
      errors++;
      $display("XCHECK %s: ready or valid not low (wb %b delta %b cp %b eg %b)", phase, wb_tready, delta_ready,
               cp_ready, eg_valid);
    end
    if (apb_pready !== 1'b0) begin
      errors++;
      $display("XCHECK %s: apb_pready is %b", phase, apb_pready);
    end
  endtask

  initial begin
    // Both resets are low from time zero, with the clocks running
    #0.1;
    check_gated("at reset");
    repeat (2) @(posedge clk);
    core_in_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_gated("in reset");
    core_in_reset = 1'b0;

    // Release on opposite edges of the two domains
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    // Each synchroniser takes two edges; then every cycle must be clean
    repeat (4) @(posedge pclk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d unknown or ungated outputs)", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule

// Every clock gate must be enabled while the core is in reset. In four-state
// simulation an unknown enable still passes X edges that apply the reset, so
// the outputs alone would not show a gate that is closed in reset.
module reset_xcheck_gate (
  input logic clk,
  input logic en
);

  always @(negedge clk) begin
    if (reset_xcheck_tb.core_in_reset && en !== 1'b1) begin
      reset_xcheck_tb.errors++;
      if (reset_xcheck_tb.errors <= 20)
        $display("XCHECK in reset: clock gate %m enable is %b at %0.3f ns", en, $realtime);
    end
  end

endmodule

bind plp_clock_gate reset_xcheck_gate u_reset_check (.clk(clk), .en(en));
