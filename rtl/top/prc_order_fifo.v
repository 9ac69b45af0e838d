// Queue of partition numbers in the order in which weight frames completed at the port.
module prc_order_fifo (
  input        clk,
  input        rst_n,
  input        write,
  input  [2:0] write_partition,
  output       full,
  output       head_valid,
  output [2:0] head_partition,
  input        pop
);

  reg [2:0] entry [0:31];
  reg [4:0] write_pointer;
  reg [4:0] read_pointer;
  reg [5:0] count;
  integer   index;

  assign full = count[5];
  assign head_valid = (count != 6'd0);
  assign head_partition = entry[read_pointer];

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + {5'd0, write} - {5'd0, pop};
    end
  end

  // ENTRIES
  always @(posedge clk) begin
    for (index = 0; index < 32; index = index + 1) begin
      if (!rst_n) begin
        entry[index] <= 3'd0;
      end else if (write && (write_pointer == index[4:0])) begin
        entry[index] <= write_partition;
      end
    end
  end

endmodule
