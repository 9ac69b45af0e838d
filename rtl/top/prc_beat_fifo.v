// Three-entry beat queue with a clock gate on each entry.
module prc_beat_fifo #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              in_valid,
  input  [WIDTH-1:0] in_data,
  output [1:0]       count_next,  // entries held after this edge
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [1:0]       count;
  reg [WIDTH-1:0] entry_0;
  reg [WIDTH-1:0] entry_1;
  reg [WIDTH-1:0] entry_2;
  wire            entry_clock_0;
  wire            entry_clock_1;
  wire            entry_clock_2;

  wire push = in_valid;
  wire pop = out_valid & out_ready;

  assign out_valid = (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // ENTRIES
  prc_icg u_gate_0 (
    .clk         (clk),
    .enable      ((push & (write_pointer == 2'd0)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clock_0)
  );

  prc_icg u_gate_1 (
    .clk         (clk),
    .enable      ((push & (write_pointer == 2'd1)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clock_1)
  );

  prc_icg u_gate_2 (
    .clk         (clk),
    .enable      ((push & (write_pointer == 2'd2)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clock_2)
  );

  always @(posedge entry_clock_0) begin
    if (!rst_n) begin
      entry_0 <= {WIDTH{1'b0}};
    end else begin
      entry_0 <= in_data;
    end
  end

  always @(posedge entry_clock_1) begin
    if (!rst_n) begin
      entry_1 <= {WIDTH{1'b0}};
    end else begin
      entry_1 <= in_data;
    end
  end

  always @(posedge entry_clock_2) begin
    if (!rst_n) begin
      entry_2 <= {WIDTH{1'b0}};
    end else begin
      entry_2 <= in_data;
    end
  end

  // READ
  assign out_data = (read_pointer == 2'd0) ? entry_0 :
                    (read_pointer == 2'd1) ? entry_1 :
                                             entry_2;

endmodule
