module tb_mac_lane;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg  [1:0]  in_op = 2'd0;
  reg         in_conj_a = 1'b0;
  reg         in_conj_b = 1'b0;
  reg  [35:0] in_a = 36'd0;
  reg  [35:0] in_b = 36'd0;
  reg  [79:0] in_addend = 80'd0;
  reg  [7:0]  in_tag = 8'd0;
  wire        out_valid;
  wire [79:0] out_result;
  wire [7:0]  out_tag;

  always #5 clk = ~clk;

  prc_mac_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_conj_a  (in_conj_a),
    .in_conj_b  (in_conj_b),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_addend  (in_addend),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_result (out_result),
    .out_tag    (out_tag)
  );

  reg [167:0] ops [0:8191];
  string      directory;
  integer     results;
  integer     index;
  integer     gap;
  integer     issued;
  integer     latency;
  integer     issue_time;

  always @(posedge clk) begin
    if (out_valid) begin
      $fdisplay(results, "%020x %02x", out_result, out_tag);
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({directory, "/mac_ops.hex"}, ops);
    results = $fopen({directory, "/mac_results.txt"}, "w");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // LATENCY
    in_valid <= 1'b1;
    in_op <= 2'd0;
    in_a <= 36'd1;
    in_b <= 36'd1;
    in_tag <= 8'hff;
    @(posedge clk);
    in_valid <= 1'b0;
    latency = 1;
    while (!out_valid) begin
      @(posedge clk);
      latency = latency + 1;
    end
    if (latency != 3) begin
      $display("FAIL latency %0d", latency);
    end
    @(posedge clk);
    $fclose(results);
    results = $fopen({directory, "/mac_results.txt"}, "w");

    // RANDOM OPERATIONS
    issued = 0;
    for (index = 0; !ops[index][7]; index = index + 1) begin
      for (gap = 0; gap < ops[index][6:4]; gap = gap + 1) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
      in_valid <= 1'b1;
      in_op <= ops[index][1:0];
      in_conj_a <= ops[index][2];
      in_conj_b <= ops[index][3];
      in_a <= ops[index][43:8];
      in_b <= ops[index][79:44];
      in_addend <= ops[index][159:80];
      in_tag <= ops[index][167:160];
      @(posedge clk);
      issued = issued + 1;
    end
    in_valid <= 1'b0;
    repeat (6) @(posedge clk);
    $fclose(results);
    $display("mac lane: %0d operations, latency %0d", issued, latency);
    $finish;
  end

endmodule
