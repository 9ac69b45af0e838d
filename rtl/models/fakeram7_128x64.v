// Simulation model of the kit's 128x64 SRAM macro in which a write replaces the word.
module fakeram7_128x64 (
  input           clk,
  input           ce_in,
  input           we_in,
  input     [6:0] addr_in,
  input    [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:127];

  integer index;

  // ACCESS
  // An unknown enable, write enable or address corrupts the whole array and the read port,
  // so that a bench cannot pass on an access that the macro would not define.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      for (index = 0; index < 128; index = index + 1) begin
        memory[index] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
