// Reset synchronizer with asynchronous capture and clocked assertion and release.
module prc_reset_sync (
  input  clk,
  input  async_rst_n,
  input  test_mode,
  output rst_n
);

  reg capture_1;
  reg capture_2;
  reg output_1;
  reg output_2;

  // CAPTURE
  // The capture flops take the assertion asynchronously so that a reset shorter than a
  // clock period, or one that arrives while the clock is stopped, is still seen.
  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      capture_1 <= 1'b0;
      capture_2 <= 1'b0;
    end else begin
      capture_1 <= 1'b1;
      capture_2 <= capture_1;
    end
  end

  // OUTPUT STAGE
  // The assertion from the capture flops is asynchronous to clk, so it passes two clocked
  // flops like the release does and every user sees both changes on one edge.
  always @(posedge clk) begin
    output_1 <= capture_2;
    output_2 <= output_1;
  end

  assign rst_n = output_2 | test_mode;

endmodule
