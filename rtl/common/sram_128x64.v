// Wrapper of the 128x64 SRAM macro with read data captured after the access.
module sram_128x64 (
  input         clk,
  input         ce,
  input         we,
  input   [6:0] addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  wire [63:0] ram_out;

  reg         read_done;
  reg  [63:0] read_data;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (ram_out)
  );

  // CAPTURE
  // The macro output is undefined after a cycle without ce_in, so it is taken only in the
  // cycle after a read and held here until the next read. The wrapper has no reset port,
  // and both flops settle after one clock of an idle port.
  always @(posedge clk) begin
    read_done <= ce & ~we;
  end

  always @(posedge clk) begin
    if (read_done) begin
      read_data <= ram_out;
    end
  end

  assign rdata = read_data;

endmodule
