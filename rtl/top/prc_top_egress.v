// Collects projected frames from the partitions' output links in the order queue's order.
module prc_top_egress (
  input           clk,
  input           rst_n,
  input           scan_en,

  // PARTITION OUTPUT LINKS
  input  [1023:0] link_data,      // partition n at [128n +: 128]
  input  [63:0]   link_user,      // partition n at [8n +: 8]
  input  [7:0]    link_last,
  input  [7:0]    link_valid,
  output [7:0]    link_ready,

  // ORDER QUEUE
  input           order_valid,
  input  [2:0]    order_partition,
  output          order_pop,

  // PORT
  output [127:0]  m_tdata,
  output          m_tvalid,
  input           m_tready,
  output          m_tlast,
  output [7:0]    m_tuser
);

  // SELECTION
  // One frame moves at a time: the next partition in order is selected only after the
  // last beat of the current frame has reached the collection stage, and a partition
  // sends nothing past the end of its current frame, so the column slices hold no beats
  // of other frames.
  reg        current_valid;
  reg  [2:0] current;
  reg        current_sent;     // the last beat of the current frame has left its partition
  wire       collect_ready;

  // COLUMN SLICES
  // Partitions c and c + 4 share the slice of column c.
  wire [3:0]   column_in_ready;
  wire [3:0]   column_valid;
  wire [547:0] column_word;       // column c at [137c +: 137], {user, last, data}
  wire [3:0]   column_take;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : column
      wire         south = current[2];
      wire [2:0]   source = {south, c[1:0]};
      wire         source_valid = current_valid & ~current_sent & (current[1:0] == c) & link_valid[source];

      prc_spine_slice #(
        .WIDTH     (137),
        .CONSUMERS (1)
      ) u_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (source_valid),
        .in_ready  (column_in_ready[c]),
        .in_data   ({link_user[8*source +: 8], link_last[source], link_data[128*source +: 128]}),
        .out_need  (1'b1),
        .out_valid (column_valid[c]),
        .out_ready (column_take[c]),
        .out_data  (column_word[137*c +: 137])
      );

      assign link_ready[c] = current_valid & ~current_sent & (current == c) & column_in_ready[c];
      assign link_ready[c + 4] = current_valid & ~current_sent & (current == c + 4) & column_in_ready[c];
    end
  endgenerate

  wire [136:0] selected_word = column_word[137*current[1:0] +: 137];
  wire         selected_valid = current_valid & column_valid[current[1:0]];
  wire         take = selected_valid & collect_ready;
  wire         advance = ~current_valid | (take & selected_word[128]);

  assign column_take = {4{take}} & (4'd1 << current[1:0]);
  assign order_pop = advance & order_valid;

  wire link_last_sent = |(link_valid & link_ready & link_last);

  always @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current <= 3'd0;
      current_sent <= 1'b0;
    end else if (advance) begin
      current_valid <= order_valid;
      current <= order_partition;
      current_sent <= 1'b0;
    end else if (link_last_sent) begin
      current_sent <= 1'b1;
    end
  end

  // COLLECTION AND OUTPUT REGISTER
  wire         output_ready;
  wire         output_valid;
  wire [136:0] collect_word;
  wire         collect_valid;
  wire [136:0] output_word;

  prc_spine_slice #(
    .WIDTH     (137),
    .CONSUMERS (1)
  ) u_collect (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (selected_valid),
    .in_ready  (collect_ready),
    .in_data   (selected_word),
    .out_need  (1'b1),
    .out_valid (collect_valid),
    .out_ready (output_ready),
    .out_data  (collect_word)
  );

  // The output register takes tready straight from the pin, because a registered copy
  // would learn of a transfer one cycle too late to present the next beat.
  prc_spine_slice #(
    .WIDTH     (137),
    .CONSUMERS (1)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (collect_valid),
    .in_ready  (output_ready),
    .in_data   (collect_word),
    .out_need  (1'b1),
    .out_valid (output_valid),
    .out_ready (m_tready),
    .out_data  (output_word)
  );

  assign m_tvalid = output_valid;
  assign m_tuser = output_word[136:129];
  assign m_tlast = output_word[128];
  assign m_tdata = output_word[127:0];

endmodule
