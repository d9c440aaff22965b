// Directed bench: short core resets seen from the APB side, for arming and STATUS[5]
`timescale 1ns/1ps

module plp_cdc_tb;
  import plp_tb_pkg::*;

  localparam logic [63:0] DIE_MASK = 64'h0000_0000_0000_00ff;
  localparam int BUDGET = 40;
  localparam int NEW_BUDGET = 24;
  localparam int START_PAGE = 96;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real TIMEOUT_NS = 3000000.0;

  localparam logic [31:0] STATUS_PENDING = 32'h04;
  localparam logic [31:0] STATUS_DOWN = 32'h20;
  localparam logic [31:0] STATUS_STATE = 32'h03;

  // Core reset of two clk edges: rst_n low for less than a cycle, away from any edge
  localparam real SHORT_RESET_NS = 0.02;

  // Clocks and resets

  real period_ns = 1.0;
  real clk_period_ns = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;
  real clk_edge_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("clk_period_ns=%f", clk_period_ns)) period_ns = clk_period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  localparam real PCLK_FIRST_EDGE_NS = 1.37 + PCLK_PERIOD_NS / 2.0;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_ns = $realtime;
  end

  // Design under test: no stream, no deltas, no completions

  logic wb_tready;
  logic delta_ready;
  logic [127:0] eg_data [PORTS];
  logic [PORTS-1:0] eg_valid;
  logic [PORTS-1:0] eg_last;
  logic [3:0] eg_die [PORTS];
  logic [23:0] eg_page [PORTS];
  logic [1:0] eg_kind [PORTS];
  logic [PORTS-1:0] cp_ready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic flush_done;
  logic [15:0] scan_out;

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
    .eg0_data(eg_data[0]), .eg0_valid(eg_valid[0]), .eg0_ready(1'b1), .eg0_last(eg_last[0]),
    .eg0_die(eg_die[0]), .eg0_page(eg_page[0]), .eg0_kind(eg_kind[0]),
    .eg1_data(eg_data[1]), .eg1_valid(eg_valid[1]), .eg1_ready(1'b1), .eg1_last(eg_last[1]),
    .eg1_die(eg_die[1]), .eg1_page(eg_page[1]), .eg1_kind(eg_kind[1]),
    .eg2_data(eg_data[2]), .eg2_valid(eg_valid[2]), .eg2_ready(1'b1), .eg2_last(eg_last[2]),
    .eg2_die(eg_die[2]), .eg2_page(eg_page[2]), .eg2_kind(eg_kind[2]),
    .eg3_data(eg_data[3]), .eg3_valid(eg_valid[3]), .eg3_ready(1'b1), .eg3_last(eg_last[3]),
    .eg3_die(eg_die[3]), .eg3_page(eg_page[3]), .eg3_kind(eg_kind[3]),
    .cp0_valid(1'b0), .cp0_ready(cp_ready[0]), .cp0_die(4'd0), .cp0_status(2'd0),
    .cp1_valid(1'b0), .cp1_ready(cp_ready[1]), .cp1_die(4'd0), .cp1_status(2'd0),
    .cp2_valid(1'b0), .cp2_ready(cp_ready[2]), .cp2_die(4'd0), .cp2_status(2'd0),
    .cp3_valid(1'b0), .cp3_ready(cp_ready[3]), .cp3_die(4'd0), .cp3_status(2'd0),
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

  string case_name = "";
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("CDC FAIL %s", message);
  endtask

  task automatic finish_case(input string summary);
    if (errors == 0) $display("REPAIR PASS %s", case_name);
    else if (summary != "") $display("REPAIR FAIL %s: %s", case_name, summary);
    else $display("REPAIR FAIL %s: %s", case_name, first_error);
    $finish;
  endtask

  initial begin : watchdog
    #(TIMEOUT_NS);
    $display("REPAIR FAIL %s: watchdog at %0.0f ns, %0d faults before it", case_name, TIMEOUT_NS, errors);
    $finish;
  end

  // APB master. Each transfer starts on the pclk edge it is called at and
  // returns on the edge that completes it, so calls run back to back. Read
  // data is decoded on the setup edge, whose time is kept.
  real setup_edge_ns = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits = 0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    setup_edge_ns = $realtime;
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 20) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %h never completes", address));
    if (apb_pslverr) fail($sformatf("APB access to %h ends with pslverr", address));
    rdata = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_transfer(1'b1, address, value, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_transfer(1'b0, address, '0, value);
  endtask

  // Polls STATUS until the masked bits read as expected; returns the last value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input real timeout_ns,
                             input string what, output logic [31:0] value);
    real start = $realtime;
    do apb_read(REG_STATUS, value);
    while ((value & mask) != expected && $realtime - start < timeout_ns);
    if ((value & mask) != expected)
      fail($sformatf("STATUS %h %0.0f ns after %s, expected %h under mask %h", value, timeout_ns, what, expected, mask));
  endtask

  // Both resets, from a pclk edge at which the two clocks have the same
  // phase in every trial, then configuration and a settled, disarmed engine
  task automatic fresh_engine();
    logic [31:0] value;
    longint period_ps = longint'(period_ns * 1000.0);
    longint pattern_ps = period_ps;
    longint pattern_edges;
    while (pattern_ps % longint'(PCLK_PERIOD_NS * 1000.0) != 0) pattern_ps += period_ps;
    pattern_edges = pattern_ps / longint'(PCLK_PERIOD_NS * 1000.0);
    do @(posedge pclk);
    while (longint'(($realtime - PCLK_FIRST_EDGE_NS) / PCLK_PERIOD_NS) % pattern_edges != 0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #40;
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    @(posedge pclk);
    apb_write(REG_BUDGET, 32'(BUDGET));
    apb_write(REG_START_PAGE, 32'(START_PAGE));
    apb_write(REG_DIE_MASK_LO, DIE_MASK[31:0]);
    apb_write(REG_DIE_MASK_HI, DIE_MASK[63:32]);
    wait_status(STATUS_DOWN | STATUS_PENDING | STATUS_STATE, 32'd0, 3000.0, "configuration", value);
  endtask

  task automatic arm(input string what);
    logic [31:0] value;
    apb_write(REG_CTRL, 32'd1);
    wait_status(STATUS_STATE, 32'(STATE_ARMED), 3000.0, what, value);
  endtask

  // Core reset pulse of width_ns from now. A two-edge pulse that would
  // straddle a clk edge is moved just past it, so that the synchronised
  // reset spans exactly two edges.
  real reset_fell_ns = 0.0;

  task automatic core_reset(input real width_ns);
    if (width_ns <= SHORT_RESET_NS && clk_edge_ns + period_ns - $realtime < width_ns + 0.02) begin
      @(posedge clk);
      #0.02;
    end
    reset_fell_ns = $realtime;
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // BUDGET, then ARM in the next transfer, then a core reset 2.5 to 6 ns
  // after the ARM write completes, 0.5 to 5 ns long. No ARM follows it, so
  // the engine must still read disarmed 4,000 cycles later. ARM written once
  // STATUS[2] has fallen must then arm it.
  task automatic run_arm_after_reset();
    real delays [] = '{2.5, 3.0, 3.5, 4.0, 4.5, 5.0, 5.5, 6.0};
    real widths [] = '{0.5, 1.0, 2.0, 3.5, 5.0};
    real delay_ns [$];
    real width_ns [$];
    int armed = 0;
    int trials = 0;
    string first = "";
    logic [31:0] value;

    foreach (delays[row]) foreach (widths[column]) begin
      delay_ns.push_back(delays[row]);
      width_ns.push_back(widths[column]);
    end
    delay_ns.push_back(4.793);
    width_ns.push_back(1.748);

    foreach (delay_ns[index]) begin
      fresh_engine();
      apb_write(REG_BUDGET, 32'(NEW_BUDGET));
      apb_write(REG_CTRL, 32'd1);
      #(delay_ns[index]);
      core_reset(width_ns[index]);
      repeat (4000) @(posedge clk);
      @(posedge pclk);
      apb_read(REG_STATUS, value);
      trials++;
      if (value[1:0] != 2'(STATE_DISARMED)) begin
        armed++;
        if (first == "")
          first = $sformatf("reset %0.3f ns after the ARM write, %0.3f ns long, STATUS %h", delay_ns[index],
                            width_ns[index], value);
        fail($sformatf("engine in state %0d 4000 cycles after a core reset %0.3f ns after ARM, %0.3f ns long",
                       value[1:0], delay_ns[index], width_ns[index]));
      end else begin
        wait_status(STATUS_PENDING, 32'd0, 3000.0, "the core reset", value);
        arm("ARM written after STATUS[2] fell");
      end
    end

    $display("CDC %0d of %0d core resets left the engine armed", armed, trials);
    if (armed != 0)
      finish_case($sformatf("engine armed 4000 cycles after %0d of %0d core resets with no ARM since (first: %s)",
                            armed, trials, first));
    finish_case("");
  endtask

  // An ARM written before STATUS[2] has fallen after a core reset is never
  // taken. A reference trial reads STATUS back to back to find where bit 2
  // falls. The same trial is then repeated with one ARM write instead of the
  // reads, on each pclk edge in turn. Reads change nothing, so the design
  // runs the same up to the write.
  localparam int ANCHOR_EDGES = 2;
  localparam int LAST_EDGE = 40;

  task automatic reset_from_anchor(input real phase_ns, input real width_ns);
    reset_fell_ns = 1.0e12;
    fork
      begin
        #(ANCHOR_EDGES * PCLK_PERIOD_NS + phase_ns);
        core_reset(width_ns);
      end
    join_none
  endtask

  task automatic run_arm_before_fall();
    real widths [] = '{SHORT_RESET_NS, 1.5, 3.0, 7.0, 20.0};
    real phases [] = '{0.3, 1.2, 2.2, 3.1, 4.1};
    int early_armed = 0;
    int early_trials = 0;
    int late_missed = 0;
    int late_trials = 0;
    string first = "";

    foreach (widths[width_index]) foreach (phases[phase_index]) begin
      real width = widths[width_index];
      real phase = phases[phase_index];
      real anchor;
      real anchor_phase;
      real reset_ns;
      real high_ns = -1.0;
      real fall_ns = -1.0;
      logic [31:0] value;

      // Reference, with times from the anchor edge
      fresh_engine();
      @(posedge pclk);
      anchor = $realtime;
      anchor_phase = anchor - clk_edge_ns;
      reset_from_anchor(phase, width);
      while (fall_ns < 0 && $realtime < anchor + LAST_EDGE * PCLK_PERIOD_NS) begin
        apb_read(REG_STATUS, value);
        if (setup_edge_ns > reset_fell_ns && value[2]) high_ns = setup_edge_ns - anchor;
        else if (setup_edge_ns > reset_fell_ns && high_ns > 0) fall_ns = setup_edge_ns - anchor;
      end
      wait fork;
      reset_ns = reset_fell_ns - anchor;
      if (fall_ns < 0) begin
        fail($sformatf("STATUS[2] %s after a core reset %0.2f ns long", high_ns < 0 ? "never rose" : "never fell",
                       width));
        continue;
      end
      $display("CDC reset %0.2f ns long at %0.1f ns past an edge: STATUS[2] high at %0.1f ns, low at %0.1f ns",
               width, phase, high_ns - reset_ns, fall_ns - reset_ns);

      // One ARM write, completing on edge edge_number + 1 after the anchor
      for (int edge_number = 1; (edge_number + 1) * PCLK_PERIOD_NS <= fall_ns + 3 * PCLK_PERIOD_NS; edge_number++) begin
        real written_ns;
        real trial_phase;
        fresh_engine();
        @(posedge pclk);
        anchor = $realtime;
        trial_phase = anchor - clk_edge_ns;
        reset_from_anchor(phase, width);
        repeat (edge_number - 1) @(posedge pclk);
        apb_write(REG_CTRL, 32'd1);
        written_ns = $realtime - anchor;
        wait fork;

        // The trial must run in step with its reference
        if (trial_phase - anchor_phase > 0.0005 || anchor_phase - trial_phase > 0.0005
            || reset_fell_ns - anchor - reset_ns > 0.0005 || reset_ns - (reset_fell_ns - anchor) > 0.0005) begin
          fail($sformatf("bench: trial out of step with its reference (clk phase %0.3f against %0.3f ns)", trial_phase,
                         anchor_phase));
          continue;
        end
        repeat (1000) @(posedge clk);
        @(posedge pclk);
        apb_read(REG_STATUS, value);
        if (written_ns <= high_ns) begin
          early_trials++;
          if (value[1:0] != 2'(STATE_DISARMED)) begin
            early_armed++;
            if (first == "")
              first = $sformatf("ARM %0.1f ns after a reset %0.2f ns long, STATUS[2] still high %0.1f ns after it",
                                written_ns - reset_ns, width, high_ns - reset_ns);
            fail($sformatf("ARM written %0.1f ns after a core reset %0.2f ns long armed the engine",
                           written_ns - reset_ns, width));
          end
        end else if (written_ns >= fall_ns) begin
          late_trials++;
          if (value[1:0] != 2'(STATE_ARMED)) begin
            late_missed++;
            fail($sformatf("ARM written %0.1f ns after a core reset %0.2f ns long, with STATUS[2] fallen, not taken",
                           written_ns - reset_ns, width));
          end
        end
      end
    end

    $display("CDC %0d of %0d ARM writes before STATUS[2] fell armed the engine, %0d of %0d later ones did not",
             early_armed, early_trials, late_missed, late_trials);
    if (early_armed != 0)
      finish_case($sformatf("engine armed by %0d of %0d ARM writes made before STATUS[2] fell (first: %s)",
                            early_armed, early_trials, first));
    finish_case("");
  endtask

  // STATUS read back to back around a core reset. Bit 5 must rise, the
  // first read of an image taken after the reset (state disarmed, where the
  // engine was armed) must still show it, and once it has risen it must
  // not fall while the image from before the reset is shown.
  int missed = 0;
  int cleared_early = 0;
  int resets_made = 0;
  string first_miss = "";

  task automatic status_around_reset(input real phase_ns, input real width_ns);
    logic [31:0] value;
    real start;
    bit seen_down = 1'b0;
    bit seen_new = 1'b0;
    bit fault = 1'b0;

    wait_status(STATUS_DOWN | STATUS_PENDING | STATUS_STATE, 32'(STATE_ARMED), 3000.0, "arming", value);
    @(posedge pclk);
    reset_fell_ns = 1.0e12;
    fork
      begin
        #(phase_ns);
        core_reset(width_ns);
      end
    join_none
    start = $realtime;
    resets_made++;

    // Reads from the edge before the reset until the new image shows with bit 5 clear
    do begin
      apb_read(REG_STATUS, value);
      if (setup_edge_ns > reset_fell_ns) begin
        if (value[1:0] != 2'(STATE_ARMED) && !seen_new) begin
          seen_new = 1'b1;
          if (!value[5] && !fault) begin
            fault = 1'b1;
            if (seen_down) cleared_early++;
            else missed++;
            if (first_miss == "")
              first_miss = $sformatf("reset %0.2f ns long at %0.2f ns past a pclk edge, first new image %h",
                                     width_ns, phase_ns, value);
            fail($sformatf("first image after a core reset %0.2f ns long at phase %0.2f ns reads %h, bit 5 %s",
                           width_ns, phase_ns, value, seen_down ? "already clear" : "never set"));
          end
        end
        if (value[5]) seen_down = 1'b1;
        if (seen_down && !value[5] && value[1:0] == 2'(STATE_ARMED) && !fault) begin
          fault = 1'b1;
          cleared_early++;
          if (first_miss == "")
            first_miss = $sformatf("reset %0.2f ns long at %0.2f ns past a pclk edge, old image %h", width_ns,
                                   phase_ns, value);
          fail($sformatf("old image with bit 5 clear after a core reset %0.2f ns long at phase %0.2f ns (%h)",
                         width_ns, phase_ns, value));
        end
      end
    end while (!(seen_new && !value[5]) && $realtime - start < 3000.0);
    if (!(seen_new && !value[5]))
      fail($sformatf("STATUS %h 3000 ns after a core reset %0.2f ns long", value, width_ns));
    wait fork;

    wait_status(STATUS_PENDING, 32'd0, 3000.0, "the core reset", value);
    arm("ARM after the core reset");
  endtask

  task automatic run_status_short_reset();
    fresh_engine();
    arm("first ARM");
    for (int step = 0; step < 50; step++) status_around_reset(step * PCLK_PERIOD_NS / 50.0, SHORT_RESET_NS);
    $display("CDC %0.3f ns clock: bit 5 never set after %0d and clear too early after %0d of %0d core resets",
             period_ns, missed, cleared_early, resets_made);
    if (missed + cleared_early != 0)
      finish_case($sformatf("bit 5 never rose after %0d and fell before the new image after %0d of %0d two-edge core resets (first: %s)",
                            missed, cleared_early, resets_made, first_miss));
    finish_case("");
  endtask

  task automatic run_status_reset_lengths();
    real widths [] = '{1.5, 3.0, 7.0, 12.0, 25.0};
    real phases [] = '{0.3, 1.7, 3.1, 4.4};
    fresh_engine();
    arm("first ARM");
    foreach (widths[width_index]) foreach (phases[phase_index])
      status_around_reset(phases[phase_index], widths[width_index]);
    $display("CDC bit 5 never set after %0d and clear too early after %0d of %0d core resets", missed, cleared_early,
             resets_made);
    if (missed + cleared_early != 0)
      finish_case($sformatf("bit 5 never rose after %0d and fell before the new image after %0d of %0d core resets (first: %s)",
                            missed, cleared_early, resets_made, first_miss));
    finish_case("");
  endtask

  initial begin : run
    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      "arm_after_reset": run_arm_after_reset();
      "arm_before_status_falls", "arm_before_status_falls_slow": run_arm_before_fall();
      "status5_short_reset", "status5_short_reset_slow": run_status_short_reset();
      "status5_reset_lengths": run_status_reset_lengths();
      default: begin
        $display("REPAIR FAIL %s: no such case", case_name);
        $finish;
      end
    endcase
  end

endmodule
