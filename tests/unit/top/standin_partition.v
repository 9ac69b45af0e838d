// Stand-in partition for the top's unit test: weight frames come back unchanged after a delay.
module precoder_partition (
  input          clk,
  input          rst_n,
  input  [127:0] in_data,
  input  [7:0]   in_user,
  input          in_valid,
  output         in_ready,
  input          in_kind,
  input          in_last,
  input          in_drop,
  output [127:0] out_data,
  output [7:0]   out_user,
  output         out_last,
  output         out_valid,
  input          out_ready,
  input  [4:0]   cfg_cov_shift,
  input  [3:0]   cfg_lanczos_steps,
  input  [15:0]  cfg_breakdown_level,
  input  [15:0]  cfg_null_level,
  output [3:0]   status_vectors,
  output [3:0]   status_rank,
  output         status_busy,
  output [15:0]  status_snapshots,
  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);
  parameter DELAY = 20;
  integer ready_percent = 100;   // set by the testbench
  integer out_percent = 100;

  // input register at the pins
  reg [127:0] r_data; reg [7:0] r_user; reg r_valid, r_kind, r_last, r_drop;
  reg ready_q;
  always @(posedge clk) begin
    if (!rst_n) begin r_valid <= 0; r_data <= 0; r_user <= 0; r_kind <= 0; r_last <= 0; r_drop <= 0; end
    else begin
      r_valid <= in_valid & in_ready;
      r_data <= in_data; r_user <= in_user; r_kind <= in_kind; r_last <= in_last; r_drop <= in_drop;
    end
  end

  // frame store
  reg [136:0] store [0:1023];
  integer wr, frame_start, committed_end;
  integer frame_end_q [0:63];
  integer frame_time_q [0:63];
  integer fq_head, fq_tail;
  integer rd;
  integer now;
  integer snapshots, window_snapshots, last_window_snapshots, window_ends, snapshot_drops;
  integer protocol_errors;
  integer cur_kind, cur_user, in_frame;
  integer used;
  reg [31:0] lfsr;

  assign in_ready = ready_q;

  always @(posedge clk) begin
    now = now + 1;
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (!rst_n) begin
      wr = 0; frame_start = 0; fq_head = 0; fq_tail = 0; rd = 0;
      snapshots = 0; window_snapshots = 0; last_window_snapshots = 0; window_ends = 0; snapshot_drops = 0;
      in_frame = 0; ready_q <= 0;
    end else begin
      if (r_valid) begin
        if (in_frame && (cur_kind != r_kind || cur_user != r_user)) protocol_errors = protocol_errors + 1;
        if (r_drop && !r_last) protocol_errors = protocol_errors + 1;
        if (!in_frame) begin cur_kind = r_kind; cur_user = r_user; end
        in_frame = !r_last;
        if (r_kind == 0) begin
          store[wr % 1024] = {r_user, r_last, r_data};
          wr = wr + 1;
          if (r_last) begin
            if (r_drop) wr = frame_start;
            else begin
              frame_end_q[fq_tail % 64] = wr;
              frame_time_q[fq_tail % 64] = now + DELAY;
              fq_tail = fq_tail + 1;
            end
            frame_start = wr;
          end
        end else begin
          if (r_user[7]) begin
            if (!r_last || r_drop || r_data != 0 || r_user != 8'h80) protocol_errors = protocol_errors + 1;
            window_ends = window_ends + 1;
            last_window_snapshots = window_snapshots;
            window_snapshots = 0;
          end else if (r_last) begin
            if (r_drop) snapshot_drops = snapshot_drops + 1;
            else begin snapshots = snapshots + 1; window_snapshots = window_snapshots + 1; end
          end
        end
      end
      used = wr - rd;
      ready_q <= (used < 1024 - 8) && (($unsigned(lfsr) % 100) < ready_percent);
    end
  end

  // output
  reg [136:0] o_word; reg o_valid;
  reg [136:0] next_word; reg next_valid;
  always @(posedge clk) begin
    if (!rst_n) begin o_valid <= 0; o_word <= 0; end
    else begin
      next_valid = o_valid; next_word = o_word;
      if (o_valid && out_ready) next_valid = 0;
      if (!next_valid && fq_head != fq_tail && now >= frame_time_q[fq_head % 64] && (($unsigned(lfsr >> 7) % 100) < out_percent)) begin
        next_word = store[rd % 1024];
        next_valid = 1;
        rd = rd + 1;
        if (rd == frame_end_q[fq_head % 64]) fq_head = fq_head + 1;
      end
      o_valid <= next_valid; o_word <= next_word;
    end
  end
  assign out_valid = o_valid;
  assign out_data = o_word[127:0];
  assign out_last = o_word[128];
  assign out_user = o_word[136:129];

  assign status_vectors = window_ends[3:0];
  assign status_rank = snapshot_drops[3:0];
  assign status_busy = (fq_head != fq_tail);
  assign status_snapshots = last_window_snapshots[15:0];

  // scan: one flop per chain
  reg [3:0] scan_q;
  always @(posedge clk) if (scan_en) scan_q <= scan_in;
  assign scan_out = scan_q;

  initial begin now = 0; protocol_errors = 0; lfsr = 32'h1234567; end
endmodule
