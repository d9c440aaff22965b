// Two west-to-east stream stages with parity fold tap on the first
module plp_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // from the ingress register
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [9:0]   in_beat,
  input  logic [5:0]   in_die,
  input  logic [23:0]  in_page,
  input  logic         in_stripe_first,

  // parity fold, stage 1
  output logic         fold_valid,
  output logic [127:0] fold_data,
  output logic         fold_first,

  // towards the egress, stage 2
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [9:0]   out_beat,
  output logic [5:0]   out_die,
  output logic [23:0]  out_page
);

  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic [9:0]   stage1_beat;
  logic [5:0]   stage1_die;
  logic [23:0]  stage1_page;
  logic         stage1_stripe_first;
  logic         stage1_clock;
  logic         stage2_clock;

  // Payload gates, open on a beat and in reset
  plp_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (rst | in_valid),
    .test_en (test_en),
    .gclk    (stage1_clock)
  );

  plp_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (rst | stage1_valid),
    .test_en (test_en),
    .gclk    (stage2_clock)
  );

  // Stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    if (rst) begin
      stage1_data <= '0;
      stage1_beat <= '0;
      stage1_die <= '0;
      stage1_page <= '0;
      stage1_stripe_first <= 1'b0;
    end else begin
      if (in_valid) begin
        stage1_data <= in_data;
        stage1_beat <= in_beat;
        stage1_die <= in_die;
        stage1_page <= in_page;
        stage1_stripe_first <= in_stripe_first;
      end
    end
  end

  assign fold_valid = stage1_valid;
  assign fold_data = stage1_data;
  assign fold_first = stage1_stripe_first;

  // Stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    if (rst) begin
      out_data <= '0;
      out_beat <= '0;
      out_die <= '0;
      out_page <= '0;
    end else begin
      if (stage1_valid) begin
        out_data <= stage1_data;
        out_beat <= stage1_beat;
        out_die <= stage1_die;
        out_page <= stage1_page;
      end
    end
  end

endmodule
