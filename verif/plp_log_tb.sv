// Directed bench: engine records and map headers against a delta on every cycle
`timescale 1ns/1ps

module plp_log_tb;
  import plp_tb_pkg::*;

  localparam int START_PAGE = 256;
  localparam longint LPN_BASE = 70000;
  localparam longint TIMEOUT_CYCLES = 200000;
  localparam int MAX_STRIPES = 8;

  // Case settings. The delta stream starts lead cycles before the target completion (the first data
  // page's, or that of stripe 0's parity page on attempt target_attempt) and offers a delta on every
  // cycle for stream_cycles. The target completes target_low to target_high cycles after its last beat,
  // other pages after data_cycles, parity_cycles or map_cycles. The first parity_fails attempts of
  // stripe 0's parity page fail.
  string case_name = "unnamed";
  int dies = 2;
  int pages = 1;
  int budget = 40;
  int preload = 16;
  bit target_parity = 1'b0;
  int target_attempt = 0;
  int parity_fails = 0;
  int end_cause = END_WB_END;
  bit parity_lost = 1'b0;
  int lead = 20;
  int stream_cycles = 300;
  int target_low = 100;
  int target_high = 300;
  int data_cycles = 60;
  int parity_cycles = 80;
  int map_cycles = 200;
  int seed = 1;

  // Clocks and resets

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design under test

  logic [127:0] wb_tdata = '0;
  logic wb_tvalid = 1'b0;
  logic wb_tready;
  logic wb_tlast = 1'b0;
  logic [32:0] wb_tuser = '0;
  logic wb_end = 1'b0;

  logic [63:0] delta_data = '0;
  logic delta_valid = 1'b0;
  logic delta_ready;

  logic [127:0] eg_data [PORTS];
  logic [PORTS-1:0] eg_valid;
  logic [PORTS-1:0] eg_last;
  logic [3:0] eg_die [PORTS];
  logic [23:0] eg_page [PORTS];
  logic [1:0] eg_kind [PORTS];

  logic [PORTS-1:0] cp_valid = '0;
  logic [PORTS-1:0] cp_ready;
  logic [3:0] cp_die [PORTS] = '{default: '0};
  logic [1:0] cp_status [PORTS] = '{default: '0};

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic power_fail = 1'b0;
  logic flush_done;
  logic [15:0] scan_out;

  phrae_plp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .power_fail(power_fail),
    .flush_done(flush_done),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .wb_tdata(wb_tdata),
    .wb_tvalid(wb_tvalid),
    .wb_tready(wb_tready),
    .wb_tlast(wb_tlast),
    .wb_tuser(wb_tuser),
    .wb_end(wb_end),
    .delta_data(delta_data),
    .delta_valid(delta_valid),
    .delta_ready(delta_ready),
    .eg0_data(eg_data[0]), .eg0_valid(eg_valid[0]), .eg0_ready(1'b1), .eg0_last(eg_last[0]),
    .eg0_die(eg_die[0]), .eg0_page(eg_page[0]), .eg0_kind(eg_kind[0]),
    .eg1_data(eg_data[1]), .eg1_valid(eg_valid[1]), .eg1_ready(1'b1), .eg1_last(eg_last[1]),
    .eg1_die(eg_die[1]), .eg1_page(eg_page[1]), .eg1_kind(eg_kind[1]),
    .eg2_data(eg_data[2]), .eg2_valid(eg_valid[2]), .eg2_ready(1'b1), .eg2_last(eg_last[2]),
    .eg2_die(eg_die[2]), .eg2_page(eg_page[2]), .eg2_kind(eg_kind[2]),
    .eg3_data(eg_data[3]), .eg3_valid(eg_valid[3]), .eg3_ready(1'b1), .eg3_last(eg_last[3]),
    .eg3_die(eg_die[3]), .eg3_page(eg_page[3]), .eg3_kind(eg_kind[3]),
    .cp0_valid(cp_valid[0]), .cp0_ready(cp_ready[0]), .cp0_die(cp_die[0]), .cp0_status(cp_status[0]),
    .cp1_valid(cp_valid[1]), .cp1_ready(cp_ready[1]), .cp1_die(cp_die[1]), .cp1_status(cp_status[1]),
    .cp2_valid(cp_valid[2]), .cp2_ready(cp_ready[2]), .cp2_die(cp_die[2]), .cp2_status(cp_status[2]),
    .cp3_valid(cp_valid[3]), .cp3_ready(cp_ready[3]), .cp3_die(cp_die[3]), .cp3_status(cp_status[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Verdict, the first fault found names the case's failure

  string first_fault = "";
  int faults = 0;

  task automatic fault(input string message);
    faults++;
    $display("LOG fault: %s", message);
    if (first_fault == "") first_fault = message;
  endtask

  // Write-buffer stream

  bit stream_on = 1'b0;
  longint stream_page = 0;
  int stream_beat = 0;

  always @(posedge clk) begin : stream
    if (wb_tvalid && wb_tready) begin
      if (stream_beat == BEATS - 1) begin
        stream_beat = 0;
        stream_page++;
      end else begin
        stream_beat++;
      end
    end
    wb_tvalid <= stream_on && (stream_page < pages);
    wb_tdata <= page_beat(32'(LPN_BASE + stream_page), stream_beat);
    wb_tuser <= {1'b0, 32'(LPN_BASE + stream_page)};
    wb_tlast <= (stream_beat == BEATS - 1);
    wb_end <= stream_on && (stream_page >= pages);
  end

  // Map deltas: the cycle each was taken, and the stream around the target completion

  bit preload_on = 1'b0;
  longint delta_index = 0;
  longint delta_taken [logic [63:0]];
  longint stream_start = -1;
  int stream_offered = 0;
  int stream_refused = 0;

  always @(posedge clk) begin : deltas
    bit offer;
    if (delta_valid && delta_ready) begin
      delta_taken[delta_data] = cycle;
      delta_index++;
    end
    if (delta_valid && !delta_ready && stream_start >= 0) stream_refused++;
    offer = stream_start >= 0 && cycle + 1 >= stream_start && stream_offered < stream_cycles;
    if (offer) stream_offered++;
    delta_valid <= offer || (preload_on && delta_index < preload);
    delta_data <= delta_value(delta_index);
  end

  // Egress pages and their completions

  typedef struct {
    longint due;
    int die;
    int kind;
    longint reference;
    int attempt;
    bit failed;
  } completion_t;

  int port_beat [PORTS] = '{default: 0};
  int port_kind [PORTS];
  longint port_reference [PORTS];
  int port_attempt [PORTS];
  int parity_attempts [MAX_STRIPES] = '{default: 0};
  logic [127:0] port_map [PORTS][$];
  completion_t pending [PORTS][$];
  completion_t presented [PORTS];
  int outstanding = 0;
  bit target_set = 1'b0;

  longint data_done [longint];
  longint parity_done [MAX_STRIPES];
  int parity_pages_seen = 0;
  int data_pages_seen = 0;
  int map_pages_seen = 0;

  // Map pages: log entries by index, and the stripe records that programmed map pages freed
  logic [63:0] log_entry [longint];
  int map_stripes_freed = 0;
  int map_stripes_sent [longint];
  int map_count = 0;

  function automatic int parity_stripe(input logic [127:0] first_beat);
    for (int stripe = 0; stripe < MAX_STRIPES; stripe++) begin
      logic [127:0] beat = '0;
      int size = dies - 1;
      int first = stripe * size;
      if (first >= pages) break;
      if (first + size > pages) size = pages - first;
      for (int page = first; page < first + size; page++) beat ^= page_beat(32'(LPN_BASE + page), 0);
      if (beat == first_beat) return stripe;
    end
    return -1;
  endfunction

  task automatic map_page_end(input int port, input int die);
    logic [127:0] header;
    logic [63:0] entry;
    int count;
    int first;
    int closed;
    int stripes = 0;
    header = port_map[port][0];
    count = int'(header[79:64]);
    first = int'(header[63:48]);
    closed = int'(header[47:32]);
    if (header[127:96] != MAP_MAGIC) fault($sformatf("map page on die %0d has header %h", die, header));
    if (first + count > LOG_ENTRIES) fault($sformatf("map page %0d wraps the log, which this bench does not follow", map_count));
    for (int index = 0; index < count; index++) begin
      entry = index[0] ? port_map[port][1 + index / 2][127:64] : port_map[port][1 + index / 2][63:0];
      log_entry[longint'(first + index)] = entry;
      if (entry[63:62] == 2'b11) stripes++;
    end
    $display("LOG map page %0d at cycle %0d: %0d entries from %0d, %0d stripes closed, %0d stripe records",
             map_count, cycle, count, first, closed, stripes);
    if (closed != map_stripes_freed + stripes)
      fault($sformatf("map page %0d counts %0d stripes closed, its snapshot and the freed map pages hold %0d stripe records",
                      map_count, closed, map_stripes_freed + stripes));
    map_stripes_sent[port_reference[port]] = stripes;
    map_count++;
  endtask

  task automatic page_end(input int port);
    completion_t item;
    item.kind = port_kind[port];
    item.reference = port_reference[port];
    item.attempt = port_attempt[port];
    item.failed = item.kind == KIND_PARITY && item.reference == 0 && item.attempt < parity_fails;
    item.die = int'(eg_die[port]);
    case (item.kind)
      KIND_DATA: item.due = cycle + data_cycles;
      KIND_PARITY: item.due = cycle + parity_cycles;
      default: item.due = cycle + map_cycles;
    endcase

    // The target completion, with the delta stream timed around it
    if (!target_set && (target_parity ? (item.kind == KIND_PARITY && item.reference == 0 && item.attempt == target_attempt)
                                      : (item.kind == KIND_DATA && item.reference == LPN_BASE))) begin
      item.due = cycle + spread(seed, 1, target_low, target_high);
      stream_start = item.due - lead;
      target_set = 1'b1;
      $display("LOG target %s completes at cycle %0d, deltas from cycle %0d", target_parity ? "parity page" : "data page",
               item.due, stream_start);
    end
    if (item.kind == KIND_MAP) map_page_end(port, 4 * item.die + port);
    pending[port].push_back(item);
    outstanding++;
  endtask

  task automatic returned(input completion_t item);
    outstanding--;
    case (item.kind)
      KIND_DATA: data_done[item.reference] = cycle;
      KIND_PARITY: parity_done[item.reference] = cycle;
      default: map_stripes_freed += map_stripes_sent[item.reference];
    endcase
  endtask

  always @(posedge clk) begin : ports
    int chosen;
    for (int port = 0; port < PORTS; port++) begin
      if (rst_n && eg_valid[port]) begin
        if (port_beat[port] == 0) begin
          port_kind[port] = int'(eg_kind[port]);
          case (port_kind[port])
            KIND_DATA: begin
              port_reference[port] = longint'(eg_data[port][127:96]);
              data_pages_seen++;
            end
            KIND_PARITY: begin
              port_reference[port] = parity_stripe(eg_data[port]);
              if (port_reference[port] < 0) begin
                fault($sformatf("parity page on port %0d matches no stripe", port));
                port_reference[port] = 0;
              end
              port_attempt[port] = parity_attempts[port_reference[port]];
              parity_attempts[port_reference[port]]++;
              parity_pages_seen++;
            end
            KIND_MAP: begin
              port_reference[port] = map_pages_seen;
              port_map[port].delete();
              map_pages_seen++;
            end
            default: fault($sformatf("page of kind %0d on port %0d", eg_kind[port], port));
          endcase
        end
        if (port_kind[port] == KIND_MAP) port_map[port].push_back(eg_data[port]);
        if (port_beat[port] == BEATS - 1) begin
          page_end(port);
          port_beat[port] = 0;
        end else begin
          port_beat[port]++;
        end
      end

      // One completion a port per cycle, once due
      if (cp_valid[port] && cp_ready[port]) begin
        returned(presented[port]);
        cp_valid[port] <= 1'b0;
      end
      if (!cp_valid[port] || cp_ready[port]) begin
        chosen = -1;
        for (int index = 0; index < pending[port].size(); index++)
          if (pending[port][index].due <= cycle && (chosen < 0 || pending[port][index].due < pending[port][chosen].due))
            chosen = index;
        if (chosen >= 0) begin
          presented[port] = pending[port][chosen];
          pending[port].delete(chosen);
          cp_valid[port] <= 1'b1;
          cp_die[port] <= 4'(presented[port].die);
          cp_status[port] <= presented[port].failed ? 2'b01 : 2'b00;
        end
      end
    end
  end

  // Record order: no delta taken after a record's completion may stand ahead of it in the log

  task automatic check_order();
    longint index;
    logic [63:0] entry;
    longint done;
    longint latest = -1;
    longint taken [$];
    int behind;
    int records = 0;
    string name;

    if (log_entry.first(index)) begin
      do begin
        entry = log_entry[index];
        if (entry[63:62] == 2'b00) begin
          if (!delta_taken.exists(entry)) fault($sformatf("log entry %0d is delta %h, which was never taken", index, entry));
          else taken.push_back(delta_taken[entry]);
          continue;
        end
        records++;
        if (entry[63:62] == 2'b11) begin
          name = $sformatf("stripe record of stripe %0d", entry[55:48]);
          done = parity_done[int'(entry[55:48]) % MAX_STRIPES];
        end else begin
          name = $sformatf("data record of logical page %0d", entry[31:0]);
          done = data_done.exists(longint'(entry[31:0])) ? data_done[longint'(entry[31:0])] : -1;
        end
        if (done < 0) begin
          fault($sformatf("log entry %0d is the %s before its completion", index, name));
          continue;
        end
        behind = 0;
        latest = -1;
        foreach (taken[position]) begin
          if (taken[position] > done) begin
            behind++;
            if (taken[position] > latest) latest = taken[position];
          end
        end
        if (behind != 0)
          fault($sformatf("%s stands behind %0d deltas taken after its completion, the last %0d cycles after it",
                          name, behind, latest - done));
        else
          $display("LOG %s at log entry %0d, completed at cycle %0d", name, index, done);
      end while (log_entry.next(index));
    end
    if (records != pages + (pages + dies - 2) / (dies - 1))
      fault($sformatf("%0d records in the map pages, expected %0d data and %0d stripe records", records, pages,
                      (pages + dies - 2) / (dies - 1)));
  endtask

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 20) begin
        fault($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr) fault($sformatf("APB access to %h ends with pslverr", address));
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0, value);
  endtask

  // Sequence

  initial begin : run
    logic [31:0] value;
    int polls;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("dies=%d", dies));
    void'($value$plusargs("pages=%d", pages));
    void'($value$plusargs("budget=%d", budget));
    void'($value$plusargs("preload=%d", preload));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("stream_cycles=%d", stream_cycles));
    void'($value$plusargs("target_low=%d", target_low));
    void'($value$plusargs("target_high=%d", target_high));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("target_attempt=%d", target_attempt));
    void'($value$plusargs("parity_fails=%d", parity_fails));
    void'($value$plusargs("end_cause=%d", end_cause));
    target_parity = $test$plusargs("target_parity");
    parity_lost = $test$plusargs("parity_lost");
    for (int stripe = 0; stripe < MAX_STRIPES; stripe++) parity_done[stripe] = -1;

    // Both resets, configuration and arming
    #20;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(REG_BUDGET, 32'(budget));
    apb_write(REG_START_PAGE, 32'(START_PAGE));
    apb_write(REG_DIE_MASK_LO, 32'((64'd1 << dies) - 1));
    apb_write(REG_DIE_MASK_HI, 32'd0);
    apb_write(REG_CTRL, 32'd1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[1:0] != 2'(STATE_ARMED) && polls < 200);
    if (value[1:0] != 2'(STATE_ARMED)) fault($sformatf("engine not armed, STATUS reads %h", value));

    // Deltas while armed
    preload_on = 1'b1;
    wait (delta_index >= preload);
    preload_on = 1'b0;

    // Flush
    @(posedge clk);
    power_fail <= 1'b1;
    stream_on <= 1'b1;
    fork
      wait (flush_done === 1'b1);
      repeat (TIMEOUT_CYCLES) @(posedge clk);
    join_any
    disable fork;

    if (flush_done !== 1'b1) begin
      fault($sformatf("flush_done not seen by cycle %0d, %0d completions outstanding", cycle, outstanding));
    end else begin
      $display("LOG flush_done at cycle %0d: delta_ready low in %0d of the stream's %0d cycles", cycle, stream_refused,
               stream_offered);
      if (!target_set) fault("the target completion never came");
      if (data_pages_seen != pages) fault($sformatf("%0d data pages seen, %0d sent", data_pages_seen, pages));
      if (outstanding != 0) fault($sformatf("%0d completions outstanding at done", outstanding));
      check_order();
      repeat (2000) @(posedge clk);
      apb_read(REG_STATUS, value);
      if (value[1:0] != 2'(STATE_DONE) || value[10:8] != 3'(end_cause) || value[4] || value[11] != parity_lost)
        fault($sformatf("STATUS reads %h at done, expected state done, end cause %0d, no map page lost and parity lost %0b",
                        value, end_cause, parity_lost));
    end

    if (faults == 0) $display("REPAIR PASS %s", case_name);
    else $display("REPAIR FAIL %s: %s", case_name, first_fault);
    $finish;
  end

endmodule
