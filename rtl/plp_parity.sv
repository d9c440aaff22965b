// Stripe parity accumulators. Banks i and 4+i form pair i, and beat b of a page
// folds into bank b mod 4 of its accumulator by a read, an XOR with the incoming
// beat and a write two cycles after the read. A finished accumulator drains in
// beat order through a forwarding chain that runs west to east across the pairs,
// with a two-entry output buffer so that par_ready only stalls registered state.
module plp_parity (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         rd_valid,
  input  logic [9:0]   rd_beat,
  input  logic         rd_acc,

  input  logic         fold_valid,
  input  logic [127:0] fold_data,
  input  logic         fold_first,
  output logic         fold_busy,

  input  logic         drain_start,
  input  logic         drain_acc,
  output logic         par_valid,
  output logic [127:0] par_data,
  output logic         par_last,
  input  logic         par_ready,
  output logic         drain_busy
);

  // Drain schedule: the chain advances on `advance`, and `position` counts
  // advances since the drain began. Pair i reads its beat 4k+i at position
  // 4k+2i and inserts it into chain slot i at position 4k+2i+2, so slot j always
  // holds beat position-j-3 and beats leave slot 3 in order, one per advance.
  localparam int LAST_POSITION = 1029;
  localparam int LAST_INSERT = 1028;

  logic         drain_pending;
  logic         drain_run;
  logic         drain_acc_q;
  logic [10:0]  position;
  logic [10:0]  position_next;
  logic         drain_begin;
  logic         drain_end;
  logic         run_next;
  logic         advance;
  logic [3:0]   read_phase;
  logic [3:0]   insert_phase;
  logic         insert_last;

  logic [3:0]   pair_fold_low;
  logic [3:0]   pair_fold_high;
  logic         fold_idle;

  logic [127:0] chain_data  [4];
  logic [3:0]   chain_valid;
  logic [3:0]   chain_last;

  logic         head_valid;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;

  assign fold_busy = |{pair_fold_low, pair_fold_high};
  assign fold_idle = drain_acc_q ? ~|pair_fold_high : ~|pair_fold_low;

  // Drain control
  assign drain_begin = drain_pending && fold_idle;
  assign drain_end = advance && position == 11'(LAST_POSITION);
  assign run_next = drain_begin || (drain_run && !drain_end);
  assign position_next = drain_begin ? '0 : position + {10'd0, advance & drain_run};

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy <= 1'b0;
      drain_pending <= 1'b0;
      drain_run <= 1'b0;
      drain_acc_q <= 1'b0;
      position <= '0;
    end else begin
      if (drain_start && !drain_busy) begin
        drain_busy <= 1'b1;
        drain_pending <= 1'b1;
        drain_acc_q <= drain_acc;
      end else if (pop && par_last) begin
        drain_busy <= 1'b0;
      end

      // The last fold writes into the drained accumulator may still be in
      // flight when the drain is started, so its first read waits for them.
      if (drain_begin) begin
        drain_pending <= 1'b0;
      end
      drain_run <= run_next;
      position <= position_next;
    end
  end

  // Read and insert phases, registered one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      read_phase <= '0;
      insert_phase <= '0;
      insert_last <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_phase[i] <= run_next
                         && position_next[1:0] == 2'(2 * i)
                         && position_next >= 11'(2 * i)
                         && position_next <= 11'(2 * i + 1020);
        insert_phase[i] <= run_next
                           && position_next[1:0] == 2'(2 * i + 2)
                           && position_next >= 11'(2 * i + 2)
                           && position_next <= 11'(2 * i + 1022);
      end
      insert_last <= run_next && position_next == 11'(LAST_INSERT);
    end
  end

  // Pairs
  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic         gclk;
    logic         enable;

    logic         hit;
    logic         fold_read_low;
    logic         fold_read_high;
    logic         select_low;
    logic         select_high;
    logic [7:0]   select_address;
    logic         mask_low;
    logic         mask_high;
    logic         write_low;
    logic         write_high;
    logic [7:0]   write_address;
    logic [127:0] write_data;

    logic         drain_read;
    logic         drain_read_low;
    logic         drain_read_high;
    logic [7:0]   drain_address;
    logic         capture;
    logic [127:0] hold_data;
    logic         insert;
    logic [127:0] slot_data;
    logic         slot_valid;
    logic         slot_last;

    logic         ce_low;
    logic         ce_high;
    logic [7:0]   address_low;
    logic [7:0]   address_high;
    logic [127:0] rdata_low;
    logic [127:0] rdata_high;

    assign hit = rd_valid && rd_beat[1:0] == 2'(i);
    assign fold_read_low = hit && !rd_acc;
    assign fold_read_high = hit && rd_acc;

    assign drain_read = advance && read_phase[i];
    assign drain_read_low = drain_read && !drain_acc_q;
    assign drain_read_high = drain_read && drain_acc_q;
    assign insert = advance && insert_phase[i];

    assign pair_fold_low[i] = select_low | write_low;
    assign pair_fold_high[i] = select_high | write_high;

    // Pair clock gate
    assign enable = rst | hit | pair_fold_low[i] | pair_fold_high[i] | drain_busy;

    plp_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    // Fold: select at t, XOR at t+1, write at t+2
    assign mask_low = select_low && !fold_first;
    assign mask_high = select_high && !fold_first;

    always_ff @(posedge gclk) begin
      if (rst) begin
        select_low <= 1'b0;
        select_high <= 1'b0;
        select_address <= '0;
        write_low <= 1'b0;
        write_high <= 1'b0;
        write_address <= '0;
        write_data <= '0;
      end else begin
        select_low <= fold_read_low;
        select_high <= fold_read_high;
        select_address <= rd_beat[9:2];
        write_low <= select_low && fold_valid;
        write_high <= select_high && fold_valid;
        write_address <= select_address;
        // Loaded every enabled cycle, so only an XOR and the reset gate sit
        // between the bank output and this register
        write_data <= fold_data
                      ^ (rdata_low & {128{mask_low}})
                      ^ (rdata_high & {128{mask_high}});
      end
    end

    // Drain: capture the read one cycle later, hold it until insertion
    always_ff @(posedge gclk) begin
      if (rst) begin
        drain_address <= '0;
        capture <= 1'b0;
        hold_data <= '0;
      end else begin
        if (drain_read) begin
          drain_address <= drain_address + 8'd1;
        end
        capture <= drain_read;
        if (capture) begin
          hold_data <= drain_acc_q ? rdata_high : rdata_low;
        end
      end
    end

    // Chain slot
    always_ff @(posedge gclk) begin
      if (rst) begin
        slot_data <= '0;
        slot_valid <= 1'b0;
        slot_last <= 1'b0;
      end else if (advance) begin
        if (insert) begin
          slot_data <= hold_data;
          slot_valid <= 1'b1;
          slot_last <= i == 3 && insert_last;
        end else if (i == 0) begin
          slot_data <= '0;
          slot_valid <= 1'b0;
          slot_last <= 1'b0;
        end else begin
          slot_data <= chain_data[(i + 3) % 4];
          slot_valid <= chain_valid[(i + 3) % 4];
          slot_last <= chain_last[(i + 3) % 4];
        end
      end
    end

    assign chain_data[i] = slot_data;
    assign chain_valid[i] = slot_valid;
    assign chain_last[i] = slot_last;

    // Bank ports. A bank is never read and written in one cycle: fold reads of
    // one bank come from beats four apart, so at least four cycles apart, and
    // its write lands two cycles after its read. Drain reads use the other
    // accumulator and start only after the last fold write has landed.
    assign ce_low = fold_read_low | write_low | drain_read_low;
    assign ce_high = fold_read_high | write_high | drain_read_high;
    assign address_low = write_low ? write_address : (fold_read_low ? rd_beat[9:2] : drain_address);
    assign address_high = write_high ? write_address : (fold_read_high ? rd_beat[9:2] : drain_address);

    plp_sram_256x128 u_bank_low (
      .clk   (clk),
      .ce    (ce_low),
      .we    (write_low),
      .addr  (address_low),
      .wdata (write_data),
      .rdata (rdata_low)
    );

    plp_sram_256x128 u_bank_high (
      .clk   (clk),
      .ce    (ce_high),
      .we    (write_high),
      .addr  (address_high),
      .wdata (write_data),
      .rdata (rdata_high)
    );
  end

  // Output buffer
  assign push = advance && chain_valid[3];
  assign pop = par_valid && par_ready;
  assign par_valid = head_valid;
  assign count_next = 2'(head_valid) + 2'(skid_valid) + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      par_data <= '0;
      par_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
      advance <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        if (skid_valid) begin
          head_valid <= 1'b1;
          par_data <= skid_data;
          par_last <= skid_last;
          skid_valid <= push;
          skid_data <= chain_data[3];
          skid_last <= chain_last[3];
        end else begin
          head_valid <= push;
          par_data <= chain_data[3];
          par_last <= chain_last[3];
        end
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_data <= chain_data[3];
        skid_last <= chain_last[3];
      end

      // Advance only when a beat pushed next cycle is sure to find room
      advance <= count_next <= 2'd1;
    end
  end

endmodule
