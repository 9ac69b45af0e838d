// Weight port registers, framing by tlast and the skid queue in front of the spine.
module prc_weight_ingress (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          accept_enable,   // core out of reset and the order queue not full

  // PORT
  input  [127:0] s_tdata,
  input          s_tvalid,
  output         s_tready,
  input          s_tlast,
  input  [7:0]   s_tuser,

  // SPINE SIDE
  output         out_valid,
  input          out_ready,
  output [137:0] out_beat,        // {user, last, drop, data}

  // FRAME EVENTS
  output         frame_good,      // well-formed frame completed, one cycle
  output [2:0]   frame_partition,
  output         frame_drop       // malformed frame ended, one cycle
);

  // PORT REGISTER
  reg [127:0] port_data;
  reg         port_valid;
  reg         port_last;
  reg [7:0]   port_user;
  reg         ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_data <= 128'd0;
      port_valid <= 1'b0;
      port_last <= 1'b0;
      port_user <= 8'd0;
    end else begin
      port_data <= s_tdata;
      port_valid <= s_tvalid & ready;
      port_last <= s_tlast;
      port_user <= s_tuser;
    end
  end

  assign s_tready = ready;

  // FRAMING
  reg       in_frame;
  reg       discard;       // dropping beats up to the next tlast
  reg [5:0] beat_count;
  reg [7:0] frame_user;

  wire       first = ~in_frame;
  wire [7:0] user = first ? port_user : frame_user;
  wire [5:0] final_beat = {user[7:5], 3'b111};
  wire       at_end = (beat_count == final_beat);
  wire       beat_last = port_last | at_end;
  wire       beat_drop = port_last ^ at_end;
  wire       forward = port_valid & ~discard;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
      beat_count <= 6'd0;
      frame_user <= 8'd0;
    end else if (port_valid) begin
      if (discard) begin
        discard <= ~port_last;
      end else begin
        if (first) begin
          frame_user <= port_user;
        end
        if (beat_last) begin
          in_frame <= 1'b0;
          beat_count <= 6'd0;
          discard <= ~port_last;
        end else begin
          in_frame <= 1'b1;
          beat_count <= beat_count + 6'd1;
        end
      end
    end
  end

  // FRAME EVENTS
  reg       good;
  reg [2:0] good_partition;
  reg       dropped;

  always @(posedge clk) begin
    if (!rst_n) begin
      good <= 1'b0;
      good_partition <= 3'd0;
      dropped <= 1'b0;
    end else begin
      good <= forward & port_last & at_end;
      good_partition <= user[4:2];
      dropped <= forward & beat_last & beat_drop;
    end
  end

  assign frame_good = good;
  assign frame_partition = good_partition;
  assign frame_drop = dropped;

  // SKID QUEUE
  // The port register cannot stall, so tready is granted only while the queue can take
  // both the beat in the port register and one more accepted at the next edge.
  wire [1:0] queue_count_next;

  prc_beat_fifo #(
    .WIDTH (138)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (forward),
    .in_data    ({user, beat_last, beat_drop, port_data}),
    .count_next (queue_count_next),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_beat)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accept_enable & ({1'b0, queue_count_next} + {2'b00, ready} <= 3'd2);
    end
  end

endmodule
