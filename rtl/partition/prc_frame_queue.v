// Queue of completed weight frames, with positions for projection and for reading.
module prc_frame_queue (
  input        clk,
  input        rst_n,

  input        push,
  input  [8:0] push_entry,          // {bank, user}

  output       project_valid,
  output [5:0] project_entry,       // {bank, layers - 1, prg}
  input        project_advance,

  output       read_valid,
  output [8:0] read_entry,
  input        read_advance
);

  reg [71:0] entries;               // eight entries of {bank, user}
  reg [3:0] tail;
  reg [3:0] project_ptr;
  reg [3:0] read_ptr;

  integer i;


  // ENTRIES
  // A frame keeps its slot until its last beat leaves, and a partition has eight slots, so
  // a push never overwrites an entry that is still to be read.
  always @(posedge clk) begin
    if (!rst_n) begin
      entries <= 72'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        if (push && tail[2:0] == i[2:0]) begin
          entries[9*i +: 9] <= push_entry;
        end
      end
    end
  end

  // POSITIONS
  always @(posedge clk) begin
    if (!rst_n) begin
      tail <= 4'd0;
      project_ptr <= 4'd0;
      read_ptr <= 4'd0;
    end else begin
      if (push) begin
        tail <= tail + 4'd1;
      end
      if (project_advance) begin
        project_ptr <= project_ptr + 4'd1;
      end
      if (read_advance) begin
        read_ptr <= read_ptr + 4'd1;
      end
    end
  end

  assign project_valid = project_ptr != tail;
  assign project_entry = {entries[9*project_ptr[2:0] + 5 +: 4], entries[9*project_ptr[2:0] +: 2]};
  assign read_valid = read_ptr != project_ptr;
  assign read_entry = entries[9*read_ptr[2:0] +: 9];

endmodule
