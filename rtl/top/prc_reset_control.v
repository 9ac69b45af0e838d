// Reset synchronizers of both clocks and the core reset pipeline to the partitions.
module prc_reset_control (
  input        clk,
  input        pclk,
  input        rst_n,
  input        presetn,
  input        test_mode,
  output       core_early_rst_n,   // synchronizer output, for gating the stream ports
  output       core_rst_n,         // the top's own core flops
  output [7:0] partition_rst_n,
  output       stream_enable,      // ports may accept beats
  output       pclk_rst_n,         // presetn in pclk
  output       pclk_core_rst_n,    // rst_n in pclk
  output       clk_apb_rst_n       // presetn in clk
);

  // SYNCHRONIZERS
  wire core_sync_rst_n;

  prc_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_sync_rst_n)
  );

  prc_reset_sync u_apb_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (pclk_rst_n)
  );

  prc_reset_sync u_core_in_pclk_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (pclk_core_rst_n)
  );

  prc_reset_sync u_apb_in_clk_sync (
    .clk         (clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (clk_apb_rst_n)
  );

  assign core_early_rst_n = core_sync_rst_n;

  // CORE PIPELINE
  // Every partition gets its reset through the same three stages: root, column and a
  // stage beside the partition.
  reg       root_rst_n;
  reg [3:0] column_rst_n;
  reg [7:0] station_rst_n;
  reg [3:0] release_delay;

  always @(posedge clk) begin
    if (!core_sync_rst_n) begin
      root_rst_n <= 1'b0;
    end else begin
      root_rst_n <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!root_rst_n) begin
      column_rst_n <= 4'd0;
      station_rst_n <= 8'd0;
      release_delay <= 4'd0;
    end else begin
      column_rst_n <= 4'hF;
      station_rst_n <= {column_rst_n, column_rst_n};
      release_delay <= {release_delay[2:0], station_rst_n[0]};
    end
  end

  assign core_rst_n = root_rst_n;
  assign partition_rst_n = station_rst_n;

  // The ports open 4 cycles after the partitions leave reset.
  assign stream_enable = release_delay[3];

endmodule
