// Scan lockup latch of the kit, transparent while the clock is low.
module prc_lockup (
  input  clk,
  input  d,
  output q
);

  DLLx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
