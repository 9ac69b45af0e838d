// Precoder partition: input link, frame queue, scheduler, engine, memories and egress.
module precoder_partition #(
  parameter LANES = 1
) (
  input          clk,
  input          rst_n,

  input  [127:0] in_data,
  input    [7:0] in_user,
  input          in_valid,
  output         in_ready,
  input          in_kind,
  input          in_last,
  input          in_drop,

  output [127:0] out_data,
  output   [7:0] out_user,
  output         out_last,
  output         out_valid,
  input          out_ready,

  input    [4:0] cfg_cov_shift,
  input    [3:0] cfg_lanczos_steps,
  input   [15:0] cfg_breakdown_level,
  input   [15:0] cfg_null_level,

  output   [3:0] status_vectors,
  output   [3:0] status_rank,
  output         status_busy,
  output  [15:0] status_snapshots,

  input          scan_en,
  input          test_mode,
  input    [3:0] scan_in,
  output   [3:0] scan_out
);

  // RESET
  // The reset is registered at the pin like every other input, then copied once per unit
  // and once more per group inside the shell, so that every flop leaves reset on the same
  // edge and no copy drives more than one group. Test mode holds the internal reset
  // released, so that scan capture does not clear the flops that it observes.
  reg rst_pin_n;

  (* keep *) reg rst_engine_2_n;
  (* keep *) reg rst_link_2_n;
  (* keep *) reg rst_ingress_2_n;
  (* keep *) reg rst_snapshot_2_n;
  (* keep *) reg rst_queue_2_n;
  (* keep *) reg rst_scheduler_2_n;
  (* keep *) reg rst_egress_2_n;
  (* keep *) reg rst_shell_2_n;

  (* keep *) reg rst_link_3_n;
  (* keep *) reg rst_link_data_3_n;
  (* keep *) reg rst_ingress_3_n;
  (* keep *) reg rst_snapshot_3_n;
  (* keep *) reg rst_queue_3_n;
  (* keep *) reg rst_scheduler_3_n;
  (* keep *) reg rst_egress_3_n;
  (* keep *) reg rst_egress_data_3_n;
  (* keep *) reg rst_shell_3_n;
  (* keep *) reg rst_held_3_n;

  wire rst_engine_n;
  wire rst_link_n;
  wire rst_link_data_n;
  wire rst_ingress_n;
  wire rst_snapshot_n;
  wire rst_queue_n;
  wire rst_scheduler_n;
  wire rst_egress_n;
  wire rst_egress_data_n;
  wire rst_shell_n;
  wire rst_held_n;

  always @(posedge clk) begin
    rst_pin_n <= rst_n;
  end

  // Keep on the block reaches the flops themselves, where keep on the declaration does not.
  (* keep *)
  always @(posedge clk) begin
    rst_engine_2_n <= rst_pin_n;
    rst_link_2_n <= rst_pin_n;
    rst_ingress_2_n <= rst_pin_n;
    rst_snapshot_2_n <= rst_pin_n;
    rst_queue_2_n <= rst_pin_n;
    rst_scheduler_2_n <= rst_pin_n;
    rst_egress_2_n <= rst_pin_n;
    rst_shell_2_n <= rst_pin_n;
  end

  (* keep *)
  always @(posedge clk) begin
    rst_link_3_n <= rst_link_2_n;
    rst_link_data_3_n <= rst_link_2_n;
    rst_ingress_3_n <= rst_ingress_2_n;
    rst_snapshot_3_n <= rst_snapshot_2_n;
    rst_queue_3_n <= rst_queue_2_n;
    rst_scheduler_3_n <= rst_scheduler_2_n;
    rst_egress_3_n <= rst_egress_2_n;
    rst_egress_data_3_n <= rst_egress_2_n;
    rst_shell_3_n <= rst_shell_2_n;
    rst_held_3_n <= rst_shell_2_n;
  end

  // The engine registers its own third stage.
  assign rst_engine_n = rst_engine_2_n | test_mode;
  assign rst_link_n = rst_link_3_n | test_mode;
  assign rst_link_data_n = rst_link_data_3_n | test_mode;
  assign rst_ingress_n = rst_ingress_3_n | test_mode;
  assign rst_snapshot_n = rst_snapshot_3_n | test_mode;
  assign rst_queue_n = rst_queue_3_n | test_mode;
  assign rst_scheduler_n = rst_scheduler_3_n | test_mode;
  assign rst_egress_n = rst_egress_3_n | test_mode;
  assign rst_egress_data_n = rst_egress_data_3_n | test_mode;
  assign rst_shell_n = rst_shell_3_n | test_mode;
  assign rst_held_n = rst_held_3_n | test_mode;

  // CONFIGURATION PIN REGISTERS
  reg  [4:0] cov_shift_pin;
  reg  [3:0] lanczos_steps_pin;
  reg [15:0] breakdown_level_pin;
  reg [15:0] null_level_pin;

  always @(posedge clk) begin
    if (!rst_shell_n) begin
      cov_shift_pin <= 5'd0;
      lanczos_steps_pin <= 4'd0;
      breakdown_level_pin <= 16'd0;
      null_level_pin <= 16'd0;
    end else begin
      cov_shift_pin <= cfg_cov_shift;
      lanczos_steps_pin <= cfg_lanczos_steps;
      breakdown_level_pin <= cfg_breakdown_level;
      null_level_pin <= cfg_null_level;
    end
  end

  // INPUT LINK
  wire         link_valid;
  wire [127:0] link_data;
  wire   [7:0] link_user;
  wire         link_kind;
  wire         link_last;
  wire         link_drop;
  wire         link_take;

  prc_input_link u_input_link (
    .clk        (clk),
    .rst_n      (rst_link_n),
    .rst_data_n (rst_link_data_n),
    .in_data    (in_data),
    .in_user    (in_user),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_kind    (in_kind),
    .in_last    (in_last),
    .in_drop    (in_drop),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_user  (link_user),
    .link_kind  (link_kind),
    .link_last  (link_last),
    .link_drop  (link_drop),
    .link_take  (link_take)
  );

  // INGRESS
  wire         ingress_request;
  wire         ingress_bank;
  wire   [7:0] ingress_addr;
  wire [127:0] ingress_data;
  wire         ingress_grant;
  wire         push;
  wire   [8:0] push_entry;
  wire         free_valid;
  wire   [1:0] free_prg;
  wire         free_bank;
  wire         snapshot_free;
  wire         snapshot_write;
  wire   [2:0] snapshot_beat;
  wire         snapshot_complete;
  wire         run_pending;
  wire         window_end;

  prc_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_ingress_n),
    .link_valid        (link_valid),
    .link_data         (link_data),
    .link_user         (link_user),
    .link_kind         (link_kind),
    .link_last         (link_last),
    .link_drop         (link_drop),
    .link_take         (link_take),
    .write_request     (ingress_request),
    .write_bank        (ingress_bank),
    .write_addr        (ingress_addr),
    .write_data        (ingress_data),
    .write_grant       (ingress_grant),
    .push              (push),
    .push_entry        (push_entry),
    .free_valid        (free_valid),
    .free_prg          (free_prg),
    .free_bank         (free_bank),
    .snapshot_free     (snapshot_free),
    .snapshot_write    (snapshot_write),
    .snapshot_beat     (snapshot_beat),
    .snapshot_complete (snapshot_complete),
    .run_pending       (run_pending),
    .window_end        (window_end)
  );

  // SNAPSHOT REGISTER
  wire [1023:0] snap_vector;

  prc_snapshot_register u_snapshot (
    .clk     (clk),
    .rst_n   (rst_snapshot_n),
    .scan_en (scan_en),
    .write   (snapshot_write),
    .beat    (snapshot_beat),
    .data    (link_data),
    .vector  (snap_vector)
  );

  // FRAME QUEUE
  wire       project_valid;
  wire [5:0] project_entry;
  wire       project_advance;
  wire       read_valid;
  wire [8:0] read_entry;
  wire       read_advance;

  prc_frame_queue u_frame_queue (
    .clk             (clk),
    .rst_n           (rst_queue_n),
    .push            (push),
    .push_entry      (push_entry),
    .project_valid   (project_valid),
    .project_entry   (project_entry),
    .project_advance (project_advance),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .read_advance    (read_advance)
  );

  // SCHEDULER
  wire        engine_idle;
  wire        engine_done;
  wire        cmd_snapshot;
  wire        snap_first;
  wire  [4:0] cov_shift;
  wire        cmd_run;
  wire        run_empty;
  wire  [3:0] lanczos_steps;
  wire [15:0] breakdown_level;
  wire [15:0] null_level;
  wire        cmd_project;
  wire        proj_bank;
  wire  [1:0] proj_prg;
  wire  [3:0] proj_layers;
  wire        busy;
  wire [15:0] snapshots;

  prc_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_scheduler_n),
    .cov_shift_pin       (cov_shift_pin),
    .lanczos_steps_pin   (lanczos_steps_pin),
    .breakdown_level_pin (breakdown_level_pin),
    .null_level_pin      (null_level_pin),
    .engine_idle         (engine_idle),
    .engine_done         (engine_done),
    .cmd_snapshot        (cmd_snapshot),
    .snap_first          (snap_first),
    .cov_shift           (cov_shift),
    .cmd_run             (cmd_run),
    .run_empty           (run_empty),
    .lanczos_steps       (lanczos_steps),
    .breakdown_level     (breakdown_level),
    .null_level          (null_level),
    .cmd_project         (cmd_project),
    .proj_bank           (proj_bank),
    .proj_prg            (proj_prg),
    .proj_layers         (proj_layers),
    .project_valid       (project_valid),
    .project_entry       (project_entry),
    .project_advance     (project_advance),
    .snapshot_complete   (snapshot_complete),
    .snapshot_free       (snapshot_free),
    .window_end          (window_end),
    .run_pending         (run_pending),
    .status_busy         (busy),
    .status_snapshots    (snapshots)
  );

  // ENGINE
  wire         cov0_ce;
  wire         cov0_we;
  wire   [7:0] cov0_addr;
  wire [127:0] cov0_wdata;
  wire [127:0] cov0_rdata;
  wire         cov1_ce;
  wire         cov1_we;
  wire   [7:0] cov1_addr;
  wire [127:0] cov1_wdata;
  wire [127:0] cov1_rdata;
  wire         bs_ce;
  wire         bs_we;
  wire   [6:0] bs_addr;
  wire  [63:0] bs_wdata;
  wire  [63:0] bs_rdata;
  wire         wgt_ce;
  wire         wgt_bank;
  wire         wgt_we;
  wire   [7:0] wgt_addr;
  wire [127:0] wgt_wdata;
  wire [127:0] wgt_rdata;
  wire   [3:0] engine_vectors;
  wire   [3:0] engine_rank;

  prc_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk             (clk),
    .rst_n           (rst_engine_n),
    .cmd_snapshot    (cmd_snapshot),
    .snap_first      (snap_first),
    .snap_vector     (snap_vector),
    .cov_shift       (cov_shift),
    .cmd_run         (cmd_run),
    .run_empty       (run_empty),
    .lanczos_steps   (lanczos_steps),
    .breakdown_level (breakdown_level),
    .null_level      (null_level),
    .cmd_project     (cmd_project),
    .proj_bank       (proj_bank),
    .proj_prg        (proj_prg),
    .proj_layers     (proj_layers),
    .idle            (engine_idle),
    .done            (engine_done),
    .status_vectors  (engine_vectors),
    .status_rank     (engine_rank),
    .cov0_ce         (cov0_ce),
    .cov0_we         (cov0_we),
    .cov0_addr       (cov0_addr),
    .cov0_wdata      (cov0_wdata),
    .cov0_rdata      (cov0_rdata),
    .cov1_ce         (cov1_ce),
    .cov1_we         (cov1_we),
    .cov1_addr       (cov1_addr),
    .cov1_wdata      (cov1_wdata),
    .cov1_rdata      (cov1_rdata),
    .bs_ce           (bs_ce),
    .bs_we           (bs_we),
    .bs_addr         (bs_addr),
    .bs_wdata        (bs_wdata),
    .bs_rdata        (bs_rdata),
    .wgt_ce          (wgt_ce),
    .wgt_bank        (wgt_bank),
    .wgt_we          (wgt_we),
    .wgt_addr        (wgt_addr),
    .wgt_wdata       (wgt_wdata),
    .wgt_rdata       (wgt_rdata),
    .scan_en         (scan_en)
  );

  // COVARIANCE AND BASIS MEMORIES
  sram_256x128 u_cov_0 (
    .clk   (clk),
    .ce    (cov0_ce),
    .we    (cov0_we),
    .addr  (cov0_addr),
    .wdata (cov0_wdata),
    .rdata (cov0_rdata)
  );

  sram_256x128 u_cov_1 (
    .clk   (clk),
    .ce    (cov1_ce),
    .we    (cov1_we),
    .addr  (cov1_addr),
    .wdata (cov1_wdata),
    .rdata (cov1_rdata)
  );

  sram_128x64 u_basis (
    .clk   (clk),
    .ce    (bs_ce),
    .we    (bs_we),
    .addr  (bs_addr),
    .wdata (bs_wdata),
    .rdata (bs_rdata)
  );

  // EGRESS
  wire         egress_request;
  wire         egress_bank;
  wire   [7:0] egress_addr;
  wire         egress_grant;
  wire [127:0] wgt0_rdata;
  wire [127:0] wgt1_rdata;

  prc_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_egress_n),
    .rst_data_n   (rst_egress_data_n),
    .read_valid   (read_valid),
    .read_entry   (read_entry),
    .read_advance (read_advance),
    .read_request (egress_request),
    .read_bank    (egress_bank),
    .read_addr    (egress_addr),
    .read_grant   (egress_grant),
    .bank0_rdata  (wgt0_rdata),
    .bank1_rdata  (wgt1_rdata),
    .out_data     (out_data),
    .out_user     (out_user),
    .out_last     (out_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .free_valid   (free_valid),
    .free_prg     (free_prg),
    .free_bank    (free_bank)
  );

  // WEIGHT BANK PORTS
  // The engine's access is never delayed. The egress reads when the engine leaves the bank
  // free, and the ingress writes when both leave it free.
  wire         engine_hit_0;
  wire         engine_hit_1;
  wire         egress_hit_0;
  wire         egress_hit_1;
  wire         ingress_hit_0;
  wire         ingress_hit_1;
  wire         wgt0_ce;
  wire         wgt0_we;
  wire   [7:0] wgt0_addr;
  wire [127:0] wgt0_wdata;
  wire         wgt1_ce;
  wire         wgt1_we;
  wire   [7:0] wgt1_addr;
  wire [127:0] wgt1_wdata;

  assign engine_hit_0 = wgt_ce & ~wgt_bank;
  assign engine_hit_1 = wgt_ce & wgt_bank;
  assign egress_hit_0 = egress_request & ~egress_bank & ~engine_hit_0;
  assign egress_hit_1 = egress_request & egress_bank & ~engine_hit_1;
  assign ingress_hit_0 = ingress_request & ~ingress_bank & ~engine_hit_0 & ~egress_hit_0;
  assign ingress_hit_1 = ingress_request & ingress_bank & ~engine_hit_1 & ~egress_hit_1;

  assign egress_grant = egress_hit_0 | egress_hit_1;
  assign ingress_grant = ingress_hit_0 | ingress_hit_1;

  assign wgt0_ce = engine_hit_0 | egress_hit_0 | ingress_hit_0;
  assign wgt0_we = engine_hit_0 ? wgt_we : ingress_hit_0;
  assign wgt0_addr = engine_hit_0 ? wgt_addr : (egress_hit_0 ? egress_addr : ingress_addr);
  assign wgt0_wdata = engine_hit_0 ? wgt_wdata : ingress_data;

  assign wgt1_ce = engine_hit_1 | egress_hit_1 | ingress_hit_1;
  assign wgt1_we = engine_hit_1 ? wgt_we : ingress_hit_1;
  assign wgt1_addr = engine_hit_1 ? wgt_addr : (egress_hit_1 ? egress_addr : ingress_addr);
  assign wgt1_wdata = engine_hit_1 ? wgt_wdata : ingress_data;

  sram_256x128 u_wgt_0 (
    .clk   (clk),
    .ce    (wgt0_ce),
    .we    (wgt0_we),
    .addr  (wgt0_addr),
    .wdata (wgt0_wdata),
    .rdata (wgt0_rdata)
  );

  sram_256x128 u_wgt_1 (
    .clk   (clk),
    .ce    (wgt1_ce),
    .we    (wgt1_we),
    .addr  (wgt1_addr),
    .wdata (wgt1_wdata),
    .rdata (wgt1_rdata)
  );

  // ENGINE READ DATA
  // The egress may read the same bank right after the engine and replace the wrapper's
  // data a cycle later. The engine's word is therefore kept here from the cycle it is
  // valid until the engine's next read, as the wrapper would keep it for a single user.
  reg         engine_read_1;
  reg         engine_read_2;
  reg         engine_read_bank_1;
  reg         engine_read_bank_2;
  reg [127:0] engine_held;

  wire [127:0] engine_word;

  assign engine_word = engine_read_bank_2 ? wgt1_rdata : wgt0_rdata;

  always @(posedge clk) begin
    if (!rst_held_n) begin
      engine_read_1 <= 1'b0;
      engine_read_2 <= 1'b0;
      engine_read_bank_1 <= 1'b0;
      engine_read_bank_2 <= 1'b0;
      engine_held <= 128'd0;
    end else begin
      engine_read_1 <= wgt_ce & ~wgt_we;
      engine_read_2 <= engine_read_1;
      engine_read_bank_1 <= wgt_bank;
      engine_read_bank_2 <= engine_read_bank_1;
      if (engine_read_2) begin
        engine_held <= engine_word;
      end
    end
  end

  assign wgt_rdata = engine_read_2 ? engine_word : engine_held;

  // STATUS
  reg  [3:0] vectors_out;
  reg  [3:0] rank_out;

  always @(posedge clk) begin
    if (!rst_shell_n) begin
      vectors_out <= 4'd0;
      rank_out <= 4'd0;
    end else begin
      vectors_out <= engine_vectors;
      rank_out <= engine_rank;
    end
  end

  assign status_vectors = vectors_out;
  assign status_rank = rank_out;
  assign status_busy = busy;
  assign status_snapshots = snapshots;

  // SCAN
  // The flow inserts and stitches the chains, so the RTL ties the outputs low.
  assign scan_out = 4'd0;

endmodule
