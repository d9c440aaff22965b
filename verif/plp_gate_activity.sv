// Edges that each clock gate passes in the quiet window
`timescale 1ns/1ps

module plp_gate_activity (
  input logic gclk
);

  real from_ns = 1000.0;
  real to_ns = 21000.0;
  int edges = 0;

  initial begin
    void'($value$plusargs("gate_from_ns=%f", from_ns));
    void'($value$plusargs("gate_to_ns=%f", to_ns));
  end

  always @(posedge gclk) begin
    if ($realtime >= from_ns && $realtime < to_ns) edges++;
  end

  final $display("GATE %m edges %0d", edges);

endmodule

bind plp_clock_gate plp_gate_activity u_gate_activity (.gclk(gclk));
