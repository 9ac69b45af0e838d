// Merges the weight and snapshot streams frame by frame onto one partition's input link.
module prc_drop_register (
  input          clk,
  input          rst_n,
  input          scan_en,

  // WEIGHT STREAM
  input          weight_valid,
  output         weight_ready,
  input  [137:0] weight_beat,     // {user, last, drop, data}

  // SNAPSHOT STREAM
  input          snapshot_valid,
  output         snapshot_ready,
  input  [133:0] snapshot_beat,   // {target, marker, last, drop, data}

  // INPUT LINK
  output [127:0] link_data,
  output [7:0]   link_user,
  output         link_valid,
  input          link_ready,
  output         link_kind,
  output         link_last,
  output         link_drop
);

  reg  owner_snapshot;   // stream of the frame part way through
  reg  locked;           // a frame is part way through
  reg  prefer_snapshot;  // stream that goes first when both wait between frames
  reg  link_full;
  reg  [138:0] link_word;
  wire link_clock;

  // ARBITRATION
  // Between frames a waiting stream is taken in the same cycle, and when both wait the
  // one that did not send the last frame goes first.
  wire register_ready = ~link_full | link_ready;
  wire choose_snapshot = locked ? owner_snapshot : snapshot_valid & (~weight_valid | prefer_snapshot);

  assign weight_ready = register_ready & ~choose_snapshot;
  assign snapshot_ready = register_ready & choose_snapshot;

  wire take = choose_snapshot ? snapshot_valid & register_ready : weight_valid & register_ready;
  wire take_last = choose_snapshot ? snapshot_beat[129] : weight_beat[129];

  always @(posedge clk) begin
    if (!rst_n) begin
      owner_snapshot <= 1'b0;
      locked <= 1'b0;
      prefer_snapshot <= 1'b0;
      link_full <= 1'b0;
    end else begin
      if (take) begin
        locked <= ~take_last;
        owner_snapshot <= choose_snapshot;
      end
      if (take & take_last) begin
        prefer_snapshot <= ~choose_snapshot;
      end
      link_full <= take | (link_full & ~link_ready);
    end
  end

  // LINK REGISTER
  wire [138:0] weight_word = {weight_beat[137:130], 1'b0, weight_beat[129:0]};
  wire [7:0]   snapshot_user = {snapshot_beat[130], 4'd0, snapshot_beat[133:131]};
  wire [138:0] snapshot_word = {snapshot_user, 1'b1, snapshot_beat[129:0]};

  prc_icg u_link_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (link_clock)
  );

  always @(posedge link_clock) begin
    if (!rst_n) begin
      link_word <= 139'd0;
    end else begin
      link_word <= choose_snapshot ? snapshot_word : weight_word;
    end
  end

  assign link_valid = link_full;
  assign link_user = link_word[138:131];
  assign link_kind = link_word[130];
  assign link_last = link_word[129];
  assign link_drop = link_word[128];
  assign link_data = link_word[127:0];

endmodule
