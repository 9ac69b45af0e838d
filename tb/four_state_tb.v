`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  // pclk starts off the clk grid because the two clocks are asynchronous.
  reg clk;
  reg pclk;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // IDLE INPUTS
  reg          rst_n;
  reg          presetn;
  wire [127:0] m_axis_prj_tdata;
  wire         m_axis_prj_tvalid;
  wire         m_axis_prj_tlast;
  wire [7:0]   m_axis_prj_tuser;
  wire         s_axis_wgt_tready;
  wire         s_axis_snp_tready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [8:0]   scan_out;

  precoder_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axis_wgt_tdata  (128'd0),
    .s_axis_wgt_tvalid (1'b0),
    .s_axis_wgt_tready (s_axis_wgt_tready),
    .s_axis_wgt_tlast  (1'b0),
    .s_axis_wgt_tuser  (8'd0),
    .m_axis_prj_tdata  (m_axis_prj_tdata),
    .m_axis_prj_tvalid (m_axis_prj_tvalid),
    .m_axis_prj_tready (1'b1),
    .m_axis_prj_tlast  (m_axis_prj_tlast),
    .m_axis_prj_tuser  (m_axis_prj_tuser),
    .s_axis_snp_tdata  (128'd0),
    .s_axis_snp_tvalid (1'b0),
    .s_axis_snp_tready (s_axis_snp_tready),
    .s_axis_snp_tlast  (1'b0),
    .s_axis_snp_tuser  (3'd0),
    .apb_paddr         (12'd0),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (9'd0),
    .scan_out          (scan_out)
  );

  // CHECKS
  // Data and tuser only count while their valid or ready is high. scan_out has no defined
  // value in functional mode and is not checked.
  integer check_cycles;
  integer reset_ns;
  integer cycle;
  integer unknowns;
  reg     checking;

  task report;
    input [8*24-1:0] name;
    input [127:0]    value;
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("UNKNOWN cycle %0d time %0t ps %0s = %h", cycle, $time, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if (^s_axis_wgt_tready === 1'bx)
        report("s_axis_wgt_tready", s_axis_wgt_tready);
      if (^s_axis_snp_tready === 1'bx)
        report("s_axis_snp_tready", s_axis_snp_tready);
      if (^m_axis_prj_tvalid === 1'bx)
        report("m_axis_prj_tvalid", m_axis_prj_tvalid);
      if (^m_axis_prj_tlast === 1'bx)
        report("m_axis_prj_tlast", m_axis_prj_tlast);
      if (m_axis_prj_tvalid === 1'b1 && ^m_axis_prj_tuser === 1'bx)
        report("m_axis_prj_tuser", m_axis_prj_tuser);
      if (m_axis_prj_tvalid === 1'b1 && ^m_axis_prj_tdata === 1'bx)
        report("m_axis_prj_tdata", m_axis_prj_tdata);
      if (^apb_pready === 1'bx)
        report("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx)
        report("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1 && ^apb_prdata === 1'bx)
        report("apb_prdata", apb_prdata);
      cycle = cycle + 1;
    end
  end

  // SEQUENCE
  // Both resets start asserted from the unknown power-up state and are held past the
  // specification's minimum length.
  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 800;
    if (!$value$plusargs("reset_ns=%d", reset_ns))
      reset_ns = 100;
    checking = 1'b0;
    cycle = 0;
    unknowns = 0;
    rst_n = 1'b0;
    presetn = 1'b0;

    #(reset_ns);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;

    @(negedge clk);
    checking = 1'b1;
    wait (cycle == check_cycles);
    checking = 1'b0;

    $display("FIGURE four_state_cycles %0d", cycle);
    $display("FIGURE four_state_unknowns %0d", unknowns);
    if (unknowns == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule

module four_state_partition_tb;

  reg clk;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // IDLE INPUTS
  // The configuration pins carry the registers' reset values, as the top drives them.
  reg          rst_n;
  wire         in_ready;
  wire [127:0] out_data;
  wire [7:0]   out_user;
  wire         out_last;
  wire         out_valid;
  wire [3:0]   status_vectors;
  wire [3:0]   status_rank;
  wire         status_busy;
  wire [15:0]  status_snapshots;
  wire [3:0]   scan_out;

  precoder_partition dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_data             (128'd0),
    .in_user             (8'd0),
    .in_valid            (1'b0),
    .in_ready            (in_ready),
    .in_kind             (1'b0),
    .in_last             (1'b0),
    .in_drop             (1'b0),
    .out_data            (out_data),
    .out_user            (out_user),
    .out_last            (out_last),
    .out_valid           (out_valid),
    .out_ready           (1'b1),
    .cfg_cov_shift       (5'd8),
    .cfg_lanczos_steps   (4'd8),
    .cfg_breakdown_level (16'h0010),
    .cfg_null_level      (16'h0800),
    .status_vectors      (status_vectors),
    .status_rank         (status_rank),
    .status_busy         (status_busy),
    .status_snapshots    (status_snapshots),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out)
  );

  // CHECKS
  integer check_cycles;
  integer reset_cycles;
  integer cycle;
  integer unknowns;
  reg     checking;

  task report;
    input [8*24-1:0] name;
    input [127:0]    value;
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("UNKNOWN cycle %0d time %0t ps %0s = %h", cycle, $time, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if (^in_ready === 1'bx)
        report("in_ready", in_ready);
      if (^out_valid === 1'bx)
        report("out_valid", out_valid);
      if (^out_last === 1'bx)
        report("out_last", out_last);
      if (out_valid === 1'b1 && ^out_user === 1'bx)
        report("out_user", out_user);
      if (out_valid === 1'b1 && ^out_data === 1'bx)
        report("out_data", out_data);
      if (^status_vectors === 1'bx)
        report("status_vectors", status_vectors);
      if (^status_rank === 1'bx)
        report("status_rank", status_rank);
      if (^status_busy === 1'bx)
        report("status_busy", status_busy);
      if (^status_snapshots === 1'bx)
        report("status_snapshots", status_snapshots);
      cycle = cycle + 1;
    end
  end

  // SEQUENCE
  // rst_n comes registered from the top, which holds it for the length of its own reset
  // pipeline at the least (48 clk cycles for the specification's 60 ns).
  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 800;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 48;
    checking = 1'b0;
    cycle = 0;
    unknowns = 0;
    rst_n = 1'b0;

    repeat (reset_cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    @(negedge clk);
    checking = 1'b1;
    wait (cycle == check_cycles);
    checking = 1'b0;

    $display("FIGURE four_state_cycles %0d", cycle);
    $display("FIGURE four_state_unknowns %0d", unknowns);
    if (unknowns == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
