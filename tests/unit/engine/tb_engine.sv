module tb_engine;

  parameter LANES = 2;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cmd_snapshot = 1'b0;
  reg          snap_first = 1'b0;
  reg [1023:0] snap_vector = 1024'd0;
  reg [4:0]    cov_shift = 5'd0;
  reg          cmd_run = 1'b0;
  reg          run_empty = 1'b0;
  reg [3:0]    lanczos_steps = 4'd0;
  reg [15:0]   breakdown_level = 16'd0;
  reg [15:0]   null_level = 16'd0;
  reg          cmd_project = 1'b0;
  reg [1:0]    proj_prg = 2'd0;
  reg [3:0]    proj_layers = 4'd1;
  integer      projections = 0;
  wire         idle;
  wire         done;
  wire [3:0]   status_vectors;
  wire [3:0]   status_rank;

  wire         cov0_ce;
  wire         cov0_we;
  wire [7:0]   cov0_addr;
  wire [127:0] cov0_wdata;
  wire [127:0] cov0_rdata;
  wire         cov1_ce;
  wire         cov1_we;
  wire [7:0]   cov1_addr;
  wire [127:0] cov1_wdata;
  wire [127:0] cov1_rdata;
  wire         bs_ce;
  wire         bs_we;
  wire [6:0]   bs_addr;
  wire [63:0]  bs_wdata;
  wire [63:0]  bs_rdata;
  wire         wgt_ce;
  wire         wgt_bank;
  wire         wgt_we;
  wire [7:0]   wgt_addr;
  wire [127:0] wgt_wdata;
  wire [127:0] wgt_rdata;

  always #5 clk = ~clk;

  prc_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .proj_bank       (1'b0),
    .proj_prg        (proj_prg),
    .proj_layers     (proj_layers),
    .idle            (idle),
    .done            (done),
    .status_vectors  (status_vectors),
    .status_rank     (status_rank),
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
    .scan_en         (1'b0)
  );

  sram_256x128 u_cov_0 (.clk(clk), .ce(cov0_ce), .we(cov0_we), .addr(cov0_addr), .wdata(cov0_wdata), .rdata(cov0_rdata));
  sram_256x128 u_cov_1 (.clk(clk), .ce(cov1_ce), .we(cov1_we), .addr(cov1_addr), .wdata(cov1_wdata), .rdata(cov1_rdata));
  sram_256x128 u_wgt (.clk(clk), .ce(wgt_ce), .we(wgt_we), .addr(wgt_addr), .wdata(wgt_wdata), .rdata(wgt_rdata));
  sram_128x64 u_basis (.clk(clk), .ce(bs_ce), .we(bs_we), .addr(bs_addr), .wdata(bs_wdata), .rdata(bs_rdata));

  // CHECKS DURING THE RUN
  // Two lanes must never write one w entry in a cycle.
  always @(posedge clk) begin
    if (rst_n && LANES >= 2 && u_engine.wf_wr_enable[0] && u_engine.wf_wr_enable[1]
        && u_engine.wf_wr_index[4:0] == u_engine.wf_wr_index[9:5]) begin
      $display("FAIL two w writes to entry %0d at %0t", u_engine.wf_wr_index[4:0], $time);
    end
  end

  reg [1087:0] commands [0:255];
  string       directory;
  integer      runs;
  integer      handle;
  integer      index;
  integer      cycles;
  integer      a;
  integer      snapshot_cycles;
  integer      snapshot_count;
  integer      lanczos_cycles = 0;

  task automatic wait_done;
    begin
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > 200000) begin
          $display("FAIL command timeout");
          $finish;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({directory, "/commands.hex"}, commands);
    runs = $fopen({directory, "/runs.txt"}, "w");
    snapshot_cycles = 0;
    snapshot_count = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (index = 0; commands[index][3:0] != 4'd0; index = index + 1) begin
      @(negedge clk);
      while (!idle) begin
        @(negedge clk);
      end
      case (commands[index][3:0])
        4'd1: begin
          cmd_snapshot = 1'b1;
          snap_first = commands[index][4];
          cov_shift = commands[index][9:5];
          snap_vector = commands[index][1087:64];
          @(negedge clk);
          cmd_snapshot = 1'b0;
          snap_vector = ~snap_vector;
          wait_done();
          snapshot_cycles = snapshot_cycles + cycles;
          snapshot_count = snapshot_count + 1;
        end
        4'd2: begin
          cmd_run = 1'b1;
          run_empty = commands[index][4];
          lanczos_steps = commands[index][15:12];
          breakdown_level = commands[index][31:16];
          null_level = commands[index][47:32];
          @(negedge clk);
          cmd_run = 1'b0;
          wait_done();
          $fwrite(runs, "RUN %0d %0d %0d", status_vectors, status_rank, cycles);
          for (a = 0; a < 8; a = a + 1) begin
            $fwrite(runs, " %012x", u_engine.alpha[48*a +: 48]);
          end
          for (a = 0; a < 7; a = a + 1) begin
            $fwrite(runs, " %012x", u_engine.beta[48*a +: 48]);
          end
          for (a = 0; a < 128; a = a + 1) begin
            $fwrite(runs, " %016x", u_basis.u_ram.memory[a]);
          end
          $fwrite(runs, "\n");
          $display("run: K %0d kept %0d in %0d cycles (Lanczos %0d)", status_vectors, status_rank, cycles,
                   lanczos_cycles);
        end
        4'd4: begin
          $readmemh($sformatf("%s/weights%0d.hex", directory, projections), u_wgt.u_ram.memory);
          cmd_project = 1'b1;
          proj_prg = commands[index][6:5];
          proj_layers = commands[index][15:12];
          @(negedge clk);
          cmd_project = 1'b0;
          wait_done();
          $writememh($sformatf("%s/projected%0d.hex", directory, projections), u_wgt.u_ram.memory);
          $display("projection: %0d layers in %0d cycles", proj_layers, cycles);
          projections = projections + 1;
        end
        4'd3: begin
          handle = $fopen({directory, "/bank0.hex"}, "w");
          for (a = 0; a < 256; a = a + 1) begin
            $fdisplay(handle, "%032x", u_cov_0.u_ram.memory[a]);
          end
          $fclose(handle);
          handle = $fopen({directory, "/bank1.hex"}, "w");
          for (a = 0; a < 256; a = a + 1) begin
            $fdisplay(handle, "%032x", u_cov_1.u_ram.memory[a]);
          end
          $fclose(handle);
          handle = $fopen({directory, "/active.txt"}, "w");
          $fdisplay(handle, "%0d", u_engine.active_bank);
          $fclose(handle);
        end
        default: begin
        end
      endcase
    end
    $fclose(runs);
    if (snapshot_count > 0) begin
      $display("snapshots: %0d, %0d cycles each", snapshot_count, snapshot_cycles / snapshot_count);
    end
    $finish;
  end

  // LANCZOS TIME
  always @(posedge clk) begin
    if (u_engine.u_lanczos.start) begin
      lanczos_cycles <= 1;
    end else if ((u_engine.u_lanczos.phase != 0)) begin
      lanczos_cycles <= lanczos_cycles + 1;
    end
  end

endmodule
