// Register file of the 32-element vector that a Lanczos product or a snapshot update reads.
module prc_vector_file #(
  parameter PORTS = 2
) (
  input                  clk,
  input                  rst_n,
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

  reg [1023:0] elements;

  // WRITES
  integer n;
  integer p;
  always @(posedge clk) begin
    if (!rst_n) begin
      elements <= 1024'd0;
    end else if (load) begin
      elements <= load_data;
    end else begin
      for (n = 0; n < 32; n = n + 1) begin
        for (p = 0; p < PORTS; p = p + 1) begin
          if (wr_enable[p] && wr_index[5*p +: 5] == n[4:0]) begin
            elements[32*n +: 32] <= wr_data[32*p +: 32];
          end
        end
      end
    end
  end

  // READS
  assign rd_data_x = elements[32*rd_index_x +: 32];
  assign rd_data_y = elements[32*rd_index_y +: 32];

endmodule
