// Two-flop synchroniser
module plp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset, so the first flop is a plain sampler of an asynchronous input
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
