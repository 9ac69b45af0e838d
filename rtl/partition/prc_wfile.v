// Register file of 32 complex 40-bit accumulators with parallel read and write ports.
module prc_wfile #(
  parameter PORTS = 2
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input  [5*PORTS-1:0]   rd_index,
  output [80*PORTS-1:0]  rd_data,
  input  [PORTS-1:0]     wr_enable,
  input  [5*PORTS-1:0]   wr_index,
  input  [80*PORTS-1:0]  wr_data
);

  // ENTRIES
  // Every run and projection writes an entry before reading it, so the
  // entries have no reset. Each entry has its own clock gate instead of a
  // hold multiplexer. A higher port wins when two ports write one entry, which
  // the schedules never do.
  wire [80*32-1:0] entries;

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : g_entry
      reg  [79:0]      value;
      wire [PORTS-1:0] hit;
      wire             entry_clk;
      reg  [79:0]      data;
      integer          p;

      genvar q;
      for (q = 0; q < PORTS; q = q + 1) begin : g_hit
        assign hit[q] = wr_enable[q] && (wr_index[5*q +: 5] == n);
      end

      always @(*) begin
        data = wr_data[79:0];
        for (p = 1; p < PORTS; p = p + 1) begin
          if (hit[p]) begin
            data = wr_data[80*p +: 80];
          end
        end
      end

      prc_icg u_gate (
        .clk         (clk),
        .enable      ((|hit) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= data;
      end

      assign entries[80*n +: 80] = value;
    end
  endgenerate

  // READ PORTS
  genvar r;
  generate
    for (r = 0; r < PORTS; r = r + 1) begin : g_read
      assign rd_data[80*r +: 80] = entries[80*rd_index[5*r +: 5] +: 80];
    end
  endgenerate

endmodule
