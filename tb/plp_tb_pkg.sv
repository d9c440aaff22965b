// Page patterns, records and case tables for the Phrae-PLP testbench
package plp_tb_pkg;

  localparam int BEATS = 1024;
  localparam int LOG_ENTRIES = 1024;
  localparam int PORTS = 4;

  localparam int KIND_DATA = 0;
  localparam int KIND_PARITY = 1;
  localparam int KIND_MAP = 2;

  localparam logic [31:0] MAP_MAGIC = 32'h504C504D;
  localparam logic [31:0] BLOCK_ID = 32'h504C5001;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BUDGET = 12'h008;
  localparam logic [11:0] REG_START_PAGE = 12'h00C;
  localparam logic [11:0] REG_DIE_MASK_LO = 12'h010;
  localparam logic [11:0] REG_DIE_MASK_HI = 12'h014;
  localparam logic [11:0] REG_RETIRE = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_LOG = 12'h024;
  localparam logic [11:0] REG_BUDGET_LEFT = 12'h028;
  localparam logic [11:0] REG_PAGES = 12'h02C;
  localparam logic [11:0] REG_STRIPES = 12'h030;
  localparam logic [11:0] REG_DROPPED = 12'h034;
  localparam logic [11:0] REG_FAILED_LO = 12'h038;
  localparam logic [11:0] REG_FAILED_HI = 12'h03C;

  localparam int STATE_DISARMED = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_FLUSHING = 2;
  localparam int STATE_DONE = 3;

  // Bits 5 and 2 come from the APB domain while the core is in reset
  localparam logic [31:0] STATUS_CORE_RESET = 32'h24;

  // Flush end cause, STATUS[10:8]
  localparam logic [31:0] STATUS_END_CAUSE = 32'h700;
  localparam int END_NONE = 0;
  localparam int END_WB_END = 1;
  localparam int END_LAST_PAGE = 2;
  localparam int END_BUDGET = 3;
  localparam int END_LOG = 4;
  localparam int END_DIES = 5;

  // Parity lost, STATUS[11]
  localparam logic [31:0] STATUS_PARITY_LOST = 32'h800;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] page_beat(input logic [31:0] lpn, input int beat);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] step;
    step = 32'(beat + 1);
    first = mix32(lpn + 32'h9E3779B9 * step);
    second = mix32(first ^ 32'hA5A5A5A5 ^ lpn);
    return {lpn, 22'd0, 10'(beat), first, second};
  endfunction

  function automatic logic [63:0] delta_value(input longint index);
    logic [63:0] value;
    value = {8'h0D, 24'(index), mix32(32'(index) ^ 32'h3C6EF372)};
    value[63:62] = 2'b00;
    return value;
  endfunction

  function automatic longint spread(input longint seed, input longint index, input longint low, input longint high);
    logic [31:0] hashed;
    if (high <= low) return low;
    hashed = mix32(32'(seed) ^ mix32(32'(index)));
    return low + longint'(hashed) % (high - low + 1);
  endfunction

  function automatic logic [63:0] data_record(input int die, input int stripe, input int offset,
                                              input logic [31:0] lpn, input bit failed);
    return {failed ? 2'b10 : 2'b01, 6'(die), 8'(stripe), 16'(offset), lpn};
  endfunction

  function automatic logic [63:0] stripe_record(input int die, input int stripe, input int offset,
                                                input int data_pages, input bit lost);
    return {2'b11, 6'(die), 8'(stripe), 16'(offset), 6'(data_pages), lost, 25'd0};
  endfunction

  `include "expected.svh"

endpackage
