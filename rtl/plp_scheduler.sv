// Die scheduler: engine state, die contexts, stripes, budget, map pages and log records.
// One pick controller serves map, parity and data pages in turn, and each pick runs as a short pipeline
// (candidates, per-port pick, port pick, commit, issue). Only one pick is in flight and nothing else takes
// a die away, so the candidates of the first stage still hold at commit.
// Completions are registered per port and queue their records in arrival order, so cpN_ready never drops.
module plp_scheduler #(
  parameter int NUM_DIES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 power_fail,
  output logic                 flush_done,

  // ingress
  output logic                 stream_enable,
  output logic                 tag_valid,
  output logic [5:0]           tag_die,
  output logic [23:0]          tag_page,
  output logic                 tag_acc,
  output logic                 tag_stripe_first,
  input  logic                 page_start,
  input  logic                 page_end,
  input  logic [31:0]          page_lpn,
  input  logic                 stream_end,
  input  logic                 stream_final,
  input  logic                 tlast_error,
  input  logic                 tag_cancel_ok,
  output logic                 tag_cancel,

  // parity
  input  logic                 fold_busy,
  output logic                 drain_start,
  output logic                 drain_acc,
  input  logic                 drain_busy,
  output logic [5:0]           par_die,
  output logic [23:0]          par_page,

  // completions from the egress registers
  input  logic [3:0]           done_valid,
  input  logic [3:0][3:0]      done_die,
  input  logic [3:0]           done_fail,

  // log
  output logic                 ftl_enable,
  output logic [10:0]          reserved,
  output logic                 app_valid,
  output logic [63:0]          app_data,
  input  logic                 app_ready,
  output logic                 record_busy,
  output logic                 retire_valid,
  output logic [10:0]          retire_count,
  output logic                 map_start,
  output logic [15:0]          map_seq,
  output logic [15:0]          map_stripes,
  output logic                 map_restart,
  output logic                 map_free,
  input  logic                 map_busy,
  output logic                 map_tag_valid,
  output logic [5:0]           map_die,
  output logic [23:0]          map_page,
  input  logic [10:0]          log_live,

  // configuration and status images
  input  logic                 cfg_valid,
  input  logic                 cfg_first,
  input  logic [3:0]           cfg_fields,
  input  logic [15:0]          cfg_budget,
  input  logic [23:0]          cfg_start_page,
  input  logic [47:0]          cfg_die_mask,
  input  logic                 cfg_arm,
  input  logic [10:0]          cfg_retire,
  output logic [255:0]         status_words
);

  localparam int DIES_PER_PORT = NUM_DIES / 4;
  localparam int GROUPS = NUM_DIES / 4;
  localparam int HIGH_WATER = 1024 - 3 * NUM_DIES - 2;
  localparam int INDEX_BITS = $clog2(NUM_DIES);

  localparam logic [1:0] STATE_DISARMED = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_FLUSHING = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PARITY = 2'd1;
  localparam logic [1:0] KIND_MAP = 2'd2;

  localparam logic [1:0] RECORD_NONE = 2'd0;
  localparam logic [1:0] RECORD_HELD = 2'd1;

  localparam logic [2:0] ACC_FREE = 3'd0;
  localparam logic [2:0] ACC_FILLING = 3'd1;
  localparam logic [2:0] ACC_CLOSED = 3'd2;
  localparam logic [2:0] ACC_PARITY = 3'd3;
  localparam logic [2:0] ACC_RECORD = 3'd4;
  localparam logic [2:0] ACC_LOST = 3'd5;

  localparam logic [1:0] MAP_IDLE = 2'd0;
  localparam logic [1:0] MAP_WAIT = 2'd1;
  localparam logic [1:0] MAP_FLIGHT = 2'd2;

  localparam logic [3:0] PICK_IDLE = 4'd0;
  localparam logic [3:0] PICK_OPEN = 4'd1;
  localparam logic [3:0] PICK_CANDIDATES = 4'd2;
  localparam logic [3:0] PICK_PORTS = 4'd3;
  localparam logic [3:0] PICK_CHOOSE = 4'd4;
  localparam logic [3:0] PICK_COMMIT = 4'd5;
  localparam logic [3:0] PICK_ISSUE = 4'd6;
  localparam logic [3:0] PICK_SETTLE = 4'd7;

  localparam logic [1:0] PURPOSE_DATA = 2'd0;
  localparam logic [1:0] PURPOSE_PARITY = 2'd1;
  localparam logic [1:0] PURPOSE_MAP = 2'd2;

  // Engine state
  logic [1:0]          state;
  logic [15:0]         budget_config;
  logic [23:0]         start_page;
  logic [NUM_DIES-1:0] present;
  logic                config_open;
  logic                arm_now;
  logic                data_stop;
  logic                data_ended;
  logic                finish;
  logic                engine_clock;

  assign config_open = (state == STATE_DISARMED) | (state == STATE_ARMED);
  assign arm_now = cfg_valid & config_open & cfg_arm & ~cfg_first;
  assign data_ended = stream_end | data_stop;

  // Flush start hold after an image
  // The first stripe check reads registered sums that lag an image: the budget through budget_left and
  // free_budget, the die mask through group_healthy and healthy_count, and a retirement through the delta
  // log's freeing pipeline and log_used. precheck_ok has caught up with all of them seven cycles after the
  // image, so the flush starts no earlier.
  logic [2:0] image_settle;
  logic       checks_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      image_settle <= '0;
    end else if (cfg_valid & config_open) begin
      image_settle <= 3'd5;
    end else if (image_settle != '0) begin
      image_settle <= image_settle - 3'd1;
    end
  end

  assign checks_settled = ~cfg_valid & (image_settle == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_DISARMED;
    end else if (arm_now) begin
      state <= STATE_ARMED;
    end else if ((state == STATE_ARMED) & power_fail & checks_settled) begin
      state <= STATE_FLUSHING;
    end else if ((state == STATE_FLUSHING) & finish) begin
      state <= STATE_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_enable <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      stream_enable <= (state == STATE_FLUSHING);
      flush_done <= (state == STATE_DONE);
    end
  end

  // Configuration fields
  always_ff @(posedge engine_clock) begin
    if (rst) begin
      budget_config <= '0;
      start_page <= '0;
      present <= '0;
    end else if (cfg_valid & config_open) begin
      if (cfg_fields[0]) begin
        budget_config <= cfg_budget;
      end
      if (cfg_fields[1]) begin
        start_page <= cfg_start_page;
      end
      for (int die = 0; die < NUM_DIES; die++) begin
        if (cfg_fields[(die < 32) ? 2 : 3]) begin
          present[die] <= cfg_die_mask[die];
        end
      end
    end
  end

  // Retire counts are taken while armed, including from the image that arms
  always_ff @(posedge engine_clock) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= cfg_valid & (cfg_retire != '0) & ((state == STATE_ARMED) | arm_now);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_count <= '0;
    end else begin
      retire_count <= cfg_retire;
    end
  end

  // Die contexts
  logic [NUM_DIES-1:0]       die_update;
  logic [NUM_DIES-1:0]       die_failed;
  logic [NUM_DIES-1:0]       die_busy;
  logic [NUM_DIES-1:0][1:0]  die_kind;
  logic [NUM_DIES-1:0][1:0]  die_in_stripe;
  logic [NUM_DIES-1:0][15:0] die_pointer;
  logic [NUM_DIES-1:0][15:0] die_offset;
  logic [NUM_DIES-1:0][7:0]  die_stripe;
  logic [NUM_DIES-1:0][31:0] die_lpn;
  logic [NUM_DIES-1:0][1:0]  die_record;

  logic [NUM_DIES-1:0]       die_commit;
  logic [NUM_DIES-1:0]       die_withdraw;
  logic [NUM_DIES-1:0]       die_start;
  logic [NUM_DIES-1:0]       die_complete;
  logic [NUM_DIES-1:0]       die_complete_fail;
  logic [NUM_DIES-1:0]       die_complete_hold;
  logic [NUM_DIES-1:0]       die_sent;

  logic [1:0]                commit_kind;
  logic                      commit_acc;
  logic [7:0]                commit_stripe;
  logic [1:0]                clear_stripe;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clock;

    // Enabled in reset as well, so the synchronous reset reaches the contexts
    plp_clock_gate u_gate (
      .clk     (clk),
      .en      (rst | (|die_update[4*group+3:4*group])),
      .test_en (test_en),
      .gclk    (group_clock)
    );

    for (genvar member = 0; member < 4; member++) begin : g_member
      localparam int DIE = 4 * group + member;

      plp_die_context u_context (
        .clk           (group_clock),
        .rst           (rst),
        .arm           (arm_now),
        .commit        (die_commit[DIE]),
        .commit_kind   (commit_kind),
        .commit_acc    (commit_acc),
        .commit_stripe (commit_stripe),
        .withdraw      (die_withdraw[DIE]),
        .start         (die_start[DIE]),
        .start_lpn     (page_lpn),
        .complete      (die_complete[DIE]),
        .complete_fail (die_complete_fail[DIE]),
        .complete_hold (die_complete_hold[DIE]),
        .clear_stripe  (clear_stripe),
        .sent          (die_sent[DIE]),
        .update        (die_update[DIE]),
        .failed        (die_failed[DIE]),
        .busy          (die_busy[DIE]),
        .kind          (die_kind[DIE]),
        .in_stripe     (die_in_stripe[DIE]),
        .pointer       (die_pointer[DIE]),
        .offset        (die_offset[DIE]),
        .stripe        (die_stripe[DIE]),
        .lpn           (die_lpn[DIE]),
        .record_state  (die_record[DIE])
      );
    end
  end

  // Die vectors
  logic [NUM_DIES-1:0] healthy;
  logic [NUM_DIES-1:0] idle;
  logic [NUM_DIES-1:0] record_held;
  logic [NUM_DIES-1:0] record_pending;
  logic [1:0][NUM_DIES-1:0] in_stripe;
  logic [1:0][NUM_DIES-1:0] held_by_acc;

  assign healthy = present & ~die_failed;

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_vector
    assign idle[die] = ~die_busy[die] & (die_record[die] == RECORD_NONE);
    assign record_held[die] = (die_record[die] == RECORD_HELD);
    assign record_pending[die] = (die_record[die] != RECORD_NONE);
    assign in_stripe[0][die] = die_in_stripe[die][0];
    assign in_stripe[1][die] = die_in_stripe[die][1];
    assign held_by_acc[0][die] = record_held[die] & ~die_stripe[die][0];
    assign held_by_acc[1][die] = record_held[die] & die_stripe[die][0];
  end

  // Healthy count, two registered stages
  logic [GROUPS-1:0][2:0] group_healthy;
  logic [5:0]             healthy_count;
  logic [5:0]             healthy_sum;

  always_comb begin
    healthy_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      healthy_sum = healthy_sum + 6'(group_healthy[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_healthy <= '0;
      healthy_count <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_healthy[group] <= 3'(healthy[4*group]) + 3'(healthy[4*group+1])
                              + 3'(healthy[4*group+2]) + 3'(healthy[4*group+3]);
      end
      healthy_count <= healthy_sum;
    end
  end

  // Stream tracking
  logic       page_active;
  logic [1:0] active_port;
  logic       active_acc;
  logic [2:0] fold_wait;
  logic       fold_settled;

  // A fold write lands two cycles after its read, so a drain waits four cycles after the last beat
  always_ff @(posedge engine_clock) begin
    if (rst) begin
      page_active <= 1'b0;
      active_port <= '0;
      active_acc <= 1'b0;
      fold_wait <= '0;
    end else begin
      if (page_start) begin
        page_active <= 1'b1;
        active_port <= tag_die[1:0];
        active_acc <= tag_acc;
      end else if (page_end) begin
        page_active <= 1'b0;
      end
      if (page_end) begin
        fold_wait <= 3'd4;
      end else if (fold_wait != '0) begin
        fold_wait <= fold_wait - 3'd1;
      end
    end
  end

  assign fold_settled = (fold_wait == '0) & (~fold_busy | page_active);

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_start
    assign die_start[die] = page_start & (tag_die == 6'(die));
  end

  // Completions, stage 1: look up the die behind each port
  logic [3:0]      complete_valid;
  logic [3:0]      complete_hit;
  logic [3:0][5:0] complete_die;
  logic [3:0]      complete_fail;
  logic [3:0][1:0] complete_kind;
  logic [3:0][7:0] complete_stripe;

  for (genvar port = 0; port < 4; port++) begin : g_completion
    logic       lookup_busy;
    logic [1:0] lookup_kind;
    logic [7:0] lookup_stripe;
    logic [5:0] lookup_die;
    logic       repeated;

    always_comb begin
      lookup_busy = 1'b0;
      lookup_kind = '0;
      lookup_stripe = '0;
      for (int member = 0; member < DIES_PER_PORT; member++) begin
        if (done_die[port] == 4'(member)) begin
          lookup_busy = die_busy[4*member+port];
          lookup_kind = die_kind[4*member+port];
          lookup_stripe = die_stripe[4*member+port];
        end
      end
    end

    assign lookup_die = {done_die[port], 2'(port)};
    assign repeated = complete_hit[port] & (complete_die[port] == lookup_die);

    always_ff @(posedge clk) begin
      if (rst) begin
        complete_valid[port] <= 1'b0;
        complete_hit[port] <= 1'b0;
        complete_die[port] <= '0;
        complete_fail[port] <= 1'b0;
        complete_kind[port] <= '0;
        complete_stripe[port] <= '0;
      end else begin
        complete_valid[port] <= done_valid[port];
        complete_hit[port] <= done_valid[port] & lookup_busy & ~repeated;
        complete_die[port] <= lookup_die;
        complete_fail[port] <= done_fail[port];
        complete_kind[port] <= lookup_kind;
        complete_stripe[port] <= lookup_stripe;
      end
    end
  end

  // Engine clock gate
  // Disarmed or armed, the registers behind it move only on reset, an image, a page pulse or tlast error
  // from the ingress, a fold countdown and a completion. From the flush on it stays open until reset.
  logic engine_enable;

  assign engine_enable = rst | cfg_valid | retire_valid | page_start | page_end | (fold_wait != '0)
                       | (|complete_valid) | tlast_error | state[1];

  plp_clock_gate u_engine_gate (
    .clk     (clk),
    .en      (engine_enable),
    .test_en (test_en),
    .gclk    (engine_clock)
  );

  // Record queue outputs
  logic                record_queue_empty;
  logic                record_die_out;
  logic                stripe_record_out;
  logic                record_acc;
  logic [1:0]          lost_release;

  // Accumulators and the open stripe
  logic [1:0][2:0]  acc_state;
  logic [1:0][7:0]  acc_stripe;
  logic [1:0][5:0]  acc_plan;
  logic [1:0][5:0]  acc_assigned;
  logic [1:0][5:0]  acc_ended;
  logic [1:0][5:0]  acc_parity_die;
  logic [1:0][15:0] acc_parity_offset;
  logic [1:0]       acc_lost;
  logic [1:0]       acc_reissue;
  logic [1:0][5:0]  acc_exclude;
  logic             open_valid;
  logic             open_acc;
  logic [15:0]      stripe_count;
  logic [15:0]      stripes_closed;
  logic [5:0]       plan_healthy;

  // Completions, stage 2: events by kind
  logic [1:0]      parity_done_now;
  logic [1:0]      parity_fail_now;
  logic [1:0][5:0] parity_fail_die;
  logic            map_done_now;
  logic            map_fail_now;
  logic [5:0]      map_fail_die;
  logic [3:0]      complete_hold;
  logic [2:0]      dropped_now;
  logic [3:0]      complete_dropped;

  assign complete_dropped = complete_valid & ~complete_hit;

  always_comb begin
    parity_done_now = '0;
    parity_fail_now = '0;
    parity_fail_die = '0;
    map_done_now = 1'b0;
    map_fail_now = 1'b0;
    map_fail_die = '0;
    dropped_now = '0;
    for (int port = 0; port < 4; port++) begin
      dropped_now = dropped_now + 3'(complete_dropped[port]);
      if (complete_hit[port] & (complete_kind[port] == KIND_PARITY)) begin
        if (complete_fail[port]) begin
          parity_fail_now[complete_stripe[port][0]] = 1'b1;
          parity_fail_die[complete_stripe[port][0]] = complete_die[port];
        end else begin
          parity_done_now[complete_stripe[port][0]] = 1'b1;
        end
      end
      if (complete_hit[port] & (complete_kind[port] == KIND_MAP)) begin
        if (complete_fail[port]) begin
          map_fail_now = 1'b1;
          map_fail_die = complete_die[port];
        end else begin
          map_done_now = 1'b1;
        end
      end
    end
  end

  // A failed data page is held until its stripe's parity is programmed, unless that has already happened.
  // The stripe record never goes out in a cycle that applies a completion, so no held record is left behind.
  for (genvar port = 0; port < 4; port++) begin : g_hold
    logic acc;

    assign acc = complete_stripe[port][0];
    assign complete_hold[port] = (complete_stripe[port] == acc_stripe[acc])
                               & (acc_state[acc] != ACC_FREE) & (acc_state[acc] != ACC_RECORD);
  end

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_complete
    assign die_complete[die] = complete_hit[die % 4] & (complete_die[die % 4] == 6'(die));
    assign die_complete_fail[die] = complete_fail[die % 4];
    assign die_complete_hold[die] = complete_hold[die % 4];
  end

  // Budget and log state
  logic [15:0]        budget_left;
  logic [15:0]        budget_reserved;
  logic [10:0]        log_reserved;
  logic signed [16:0] free_budget;
  logic [11:0]        log_used;
  logic               open_budget_ok;
  logic               open_log_ok;
  logic               free_for_reissue;
  logic               free_for_high_water;
  logic               precheck_ok;
  logic               precheck_no_dies;
  logic               precheck_no_budget;

  assign reserved = log_reserved;

  // Map page state
  logic [1:0]  map_state;
  logic        map_final;
  logic        map_reissue;
  logic [5:0]  map_exclude;
  logic        map_lost;
  logic        map_final_started;
  logic [15:0] map_seq_count;
  logic        final_due;
  logic        map_convert;

  // Pick controller
  logic [3:0]          pick_state;
  logic [1:0]          pick_purpose;
  logic                pick_acc;
  logic                pick_reissue;
  logic                pick_exclude_valid;
  logic [5:0]          pick_exclude;
  logic [2:0]          pick_wait;
  logic [NUM_DIES-1:0] candidates;
  logic [3:0]          port_avoid;
  logic [3:0]          port_found;
  logic [3:0][3:0]     port_member;
  logic                chosen_valid;
  logic [5:0]          chosen_die;
  logic [15:0]         chosen_offset;
  logic [1:0]          last_port;

  // IDLE decisions
  logic       decide_withdraw;
  logic       decide_close;
  logic       decide_cancel;
  logic       decide_map;
  logic       decide_parity;
  logic       decide_parity_lost;
  logic       decide_acc;
  logic       decide_data;
  logic       decide_open;
  logic       decide_stop;
  logic       open_success;
  logic       open_fail;
  logic [1:0] parity_ready;
  logic [1:0] parity_starved;
  logic       next_acc;
  logic       map_wanted;
  logic       data_wanted;
  logic [3:0] source_due;
  logic [3:0] source_missed;
  logic [3:0] source_fresh;
  logic [3:0] source_try;
  logic       at_most_one;
  logic       none_unpaged;
  logic [NUM_DIES-1:0] unpaged_open;

  assign next_acc = stripe_count[0];

  for (genvar acc = 0; acc < 2; acc++) begin : g_parity_ready
    assign parity_ready[acc] = (acc_state[acc] == ACC_CLOSED) & (acc_ended[acc] == acc_assigned[acc])
                             & fold_settled & ~drain_busy & ~drain_start;
    assign parity_starved[acc] = parity_ready[acc] & ((acc_reissue[acc] & ~free_for_reissue) | (healthy_count == '0));
  end

  // Pick sources, from bit 0: map page, parity of accumulator 0 and 1, data page.
  // A source whose last pick found no die is tried again only after every other source that is due, so
  // a die that it cannot take still goes to a source that can. Once all due sources have missed, the
  // usual order applies again.
  assign map_wanted = (map_state == MAP_WAIT) & ~map_convert;
  assign data_wanted = ~data_ended & ~tag_valid & open_valid & ~at_most_one;
  assign source_due = {data_wanted, parity_ready, map_wanted};
  assign source_fresh = source_due & ~source_missed;
  assign source_try = (source_fresh != '0) ? source_fresh : source_due;

  always_comb begin
    decide_withdraw = 1'b0;
    decide_close = 1'b0;
    decide_cancel = 1'b0;
    decide_map = 1'b0;
    decide_parity = 1'b0;
    decide_parity_lost = 1'b0;
    decide_acc = 1'b0;
    decide_data = 1'b0;
    decide_open = 1'b0;
    decide_stop = 1'b0;
    if ((pick_state == PICK_IDLE) & (state == STATE_FLUSHING)) begin
      if (data_ended & tag_valid) begin
        decide_withdraw = tag_cancel_ok;
      end else if (tag_valid & tag_cancel_ok & open_valid & (tag_acc == open_acc) & none_unpaged) begin
        decide_withdraw = 1'b1;
      end else if (data_ended & open_valid) begin
        decide_close = (acc_assigned[open_acc] != '0);
        decide_cancel = (acc_assigned[open_acc] == '0);
      end else if (source_try[0]) begin
        decide_map = 1'b1;
      end else if (|parity_starved) begin
        decide_parity_lost = 1'b1;
        decide_acc = ~parity_starved[0];
      end else if (|source_try[2:1]) begin
        decide_parity = 1'b1;
        decide_acc = ~source_try[1];
      end else if (source_try[3]) begin
        decide_data = 1'b1;
      end else if (~data_ended & ~tag_valid) begin
        if (open_valid) begin
          decide_close = (acc_assigned[open_acc] != '0);
          decide_cancel = (acc_assigned[open_acc] == '0);
        end else if (~precheck_ok) begin
          decide_stop = 1'b1;
        end else if (acc_state[next_acc] == ACC_FREE) begin
          decide_open = 1'b1;
        end
      end
    end
  end

  assign open_success = (pick_state == PICK_OPEN) & (pick_wait == '0) & open_budget_ok & open_log_ok;
  assign open_fail = (pick_state == PICK_OPEN) & (pick_wait == '0) & ~(open_budget_ok & open_log_ok);

  // Stripe fullness: at most one healthy die without a page of the open stripe.
  // If a failure leaves none but the die of a pending data pick, the pick is withdrawn so that die takes the parity.
  always_ff @(posedge clk) begin
    if (rst) begin
      unpaged_open <= '0;
      at_most_one <= 1'b1;
      none_unpaged <= 1'b1;
    end else begin
      unpaged_open <= healthy & ~in_stripe[open_acc];
      at_most_one <= ((unpaged_open & (unpaged_open - NUM_DIES'(1))) == '0);
      none_unpaged <= (unpaged_open == '0);
    end
  end

  // A pick to be withdrawn first closes wb_tready at the page boundary, so no page can start on it meanwhile
  always_ff @(posedge engine_clock) begin
    if (rst) begin
      tag_cancel <= 1'b0;
    end else begin
      tag_cancel <= tag_valid & (data_ended | (open_valid & (tag_acc == open_acc) & none_unpaged));
    end
  end

  // Candidate masks
  logic [1:0][NUM_DIES-1:0] parity_hold;
  logic [NUM_DIES-1:0]      exclude_mask;
  logic [NUM_DIES-1:0]      candidates_next;
  logic [NUM_DIES-1:0]      unpaged_pick;
  logic [NUM_DIES-1:0]      unpaged_wait;
  logic [NUM_DIES-1:0]      other_hold;
  logic [3:0]               avoid_next;
  logic [3:0]               parity_port;
  logic [3:0]               map_port;
  logic [3:0]               data_port;
  logic [3:0]               held_port;

  for (genvar acc = 0; acc < 2; acc++) begin : g_parity_hold
    assign parity_hold[acc] = ((acc_state[acc] == ACC_CLOSED) & ~acc_reissue[acc]) ? (healthy & ~in_stripe[acc]) : '0;
  end

  // A die that both closed stripes keep goes to the older one, or neither parity page could take it
  assign other_hold = parity_hold[~pick_acc] & ~((pick_acc == next_acc) ? parity_hold[pick_acc] : '0);

  assign exclude_mask = (pick_exclude_valid & (healthy_count > 6'd1)) ? (NUM_DIES'(1) << pick_exclude) : '0;
  assign unpaged_pick = healthy & ~in_stripe[pick_acc];

  // A first parity page waits for its remaining die only while that die has no page in flight
  assign unpaged_wait = unpaged_pick & ~die_busy;

  always_comb begin
    candidates_next = '0;
    case (pick_purpose)
      PURPOSE_DATA: begin
        candidates_next = healthy & idle & ~in_stripe[pick_acc] & ~parity_hold[0] & ~parity_hold[1];
      end
      PURPOSE_PARITY: begin
        if (pick_reissue) begin
          candidates_next = healthy & idle & ~exclude_mask & ~other_hold;
        end else if (|unpaged_wait) begin
          candidates_next = unpaged_pick & idle & ~other_hold;
        end else begin
          candidates_next = healthy & idle & ~other_hold;
        end
      end
      default: begin
        candidates_next = healthy & idle & ~exclude_mask;
      end
    endcase
  end

  // Ports that another source is using, to be avoided where possible
  assign parity_port = (drain_busy | drain_start) ? (4'd1 << par_die[1:0]) : '0;
  assign map_port = (map_busy & map_tag_valid) ? (4'd1 << map_die[1:0]) : '0;
  assign data_port = (page_active ? (4'd1 << active_port) : '0) | (tag_valid ? (4'd1 << tag_die[1:0]) : '0);

  // A closed stripe's remaining die takes its parity page within a few cycles, for a whole page
  always_comb begin
    held_port = '0;
    for (int die = 0; die < NUM_DIES; die++) begin
      if (parity_hold[0][die] | parity_hold[1][die]) begin
        held_port[die % 4] = 1'b1;
      end
    end
  end

  always_comb begin
    case (pick_purpose)
      PURPOSE_DATA: avoid_next = parity_port | map_port | held_port;
      PURPOSE_PARITY: avoid_next = data_port | map_port;
      default: avoid_next = data_port | parity_port;
    endcase
  end

  // Per-port pick: lowest candidate die of each port
  logic [3:0]      member_found;
  logic [3:0][3:0] member_index;

  always_comb begin
    member_found = '0;
    member_index = '0;
    for (int port = 0; port < 4; port++) begin
      for (int member = DIES_PER_PORT - 1; member >= 0; member--) begin
        if (candidates[4*member+port]) begin
          member_found[port] = 1'b1;
          member_index[port] = 4'(member);
        end
      end
    end
  end

  // Port pick: round robin from the port after the last one chosen, free ports first
  logic       port_valid;
  logic [1:0] port_choice;

  always_comb begin
    port_valid = 1'b0;
    port_choice = '0;
    for (int step = 3; step >= 0; step--) begin
      if (port_found[2'(last_port + 2'(step + 1))]) begin
        port_valid = 1'b1;
        port_choice = 2'(last_port + 2'(step + 1));
      end
    end
    for (int step = 3; step >= 0; step--) begin
      if (port_found[2'(last_port + 2'(step + 1))] & ~port_avoid[2'(last_port + 2'(step + 1))]) begin
        port_choice = 2'(last_port + 2'(step + 1));
      end
    end
  end

  // Pick controller
  logic       commit_now;
  logic       issue_now;
  logic [3:0] pick_source;

  assign commit_now = (pick_state == PICK_COMMIT) & chosen_valid;
  assign issue_now = (pick_state == PICK_ISSUE);

  always_comb begin
    case (pick_purpose)
      PURPOSE_MAP: pick_source = 4'b0001;
      PURPOSE_PARITY: pick_source = pick_acc ? 4'b0100 : 4'b0010;
      default: pick_source = 4'b1000;
    endcase
  end

  always_ff @(posedge engine_clock) begin
    if (rst | arm_now) begin
      source_missed <= '0;
    end else if ((decide_map | decide_parity | decide_data) & (source_fresh == '0)) begin
      source_missed <= '0;
    end else if (pick_state == PICK_COMMIT) begin
      if (chosen_valid) begin
        source_missed <= source_missed & ~pick_source;
      end else begin
        source_missed <= source_missed | pick_source;
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      pick_state <= PICK_IDLE;
      pick_purpose <= PURPOSE_DATA;
      pick_acc <= 1'b0;
      pick_reissue <= 1'b0;
      pick_exclude_valid <= 1'b0;
      pick_exclude <= '0;
      pick_wait <= '0;
      candidates <= '0;
      port_avoid <= '0;
      port_found <= '0;
      port_member <= '0;
      chosen_valid <= 1'b0;
      chosen_die <= '0;
      chosen_offset <= '0;
      last_port <= 2'd3;
    end else begin
      case (pick_state)
        PICK_IDLE: begin
          if (decide_open) begin
            pick_state <= PICK_OPEN;
            pick_wait <= 3'd4;
          end else if (decide_map) begin
            pick_state <= PICK_CANDIDATES;
            pick_purpose <= PURPOSE_MAP;
            pick_reissue <= map_reissue;
            pick_exclude_valid <= map_reissue;
            pick_exclude <= map_exclude;
          end else if (decide_parity) begin
            pick_state <= PICK_CANDIDATES;
            pick_purpose <= PURPOSE_PARITY;
            pick_acc <= decide_acc;
            pick_reissue <= acc_reissue[decide_acc];
            pick_exclude_valid <= acc_reissue[decide_acc];
            pick_exclude <= acc_exclude[decide_acc];
          end else if (decide_data) begin
            pick_state <= PICK_CANDIDATES;
            pick_purpose <= PURPOSE_DATA;
            pick_acc <= open_acc;
            pick_reissue <= 1'b0;
            pick_exclude_valid <= 1'b0;
          end else if (decide_withdraw | decide_close | decide_cancel | decide_parity_lost | decide_stop) begin
            pick_state <= PICK_SETTLE;
            pick_wait <= 3'd3;
          end
        end
        PICK_OPEN: begin
          if (pick_wait == '0) begin
            pick_state <= PICK_SETTLE;
            pick_wait <= 3'd3;
          end else begin
            pick_wait <= pick_wait - 3'd1;
          end
        end
        PICK_CANDIDATES: begin
          candidates <= candidates_next;
          port_avoid <= avoid_next;
          pick_state <= PICK_PORTS;
        end
        PICK_PORTS: begin
          port_found <= member_found;
          port_member <= member_index;
          pick_state <= PICK_CHOOSE;
        end
        PICK_CHOOSE: begin
          chosen_valid <= port_valid;
          chosen_die <= {port_member[port_choice], port_choice};
          if (port_valid) begin
            last_port <= port_choice;
          end
          pick_state <= PICK_COMMIT;
        end
        PICK_COMMIT: begin
          // Die numbers from NUM_DIES up are never formed, but the index
          // can express them, so the read is guarded and never gives x
          chosen_offset <= chosen_die < 6'(NUM_DIES) ? die_pointer[chosen_die[INDEX_BITS-1:0]] : '0;
          if (chosen_valid) begin
            pick_state <= PICK_ISSUE;
          end else begin
            pick_state <= PICK_SETTLE;
            pick_wait <= 3'd3;
          end
        end
        PICK_ISSUE: begin
          pick_state <= PICK_SETTLE;
          pick_wait <= 3'd3;
        end
        default: begin
          if (pick_wait == '0) begin
            pick_state <= PICK_IDLE;
          end else begin
            pick_wait <= pick_wait - 3'd1;
          end
        end
      endcase
    end
  end

  // Commit and withdraw strobes into the contexts
  always_comb begin
    commit_kind = KIND_DATA;
    commit_acc = pick_acc;
    commit_stripe = acc_stripe[pick_acc];
    case (pick_purpose)
      PURPOSE_PARITY: commit_kind = KIND_PARITY;
      PURPOSE_MAP: commit_kind = KIND_MAP;
      default: commit_kind = KIND_DATA;
    endcase
    if (decide_withdraw) begin
      commit_acc = tag_acc;
    end
  end

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_commit
    assign die_commit[die] = commit_now & (chosen_die == 6'(die));
    assign die_withdraw[die] = decide_withdraw & (tag_die == 6'(die));
  end

  // Parity issue clears the stripe membership, so the dies of that stripe can join later stripes
  assign clear_stripe[0] = (commit_now & (pick_purpose == PURPOSE_PARITY) & ~pick_reissue & ~pick_acc)
                         | (decide_cancel & ~open_acc);
  assign clear_stripe[1] = (commit_now & (pick_purpose == PURPOSE_PARITY) & ~pick_reissue & pick_acc)
                         | (decide_cancel & open_acc);


  // Next data page offered to the ingress
  logic [23:0] chosen_page;

  assign chosen_page = start_page + {8'd0, chosen_offset};

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag_die <= '0;
      tag_page <= '0;
      tag_acc <= 1'b0;
      tag_stripe_first <= 1'b0;
    end else begin
      if (commit_now & (pick_purpose == PURPOSE_DATA)) begin
        tag_die <= chosen_die;
        tag_acc <= pick_acc;
        tag_stripe_first <= (acc_assigned[pick_acc] == '0);
      end
      if (issue_now & (pick_purpose == PURPOSE_DATA)) begin
        tag_page <= chosen_page;
        tag_valid <= 1'b1;
      end else if (page_start | decide_withdraw) begin
        tag_valid <= 1'b0;
      end
    end
  end

  // Parity and map issue
  always_ff @(posedge engine_clock) begin
    if (rst) begin
      drain_start <= 1'b0;
      drain_acc <= 1'b0;
      par_die <= '0;
      par_page <= '0;
      map_die <= '0;
      map_page <= '0;
    end else begin
      drain_start <= issue_now & (pick_purpose == PURPOSE_PARITY);
      if (issue_now & (pick_purpose == PURPOSE_PARITY)) begin
        drain_acc <= pick_acc;
        par_die <= chosen_die;
        par_page <= chosen_page;
      end
      if (issue_now & (pick_purpose == PURPOSE_MAP)) begin
        map_die <= chosen_die;
        map_page <= chosen_page;
      end
    end
  end

  assign map_stripes = stripes_closed;

  // Accumulators
  logic [5:0] return_amount;

  always_comb begin
    return_amount = '0;
    if (decide_close) begin
      return_amount = acc_plan[open_acc] - acc_assigned[open_acc];
    end else if (decide_cancel) begin
      return_amount = acc_plan[open_acc] + 6'd1;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (rst | arm_now) begin
      acc_state <= '0;
      acc_stripe <= '0;
      acc_plan <= '0;
      acc_assigned <= '0;
      acc_ended <= '0;
      acc_parity_die <= '0;
      acc_parity_offset <= '0;
      acc_lost <= '0;
      acc_reissue <= '0;
      acc_exclude <= '0;
      open_valid <= 1'b0;
      open_acc <= 1'b0;
      stripe_count <= '0;
      stripes_closed <= '0;
      plan_healthy <= '0;
      data_stop <= 1'b0;
    end else begin
      if (decide_open) begin
        plan_healthy <= healthy_count;
      end

      if (open_success) begin
        acc_state[next_acc] <= ACC_FILLING;
        acc_stripe[next_acc] <= stripe_count[7:0];
        acc_plan[next_acc] <= plan_healthy - 6'd1;
        acc_assigned[next_acc] <= '0;
        acc_ended[next_acc] <= '0;
        acc_lost[next_acc] <= 1'b0;
        acc_reissue[next_acc] <= 1'b0;
        open_valid <= 1'b1;
        open_acc <= next_acc;
        stripe_count <= stripe_count + 16'd1;
      end

      if (open_fail | decide_stop | decide_parity_lost) begin
        data_stop <= 1'b1;
      end

      if (decide_close) begin
        acc_state[open_acc] <= ACC_CLOSED;
        open_valid <= 1'b0;
      end

      if (decide_cancel) begin
        acc_state[open_acc] <= ACC_FREE;
        open_valid <= 1'b0;
      end

      if (commit_now & (pick_purpose == PURPOSE_DATA)) begin
        acc_assigned[pick_acc] <= acc_assigned[pick_acc] + 6'd1;
      end
      if (decide_withdraw) begin
        acc_assigned[tag_acc] <= acc_assigned[tag_acc] - 6'd1;
      end
      if (page_end) begin
        acc_ended[active_acc] <= acc_ended[active_acc] + 6'd1;
      end

      if (issue_now & (pick_purpose == PURPOSE_PARITY)) begin
        acc_state[pick_acc] <= ACC_PARITY;
        acc_parity_die[pick_acc] <= chosen_die;
        acc_parity_offset[pick_acc] <= chosen_offset;
      end

      // A lost parity page releases its accumulator only once the flush has drained
      if (decide_parity_lost) begin
        acc_state[decide_acc] <= ACC_LOST;
        acc_lost[decide_acc] <= 1'b1;
      end

      for (int acc = 0; acc < 2; acc++) begin
        if (parity_done_now[acc]) begin
          acc_state[acc] <= ACC_RECORD;
        end
        if (parity_fail_now[acc]) begin
          acc_state[acc] <= ACC_CLOSED;
          acc_reissue[acc] <= 1'b1;
          acc_exclude[acc] <= parity_fail_die[acc];
        end
        if (lost_release[acc]) begin
          acc_state[acc] <= ACC_RECORD;
        end
      end

      if (stripe_record_out) begin
        acc_state[record_acc] <= ACC_FREE;
      end

      // A stripe counts as closed once the log takes its record, as a map page's snapshot does
      if (app_valid & app_ready & (app_data[63:62] == 2'b11)) begin
        stripes_closed <= stripes_closed + 16'd1;
      end
    end
  end

  // Budget and log reservation
  logic       data_page_taken;
  logic       parity_issue;
  logic       parity_first_issue;
  logic       map_issue;
  logic       record_taken;
  logic [5:0] tentative_add;
  logic [5:0] tentative_undo;

  assign data_page_taken = page_start;
  assign parity_issue = issue_now & (pick_purpose == PURPOSE_PARITY);
  assign parity_first_issue = parity_issue & ~pick_reissue;
  assign map_issue = issue_now & (pick_purpose == PURPOSE_MAP);
  assign record_taken = app_valid & app_ready;
  assign tentative_add = decide_open ? healthy_count : '0;
  assign tentative_undo = open_fail ? plan_healthy : '0;

  // Stripe reservations are registered before they reach the sums, to keep the pick decision off the adders.
  // Page and record counts stay unregistered, so budget_left and budget_reserved fall together.
  logic [5:0] reserve_add;
  logic [5:0] reserve_return;
  logic       parity_lost_first;
  logic       parity_unreserve;

  always_ff @(posedge engine_clock) begin
    if (rst | arm_now) begin
      reserve_add <= '0;
      reserve_return <= '0;
      parity_lost_first <= 1'b0;
    end else begin
      reserve_add <= tentative_add;
      reserve_return <= tentative_undo + return_amount;
      parity_lost_first <= decide_parity_lost & ~acc_reissue[decide_acc];
    end
  end

  // A parity page lost before its first issue returns its page of budget but keeps its log entry for the
  // stripe record. A loss is followed by a settle, so the two terms never meet.
  assign parity_unreserve = parity_first_issue | parity_lost_first;

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      budget_left <= '0;
      budget_reserved <= '0;
      log_reserved <= '0;
    end else if (arm_now) begin
      budget_left <= cfg_fields[0] ? cfg_budget : budget_config;
      budget_reserved <= '0;
      log_reserved <= '0;
    end else begin
      budget_left <= budget_left - 16'(data_page_taken) - 16'(parity_issue) - 16'(map_issue);
      budget_reserved <= budget_reserved + 16'(reserve_add) - 16'(reserve_return)
                       - 16'(data_page_taken) - 16'(parity_unreserve);
      log_reserved <= log_reserved + 11'(reserve_add) - 11'(reserve_return) - 11'(record_taken);
    end
  end

  // The stripe check runs on registered sums, so a tentative reservation is made first and checked four cycles later.
  // The reservation reaches open_budget_ok and open_log_ok in three cycles, one before the check.
  logic [5:0] open_need;

  logic       map_started_first;
  logic [5:0] precheck_need;

  assign map_started_first = (map_state == MAP_WAIT) & ~map_reissue;
  assign open_need = 6'd2 + 6'(map_started_first) + 6'(log_used >= 12'(HIGH_WATER));

  // The same check without the reservation, made before waiting for the accumulator
  assign precheck_need = healthy_count + 6'd2 + 6'(map_started_first)
                       + 6'((log_used + 12'(healthy_count)) >= 12'(HIGH_WATER));

  always_ff @(posedge clk) begin
    if (rst) begin
      free_budget <= '0;
      log_used <= '0;
      open_budget_ok <= 1'b0;
      open_log_ok <= 1'b0;
      free_for_reissue <= 1'b0;
      free_for_high_water <= 1'b0;
      precheck_ok <= 1'b0;
      precheck_no_dies <= 1'b0;
      precheck_no_budget <= 1'b0;
    end else begin
      free_budget <= $signed({1'b0, budget_left}) - $signed({1'b0, budget_reserved});
      log_used <= {1'b0, log_live} + {1'b0, log_reserved};
      open_budget_ok <= (free_budget >= $signed({11'd0, open_need}));
      open_log_ok <= (log_used <= 12'd1024);
      free_for_reissue <= (free_budget >= 17'sd2);
      free_for_high_water <= (free_budget >= 17'sd3);
      precheck_ok <= (healthy_count >= 6'd2) & (free_budget >= $signed({11'd0, precheck_need}))
                   & ((log_used + 12'(healthy_count)) <= 12'd1024);
      precheck_no_dies <= (healthy_count < 6'd2);
      precheck_no_budget <= (free_budget < $signed({11'd0, precheck_need}));
    end
  end

  // Map pages
  // The log takes the snapshot when the page is started, before its die is known, so the egress
  // holds the readout back until map_tag_valid names the die.
  logic       map_high_water;
  logic       final_ready;
  logic       lost_due;
  logic       map_no_die;
  logic [2:0] map_settle;

  // The tentative reservation of a stripe under check must not start a high-water page, because the check
  // would count that page a second time. After a failed check the window stays open until log_used is undone.
  logic open_window;

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      open_window <= 1'b0;
    end else if (decide_open) begin
      open_window <= 1'b1;
    end else if (open_success | (pick_state == PICK_IDLE)) begin
      open_window <= 1'b0;
    end
  end

  // The live count reaches log_used some cycles after map_free, so a new page waits for it. With no healthy
  // die a page would be dropped as soon as it started and then started again.
  assign map_high_water = (state == STATE_FLUSHING) & ~map_final_started & (map_state == MAP_IDLE)
                        & (map_settle == '0) & ~open_window & (log_used >= 12'(HIGH_WATER)) & free_for_high_water
                        & (healthy_count != '0);
  assign final_ready = (state == STATE_FLUSHING) & ~map_final_started & data_ended & ~tag_valid & ~open_valid
                     & (acc_state[0] == ACC_FREE) & (acc_state[1] == ACC_FREE) & ~(|die_busy)
                     & ~(|record_pending) & record_queue_empty & ~app_valid
                     & (map_settle == '0) & (pick_state == PICK_IDLE) & ~map_high_water;
  assign final_due = final_ready & (map_state == MAP_IDLE);
  assign lost_due = data_ended & ~(|die_busy) & (map_state == MAP_IDLE);
  assign map_no_die = (map_state == MAP_WAIT) & (healthy_count == '0);

  // A high-water page still waiting for a die at the end becomes the final one. The egress has taken
  // none of its readout, so the log simply starts again from a new snapshot.
  assign map_convert = final_ready & (map_state == MAP_WAIT) & ~map_reissue & ~map_final;

  always_ff @(posedge engine_clock) begin
    if (rst | arm_now) begin
      map_state <= MAP_IDLE;
      map_final <= 1'b0;
      map_reissue <= 1'b0;
      map_exclude <= '0;
      map_lost <= 1'b0;
      map_final_started <= 1'b0;
      map_seq_count <= '0;
      map_seq <= '0;
      map_start <= 1'b0;
      map_restart <= 1'b0;
      map_free <= 1'b0;
      map_tag_valid <= 1'b0;
      map_settle <= '0;
      finish <= 1'b0;
    end else begin
      map_start <= 1'b0;
      map_restart <= 1'b0;
      map_free <= map_done_now;
      finish <= 1'b0;

      if (map_done_now) begin
        map_settle <= 3'd7;
      end else if (map_settle != '0) begin
        map_settle <= map_settle - 3'd1;
      end

      if (map_high_water | (final_due & (budget_left != '0))) begin
        map_state <= MAP_WAIT;
        map_final <= final_due;
        map_reissue <= 1'b0;
        map_start <= 1'b1;
        map_seq <= map_seq_count;
      end

      if (final_due) begin
        map_final_started <= 1'b1;
        if (budget_left == '0) begin
          map_lost <= 1'b1;
          finish <= 1'b1;
        end
      end

      if (map_convert) begin
        map_final <= 1'b1;
        map_final_started <= 1'b1;
        map_start <= 1'b1;
      end

      // The number is taken at the first issue, so a page that never goes out leaves it to the next
      if (map_issue) begin
        map_state <= MAP_FLIGHT;
        map_tag_valid <= 1'b1;
        if (~map_reissue) begin
          map_seq_count <= map_seq_count + 16'd1;
        end
      end

      if (map_done_now) begin
        map_state <= MAP_IDLE;
        map_tag_valid <= 1'b0;
        finish <= map_final;
      end

      // A reissue must leave the final map page its page, and a high-water page that cannot have one is dropped
      if (map_fail_now) begin
        map_tag_valid <= 1'b0;
        if (map_final ? (budget_left != '0) : free_for_reissue) begin
          map_state <= MAP_WAIT;
          map_reissue <= 1'b1;
          map_exclude <= map_fail_die;
          map_restart <= 1'b1;
        end else begin
          map_state <= MAP_IDLE;
          map_lost <= map_lost | map_final;
          finish <= map_final;
        end
      end

      // With no healthy die left the page cannot go anywhere
      if (map_no_die & (pick_state == PICK_IDLE)) begin
        map_state <= MAP_IDLE;
        map_lost <= map_lost | map_final;
        finish <= map_final;
      end
    end
  end

  // FTL deltas stop as the final snapshot is taken, since a later one would be in no map page
  always_ff @(posedge clk) begin
    if (rst) begin
      ftl_enable <= 1'b0;
    end else begin
      ftl_enable <= (state == STATE_ARMED) | ((state == STATE_FLUSHING) & ~map_final_started & ~final_due & ~map_convert);
    end
  end

  // Record queue
  // Completions queue their records in arrival order, up to four a cycle plus a lost stripe, so the
  // log holds them in completion order. A stripe token, when it reaches the head, first sends the
  // held records of its failed data pages and then the stripe record itself.
  // A die has at most one data record pending and an accumulator at most one stripe token, so no more
  // than NUM_DIES + 2 tokens are held across the push register, the queue and the head.
  localparam int QUEUE_DEPTH = NUM_DIES + 2;
  localparam int QUEUE_SLOTS = 5;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int SUM_BITS = POINTER_BITS + 1;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_SLOTS-1:0]       slot_push;
  logic [QUEUE_SLOTS-1:0][6:0]  slot_token;
  logic [QUEUE_SLOTS-1:0]       push_valid;
  logic [QUEUE_SLOTS-1:0][6:0]  push_token;
  logic [QUEUE_SLOTS-1:0][6:0]  ranked_token;
  logic [2:0]                   push_count;
  logic [QUEUE_DEPTH-1:0][6:0]  queue_entry;
  logic [POINTER_BITS-1:0]      queue_write;
  logic [POINTER_BITS-1:0]      queue_read;
  logic [COUNT_BITS-1:0]        queue_count;
  logic [SUM_BITS-1:0]          write_sum;
  logic [POINTER_BITS-1:0]      write_next;
  logic [POINTER_BITS-1:0]      read_next;
  logic [QUEUE_DEPTH-1:0]       write_onehot;
  logic                         head_valid;
  logic [6:0]                   head_token;
  logic                         head_pop;
  logic                         head_load;

  for (genvar port = 0; port < 4; port++) begin : g_slot
    logic data_record;
    logic stripe_token;

    assign data_record = complete_hit[port] & (complete_kind[port] == KIND_DATA)
                       & ~(complete_fail[port] & complete_hold[port]);
    assign stripe_token = complete_hit[port] & (complete_kind[port] == KIND_PARITY) & ~complete_fail[port];
    assign slot_push[port] = data_record | stripe_token;
    assign slot_token[port] = stripe_token ? {1'b1, 5'd0, complete_stripe[port][0]} : {1'b0, complete_die[port]};
  end

  // Lost stripes go out in stripe order. The older stripe sits in accumulator next_acc, and until its own
  // records are queued (parity still closed, in flight or lost) a newer lost stripe waits. Slot 4 takes one
  // token a cycle, so two lost stripes go out a cycle apart.
  for (genvar acc = 0; acc < 2; acc++) begin : g_lost_release
    logic older_pending;

    assign older_pending = (next_acc != 1'(acc))
                         & ((acc_state[1 - acc] == ACC_CLOSED) | (acc_state[1 - acc] == ACC_PARITY)
                          | (acc_state[1 - acc] == ACC_LOST));
    assign lost_release[acc] = (acc_state[acc] == ACC_LOST) & lost_due & ~older_pending;
  end

  assign slot_push[4] = |lost_release;
  assign slot_token[4] = {1'b1, 5'd0, ~lost_release[0]};

  // Tokens are registered once before they are ranked and written
  always_ff @(posedge clk) begin
    if (rst | arm_now) begin
      push_valid <= '0;
      push_token <= '0;
    end else begin
      push_valid <= slot_push;
      push_token <= slot_token;
    end
  end

  always_comb begin
    logic [2:0] rank;
    rank = '0;
    ranked_token = '0;
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      if (push_valid[slot]) begin
        ranked_token[rank] = push_token[slot];
        rank = rank + 3'd1;
      end
    end
    push_count = rank;
  end

  // The depth is not a power of two, so both pointers wrap explicitly
  assign write_sum = SUM_BITS'(queue_write) + SUM_BITS'(push_count);
  assign write_next = POINTER_BITS'((write_sum >= SUM_BITS'(QUEUE_DEPTH)) ? write_sum - SUM_BITS'(QUEUE_DEPTH) : write_sum);
  assign read_next = (queue_read == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read + POINTER_BITS'(1);

  assign write_onehot = QUEUE_DEPTH'(1) << queue_write;
  assign head_load = (queue_count != '0) & (~head_valid | head_pop);

  // One gate for the whole queue, since its entries are too narrow to repay a gate each
  logic queue_clock;

  plp_clock_gate u_queue_gate (
    .clk     (clk),
    .en      (rst | arm_now | (|push_valid)),
    .test_en (test_en),
    .gclk    (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (rst | arm_now) begin
      queue_entry <= '0;
      queue_write <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        for (int rank = 0; rank < QUEUE_SLOTS; rank++) begin
          if (write_onehot[(entry - rank + QUEUE_DEPTH) % QUEUE_DEPTH] & (3'(rank) < push_count)) begin
            queue_entry[entry] <= ranked_token[rank];
          end
        end
      end
      queue_write <= write_next;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (rst | arm_now) begin
      queue_read <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
      head_token <= '0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(push_count) - COUNT_BITS'(head_load);
      if (head_load) begin
        queue_read <= read_next;
        head_valid <= 1'b1;
        head_token <= queue_entry[queue_read];
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign record_queue_empty = ~(|push_valid) & (queue_count == '0) & ~head_valid;

  // Records on their way to the append register, from a completion in the egress register to the head.
  // A parity page given up counts for its cycle, because its stripe record follows at once when the
  // flush has already drained.
  assign record_busy = (|done_valid) | (|complete_hit) | decide_parity_lost | (|slot_push) | ~record_queue_empty;

  // Held records of the head stripe, looked up a cycle ahead
  logic       head_is_stripe;
  logic       head_acc;
  logic       held_found;
  logic [5:0] held_die;
  logic       held_fresh;
  logic       complete_recent;

  assign head_is_stripe = head_token[6];
  assign head_acc = head_token[0];

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      held_found <= 1'b0;
      held_die <= '0;
    end else begin
      held_found <= 1'b0;
      held_die <= '0;
      for (int die = NUM_DIES - 1; die >= 0; die--) begin
        if (held_by_acc[head_acc][die]) begin
          held_found <= 1'b1;
          held_die <= 6'(die);
        end
      end
    end
  end

  // The lookup lags a cycle behind the head, a sent record and any completion, so it is trusted only after them
  always_ff @(posedge engine_clock) begin
    if (rst) begin
      held_fresh <= 1'b0;
      complete_recent <= 1'b0;
    end else begin
      held_fresh <= head_load | record_die_out;
      complete_recent <= |complete_hit;
    end
  end

  // Record output, one a cycle into the append register
  logic        record_slot;
  logic        stripe_settled;
  logic [5:0]  send_die;
  logic [63:0] die_record_word;
  logic [63:0] stripe_record_word;

  assign record_slot = head_valid & (~app_valid | app_ready);
  assign stripe_settled = ~held_fresh & ~complete_recent & ~(|complete_hit);
  assign send_die = head_is_stripe ? held_die : head_token[5:0];
  assign record_die_out = record_slot & (~head_is_stripe | (stripe_settled & held_found));
  assign stripe_record_out = record_slot & head_is_stripe & stripe_settled & ~held_found;
  assign record_acc = head_acc;
  assign head_pop = record_slot & (~head_is_stripe | (stripe_settled & ~held_found));

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_sent
    assign die_sent[die] = record_die_out & (send_die == 6'(die));
  end

  // Guarded like the pointer read of the pick pipeline
  logic send_die_valid;
  logic [INDEX_BITS-1:0] send_index;

  assign send_die_valid = send_die < 6'(NUM_DIES);
  assign send_index = send_die_valid ? send_die[INDEX_BITS-1:0] : '0;
  assign die_record_word = {die_failed[send_index] ? 2'b10 : 2'b01, send_die,
                            die_stripe[send_index], die_offset[send_index],
                            die_lpn[send_index]};
  assign stripe_record_word = {2'b11, acc_parity_die[head_acc], acc_stripe[head_acc], acc_parity_offset[head_acc],
                               acc_assigned[head_acc], acc_lost[head_acc], 25'd0};

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      app_valid <= 1'b0;
      app_data <= '0;
    end else if (record_die_out | stripe_record_out) begin
      app_valid <= 1'b1;
      app_data <= stripe_record_out ? stripe_record_word : die_record_word;
    end else if (app_ready) begin
      app_valid <= 1'b0;
    end
  end

  // Status counters, cleared on arming
  logic [15:0] data_pages;
  logic [7:0]  parity_pages;
  logic [7:0]  map_pages;
  logic [15:0] dropped;
  logic        tlast_seen;
  logic        power_fail_disarmed;

  always_ff @(posedge engine_clock) begin
    if (rst | arm_now) begin
      data_pages <= '0;
      parity_pages <= '0;
      map_pages <= '0;
      dropped <= '0;
      tlast_seen <= 1'b0;
    end else begin
      data_pages <= data_pages + 16'(data_page_taken);
      parity_pages <= parity_pages + 8'(parity_issue);
      map_pages <= map_pages + 8'(map_issue);
      dropped <= dropped + 16'(dropped_now);
      if (tlast_error) begin
        tlast_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_fail_disarmed <= 1'b0;
    end else if ((state == STATE_DISARMED) & power_fail) begin
      power_fail_disarmed <= 1'b1;
    end
  end

  // Flush end cause
  // The first cause seen in a flush is kept until the next arm. The stream's own end comes first, because
  // stream_end blocks the stripe check; the engine's causes are taken in the order dies, budget, log room.
  localparam logic [2:0] END_NONE = 3'd0;
  localparam logic [2:0] END_WB_END = 3'd1;
  localparam logic [2:0] END_LAST_PAGE = 3'd2;
  localparam logic [2:0] END_BUDGET = 3'd3;
  localparam logic [2:0] END_LOG = 3'd4;
  localparam logic [2:0] END_DIES = 3'd5;

  logic [2:0] end_cause;
  logic [2:0] end_cause_now;

  always_comb begin
    end_cause_now = END_NONE;
    if (stream_end) begin
      end_cause_now = stream_final ? END_LAST_PAGE : END_WB_END;
    end else if (decide_stop) begin
      end_cause_now = precheck_no_dies ? END_DIES : (precheck_no_budget ? END_BUDGET : END_LOG);
    end else if (open_fail) begin
      end_cause_now = open_budget_ok ? END_LOG : END_BUDGET;
    end else if (decide_parity_lost) begin
      end_cause_now = (healthy_count == '0) ? END_DIES : END_BUDGET;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      end_cause <= END_NONE;
    end else if (arm_now) begin
      end_cause <= END_NONE;
    end else if ((state == STATE_FLUSHING) & (end_cause == END_NONE)) begin
      end_cause <= end_cause_now;
    end
  end

  // Parity lost
  // Set once either accumulator is marked lost and held until the next arm. It
  // is built on the status register itself, so it needs no register of its own.
  logic parity_lost_seen;

  assign parity_lost_seen = ~arm_now & (status_flags[8] | (|acc_lost));

  // Status image, STATUS to FAILED_HI
  logic [47:0] failed_wide;

  assign failed_wide = 48'(die_failed);

  // The image follows its sources a cycle late, so its gate opens a cycle after the engine's and for
  // power_fail, which moves state and power_fail_disarmed. An image opens it at once, because arming
  // clears the parity lost flag in the same cycle.
  logic         status_refresh;
  logic         status_clock;
  logic [8:0]   status_flags;
  logic [31:0]  status_budget;
  logic [31:0]  status_pages;
  logic [31:0]  status_maps;
  logic [15:0]  status_dropped;
  logic [31:0]  status_failed;
  logic [31:0]  status_log;
  logic [70:0]  status_spare;

  assign status_words = {status_spare[70:39], status_failed, status_spare[38:23], status_dropped,
                         status_maps, status_pages, status_budget, status_log,
                         status_spare[22:3], status_flags[8:5], status_spare[2], status_flags[4],
                         status_spare[1], status_flags[3:2], status_spare[0], status_flags[1:0]};

  always_ff @(posedge clk) begin
    status_refresh <= engine_enable | power_fail;
  end

  plp_clock_gate u_status_gate (
    .clk     (clk),
    .en      (rst | cfg_valid | status_refresh),
    .test_en (test_en),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (rst) begin
      status_flags <= '0;
      status_budget <= '0;
      status_pages <= '0;
      status_maps <= '0;
      status_dropped <= '0;
      status_failed <= '0;
    end else begin
      status_flags <= {parity_lost_seen, end_cause, power_fail_disarmed, map_lost, tlast_seen, state};
      status_budget <= {budget_reserved, budget_left};
      status_pages <= {map_pages, parity_pages, data_pages};
      status_maps <= {map_seq_count, stripes_closed};
      status_dropped <= dropped;
      status_failed <= failed_wide[31:0];
    end
  end

  // Log counts change with every append, so they keep the free clock, as do the bits that load a constant
  always_ff @(posedge clk) begin
    if (rst) begin
      status_log <= '0;
      status_spare <= '0;
    end else begin
      status_log <= {5'd0, log_reserved, 5'd0, log_live};
      status_spare <= {32'(failed_wide[47:32]), 39'd0};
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

  budget_never_overdrawn: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (16'(data_page_taken) + 16'(parity_issue) + 16'(map_issue)) <= budget_left);
  one_map_at_a_time: assert property (@(posedge clk) disable iff (rst || !reset_seen) map_start |-> ~map_tag_valid);
  held_only_behind_stripe: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    stripe_record_out |-> ~(|held_by_acc[head_acc]));
  drain_when_idle: assert property (@(posedge clk) disable iff (rst || !reset_seen) drain_start |-> ~drain_busy);
  data_page_has_tag: assert property (@(posedge clk) disable iff (rst || !reset_seen) page_start |-> tag_valid);

  // A withdrawn pick never starts a page, neither in the withdraw cycle nor in the next
  logic withdraw_seen;

  always @(posedge clk) begin
    withdraw_seen <= decide_withdraw;
  end

  withdraw_not_started: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (decide_withdraw | withdraw_seen) |-> ~page_start);

  // Records held across the push register, the queue and the head, and the most seen in a run
  localparam int HELD_LIMIT = NUM_DIES + 2;

  int queue_held;
  int queue_most_held;

  always_comb begin
    queue_held = int'(queue_count) + int'(head_valid);
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      queue_held = queue_held + int'(push_valid[slot]);
    end
  end

  initial queue_most_held = 0;

  always @(posedge clk) begin
    if (reset_seen & ~rst & (queue_held > queue_most_held)) begin
      queue_most_held <= queue_held;
    end
  end

  queue_bound: assert property (@(posedge clk) disable iff (rst || !reset_seen) queue_held <= HELD_LIMIT)
    else $error("QUEUE held %0d records, more than %0d", $sampled(queue_held), HELD_LIMIT);

  final $display("QUEUE max held %0d of %0d", queue_most_held, HELD_LIMIT);
`endif

endmodule
