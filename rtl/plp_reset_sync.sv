// Reset synchroniser, asynchronous assert and synchronous release
module plp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst,
  output logic released
);

  logic [1:0] stage;

  // These two flops are the only asynchronously reset, non-scan registers
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  // In test mode the reset comes straight from the pin, so scan controls it
  assign rst = test_mode ? ~arst_n : stage[1];

  // Kept apart from the reset tree, so that ready and valid outputs gated by
  // it see one gate and not the tree's buffers
  assign released = test_mode ? arst_n : ~stage[1];

endmodule
