// Small first-in first-out buffer with registered empty and full
module plp_egress_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             push_early,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        slots [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;

  assign head = slots[read_pointer];

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + COUNT_BITS'(1);
    end
    if (pop & ~push) begin
      count_next = count - COUNT_BITS'(1);
    end
  end

  // Gates open in reset, on push_early (registered state that every push
  // needs) and, for the pointers and flags, while an entry can be popped
  logic                    control_clock;
  logic [DEPTH-1:0]        slot_clock;

  plp_clock_gate u_control_gate (
    .clk     (clk),
    .en      (rst | push_early | ~empty),
    .test_en (test_en),
    .gclk    (control_clock)
  );

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot_gate
    plp_clock_gate u_gate (
      .clk     (clk),
      .en      (rst | (push_early & (write_pointer == POINTER_BITS'(slot)))),
      .test_en (test_en),
      .gclk    (slot_clock[slot])
    );
  end

  // Pointers and flags
  always_ff @(posedge control_clock) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      count <= count_next;
      empty <= (count_next == '0);
      full <= (count_next == COUNT_BITS'(DEPTH));
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
    end
  end

  // Storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge slot_clock[slot]) begin
      if (rst) begin
        slots[slot] <= '0;
      end else if (push & (write_pointer == POINTER_BITS'(slot))) begin
        slots[slot] <= push_data;
      end
    end
  end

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

  no_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) push |-> ~full | pop);
  early_push: assert property (@(posedge clk) disable iff (rst || !reset_seen) push |-> push_early);
  no_underflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) pop |-> ~empty);
`endif

endmodule
