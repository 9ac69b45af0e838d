// Egress of projected frames: bank reads, a four-beat buffer and the output register.
module prc_egress (
  input              clk,
  input              rst_n,
  input              rst_data_n,

  input              read_valid,
  input        [8:0] read_entry,      // {bank, user}
  output             read_advance,

  output             read_request,
  output             read_bank,
  output       [7:0] read_addr,
  input              read_grant,
  input      [127:0] bank0_rdata,
  input      [127:0] bank1_rdata,

  output reg [127:0] out_data,
  output reg   [7:0] out_user,
  output reg         out_last,
  output reg         out_valid,
  input              out_ready,

  output             free_valid,
  output       [1:0] free_prg,
  output             free_bank
);

  localparam TAG_WIDTH = 10;          // {bank, last, user}

  reg        [5:0] read_beat;
  reg        [2:0] reserved;          // buffer entries and reads in flight
  reg              stage1_valid;
  reg [TAG_WIDTH-1:0] stage1_tag;
  reg              stage2_valid;
  reg [TAG_WIDTH-1:0] stage2_tag;

  reg      [511:0] buffer_data;     // four beats
  reg [4*TAG_WIDTH-1:0] buffer_tag;
  reg        [1:0] buffer_head;
  reg        [1:0] buffer_tail;
  reg        [2:0] buffer_count;
  reg              out_bank;

  wire             read_last;
  wire             issued;
  wire             load;
  wire             take;
  wire      [127:0] read_data;

  integer i;

  // BANK READS
  // Credit counts only registered state, so up to four beats are reserved and a steady
  // stream still leaves one beat a cycle.
  assign read_last = read_beat == {read_entry[7:5], 3'b111};
  assign read_request = read_valid & (reserved != 3'd4);
  assign read_bank = read_entry[8];
  assign read_addr = {read_entry[1:0], read_beat};
  assign issued = read_request & read_grant;
  assign read_advance = issued & read_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 6'd0;
    end else if (issued) begin
      read_beat <= read_last ? 6'd0 : read_beat + 6'd1;
    end
  end

  // READ PIPELINE
  // The wrapper holds read data only until the next read of its bank, so each beat is
  // taken exactly two cycles after its read.
  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_tag <= {TAG_WIDTH{1'b0}};
      stage2_valid <= 1'b0;
      stage2_tag <= {TAG_WIDTH{1'b0}};
    end else begin
      stage1_valid <= issued;
      stage1_tag <= {read_entry[8], read_last, read_entry[7:0]};
      stage2_valid <= stage1_valid;
      stage2_tag <= stage1_tag;
    end
  end

  assign read_data = stage2_tag[9] ? bank1_rdata : bank0_rdata;

  // BUFFER
  assign take = out_valid & out_ready;
  assign load = (buffer_count != 3'd0) & (~out_valid | out_ready);

  always @(posedge clk) begin
    if (!rst_data_n) begin
      buffer_data <= 512'd0;
      buffer_tag <= {4*TAG_WIDTH{1'b0}};
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        if (stage2_valid && buffer_tail == i[1:0]) begin
          buffer_data[128*i +: 128] <= read_data;
          buffer_tag[TAG_WIDTH*i +: TAG_WIDTH] <= stage2_tag;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
      reserved <= 3'd0;
    end else begin
      if (stage2_valid) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (load) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, stage2_valid} - {2'd0, load};
      reserved <= reserved + {2'd0, issued} - {2'd0, load};
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_user <= 8'd0;
      out_last <= 1'b0;
      out_bank <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_user <= buffer_tag[TAG_WIDTH*buffer_head +: 8];
      out_last <= buffer_tag[TAG_WIDTH*buffer_head + 8];
      out_bank <= buffer_tag[TAG_WIDTH*buffer_head + 9];
    end else if (take) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_data_n) begin
      out_data <= 128'd0;
    end else if (load) begin
      out_data <= buffer_data[128*buffer_head +: 128];
    end
  end

  // SLOT RELEASE
  assign free_valid = take & out_last;
  assign free_prg = out_user[1:0];
  assign free_bank = out_bank;

endmodule
