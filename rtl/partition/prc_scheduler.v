// Engine command scheduler: pending run, then projection, then a waiting snapshot.
module prc_scheduler (
  input             clk,
  input             rst_n,

  input       [4:0] cov_shift_pin,
  input       [3:0] lanczos_steps_pin,
  input      [15:0] breakdown_level_pin,
  input      [15:0] null_level_pin,

  input             engine_idle,
  input             engine_done,

  output reg        cmd_snapshot,
  output reg        snap_first,
  output reg  [4:0] cov_shift,
  output reg        cmd_run,
  output reg        run_empty,
  output reg  [3:0] lanczos_steps,
  output reg [15:0] breakdown_level,
  output reg [15:0] null_level,
  output reg        cmd_project,
  output reg        proj_bank,
  output reg  [1:0] proj_prg,
  output reg  [3:0] proj_layers,

  input             project_valid,
  input       [5:0] project_entry,    // {bank, layers - 1, prg}
  output            project_advance,

  input             snapshot_complete,
  output            snapshot_free,
  input             window_end,
  output            run_pending,

  output reg        status_busy,
  output reg [15:0] status_snapshots
);

  localparam COMMAND_SNAPSHOT = 2'd0;
  localparam COMMAND_RUN = 2'd1;
  localparam COMMAND_PROJECT = 2'd2;

  reg        busy;                  // command issued, its done not yet seen
  reg  [1:0] command;
  reg        run_waiting;
  reg        run_waiting_empty;
  reg        snapshot_full;
  reg        snapshot_active;
  reg [15:0] snapshot_count;

  wire       issue;
  wire       issue_run;
  wire       issue_project;
  wire       issue_snapshot;
  wire       finished;

  // CHOICE
  assign issue = ~busy & engine_idle;
  assign issue_run = issue & run_waiting;
  assign issue_project = issue & ~run_waiting & project_valid;
  assign issue_snapshot = issue & ~run_waiting & ~project_valid & snapshot_full;
  assign finished = busy & engine_done;

  // COMMANDS
  // Every command field is loaded at issue and held until the next issue, so the engine
  // may read them at any time during its command.
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_snapshot <= 1'b0;
      cmd_run <= 1'b0;
      cmd_project <= 1'b0;
      snap_first <= 1'b0;
      cov_shift <= 5'd0;
      run_empty <= 1'b0;
      lanczos_steps <= 4'd0;
      breakdown_level <= 16'd0;
      null_level <= 16'd0;
      proj_bank <= 1'b0;
      proj_prg <= 2'd0;
      proj_layers <= 4'd0;
    end else begin
      cmd_snapshot <= issue_snapshot;
      cmd_run <= issue_run;
      cmd_project <= issue_project;
      if (issue_snapshot) begin
        snap_first <= snapshot_count == 16'd0;
        cov_shift <= cov_shift_pin;
      end
      if (issue_run) begin
        run_empty <= run_waiting_empty;
        lanczos_steps <= lanczos_steps_pin;
        breakdown_level <= breakdown_level_pin;
        null_level <= null_level_pin;
      end
      if (issue_project) begin
        proj_bank <= project_entry[5];
        proj_prg <= project_entry[1:0];
        proj_layers <= {1'b0, project_entry[4:2]} + 4'd1;
      end
    end
  end

  // COMMAND IN PROGRESS
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      command <= COMMAND_SNAPSHOT;
    end else if (issue_run | issue_project | issue_snapshot) begin
      busy <= 1'b1;
      command <= issue_run ? COMMAND_RUN : (issue_project ? COMMAND_PROJECT : COMMAND_SNAPSHOT);
    end else if (finished) begin
      busy <= 1'b0;
    end
  end

  assign project_advance = finished & (command == COMMAND_PROJECT);

  // SNAPSHOT REGISTER STATE
  always @(posedge clk) begin
    if (!rst_n) begin
      snapshot_full <= 1'b0;
      snapshot_active <= 1'b0;
    end else begin
      if (snapshot_complete) begin
        snapshot_full <= 1'b1;
      end else if (issue_snapshot) begin
        snapshot_full <= 1'b0;
      end
      if (issue_snapshot) begin
        snapshot_active <= 1'b1;
      end else if (finished & (command == COMMAND_SNAPSHOT)) begin
        snapshot_active <= 1'b0;
      end
    end
  end

  assign snapshot_free = ~snapshot_full & ~snapshot_active;

  // WINDOW
  // The ingress takes a window end only while the snapshot register is free, so every
  // snapshot of the window has been accumulated and counted here before it.
  always @(posedge clk) begin
    if (!rst_n) begin
      snapshot_count <= 16'd0;
      status_snapshots <= 16'd0;
      run_waiting <= 1'b0;
      run_waiting_empty <= 1'b0;
    end else begin
      if (window_end) begin
        snapshot_count <= 16'd0;
        status_snapshots <= snapshot_count;
        run_waiting_empty <= snapshot_count == 16'd0;
      end else if (issue_snapshot & (snapshot_count != 16'hFFFF)) begin
        snapshot_count <= snapshot_count + 16'd1;
      end
      if (window_end) begin
        run_waiting <= 1'b1;
      end else if (issue_run) begin
        run_waiting <= 1'b0;
      end
    end
  end

  assign run_pending = run_waiting;

  // STATUS
  always @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= ~engine_idle | busy | run_waiting | project_valid | snapshot_full;
    end
  end

endmodule
