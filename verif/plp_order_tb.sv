// Directed bench: order of the records of two stripes whose parity pages are lost
`timescale 1ns/1ps

module plp_order_tb;
  import plp_tb_pkg::*;

  localparam real TIMEOUT_NS = 500000.0;
  localparam int MAX_PAGES = 64;
  localparam int MAX_STRIPES = 64;

  // Case inputs, by plusargs. Parity pages of stripes whose data pages all lie below good_pages are
  // programmed; every other parity attempt fails parity_low to parity_high cycles after its last beat.
  logic [31:0] die_mask = 32'h0000_0022;
  int budget = 7;
  int pages = 6;
  int start_page = 1200;
  longint lpn_base = 90000;
  int slow_page = 0;
  int slow_cycles = 1000;
  int data_low = 380;
  int data_high = 420;
  int parity_low = 20;
  int parity_high = 40;
  int map_cycles = 400;
  int good_pages = 0;
  int lost = 2;
  int seed = 7;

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

  // Verdict

  string case_name = "";
  string first_error = "";

  task automatic fail(input string message);
    if (first_error == "") first_error = message;
    $display("ORDER FAIL %s", message);
  endtask

  // Write-buffer stream

  bit stream_on = 1'b0;
  int stream_page = 0;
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
    wb_tdata <= page_beat(32'(lpn_base + stream_page), stream_beat);
    wb_tuser <= {1'b0, 32'(lpn_base + stream_page)};
    wb_tlast <= (stream_beat == BEATS - 1);
    wb_end <= stream_on && (stream_page >= pages);
  end

  // Parity pages are told apart by their first beat, the XOR of the first beats of a run of stream pages

  logic [127:0] first_beat_prefix [MAX_PAGES + 1];

  initial begin
    first_beat_prefix[0] = '0;
    for (int page = 0; page < MAX_PAGES; page++)
      first_beat_prefix[page + 1] = first_beat_prefix[page] ^ page_beat(32'(lpn_base + page), 0);
  end

  function automatic int covered_first(input logic [127:0] beat);
    for (int first = 0; first < pages; first++)
      for (int last = first + 1; last <= pages; last++)
        if ((first_beat_prefix[last] ^ first_beat_prefix[first]) == beat) return first;
    return -1;
  endfunction

  function automatic int covered_end(input logic [127:0] beat);
    for (int first = 0; first < pages; first++)
      for (int last = first + 1; last <= pages; last++)
        if ((first_beat_prefix[last] ^ first_beat_prefix[first]) == beat) return last;
    return -1;
  endfunction

  // Egress pages and completions

  typedef struct {
    longint due;
    int die;
    int status;
    int kind;
    int order;
  } completion_t;

  int port_beat [PORTS] = '{default: 0};
  int port_kind [PORTS];
  int port_status [PORTS];
  longint port_program [PORTS];
  logic [127:0] port_map [PORTS][$];
  completion_t pending [PORTS][$];
  int outstanding = 0;
  int sent = 0;

  int data_die [longint];
  int data_offset [longint];
  int data_count = 0;
  int parity_count = 0;
  int map_count = 0;
  logic [127:0] parity_beat [$];
  int parity_die [$];
  int parity_offset [$];
  logic [127:0] final_map [$];

  task automatic page_start(input int port);
    int die;
    int offset;
    longint lpn;
    int last;
    die = 4 * int'(eg_die[port]) + port;
    offset = int'(16'(eg_page[port] - 24'(start_page)));
    port_kind[port] = int'(eg_kind[port]);
    port_status[port] = 0;
    case (int'(eg_kind[port]))
      KIND_DATA: begin
        lpn = longint'(eg_data[port][127:96]);
        if (lpn < lpn_base || lpn >= lpn_base + pages)
          fail($sformatf("data page on die %0d carries logical page %0d, not one of the stream", die, lpn));
        data_die[lpn] = die;
        data_offset[lpn] = offset;
        port_program[port] = (lpn - lpn_base == slow_page) ? slow_cycles : spread(seed, lpn, data_low, data_high);
        data_count++;
      end
      KIND_PARITY: begin
        last = covered_end(eg_data[port]);
        if (last < 0) fail($sformatf("parity page on die %0d matches no run of stream pages", die));
        port_status[port] = (last < 0 || last > good_pages) ? 1 : 0;
        port_program[port] = spread(seed ^ 'h1000, parity_count, parity_low, parity_high);
        $display("ORDER cycle %0d: parity page over stream pages %0d to %0d on die %0d, offset %0d, %s", cycle,
                 covered_first(eg_data[port]), last - 1, die, offset, port_status[port] ? "fails" : "programs");
        parity_beat.push_back(eg_data[port]);
        parity_die.push_back(die);
        parity_offset.push_back(offset);
        parity_count++;
      end
      KIND_MAP: begin
        if (eg_data[port][127:96] != MAP_MAGIC)
          fail($sformatf("map page on die %0d has header %h", die, eg_data[port]));
        port_map[port].delete();
        port_program[port] = map_cycles;
        map_count++;
      end
      default: fail($sformatf("page of kind %0d on port %0d", eg_kind[port], port));
    endcase
  endtask

  always @(posedge clk) begin : ports
    completion_t item;
    int chosen;
    for (int port = 0; port < PORTS; port++) begin
      if (rst_n && eg_valid[port]) begin
        if (port_beat[port] == 0) page_start(port);
        if (port_kind[port] == KIND_MAP) port_map[port].push_back(eg_data[port]);
        if (port_beat[port] == BEATS - 1) begin
          item.die = int'(eg_die[port]);
          item.status = port_status[port];
          item.kind = port_kind[port];
          item.due = cycle + port_program[port];
          item.order = sent++;
          pending[port].push_back(item);
          outstanding++;
          if (port_kind[port] == KIND_MAP) final_map = port_map[port];
          port_beat[port] = 0;
        end else begin
          port_beat[port]++;
        end
      end

      // Completions once their program time has passed, earliest first
      if (cp_valid[port] && cp_ready[port]) begin
        cp_valid[port] <= 1'b0;
        outstanding--;
      end
      if (!cp_valid[port] || cp_ready[port]) begin
        chosen = -1;
        for (int index = 0; index < pending[port].size(); index++)
          if (pending[port][index].due <= cycle && (chosen < 0 || pending[port][index].due < pending[port][chosen].due))
            chosen = index;
        if (chosen >= 0) begin
          item = pending[port][chosen];
          pending[port].delete(chosen);
          cp_valid[port] <= 1'b1;
          cp_die[port] <= 4'(item.die);
          cp_status[port] <= 2'(item.status);
        end
      end
    end
  end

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
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr) fail($sformatf("APB access to %h ends with pslverr", address));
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

  // Final map page
  // A lost stripe's records are its held data records and then its stripe record, and an older lost stripe's
  // must all come before a newer one's. Each stripe record must name the die and page of its last parity attempt.

  function automatic logic [63:0] map_entry(input int index);
    return index[0] ? final_map[1 + index / 2][127:64] : final_map[1 + index / 2][63:0];
  endfunction

  task automatic check_final_map();
    logic [63:0] entry;
    logic [127:0] beat [MAX_STRIPES];
    bit stripe_lost [MAX_STRIPES];
    bit closed [MAX_STRIPES];
    int entries;
    int stripe;
    int attempt;
    int lost_seen = 0;
    int last_stripe = -1;
    int last_index = -1;
    logic [63:0] last_entry = '0;

    if (final_map.size() != BEATS) begin
      fail($sformatf("no whole map page seen (%0d beats)", final_map.size()));
      return;
    end
    entries = int'(final_map[0][79:64]);
    foreach (beat[index]) begin
      beat[index] = '0;
      stripe_lost[index] = 1'b0;
      closed[index] = 1'b0;
    end

    // Data records and the stripes lost
    for (int index = 0; index < entries; index++) begin
      entry = map_entry(index);
      stripe = int'(entry[55:48]);
      if (entry[63:62] == 2'b11) stripe_lost[stripe] = entry[25];
      if (entry[63:62] != 2'b01 && entry[63:62] != 2'b10) continue;
      beat[stripe] ^= page_beat(entry[31:0], 0);
      if (!data_die.exists(longint'(entry[31:0]))
          || entry != data_record(data_die[longint'(entry[31:0])], stripe, data_offset[longint'(entry[31:0])],
                                  entry[31:0], entry[63:62] == 2'b10))
        fail($sformatf("map entry %0d is data record %h, not the die and page that its logical page went to",
                       index, entry));
    end

    // Records of lost stripes in stripe order
    for (int index = 0; index < entries; index++) begin
      entry = map_entry(index);
      stripe = int'(entry[55:48]);
      if (!stripe_lost[stripe] || (entry[63:62] != 2'b10 && entry[63:62] != 2'b11)) continue;
      if (stripe < last_stripe)
        fail($sformatf("stripe %0d's record %h at map entry %0d comes before stripe %0d's record %h at entry %0d",
                       last_stripe, last_entry, last_index, stripe, entry, index));
      if (closed[stripe])
        fail($sformatf("map entry %0d is failed data record %h of stripe %0d, after that stripe's record", index,
                       entry, stripe));
      closed[stripe] = (entry[63:62] == 2'b11);
      last_stripe = stripe;
      last_index = index;
      last_entry = entry;
    end

    // Stripe records against the parity pages seen
    for (int index = 0; index < entries; index++) begin
      entry = map_entry(index);
      if (entry[63:62] != 2'b11) continue;
      stripe = int'(entry[55:48]);
      lost_seen += int'(entry[25]);
      attempt = -1;
      foreach (parity_beat[parity])
        if (parity_beat[parity] == beat[stripe]) attempt = parity;
      if (attempt < 0)
        fail($sformatf("map entry %0d is stripe record %h, but no parity page of that stripe was seen", index, entry));
      else if (entry != stripe_record(parity_die[attempt], stripe, parity_offset[attempt], int'(entry[31:26]),
                                      entry[25]))
        fail($sformatf("map entry %0d is stripe record %h, but stripe %0d's last parity page went to die %0d offset %0d",
                       index, entry, stripe, parity_die[attempt], parity_offset[attempt]));
      $display("ORDER map entry %0d: stripe %0d record %h, parity lost %0b", index, stripe, entry, entry[25]);
    end
    if (lost_seen != lost)
      fail($sformatf("case not reached: %0d stripe records with parity lost, %0d intended", lost_seen, lost));
  endtask

  // Sequence

  initial begin : run
    logic [31:0] value;
    int polls;

    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    void'($value$plusargs("mask=%h", die_mask));
    void'($value$plusargs("budget=%d", budget));
    void'($value$plusargs("pages=%d", pages));
    void'($value$plusargs("slow_page=%d", slow_page));
    void'($value$plusargs("slow_cycles=%d", slow_cycles));
    void'($value$plusargs("data_low=%d", data_low));
    void'($value$plusargs("data_high=%d", data_high));
    void'($value$plusargs("parity_low=%d", parity_low));
    void'($value$plusargs("parity_high=%d", parity_high));
    void'($value$plusargs("good_pages=%d", good_pages));
    void'($value$plusargs("lost=%d", lost));
    void'($value$plusargs("seed=%d", seed));
    if (pages > MAX_PAGES) fail($sformatf("%0d pages, the bench keeps %0d", pages, MAX_PAGES));

    #20;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(REG_BUDGET, 32'(budget));
    apb_write(REG_START_PAGE, 32'(start_page));
    apb_write(REG_DIE_MASK_LO, die_mask);
    apb_write(REG_CTRL, 32'd1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while ((value[1:0] != 2'(STATE_ARMED) || value[2]) && polls < 200);
    if (value[1:0] != 2'(STATE_ARMED)) fail($sformatf("engine not armed, STATUS reads %h", value));

    @(posedge clk);
    power_fail <= 1'b1;
    stream_on <= 1'b1;
    fork
      wait (flush_done === 1'b1);
      #(TIMEOUT_NS);
    join_any
    disable fork;

    if (flush_done !== 1'b1) begin
      fail($sformatf("flush_done not seen by %0.0f ns with %0d completions outstanding", TIMEOUT_NS, outstanding));
    end else begin
      $display("ORDER flush_done at %0.1f ns: %0d data, %0d parity and %0d map pages", $realtime, data_count,
               parity_count, map_count);
      #2000;
      apb_read(REG_STATUS, value);
      if (value[1:0] != 2'(STATE_DONE) || value[4] || value[11] != (lost != 0))
        fail($sformatf("STATUS reads %h, not done with the map page programmed and parity lost %0b", value, lost != 0));
      if (outstanding != 0) fail($sformatf("%0d completions outstanding at done", outstanding));
      check_final_map();
    end

    if (first_error == "") $display("REPAIR PASS %s", case_name);
    else $display("REPAIR FAIL %s: %s", case_name, first_error);
    $finish;
  end

endmodule
