// Snapshot port registers, framing by tlast, skid queue and the in-band window end marker.
module prc_snapshot_ingress (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          accept_enable,   // core out of reset
  input          window_end,      // one cycle per ended window

  // PORT
  input  [127:0] s_tdata,
  input          s_tvalid,
  output         s_tready,
  input          s_tlast,
  input  [2:0]   s_tuser,

  // SPINE SIDE
  output         out_valid,
  input          out_ready,
  output [133:0] out_beat,        // {target, marker, last, drop, data}

  // FRAME EVENTS
  output         frame_drop       // malformed frame ended, one cycle
);

  // WINDOW ENDS
  // Every accepted beat carries the number of window ends seen before it, so a marker
  // goes out ahead of exactly those frames whose first beat came after its window end.
  reg  [7:0] ended_count;
  reg  [7:0] sent_count;
  wire [7:0] pending_count = ended_count - sent_count;

  // PORT REGISTER
  reg [127:0] port_data;
  reg         port_valid;
  reg         port_last;
  reg [2:0]   port_user;
  reg [7:0]   port_tag;
  reg         ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_data <= 128'd0;
      port_valid <= 1'b0;
      port_last <= 1'b0;
      port_user <= 3'd0;
      port_tag <= 8'd0;
    end else begin
      port_data <= s_tdata;
      port_valid <= s_tvalid & ready;
      port_last <= s_tlast;
      port_user <= s_tuser;
      port_tag <= ended_count;
    end
  end

  assign s_tready = ready;

  // FRAMING
  reg       in_frame;
  reg       discard;       // dropping beats up to the next tlast
  reg [2:0] beat_count;
  reg [2:0] frame_target;

  wire       first = ~in_frame;
  wire [2:0] target = first ? port_user : frame_target;
  wire       at_end = (beat_count == 3'd7);
  wire       beat_last = port_last | at_end;
  wire       beat_drop = port_last ^ at_end;
  wire       forward = port_valid & ~discard;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
      beat_count <= 3'd0;
      frame_target <= 3'd0;
    end else if (port_valid) begin
      if (discard) begin
        discard <= ~port_last;
      end else begin
        if (first) begin
          frame_target <= port_user;
        end
        if (beat_last) begin
          in_frame <= 1'b0;
          beat_count <= 3'd0;
          discard <= ~port_last;
        end else begin
          in_frame <= 1'b1;
          beat_count <= beat_count + 3'd1;
        end
      end
    end
  end

  reg dropped;

  always @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= forward & beat_last & beat_drop;
    end
  end

  assign frame_drop = dropped;

  // SKID QUEUE
  wire [1:0]   queue_count_next;
  wire         head_valid;
  wire         head_ready;
  wire [141:0] head;

  prc_beat_fifo #(
    .WIDTH (142)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (forward),
    .in_data    ({port_tag, first, target, beat_last, beat_drop, port_data}),
    .count_next (queue_count_next),
    .out_valid  (head_valid),
    .out_ready  (head_ready),
    .out_data   (head)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accept_enable & ({1'b0, queue_count_next} + {2'b00, ready} <= 3'd2);
    end
  end

  // MARKER INSERTION
  wire [7:0] head_tag = head[141:134];
  wire       head_first = head[133];
  reg        out_in_frame;  // a frame is part way out of the queue

  wire marker_due = (pending_count != 8'd0) & ~out_in_frame &
                    (head_valid ? (head_first & (head_tag != sent_count)) : ~port_valid);
  wire marker_sent = marker_due & out_ready;
  wire beat_sent = ~marker_due & head_valid & out_ready;

  assign head_ready = out_ready & ~marker_due;
  assign out_valid = marker_due | head_valid;
  assign out_beat = marker_due ? {3'd0, 1'b1, 1'b1, 1'b0, 128'd0} : {head[132:130], 1'b0, head[129:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      ended_count <= 8'd0;
      sent_count <= 8'd0;
      out_in_frame <= 1'b0;
    end else begin
      // A window end is lost only when 255 are already pending behind one stalled frame.
      if (window_end & (pending_count != 8'hFF)) begin
        ended_count <= ended_count + 8'd1;
      end
      if (marker_sent) begin
        sent_count <= sent_count + 8'd1;
      end
      if (beat_sent) begin
        out_in_frame <= ~head[129];
      end
    end
  end

endmodule
