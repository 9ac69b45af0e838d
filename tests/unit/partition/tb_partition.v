// Partition testbench: drives the input link from a file and records outputs and commands.
`timescale 1ns/1ps
module tb_partition;

  localparam MAX_BEATS = 16384;

  reg          clk;
  reg          rst_n;
  reg  [127:0] in_data;
  reg    [7:0] in_user;
  reg          in_valid;
  wire         in_ready;
  reg          in_kind;
  reg          in_last;
  reg          in_drop;
  wire [127:0] out_data;
  wire   [7:0] out_user;
  wire         out_last;
  wire         out_valid;
  reg          out_ready;
  reg    [4:0] cfg_cov_shift;
  reg    [3:0] cfg_lanczos_steps;
  reg   [15:0] cfg_breakdown_level;
  reg   [15:0] cfg_null_level;
  wire   [3:0] status_vectors;
  wire   [3:0] status_rank;
  wire         status_busy;
  wire  [15:0] status_snapshots;
  wire   [3:0] scan_out;

  precoder_partition #(
    .LANES (2)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_data             (in_data),
    .in_user             (in_user),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_kind             (in_kind),
    .in_last             (in_last),
    .in_drop             (in_drop),
    .out_data            (out_data),
    .out_user            (out_user),
    .out_last            (out_last),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .cfg_cov_shift       (cfg_cov_shift),
    .cfg_lanczos_steps   (cfg_lanczos_steps),
    .cfg_breakdown_level (cfg_breakdown_level),
    .cfg_null_level      (cfg_null_level),
    .status_vectors      (status_vectors),
    .status_rank         (status_rank),
    .status_busy         (status_busy),
    .status_snapshots    (status_snapshots),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out)
  );

  // STIMULUS
  reg [159:0] beats [0:MAX_BEATS-1];
  integer     beat;
  integer     gap;
  integer     seed;
  integer     ready_percent;
  integer     expected_frames;
  integer     frames_out;
  integer     errors;
  integer     cycle;
  integer     out_file;
  integer     cmd_file;
  integer     stall_limit;
  reg         accepted;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    $readmemh("stimulus.hex", beats);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("frames=%d", expected_frames)) expected_frames = 0;
    if (!$value$plusargs("cov_shift=%d", cfg_cov_shift)) cfg_cov_shift = 8;
    if (!$value$plusargs("lanczos_steps=%d", cfg_lanczos_steps)) cfg_lanczos_steps = 8;
    if (!$value$plusargs("breakdown_level=%d", cfg_breakdown_level)) cfg_breakdown_level = 16;
    if (!$value$plusargs("null_level=%d", cfg_null_level)) cfg_null_level = 2048;
    if (!$value$plusargs("stall_limit=%d", stall_limit)) stall_limit = 200000;
    out_file = $fopen("out.txt", "w");
    cmd_file = $fopen("cmd.txt", "w");
    errors = 0;
    frames_out = 0;
    cycle = 0;
    in_valid = 1'b0;
    in_data = 128'd0;
    in_user = 8'd0;
    in_kind = 1'b0;
    in_last = 1'b0;
    in_drop = 1'b0;
    out_ready = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      $display("ERROR in_ready or out_valid not low in reset");
      errors = errors + 1;
    end
    rst_n = 1'b1;

    // drive beats with their gaps
    beat = 0;
    while (beats[beat][159] !== 1'b1 && beat < MAX_BEATS) begin
      gap = beats[beat][151:144];
      while (gap > 0) begin
        @(posedge clk);
        #0.1;
        gap = gap - 1;
      end
      in_valid = 1'b1;
      in_data = beats[beat][127:0];
      in_user = beats[beat][135:128];
      in_kind = beats[beat][136];
      in_last = beats[beat][137];
      in_drop = beats[beat][138];
      accepted = 1'b0;
      while (!accepted) begin
        @(negedge clk);
        accepted = in_ready === 1'b1;
        @(posedge clk);
        #0.1;
      end
      in_valid = 1'b0;
      in_data = {4{32'hDEADBEEF}};
      in_user = 8'hxx;
      in_kind = 1'bx;
      in_last = 1'bx;
      in_drop = 1'bx;
      beat = beat + 1;
    end
  end

  // OUTPUT READY
  always @(posedge clk) begin
    out_ready <= ($unsigned($random(seed)) % 100) < ready_percent;
  end

  // MONITORS
  reg          held_valid;
  reg  [136:0] held_beat;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (^{in_ready, out_valid, status_busy, status_vectors, status_rank, status_snapshots} === 1'bx) begin
        $display("ERROR unknown control output at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (held_valid && (out_valid !== 1'b1 || {out_last, out_user, out_data} !== held_beat)) begin
        $display("ERROR output beat changed before it was taken at cycle %0d", cycle);
        errors = errors + 1;
      end
      held_valid <= out_valid & ~out_ready;
      held_beat <= {out_last, out_user, out_data};
      if (out_valid && out_ready) begin
        $fdisplay(out_file, "%0d %02x %0d %032x", cycle, out_user, out_last, out_data);
        if (out_last) frames_out = frames_out + 1;
      end
      if ((dut.cmd_snapshot + dut.cmd_run + dut.cmd_project) > 1) begin
        $display("ERROR two commands in one cycle at cycle %0d", cycle);
        errors = errors + 1;
      end
      if ((dut.cmd_snapshot | dut.cmd_run | dut.cmd_project) && dut.engine_idle !== 1'b1) begin
        $display("ERROR command while the engine is busy at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (dut.cmd_snapshot) $fdisplay(cmd_file, "S %0d %0d %0256x", dut.snap_first, dut.cov_shift, dut.snap_vector);
      if (dut.cmd_run) $fdisplay(cmd_file, "R %0d %0d %0d %0d", dut.run_empty, dut.lanczos_steps, dut.breakdown_level, dut.null_level);
      if (dut.cmd_project) $fdisplay(cmd_file, "P %0d %0d %0d", dut.proj_bank, dut.proj_prg, dut.proj_layers);
      if (dut.engine_done) $fdisplay(cmd_file, "D %0d %0d", dut.engine_vectors, dut.engine_rank);
    end else begin
      held_valid <= 1'b0;
    end
  end

  reg [15:0] last_snapshots;
  initial last_snapshots = 16'd0;
  always @(posedge clk) begin
    if (rst_n && status_snapshots !== last_snapshots) begin
      $fdisplay(cmd_file, "W %0d", status_snapshots);
      last_snapshots <= status_snapshots;
    end
  end

  // COVERAGE OF CONTENTION
  integer cover_engine_ingress;
  integer cover_engine_egress;
  integer cover_egress_ingress;
  integer cover_slot_wait;
  integer cover_window_end_wait;

  initial begin
    cover_engine_ingress = 0;
    cover_engine_egress = 0;
    cover_egress_ingress = 0;
    cover_slot_wait = 0;
    cover_window_end_wait = 0;
  end

  always @(posedge clk) begin
    if (dut.ingress_request && dut.wgt_ce && dut.wgt_bank == dut.ingress_bank) cover_engine_ingress = cover_engine_ingress + 1;
    if (dut.egress_request && dut.wgt_ce && dut.wgt_bank == dut.egress_bank) cover_engine_egress = cover_engine_egress + 1;
    if (dut.ingress_request && dut.egress_grant && dut.egress_bank == dut.ingress_bank) cover_egress_ingress = cover_egress_ingress + 1;
    if (dut.u_ingress.link_valid && dut.u_ingress.is_weight && !dut.u_ingress.weight_ready) cover_slot_wait = cover_slot_wait + 1;
    if (dut.u_ingress.link_valid && dut.u_ingress.is_window_end && !dut.u_ingress.window_end_ready) cover_window_end_wait = cover_window_end_wait + 1;
  end

  // END
  integer quiet;
  initial quiet = 0;
  always @(posedge clk) begin
    if (rst_n && beats[beat][159] === 1'b1 && frames_out >= expected_frames && !status_busy && !out_valid) begin
      quiet = quiet + 1;
    end else begin
      quiet = 0;
    end
    if (quiet == 200) begin
      $fdisplay(cmd_file, "T %0d %0d %0d", status_vectors, status_rank, status_snapshots);
      $fclose(out_file);
      $fclose(cmd_file);
      $display("COVER %0d %0d %0d %0d %0d", cover_engine_ingress, cover_engine_egress, cover_egress_ingress,
               cover_slot_wait, cover_window_end_wait);
      $display("FRAMES %0d CYCLES %0d ERRORS %0d", frames_out, cycle, errors);
      $finish;
    end
    if (cycle > stall_limit) begin
      $display("ERROR timeout at cycle %0d, beat %0d, frames %0d", cycle, beat, frames_out);
      $fclose(out_file);
      $fclose(cmd_file);
      $finish;
    end
  end

endmodule
