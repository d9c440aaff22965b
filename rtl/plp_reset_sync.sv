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

  // In test mode the reset comes straight from the pin, so scan controls it.
  // The pin's term is a net of its own and is never merged with the
  // synchroniser's, so that with test mode held low the raw reset reaches
  // no register but the two stages above.
  (* keep *) logic reset_bypass;
  (* keep *) logic release_bypass;

  assign reset_bypass = test_mode & ~arst_n;
  assign rst = reset_bypass | (~test_mode & stage[1]);

  // Kept apart from the reset tree, so that ready and valid outputs gated by
  // it see one gate and not the tree's buffers
  assign release_bypass = test_mode & arst_n;
  assign released = release_bypass | (~test_mode & ~stage[1]);

endmodule
