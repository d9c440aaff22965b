// Port values of phrae_plp at every rising edge of clk and pclk, for the port trace comparison
`timescale 1ns/1ps

module plp_port_tracer (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic         scan_en,
  input logic         test_mode,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out,
  input logic         power_fail,
  input logic         flush_done,
  input logic [127:0] wb_tdata,
  input logic         wb_tvalid,
  input logic         wb_tready,
  input logic         wb_tlast,
  input logic [32:0]  wb_tuser,
  input logic         wb_end,
  input logic [63:0]  delta_data,
  input logic         delta_valid,
  input logic         delta_ready,
  input logic [127:0] eg0_data,
  input logic         eg0_valid,
  input logic         eg0_ready,
  input logic         eg0_last,
  input logic [3:0]   eg0_die,
  input logic [23:0]  eg0_page,
  input logic [1:0]   eg0_kind,
  input logic [127:0] eg1_data,
  input logic         eg1_valid,
  input logic         eg1_ready,
  input logic         eg1_last,
  input logic [3:0]   eg1_die,
  input logic [23:0]  eg1_page,
  input logic [1:0]   eg1_kind,
  input logic [127:0] eg2_data,
  input logic         eg2_valid,
  input logic         eg2_ready,
  input logic         eg2_last,
  input logic [3:0]   eg2_die,
  input logic [23:0]  eg2_page,
  input logic [1:0]   eg2_kind,
  input logic [127:0] eg3_data,
  input logic         eg3_valid,
  input logic         eg3_ready,
  input logic         eg3_last,
  input logic [3:0]   eg3_die,
  input logic [23:0]  eg3_page,
  input logic [1:0]   eg3_kind,
  input logic         cp0_valid,
  input logic         cp0_ready,
  input logic [3:0]   cp0_die,
  input logic [1:0]   cp0_status,
  input logic         cp1_valid,
  input logic         cp1_ready,
  input logic [3:0]   cp1_die,
  input logic [1:0]   cp1_status,
  input logic         cp2_valid,
  input logic         cp2_ready,
  input logic [3:0]   cp2_die,
  input logic [1:0]   cp2_status,
  input logic         cp3_valid,
  input logic         cp3_ready,
  input logic [3:0]   cp3_die,
  input logic [1:0]   cp3_status,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  // Column names, in the order of port_values below
  localparam string PORT_NAMES = {
    "rst_n presetn scan_en test_mode scan_in scan_out power_fail flush_done ",
    "wb_tdata wb_tvalid wb_tready wb_tlast wb_tuser wb_end delta_data delta_valid delta_ready ",
    "eg0_data eg0_valid eg0_ready eg0_last eg0_die eg0_page eg0_kind ",
    "eg1_data eg1_valid eg1_ready eg1_last eg1_die eg1_page eg1_kind ",
    "eg2_data eg2_valid eg2_ready eg2_last eg2_die eg2_page eg2_kind ",
    "eg3_data eg3_valid eg3_ready eg3_last eg3_die eg3_page eg3_kind ",
    "cp0_valid cp0_ready cp0_die cp0_status cp1_valid cp1_ready cp1_die cp1_status ",
    "cp2_valid cp2_ready cp2_die cp2_status cp3_valid cp3_ready cp3_die cp3_status ",
    "apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr"
  };

  function automatic string port_values();
    return $sformatf({"%h %h %h %h %h %h %h %h ",
                      "%h %h %h %h %h %h %h %h %h ",
                      "%h %h %h %h %h %h %h ",
                      "%h %h %h %h %h %h %h ",
                      "%h %h %h %h %h %h %h ",
                      "%h %h %h %h %h %h %h ",
                      "%h %h %h %h %h %h %h %h ",
                      "%h %h %h %h %h %h %h %h ",
                      "%h %h %h %h %h %h %h %h"},
      rst_n, presetn, scan_en, test_mode, scan_in, scan_out, power_fail, flush_done,
      wb_tdata, wb_tvalid, wb_tready, wb_tlast, wb_tuser, wb_end, delta_data, delta_valid, delta_ready,
      eg0_data, eg0_valid, eg0_ready, eg0_last, eg0_die, eg0_page, eg0_kind,
      eg1_data, eg1_valid, eg1_ready, eg1_last, eg1_die, eg1_page, eg1_kind,
      eg2_data, eg2_valid, eg2_ready, eg2_last, eg2_die, eg2_page, eg2_kind,
      eg3_data, eg3_valid, eg3_ready, eg3_last, eg3_die, eg3_page, eg3_kind,
      cp0_valid, cp0_ready, cp0_die, cp0_status, cp1_valid, cp1_ready, cp1_die, cp1_status,
      cp2_valid, cp2_ready, cp2_die, cp2_status, cp3_valid, cp3_ready, cp3_die, cp3_status,
      apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr);
  endfunction

  int     trace;
  string  trace_name;
  longint clk_edges = 0;
  longint pclk_edges = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", trace_name)) begin
      $fatal(1, "port trace: no +port_trace=FILE given");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "port trace: cannot open %s", trace_name);
    end
    $fdisplay(trace, "clock edge time %s", PORT_NAMES);
  end

  // Written at the end of each edge's time step, once every register has taken its new value
  always @(posedge clk) begin
    clk_edges++;
    $fstrobe(trace, "clk %0d %0.3f %s", clk_edges, $realtime, port_values());
  end

  always @(posedge pclk) begin
    pclk_edges++;
    $fstrobe(trace, "pclk %0d %0.3f %s", pclk_edges, $realtime, port_values());
  end

  // A trace without this line was cut short
  final begin
    $fdisplay(trace, "end %0d %0d", clk_edges, pclk_edges);
    $fclose(trace);
  end

endmodule

bind phrae_plp plp_port_tracer u_port_tracer (.*);
