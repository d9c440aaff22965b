// Directed bench of plp_cdc alone: short core resets against the status image handshake
`timescale 1ns/1ps

module plp_cdc_unit_tb;

  // The constraints bound every clk to pclk path to one core period, 1,000 ps at the
  // functional clock, so an image must have held that long when the APB side loads it
  localparam real STABLE_NS = 1.0;
  localparam real STEP_NS = 0.05;
  localparam real SPAN_NS = 16.0;
  localparam real SETTLE_NS = 80.0;
  localparam real TIMEOUT_NS = 100000.0;

  // Clocks

  real period_ns = 1.0;
  real clk_period_ns = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("clk_period_ns=%f", clk_period_ns)) period_ns = clk_period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // Design under test

  logic rst = 1'b1;
  logic prst = 1'b1;
  logic [255:0] status_words = '0;
  logic [255:0] pstatus_words;

  logic cfg_valid;
  logic cfg_first;
  logic [3:0] cfg_fields;
  logic [15:0] cfg_budget;
  logic [23:0] cfg_start_page;
  logic [47:0] cfg_die_mask;
  logic cfg_arm;
  logic [10:0] cfg_retire;
  logic pcfg_take;
  logic pcfg_busy;
  logic pcore_down;

  plp_cdc dut (
    .clk             (clk),
    .rst             (rst),
    .pclk            (pclk),
    .prst            (prst),
    .test_en         (1'b0),
    .cfg_valid       (cfg_valid),
    .cfg_first       (cfg_first),
    .cfg_fields      (cfg_fields),
    .cfg_budget      (cfg_budget),
    .cfg_start_page  (cfg_start_page),
    .cfg_die_mask    (cfg_die_mask),
    .cfg_arm         (cfg_arm),
    .cfg_retire      (cfg_retire),
    .status_words    (status_words),
    .pcfg_budget     (16'd0),
    .pcfg_start_page (24'd0),
    .pcfg_die_mask   (48'd0),
    .pcfg_fields     (4'd0),
    .pcfg_arm        (1'b0),
    .pcfg_retire     (11'd0),
    .pcfg_dirty      (1'b0),
    .pcfg_take       (pcfg_take),
    .pcfg_busy       (pcfg_busy),
    .pcore_down      (pcore_down),
    .pstatus_words   (pstatus_words)
  );

  // Status words: a new value every cycle, never zero, with the time of the
  // clk edge that can load it
  int unsigned word_index = 1;
  real word_edge [int unsigned];

  function automatic logic [255:0] words_of(input int unsigned index);
    return {8{index}};
  endfunction

  initial status_words = words_of(1);

  always @(posedge clk) word_edge[word_index] = $realtime;

  always @(negedge clk) begin
    word_index++;
    status_words = words_of(word_index);
  end

  // Every change of pstatus_words is a load. It must carry a value the core
  // could have taken, loaded at least STABLE_NS after that value's clk edge.
  string case_name = "status_image_core_reset";
  int loads = 0;
  int torn = 0;
  int unknown = 0;
  real closest_ns = 1.0e9;
  string first_fault = "";
  logic [255:0] shown = '0;

  always @(posedge pclk) begin
    #0.001;
    if (!prst && pstatus_words !== shown) begin
      int unsigned index;
      real held_ns;
      shown = pstatus_words;
      loads++;
      index = pstatus_words[31:0];
      if (pstatus_words !== words_of(index) || !word_edge.exists(index)) begin
        unknown++;
        if (first_fault == "")
          first_fault = $sformatf("an image no round sent (%h) at %0.3f ns", pstatus_words[63:0], $realtime);
      end else begin
        held_ns = $realtime - 0.001 - word_edge[index];
        if (held_ns < closest_ns) closest_ns = held_ns;
        if (held_ns < STABLE_NS - 0.0005) begin
          torn++;
          if (first_fault == "")
            first_fault = $sformatf("%0.0f ps after a change at %0.3f ns", held_ns * 1000.0, $realtime);
        end
      end
    end
  end

  // Two-edge core reset: asserted at once, released after the second clk
  // edge, as the reset synchroniser gives it for a pulse shorter than a cycle
  task automatic core_reset_pulse();
    rst = 1'b1;
    @(posedge clk);
    @(posedge clk);
    rst <= 1'b0;
  endtask

  initial begin : watchdog
    #(TIMEOUT_NS);
    $display("REPAIR FAIL %s: watchdog at %0.0f ns after %0d loads", case_name, TIMEOUT_NS, loads);
    $finish;
  end

  initial begin : run
    int steps;
    int resets = 0;
    void'($value$plusargs("case=%s", case_name));
    steps = int'(SPAN_NS / STEP_NS);

    #20;
    @(posedge pclk);
    prst <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    #(SETTLE_NS);

    // The request is internal, so the bench waits on it to place each reset
    for (int step = 0; step < steps; step++) begin
      @(posedge dut.status_request);
      #(step * STEP_NS);
      core_reset_pulse();
      resets++;
      #(SETTLE_NS);
    end

    $display("CDC %0d resets, %0d loads, %0d unstable, %0d never sent, closest %0.0f ps after a change", resets,
             loads, torn, unknown, closest_ns * 1000.0);
    if (loads < resets)
      $display("REPAIR FAIL %s: %0d loads for %0d resets, the status handshake stalled", case_name, loads, resets);
    else if (torn != 0 || unknown != 0)
      $display("REPAIR FAIL %s: %0d of %0d APB loads took an unstable image (%0d less than %0.0f ps after a change, closest %0.0f ps, %0d of an image that no round sent), first %s",
               case_name, torn + unknown, loads, torn, STABLE_NS * 1000.0, closest_ns * 1000.0, unknown, first_fault);
    else
      $display("REPAIR PASS %s", case_name);
    $finish;
  end

endmodule
