// Crossings between the APB and core domains. The configuration image goes to
// the core and the status image comes back by four-phase request/acknowledge
// handshakes, each image register held stable while its request is high. A
// core reset raises two levels that only the APB side can clear. `needed`
// holds until the core takes an image that the APB side sent in answer to it,
// and `down` until the APB side has acknowledged a status image taken after
// the reset. So a core reset of any length, even one that pclk never samples,
// reaches the APB side, which then drops ARM and shows STATUS[5].
module plp_cdc (
  input  logic         clk,
  input  logic         rst,
  input  logic         pclk,
  input  logic         prst,
  input  logic         test_en,

  output logic         cfg_valid,
  output logic         cfg_first,
  output logic [3:0]   cfg_fields,
  output logic [15:0]  cfg_budget,
  output logic [23:0]  cfg_start_page,
  output logic [47:0]  cfg_die_mask,
  output logic         cfg_arm,
  output logic [10:0]  cfg_retire,
  input  logic [255:0] status_words,

  input  logic [15:0]  pcfg_budget,
  input  logic [23:0]  pcfg_start_page,
  input  logic [47:0]  pcfg_die_mask,
  input  logic [3:0]   pcfg_fields,
  input  logic         pcfg_arm,
  input  logic [10:0]  pcfg_retire,
  input  logic         pcfg_dirty,
  output logic         pcfg_take,
  output logic         pcfg_busy,
  output logic         pcore_down,
  output logic         pcore_reset,
  output logic [255:0] pstatus_words
);

  localparam int IMAGE_WIDTH = 1 + 4 + 16 + 24 + 48 + 1 + 11;

  // APB domain
  logic                   image_request;
  logic [IMAGE_WIDTH-1:0] image;
  logic                   status_ack;
  logic                   status_seen;
  logic                   reset_seen;
  logic                   needed_before;
  logic                   needed_rise;
  logic                   image_ack_sync;
  logic                   needed_sync;
  logic                   down_sync;
  logic                   status_request_sync;

  // Core domain
  logic                   image_ack;
  logic                   needed;
  logic                   status_request;
  logic                   status_start;
  logic [255:0]           status_image;
  logic                   down;
  logic                   fresh;
  logic                   image_request_sync;
  logic                   status_ack_sync;
  logic                   apb_reset_sync;

  // Synchronisers
  plp_sync #(.WIDTH(4)) u_sync_to_apb (
    .clk (pclk),
    .d   ({image_ack, needed, down, status_request}),
    .q   ({image_ack_sync, needed_sync, down_sync, status_request_sync})
  );

  plp_sync #(.WIDTH(3)) u_sync_to_core (
    .clk (clk),
    .d   ({image_request, status_ack, prst}),
    .q   ({image_request_sync, status_ack_sync, apb_reset_sync})
  );

  // Configuration request, APB side
  assign pcfg_take = !prst && !image_request && !image_ack_sync && (needed_sync || pcfg_dirty);
  assign pcfg_busy = image_request || needed_sync || reset_seen;

  // ARM is dropped from a core reset alone until STATUS[2] falls. The first
  // image after the reset cannot arm, but an ARM that missed it would go out
  // in the next one. An APB reset has dropped every ARM already, so a level
  // that is high as it ends opens no such window.
  assign needed_rise = needed_sync && !needed_before;
  assign pcore_reset = needed_rise || reset_seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      needed_before <= 1'b1;
      reset_seen <= 1'b0;
    end else begin
      needed_before <= needed_sync;
      reset_seen <= needed_rise || (reset_seen && (needed_sync || image_request || pcfg_dirty));
    end
  end

  // On an APB reset the request drops first and the image clears one pclk
  // later, so a core that still sees the old request samples a stable image.
  always_ff @(posedge pclk) begin
    if (prst) begin
      image_request <= 1'b0;
      if (!image_request) begin
        image <= '0;
      end
    end else if (pcfg_take) begin
      image_request <= 1'b1;
      image <= {needed_sync, pcfg_fields, pcfg_budget, pcfg_start_page, pcfg_die_mask, pcfg_arm, pcfg_retire};
    end else if (image_request && image_ack_sync) begin
      image_request <= 1'b0;
    end
  end

  // Configuration take, core side
  // Its registers move only while a request is seen or not yet answered, so the gate follows the
  // synchronised request and the acknowledge.
  logic take_clock;

  plp_clock_gate u_take_gate (
    .clk     (clk),
    .en      (rst | image_request_sync | image_ack),
    .test_en (test_en),
    .gclk    (take_clock)
  );

  always_ff @(posedge take_clock) begin
    if (rst) begin
      image_ack <= 1'b0;
      needed <= 1'b1;
      cfg_valid <= 1'b0;
      cfg_first <= 1'b0;
      cfg_fields <= '0;
      cfg_budget <= '0;
      cfg_start_page <= '0;
      cfg_die_mask <= '0;
      cfg_arm <= 1'b0;
      cfg_retire <= '0;
    end else begin
      cfg_valid <= 1'b0;
      if (image_request_sync && !image_ack) begin
        image_ack <= 1'b1;
        cfg_valid <= 1'b1;
        cfg_first <= needed;
        {cfg_fields, cfg_budget, cfg_start_page, cfg_die_mask, cfg_arm, cfg_retire} <= image[IMAGE_WIDTH-2:0];

        // Only an image sent while the APB side saw the level answers it
        if (image[IMAGE_WIDTH-1]) begin
          needed <= 1'b0;
        end
      end else if (!image_request_sync && image_ack) begin
        image_ack <= 1'b0;
      end
    end
  end

  // Status request, core side. A core reset leaves a round in flight to
  // finish with its image unchanged, because the APB side, two pclk edges
  // behind, may still load on the request. An APB reset ends the round, since
  // that side then loads nothing, so every round after it starts clean.
  assign status_start = !rst && !apb_reset_sync && !status_request && !status_ack_sync;

  always_ff @(posedge clk) begin
    if (apb_reset_sync) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // Status image, loaded once a round
  logic image_clock;

  plp_clock_gate u_image_gate (
    .clk     (clk),
    .en      (rst | (!status_request && !status_ack_sync)),
    .test_en (test_en),
    .gclk    (image_clock)
  );

  always_ff @(posedge image_clock) begin
    if (status_start) begin
      status_image <= status_words;
    end
  end

  // Core reset level towards STATUS[5]. It falls once the APB side has
  // acknowledged a round that started after the last reset. It rises at
  // least two clk edges ahead of that round's request, so the APB side sees
  // it no later than the new image.
  always_ff @(posedge clk) begin
    if (rst) begin
      down <= 1'b1;
      fresh <= 1'b1;
    end else begin
      if (status_start) begin
        fresh <= 1'b0;
      end
      if (status_request && status_ack_sync && !fresh) begin
        down <= 1'b0;
      end
    end
  end

  // Status capture, APB side
  always_ff @(posedge pclk) begin
    if (prst) begin
      status_ack <= 1'b0;
      status_seen <= 1'b0;
      pstatus_words <= '0;
    end else if (status_request_sync && !status_ack) begin
      status_ack <= 1'b1;
      status_seen <= 1'b1;
      pstatus_words <= status_image;
    end else if (!status_request_sync && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  assign pcore_down = down_sync || !status_seen;

endmodule
