// Core register block with the core end of the APB handshake.
module prc_registers (
  input          clk,
  input          rst_n,              // core reset
  input          apb_rst_n,          // presetn in clk

  // HANDSHAKE (pclk domain)
  input          request_toggle,
  input  [9:0]   request_address,
  input          request_write,
  input  [23:0]  request_data,
  input          pclk_end_live,
  output         acknowledge,
  output [31:0]  read_data,
  output         end_live,

  // SLOT SEQUENCER
  output         ctrl_write,
  output         ctrl_enable,
  input          enable,
  input  [31:0]  slot_count,
  input  [31:0]  window_count,
  output [23:0]  slot_cycles,
  output [7:0]   window_slots,

  // PARTITIONS
  output [4:0]   cov_shift,
  output [3:0]   lanczos_steps,
  output [15:0]  breakdown_level,
  output [15:0]  null_level,
  input  [199:0] part_status,        // registered beside each partition, {snapshots, busy, rank, vectors}

  // FRAME ERRORS
  input          weight_drop,
  input          snapshot_drop
);

  // END RESET
  // The core end is reset only once it sees the pclk end in reset, so its acknowledge
  // and read data never change while the pclk end may still sample them.
  wire pclk_live_sync;
  reg  end_rst_n;
  reg  live;

  prc_sync #(
    .WIDTH (1)
  ) u_pclk_live_sync (
    .clk   (clk),
    .rst_n (apb_rst_n),
    .d     (pclk_end_live),
    .q     (pclk_live_sync)
  );

  always @(posedge clk) begin
    if (!apb_rst_n) begin
      end_rst_n <= 1'b0;
    end else begin
      end_rst_n <= pclk_live_sync;
    end
  end

  always @(posedge clk) begin
    if (!end_rst_n) begin
      live <= 1'b0;
    end else begin
      live <= rst_n & apb_rst_n & pclk_live_sync;
    end
  end

  assign end_live = live;

  // REQUEST
  wire        request_sync;
  reg         seen;
  reg         pending;
  reg         toggle;
  reg [9:0]   address;
  reg         write;
  reg [23:0]  write_data;
  reg [31:0]  data;
  wire [31:0] read_value;

  prc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (end_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  wire accept = live & rst_n & ~pending & (request_sync != seen);
  wire perform = pending & live & rst_n;

  always @(posedge clk) begin
    if (!end_rst_n) begin
      seen <= 1'b0;
      pending <= 1'b0;
      toggle <= 1'b0;
      address <= 10'd0;
      write <= 1'b0;
      write_data <= 24'd0;
      data <= 32'd0;
    end else begin
      if (accept) begin
        seen <= request_sync;
        pending <= 1'b1;
        address <= request_address;
        write <= request_write;
        write_data <= request_data;
      end
      if (pending) begin
        pending <= 1'b0;
      end
      if (perform) begin
        toggle <= seen;
        data <= read_value;
      end
    end
  end

  assign acknowledge = toggle;
  assign read_data = data;

  // REGISTERS
  wire write_strobe = perform & write;
  wire [9:0] word = address;

  reg [23:0] slot_cycles_register;
  reg [7:0]  window_slots_register;
  reg [4:0]  cov_shift_register;
  reg [3:0]  lanczos_steps_register;
  reg [15:0] breakdown_register;
  reg [15:0] null_register;
  reg [15:0] weight_errors;
  reg [15:0] snapshot_errors;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_cycles_register <= 24'd400000;
      window_slots_register <= 8'd1;
      cov_shift_register <= 5'd8;
      lanczos_steps_register <= 4'd8;
      breakdown_register <= 16'h0010;
      null_register <= 16'h0800;
    end else if (write_strobe) begin
      case (word)
        10'h001: slot_cycles_register <= write_data[23:0];
        10'h002: window_slots_register <= write_data[7:0];
        10'h003: cov_shift_register <= write_data[4:0];
        10'h004: lanczos_steps_register <= write_data[3:0];
        10'h005: breakdown_register <= write_data[15:0];
        10'h006: null_register <= write_data[15:0];
        default: ;
      endcase
    end
  end

  // ERROR COUNTERS
  // A write clears the counter before the drop of the same cycle is counted.
  wire weight_clear = write_strobe & (word == 10'h008);
  wire snapshot_clear = write_strobe & (word == 10'h009);

  always @(posedge clk) begin
    if (!rst_n) begin
      weight_errors <= 16'd0;
      snapshot_errors <= 16'd0;
    end else begin
      if (weight_clear) begin
        weight_errors <= {15'd0, weight_drop};
      end else if (weight_drop && (weight_errors != 16'hFFFF)) begin
        weight_errors <= weight_errors + 16'd1;
      end
      if (snapshot_clear) begin
        snapshot_errors <= {15'd0, snapshot_drop};
      end else if (snapshot_drop && (snapshot_errors != 16'hFFFF)) begin
        snapshot_errors <= snapshot_errors + 16'd1;
      end
    end
  end

  // PARTITION STATUS
  wire [24:0] selected_status = part_status[25*word[2:0] +: 25];

  // READ
  reg [31:0] value;

  always @(*) begin
    value = 32'd0;
    case (word)
      10'h000: value = {31'd0, enable};
      10'h001: value = {8'd0, slot_cycles_register};
      10'h002: value = {24'd0, window_slots_register};
      10'h003: value = {27'd0, cov_shift_register};
      10'h004: value = {28'd0, lanczos_steps_register};
      10'h005: value = {16'd0, breakdown_register};
      10'h006: value = {16'd0, null_register};
      10'h008: value = {16'd0, weight_errors};
      10'h009: value = {16'd0, snapshot_errors};
      10'h00A: value = slot_count;
      10'h00B: value = window_count;
      10'h010, 10'h011, 10'h012, 10'h013,
      10'h014, 10'h015, 10'h016, 10'h017: value = {selected_status[24:9], 7'd0, selected_status[8:0]};
      10'h03F: value = 32'h50524301;
      default: value = 32'd0;
    endcase
  end

  assign read_value = value;

  // OUTPUTS
  assign ctrl_write = write_strobe & (word == 10'h000);
  assign ctrl_enable = write_data[0];
  assign slot_cycles = slot_cycles_register;
  assign window_slots = window_slots_register;
  assign cov_shift = cov_shift_register;
  assign lanczos_steps = lanczos_steps_register;
  assign breakdown_level = breakdown_register;
  assign null_level = null_register;

endmodule
