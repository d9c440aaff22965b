// Write-buffer stream ingress register, page tagging and parity read issue
module plp_ingress #(
  parameter int CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // write-buffer stream
  input  logic [127:0] wb_tdata,
  input  logic         wb_tvalid,
  output logic         wb_tready,
  input  logic         wb_tlast,
  input  logic [32:0]  wb_tuser,
  input  logic         wb_end,

  // next page from the scheduler
  input  logic         stream_enable,
  input  logic         tag_valid,
  input  logic [5:0]   tag_die,
  input  logic [23:0]  tag_page,
  input  logic         tag_acc,
  input  logic         tag_stripe_first,
  input  logic         tag_cancel,

  // page events to the scheduler
  output logic         page_start,
  output logic         page_end,
  output logic [31:0]  page_lpn,
  output logic         stream_end,
  output logic         stream_final,
  output logic         tlast_error,
  output logic         tag_cancel_ok,

  // data buffer credit
  input  logic         credit_return,

  // parity read, one stage ahead of the fold
  output logic         rd_valid,
  output logic [9:0]   rd_beat,
  output logic         rd_acc,

  // ingress register
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [9:0]   beat_index,
  output logic [5:0]   beat_die,
  output logic [23:0]  beat_page,
  output logic         beat_stripe_first
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   ready;
  logic                   accept;
  logic [9:0]             beat_count;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   wb_end_sampled;
  logic                   page_final;
  logic                   beat_acc;

  assign wb_tready = ready;
  assign stream_final = page_final;
  assign accept = wb_tvalid & ready;

  // The counters lag one cycle behind the handshake and are brought up to date here from registers,
  // so wb_tvalid only loads the ingress register and selects between two ready values.
  logic [9:0]             count_now;
  logic                   first_now;
  logic                   last_now;
  logic [CREDIT_BITS-1:0] credit_now;
  logic [CREDIT_BITS-1:0] credit_after;
  logic                   ended_now;
  logic                   end_hold;
  logic                   end_take;
  logic                   ready_hold;
  logic                   ready_take;

  assign count_now = beat_count + 10'(beat_valid);
  assign first_now = (count_now == 10'd0);
  assign last_now = (count_now == 10'd1023);
  assign credit_now = credit_count + CREDIT_BITS'(credit_return) - CREDIT_BITS'(beat_valid);
  assign credit_after = credit_now - CREDIT_BITS'(1);
  assign ended_now = stream_end | (beat_valid & (beat_index == 10'd1023) & page_final);

  // The buffer manager raises wb_end only when no page follows, so an idle edge at a page boundary ends the stream
  assign end_hold = ended_now | (stream_enable & first_now & wb_end_sampled);
  assign end_take = ended_now | (last_now & page_final);

  assign ready_hold = stream_enable & ~end_hold & (credit_now != '0) & (~first_now | (tag_valid & ~tag_cancel));
  assign ready_take = stream_enable & ~end_take & (credit_after != '0) & (~last_now | (tag_valid & ~tag_cancel));

  // The tag is free to withdraw inside a page, except in the cycle after the first beat, when it still names
  // that page. At a page boundary a cancel request closes wb_tready first, so no first beat can take the tag.
  assign tag_cancel_ok = (~first_now & ~last_now & ~page_start) | (first_now & ~ready & tag_cancel);

  // Handshake and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      beat_count <= '0;
      credit_count <= CREDIT_BITS'(CREDITS);
      stream_end <= 1'b0;
      wb_end_sampled <= 1'b0;
    end else begin
      wb_end_sampled <= wb_end;
      beat_count <= count_now;
      credit_count <= credit_now;
      ready <= accept ? ready_take : ready_hold;
      stream_end <= accept ? ended_now : end_hold;
    end
  end

  // Beat registers load only on a handshake, which needs ready, and clear on
  // the edge after it. wb_tvalid arrives late, so it stays out of the enable.
  logic beat_clock;

  plp_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (rst | ready | beat_valid),
    .test_en (test_en),
    .gclk    (beat_clock)
  );

  // Page sideband, taken on the first beat
  always_ff @(posedge beat_clock) begin
    if (rst) begin
      page_lpn <= '0;
      page_final <= 1'b0;
      beat_die <= '0;
      beat_page <= '0;
      beat_acc <= 1'b0;
      beat_stripe_first <= 1'b0;
    end else if (accept & first_now) begin
      page_lpn <= wb_tuser[31:0];
      page_final <= wb_tuser[32];
      beat_die <= tag_die;
      beat_page <= tag_page;
      beat_acc <= tag_acc;
      beat_stripe_first <= tag_stripe_first;
    end
  end

  // Ingress register
  always_ff @(posedge beat_clock) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_index <= '0;
      page_start <= 1'b0;
      page_end <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      beat_valid <= accept;
      page_start <= accept & first_now;
      page_end <= accept & last_now;
      tlast_error <= accept & (wb_tlast ^ last_now);
      if (accept) begin
        beat_data <= wb_tdata;
        beat_index <= count_now;
      end
    end
  end

  assign rd_valid = beat_valid;
  assign rd_beat = beat_index;
  assign rd_acc = beat_acc;

`ifndef SYNTHESIS
  // Assertions wait for a first reset. From a random start rst can read low
  // before the first clock edge, with every register still at random.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  credit_bound: assert property (@(posedge clk) disable iff (rst || !reset_seen) credit_now <= CREDIT_BITS'(CREDITS));
  credit_for_accept: assert property (@(posedge clk) disable iff (rst || !reset_seen) accept |-> credit_now != '0);
  tag_on_first_beat: assert property (@(posedge clk) disable iff (rst || !reset_seen) accept & first_now |-> tag_valid);
`endif

endmodule
