// Small first-in first-out buffer with registered empty and full
module plp_egress_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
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

  // Pointers and flags
  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        slots[slot] <= '0;
      end
    end else if (push) begin
      slots[write_pointer] <= push_data;
    end
  end

`ifndef SYNTHESIS
  no_overflow: assert property (@(posedge clk) disable iff (rst) push |-> ~full | pop);
  no_underflow: assert property (@(posedge clk) disable iff (rst) pop |-> ~empty);
`endif

endmodule
