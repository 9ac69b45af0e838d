// Two-entry register slice with registered ready that delivers each beat to the consumers it needs.
module prc_spine_slice #(
  parameter WIDTH     = 8,
  parameter CONSUMERS = 1
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  in_valid,
  output                 in_ready,
  input  [WIDTH-1:0]     in_data,
  input  [CONSUMERS-1:0] out_need,   // consumers that must take the head beat
  output [CONSUMERS-1:0] out_valid,
  input  [CONSUMERS-1:0] out_ready,
  output [WIDTH-1:0]     out_data
);

  reg                 main_valid;
  reg                 skid_valid;
  reg [WIDTH-1:0]     main_data;
  reg [WIDTH-1:0]     skid_data;
  reg [CONSUMERS-1:0] taken;        // consumers that already have the head beat
  wire                main_clock;
  wire                skid_clock;

  // DELIVERY
  // A broadcast beat leaves the slice once every consumer that needs it has taken it,
  // in the same cycle or earlier.
  wire [CONSUMERS-1:0] offer = {CONSUMERS{main_valid}} & out_need & ~taken;
  wire [CONSUMERS-1:0] take = offer & out_ready;
  wire [CONSUMERS-1:0] served = taken | take | ~out_need;
  wire                 pop = main_valid & (&served);

  assign out_valid = offer;
  assign out_data = main_data;

  // CONTROL
  wire load = in_valid & ~skid_valid;
  wire main_load = (pop | ~main_valid) & (skid_valid | load);
  wire skid_load = load & main_valid & ~pop;

  assign in_ready = ~skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      taken <= {CONSUMERS{1'b0}};
    end else begin
      if (pop | ~main_valid) begin
        main_valid <= skid_valid | load;
      end
      if (skid_valid) begin
        skid_valid <= ~pop;
      end else begin
        skid_valid <= skid_load;
      end
      if (pop) begin
        taken <= {CONSUMERS{1'b0}};
      end else begin
        taken <= taken | take;
      end
    end
  end

  // DATA
  prc_icg u_main_gate (
    .clk         (clk),
    .enable      (main_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (main_clock)
  );

  prc_icg u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always @(posedge main_clock) begin
    if (!rst_n) begin
      main_data <= {WIDTH{1'b0}};
    end else begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  always @(posedge skid_clock) begin
    if (!rst_n) begin
      skid_data <= {WIDTH{1'b0}};
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
