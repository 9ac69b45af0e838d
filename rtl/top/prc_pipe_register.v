// Plain register stage for static and status signals along the spine.
module prc_pipe_register #(
  parameter             WIDTH       = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage <= RESET_VALUE;
    end else begin
      stage <= d;
    end
  end

  assign q = stage;

endmodule
