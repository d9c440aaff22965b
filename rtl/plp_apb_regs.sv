// APB register file. Read data and the error flag are decoded in the setup
// phase and registered, so the access phase drives them straight from flops
// with no wait state. Configuration writes are kept here and merged until the
// crossing takes them as one image: fields keep their last value, ARM requests
// collapse and retire counts add up to at most 1,024. apb_pready rises one
// cycle after the synchronised reset falls, and an access that meets it low
// is decoded again in its wait state.
module plp_apb_regs (
  input  logic         pclk,
  input  logic         prst,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // Byte-lane bits [1:0] of the address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [15:0]  pcfg_budget,
  output logic [23:0]  pcfg_start_page,
  output logic [47:0]  pcfg_die_mask,
  output logic [3:0]   pcfg_fields,
  output logic         pcfg_arm,
  output logic [10:0]  pcfg_retire,
  output logic         pcfg_dirty,
  input  logic         pcfg_take,
  input  logic         pcfg_busy,
  input  logic         pcore_down,
  input  logic         pcore_reset,
  input  logic [255:0] pstatus_words
);

  localparam logic [31:0] BLOCK_ID = 32'h504C5001;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_BUDGET      = 10'h002;
  localparam logic [9:0] ADDR_START_PAGE  = 10'h003;
  localparam logic [9:0] ADDR_DIE_MASK_LO = 10'h004;
  localparam logic [9:0] ADDR_DIE_MASK_HI = 10'h005;
  localparam logic [9:0] ADDR_RETIRE      = 10'h006;
  localparam logic [9:0] ADDR_STATUS      = 10'h008;
  localparam logic [9:0] ADDR_FAILED_HI   = 10'h00F;

  logic [9:0]  word;
  logic        setup;
  logic        access;
  logic        read_only;
  logic        write_only;
  logic        read_write;
  logic        error;
  logic [31:0] read_value;
  logic [31:0] status_word;

  logic        ready;
  logic        load;
  logic        write;
  logic        write_budget;
  logic        write_start_page;
  logic        write_mask_low;
  logic        write_mask_high;
  logic        write_ctrl;
  logic        write_retire;
  logic [10:0] retire_write;
  logic [11:0] retire_sum;

  // Ready once out of reset
  always_ff @(posedge pclk) begin
    if (prst) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign apb_pready = ready;

  // Decode in the setup phase, or in a wait state after reset
  assign word = apb_paddr[11:2];
  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable;
  assign load = setup || (access && !ready);

  assign read_only = word == ADDR_ID || (word >= ADDR_STATUS && word <= ADDR_FAILED_HI);
  assign write_only = word == ADDR_CTRL || word == ADDR_RETIRE;
  assign read_write = word >= ADDR_BUDGET && word <= ADDR_DIE_MASK_HI;
  assign error = apb_pwrite ? !(write_only || read_write) : !(read_only || read_write);

  always_comb begin
    status_word = pstatus_words[32 * word[2:0] +: 32];
    if (word == ADDR_STATUS) begin
      status_word[2] = pcfg_busy | pcfg_dirty;
      status_word[5] = pcore_down;
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_BUDGET:      read_value = {16'd0, pcfg_budget};
      ADDR_START_PAGE:  read_value = {8'd0, pcfg_start_page};
      ADDR_DIE_MASK_LO: read_value = pcfg_die_mask[31:0];
      ADDR_DIE_MASK_HI: read_value = {16'd0, pcfg_die_mask[47:32]};
      default:          read_value = read_only ? status_word : 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (load) begin
      apb_prdata <= error || apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= error;
    end
  end

  // Writes in the access phase
  assign write = access && ready && apb_pwrite && !apb_pslverr;
  assign write_budget = write && word == ADDR_BUDGET;
  assign write_start_page = write && word == ADDR_START_PAGE;
  assign write_mask_low = write && word == ADDR_DIE_MASK_LO;
  assign write_mask_high = write && word == ADDR_DIE_MASK_HI;
  assign write_ctrl = write && word == ADDR_CTRL;
  assign write_retire = write && word == ADDR_RETIRE;

  assign retire_write = apb_pwdata[10] ? 11'd1024 : apb_pwdata[10:0];
  assign retire_sum = 12'(pcfg_take ? 11'd0 : pcfg_retire) + 12'(write_retire ? retire_write : 11'd0);

  always_ff @(posedge pclk) begin
    if (prst) begin
      pcfg_budget <= '0;
      pcfg_start_page <= '0;
      pcfg_die_mask <= '0;
      pcfg_fields <= '0;
      pcfg_arm <= 1'b0;
      pcfg_retire <= '0;
      pcfg_dirty <= 1'b0;
    end else begin
      if (write_budget) begin
        pcfg_budget <= apb_pwdata[15:0];
      end
      if (write_start_page) begin
        pcfg_start_page <= apb_pwdata[23:0];
      end
      if (write_mask_low) begin
        pcfg_die_mask[31:0] <= apb_pwdata;
      end
      if (write_mask_high) begin
        pcfg_die_mask[47:32] <= apb_pwdata[15:0];
      end
      pcfg_fields <= pcfg_fields | {write_mask_high, write_mask_low, write_start_page, write_budget};

      // A write in the cycle the image is taken stays pending for the next
      // one. ARM is dropped while a core reset is being answered.
      pcfg_arm <= !pcore_reset && ((pcfg_arm && !pcfg_take) || (write_ctrl && apb_pwdata[0]));
      pcfg_retire <= retire_sum > 12'd1024 ? 11'd1024 : retire_sum[10:0];
      pcfg_dirty <= (pcfg_dirty && !pcfg_take) || write_budget || write_start_page
                    || write_mask_low || write_mask_high || write_ctrl || write_retire;
    end
  end

endmodule
