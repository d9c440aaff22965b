// State of one flash die: page in flight, stripe membership, page pointer and its pending record
module plp_die_context (
  input  logic        clk,
  input  logic        rst,

  // events
  input  logic        arm,
  input  logic        commit,
  input  logic [1:0]  commit_kind,
  input  logic        commit_acc,
  input  logic [7:0]  commit_stripe,
  input  logic        withdraw,
  input  logic        start,
  input  logic [31:0] start_lpn,
  input  logic        complete,
  input  logic        complete_fail,
  input  logic        complete_hold,
  input  logic [1:0]  clear_stripe,
  input  logic        sent,

  // state
  output logic        update,
  output logic        failed,
  output logic        busy,
  output logic [1:0]  kind,
  output logic [1:0]  in_stripe,
  output logic [15:0] pointer,
  output logic [15:0] offset,
  output logic [7:0]  stripe,
  output logic [31:0] lpn,
  output logic [1:0]  record_state
);

  localparam logic [1:0] KIND_DATA = 2'd0;

  localparam logic [1:0] RECORD_NONE = 2'd0;
  localparam logic [1:0] RECORD_HELD = 2'd1;
  localparam logic [1:0] RECORD_QUEUED = 2'd2;

  assign update = arm | commit | withdraw | start | complete | (|(clear_stripe & in_stripe)) | sent;

  // Page in flight
  always_ff @(posedge clk) begin
    if (rst | arm) begin
      failed <= 1'b0;
      busy <= 1'b0;
      kind <= KIND_DATA;
      pointer <= '0;
      offset <= '0;
      stripe <= '0;
    end else if (commit) begin
      busy <= 1'b1;
      kind <= commit_kind;
      pointer <= pointer + 16'd1;
      offset <= pointer;
      stripe <= commit_stripe;
    end else if (withdraw) begin
      busy <= 1'b0;
      pointer <= offset;
    end else if (complete) begin
      busy <= 1'b0;
      if (complete_fail & (kind == KIND_DATA)) begin
        failed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | arm) begin
      lpn <= '0;
    end else if (start) begin
      lpn <= start_lpn;
    end
  end

  // Stripe membership
  always_ff @(posedge clk) begin
    if (rst | arm) begin
      in_stripe <= '0;
    end else begin
      for (int acc = 0; acc < 2; acc++) begin
        if (clear_stripe[acc]) begin
          in_stripe[acc] <= 1'b0;
        end else if (commit & (commit_kind == KIND_DATA) & (commit_acc == 1'(acc))) begin
          in_stripe[acc] <= 1'b1;
        end else if (withdraw & (commit_acc == 1'(acc))) begin
          in_stripe[acc] <= 1'b0;
        end
      end
    end
  end

  // Record of a data page, queued once the page is durable
  always_ff @(posedge clk) begin
    if (rst | arm) begin
      record_state <= RECORD_NONE;
    end else if (complete & (kind == KIND_DATA)) begin
      record_state <= (complete_fail & complete_hold) ? RECORD_HELD : RECORD_QUEUED;
    end else if (sent) begin
      record_state <= RECORD_NONE;
    end
  end

endmodule
