// Directed bench: arming and configuration images that land close to a flush start
`timescale 1ns/1ps

module plp_arm_tb;
  import plp_tb_pkg::*;

  localparam real RUN_TIMEOUT_NS = 200000.0;

  // Sweeps: armed with one die (and, when re-armed, too little budget for a stripe), then moved to three
  // other dies and a budget of 40 while power_fail rises
  localparam logic [31:0] OLD_MASK = 32'h0000_0002;
  localparam logic [31:0] NEW_MASK = 32'h0000_0045;
  localparam int OLD_BUDGET = 3;
  localparam int NEW_BUDGET = 40;
  localparam int SWEEP_PAGES = 2;
  localparam int SWEEP_CYCLES = 60;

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
  string run_label = "";

  task automatic fail(input string message);
    if (first_error == "") first_error = (run_label == "") ? message : {run_label, ": ", message};
    $display("ARM FAIL %s: %s", run_label, message);
  endtask

  // Run settings

  int run_pages = 0;
  longint run_lpn_base = 0;
  int run_start_page = 0;
  int run_seed = 1;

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
    wb_tvalid <= stream_on && (stream_page < run_pages);
    wb_tdata <= page_beat(32'(run_lpn_base + stream_page), stream_beat);
    wb_tuser <= {1'b0, 32'(run_lpn_base + stream_page)};
    wb_tlast <= (stream_beat == BEATS - 1);
    wb_end <= stream_on && (stream_page >= run_pages);
  end

  // Egress pages and completions

  typedef struct {
    longint due;
    int die;
  } completion_t;

  int port_beat [PORTS] = '{default: 0};
  int port_kind [PORTS];
  logic [127:0] port_map [PORTS][$];
  completion_t pending [PORTS][$];
  int outstanding = 0;
  int pages_sent = 0;

  int data_die [longint];
  int data_offset [longint];
  int data_count = 0;
  int parity_count = 0;
  int map_count = 0;
  int map_die = -1;
  logic [63:0] dies_used = '0;
  logic [127:0] final_map [$];

  task automatic clear_run();
    stream_page = 0;
    stream_beat = 0;
    port_beat = '{default: 0};
    data_die.delete();
    data_offset.delete();
    data_count = 0;
    parity_count = 0;
    map_count = 0;
    map_die = -1;
    dies_used = '0;
    final_map.delete();
    for (int port = 0; port < PORTS; port++) begin
      port_map[port].delete();
      pending[port].delete();
    end
    outstanding = 0;
  endtask

  task automatic page_start(input int port);
    int die;
    longint lpn;
    die = 4 * int'(eg_die[port]) + port;
    dies_used[die] = 1'b1;
    port_kind[port] = int'(eg_kind[port]);
    case (int'(eg_kind[port]))
      KIND_DATA: begin
        lpn = longint'(eg_data[port][127:96]);
        if (lpn < run_lpn_base || lpn >= run_lpn_base + run_pages)
          fail($sformatf("data page on die %0d carries logical page %0d, not one of the stream", die, lpn));
        else if (data_die.exists(lpn))
          fail($sformatf("logical page %0d sent twice", lpn));
        data_die[lpn] = die;
        data_offset[lpn] = int'(16'(eg_page[port] - 24'(run_start_page)));
        data_count++;
      end
      KIND_PARITY: parity_count++;
      KIND_MAP: begin
        if (eg_data[port][127:96] != MAP_MAGIC)
          fail($sformatf("map page on die %0d has header %h", die, eg_data[port]));
        port_map[port].delete();
        map_count++;
        map_die = die;
      end
      default: fail($sformatf("page of kind %0d on port %0d", eg_kind[port], port));
    endcase
  endtask

  always @(posedge clk) begin : ports
    completion_t item;
    for (int port = 0; port < PORTS; port++) begin
      if (rst_n && eg_valid[port]) begin
        if (port_beat[port] == 0) page_start(port);
        if (port_kind[port] == KIND_MAP) port_map[port].push_back(eg_data[port]);
        if (port_beat[port] == BEATS - 1) begin
          item.die = int'(eg_die[port]);
          item.due = cycle + spread(run_seed, pages_sent, 300, 500);
          pages_sent++;
          pending[port].push_back(item);
          outstanding++;
          if (port_kind[port] == KIND_MAP) final_map = port_map[port];
          port_beat[port] = 0;
        end else begin
          port_beat[port]++;
        end
      end

      // Completions in page order per port, every page programmed
      if (cp_valid[port] && cp_ready[port]) begin
        cp_valid[port] <= 1'b0;
        outstanding--;
      end
      if ((!cp_valid[port] || cp_ready[port]) && pending[port].size() != 0 && pending[port][0].due <= cycle) begin
        item = pending[port].pop_front();
        cp_valid[port] <= 1'b1;
        cp_die[port] <= 4'(item.die);
        cp_status[port] <= 2'd0;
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

  // Writes in consecutive pclk pairs with no idle cycle, so that later ones meet an image still in flight
  task automatic apb_write_burst(input logic [11:0] address [], input logic [31:0] value []);
    @(posedge pclk);
    #0.5;
    foreach (address[index]) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = address[index];
      apb_pwdata = value[index];
      @(posedge pclk);
      #0.5;
      apb_penable = 1'b1;
      @(negedge pclk);
      if (!apb_pready) fail($sformatf("APB write to %h meets a wait state", address[index]));
      @(posedge pclk);
      #0.5;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Sequence steps

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    power_fail = 1'b0;
    stream_on = 1'b0;
    #20;
    clear_run();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // STATUS[2] low: every image written so far has reached the core
  task automatic wait_images(input int state);
    logic [31:0] value;
    int polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while ((value[2] || value[1:0] != 2'(state)) && polls < 400);
    if (value[2] || value[1:0] != 2'(state))
      fail($sformatf("STATUS reads %h, not state %0d with every image taken", value, state));
  endtask

  task automatic wait_done();
    fork
      wait (flush_done === 1'b1);
      #(RUN_TIMEOUT_NS);
    join_any
    disable fork;
    // Two status images before the registers are read
    if (flush_done === 1'b1) #2000;
  endtask

  task automatic preload(input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      delta_valid <= 1'b1;
      delta_data <= delta_value(index);
      do @(posedge clk); while (!delta_ready);
      delta_valid <= 1'b0;
    end
  endtask

  // Outcome of a run

  typedef struct {
    logic [31:0] status;
    logic [31:0] pages;
    logic [31:0] budget;
    logic [31:0] stripes;
  } registers_t;

  task automatic read_registers(output registers_t value);
    apb_read(REG_STATUS, value.status);
    apb_read(REG_PAGES, value.pages);
    apb_read(REG_BUDGET_LEFT, value.budget);
    apb_read(REG_STRIPES, value.stripes);
  endtask

  function automatic string outcome(input registers_t value);
    return $sformatf("end cause %0d and %0d of %0d data pages taken (STATUS %h, PAGES %h, BUDGET_LEFT %h)",
                     value.status[10:8], data_count, run_pages, value.status, value.pages, value.budget);
  endfunction

  // The whole stream drained with the configuration that armed the engine
  task automatic check_drained(input int budget, input logic [31:0] mask, input bit seen_disarmed);
    registers_t value;
    logic [127:0] header;
    logic [63:0] entry;
    int healthy;
    int stripes;
    int entries;
    int stripe_records = 0;
    int data_records = 0;
    longint lpn;

    healthy = $countones(mask);
    stripes = (run_pages + healthy - 2) / (healthy - 1);
    if (flush_done !== 1'b1) begin
      fail($sformatf("flush_done not seen within %0.0f ns, %0d of %0d data pages taken, %0d completions outstanding",
                     RUN_TIMEOUT_NS, data_count, run_pages, outstanding));
      return;
    end
    read_registers(value);
    if (value.status[1:0] != 2'(STATE_DONE) || value.status[10:8] != 3'(END_WB_END) || data_count != run_pages
        || value.status[4] || value.status[11]) begin
      fail(outcome(value));
      return;
    end
    if (value.status[6] != seen_disarmed)
      fail($sformatf("STATUS[6] reads %0b after power_fail %s", value.status[6],
                     seen_disarmed ? "rose while disarmed" : "rose while armed"));
    if (value.pages != {8'd1, 8'(stripes), 16'(run_pages)} || parity_count != stripes || map_count != 1)
      fail($sformatf("PAGES reads %h with %0d parity and %0d map pages seen, where %0d stripes and one map page are due",
                     value.pages, parity_count, map_count, stripes));
    if (value.budget != 32'(budget - run_pages - stripes - 1))
      fail($sformatf("BUDGET_LEFT reads %h from a budget of %0d, %0d pages used", value.budget, budget,
                     run_pages + stripes + 1));
    if (value.stripes != {16'd1, 16'(stripes)})
      fail($sformatf("STRIPES reads %h where %0d stripes close", value.stripes, stripes));
    if ((dies_used & ~{32'd0, mask}) != '0)
      fail($sformatf("pages went to dies %h outside the armed mask %h", dies_used, mask));
    if (outstanding != 0) fail($sformatf("%0d completions outstanding at done", outstanding));

    // Final map page: a record of every data page at its die and page, and the stripe records in order
    if (final_map.size() != BEATS) begin
      fail($sformatf("no whole map page seen (%0d beats)", final_map.size()));
      return;
    end
    header = final_map[0];
    entries = int'(header[79:64]);
    if (entries != run_pages + stripes) begin
      fail($sformatf("final map page holds %0d entries, not %0d data and %0d stripe records", entries, run_pages,
                     stripes));
      return;
    end
    for (int index = 0; index < entries; index++) begin
      entry = index[0] ? final_map[1 + index / 2][127:64] : final_map[1 + index / 2][63:0];
      if (entry[63:62] == 2'b11) begin
        if (int'(entry[55:48]) != stripe_records || entry[25])
          fail($sformatf("map entry %0d is stripe record %h where stripe %0d's is due", index, entry, stripe_records));
        stripe_records++;
      end else begin
        lpn = longint'(entry[31:0]);
        if (!data_die.exists(lpn) || entry != data_record(data_die[lpn], int'(entry[55:48]), data_offset[lpn],
                                                          entry[31:0], 1'b0))
          fail($sformatf("map entry %0d is data record %h, not the die and page that its logical page went to",
                         index, entry));
        data_records++;
      end
    end
    if (data_records != run_pages || stripe_records != stripes)
      fail($sformatf("final map page holds %0d data and %0d stripe records", data_records, stripe_records));
  endtask

  // A flush that started with the old configuration: one die, so no stripe, and the final map page on it
  function automatic bit old_outcome(input registers_t value);
    return (value.status[1:0] == 2'(STATE_DONE)) && (value.status[10:8] == 3'(END_DIES)) && (data_count == 0)
           && (parity_count == 0) && (map_count == 1) && (dies_used == {32'd0, OLD_MASK}) && !value.status[4];
  endfunction

  // Cases

  // power_fail rises while disarmed and CTRL.ARM follows 5 to 300 cycles later
  task automatic arm_during_power_fail(input int runs, input bit mask_with_arm);
    int budget;
    int pages;
    int delay;
    int dies;
    logic [31:0] mask;

    for (int run = 0; run < runs && first_error == ""; run++) begin
      budget = int'(spread(4302, 8 * run, 20, 200));
      pages = int'(spread(4302, 8 * run + 1, 1, 6));
      delay = int'(spread(4302, 8 * run + 2, 5, 300));
      dies = int'(spread(4302, 8 * run + 3, 2, 6));
      mask = '0;
      for (int step = 0; $countones(mask) < dies; step++)
        mask[spread(4302, 64 * run + 16 + step, 0, 31)] = 1'b1;
      run_label = $sformatf("run %0d (budget %0d, dies %h, %0d pages, ARM %0d cycles after power_fail)", run, budget,
                            mask, pages, delay);
      $display("ARM %s", run_label);

      reset_both();
      run_pages = pages;
      run_lpn_base = 60000 + 100 * run;
      run_start_page = int'(spread(4302, 8 * run + 4, 0, 4000));
      run_seed = run + 1;
      wait_images(STATE_DISARMED);
      apb_write(REG_BUDGET, 32'(budget));
      apb_write(REG_START_PAGE, 32'(run_start_page));
      if (!mask_with_arm) apb_write(REG_DIE_MASK_LO, mask);
      wait_images(STATE_DISARMED);

      stream_on = 1'b1;
      @(posedge clk);
      power_fail <= 1'b1;
      repeat (delay) @(posedge clk);
      if (mask_with_arm)
        apb_write_burst('{REG_BUDGET, REG_DIE_MASK_LO, REG_CTRL}, '{32'(budget), mask, 32'd1});
      else
        apb_write(REG_CTRL, 32'd1);
      wait_done();
      check_drained(budget, mask, 1'b1);
    end
  endtask

  // A core reset alone in a flush that has taken no page yet, then a new arming with power still failing
  task automatic rearm_after_core_reset(input int runs);
    int budget;
    int pages;

    for (int run = 0; run < runs && first_error == ""; run++) begin
      budget = int'(spread(4303, 4 * run, 20, 200));
      pages = int'(spread(4303, 4 * run + 1, 1, 6));
      run_label = $sformatf("run %0d (budget %0d after the core reset, %0d pages)", run, budget, pages);
      $display("ARM %s", run_label);

      reset_both();
      run_pages = pages;
      run_lpn_base = 70000 + 100 * run;
      run_start_page = 100;
      run_seed = run + 11;
      wait_images(STATE_DISARMED);
      apb_write(REG_BUDGET, 32'd90);
      apb_write(REG_START_PAGE, 32'(run_start_page));
      apb_write(REG_DIE_MASK_LO, 32'h0000_0f00);
      apb_write(REG_CTRL, 32'd1);
      wait_images(STATE_ARMED);

      @(posedge clk);
      power_fail <= 1'b1;
      repeat (int'(spread(4303, 4 * run + 2, 20, 400))) @(posedge clk);
      rst_n = 1'b0;
      #20;
      rst_n = 1'b1;

      run_start_page = 300;
      wait_images(STATE_DISARMED);
      apb_write(REG_BUDGET, 32'(budget));
      apb_write(REG_START_PAGE, 32'(run_start_page));
      apb_write(REG_CTRL, 32'd1);
      stream_on = 1'b1;
      wait_done();
      check_drained(budget, 32'h0000_0f00, 1'b1);
    end
  endtask

  // Armed with OLD_MASK and OLD_BUDGET; power_fail rises 0 to SWEEP_CYCLES cycles after an image moves the engine
  // to NEW_MASK (with ARM and NEW_BUDGET when rearm is set). Each run must flush either with the old
  // configuration or with the new one.
  task automatic sweep_near_power_fail(input bit rearm);
    registers_t value;
    int old_runs = 0;
    int new_runs = 0;

    for (int offset = 0; offset <= SWEEP_CYCLES && first_error == ""; offset++) begin
      run_label = $sformatf("power_fail %0d cycles after the %s", offset, rearm ? "re-arming writes" : "die mask write");
      reset_both();
      run_pages = SWEEP_PAGES;
      run_lpn_base = 80000 + 10 * offset;
      run_start_page = 2000;
      run_seed = offset + 21;
      wait_images(STATE_DISARMED);
      apb_write(REG_BUDGET, 32'(rearm ? OLD_BUDGET : NEW_BUDGET));
      apb_write(REG_START_PAGE, 32'(run_start_page));
      apb_write(REG_DIE_MASK_LO, OLD_MASK);
      apb_write(REG_CTRL, 32'd1);
      wait_images(STATE_ARMED);

      stream_on = 1'b1;
      if (rearm)
        apb_write_burst('{REG_BUDGET, REG_DIE_MASK_LO, REG_CTRL}, '{32'(NEW_BUDGET), NEW_MASK, 32'd1});
      else
        apb_write_burst('{REG_DIE_MASK_LO}, '{NEW_MASK});
      repeat (offset) @(posedge clk);
      power_fail <= 1'b1;
      wait_done();
      if (flush_done !== 1'b1) begin
        fail($sformatf("flush_done not seen within %0.0f ns", RUN_TIMEOUT_NS));
        break;
      end

      if (data_count == 0 && parity_count == 0) begin
        read_registers(value);
        if (old_outcome(value)) begin
          old_runs++;
        end else begin
          fail($sformatf("%s, final map page on die %0d, where a flush with the old die mask %h gives end cause %0d and its map page on die 1",
                         outcome(value), map_die, OLD_MASK, END_DIES));
        end
      end else begin
        check_drained(NEW_BUDGET, NEW_MASK, 1'b0);
        new_runs++;
      end
    end

    $display("ARM sweep: %0d runs flushed with the old configuration and %0d with the new one", old_runs, new_runs);
    run_label = "";
    if (first_error == "" && (old_runs == 0 || new_runs == 0))
      fail("the sweep did not cross the image, so it missed the cycles in which the flush meets it");
  endtask

  // Armed with a nearly full log, power_fail rises 0 to SWEEP_CYCLES cycles after a RETIRE write. A flush that
  // starts before the retirement refuses the first stripe for log room; one that starts after it drains the stream.
  task automatic retire_near_power_fail();
    registers_t value;
    int old_runs = 0;
    int new_runs = 0;
    int first_index;

    for (int offset = 0; offset <= SWEEP_CYCLES && first_error == ""; offset++) begin
      run_label = $sformatf("power_fail %0d cycles after the RETIRE write", offset);
      reset_both();
      run_pages = SWEEP_PAGES;
      run_lpn_base = 85000 + 10 * offset;
      run_start_page = 2000;
      run_seed = offset + 41;
      wait_images(STATE_DISARMED);
      apb_write(REG_BUDGET, 32'(NEW_BUDGET));
      apb_write(REG_START_PAGE, 32'(run_start_page));
      apb_write(REG_DIE_MASK_LO, NEW_MASK);
      apb_write(REG_CTRL, 32'd1);
      wait_images(STATE_ARMED);
      preload(1022);

      stream_on = 1'b1;
      apb_write_burst('{REG_RETIRE}, '{32'd100});
      repeat (offset) @(posedge clk);
      power_fail <= 1'b1;
      wait_done();
      if (flush_done !== 1'b1) begin
        fail($sformatf("flush_done not seen within %0.0f ns", RUN_TIMEOUT_NS));
        break;
      end
      read_registers(value);
      first_index = (final_map.size() == BEATS) ? int'(final_map[0][63:48]) : -1;
      $display("ARM offset %0d: end cause %0d, %0d data pages, %0d map pages, last map page from entry %0d", offset,
               value.status[10:8], data_count, map_count, first_index);
      if (value.status[10:8] == 3'(END_LOG) && data_count == 0 && first_index == 0)
        old_runs++;
      else if (value.status[10:8] == 3'(END_WB_END) && data_count == run_pages && value.status[1:0] == 2'(STATE_DONE))
        new_runs++;
      else
        fail($sformatf("%s, though the final map page starts at entry %0d, so the RETIRE of 100 entries was taken",
                       outcome(value), first_index));
    end
    $display("ARM sweep: %0d runs flushed with the log full and %0d after the retirement", old_runs, new_runs);
    run_label = "";
    if (first_error == "" && (old_runs == 0 || new_runs == 0))
      fail("the sweep did not cross the image, so it missed the cycles in which the flush meets it");
  endtask

  // Sequence

  initial begin : run
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    case (case_name)
      "arm_during_power_fail": arm_during_power_fail(8, 1'b0);
      "arm_image_with_mask": arm_during_power_fail(4, 1'b1);
      "rearm_after_core_reset": rearm_after_core_reset(4);
      "rearm_near_power_fail": sweep_near_power_fail(1'b1);
      "mask_near_power_fail": sweep_near_power_fail(1'b0);
      "retire_near_power_fail": retire_near_power_fail();
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase

    if (first_error == "") $display("REPAIR PASS %s", case_name);
    else $display("REPAIR FAIL %s: %s", case_name, first_error);
    $finish;
  end

endmodule
