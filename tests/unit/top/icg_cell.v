// Stand-in for the kit's clock gate cell in simulation.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg latched;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched <= ENA | SE;
    end
  end
  assign GCLK = CLK & latched;
endmodule
