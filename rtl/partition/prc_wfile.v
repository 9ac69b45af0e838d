// Register file of 32 complex 40-bit accumulators with parallel read and write ports.
module prc_wfile #(
  parameter PORTS = 2
) (
  input                  clk,
  input                  rst_n,
  input  [5*PORTS-1:0]   rd_index,
  output [80*PORTS-1:0]  rd_data,
  input  [PORTS-1:0]     wr_enable,
  input  [5*PORTS-1:0]   wr_index,
  input  [80*PORTS-1:0]  wr_data
);

  reg [80*32-1:0] entries;

  // WRITE PORTS
  // A higher port wins when two ports write one entry, which the schedules never do.
  integer n;
  integer p;
  always @(posedge clk) begin
    if (!rst_n) begin
      entries <= {80*32{1'b0}};
    end else begin
      for (n = 0; n < 32; n = n + 1) begin
        for (p = 0; p < PORTS; p = p + 1) begin
          if (wr_enable[p] && wr_index[5*p +: 5] == n[4:0]) begin
            entries[80*n +: 80] <= wr_data[80*p +: 80];
          end
        end
      end
    end
  end

  // READ PORTS
  genvar r;
  generate
    for (r = 0; r < PORTS; r = r + 1) begin : g_read
      assign rd_data[80*r +: 80] = entries[80*rd_index[5*r +: 5] +: 80];
    end
  endgenerate

endmodule
