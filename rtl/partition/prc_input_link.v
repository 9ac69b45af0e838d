// Input link pin registers and a four-beat queue behind a registered ready.
module prc_input_link (
  input          clk,
  input          rst_n,
  input          rst_data_n,

  input  [127:0] in_data,
  input    [7:0] in_user,
  input          in_valid,
  output         in_ready,
  input          in_kind,
  input          in_last,
  input          in_drop,

  output         link_valid,
  output [127:0] link_data,
  output   [7:0] link_user,
  output         link_kind,
  output         link_last,
  output         link_drop,
  input          link_take
);

  localparam BEAT_WIDTH = 139;

  reg                   ready;
  reg                   pin_valid;
  reg  [BEAT_WIDTH-1:0] pin_beat;
  reg  [BEAT_WIDTH-1:0] entry_0;
  reg  [BEAT_WIDTH-1:0] entry_1;
  reg  [BEAT_WIDTH-1:0] entry_2;
  reg  [BEAT_WIDTH-1:0] entry_3;
  reg             [1:0] write_ptr;
  reg             [1:0] read_ptr;
  reg             [2:0] count;

  wire            [2:0] occupied;
  wire [BEAT_WIDTH-1:0] head;

  // PIN REGISTERS
  always @(posedge clk) begin
    if (!rst_data_n) begin
      pin_beat <= {BEAT_WIDTH{1'b0}};
    end else begin
      pin_beat <= {in_drop, in_last, in_kind, in_user, in_data};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid & ready;
    end
  end

  // READY
  // Ready looks only at registered state and ignores this cycle's take, so the queue
  // needs four entries to keep one beat a cycle flowing through the pin register.
  assign occupied = count + {2'd0, pin_valid};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (occupied + {2'd0, ready}) <= 3'd3;
    end
  end

  // QUEUE
  always @(posedge clk) begin
    if (!rst_data_n) begin
      entry_0 <= {BEAT_WIDTH{1'b0}};
      entry_1 <= {BEAT_WIDTH{1'b0}};
      entry_2 <= {BEAT_WIDTH{1'b0}};
      entry_3 <= {BEAT_WIDTH{1'b0}};
    end else if (pin_valid) begin
      if (write_ptr == 2'd0) begin
        entry_0 <= pin_beat;
      end
      if (write_ptr == 2'd1) begin
        entry_1 <= pin_beat;
      end
      if (write_ptr == 2'd2) begin
        entry_2 <= pin_beat;
      end
      if (write_ptr == 2'd3) begin
        entry_3 <= pin_beat;
      end
    end
  end

  // The take of the ingress moves only the read pointer and the count.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pin_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (link_take) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, pin_valid} - {2'd0, link_take};
    end
  end

  assign head = read_ptr[1] ? (read_ptr[0] ? entry_3 : entry_2) : (read_ptr[0] ? entry_1 : entry_0);

  assign in_ready = ready;
  assign link_valid = count != 3'd0;
  assign link_data = head[127:0];
  assign link_user = head[135:128];
  assign link_kind = head[136];
  assign link_last = head[137];
  assign link_drop = head[138];

endmodule
