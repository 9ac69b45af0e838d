// Input link pin registers with a skid buffer behind a registered ready.
module prc_input_link (
  input          clk,
  input          rst_n,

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

  wire [BEAT_WIDTH-1:0] in_beat;
  wire                  accept;
  wire                  main_free;
  wire                  skid_next;

  reg                   main_valid;
  reg  [BEAT_WIDTH-1:0] main_beat;
  reg                   skid_valid;
  reg  [BEAT_WIDTH-1:0] skid_beat;
  reg                   ready;

  assign in_beat = {in_drop, in_last, in_kind, in_user, in_data};
  assign accept = in_valid & ready;
  assign main_free = ~main_valid | link_take;
  assign skid_next = ~main_free & (skid_valid | accept);

  // MAIN REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_beat <= {BEAT_WIDTH{1'b0}};
    end else if (main_free) begin
      main_valid <= skid_valid | accept;
      main_beat <= skid_valid ? skid_beat : in_beat;
    end
  end

  // SKID REGISTER
  // Ready is registered, so one beat can arrive after the main register stalls.
  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_beat <= {BEAT_WIDTH{1'b0}};
      ready <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      ready <= ~skid_next;
      if (accept & ~main_free) begin
        skid_beat <= in_beat;
      end
    end
  end

  assign in_ready = ready;
  assign link_valid = main_valid;
  assign link_data = main_beat[127:0];
  assign link_user = main_beat[135:128];
  assign link_kind = main_beat[136];
  assign link_last = main_beat[137];
  assign link_drop = main_beat[138];

endmodule
