// Snapshot register of eight beats, each clocked only when its beat is written.
module prc_snapshot_register (
  input           clk,
  input           rst_n,
  input           scan_en,
  input           write,
  input     [2:0] beat,
  input   [127:0] data,
  output [1023:0] vector
);

  genvar b;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_beat
      localparam [2:0] INDEX = b;

      wire        gated_clk;
      reg [127:0] slice;

      // The gate is forced open in reset so that the synchronous clear reaches the slice.
      prc_icg u_gate (
        .clk         (clk),
        .enable      ((write & (beat == INDEX)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n) begin
          slice <= 128'd0;
        end else begin
          slice <= data;
        end
      end

      assign vector[128*b +: 128] = slice;
    end
  endgenerate

endmodule
