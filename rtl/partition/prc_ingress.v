// Frame handling of the input link: weight slots, snapshot beats and window ends.
module prc_ingress (
  input          clk,
  input          rst_n,

  input          link_valid,
  input  [127:0] link_data,
  input    [7:0] link_user,
  input          link_kind,
  input          link_last,
  input          link_drop,
  output         link_take,

  output         write_request,
  output         write_bank,
  output   [7:0] write_addr,
  output [127:0] write_data,
  input          write_grant,

  output         push,
  output   [8:0] push_entry,        // {bank, user}

  input          free_valid,
  input    [1:0] free_prg,
  input          free_bank,

  input          snapshot_free,
  output         snapshot_write,
  output   [2:0] snapshot_beat,
  output         snapshot_complete,

  input          run_pending,
  output         window_end
);

  localparam KIND_WEIGHT = 2'd0;
  localparam KIND_SNAPSHOT = 2'd1;
  localparam KIND_WINDOW_END = 2'd2;

  reg        frame_open;
  reg  [1:0] frame_kind;
  reg  [7:0] frame_user;
  reg        frame_bank;
  reg  [5:0] beat_count;
  reg  [3:0] next_bank;             // bank of the next frame, per PRG
  reg  [7:0] slot_busy;             // index {bank, prg}

  wire       first;
  wire [1:0] kind;
  wire [7:0] user;
  wire [1:0] prg;
  wire       bank;
  wire [5:0] beat_index;
  wire [2:0] slot_index;
  wire       is_weight;
  wire       is_snapshot;
  wire       is_window_end;
  wire       weight_ready;
  wire       snapshot_ready;
  wire       window_end_ready;
  wire       take;
  wire       weight_done;
  wire       weight_dropped;
  wire [7:0] slot_select;
  wire [7:0] free_select;
  wire       slot_claim;
  wire       slot_drop;

  // CURRENT FRAME
  assign first = ~frame_open;
  assign kind = first ? (link_kind ? (link_user[7] ? KIND_WINDOW_END : KIND_SNAPSHOT) : KIND_WEIGHT) : frame_kind;
  assign user = first ? link_user : frame_user;
  assign prg = user[1:0];
  assign bank = first ? next_bank[link_user[1:0]] : frame_bank;
  assign beat_index = first ? 6'd0 : beat_count;
  assign slot_index = {bank, prg};

  assign is_weight = kind == KIND_WEIGHT;
  assign is_snapshot = kind == KIND_SNAPSHOT;
  assign is_window_end = kind == KIND_WINDOW_END;

  // BEAT ACCEPTANCE
  // A weight frame claims its slot at the first beat, and waits there while the older frame
  // of its PRG still holds the bank.
  assign weight_ready = ~first | ~slot_busy[slot_index];
  assign snapshot_ready = ~first | snapshot_free;
  assign window_end_ready = ~link_last | (snapshot_free & ~run_pending);

  assign write_request = link_valid & is_weight & weight_ready;
  assign write_bank = bank;
  assign write_addr = {prg, beat_index};
  assign write_data = link_data;

  assign take = (write_request & write_grant)
              | (link_valid & is_snapshot & snapshot_ready)
              | (link_valid & is_window_end & window_end_ready);
  assign link_take = take;

  assign weight_done = take & is_weight & link_last & ~link_drop;
  assign weight_dropped = take & is_weight & link_last & link_drop;

  assign push = weight_done;
  assign push_entry = {bank, user};

  assign snapshot_write = take & is_snapshot;
  assign snapshot_beat = beat_index[2:0];
  assign snapshot_complete = take & is_snapshot & link_last & ~link_drop;

  assign window_end = take & is_window_end & link_last & ~link_drop;

  // FRAME STATE
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_kind <= KIND_WEIGHT;
      frame_user <= 8'd0;
      frame_bank <= 1'b0;
      beat_count <= 6'd0;
    end else if (take) begin
      frame_open <= ~link_last;
      frame_kind <= kind;
      frame_user <= user;
      frame_bank <= bank;
      beat_count <= beat_index + 6'd1;
    end
  end

  // PING-PONG PER PRG
  always @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 4'd0;
    end else if (weight_done) begin
      next_bank[prg] <= ~bank;
    end
  end

  // SLOTS
  assign slot_select = 8'd1 << slot_index;
  assign free_select = 8'd1 << {free_bank, free_prg};
  assign slot_claim = take & is_weight & first & ~(link_last & link_drop);
  assign slot_drop = weight_dropped & ~first;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 8'd0;
    end else begin
      slot_busy <= (slot_busy | (slot_claim ? slot_select : 8'd0))
                 & ~(slot_drop ? slot_select : 8'd0)
                 & ~(free_valid ? free_select : 8'd0);
    end
  end

endmodule
