// APB3 slave in pclk with the pclk end of the toggle handshake to the core register block.
module prc_apb_slave (
  input         pclk,
  input         rst_n,            // presetn in pclk
  input         core_rst_n,       // rst_n in pclk

  // APB
  // The byte offset, penable and the upper write bits carry nothing for this slave: every
  // access starts from psel, and no register is wider than 24 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0] paddr,
  input         psel,
  input         penable,
  input         pwrite,
  input  [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] prdata,
  output        pready,
  output        pslverr,

  // HANDSHAKE
  output        request_toggle,
  output [9:0]  request_address,
  output        request_write,
  output [23:0] request_data,
  output        end_live,         // this end is out of reset with its request cleared
  input         acknowledge,      // clk domain
  input  [31:0] read_data,        // clk domain, steady while acknowledge is steady
  input         core_end_live     // clk domain
);

  localparam IDLE = 3'd0;
  localparam LINK = 3'd1;
  localparam WAIT = 3'd2;
  localparam HOLD = 3'd3;
  localparam DONE = 3'd4;

  // END RESET
  // The live flag drops one cycle before the request is cleared and rises one cycle after,
  // so the core end is always in reset while the request toggle changes under reset.
  wire link_rst_n = rst_n & core_rst_n;
  reg  end_rst_n;
  reg  live;

  always @(posedge pclk) begin
    if (!link_rst_n) begin
      end_rst_n <= 1'b0;
      live <= 1'b0;
    end else begin
      end_rst_n <= 1'b1;
      live <= end_rst_n;
    end
  end

  assign end_live = live;

  // CROSSING
  wire acknowledge_sync;
  wire core_live_sync;

  prc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (end_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  prc_sync #(
    .WIDTH (1)
  ) u_core_live_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_end_live),
    .q     (core_live_sync)
  );

  wire link_up = live & core_live_sync;

  // TRANSFER
  reg [2:0]  state;
  reg [2:0]  age;            // cycles since the setup phase, saturating
  reg        error;
  reg [31:0] data;
  reg        ready;
  reg        toggle;
  reg [9:0]  address;
  reg        write;
  reg [23:0] write_data;

  wire send = (state == LINK) & core_rst_n & link_up;

  always @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      age <= 3'd0;
      error <= 1'b0;
      data <= 32'd0;
      ready <= 1'b0;
    end else begin
      if (age != 3'd7) begin
        age <= age + 3'd1;
      end
      case (state)
        IDLE: begin
          // An access phase whose setup phase went unseen is taken as well, because it is
          // the access that was in progress while presetn held this slave in reset.
          if (psel) begin
            age <= 3'd1;
            data <= 32'd0;
            error <= ~core_rst_n;
            state <= core_rst_n ? LINK : HOLD;
          end
        end
        LINK: begin
          if (!core_rst_n) begin
            error <= 1'b1;
            state <= HOLD;
          end else if (link_up) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_rst_n || !link_up) begin
            error <= 1'b1;
            state <= HOLD;
          end else if (acknowledge_sync == toggle) begin
            data <= write ? 32'd0 : read_data;
            state <= HOLD;
          end
        end
        HOLD: begin
          // Every access lasts at least 6 pclk cycles, setup phase included.
          if (age >= 3'd4) begin
            ready <= 1'b1;
            if (error) begin
              data <= 32'd0;
            end
            state <= DONE;
          end
        end
        default: begin
          ready <= 1'b0;
          error <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  assign prdata = data;
  assign pready = ready;
  assign pslverr = ready & error;

  // REQUEST
  always @(posedge pclk) begin
    if (!end_rst_n) begin
      toggle <= 1'b0;
      address <= 10'd0;
      write <= 1'b0;
      write_data <= 24'd0;
    end else begin
      // The request is taken again in every LINK cycle, because an access picked up while
      // this end was still in reset has not been captured yet. The bus is steady until pready.
      if (((state == IDLE) && psel) || (state == LINK)) begin
        address <= paddr[11:2];
        write <= pwrite;
        write_data <= pwdata[23:0];
      end
      if (send) begin
        toggle <= ~toggle;
      end
    end
  end

  assign request_toggle = toggle;
  assign request_address = address;
  assign request_write = write;
  assign request_data = write_data;

endmodule
