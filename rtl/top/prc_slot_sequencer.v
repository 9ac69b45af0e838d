// Counts slots and windows once CTRL.ENABLE is set and signals each window end.
module prc_slot_sequencer (
  input         clk,
  input         rst_n,
  input         ctrl_write,      // write to CTRL takes effect this cycle
  input         ctrl_enable,     // its ENABLE bit
  input  [23:0] slot_cycles,
  input  [7:0]  window_slots,
  output        enable,
  output [31:0] slot_count,
  output [31:0] window_count,
  output        window_end       // one cycle
);

  reg        running;
  reg [23:0] cycles_left;
  reg [7:0]  slots_done;       // slots ended in the current window
  reg [31:0] slots_started;
  reg [31:0] windows_ended;
  reg        window_pulse;

  // LIMITS
  wire [23:0] slot_reload = (slot_cycles < 24'd64) ? 24'd63 : slot_cycles - 24'd1;
  wire [7:0]  last_slot = (window_slots == 8'd0) ? 8'd0 : window_slots - 8'd1;

  // CONTROL
  // A write that clears ENABLE wins over a slot boundary in the same cycle.
  wire start = ctrl_write & ctrl_enable & ~running;
  wire stop = ctrl_write & ~ctrl_enable;
  wire boundary = running & ~stop & (cycles_left == 24'd0);
  wire window_done = boundary & (slots_done >= last_slot);

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycles_left <= 24'd0;
      slots_done <= 8'd0;
      slots_started <= 32'd0;
      windows_ended <= 32'd0;
      window_pulse <= 1'b0;
    end else begin
      window_pulse <= window_done;
      if (stop) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        cycles_left <= slot_reload;
        slots_done <= 8'd0;
        slots_started <= 32'd1;
        windows_ended <= 32'd0;
      end else if (boundary) begin
        cycles_left <= slot_reload;
        slots_started <= slots_started + 32'd1;
        if (window_done) begin
          slots_done <= 8'd0;
          windows_ended <= windows_ended + 32'd1;
        end else begin
          slots_done <= slots_done + 8'd1;
        end
      end else if (running) begin
        cycles_left <= cycles_left - 24'd1;
      end
    end
  end

  assign enable = running;
  assign slot_count = slots_started;
  assign window_count = windows_ended;
  assign window_end = window_pulse;

endmodule
