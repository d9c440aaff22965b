// Crossings between the APB and core domains. The configuration image goes to
// the core and the status image comes back by four-phase request/acknowledge
// handshakes, each image register held stable while its request is high. The
// core raises `needed` from its reset until it takes an image, so a core reset
// of any length, even one that pclk never samples, brings a fresh image.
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
  output logic [255:0] pstatus_words
);

  localparam int IMAGE_WIDTH = 4 + 16 + 24 + 48 + 1 + 11;

  // APB domain
  logic                   image_request;
  logic [IMAGE_WIDTH-1:0] image;
  logic                   status_ack;
  logic                   status_seen;
  logic                   image_ack_sync;
  logic                   needed_sync;
  logic                   core_reset_sync;
  logic                   status_request_sync;

  // Core domain
  logic                   image_ack;
  logic                   needed;
  logic                   status_request;
  logic [255:0]           status_image;
  logic                   image_request_sync;
  logic                   status_ack_sync;
  logic                   apb_reset_sync;

  // Synchronisers
  plp_sync #(.WIDTH(4)) u_sync_to_apb (
    .clk (pclk),
    .d   ({image_ack, needed, rst, status_request}),
    .q   ({image_ack_sync, needed_sync, core_reset_sync, status_request_sync})
  );

  plp_sync #(.WIDTH(3)) u_sync_to_core (
    .clk (clk),
    .d   ({image_request, status_ack, prst}),
    .q   ({image_request_sync, status_ack_sync, apb_reset_sync})
  );

  // Configuration request, APB side
  assign pcfg_take = !prst && !image_request && !image_ack_sync && (needed_sync || pcfg_dirty);
  assign pcfg_busy = image_request || needed_sync;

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
      image <= {pcfg_fields, pcfg_budget, pcfg_start_page, pcfg_die_mask, pcfg_arm, pcfg_retire};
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
        needed <= 1'b0;
        cfg_valid <= 1'b1;
        cfg_first <= needed;
        {cfg_fields, cfg_budget, cfg_start_page, cfg_die_mask, cfg_arm, cfg_retire} <= image;
      end else if (!image_request_sync && image_ack) begin
        image_ack <= 1'b0;
      end
    end
  end

  // Status request, core side. It runs continuously and is held off while
  // the APB domain is in reset, so every round after that reset starts clean.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (apb_reset_sync) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_sync) begin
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
    if (rst) begin
      if (!status_request) begin
        status_image <= '0;
      end
    end else if (!apb_reset_sync && !status_request && !status_ack_sync) begin
      status_image <= status_words;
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

  assign pcore_down = core_reset_sync || !status_seen;

endmodule
