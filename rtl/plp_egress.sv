// Egress crossbar from the data, parity and map sources to the four east ports.
// Each source presents one beat at a time with its target port, and a port belongs to one
// source from the first beat of a page to its last; a free port goes to map, then parity, then data.
// Every port has a crossbar register and an output register with a skid entry, so egN_ready only loads registers.
// Data beats bypass the eight-beat data buffer while it is empty, which keeps the west-to-east path at five edges.
module plp_egress #(
  parameter int DATA_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // data from stream stage 2
  input  logic                 data_valid,
  input  logic [127:0]         data_data,
  input  logic [9:0]           data_beat,
  input  logic [5:0]           data_die,
  input  logic [23:0]          data_page,
  output logic                 credit_return,

  // parity source
  input  logic                 par_valid,
  input  logic [127:0]         par_data,
  input  logic                 par_last,
  output logic                 par_ready,
  input  logic [5:0]           par_die,
  input  logic [23:0]          par_page,

  // map source
  input  logic                 map_valid,
  input  logic [127:0]         map_data,
  input  logic                 map_last,
  output logic                 map_ready,
  input  logic                 map_tag_valid,
  input  logic [5:0]           map_die,
  input  logic [23:0]          map_page,

  // east ports
  output logic [3:0]           eg_valid,
  input  logic [3:0]           eg_ready,
  output logic [3:0][127:0]    eg_data,
  output logic [3:0]           eg_last,
  output logic [3:0][3:0]      eg_die,
  output logic [3:0][23:0]     eg_page,
  output logic [3:0][1:0]      eg_kind,

  // completions
  input  logic [3:0]           cp_valid,
  output logic [3:0]           cp_ready,
  input  logic [3:0][3:0]      cp_die,
  input  logic [3:0][1:0]      cp_status,
  output logic [3:0]           done_valid,
  output logic [3:0][3:0]      done_die,
  output logic [3:0]           done_fail
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_DATA = 2'd1;
  localparam logic [1:0] OWNER_PARITY = 2'd2;
  localparam logic [1:0] OWNER_MAP = 2'd3;

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_PARITY = 2'b01;
  localparam logic [1:0] KIND_MAP = 2'b10;

  // Source entry: data, last, first, port, die within the pair, page
  localparam int ENTRY_BITS = 160;
  localparam int FIELD_BITS = ENTRY_BITS - 2;

  // Port beat: data, last, die, page, kind
  localparam int BEAT_BITS = 128 + 1 + 4 + 24 + 2;

  // Data source
  logic [ENTRY_BITS-1:0] data_entry_in;
  logic [ENTRY_BITS-1:0] data_entry_stored;
  logic [ENTRY_BITS-1:0] data_head;
  logic                  data_empty;
  logic                  data_full;
  logic                  data_head_valid;
  logic [3:0]            data_take;
  logic                  data_taken;

  assign data_entry_in = {data_data, data_beat == 10'd1023, data_beat == 10'd0, data_die[1:0], data_die[5:2], data_page};
  assign data_head = data_empty ? data_entry_in : data_entry_stored;
  assign data_head_valid = data_empty ? data_valid : 1'b1;
  assign data_taken = |data_take;

  plp_egress_buffer #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (DATA_DEPTH)
  ) u_data_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .push_early (data_valid),
    .push       (data_valid & ~(data_empty & data_taken)),
    .push_data  (data_entry_in),
    .pop        (~data_empty & data_taken),
    .head       (data_entry_stored),
    .empty      (data_empty),
    .full       (data_full)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= data_taken;
    end
  end

  // Parity source
  logic                  par_in_page;
  logic [ENTRY_BITS-1:0] par_head;
  logic                  par_empty;
  logic                  par_full;
  logic [3:0]            par_take;
  logic                  par_push;

  assign par_ready = ~par_full;
  assign par_push = par_valid & ~par_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      par_in_page <= 1'b0;
    end else if (par_push) begin
      par_in_page <= ~par_last;
    end
  end

  plp_egress_buffer #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (2)
  ) u_parity_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .push_early (par_push),
    .push       (par_push),
    .push_data  ({par_data, par_last, ~par_in_page, par_die[1:0], par_die[5:2], par_page}),
    .pop        (|par_take),
    .head       (par_head),
    .empty      (par_empty),
    .full       (par_full)
  );

  // Map source
  logic                  map_in_page;
  logic [ENTRY_BITS-1:0] map_head;
  logic                  map_empty;
  logic                  map_full;
  logic [3:0]            map_take;
  logic                  map_push;

  // The map readout starts before its die is chosen, so it waits for the tag
  assign map_ready = ~map_full & map_tag_valid;
  assign map_push = map_valid & map_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_in_page <= 1'b0;
    end else if (map_push) begin
      map_in_page <= ~map_last;
    end
  end

  plp_egress_buffer #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (2)
  ) u_map_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .push_early (map_push),
    .push       (map_push),
    .push_data  ({map_data, map_last, ~map_in_page, map_die[1:0], map_die[5:2], map_page}),
    .pop        (|map_take),
    .head       (map_head),
    .empty      (map_empty),
    .full       (map_full)
  );

  // Entries without their port bits, as loaded into a port
  logic [FIELD_BITS-1:0] data_fields;
  logic [FIELD_BITS-1:0] par_fields;
  logic [FIELD_BITS-1:0] map_fields;

  assign data_fields = {data_head[159:30], data_head[27:0]};
  assign par_fields = {par_head[159:30], par_head[27:0]};
  assign map_fields = {map_head[159:30], map_head[27:0]};

  // Ports
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [1:0]   owner;
    logic         data_want;
    logic         par_want;
    logic         map_want;
    logic         stage_accept;
    logic         stage_load;
    logic [1:0]   stage_kind_in;
    logic [FIELD_BITS-1:0] stage_fields_in;
    logic         first_in;
    logic         last_in;

    logic         stage_valid;
    logic [127:0] stage_data;
    logic         stage_last;
    logic [3:0]   stage_die;
    logic [23:0]  stage_page;
    logic [1:0]   stage_kind;

    logic         out_valid;
    logic [127:0] out_data;
    logic         out_last;
    logic [3:0]   out_die;
    logic [23:0]  out_page;
    logic [1:0]   out_kind;

    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_last;
    logic [3:0]   skid_die;
    logic [23:0]  skid_page;
    logic [1:0]   skid_kind;

    logic         out_free;
    logic         stage_move;
    logic         out_load;
    logic         skid_load;
    logic         skid_unload;
    logic         port_clock;

    logic [BEAT_BITS-1:0] stage_beat;
    logic [BEAT_BITS-1:0] skid_beat;
    logic [BEAT_BITS-1:0] out_beat;
    logic [BEAT_BITS-1:0] out_next_ready;
    logic [BEAT_BITS-1:0] out_next_stalled;
    logic [BEAT_BITS-1:0] skid_next_stalled;

    // Ownership and grant
    assign data_want = data_head_valid & (data_head[29:28] == 2'(port))
                     & (data_head[30] ? (owner == OWNER_NONE) : (owner == OWNER_DATA));
    assign par_want = ~par_empty & (par_head[29:28] == 2'(port))
                    & (par_head[30] ? (owner == OWNER_NONE) : (owner == OWNER_PARITY));
    assign map_want = ~map_empty & (map_head[29:28] == 2'(port))
                    & (map_head[30] ? (owner == OWNER_NONE) : (owner == OWNER_MAP));

    assign stage_accept = ~stage_valid | ~skid_valid;
    assign map_take[port] = map_want & stage_accept;
    assign par_take[port] = par_want & ~map_want & stage_accept;
    assign data_take[port] = data_want & ~map_want & ~par_want & stage_accept;
    assign stage_load = map_take[port] | par_take[port] | data_take[port];

    always_comb begin
      stage_fields_in = data_fields;
      stage_kind_in = KIND_DATA;
      if (map_want) begin
        stage_fields_in = map_fields;
        stage_kind_in = KIND_MAP;
      end else if (par_want) begin
        stage_fields_in = par_fields;
        stage_kind_in = KIND_PARITY;
      end
    end

    assign last_in = stage_fields_in[29];
    assign first_in = stage_fields_in[28];

    always_ff @(posedge clk) begin
      if (rst) begin
        owner <= OWNER_NONE;
      end else if (stage_load) begin
        if (last_in) begin
          owner <= OWNER_NONE;
        end else if (first_in) begin
          owner <= map_take[port] ? OWNER_MAP : (par_take[port] ? OWNER_PARITY : OWNER_DATA);
        end
      end
    end

    // Handshake of the crossbar and output stages
    assign out_free = ~out_valid | eg_ready[port];
    assign stage_move = stage_valid & ~skid_valid;
    assign out_load = (stage_move & out_free) | (skid_valid & eg_ready[port]);
    assign skid_load = stage_move & ~out_free;
    assign skid_unload = skid_valid & eg_ready[port];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (stage_load) begin
          stage_valid <= 1'b1;
        end else if (stage_move) begin
          stage_valid <= 1'b0;
        end
        if (out_load) begin
          out_valid <= 1'b1;
        end else if (eg_ready[port]) begin
          out_valid <= 1'b0;
        end
        if (skid_load) begin
          skid_valid <= 1'b1;
        end else if (skid_unload) begin
          skid_valid <= 1'b0;
        end
      end
    end

    // Gated payload registers, enabled in reset so the reset reaches them.
    // egN_ready arrives late and the gate is clocked ahead of the registers,
    // so the enable uses registered state alone. An output or skid load needs
    // a beat in the crossbar or skid register, and egN_ready then picks load or
    // hold at the inputs below. It must not be registered, because the output
    // register loads on the edge on which its beat is taken.
    plp_clock_gate u_port_gate (
      .clk     (clk),
      .en      (rst | stage_load | stage_valid | skid_valid),
      .test_en (test_en),
      .gclk    (port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (rst) begin
        stage_data <= '0;
        stage_last <= 1'b0;
        stage_die <= '0;
        stage_page <= '0;
        stage_kind <= '0;
      end else if (stage_load) begin
        stage_data <= stage_fields_in[157:30];
        stage_last <= last_in;
        stage_die <= stage_fields_in[27:24];
        stage_page <= stage_fields_in[23:0];
        stage_kind <= stage_kind_in;
      end
    end

    // Output and skid inputs for either value of egN_ready
    assign stage_beat = {stage_data, stage_last, stage_die, stage_page, stage_kind};
    assign skid_beat = {skid_data, skid_last, skid_die, skid_page, skid_kind};
    assign out_beat = {out_data, out_last, out_die, out_page, out_kind};
    assign out_next_ready = skid_valid ? skid_beat : (stage_valid ? stage_beat : out_beat);
    assign out_next_stalled = (stage_move & ~out_valid) ? stage_beat : out_beat;
    assign skid_next_stalled = (stage_move & out_valid) ? stage_beat : skid_beat;

    always_ff @(posedge port_clock) begin
      if (rst) begin
        {skid_data, skid_last, skid_die, skid_page, skid_kind} <= '0;
      end else begin
        {skid_data, skid_last, skid_die, skid_page, skid_kind} <= eg_ready[port] ? skid_beat : skid_next_stalled;
      end
    end

    always_ff @(posedge port_clock) begin
      if (rst) begin
        {out_data, out_last, out_die, out_page, out_kind} <= '0;
      end else begin
        {out_data, out_last, out_die, out_page, out_kind} <= eg_ready[port] ? out_next_ready : out_next_stalled;
      end
    end

    assign eg_valid[port] = out_valid;
    assign eg_data[port] = out_data;
    assign eg_last[port] = out_last;
    assign eg_die[port] = out_die;
    assign eg_page[port] = out_page;
    assign eg_kind[port] = out_kind;

    // Completion registers
    always_ff @(posedge clk) begin
      if (rst) begin
        cp_ready[port] <= 1'b0;
        done_valid[port] <= 1'b0;
        done_die[port] <= '0;
        done_fail[port] <= 1'b0;
      end else begin
        cp_ready[port] <= 1'b1;
        done_valid[port] <= cp_valid[port] & cp_ready[port];
        done_die[port] <= cp_die[port];
        done_fail[port] <= cp_status[port] != 2'b00;
      end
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

  for (genvar port = 0; port < 4; port++) begin : g_port_check
    one_source_per_port: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      $onehot0({map_take[port], par_take[port], data_take[port]}));
  end

  data_buffer_credit: assert property (@(posedge clk) disable iff (rst || !reset_seen) data_full |-> ~data_valid | data_taken);
`endif

endmodule
