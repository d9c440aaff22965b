// Map-delta log, a circular buffer of 1,024 entries in four banks, entry e in
// bank e mod 4. Accepted entries wait in four staging slots (slot = bank) and
// are written in order whenever the map page readout leaves their bank free.
// A map page is a header beat, then the snapshot's entries two per beat, then
// zero beats up to 1,024, sent through a three-entry output buffer.
// Deltas are registered at the port and enter the log in the next cycle, so
// delta_ready is worked out a cycle ahead for both outcomes of the current
// port cycle and picked by the port register. It stays low while an engine
// record is due, so a record goes in ahead of every delta taken after its
// completion.
module plp_delta_log (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         ftl_enable,
  input  logic [10:0]  reserved,

  input  logic [63:0]  delta_data,
  input  logic         delta_valid,
  output logic         delta_ready,

  input  logic         app_valid,
  input  logic [63:0]  app_data,
  output logic         app_ready,
  input  logic         record_due,

  input  logic         retire_valid,
  input  logic [10:0]  retire_count,

  input  logic         map_start,
  input  logic [15:0]  map_seq,
  input  logic [15:0]  map_stripes,
  input  logic         map_restart,
  input  logic         map_free,

  output logic         map_valid,
  output logic [127:0] map_data,
  output logic         map_last,
  input  logic         map_ready,
  output logic         map_busy,

  output logic [10:0]  live,
  output logic [9:0]   head
);

  localparam logic [31:0] MAP_MAGIC = 32'h504C504D;

  // Port stage and acceptance
  logic        port_valid;
  logic [63:0] port_data;
  logic        app_accept;
  logic        delta_accept;
  logic [1:0]  accept_count;
  logic [9:0]  accept_index;
  logic [9:0]  app_index;
  logic [9:0]  delta_index;
  logic        delta_accept_q;
  logic [11:0] room_sum;
  logic [12:0] room_need;
  logic [11:0] occupancy_next;
  logic        record_wait;
  logic [1:0]  delta_ready_next;
  logic [1:0]  app_ready_next;
  logic [1:0]  delta_ready_q;
  logic [1:0]  app_ready_q;

  logic        in_app_valid;
  logic [9:0]  in_app_index;
  logic [63:0] in_app_data;
  logic        in_delta_valid;
  logic [9:0]  in_delta_index;
  logic [63:0] in_delta_data;

  // Staging slots and commit
  logic        gclk;
  logic [3:0]  slot_valid;
  logic [63:0] slot_data    [4];
  logic [7:0]  slot_address [4];
  logic [9:0]  commit_index;
  logic [3:0]  bank_free;
  logic [3:0]  commit_order;
  logic [3:0]  bank_write;
  logic [2:0]  commit_count;
  logic [2:0]  queue_count;
  logic [2:0]  queue_next;

  // Occupancy and freeing
  logic [10:0] occupancy;
  logic [10:0] request_amount;
  logic [12:0] waiting_sum;
  logic [10:0] waiting;
  logic        clamp_pending;
  logic        apply_pending;
  logic [10:0] free_amount;

  // Readout
  logic [9:0]  snap_head;
  logic [10:0] snap_count;
  logic [15:0] snap_seq;
  logic [15:0] snap_stripes;
  logic [2:0]  wait_count;
  logic        reading;
  logic [9:0]  beat;
  logic        past_header;
  logic [9:0]  read_index_low;
  logic [9:0]  read_index_high;
  logic [10:0] remaining;
  logic        read_low;
  logic        read_high;
  logic        advance;
  logic [3:0]  bank_read;
  logic [7:0]  read_address [4];

  logic        stage_valid;
  logic        stage_header;
  logic        stage_last;
  logic [3:0]  stage_select_low;
  logic [3:0]  stage_select_high;
  logic [63:0] bank_rdata [4];
  logic [63:0] entry_low;
  logic [63:0] entry_high;
  logic [127:0] header;
  logic [127:0] stage_data;

  logic [2:0]   buffer_valid;
  logic [127:0] buffer_data [3];
  logic [2:0]   buffer_last;
  logic         pop;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_next;

  // Log clock gate
  // Entry counts, pointers and freeing move only on an accepted delta or record, for two cycles after it,
  // while staging slots wait, and while a retirement or a freed map page is being applied.
  logic log_enable;
  logic log_clock;

  assign log_enable = rst | app_accept | port_valid | in_app_valid | in_delta_valid | (|slot_valid)
                    | retire_valid | map_free | (waiting != '0) | clamp_pending | apply_pending;

  plp_clock_gate u_log_gate (
    .clk     (clk),
    .en      (log_enable),
    .test_en (test_en),
    .gclk    (log_clock)
  );

  // Port register, filled only when the port accepts
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= delta_valid && delta_ready;
      port_data <= delta_data;
    end
  end

  // The registered delta always enters, and a map page started in this cycle
  // counts it in its snapshot. No record is offered in the same cycle, because
  // the port takes no delta from a completion until its records are in.
  assign app_accept = app_valid && app_ready;
  assign delta_accept = port_valid;
  assign accept_count = 2'(app_accept) + 2'(delta_accept);
  assign delta_index = accept_index;
  assign app_index = accept_index + 10'(delta_accept);

  always_ff @(posedge log_clock) begin
    if (rst) begin
      accept_index <= '0;
      in_app_valid <= 1'b0;
      in_app_index <= '0;
      in_delta_valid <= 1'b0;
      in_delta_index <= '0;
      delta_accept_q <= 1'b0;
    end else begin
      accept_index <= accept_index + 10'(accept_count);
      in_app_valid <= app_accept;
      in_app_index <= app_index;
      in_delta_valid <= delta_accept;
      in_delta_index <= delta_index;
      delta_accept_q <= delta_accept;
    end
  end

  // Entry data follows the ports every cycle, accepted or not
  always_ff @(posedge clk) begin
    if (rst) begin
      in_app_data <= '0;
      in_delta_data <= '0;
    end else begin
      in_app_data <= app_data;
      in_delta_data <= port_data;
    end
  end

  // Ready for the next cycle, once for each value of next cycle's port_valid.
  // room_sum lags occupancy by a cycle, so the deltas that entered since are
  // added back. Engine records are left out of room_sum because they fill
  // entries that the scheduler reserved. The physical room check on occupancy
  // keeps a record and a delta from overrunning the head even if a
  // reservation is short.
  assign queue_next = queue_count + 3'(accept_count) - commit_count;
  assign room_need = 13'(room_sum) + 13'(delta_accept_q) + 13'(delta_accept);
  assign occupancy_next = 12'(occupancy) + 12'(accept_count);

  // Records before deltas
  // A delta that the port takes next cycle enters the log a cycle later, so
  // the port refuses it while a record is due or still offered. A record then
  // never waits for delta room, and never meets a delta taken in its cycle.
  assign record_wait = record_due || (app_valid && !app_accept);

  for (genvar pending = 0; pending < 2; pending++) begin : g_ready
    logic [12:0] room_after;
    logic [11:0] used_after;
    logic        entry_fits;

    assign room_after = room_need + 13'(pending);
    assign used_after = occupancy_next + 12'(pending);
    assign entry_fits = (used_after <= 12'd1023) && (queue_next + 3'(pending) <= 3'd3);
    assign delta_ready_next[pending] = ftl_enable && !record_wait && entry_fits && (room_after <= 13'd1023);
    assign app_ready_next[pending] = entry_fits;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_sum <= '0;
      delta_ready_q <= '0;
      app_ready_q <= '0;
    end else begin
      room_sum <= 12'(occupancy) + 12'(reserved);
      delta_ready_q <= delta_ready_next;
      app_ready_q <= app_ready_next;
    end
  end

  assign delta_ready = delta_ready_q[port_valid] && ftl_enable;
  assign app_ready = app_ready_q[port_valid];

  // Staging clock gate
  plp_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | in_app_valid | in_delta_valid),
    .test_en (test_en),
    .gclk    (gclk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_slot
    logic [63:0] data;
    logic [7:0]  address;

    always_ff @(posedge gclk) begin
      if (rst) begin
        data <= '0;
        address <= '0;
      end else if (in_app_valid && in_app_index[1:0] == 2'(b)) begin
        data <= in_app_data;
        address <= in_app_index[9:2];
      end else if (in_delta_valid && in_delta_index[1:0] == 2'(b)) begin
        data <= in_delta_data;
        address <= in_delta_index[9:2];
      end
    end

    assign slot_data[b] = data;
    assign slot_address[b] = address;
  end

  // Commit in entry order, as many slots as have free banks this cycle
  assign bank_free = ~bank_read;

  always_comb begin
    logic run;
    run = 1'b1;
    for (int n = 0; n < 4; n++) begin
      logic [1:0] slot;
      slot = commit_index[1:0] + 2'(n);
      run = run && slot_valid[slot] && bank_free[slot];
      commit_order[n] = run;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = commit_order[2'(b) - commit_index[1:0]];
    end
  end

  assign commit_count = 3'(commit_order[0]) + 3'(commit_order[1]) + 3'(commit_order[2]) + 3'(commit_order[3]);

  always_ff @(posedge log_clock) begin
    if (rst) begin
      slot_valid <= '0;
      commit_index <= '0;
      queue_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if ((in_app_valid && in_app_index[1:0] == 2'(b)) || (in_delta_valid && in_delta_index[1:0] == 2'(b))) begin
          slot_valid[b] <= 1'b1;
        end else if (bank_write[b]) begin
          slot_valid[b] <= 1'b0;
        end
      end
      commit_index <= commit_index + 10'(commit_count);
      queue_count <= queue_next;
    end
  end

  // Freeing: requests add up in `waiting`, then one amount at a time is
  // clamped to the occupancy and applied two cycles later.
  assign request_amount = retire_valid ? (retire_count[10] ? 11'd1024 : retire_count) : '0;
  assign waiting_sum = 13'(clamp_pending ? 11'd0 : waiting) + 13'(request_amount) + 13'(map_free ? snap_count : 11'd0);

  always_ff @(posedge log_clock) begin
    if (rst) begin
      waiting <= '0;
      clamp_pending <= 1'b0;
      apply_pending <= 1'b0;
      free_amount <= '0;
    end else begin
      waiting <= |waiting_sum[12:10] ? 11'd1024 : waiting_sum[10:0];
      clamp_pending <= !clamp_pending && !apply_pending && waiting != 0;
      if (clamp_pending) begin
        free_amount <= waiting < occupancy ? waiting : occupancy;
      end
      apply_pending <= clamp_pending;
    end
  end

  always_ff @(posedge log_clock) begin
    if (rst) begin
      occupancy <= '0;
      head <= '0;
    end else begin
      occupancy <= occupancy + 11'(accept_count) - (apply_pending ? free_amount : 11'd0);
      if (apply_pending) begin
        head <= head + free_amount[9:0];
      end
    end
  end

  assign live = occupancy;

  // Snapshot and readout control
  typedef enum logic [1:0] {
    MAP_IDLE,
    MAP_WAIT,
    MAP_READ,
    MAP_FLUSH
  } map_state_t;

  map_state_t map_state;

  assign map_busy = map_state != MAP_IDLE;
  assign reading = map_state == MAP_READ;
  assign past_header = beat != 10'd0;
  assign read_low = reading && past_header && remaining != 11'd0;
  assign read_high = reading && past_header && remaining > 11'd1;

  // Readout clock gate, open from a map page start until the readout has drained
  logic read_clock;

  plp_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rst | map_start | map_restart | (map_state != MAP_IDLE) | (|buffer_valid) | !advance),
    .test_en (test_en),
    .gclk    (read_clock)
  );

  // A snapshot includes entries still in the staging slots, and the delta
  // entering from the port register, so the readout waits until those have
  // been written before the first read. A start during a readout that the
  // egress has not begun to take replaces it with a new snapshot.
  always_ff @(posedge read_clock) begin
    if (rst) begin
      map_state <= MAP_IDLE;
      snap_head <= '0;
      snap_count <= '0;
      snap_seq <= '0;
      snap_stripes <= '0;
      wait_count <= '0;
      beat <= '0;
      remaining <= '0;
      read_index_low <= '0;
      read_index_high <= '0;
    end else begin
      if (map_start) begin
        map_state <= MAP_WAIT;
        snap_head <= head;
        snap_count <= occupancy + 11'(delta_accept);
        snap_seq <= map_seq;
        snap_stripes <= map_stripes;
        wait_count <= queue_count - commit_count + 3'(delta_accept);
        beat <= '0;
        remaining <= occupancy + 11'(delta_accept);
        read_index_low <= head;
        read_index_high <= head + 10'd1;
      end else begin
        case (map_state)
          MAP_IDLE: begin
            if (map_restart) begin
              map_state <= MAP_WAIT;
              wait_count <= '0;
              beat <= '0;
              remaining <= snap_count;
              read_index_low <= snap_head;
              read_index_high <= snap_head + 10'd1;
            end
          end
          MAP_WAIT: begin
            wait_count <= commit_count >= wait_count ? 3'd0 : wait_count - commit_count;
            if (wait_count == 3'd0) begin
              map_state <= MAP_READ;
            end
          end
          MAP_READ: begin
            if (advance) begin
              beat <= beat + 10'd1;
              if (past_header) begin
                remaining <= remaining > 11'd1 ? remaining - 11'd2 : 11'd0;
                read_index_low <= read_index_low + 10'd2;
                read_index_high <= read_index_high + 10'd2;
              end
              if (beat == 10'd1023) begin
                map_state <= MAP_FLUSH;
              end
            end
          end
          MAP_FLUSH: begin
            if (pop && map_last) begin
              map_state <= MAP_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Bank reads for the current beat
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = advance
                     && ((read_low && read_index_low[1:0] == 2'(b))
                         || (read_high && read_index_high[1:0] == 2'(b)));
      read_address[b] = read_index_low[1:0] == 2'(b) ? read_index_low[9:2] : read_index_high[9:2];
    end
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    plp_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_read[b] | bank_write[b]),
      .we    (bank_write[b]),
      .addr  (bank_write[b] ? slot_address[b] : read_address[b]),
      .wdata (slot_data[b]),
      .rdata (bank_rdata[b])
    );
  end

  // Beat assembly, one cycle after the read
  always_ff @(posedge read_clock) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
      stage_last <= 1'b0;
      stage_select_low <= '0;
      stage_select_high <= '0;
    end else begin
      stage_valid <= advance && reading && !map_start;
      stage_header <= !past_header;
      stage_last <= beat == 10'd1023;
      for (int b = 0; b < 4; b++) begin
        stage_select_low[b] <= advance && read_low && read_index_low[1:0] == 2'(b);
        stage_select_high[b] <= advance && read_high && read_index_high[1:0] == 2'(b);
      end
    end
  end

  assign header = {MAP_MAGIC, snap_seq, 5'd0, snap_count, 6'd0, snap_head, snap_stripes, 32'd0};

  always_comb begin
    entry_low = '0;
    entry_high = '0;
    for (int b = 0; b < 4; b++) begin
      entry_low = entry_low | (bank_rdata[b] & {64{stage_select_low[b]}});
      entry_high = entry_high | (bank_rdata[b] & {64{stage_select_high[b]}});
    end
  end

  assign stage_data = {entry_high, entry_low} | (header & {128{stage_header}});

  // Output buffer, head entry first
  assign pop = map_valid && map_ready;
  assign map_valid = buffer_valid[0];
  assign map_data = buffer_data[0];
  assign map_last = buffer_last[0];
  assign buffer_count = 2'(buffer_valid[0]) + 2'(buffer_valid[1]) + 2'(buffer_valid[2]);
  assign buffer_next = buffer_count + 2'(stage_valid) - 2'(pop);

  always_ff @(posedge read_clock) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_last <= '0;
      for (int n = 0; n < 3; n++) begin
        buffer_data[n] <= '0;
      end
      advance <= 1'b0;
    end else if (map_start) begin
      buffer_valid <= '0;
      advance <= 1'b0;
    end else begin
      for (int n = 0; n < 3; n++) begin
        logic [1:0] kept;
        kept = pop ? buffer_count - 2'd1 : buffer_count;
        if (pop && n < 2 && buffer_valid[n + 1]) begin
          buffer_valid[n] <= 1'b1;
          buffer_data[n] <= buffer_data[n + 1];
          buffer_last[n] <= buffer_last[n + 1];
        end else if (stage_valid && 2'(n) == kept) begin
          buffer_valid[n] <= 1'b1;
          buffer_data[n] <= stage_data;
          buffer_last[n] <= stage_last;
        end else if (2'(n) >= kept) begin
          buffer_valid[n] <= 1'b0;
        end
      end

      // Issue a read only when its beat is sure to find room two cycles later
      advance <= 3'(buffer_next) + 3'(advance && reading) <= 3'd2;
    end
  end

`ifndef SYNTHESIS
  // Checked only after a first reset, since a random start can read rst low
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A delta taken while a record is offered would enter the log ahead of it
  record_before_delta: assert property (@(posedge clk) disable iff (rst || !reset_seen) app_valid |-> !delta_ready)
    else $error("LOG delta_ready high while an engine record is offered");
`endif

endmodule
