// Self-checking top-level testbench of phrae_plp
`timescale 1ns/1ps

module phrae_plp_tb;
  import plp_tb_pkg::*;

  localparam int NUM_DIES = 32;
  localparam int LOG_WINDOW_CYCLES = 64;
  localparam int LOG_WINDOW_ENTRIES = 24;
  localparam int CHECK_WINDOW_CYCLES = 16;
  localparam int HIGH_WATER = LOG_ENTRIES - 3 * NUM_DIES - 2;

  // Clocks and resets

  real period_ns = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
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

  logic [127:0] eg0_data, eg1_data, eg2_data, eg3_data;
  logic eg0_valid, eg1_valid, eg2_valid, eg3_valid;
  logic eg0_last, eg1_last, eg2_last, eg3_last;
  logic [3:0] eg0_die, eg1_die, eg2_die, eg3_die;
  logic [23:0] eg0_page, eg1_page, eg2_page, eg3_page;
  logic [1:0] eg0_kind, eg1_kind, eg2_kind, eg3_kind;
  logic [3:0] eg_ready = 4'hF;

  logic [3:0] cp_valid = '0;
  logic [3:0] cp_die [PORTS];
  logic [1:0] cp_status [PORTS];
  logic cp0_ready, cp1_ready, cp2_ready, cp3_ready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic power_fail = 1'b0;
  logic test_mode = 1'b0;
  logic flush_done;
  logic [15:0] scan_out;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      cp_die[port] = '0;
      cp_status[port] = '0;
    end
  end

  phrae_plp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .power_fail(power_fail),
    .flush_done(flush_done),
    .scan_en(1'b0),
    .test_mode(test_mode),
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
    .eg0_data(eg0_data), .eg0_valid(eg0_valid), .eg0_ready(eg_ready[0]), .eg0_last(eg0_last),
    .eg0_die(eg0_die), .eg0_page(eg0_page), .eg0_kind(eg0_kind),
    .eg1_data(eg1_data), .eg1_valid(eg1_valid), .eg1_ready(eg_ready[1]), .eg1_last(eg1_last),
    .eg1_die(eg1_die), .eg1_page(eg1_page), .eg1_kind(eg1_kind),
    .eg2_data(eg2_data), .eg2_valid(eg2_valid), .eg2_ready(eg_ready[2]), .eg2_last(eg2_last),
    .eg2_die(eg2_die), .eg2_page(eg2_page), .eg2_kind(eg2_kind),
    .eg3_data(eg3_data), .eg3_valid(eg3_valid), .eg3_ready(eg_ready[3]), .eg3_last(eg3_last),
    .eg3_die(eg3_die), .eg3_page(eg3_page), .eg3_kind(eg3_kind),
    .cp0_valid(cp_valid[0]), .cp0_ready(cp0_ready), .cp0_die(cp_die[0]), .cp0_status(cp_status[0]),
    .cp1_valid(cp_valid[1]), .cp1_ready(cp1_ready), .cp1_die(cp_die[1]), .cp1_status(cp_status[1]),
    .cp2_valid(cp_valid[2]), .cp2_ready(cp2_ready), .cp2_die(cp_die[2]), .cp2_status(cp_status[2]),
    .cp3_valid(cp_valid[3]), .cp3_ready(cp3_ready), .cp3_die(cp_die[3]), .cp3_status(cp_status[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Port arrays

  logic [127:0] eg_data [PORTS];
  logic [3:0] eg_valid;
  logic [3:0] eg_last;
  logic [3:0] eg_die [PORTS];
  logic [23:0] eg_page [PORTS];
  logic [1:0] eg_kind [PORTS];
  logic [3:0] cp_ready;

  assign eg_data[0] = eg0_data;
  assign eg_data[1] = eg1_data;
  assign eg_data[2] = eg2_data;
  assign eg_data[3] = eg3_data;
  assign eg_valid = {eg3_valid, eg2_valid, eg1_valid, eg0_valid};
  assign eg_last = {eg3_last, eg2_last, eg1_last, eg0_last};
  assign eg_die[0] = eg0_die;
  assign eg_die[1] = eg1_die;
  assign eg_die[2] = eg2_die;
  assign eg_die[3] = eg3_die;
  assign eg_page[0] = eg0_page;
  assign eg_page[1] = eg1_page;
  assign eg_page[2] = eg2_page;
  assign eg_page[3] = eg3_page;
  assign eg_kind[0] = eg0_kind;
  assign eg_kind[1] = eg1_kind;
  assign eg_kind[2] = eg2_kind;
  assign eg_kind[3] = eg3_kind;
  assign cp_ready = {cp3_ready, cp2_ready, cp1_ready, cp0_ready};

  // Error reporting

  int errors = 0;
  string test_name = "workload";
  bit trace = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
      $error("%0d errors in %s", errors, test_name);
    end
    $finish(0);
  endtask

  // Case in use

  int case_id = 0;
  logic [31:0] lpn_base = '0;

  // Engine state as the bench sees it

  int bench_state = STATE_DISARMED;
  bit arm_requested = 1'b0;
  int config_budget = 0;
  int config_start_page = 0;
  logic [63:0] config_mask = '0;
  int generation = 0;

  bit die_busy [NUM_DIES];
  int die_busy_kind [NUM_DIES];
  bit die_failed [NUM_DIES];
  int die_pointer [NUM_DIES];
  longint die_idle_since [NUM_DIES];
  bit die_watched [NUM_DIES];

  function automatic bit die_present(input int die);
    return die < NUM_DIES && config_mask[die];
  endfunction

  function automatic bit die_healthy(input int die);
    return die_present(die) && !die_failed[die];
  endfunction

  // Flush counters

  int pages_issued = 0;
  int data_pages = 0;
  int parity_pages = 0;
  int map_pages = 0;
  int stripes_closed = 0;
  int stripes_lost = 0;
  int dropped_expected = 0;
  bit flush_done_seen = 1'b0;
  int final_map_stripes = -1;
  int final_map_count = 0;
  int parity_fallbacks = 0;
  int late_fail_records = 0;
  bit final_map_started = 1'b0;
  int first_map_die = -1;
  longint first_map_cycle = -1;
  int first_data_die = -1;
  longint first_data_cycle = -1;
  longint flush_delta_cycle = -1;
  int delta_ready_low = 0;
  bit delta_ready_back = 1'b0;

  // Stripes: data pages of a stripe are consecutive in stream order

  localparam int MAX_STRIPES = 64;
  int stripe_count = 0;
  bit stripe_open = 1'b0;
  int stripe_first [MAX_STRIPES];
  int stripe_size [MAX_STRIPES];
  logic [63:0] stripe_dies [MAX_STRIPES];
  bit stripe_full [MAX_STRIPES];
  bit stripe_early [MAX_STRIPES];
  int stripe_attempts [MAX_STRIPES];
  bit stripe_reissue [MAX_STRIPES];
  bit stripe_programmed [MAX_STRIPES];
  int stripe_failed_die [MAX_STRIPES][$];
  int stripe_failed_offset [MAX_STRIPES][$];
  logic [31:0] stripe_failed_lpn [MAX_STRIPES][$];
  int stripe_parity_die [MAX_STRIPES];
  int stripe_parity_offset [MAX_STRIPES];
  longint stripe_last_end [MAX_STRIPES];

  function automatic logic [127:0] stripe_parity_beat(input int stripe, input int beat);
    logic [127:0] value = '0;
    for (int page = 0; page < stripe_size[stripe]; page++)
      value ^= page_beat(lpn_base + 32'(stripe_first[stripe] + page), beat);
    return value;
  endfunction

  task automatic check_stripe_full(input int stripe);
    int free_dies = 0;
    for (int die = 0; die < NUM_DIES; die++)
      if (die_healthy(die) && !stripe_dies[stripe][die]) free_dies++;
    if (free_dies <= 1) begin
      stripe_full[stripe] = 1'b1;
      if (stripe == stripe_count - 1) stripe_open = 1'b0;
    end
  endtask

  // Log as the bench models it

  typedef struct {
    logic [63:0] value;
    longint stamp;
    bit record;
  } log_entry_t;

  log_entry_t log_entries [$];
  longint log_head = 0;
  longint deltas_sent = 0;
  int stripe_records_freed = 0;
  bit log_append_early = 1'b0;
  longint log_stamp = -1;
  longint last_completion_cycle = -1;

  task automatic log_append(input logic [63:0] value);
    log_entry_t entry;
    int position;
    entry.value = value;
    entry.stamp = log_stamp >= 0 ? log_stamp : cycle;
    entry.record = value[63:62] != 2'b00;
    position = log_entries.size();
    // Lost-parity records go in before the final map page starts, which the
    // bench sees only at its header, so they may precede the latest deltas.
    if (log_append_early) begin
      while (position > 0 && !log_entries[position - 1].record &&
             log_entries[position - 1].stamp + LOG_WINDOW_CYCLES >= cycle) begin
        position--;
        if (log_entries[position].stamp < entry.stamp) entry.stamp = log_entries[position].stamp;
      end
    end
    log_entries.insert(position, entry);
    if (log_entries.size() > LOG_ENTRIES) report($sformatf("log holds %0d entries", log_entries.size()));
  endtask

  task automatic log_free(input int count);
    if (count > log_entries.size()) begin
      report($sformatf("freeing %0d entries of %0d", count, log_entries.size()));
      count = log_entries.size();
    end
    repeat (count) begin
      if (log_entries[0].value[63:62] == 2'b11) stripe_records_freed++;
      void'(log_entries.pop_front());
    end
    log_head += count;
  endtask

  // Deltas keep their order, and so do records returned in different cycles.
  // Records returned in one cycle may come in any order, and a delta may pass
  // a record that the engine has not yet appended, up to LOG_WINDOW_CYCLES
  // after its completion.
  function automatic bit may_pass(input log_entry_t moved, input log_entry_t other);
    if (moved.record) return other.record && other.stamp == moved.stamp;
    return other.record && moved.stamp - other.stamp <= LOG_WINDOW_CYCLES;
  endfunction

  task automatic log_match(input int position, input logic [63:0] value, input string where);
    int found = -1;
    log_entry_t entry;
    if (position >= log_entries.size()) begin
      report($sformatf("%s: entry %0d (%h) is beyond the %0d live entries", where, position, value,
                       log_entries.size()));
      return;
    end
    for (int index = position; index < log_entries.size() && index < position + LOG_WINDOW_ENTRIES; index++) begin
      if (log_entries[index].value == value) begin
        found = index;
        break;
      end
    end
    if (found > position) begin
      for (int index = position; index < found; index++) begin
        if (!may_pass(log_entries[found], log_entries[index])) begin
          found = -1;
          break;
        end
      end
    end
    if (found < 0) begin
      report($sformatf("%s: entry %0d is %h, expected %h", where, position, value, log_entries[position].value));
      return;
    end
    if (found != position) begin
      entry = log_entries[found];
      log_entries.delete(found);
      log_entries.insert(position, entry);
    end
  endtask

  // Map pages

  int map_next_sequence = 0;
  bit map_reissue_due = 1'b0;
  int map_reissue_sequence = 0;
  int map_reissue_count = 0;
  int map_reissue_first = 0;
  int map_failed_die = -1;
  int map_attempt [int];
  int map_count_of [int];

  // Channel controller: completions after a programmable time, in any order

  typedef struct {
    longint due;
    int die;
    int status;
    int generation;
    int kind;
    int reference;
    int offset;
  } completion_t;

  completion_t pending [PORTS][$];

  // Completions held back on one port until two are due, then returned in
  // consecutive cycles, and the second one returned again in the next cycle
  int pair_port = 2;
  int pairs_left = 0;
  bit pair_second = 1'b0;
  int pair_last_die = -1;
  longint pair_last_cycle = -1;
  int pairs_other_die = 0;
  int pairs_same_die = 0;
  completion_t presented [PORTS];
  int stray_queue [PORTS][$];
  int completions_outstanding = 0;

  function automatic longint program_cycles(input int kind, input int reference, input int attempt);
    longint slow;
    if (kind == KIND_DATA) begin
      slow = case_slow_cycles(case_id, reference);
      if (slow != 0) return slow;
      return spread(case_seed(case_id), reference, case_data_low(case_id), case_data_high(case_id));
    end
    if (kind == KIND_PARITY)
      return spread(case_seed(case_id) ^ 'h1000, reference * 16 + attempt, case_parity_low(case_id),
                    case_parity_high(case_id));
    return spread(case_seed(case_id) ^ 'h2000, reference * 16 + attempt, case_map_low(case_id), case_map_high(case_id));
  endfunction

  function automatic bit program_fails(input int kind, input int reference, input int attempt);
    if (kind == KIND_DATA) return case_data_fails(case_id, reference) != 0;
    if (kind == KIND_PARITY) return attempt < case_parity_fails(case_id, reference);
    return attempt < case_map_fails(case_id, reference);
  endfunction

  // Egress ports

  bit port_in_page [PORTS];
  int port_beat [PORTS];
  int port_die [PORTS];
  int port_address [PORTS];
  int port_kind [PORTS];
  int port_reference [PORTS];
  int port_attempt [PORTS];
  int port_count [PORTS];
  int port_closed [PORTS];
  bit backpressure = 1'b0;
  int ready_percent = 100;

  // Stream, delta and measurement state

  int stream_pages = 0;
  int stream_page = 0;
  int stream_beat = 0;
  bit stream_end_last = 1'b0;
  bit stream_wb_end_behind = 1'b0;
  bit stream_active = 1'b0;
  int stream_gap_percent = 0;
  int next_data_page = 0;
  longint stream_done_cycle = -1;
  int tlast_wrong_page = -1;
  int tlast_errors_sent = 0;
  int end_delay = 0;
  longint page_done_cycle = 0;
  int pause_page = -1;
  int pause_cycles = 0;

  longint accept_cycle [longint];
  longint beats_accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  bit measure_rate = 1'b0;
  int max_latency = 0;

  int delta_remaining = 0;
  int delta_gap_percent = 0;
  longint deltas_accepted = 0;
  int deltas_in_readout = 0;

  int port_active_count = 0;
  longint peak_start = -1;
  longint peak_best_start = -1;
  longint peak_best_end = -1;
  longint peak_last_seen = -1;
  real peak_start_time = 0.0;
  real peak_best_start_time = 0.0;
  real peak_best_end_time = 0.0;
  real peak_last_time = 0.0;

  // Page start checks

  task automatic start_page(input int port);
    int die;
    int kind;
    int stripe;
    int page_index;
    logic [127:0] data;
    logic [31:0] lpn;
    die = 4 * int'(eg_die[port]) + port;
    kind = int'(eg_kind[port]);
    data = eg_data[port];
    port_in_page[port] = 1'b1;
    port_beat[port] = 0;
    port_die[port] = die;
    port_address[port] = int'(eg_page[port]);
    port_kind[port] = kind;
    port_attempt[port] = 0;

    if (bench_state != STATE_FLUSHING) report($sformatf("page on port %0d outside a flush", port));
    if (kind > KIND_MAP) report($sformatf("port %0d page kind %0d", port, kind));
    if (!die_present(die)) report($sformatf("page for absent die %0d", die));
    else if (die_failed[die]) report($sformatf("page for failed die %0d", die));
    if (die < NUM_DIES && die_busy[die]) report($sformatf("page for busy die %0d", die));
    if (die < NUM_DIES && int'(eg_page[port]) != die_pointer[die])
      report($sformatf("die %0d page address %0d, expected %0d", die, eg_page[port], die_pointer[die]));
    pages_issued++;
    if (trace)
      $display("trace %0d: port %0d starts kind %0d die %0d page %0d", cycle, port, kind, die, eg_page[port]);
    if (pages_issued > config_budget)
      report($sformatf("page %0d issued on a budget of %0d", pages_issued, config_budget));
    if (die < NUM_DIES && die_watched[die]) begin
      die_watched[die] = 1'b0;
      if (kind != KIND_DATA)
        report($sformatf("die %0d was left idle by a parity fallback and then took a page of kind %0d", die, kind));
    end
    if (die < NUM_DIES) begin
      die_busy[die] = 1'b1;
      die_busy_kind[die] = kind;
      die_pointer[die] = (die_pointer[die] + 1) & 32'hFFFFFF;
    end

    case (kind)
      KIND_DATA: begin
        data_pages++;
        lpn = data[127:96];
        page_index = int'(lpn - lpn_base);
        port_reference[port] = page_index;
        if (page_index != next_data_page)
          report($sformatf("data page %0d out of stream order, expected %0d", page_index, next_data_page));
        if (page_index < 0 || page_index >= stream_pages)
          report($sformatf("data page for logical page %h that was never sent", lpn));
        next_data_page = page_index + 1;
        if (page_index == 0) begin
          first_data_die = die;
          first_data_cycle = cycle;
        end
        if (!stripe_open) begin
          stripe = stripe_count;
          if (stripe >= MAX_STRIPES) begin
            report("too many stripes");
            stripe = MAX_STRIPES - 1;
          end else begin
            stripe_count++;
          end
          stripe_open = 1'b1;
          stripe_first[stripe] = page_index;
          stripe_size[stripe] = 0;
          stripe_dies[stripe] = '0;
          stripe_full[stripe] = 1'b0;
          stripe_early[stripe] = 1'b0;
          stripe_attempts[stripe] = 0;
          stripe_reissue[stripe] = 1'b0;
          stripe_programmed[stripe] = 1'b0;
          stripe_failed_die[stripe].delete();
          stripe_failed_offset[stripe].delete();
          stripe_failed_lpn[stripe].delete();
          stripe_parity_die[stripe] = -1;
          stripe_last_end[stripe] = -1;
        end
        stripe = stripe_count - 1;
        if (die < NUM_DIES && stripe_dies[stripe][die])
          report($sformatf("die %0d gets a second page of stripe %0d", die, stripe));
        stripe_size[stripe]++;
        if (die < NUM_DIES) stripe_dies[stripe][die] = 1'b1;
        port_attempt[port] = stripe;
        check_stripe_full(stripe);
      end

      KIND_PARITY: begin
        parity_pages++;
        stripe = -1;
        for (int candidate = 0; candidate < stripe_count; candidate++) begin
          if (stripe_programmed[candidate] || stripe_size[candidate] == 0) continue;
          if (stripe_attempts[candidate] > 0 && !stripe_reissue[candidate]) continue;
          if (stripe_parity_beat(candidate, 0) == data) begin
            stripe = candidate;
            break;
          end
        end
        port_reference[port] = stripe;
        if (stripe < 0) begin
          report($sformatf("parity page on port %0d matches no stripe", port));
        end else begin
          if (!stripe_full[stripe]) begin
            stripe_full[stripe] = 1'b1;
            stripe_early[stripe] = 1'b1;
            if (stripe == stripe_count - 1) stripe_open = 1'b0;
          end
          if (stripe_attempts[stripe] == 0 && die < NUM_DIES && stripe_dies[stripe][die])
            check_parity_fallback(stripe, die);
          port_attempt[port] = stripe_attempts[stripe];
          stripe_attempts[stripe]++;
          stripe_reissue[stripe] = 1'b0;
        end
      end

      default: begin
        map_pages++;
        if (first_map_die < 0) begin
          first_map_die = die;
          first_map_cycle = cycle;
        end
        check_map_header(port, data, die);
      end
    endcase
  endtask

  // A parity page may sit on a die of its own stripe only when no healthy die
  // outside the stripe is idle. One that has been idle since the stripe's last
  // data page is excused only if it was picked for the next data page, which
  // shows as its next page being a data page.
  task automatic check_parity_fallback(input int stripe, input int die);
    parity_fallbacks++;
    for (int other = 0; other < NUM_DIES; other++) begin
      if (die_healthy(other) && !stripe_dies[stripe][other] && !die_busy[other] &&
          die_idle_since[other] + LOG_WINDOW_CYCLES / 4 <= stripe_last_end[stripe]) begin
        if (trace)
          $display("trace %0d: parity of stripe %0d on die %0d while die %0d is idle", cycle, stripe, die, other);
        die_watched[other] = 1'b1;
      end
    end
  endtask

  // A parity page still waiting to be issued again when a new map page starts
  // has no budget left, so the engine logs its stripe as parity lost. So is a
  // parity page that never went out because every die has failed; its record
  // names no page, and the bench writes die 0 and offset 0 there.
  task automatic append_lost_stripes();
    bit none_healthy = 1'b1;
    for (int die = 0; die < NUM_DIES; die++) begin
      if (die_busy[die] && die_busy_kind[die] != KIND_MAP) return;
      if (die_healthy(die)) none_healthy = 1'b0;
    end
    log_append_early = 1'b1;
    // With no data or parity page in flight, the last completion is what released a lost stripe,
    // so its records take that completion's cycle and may come in either order with its records
    log_stamp = last_completion_cycle;
    for (int stripe = 0; stripe < stripe_count; stripe++) begin
      if (!stripe_programmed[stripe] && stripe_size[stripe] > 0 &&
          (stripe_reissue[stripe] || (none_healthy && stripe_attempts[stripe] == 0))) begin
        stripe_reissue[stripe] = 1'b0;
        stripe_programmed[stripe] = 1'b1;
        if (stripe_attempts[stripe] == 0) close_stripe(stripe, 0, 0, 1'b1);
        else close_stripe(stripe, stripe_parity_die[stripe], stripe_parity_offset[stripe], 1'b1);
      end
    end
    log_append_early = 1'b0;
    log_stamp = -1;
  endtask

  task automatic check_map_header(input int port, input logic [127:0] header, input int die);
    int map_number;
    int count;
    int first;
    int closed;
    map_number = int'(header[95:80]);
    count = int'(header[79:64]);
    first = int'(header[63:48]);
    closed = int'(header[47:32]);
    port_reference[port] = map_number;
    port_count[port] = count;
    if (header[127:96] != MAP_MAGIC) report($sformatf("map header magic %h", header[127:96]));
    if (header[31:0] != 0) report($sformatf("map header low word %h", header[31:0]));
    if (map_reissue_due) begin
      if (map_number != map_reissue_sequence || count != map_reissue_count || first != map_reissue_first)
        report($sformatf("map reissue header seq %0d count %0d first %0d, expected %0d %0d %0d", map_number, count,
                         first, map_reissue_sequence, map_reissue_count, map_reissue_first));
      if (die == map_failed_die) report($sformatf("map page issued again on die %0d that failed it", die));
      map_reissue_due = 1'b0;
    end else begin
      append_lost_stripes();
      if (map_number != map_next_sequence)
        report($sformatf("map sequence number %0d, expected %0d", map_number, map_next_sequence));
      map_next_sequence = map_number + 1;
      map_attempt[map_number] = 0;
      if (flush_ending()) begin
        final_map_started = 1'b1;
        final_map_count = count;
        if (count != log_entries.size())
          report($sformatf("final map %0d holds %0d entries, the log has %0d", map_number, count,
                           log_entries.size()));
      end
    end
    if (!map_attempt.exists(map_number)) map_attempt[map_number] = 0;
    port_attempt[port] = map_attempt[map_number];
    map_attempt[map_number]++;
    map_count_of[map_number] = count;
    if (trace) $display("trace %0d: map header seq %0d count %0d first %0d closed %0d", cycle, map_number, count,
                        first, closed);
    if (first != int'(log_head % LOG_ENTRIES))
      report($sformatf("map first index %0d, expected %0d", first, log_head % LOG_ENTRIES));
    if (count > log_entries.size())
      report($sformatf("map holds %0d entries, only %0d are live", count, log_entries.size()));
    port_closed[port] = closed;
    final_map_stripes = closed;
  endtask

  // Once the entries are matched, the stripes closed in the header must be the
  // stripe records freed so far plus those in the snapshot.
  task automatic check_map_closed(input int port);
    int stripe_records = stripe_records_freed;
    for (int index = 0; index < port_count[port] && index < log_entries.size(); index++)
      if (log_entries[index].value[63:62] == 2'b11) stripe_records++;
    if (port_closed[port] != stripe_records)
      report($sformatf("map %0d header counts %0d stripes closed, %0d stripe records were appended before it",
                       port_reference[port], port_closed[port], stripe_records));
  endtask

  // The final map page is the one that starts once no page of the stream can
  // follow and every data and parity page has completed.
  function automatic bit flush_ending();
    if (stream_page < stream_pages) return 1'b0;
    for (int die = 0; die < NUM_DIES; die++)
      if (die_busy[die] && die_busy_kind[die] != KIND_MAP) return 1'b0;
    for (int stripe = 0; stripe < stripe_count; stripe++)
      if (!stripe_programmed[stripe]) return 1'b0;
    return 1'b1;
  endfunction

  // Beat checks

  task automatic check_beat(input int port);
    int beat;
    int entry;
    logic [127:0] data;
    logic [127:0] expected;
    longint key;
    int latency;
    beat = port_beat[port];
    data = eg_data[port];

    if (int'(4 * eg_die[port]) + port != port_die[port] || int'(eg_page[port]) != port_address[port] ||
        int'(eg_kind[port]) != port_kind[port])
      report($sformatf("port %0d sideband changed inside a page at beat %0d", port, beat));
    if (eg_last[port] != (beat == BEATS - 1))
      report($sformatf("port %0d last is %0b at beat %0d", port, eg_last[port], beat));

    case (port_kind[port])
      KIND_DATA: begin
        expected = page_beat(lpn_base + 32'(port_reference[port]), beat);
        if (data != expected)
          report($sformatf("data page %0d beat %0d is %h, expected %h", port_reference[port], beat, data, expected));
        key = longint'(port_reference[port]) * BEATS + beat;
        if (accept_cycle.exists(key)) begin
          latency = int'(cycle - accept_cycle[key]);
          if (!backpressure && latency > max_latency) max_latency = latency;
          accept_cycle.delete(key);
        end else begin
          report($sformatf("data page %0d beat %0d was never accepted", port_reference[port], beat));
        end
      end
      KIND_PARITY: begin
        if (port_reference[port] >= 0) begin
          expected = stripe_parity_beat(port_reference[port], beat);
          if (data != expected)
            report($sformatf("parity of stripe %0d beat %0d is %h, expected %h", port_reference[port], beat, data,
                             expected));
        end
      end
      default: begin
        if (beat > 0 && beat <= 512) begin
          for (int half = 0; half < 2; half++) begin
            entry = 2 * (beat - 1) + half;
            if (entry < port_count[port])
              log_match(entry, half ? data[127:64] : data[63:0], $sformatf("map %0d", port_reference[port]));
            else if ((half ? data[127:64] : data[63:0]) != 0)
              report($sformatf("map %0d entry %0d beyond the count is not zero", port_reference[port], entry));
          end
        end else if (beat > 512 && data != 0) begin
          report($sformatf("map %0d beat %0d is not zero", port_reference[port], beat));
        end
      end
    endcase
  endtask

  task automatic end_page(input int port);
    completion_t item;
    int reference;
    int die;
    die = port_die[port];
    reference = port_reference[port];
    port_in_page[port] = 1'b0;
    if (port_kind[port] == KIND_DATA && port_attempt[port] >= 0 && port_attempt[port] < MAX_STRIPES)
      stripe_last_end[port_attempt[port]] = cycle;
    if (port_kind[port] == KIND_MAP) check_map_closed(port);
    if (die >= NUM_DIES) return;
    item.die = die;
    item.generation = generation;
    item.kind = port_kind[port];
    item.offset = (port_address[port] - config_start_page) & 16'hFFFF;
    case (port_kind[port])
      KIND_DATA: begin
        item.reference = reference;
        item.due = cycle + 1 + program_cycles(KIND_DATA, reference, 0);
        item.status = program_fails(KIND_DATA, reference, 0) ? 1 : 0;
      end
      KIND_PARITY: begin
        item.reference = reference;
        item.due = cycle + 1 + program_cycles(KIND_PARITY, reference, port_attempt[port]);
        item.status = (reference >= 0 && program_fails(KIND_PARITY, reference, port_attempt[port])) ? 1 : 0;
      end
      default: begin
        item.reference = reference;
        item.due = cycle + 1 + program_cycles(KIND_MAP, reference, port_attempt[port]);
        item.status = program_fails(KIND_MAP, reference, port_attempt[port]) ? 1 : 0;
      end
    endcase
    // Status 11 and 10 count as program fail too; use them on some pages.
    if (item.status == 1) item.status = 1 + (reference % 3);
    pending[port].push_back(item);
    completions_outstanding++;
  endtask

  // Completion returned to the engine

  task automatic complete(input completion_t item);
    int stripe;
    int die;
    bit failed;
    die = item.die;
    failed = item.status != 0;
    completions_outstanding--;
    if (trace)
      $display("trace %0d: completion die %0d kind %0d reference %0d status %0d", cycle, die, item.kind,
               item.reference, item.status);
    if (item.generation != generation || bench_state == STATE_DISARMED) begin
      dropped_expected++;
      return;
    end
    die_busy[die] = 1'b0;
    die_idle_since[die] = cycle;
    last_completion_cycle = cycle;
    case (item.kind)
      KIND_DATA: begin
        stripe = -1;
        for (int candidate = 0; candidate < stripe_count; candidate++)
          if (item.reference >= stripe_first[candidate] &&
              item.reference < stripe_first[candidate] + stripe_size[candidate])
            stripe = candidate;
        if (stripe < 0) begin
          report($sformatf("completion for data page %0d outside every stripe", item.reference));
          return;
        end
        if (!failed) begin
          log_append(data_record(die, stripe, item.offset, lpn_base + 32'(item.reference), 1'b0));
        end else begin
          die_failed[die] = 1'b1;
          if (stripe_programmed[stripe]) begin
            late_fail_records++;
            log_append(data_record(die, stripe, item.offset, lpn_base + 32'(item.reference), 1'b1));
          end else begin
            stripe_failed_die[stripe].push_back(die);
            stripe_failed_offset[stripe].push_back(item.offset);
            stripe_failed_lpn[stripe].push_back(lpn_base + 32'(item.reference));
          end
          if (stripe_open) check_stripe_full(stripe_count - 1);
        end
      end
      KIND_PARITY: begin
        stripe = item.reference;
        if (stripe < 0) return;
        if (!failed) begin
          stripe_programmed[stripe] = 1'b1;
          close_stripe(stripe, die, item.offset, 1'b0);
        end else begin
          stripe_reissue[stripe] = 1'b1;
          stripe_parity_die[stripe] = die;
          stripe_parity_offset[stripe] = item.offset;
        end
      end
      default: begin
        if (!failed) begin
          log_free(map_count_of[item.reference]);
        end else begin
          map_reissue_due = 1'b1;
          map_reissue_sequence = item.reference;
          map_reissue_count = map_count_of[item.reference];
          map_reissue_first = int'(log_head % LOG_ENTRIES);
          map_failed_die = die;
        end
      end
    endcase
  endtask

  task automatic close_stripe(input int stripe, input int die, input int offset, input bit lost);
    for (int index = 0; index < stripe_failed_die[stripe].size(); index++)
      log_append(data_record(stripe_failed_die[stripe][index], stripe, stripe_failed_offset[stripe][index],
                             stripe_failed_lpn[stripe][index], 1'b1));
    log_append(stripe_record(die, stripe, offset, stripe_size[stripe], lost));
    stripes_closed++;
    if (lost) stripes_lost++;
  endtask

  // Per-cycle work: egress, completions, stream and deltas

  always @(posedge clk) begin : per_cycle
    int active;
    bit found;
    int best;
    int due_count;
    int flash_die;
    completion_t item;

    // Reset gating
    if (!rst_n) begin
      if (wb_tready || delta_ready || cp_ready != 0 || eg_valid != 0)
        report($sformatf("ready or valid high in core reset (wb %b delta %b cp %b eg %b)", wb_tready, delta_ready,
                         cp_ready, eg_valid));
    end

    // Egress beats
    active = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (eg_valid[port] && eg_ready[port]) begin
        if (!port_in_page[port]) start_page(port);
        check_beat(port);
        port_beat[port]++;
        if (port_beat[port] == BEATS) end_page(port);
      end
      if (port_in_page[port]) active++;
    end
    if (bench_state != STATE_FLUSHING && eg_valid != 0 && rst_n)
      report($sformatf("egress valid %b outside a flush", eg_valid));

    // Three-port window for power
    if (active >= 3) begin
      if (peak_start < 0 || cycle - peak_last_seen > 32) begin
        peak_start = cycle;
        peak_start_time = $realtime;
      end
      peak_last_seen = cycle;
      peak_last_time = $realtime;
      if (peak_last_seen - peak_start > peak_best_end - peak_best_start) begin
        peak_best_start = peak_start;
        peak_best_end = peak_last_seen;
        peak_best_start_time = peak_start_time;
        peak_best_end_time = peak_last_time;
      end
    end

    // Completions
    for (int port = 0; port < PORTS; port++) begin
      if (cp_valid[port] && cp_ready[port]) begin
        if (port == pair_port) begin
          flash_die = presented[port].kind < 0 ? 4 * presented[port].die + port : presented[port].die;
          if (pair_last_cycle == cycle - 1 && flash_die == pair_last_die) pairs_same_die++;
          else if (pair_last_cycle == cycle - 1 && presented[port].kind >= 0) pairs_other_die++;
          pair_last_cycle = cycle;
          pair_last_die = flash_die;
        end
        if (port == pair_port && pair_second && presented[port].kind >= 0) begin
          pair_second = 1'b0;
          pairs_left--;
          stray_queue[port].push_front(presented[port].die / 4);
        end
        if (presented[port].kind < 0) dropped_expected++;
        else complete(presented[port]);
        cp_valid[port] <= 1'b0;
        found = 1'b0;
      end else begin
        found = cp_valid[port];
      end
      if (!found) begin
        if (stray_queue[port].size() > 0) begin
          item.die = stray_queue[port].pop_front();
          item.kind = -1;
          item.status = 0;
          presented[port] = item;
          cp_valid[port] <= 1'b1;
          cp_die[port] <= 4'(item.die);
          cp_status[port] <= 2'b00;
        end else begin
          best = -1;
          due_count = 0;
          for (int index = 0; index < pending[port].size(); index++) begin
            if (pending[port][index].due <= cycle) due_count++;
            if (pending[port][index].due <= cycle && (best < 0 || pending[port][index].due < pending[port][best].due))
              best = index;
          end
          if (port == pair_port && pairs_left > 0 && !pair_second && best >= 0) begin
            if (due_count < 2 && pending[port][best].due + 20000 > cycle) best = -1;
            else if (due_count >= 2) pair_second = 1'b1;
          end
          if (best >= 0) begin
            presented[port] = pending[port][best];
            pending[port].delete(best);
            cp_valid[port] <= 1'b1;
            cp_die[port] <= 4'(presented[port].die / 4);
            cp_status[port] <= 2'(presented[port].status);
          end
        end
      end
    end

    // Egress ready
    for (int port = 0; port < PORTS; port++)
      eg_ready[port] <= backpressure ? (($urandom % 100) < ready_percent) : 1'b1;

    // Write-buffer stream
    if (wb_tvalid && wb_tready) begin
      accept_cycle[longint'(stream_page) * BEATS + stream_beat] = cycle;
      beats_accepted++;
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
      stream_beat++;
      if (stream_beat == BEATS) begin
        stream_beat = 0;
        stream_page++;
        page_done_cycle = cycle;
      end
    end
    if (wb_tready && bench_state != STATE_FLUSHING) report("wb_tready high outside a flush");
    if (!stream_active) begin
      wb_tvalid <= 1'b0;
      wb_end <= 1'b0;
    end else if (!(wb_tvalid && !wb_tready)) begin
      if (stream_page >= stream_pages) begin
        wb_tvalid <= 1'b0;
        if (stream_done_cycle < 0) stream_done_cycle = cycle;
        wb_end <= (!stream_end_last || stream_wb_end_behind) && cycle >= stream_done_cycle + end_delay;
      end else if (stream_gap_percent > 0 && ($urandom % 100) < stream_gap_percent) begin
        wb_tvalid <= 1'b0;
      end else if (stream_page == pause_page && stream_beat == 0 && cycle < page_done_cycle + pause_cycles) begin
        wb_tvalid <= 1'b0;
      end else begin
        wb_tvalid <= 1'b1;
        wb_tdata <= page_beat(lpn_base + 32'(stream_page), stream_beat);
        // One page of the back-pressure run carries wb_tlast on a middle beat and not on its last
        if (stream_page == tlast_wrong_page) begin
          wb_tlast <= stream_beat == BEATS / 2;
          if (stream_beat == BEATS / 2) tlast_errors_sent++;
        end else begin
          wb_tlast <= stream_beat == BEATS - 1;
        end
        if (stream_beat == 0) wb_tuser <= {stream_end_last && stream_page == stream_pages - 1, lpn_base + 32'(stream_page)};
        // wb_end may rise once the final page has begun, so that it stands behind the flagged page
        if (stream_wb_end_behind && stream_page == stream_pages - 1) wb_end <= 1'b1;
      end
    end

    // Map deltas
    if (delta_valid && delta_ready) begin
      for (int port = 0; port < PORTS; port++)
        if (port_in_page[port] && port_kind[port] == KIND_MAP && port_beat[port] <= 512) deltas_in_readout++;
      log_append(delta_data);
      deltas_sent++;
      deltas_accepted++;
      delta_remaining--;
    end

    // delta_ready in the cycles after the last delta of a flush
    if (delta_valid && delta_ready && bench_state == STATE_FLUSHING) begin
      flush_delta_cycle = cycle;
      delta_ready_low = 0;
      delta_ready_back = 1'b0;
    end else if (flush_delta_cycle >= 0 && cycle - flush_delta_cycle <= CHECK_WINDOW_CYCLES) begin
      if (!delta_ready) delta_ready_low++;
      if (cycle - flush_delta_cycle == CHECK_WINDOW_CYCLES) delta_ready_back = delta_ready;
    end
    if (delta_ready && (bench_state == STATE_DISARMED && !arm_requested || bench_state == STATE_DONE))
      report("delta_ready high while the engine is neither armed nor flushing");
    if (delta_ready && final_map_started && bench_state == STATE_FLUSHING)
      report("delta_ready high after the final map page started");
    if (delta_remaining <= 0) begin
      delta_valid <= 1'b0;
    end else if (!(delta_valid && !delta_ready)) begin
      if (delta_gap_percent > 0 && ($urandom % 100) < delta_gap_percent) begin
        delta_valid <= 1'b0;
      end else begin
        delta_valid <= 1'b1;
        delta_data <= delta_value(deltas_sent);
      end
    end

    // Flush end
    if (flush_done && !flush_done_seen && rst_n) begin
      flush_done_seen = 1'b1;
      if (bench_state != STATE_FLUSHING) report("flush_done outside a flush");
      bench_state = STATE_DONE;
    end
  end

  // APB master

  logic [11:0] status_registers [8] = '{REG_STATUS, REG_LOG, REG_BUDGET_LEFT, REG_PAGES, REG_STRIPES, REG_DROPPED,
                                         REG_FAILED_LO, REG_FAILED_HI};
  logic [11:0] hole_registers [4] = '{12'h01C, 12'h040, 12'h100, 12'hFFC};
  int apb_waits_allowed = 0;
  bit expect_valids = 1'b0;
  bit apb_thread_done = 1'b0;

  // One process drives the bus and the access tasks post their requests to
  // it, so that the simulator builds the bus sequence once rather than at
  // every call. Signals change half a nanosecond after the pclk edge and are
  // sampled at the falling edge of the access phase, so no read races the
  // design's own edge.
  bit apb_pending = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  bit apb_result_aborted = 1'b0;

  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_pending);
      apb_result_aborted = 1'b0;
      apb_result_data = '0;
      apb_result_error = 1'b0;
      @(posedge pclk);
      #0.5;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge pclk);
      #0.5;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          apb_result_aborted = 1'b1;
          break;
        end
        if (apb_pready) break;
        waits++;
        if (waits > 20) begin
          report($sformatf("APB access to %h never completes", apb_request_address));
          apb_result_aborted = 1'b1;
          break;
        end
      end
      if (!apb_result_aborted) begin
        apb_result_data = apb_prdata;
        apb_result_error = apb_pslverr;
        if (trace)
          $display("trace %0.1f ns: APB %s %h data %h pslverr %0b waits %0d", $realtime,
                   apb_request_write ? "write" : "read", apb_request_address,
                   apb_request_write ? apb_request_data : apb_result_data, apb_result_error, waits);
        if (waits > apb_waits_allowed)
          report($sformatf("APB access to %h took %0d wait states", apb_request_address, waits));
      end
      apb_waits_allowed = 0;
      @(posedge pclk);
      #0.5;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_result_data;
    slverr = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1'b1, address, value, rdata, slverr, aborted);
    if (!aborted && slverr != expect_error)
      report($sformatf("APB write %h: pslverr %0b, expected %0b", address, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    bit slverr;
    bit aborted;
    apb_access(1'b0, address, '0, value, slverr, aborted);
    if (!aborted && slverr != expect_error)
      report($sformatf("APB read %h: pslverr %0b, expected %0b", address, slverr, expect_error));
    if (!aborted && slverr && value != 0) report($sformatf("APB read %h with pslverr returns %h", address, value));
    // A lost parity page sets the end cause if none is set yet, so the bit never shows without one
    if (!aborted && !slverr && address[11:2] == REG_STATUS[11:2] && value[11] && value[10:8] == 3'(END_NONE))
      report($sformatf("STATUS %h shows parity lost with end cause 0", value));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      report($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  // Poll a status field until it matches or the time runs out
  task automatic poll_status(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input real timeout_ns, input string what);
    logic [31:0] value;
    real start = $realtime;
    forever begin
      apb_read(address, value);
      if ((value & mask) == expected) return;
      if ($realtime - start > timeout_ns) begin
        report($sformatf("%s: register %h reads %h after %0.0f ns", what, address, value, timeout_ns));
        return;
      end
    end
  endtask

  // End cause and parity lost

  int done_cause = END_NONE;
  bit done_lost = 1'b0;

  task automatic check_cause(input int expected, input bit lost, input string when);
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    if (int'(value[10:8]) != expected)
      report($sformatf("end cause %0d %s, expected %0d (STATUS %h)", value[10:8], when, expected, value));
    if (value[11] != lost)
      report($sformatf("parity lost %0b %s, expected %0b (STATUS %h)", value[11], when, lost, value));
  endtask

  // A read right after a core reset can still show the last status image, so its cause is either
  // the one held before the reset or already 0. Its parity lost bit must belong to the same image:
  // the held bit while the state still reads as before the reset, and 0 once it reads disarmed.
  task automatic check_cause_after_reset(input int held, input bit held_lost, input string when);
    logic [31:0] value;
    bit lost;
    apb_read(REG_STATUS, value);
    if (value[10:8] != 3'(END_NONE) && int'(value[10:8]) != held)
      report($sformatf("end cause %0d %s, expected 0 or the %0d held before it (STATUS %h)", value[10:8], when, held,
                       value));
    lost = value[1:0] != 2'(STATE_DISARMED) && held_lost;
    if (value[11] != lost)
      report($sformatf("parity lost %0b %s, expected %0b in an image of state %0d (STATUS %h)", value[11], when, lost,
                       value[1:0], value));
  endtask

  // The engine cannot stop before the last data page it takes has begun, so a read that ends
  // before then must show the flush with end cause 0. The first 1,000 cycles are left to the
  // status image, so that the read shows the flush and not the armed state.
  task automatic check_cause_streaming(input int id);
    logic [31:0] value;
    longint start = cycle;
    int last_page = int'(case_expect_data_pages(id)) - 1;
    if (last_page < 1) return;
    while (cycle < start + 1000 && stream_page < last_page && !flush_done_seen) @(posedge clk);
    apb_read(REG_STATUS, value);
    if (stream_page >= last_page || flush_done_seen) return;
    if (value[1:0] != 2'(STATE_FLUSHING) || value[10:8] != 3'(END_NONE) || value[11])
      report($sformatf("STATUS %h while the flush takes data, expected state 2, end cause 0 and parity lost 0", value));
  endtask

  // Sequences

  task automatic clear_flush_view();
    for (int die = 0; die < NUM_DIES; die++) begin
      die_busy[die] = 1'b0;
      die_busy_kind[die] = 0;
      die_failed[die] = 1'b0;
      die_pointer[die] = config_start_page;
      die_idle_since[die] = 0;
      die_watched[die] = 1'b0;
    end
    pages_issued = 0;
    tlast_errors_sent = 0;
    data_pages = 0;
    parity_pages = 0;
    map_pages = 0;
    stripes_closed = 0;
    stripes_lost = 0;
    dropped_expected = 0;
    flush_done_seen = 1'b0;
    stripe_count = 0;
    stripe_open = 1'b0;
    map_next_sequence = 0;
    map_reissue_due = 1'b0;
    map_attempt.delete();
    map_count_of.delete();
    final_map_stripes = -1;
    final_map_count = 0;
    next_data_page = 0;
    parity_fallbacks = 0;
    late_fail_records = 0;
    final_map_started = 1'b0;
    stripe_records_freed = 0;
    first_map_die = -1;
    first_map_cycle = -1;
    first_data_die = -1;
    first_data_cycle = -1;
    flush_delta_cycle = -1;
    delta_ready_low = 0;
    delta_ready_back = 1'b0;
  endtask

  task automatic use_case(input int id);
    case_id = id;
    lpn_base = 32'(plp_tb_pkg::case_lpn_base(id));
  endtask

  task automatic configure(input int budget, input int start_page, input logic [63:0] mask);
    apb_write(REG_BUDGET, 32'(budget));
    apb_write(REG_START_PAGE, 32'(start_page));
    apb_write(REG_DIE_MASK_LO, mask[31:0]);
    apb_write(REG_DIE_MASK_HI, {16'd0, mask[47:32]});
    config_budget = budget;
    config_start_page = start_page;
    config_mask = mask & ((64'd1 << NUM_DIES) - 1);
  endtask

  task automatic arm_engine();
    arm_requested = 1'b1;
    apb_write(REG_CTRL, 32'd1);
    wait_status(REG_STATUS, 32'h3, STATE_ARMED, 3000.0, "arming");
    check_cause(END_NONE, 1'b0, "after arming");
    bench_state = STATE_ARMED;
    clear_flush_view();
  endtask

  task automatic send_deltas(input int count, input real timeout_ns = 50000.0);
    real start = $realtime;
    delta_remaining = count;
    while (delta_remaining > 0) begin
      @(posedge clk);
      if ($realtime - start > timeout_ns) begin
        report($sformatf("%0d deltas still waiting for delta_ready", delta_remaining));
        delta_remaining = 0;
      end
    end
    @(posedge clk);
  endtask

  // Offer count deltas and stop once delta_ready has stayed low for a while
  task automatic offer_deltas(input int count, output int accepted);
    longint accepted_before = deltas_accepted;
    int low = 0;
    delta_remaining = count;
    while (delta_remaining > 0 && low < 200) begin
      @(posedge clk);
      low = delta_ready ? 0 : low + 1;
    end
    delta_remaining = 0;
    @(posedge clk);
    @(posedge clk);
    accepted = int'(deltas_accepted - accepted_before);
  endtask

  task automatic retire(input int count);
    int freed;
    logic [31:0] value;
    apb_write(REG_RETIRE, 32'(count));
    freed = count < log_entries.size() ? count : log_entries.size();
    log_free(freed);
    wait_status(REG_LOG, 32'h7FF, 32'(log_entries.size()), 4000.0, "retire");
  endtask

  task automatic start_stream(input int pages, input bit end_last, input bit wb_end_behind = 1'b0);
    stream_pages = pages;
    stream_page = 0;
    stream_beat = 0;
    stream_end_last = end_last;
    stream_wb_end_behind = wb_end_behind;
    stream_done_cycle = -1;
    accept_cycle.delete();
    stream_active = 1'b1;
  endtask

  task automatic start_flush();
    int delay = int'(case_stream_delay(case_id));
    start_stream(int'(case_pages(case_id)), case_end_last(case_id) != 0, case_wb_end_behind(case_id) != 0);
    end_delay = int'(case_end_delay(case_id));
    pause_page = int'(case_pause_page(case_id));
    pause_cycles = int'(case_pause_cycles(case_id));
    bench_state = STATE_FLUSHING;
    power_fail = 1'b1;
    if (delay > 0) begin
      stream_active = 1'b0;
      fork
        begin
          repeat (delay) @(posedge clk);
          stream_active = 1'b1;
        end
      join_none
    end
  endtask

  // FTL deltas during the flush: at its start, after a delay, once a given
  // data page has started, or held valid until the flush ends
  task automatic flush_deltas(input int id);
    int count = int'(case_flush_deltas(id));
    int after_page = int'(case_deltas_after_page(id));
    int delay = int'(case_delta_delay(id));
    if (case_delta_hold(id) != 0) begin
      delta_remaining = 1 << 30;
    end else if (count == 0) begin
      return;
    end else if (after_page >= 0) begin
      fork
        begin
          while (next_data_page <= after_page && bench_state == STATE_FLUSHING) @(posedge clk);
          delta_remaining = count;
        end
      join_none
    end else if (delay > 0) begin
      fork
        begin
          repeat (delay) @(posedge clk);
          delta_remaining = count;
        end
      join_none
    end else begin
      delta_remaining = count;
    end
  endtask

  task automatic wait_flush_done(input real timeout_ns);
    real start = $realtime;
    while (!flush_done_seen) begin
      @(posedge clk);
      if ($realtime - start > timeout_ns) begin
        report($sformatf("flush_done not seen after %0.0f ns", timeout_ns));
        return;
      end
    end
  endtask

  task automatic stop_stream();
    stream_active = 1'b0;
  endtask

  task automatic compare_totals(input int id);
    logic [31:0] value;
    logic [63:0] failed_mask;
    int map_number;
    for (int die = 0; die < NUM_DIES; die++)
      if (die_watched[die]) report($sformatf("die %0d stayed idle while a parity page went to a die of its own stripe", die));
    if (!final_map_started) append_lost_stripes();
    if (data_pages != case_expect_data_pages(id))
      report($sformatf("%0d data pages, model gives %0d", data_pages, case_expect_data_pages(id)));
    if (parity_pages != case_expect_parity_pages(id))
      report($sformatf("%0d parity pages, model gives %0d", parity_pages, case_expect_parity_pages(id)));
    if (map_pages != case_expect_map_pages(id))
      report($sformatf("%0d map pages, model gives %0d", map_pages, case_expect_map_pages(id)));
    if (stripes_closed != case_expect_stripes(id))
      report($sformatf("%0d stripes closed, model gives %0d", stripes_closed, case_expect_stripes(id)));
    if (stripes_lost != case_expect_stripes_lost(id))
      report($sformatf("%0d stripes with parity lost, model gives %0d", stripes_lost, case_expect_stripes_lost(id)));
    if (flush_done_seen != (case_expect_flush_done(id) != 0)) report("flush_done differs from the model");
    if (log_entries.size() != case_expect_live(id))
      report($sformatf("%0d live entries at the end, model gives %0d", log_entries.size(), case_expect_live(id)));
    if (config_budget - pages_issued != case_expect_budget_left(id))
      report($sformatf("%0d pages of budget left, model gives %0d", config_budget - pages_issued,
                       case_expect_budget_left(id)));
    if (case_expect_map_lost(id) == 0 && final_map_stripes != stripes_closed)
      report($sformatf("last map header counts %0d stripes closed, expected %0d", final_map_stripes, stripes_closed));

    // Status registers, after a fresh image
    #1500;
    failed_mask = '0;
    for (int die = 0; die < NUM_DIES; die++) failed_mask[die] = die_failed[die];
    apb_expect(REG_STATUS, {27'd0, case_expect_map_lost(id) != 0, tlast_errors_sent != 0, 1'b0, 2'd3}, 32'h1B);
    done_cause = int'(case_expect_end_cause(id));
    done_lost = case_expect_parity_lost(id) != 0;
    check_cause(done_cause, done_lost, "at done");
    apb_expect(REG_PAGES, {8'(map_pages), 8'(parity_pages), 16'(data_pages)});
    apb_read(REG_STRIPES, value);
    map_number = int'(value[31:16]);
    if (value[15:0] != 16'(stripes_closed)) report($sformatf("STRIPES counts %0d closed", value[15:0]));
    if (map_number != case_expect_map_sequence(id))
      report($sformatf("STRIPES shows next sequence number %0d, model gives %0d", map_number,
                       case_expect_map_sequence(id)));
    apb_expect(REG_BUDGET_LEFT, {16'd0, 16'(case_expect_budget_left(id))});
    apb_expect(REG_DROPPED, 32'(dropped_expected), 32'hFFFF);
    apb_expect(REG_FAILED_LO, failed_mask[31:0]);
    apb_expect(REG_FAILED_HI, failed_mask[63:32]);
    apb_expect(REG_LOG, 32'(case_expect_live(id)), 32'h07FF07FF);
  endtask

  // Core reset between clock edges, with the ready and valid check at once
  task automatic core_reset_pulse(input real width_ns, input real offset_ns = -1.0);
    if (offset_ns < 0) begin
      @(posedge clk);
      #(period_ns * 0.37);
    end else begin
      @(posedge pclk);
      #(offset_ns);
    end
    if (expect_valids && !(wb_tvalid && delta_valid && cp_valid == 4'hF))
      report($sformatf("valids low at the core reset (wb %b delta %b cp %b)", wb_tvalid, delta_valid, cp_valid));
    expect_valids = 1'b0;
    rst_n = 1'b0;
    #0.01;
    if (wb_tready || delta_ready || cp_ready != 0 || eg_valid != 0)
      report($sformatf("ready or valid still high as rst_n falls (wb %b delta %b cp %b eg %b)", wb_tready,
                       delta_ready, cp_ready, eg_valid));
    generation++;
    bench_state = STATE_DISARMED;
    arm_requested = 1'b0;
    dropped_expected = 0;
    for (int port = 0; port < PORTS; port++) port_in_page[port] = 1'b0;
    log_entries.delete();
    log_head = 0;
    #(width_ns - 0.01);
    rst_n = 1'b1;
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    clear_flush_view();
    generation++;
    bench_state = STATE_DISARMED;
    arm_requested = 1'b0;
    log_entries.delete();
    log_head = 0;
    #40;
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
  endtask

  // Return the flash dies to idle: wait for every page still programming
  task automatic wait_channels_idle(input real timeout_ns);
    real start = $realtime;
    while (completions_outstanding > 0 || cp_valid != 0) begin
      @(posedge clk);
      if ($realtime - start > timeout_ns) begin
        report($sformatf("%0d completions still outstanding", completions_outstanding));
        return;
      end
    end
  endtask

  task automatic flush_case(input int id, input real timeout_ns);
    use_case(id);
    configure(int'(case_budget(id)), int'(case_start_page(id)), 64'(case_die_mask(id)));
    arm_engine();
    send_deltas(int'(case_preload(id)));
    if (case_retire(id) != 0) retire(int'(case_retire(id)));
    start_flush();
    flush_deltas(id);
    check_cause_streaming(id);
    wait_flush_done(timeout_ns);
    delta_remaining = 0;
    check_totals(id);
    power_fail = 1'b0;
    stop_stream();
  endtask

  task automatic fresh_core();
    int held;
    bit held_lost;
    wait_channels_idle(200000.0);
    held = bench_state == STATE_DONE ? done_cause : END_NONE;
    held_lost = bench_state == STATE_DONE && done_lost;
    if (bench_state == STATE_DONE) check_cause(held, held_lost, "held in the done state");
    core_reset_pulse(20.0);
    check_cause_after_reset(held, held_lost, "in the first cycle after the core reset");
    repeat (20) @(posedge clk);
  endtask

  // Workers. The sequences below call these often, so each runs in a process
  // of its own and the calls post a request and wait for it to finish.
  bit totals_pending = 1'b0;
  int totals_case = 0;
  bit flush_pending = 1'b0;
  int flush_case_id = 0;
  real flush_timeout_ns = 0.0;
  bit ordering_pending = 1'b0;
  int ordering_case_id = 0;
  bit status_pending = 1'b0;
  logic [11:0] status_address = '0;
  logic [31:0] status_mask = '0;
  logic [31:0] status_expected = '0;
  real status_timeout_ns = 0.0;
  string status_what = "";

  initial forever begin
    wait (totals_pending);
    compare_totals(totals_case);
    totals_pending = 1'b0;
  end

  initial forever begin
    wait (flush_pending);
    flush_case(flush_case_id, flush_timeout_ns);
    flush_pending = 1'b0;
  end

  initial forever begin
    wait (ordering_pending);
    ordering_case(ordering_case_id);
    ordering_pending = 1'b0;
  end

  initial forever begin
    wait (status_pending);
    poll_status(status_address, status_mask, status_expected, status_timeout_ns, status_what);
    status_pending = 1'b0;
  end

  task automatic check_totals(input int id);
    totals_case = id;
    totals_pending = 1'b1;
    wait (!totals_pending);
  endtask

  task automatic run_flush_case(input int id, input real timeout_ns);
    flush_case_id = id;
    flush_timeout_ns = timeout_ns;
    flush_pending = 1'b1;
    wait (!flush_pending);
  endtask

  task automatic run_ordering_case(input int id);
    ordering_case_id = id;
    ordering_pending = 1'b1;
    wait (!ordering_pending);
  endtask

  task automatic wait_status(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input real timeout_ns, input string what);
    status_address = address;
    status_mask = mask;
    status_expected = expected;
    status_timeout_ns = timeout_ns;
    status_what = what;
    status_pending = 1'b1;
    wait (!status_pending);
  endtask

  // Runs

  task automatic run_workload();
    longint span;
    longint rate;
    reset_both();
    use_case(CASE_WORKLOAD);
    configure(int'(case_budget(CASE_WORKLOAD)), int'(case_start_page(CASE_WORKLOAD)),
              64'(case_die_mask(CASE_WORKLOAD)));
    arm_engine();
    send_deltas(int'(case_preload(CASE_WORKLOAD)));
    first_accept = -1;
    beats_accepted = 0;
    max_latency = 0;
    start_flush();
    check_cause_streaming(CASE_WORKLOAD);
    wait_flush_done(150000.0);
    span = last_accept - first_accept + 1;
    rate = span > 0 ? beats_accepted * 1000 / span : 0;
    $display("FIGURE sustained_beats_per_kcycle %0d", rate);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE peak_start_ns %0d", longint'(peak_best_start_time));
    $display("FIGURE peak_end_ns %0d", longint'(peak_best_end_time));
    if (rate != 1000) report($sformatf("sustained rate %0d beats per 1000 cycles", rate));
    if (max_latency > 6) report($sformatf("west-to-east latency %0d cycles", max_latency));
    if (peak_best_end_time - peak_best_start_time < 2000.0)
      report($sformatf("three ports carry beats for only %0.0f ns", peak_best_end_time - peak_best_start_time));
    check_totals(CASE_WORKLOAD);
  endtask

  task automatic run_backpressure();
    reset_both();
    backpressure = 1'b1;
    ready_percent = 55;
    stream_gap_percent = 10;
    delta_gap_percent = 70;
    pairs_left = 2;
    tlast_wrong_page = 5;
    use_case(CASE_BACKPRESSURE);
    configure(int'(case_budget(CASE_BACKPRESSURE)), int'(case_start_page(CASE_BACKPRESSURE)),
              64'(case_die_mask(CASE_BACKPRESSURE)));
    arm_engine();
    send_deltas(int'(case_preload(CASE_BACKPRESSURE)));
    start_flush();
    flush_deltas(CASE_BACKPRESSURE);
    // Completions for dies beyond NUM_DIES and for an absent die are dropped
    repeat (3000) @(posedge clk);
    stray_queue[0].push_back(NUM_DIES / 4);
    stray_queue[1].push_back(NUM_DIES / 4);
    stray_queue[2].push_back(15);
    stray_queue[0].push_back(0);
    check_cause_streaming(CASE_BACKPRESSURE);
    wait_flush_done(250000.0);
    check_totals(CASE_BACKPRESSURE);
    if (pairs_other_die == 0 || pairs_same_die == 0)
      report($sformatf("port %0d completions in consecutive cycles: %0d for two dies, %0d for one die", pair_port,
                       pairs_other_die, pairs_same_die));
  endtask

  task automatic run_failures();
    reset_both();
    run_flush_case(CASE_FAILURES, 250000.0);
    if (parity_fallbacks == 0) report("no parity page fell back to a die of its own stripe");
    run_ordering_case(CASE_FINAL_MAP_AFTER_RECORDS);
    run_ordering_case(CASE_DATA_FAIL_AFTER_PARITY);
    run_ordering_case(CASE_STRIPE_SHRINKS_ON_FAIL);
    run_ordering_case(CASE_ALL_DIES_FAIL);
    run_ordering_case(CASE_DIES_THEN_PARITY_LOST);
    run_ordering_case(CASE_MAP_WAITS_ALL_FAIL);
  endtask

  task automatic run_busy();
    reset_both();
    run_flush_case(CASE_BUSY_PARITY, 120000.0);
    fresh_core();
    run_flush_case(CASE_BUSY_LOG, 150000.0);
    run_ordering_case(CASE_WITHDRAW_ON_FAIL);
    run_ordering_case(CASE_WITHDRAW_AT_END);
    run_ordering_case(CASE_MAP_BECOMES_FINAL);
    run_ordering_case(CASE_STRIPE_LOOKUP_DIE12);
    run_ordering_case(CASE_STRIPE_LOOKUP_DIE24);
    run_ordering_case(CASE_STRIPE_LOOKUP_ALL_DIES);
    run_ordering_case(CASE_OPEN_REACHES_MARK);
    run_ordering_case(CASE_PICK_AFTER_FAIL);
  endtask

  task automatic run_budget();
    int cases [14] = '{CASE_BUDGET_EXACT, CASE_BUDGET_UNDER, CASE_BUDGET_MAP_FAIL, CASE_BUDGET_PARITY_FAIL,
                       CASE_BUDGET_MAP_REISSUE, CASE_BUDGET_MAP_LOST, CASE_BUDGET_PARITY_LOST, CASE_BUDGET_ZERO,
                       CASE_BUDGET_ZERO_WB_END, CASE_END_LAST_WITH_WB_END, CASE_DIES_AND_BUDGET, CASE_BUDGET_AND_LOG,
                       CASE_PARITY_LOST_STOPS, CASE_LAST_PAGE_FILLS_STRIPE};
    reset_both();
    foreach (cases[index]) begin
      if (index > 0) fresh_core();
      run_flush_case(cases[index], 60000.0);
    end
    run_ordering_case(CASE_HIGH_WATER_FROM_DELTAS);
    run_ordering_case(CASE_DELTA_AT_CHECK_BUDGET);
    run_ordering_case(CASE_DELTA_AT_CHECK_LOG);
  endtask

  // Cases of the ordering model, each after a core reset, with a check that
  // the case reached the situation that it was written for
  task automatic ordering_case(input int id);
    int failed_count;
    fresh_core();
    run_flush_case(id, 120000.0);
    case (id)
      CASE_MAP_TAKES_PICKED_DIE: begin
        if (first_map_cycle < 0 || first_data_cycle < 0 || first_map_cycle > first_data_cycle)
          report($sformatf("high-water map page started at cycle %0d, not ahead of data page 0 at %0d",
                           first_map_cycle, first_data_cycle));
        if (first_map_die == first_data_die)
          report($sformatf("map page and data page 0 both went to die %0d", first_map_die));
      end
      CASE_FINAL_MAP_AFTER_RECORDS, CASE_DELTA_AFTER_FINAL_MAP: begin
        if (!final_map_started) report("no final map page seen");
      end
      CASE_DATA_FAIL_AFTER_PARITY: begin
        if (late_fail_records != 1)
          report($sformatf("%0d data pages failed after their parity was programmed, expected 1", late_fail_records));
      end
      CASE_DELTA_DURING_MAP: begin
        if (deltas_in_readout < 40)
          report($sformatf("only %0d deltas taken while a map page read out its entries", deltas_in_readout));
      end
      CASE_MAP_BECOMES_FINAL: begin
        if (map_pages != 1 || !final_map_started || final_map_count < HIGH_WATER)
          report($sformatf("%0d map pages, the final one with %0d entries; expected one with the log above the mark",
                           map_pages, final_map_count));
      end
      CASE_WITHDRAW_ON_FAIL: begin
        if (stripe_count < 2 || stripe_size[1] != 2)
          report($sformatf("stripe 1 closed with %0d data pages, expected 2", stripe_size[1]));
      end
      CASE_WITHDRAW_AT_END: begin
        if (first_map_die != 28 || die_pointer[28] - config_start_page < 9)
          report($sformatf("final map page on die %0d, expected die 28 after eight pages of its own", first_map_die));
      end
      CASE_STRIPE_LOOKUP_DIE12, CASE_STRIPE_LOOKUP_DIE24: begin
        if (first_data_die != (id == CASE_STRIPE_LOOKUP_DIE12 ? 12 : 24))
          report($sformatf("failing data page 0 went to die %0d", first_data_die));
      end
      CASE_STRIPE_LOOKUP_ALL_DIES: begin
        failed_count = 0;
        for (int die = 0; die < NUM_DIES; die++) failed_count += die_failed[die];
        if (failed_count != case_expect_failed_dies(id) || late_fail_records != 0)
          report($sformatf("%0d dies failed, %0d of them after their parity; expected %0d, all held", failed_count,
                           late_fail_records, case_expect_failed_dies(id)));
      end
      CASE_STRIPE_SHRINKS_ON_FAIL: begin
        if (stripe_count < 2 || stripe_size[1] != 1)
          report($sformatf("stripe 1 closed with %0d data pages, expected 1", stripe_size[1]));
      end
      CASE_MAP_WAITS_ALL_FAIL: begin
        if (map_pages != 0 || log_entries.size() < HIGH_WATER)
          report($sformatf("%0d map pages with %0d entries in the log; expected none, with the log at the mark",
                           map_pages, log_entries.size()));
      end
      CASE_OPEN_REACHES_MARK: begin
        if (stripe_count < 1 || stripe_size[0] != 7 || map_pages != 2)
          report($sformatf("%0d stripes, stripe 0 with %0d data pages, %0d map pages; expected 7 data pages and 2 maps",
                           stripe_count, stripe_count > 0 ? stripe_size[0] : 0, map_pages));
      end
      CASE_DELTA_AT_CHECK_BUDGET: begin
        if (flush_delta_cycle < 0 || delta_ready_low != 0)
          report($sformatf("delta taken at cycle %0d, delta_ready low for %0d cycles after it; expected room in the log",
                           flush_delta_cycle, delta_ready_low));
      end
      CASE_DELTA_AT_CHECK_LOG: begin
        if (flush_delta_cycle < 0 || delta_ready_low == 0 || !delta_ready_back)
          report($sformatf("delta taken at cycle %0d, delta_ready low for %0d cycles after it and %0s again",
                           flush_delta_cycle, delta_ready_low, delta_ready_back ? "high" : "not high"));
      end
      CASE_PICK_AFTER_FAIL: begin
        if (stripe_count < 3 || stripe_size[1] != 1)
          report($sformatf("%0d stripes, stripe 1 with %0d data pages; expected page 3 to open stripe 2",
                           stripe_count, stripe_count > 1 ? stripe_size[1] : 0));
      end
      default: ;
    endcase
  endtask

  task automatic run_logfull();
    int accepted;
    int expected;
    logic [31:0] value;
    reset_both();
    use_case(CASE_LOGFULL);
    configure(int'(case_budget(CASE_LOGFULL)), int'(case_start_page(CASE_LOGFULL)),
              64'(case_die_mask(CASE_LOGFULL)));
    arm_engine();
    for (int step = 0; step < case_step_count(CASE_LOGFULL); step++) begin
      expected = int'(case_step_expect(CASE_LOGFULL, step));
      if (case_step_retire(CASE_LOGFULL, step) != 0) begin
        retire(int'(case_step_amount(CASE_LOGFULL, step)));
      end else begin
        offer_deltas(int'(case_step_amount(CASE_LOGFULL, step)), accepted);
        if (accepted != expected)
          report($sformatf("step %0d: %0d deltas accepted, model gives %0d", step, accepted, expected));
        wait_status(REG_LOG, 32'h07FF07FF, 32'(log_entries.size()), 3000.0, "log count");
      end
    end
    if (deltas_accepted < 5000) report($sformatf("only %0d appends", deltas_accepted));
    if (data_pages + parity_pages + map_pages != 0) report("egress traffic in normal operation");

    // Empty buffer: the log goes out as one map page
    start_flush();
    wait_flush_done(20000.0);
    check_totals(CASE_LOGFULL);
    power_fail = 1'b0;
    stop_stream();
    run_ordering_case(CASE_MAP_TAKES_PICKED_DIE);
    run_ordering_case(CASE_DELTA_AFTER_FINAL_MAP);
    deltas_in_readout = 0;
    run_ordering_case(CASE_DELTA_DURING_MAP);
  endtask

  task automatic run_corereset();
    logic [31:0] value;
    int strays;
    int cause;
    reset_both();

    // Flush abandoned by a core reset, with traffic on every port
    use_case(CASE_CORERESET);
    configure(int'(case_budget(CASE_CORERESET)) + 7, 4000, 64'(case_die_mask(CASE_CORERESET)));
    arm_engine();
    send_deltas(int'(case_preload(CASE_CORERESET)));
    start_flush();
    apb_write(REG_START_PAGE, 32'(case_start_page(CASE_CORERESET)));
    apb_write(REG_BUDGET, 32'(case_budget(CASE_CORERESET)));
    while (next_data_page < 4) @(posedge clk);
    apb_expect(REG_STATUS, STATE_FLUSHING, STATUS_PARITY_LOST | STATUS_END_CAUSE | 32'h3);
    delta_remaining = 1000;
    repeat (300) @(posedge clk);

    // Egress held back so that pages stall with valid high, completions queued for dies beyond NUM_DIES
    backpressure = 1'b1;
    ready_percent = 0;
    repeat (40) @(posedge clk);
    #(period_ns * 0.25);
    for (int port = 0; port < PORTS; port++) stray_queue[port].push_back(12);
    expect_valids = 1'b1;
    core_reset_pulse(3.0);
    config_start_page = int'(case_start_page(CASE_CORERESET));
    config_budget = int'(case_budget(CASE_CORERESET));
    ready_percent = 100;

    // First cycle after the reset: every port is offered a transfer
    for (int port = 0; port < PORTS; port++) stray_queue[port].push_back(2);
    apb_expect(REG_BUDGET, 32'(case_budget(CASE_CORERESET)));
    repeat (60) @(posedge clk);
    if (eg_valid != 0) report("egress valid after the core reset");
    backpressure = 1'b0;
    delta_remaining = 0;
    stop_stream();
    wait_channels_idle(100000.0);
    repeat (100) @(posedge clk);
    strays = dropped_expected;
    #1500;
    apb_expect(REG_STATUS, 32'h40 | STATE_DISARMED, STATUS_PARITY_LOST | 32'h43);
    apb_expect(REG_DROPPED, 32'(strays), 32'hFFFF);
    apb_expect(REG_LOG, 32'd0, 32'h07FF07FF);

    // Power fail stays ignored until ARM
    repeat (200) @(posedge clk);
    power_fail = 1'b0;

    // Second flush with the fields written during the first
    stray_queue[2].push_back(3);
    arm_requested = 1'b1;
    apb_write(REG_CTRL, 32'd1);
    wait_status(REG_STATUS, 32'h3, STATE_ARMED, 3000.0, "arming after the core reset");
    bench_state = STATE_ARMED;
    clear_flush_view();
    repeat (50) @(posedge clk);
    stray_queue[3].push_back(5);
    send_deltas(int'(case_preload(CASE_CORERESET)));
    start_flush();
    wait_flush_done(60000.0);
    check_totals(CASE_CORERESET);
    power_fail = 1'b0;
    stop_stream();

    // Short core reset right after a pclk edge, after two configuration writes
    wait_channels_idle(100000.0);
    use_case(CASE_RESET_CONFIG);
    apb_write(REG_BUDGET, 32'(case_budget(CASE_RESET_CONFIG)));
    apb_write(REG_START_PAGE, 32'(case_start_page(CASE_RESET_CONFIG)));
    core_reset_pulse(2.0, 0.3);
    check_cause_after_reset(int'(case_expect_end_cause(CASE_CORERESET)), case_expect_parity_lost(CASE_CORERESET) != 0,
                            "in the first cycle after the core reset");
    config_budget = int'(case_budget(CASE_RESET_CONFIG));
    config_start_page = int'(case_start_page(CASE_RESET_CONFIG));
    repeat (200) @(posedge clk);
    apb_expect(REG_STATUS, STATE_DISARMED, STATUS_PARITY_LOST | STATUS_END_CAUSE | 32'h3);
    arm_engine();
    send_deltas(int'(case_preload(CASE_RESET_CONFIG)));
    start_flush();
    wait_flush_done(60000.0);
    check_totals(CASE_RESET_CONFIG);
    power_fail = 1'b0;
    stop_stream();

    // Core reset from done, then a flush reset once its stream has stopped, while its slow pages still program
    wait_channels_idle(100000.0);
    cause = int'(case_expect_end_cause(CASE_RESET_CONFIG));
    check_cause(cause, case_expect_parity_lost(CASE_RESET_CONFIG) != 0, "held in the done state");
    core_reset_pulse(20.0);
    check_cause_after_reset(cause, case_expect_parity_lost(CASE_RESET_CONFIG) != 0,
                            "in the first cycle after the core reset");
    repeat (20) @(posedge clk);
    use_case(CASE_RESET_AFTER_END);
    configure(int'(case_budget(CASE_RESET_AFTER_END)), int'(case_start_page(CASE_RESET_AFTER_END)),
              64'(case_die_mask(CASE_RESET_AFTER_END)));
    arm_engine();
    send_deltas(int'(case_preload(CASE_RESET_AFTER_END)));
    start_flush();
    check_cause_streaming(CASE_RESET_AFTER_END);
    cause = int'(case_expect_end_cause(CASE_RESET_AFTER_END));
    wait_status(REG_STATUS, STATUS_END_CAUSE | 32'h3, (32'(cause) << 8) | STATE_FLUSHING, 8000.0,
                "end cause once the stream has stopped");
    if (flush_done_seen) report("the flush ended before the core reset");
    core_reset_pulse(3.0);
    check_cause_after_reset(cause, 1'b0, "in the first cycle after a core reset in mid-flush");
    wait_status(REG_STATUS, 32'h3, STATE_DISARMED, 3000.0, "status image after the core reset");
    check_cause(END_NONE, 1'b0, "after the core reset in mid-flush");
    power_fail = 1'b0;
    stop_stream();

    // Core reset in mid-flush once a parity page is lost, while a slow data page still programs
    wait_channels_idle(100000.0);
    use_case(CASE_RESET_AFTER_LOSS);
    configure(int'(case_budget(CASE_RESET_AFTER_LOSS)), int'(case_start_page(CASE_RESET_AFTER_LOSS)),
              64'(case_die_mask(CASE_RESET_AFTER_LOSS)));
    arm_engine();
    send_deltas(int'(case_preload(CASE_RESET_AFTER_LOSS)));
    start_flush();
    check_cause_streaming(CASE_RESET_AFTER_LOSS);
    cause = int'(case_expect_end_cause(CASE_RESET_AFTER_LOSS));
    wait_status(REG_STATUS, STATUS_PARITY_LOST | STATUS_END_CAUSE | 32'h3,
                STATUS_PARITY_LOST | (32'(cause) << 8) | STATE_FLUSHING, 20000.0, "parity lost in mid-flush");
    if (flush_done_seen) report("the flush ended before the core reset");
    core_reset_pulse(3.0);
    check_cause_after_reset(cause, 1'b1, "in the first cycle after a core reset that follows a lost parity page");
    wait_status(REG_STATUS, 32'h3, STATE_DISARMED, 3000.0, "status image after the core reset");
    check_cause(END_NONE, 1'b0, "after the core reset that follows a lost parity page");
    power_fail = 1'b0;
    stop_stream();

    // In test mode the resets come from the pins, so the ports open one edge after rst_n rises
    wait_channels_idle(100000.0);
    test_mode = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    if (cp_ready != 4'hF) report($sformatf("cp_ready %b in test mode", cp_ready));
    rst_n = 1'b0;
    generation++;
    bench_state = STATE_DISARMED;
    log_entries.delete();
    log_head = 0;
    #0.01;
    if (cp_ready != 0) report($sformatf("cp_ready %b in test mode with rst_n low", cp_ready));
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    // One edge after rst_n rises, where the synchronised reset would still hold the ports
    @(posedge clk);
    #(period_ns * 0.3);
    if (cp_ready != 4'hF) report($sformatf("cp_ready %b in test mode one edge after rst_n rises", cp_ready));
    apb_expect(REG_ID, BLOCK_ID);
    test_mode = 1'b0;
    repeat (10) @(posedge clk);
  endtask

  task automatic run_apbreset();
    logic [31:0] value;
    int cause;
    reset_both();
    use_case(CASE_APBRESET);
    configure(30, int'(case_start_page(CASE_APBRESET)), 64'(case_die_mask(CASE_APBRESET)));
    arm_engine();

    // APB reset in the access phase of a read while deltas stream
    delta_remaining = int'(case_preload(CASE_APBRESET));
    apb_thread_done = 1'b0;
    fork
      begin
        apb_read(REG_LOG, value);
        apb_thread_done = 1'b1;
      end
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #1.2;
    if (!(apb_psel && apb_penable)) report("no APB access in progress at the APB reset");
    presetn = 1'b0;
    #0.01;
    if (apb_pready) report("apb_pready high as presetn falls");
    while (!apb_thread_done) @(posedge pclk);
    #30;
    @(posedge pclk);
    #0.8;
    presetn = 1'b1;
    apb_waits_allowed = 3;
    apb_expect(REG_ID, BLOCK_ID);
    apb_expect(REG_BUDGET, 32'd0);
    while (delta_remaining > 0) @(posedge clk);
    if (deltas_accepted != case_preload(CASE_APBRESET))
      report($sformatf("%0d deltas sent, %0d accepted", case_preload(CASE_APBRESET), deltas_accepted));
    wait_status(REG_STATUS, 32'h3, STATE_ARMED, 1000.0, "status after the APB reset");
    apb_expect(REG_LOG, 32'(case_preload(CASE_APBRESET)), 32'h7FF);

    // One field written after the reset; the die mask and start page stay in the core
    apb_write(REG_BUDGET, 32'(case_budget(CASE_APBRESET)));
    config_budget = int'(case_budget(CASE_APBRESET));
    apb_write(REG_CTRL, 32'd1);
    wait_status(REG_BUDGET_LEFT, 32'hFFFF, 32'(config_budget), 3000.0, "budget after ARM");
    clear_flush_view();
    start_flush();

    // APB reset again in mid-flush
    while (next_data_page < 5) @(posedge clk);
    apb_reset_pulse();
    apb_expect(REG_ID, BLOCK_ID);
    apb_expect(REG_DIE_MASK_LO, 32'd0);
    wait_status(REG_STATUS, STATUS_PARITY_LOST | STATUS_END_CAUSE | 32'h3, STATE_FLUSHING, 1000.0,
                "status during the flush after the APB reset");

    // APB reset again once the stream has stopped: the core keeps its end cause
    wait_status(REG_STATUS, STATUS_END_CAUSE | 32'h3, (32'(case_expect_end_cause(CASE_APBRESET)) << 8) | STATE_FLUSHING,
                20000.0, "end cause before the APB reset");
    if (flush_done_seen) report("the flush ended before the second APB reset");
    apb_reset_pulse();
    apb_read(REG_STATUS, value);
    if ((value & ~STATUS_CORE_RESET) != 0)
      report($sformatf("STATUS %h in the first cycle after the APB reset, expected its reset value", value));
    wait_status(REG_STATUS, STATUS_END_CAUSE, 32'(case_expect_end_cause(CASE_APBRESET)) << 8, 1000.0,
                "end cause after the APB reset");
    wait_flush_done(60000.0);
    check_totals(CASE_APBRESET);
    power_fail = 1'b0;
    stop_stream();

    // Parity page lost, then an APB reset alone while a slow data page still programs
    fresh_core();
    use_case(CASE_APB_RESET_AFTER_LOSS);
    configure(int'(case_budget(CASE_APB_RESET_AFTER_LOSS)), int'(case_start_page(CASE_APB_RESET_AFTER_LOSS)),
              64'(case_die_mask(CASE_APB_RESET_AFTER_LOSS)));
    arm_engine();
    send_deltas(int'(case_preload(CASE_APB_RESET_AFTER_LOSS)));
    start_flush();
    check_cause_streaming(CASE_APB_RESET_AFTER_LOSS);
    cause = int'(case_expect_end_cause(CASE_APB_RESET_AFTER_LOSS));
    wait_status(REG_STATUS, STATUS_PARITY_LOST | STATUS_END_CAUSE | 32'h3,
                STATUS_PARITY_LOST | (32'(cause) << 8) | STATE_FLUSHING, 30000.0, "parity lost before the APB reset");
    if (flush_done_seen) report("the flush ended before the APB reset that follows a lost parity page");
    apb_reset_pulse();
    apb_read(REG_STATUS, value);
    if ((value & ~STATUS_CORE_RESET) != 0)
      report($sformatf("STATUS %h in the first cycle after the APB reset, expected its reset value", value));
    wait_status(REG_STATUS, STATUS_PARITY_LOST | 32'h3, STATUS_PARITY_LOST | STATE_FLUSHING, 1000.0,
                "parity lost after the APB reset");
    wait_flush_done(60000.0);
    check_totals(CASE_APB_RESET_AFTER_LOSS);
  endtask

  // APB reset alone, two nanoseconds after a pclk edge, with the first access allowed a wait state
  task automatic apb_reset_pulse();
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    #0.01;
    if (apb_pready) report("apb_pready high as presetn falls");
    #25;
    @(posedge pclk);
    #0.5;
    presetn = 1'b1;
    apb_waits_allowed = 3;
  endtask

  task automatic run_apb();
    logic [31:0] value;
    rst_n = 1'b0;
    presetn = 1'b0;
    #30;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;

    // First access after presetn, core still in reset
    apb_waits_allowed = 3;
    apb_expect(REG_ID, BLOCK_ID);
    apb_expect(REG_STATUS, STATUS_CORE_RESET);

    // Reset values
    apb_expect(REG_BUDGET, 0);
    apb_expect(REG_START_PAGE, 0);
    apb_expect(REG_DIE_MASK_LO, 0);
    apb_expect(REG_DIE_MASK_HI, 0);
    foreach (status_registers[index])
      apb_expect(status_registers[index], status_registers[index] == REG_STATUS ? STATUS_CORE_RESET : 32'd0);

    // Write and read back, fields masked
    apb_write(REG_BUDGET, 32'h1234_ABCD);
    apb_expect(REG_BUDGET, 32'h0000_ABCD);
    apb_expect(REG_STATUS, STATUS_CORE_RESET);
    apb_write(REG_START_PAGE, 32'hFFFF_FFFF);
    apb_expect(REG_START_PAGE, 32'h00FF_FFFF);
    apb_write(REG_DIE_MASK_LO, 32'hFFFF_FFFF);
    apb_expect(REG_DIE_MASK_LO, 32'hFFFF_FFFF);
    apb_write(REG_DIE_MASK_HI, 32'hFFFF_FFFF);
    apb_expect(REG_DIE_MASK_HI, 32'h0000_FFFF);
    apb_write(REG_BUDGET + 12'h003, 32'h0000_0042);
    apb_expect(REG_BUDGET + 12'h001, 32'h0000_0042);
    apb_expect(REG_ID + 12'h002, BLOCK_ID);

    // Slave errors: write-only reads, read-only writes, holes
    apb_read(REG_CTRL, value, 1'b1);
    apb_read(REG_RETIRE, value, 1'b1);
    foreach (status_registers[index]) apb_write(status_registers[index], 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_expect(REG_ID, BLOCK_ID);
    foreach (hole_registers[index]) begin
      apb_read(hole_registers[index], value, 1'b1);
      apb_write(hole_registers[index], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(REG_BUDGET, 32'h0000_0042);

    // Core leaves reset and takes the image
    @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    config_budget = 'h42;
    config_start_page = 'hFFFFFF;
    config_mask = (64'd1 << NUM_DIES) - 1;
    wait_status(REG_STATUS, 32'h27, STATE_DISARMED, 3000.0, "status after the core reset");
    power_fail = 1'b1;
    wait_status(REG_STATUS, 32'h40, 32'h40, 2000.0, "power fail while disarmed");
    repeat (50) @(posedge clk);
    if (wb_tready) report("wb_tready high after power fail while disarmed");
    power_fail = 1'b0;

    // Arm, then arm again with a new budget
    arm_engine();
    apb_expect(REG_BUDGET_LEFT, 32'h42);
    apb_expect(REG_PAGES, 0);
    apb_write(REG_BUDGET, 32'd77);
    apb_write(REG_CTRL, 32'd1);
    wait_status(REG_BUDGET_LEFT, 32'hFFFF_FFFF, 32'd77, 3000.0, "budget after a second ARM");

    // Retire counts written back to back add up
    send_deltas(100);
    wait_status(REG_LOG, 32'h7FF, 32'd100, 2000.0, "log count");
    apb_write(REG_RETIRE, 32'd10);
    apb_write(REG_RETIRE, 32'd20);
    apb_write(REG_RETIRE, 32'd30);
    log_free(60);
    wait_status(REG_LOG, 32'h07FF07FF, 32'd40, 3000.0, "merged retires");
    apb_write(REG_RETIRE, 32'd2047);
    log_free(40);
    wait_status(REG_LOG, 32'h07FF07FF, 32'd0, 3000.0, "retire beyond the live count");

    // Merged retires saturate at 1,024. The first write starts an image, so
    // the next two meet in the APB domain and add up to 2,048.
    send_deltas(50);
    wait_status(REG_LOG, 32'h7FF, 32'd50, 2000.0, "log count");
    apb_write(REG_RETIRE, 32'd1);
    apb_write(REG_RETIRE, 32'd1024);
    apb_write(REG_RETIRE, 32'd2047);
    log_free(50);
    wait_status(REG_LOG, 32'h07FF07FF, 32'd0, 3000.0, "saturated retire");
    send_deltas(10);
    wait_status(REG_LOG, 32'h07FF07FF, 32'd10, 3000.0, "appends after a full retire");
    apb_expect(REG_STATUS, STATE_ARMED, 32'h3F);

    // APB reset alone while an image is in flight, then the first access in
    // the next pclk cycle. The write repeats the start page that the core
    // holds, so the image may reach the core or not.
    apb_write(REG_START_PAGE, 32'h00FF_FFFF);
    @(posedge pclk);
    #1.5;
    presetn = 1'b0;
    #0.01;
    if (apb_pready) report("apb_pready high in APB reset");
    #12;
    @(posedge pclk);
    #0.2;
    presetn = 1'b1;
    apb_waits_allowed = 3;
    apb_expect(REG_ID, BLOCK_ID);
    apb_expect(REG_BUDGET, 32'd0);
    wait_status(REG_STATUS, 32'h3, STATE_ARMED, 1000.0, "status image after the APB reset");
    apb_expect(REG_LOG, 32'd10, 32'h07FF07FF);
    apb_expect(REG_BUDGET_LEFT, 32'd77);

    // ARM alone after the APB reset keeps the budget that the core holds.
    // A dropped completion before it shows that the counters restart.
    stray_queue[1].push_back(3);
    wait_status(REG_DROPPED, 32'hFFFF, 32'd1, 2000.0, "completion for an idle die");
    apb_write(REG_CTRL, 32'd1);
    wait_status(REG_DROPPED, 32'hFFFF, 32'd0, 2000.0, "counters after ARM");
    apb_expect(REG_BUDGET_LEFT, 32'd77);
    apb_expect(REG_LOG, 32'd10, 32'h07FF07FF);
  endtask

  // Main

  initial begin
    int seed;
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");

    // Bench state starts cleared, so that a random start of the netlist runs changes nothing here
    for (int port = 0; port < PORTS; port++) begin
      presented[port].kind = -1;
      port_in_page[port] = 1'b0;
      port_beat[port] = 0;
      port_die[port] = 0;
      port_address[port] = 0;
      port_kind[port] = 0;
      port_reference[port] = 0;
      port_attempt[port] = 0;
      port_count[port] = 0;
    end
    for (int stripe = 0; stripe < MAX_STRIPES; stripe++) begin
      stripe_first[stripe] = 0;
      stripe_size[stripe] = 0;
      stripe_dies[stripe] = '0;
      stripe_full[stripe] = 1'b0;
      stripe_early[stripe] = 1'b0;
      stripe_attempts[stripe] = 0;
      stripe_reissue[stripe] = 1'b0;
      stripe_programmed[stripe] = 1'b0;
      stripe_parity_die[stripe] = -1;
      stripe_parity_offset[stripe] = 0;
    end
    clear_flush_view();

    case (test_name)
      "workload": limit_ns = 200000.0;
      "backpressure": limit_ns = 400000.0;
      "failures": limit_ns = 400000.0;
      "busy": limit_ns = 1500000.0;
      "budget": limit_ns = 250000.0;
      default: limit_ns = 200000.0;
    endcase
    // Both resets fall at 0.1 ns rather than start low, so that their
    // asynchronous assertion acts before the first clock edge.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;

    fork
      begin
        #(limit_ns);
        report($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "failures": run_failures();
      "busy": run_busy();
      "budget": run_budget();
      "logfull": run_logfull();
      "corereset": run_corereset();
      "apbreset": run_apbreset();
      "apb": run_apb();
      default: report($sformatf("no run named %s", test_name));
    endcase
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
