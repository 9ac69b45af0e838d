// Register file of the 32-element vector that a Lanczos product or a snapshot update reads.
module prc_vector_file #(
  parameter PORTS = 2
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  load,
  input  [1023:0]        load_data,
  input  [PORTS-1:0]     wr_enable,
  input  [5*PORTS-1:0]   wr_index,
  input  [32*PORTS-1:0]  wr_data,
  input  [4:0]           rd_index_x,
  output [31:0]          rd_data_x,
  input  [4:0]           rd_index_y,
  output [31:0]          rd_data_y
);

  // ELEMENTS
  // A snapshot or a start vector loads every element before it is read, so
  // the elements have no reset. Each element has its own clock gate.
  wire [1023:0] elements;

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : g_element
      reg  [31:0]      value;
      wire [PORTS-1:0] hit;
      wire             element_clk;
      reg  [31:0]      data;
      integer          p;

      genvar q;
      for (q = 0; q < PORTS; q = q + 1) begin : g_hit
        assign hit[q] = wr_enable[q] && (wr_index[5*q +: 5] == n);
      end

      always @(*) begin
        data = wr_data[31:0];
        for (p = 1; p < PORTS; p = p + 1) begin
          if (hit[p]) begin
            data = wr_data[32*p +: 32];
          end
        end
        if (load) begin
          data = load_data[32*n +: 32];
        end
      end

      prc_icg u_gate (
        .clk         (clk),
        .enable      (load | (|hit) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (element_clk)
      );

      always @(posedge element_clk) begin
        value <= data;
      end

      assign elements[32*n +: 32] = value;
    end
  endgenerate

  // READS
  // With one port both outputs carry the single read.
  assign rd_data_x = elements[32*rd_index_x +: 32];

  generate
    if (PORTS == 2) begin : g_second_read
      assign rd_data_y = elements[32*rd_index_y +: 32];
    end else begin : g_single_read
      assign rd_data_y = rd_data_x;
    end
  endgenerate

endmodule
