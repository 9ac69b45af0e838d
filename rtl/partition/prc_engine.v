// Partition engine: MAC lanes, w file, covariance accumulation, Lanczos run, Ritz step and projector.
module prc_engine #(
  parameter LANES = 2
) (
  input              clk,
  input              rst_n,
  input              cmd_snapshot,
  input              snap_first,
  input  [1023:0]    snap_vector,
  input  [4:0]       cov_shift,
  input              cmd_run,
  input              run_empty,
  input  [3:0]       lanczos_steps,
  input  [15:0]      breakdown_level,
  input  [15:0]      null_level,
  input              cmd_project,
  input              proj_bank,
  input  [1:0]       proj_prg,
  input  [3:0]       proj_layers,
  output             idle,
  output reg         done,
  output [3:0]       status_vectors,
  output [3:0]       status_rank,
  output             cov0_ce,
  output             cov0_we,
  output [7:0]       cov0_addr,
  output [127:0]     cov0_wdata,
  input  [127:0]     cov0_rdata,
  output             cov1_ce,
  output             cov1_we,
  output [7:0]       cov1_addr,
  output [127:0]     cov1_wdata,
  input  [127:0]     cov1_rdata,
  output             bs_ce,
  output             bs_we,
  output [6:0]       bs_addr,
  output [63:0]      bs_wdata,
  input  [63:0]      bs_rdata,
  output             wgt_ce,
  output             wgt_bank,
  output             wgt_we,
  output [7:0]       wgt_addr,
  output [127:0]     wgt_wdata,
  input  [127:0]     wgt_rdata,
  input              scan_en
);

  // The engine's own passes use at most two lanes: one SRAM word a cycle feeds two.
  localparam PORTS = (LANES >= 2) ? 2 : 1;

  localparam OWNER_NONE       = 3'd0;
  localparam OWNER_COVARIANCE = 3'd1;
  localparam OWNER_LANCZOS    = 3'd2;
  localparam OWNER_RITZ       = 3'd3;
  localparam OWNER_PROJECTOR  = 3'd4;

  // COMMAND STATE
  reg [2:0]  owner;
  reg        active_bank;      // covariance bank read by the run
  reg        covariance_start;
  reg        lanczos_start;
  reg        ritz_start;
  reg        projector_start;
  reg        first_q;
  reg [4:0]  shift_q;
  reg [3:0]  steps_q;
  reg [15:0] breakdown_q;
  reg [15:0] null_q;
  reg        bank_q;
  reg [1:0]  prg_q;
  reg [3:0]  layers_q;
  reg [3:0]  vectors_q;
  reg [3:0]  kept_q;

  wire       covariance_done;
  wire       lanczos_done;
  wire       ritz_done;
  wire       projector_done;
  wire [3:0] lanczos_vectors;
  wire [3:0] ritz_kept;

  assign idle = (owner == OWNER_NONE);
  assign status_vectors = vectors_q;
  assign status_rank = kept_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWNER_NONE;
      active_bank <= 1'b0;
      covariance_start <= 1'b0;
      lanczos_start <= 1'b0;
      ritz_start <= 1'b0;
      projector_start <= 1'b0;
      first_q <= 1'b0;
      shift_q <= 5'd0;
      steps_q <= 4'd0;
      breakdown_q <= 16'd0;
      null_q <= 16'd0;
      bank_q <= 1'b0;
      prg_q <= 2'd0;
      layers_q <= 4'd0;
      vectors_q <= 4'd0;
      kept_q <= 4'd0;
      done <= 1'b0;
    end else begin
      covariance_start <= 1'b0;
      lanczos_start <= 1'b0;
      ritz_start <= 1'b0;
      projector_start <= 1'b0;
      done <= 1'b0;
      case (owner)
        OWNER_NONE: begin
          if (cmd_snapshot) begin
            owner <= OWNER_COVARIANCE;
            covariance_start <= 1'b1;
            first_q <= snap_first;
            shift_q <= cov_shift;
          end else if (cmd_run) begin
            active_bank <= ~active_bank;
            steps_q <= lanczos_steps;
            breakdown_q <= breakdown_level;
            null_q <= null_level;
            if (run_empty) begin
              vectors_q <= 4'd0;
              kept_q <= 4'd0;
              done <= 1'b1;
            end else begin
              owner <= OWNER_LANCZOS;
              lanczos_start <= 1'b1;
            end
          end else if (cmd_project) begin
            owner <= OWNER_PROJECTOR;
            projector_start <= 1'b1;
            bank_q <= proj_bank;
            prg_q <= proj_prg;
            layers_q <= proj_layers;
          end
        end
        OWNER_COVARIANCE: begin
          if (covariance_done) begin
            owner <= OWNER_NONE;
            done <= 1'b1;
          end
        end
        OWNER_LANCZOS: begin
          if (lanczos_done) begin
            vectors_q <= lanczos_vectors;
            if (lanczos_vectors == 4'd0) begin
              kept_q <= 4'd0;
              owner <= OWNER_NONE;
              done <= 1'b1;
            end else begin
              owner <= OWNER_RITZ;
              ritz_start <= 1'b1;
            end
          end
        end
        OWNER_RITZ: begin
          if (ritz_done) begin
            kept_q <= ritz_kept;
            owner <= OWNER_NONE;
            done <= 1'b1;
          end
        end
        OWNER_PROJECTOR: begin
          if (projector_done) begin
            owner <= OWNER_NONE;
            done <= 1'b1;
          end
        end
        default: begin
          owner <= OWNER_NONE;
        end
      endcase
    end
  end

  // LANE BUNDLES OF THE UNITS
  wire [LANES-1:0]    cv_lane_valid;
  wire [2*LANES-1:0]  cv_lane_op;
  wire [LANES-1:0]    cv_lane_conj_a;
  wire [LANES-1:0]    cv_lane_conj_b;
  wire [36*LANES-1:0] cv_lane_a;
  wire [36*LANES-1:0] cv_lane_b;
  wire [80*LANES-1:0] cv_lane_addend;
  wire [8*LANES-1:0]  cv_lane_tag;

  wire [LANES-1:0]    lz_lane_valid;
  wire [2*LANES-1:0]  lz_lane_op;
  wire [LANES-1:0]    lz_lane_conj_a;
  wire [LANES-1:0]    lz_lane_conj_b;
  wire [36*LANES-1:0] lz_lane_a;
  wire [36*LANES-1:0] lz_lane_b;
  wire [80*LANES-1:0] lz_lane_addend;
  wire [8*LANES-1:0]  lz_lane_tag;

  wire [LANES-1:0]    rz_lane_valid;
  wire [2*LANES-1:0]  rz_lane_op;
  wire [LANES-1:0]    rz_lane_conj_a;
  wire [LANES-1:0]    rz_lane_conj_b;
  wire [36*LANES-1:0] rz_lane_a;
  wire [36*LANES-1:0] rz_lane_b;
  wire [80*LANES-1:0] rz_lane_addend;
  wire [8*LANES-1:0]  rz_lane_tag;

  wire [LANES-1:0]    pj_lane_valid;
  wire [2*LANES-1:0]  pj_lane_op;
  wire [LANES-1:0]    pj_lane_conj_a;
  wire [LANES-1:0]    pj_lane_conj_b;
  wire [36*LANES-1:0] pj_lane_a;
  wire [36*LANES-1:0] pj_lane_b;
  wire [80*LANES-1:0] pj_lane_addend;
  wire [8*LANES-1:0]  pj_lane_tag;

  // LANE INPUT SELECT
  reg [LANES-1:0]    lane_valid;
  reg [2*LANES-1:0]  lane_op;
  reg [LANES-1:0]    lane_conj_a;
  reg [LANES-1:0]    lane_conj_b;
  reg [36*LANES-1:0] lane_a;
  reg [36*LANES-1:0] lane_b;
  reg [80*LANES-1:0] lane_addend;
  reg [8*LANES-1:0]  lane_tag;

  always @(*) begin
    case (owner)
      OWNER_COVARIANCE: begin
        lane_valid = cv_lane_valid;
        lane_op = cv_lane_op;
        lane_conj_a = cv_lane_conj_a;
        lane_conj_b = cv_lane_conj_b;
        lane_a = cv_lane_a;
        lane_b = cv_lane_b;
        lane_addend = cv_lane_addend;
        lane_tag = cv_lane_tag;
      end
      OWNER_LANCZOS: begin
        lane_valid = lz_lane_valid;
        lane_op = lz_lane_op;
        lane_conj_a = lz_lane_conj_a;
        lane_conj_b = lz_lane_conj_b;
        lane_a = lz_lane_a;
        lane_b = lz_lane_b;
        lane_addend = lz_lane_addend;
        lane_tag = lz_lane_tag;
      end
      OWNER_RITZ: begin
        lane_valid = rz_lane_valid;
        lane_op = rz_lane_op;
        lane_conj_a = rz_lane_conj_a;
        lane_conj_b = rz_lane_conj_b;
        lane_a = rz_lane_a;
        lane_b = rz_lane_b;
        lane_addend = rz_lane_addend;
        lane_tag = rz_lane_tag;
      end
      OWNER_PROJECTOR: begin
        lane_valid = pj_lane_valid;
        lane_op = pj_lane_op;
        lane_conj_a = pj_lane_conj_a;
        lane_conj_b = pj_lane_conj_b;
        lane_a = pj_lane_a;
        lane_b = pj_lane_b;
        lane_addend = pj_lane_addend;
        lane_tag = pj_lane_tag;
      end
      default: begin
        lane_valid = {LANES{1'b0}};
        lane_op = {2*LANES{1'b0}};
        lane_conj_a = {LANES{1'b0}};
        lane_conj_b = {LANES{1'b0}};
        lane_a = {36*LANES{1'b0}};
        lane_b = {36*LANES{1'b0}};
        lane_addend = {80*LANES{1'b0}};
        lane_tag = {8*LANES{1'b0}};
      end
    endcase
  end

  // MAC LANES
  wire [LANES-1:0]    lane_out_valid;
  wire [80*LANES-1:0] lane_out_result;
  wire [8*LANES-1:0]  lane_out_tag;

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_lane
      reg  [2:0] activity;     // inputs of the last three cycles still in the pipeline
      wire       lane_clk;

      always @(posedge clk) begin
        if (!rst_n) begin
          activity <= 3'd0;
        end else begin
          activity <= {activity[1:0], lane_valid[g]};
        end
      end

      prc_icg u_lane_gate (
        .clk         (clk),
        .enable      (lane_valid[g] | (|activity) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (lane_clk)
      );

      prc_mac_lane u_lane (
        .clk        (lane_clk),
        .rst_n      (rst_n),
        .in_valid   (lane_valid[g]),
        .in_op      (lane_op[2*g +: 2]),
        .in_conj_a  (lane_conj_a[g]),
        .in_conj_b  (lane_conj_b[g]),
        .in_a       (lane_a[36*g +: 36]),
        .in_b       (lane_b[36*g +: 36]),
        .in_addend  (lane_addend[80*g +: 80]),
        .in_tag     (lane_tag[8*g +: 8]),
        .out_valid  (lane_out_valid[g]),
        .out_result (lane_out_result[80*g +: 80]),
        .out_tag    (lane_out_tag[8*g +: 8])
      );
    end
  endgenerate

  // RECIPROCAL SQUARE ROOT
  wire        lz_rs_valid;
  wire [47:0] lz_rs_x;
  wire        rz_rs_valid;
  wire [47:0] rz_rs_x;
  wire        pj_rs_valid;
  wire [47:0] pj_rs_x;
  wire        rs_out_valid;
  wire [16:0] rs_y;
  wire [5:0]  rs_s;
  wire [17:0] rs_m18;

  reg         rs_valid;
  reg  [47:0] rs_x;
  always @(*) begin
    case (owner)
      OWNER_LANCZOS: begin
        rs_valid = lz_rs_valid;
        rs_x = lz_rs_x;
      end
      OWNER_RITZ: begin
        rs_valid = rz_rs_valid;
        rs_x = rz_rs_x;
      end
      OWNER_PROJECTOR: begin
        rs_valid = pj_rs_valid;
        rs_x = pj_rs_x;
      end
      default: begin
        rs_valid = 1'b0;
        rs_x = 48'd0;
      end
    endcase
  end

  prc_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rs_valid),
    .in_x      (rs_x),
    .out_valid (rs_out_valid),
    .out_y     (rs_y),
    .out_s     (rs_s),
    .out_m18   (rs_m18)
  );

  // W REGISTER FILE
  wire [5*PORTS-1:0]  lz_wf_rd_index;
  wire [PORTS-1:0]    lz_wf_wr_enable;
  wire [5*PORTS-1:0]  lz_wf_wr_index;
  wire [80*PORTS-1:0] lz_wf_wr_data;
  wire [4:0]          pj_wf_rd_index;
  wire                pj_wf_we;
  wire [4:0]          pj_wf_wr_index;
  wire [79:0]         pj_wf_wr_data;

  wire                projecting = (owner == OWNER_PROJECTOR);
  wire                running = (owner == OWNER_LANCZOS);
  wire [5*PORTS-1:0]  wf_rd_index;
  wire [80*PORTS-1:0] wf_rd_data;
  wire [PORTS-1:0]    wf_wr_enable;
  wire [5*PORTS-1:0]  wf_wr_index;
  wire [80*PORTS-1:0] wf_wr_data;

  // The projector shares port 0. Lane results of the Ritz step carry their own
  // tags, so Lanczos writes are taken only while the run owns the lanes.
  generate
    if (PORTS == 2) begin : g_wfile_ports
      assign wf_rd_index = {lz_wf_rd_index[9:5], projecting ? pj_wf_rd_index : lz_wf_rd_index[4:0]};
      assign wf_wr_enable = {lz_wf_wr_enable[1] & running, projecting ? pj_wf_we : (lz_wf_wr_enable[0] & running)};
      assign wf_wr_index = {lz_wf_wr_index[9:5], projecting ? pj_wf_wr_index : lz_wf_wr_index[4:0]};
      assign wf_wr_data = {lz_wf_wr_data[159:80], projecting ? pj_wf_wr_data : lz_wf_wr_data[79:0]};
    end else begin : g_wfile_port
      assign wf_rd_index = projecting ? pj_wf_rd_index : lz_wf_rd_index;
      assign wf_wr_enable = projecting ? pj_wf_we : (lz_wf_wr_enable & running);
      assign wf_wr_index = projecting ? pj_wf_wr_index : lz_wf_wr_index;
      assign wf_wr_data = projecting ? pj_wf_wr_data : lz_wf_wr_data;
    end
  endgenerate

  prc_wfile #(
    .PORTS (PORTS)
  ) u_wfile (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rd_index  (wf_rd_index),
    .rd_data   (wf_rd_data),
    .wr_enable (wf_wr_enable),
    .wr_index  (wf_wr_index),
    .wr_data   (wf_wr_data)
  );

  // VECTOR REGISTERS
  wire [PORTS-1:0]    lz_vec_wr_enable;
  wire [5*PORTS-1:0]  lz_vec_wr_index;
  wire [32*PORTS-1:0] lz_vec_wr_data;
  wire [4:0]          lz_vec_index_x;
  wire [4:0]          lz_vec_index_y;
  wire [4:0]          cv_vec_index_x;
  wire [4:0]          cv_vec_index_y;
  wire [31:0]         vec_data_x;
  wire [31:0]         vec_data_y;

  // The snapshot is copied at its command, so the shell may refill its register.
  wire snapshot_load = idle & cmd_snapshot;
  wire covariance_owner = (owner == OWNER_COVARIANCE);

  prc_vector_file #(
    .PORTS (PORTS)
  ) u_vector_file (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (snapshot_load),
    .load_data  (snap_vector),
    .wr_enable  (lz_vec_wr_enable),
    .wr_index   (lz_vec_wr_index),
    .wr_data    (lz_vec_wr_data),
    .rd_index_x (covariance_owner ? cv_vec_index_x : lz_vec_index_x),
    .rd_data_x  (vec_data_x),
    .rd_index_y (covariance_owner ? cv_vec_index_y : lz_vec_index_y),
    .rd_data_y  (vec_data_y)
  );

  // COVARIANCE BANKS
  wire         cv_cov_ce;
  wire         cv_cov_we;
  wire [7:0]   cv_cov_addr;
  wire [127:0] cv_cov_wdata;
  wire         lz_cov_ce;
  wire [7:0]   lz_cov_addr;

  // The snapshot reads the shadow bank and the run the active one, never both at once.
  wire [127:0] cov_rdata = (covariance_owner ^ active_bank) ? cov1_rdata : cov0_rdata;

  assign cov0_ce = active_bank ? cv_cov_ce : lz_cov_ce;
  assign cov0_we = active_bank ? cv_cov_we : 1'b0;
  assign cov0_addr = active_bank ? cv_cov_addr : lz_cov_addr;
  assign cov0_wdata = cv_cov_wdata;
  assign cov1_ce = active_bank ? lz_cov_ce : cv_cov_ce;
  assign cov1_we = active_bank ? 1'b0 : cv_cov_we;
  assign cov1_addr = active_bank ? lz_cov_addr : cv_cov_addr;
  assign cov1_wdata = cv_cov_wdata;

  prc_covariance #(
    .LANES (LANES)
  ) u_covariance (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (covariance_start),
    .first           (first_q),
    .shift           (shift_q),
    .done            (covariance_done),
    .cov_ce          (cv_cov_ce),
    .cov_we          (cv_cov_we),
    .cov_addr        (cv_cov_addr),
    .cov_wdata       (cv_cov_wdata),
    .cov_rdata       (cov_rdata),
    .vec_index_x     (cv_vec_index_x),
    .vec_data_x      (vec_data_x),
    .vec_index_y     (cv_vec_index_y),
    .vec_data_y      (vec_data_y),
    .lane_valid      (cv_lane_valid),
    .lane_op         (cv_lane_op),
    .lane_conj_a     (cv_lane_conj_a),
    .lane_conj_b     (cv_lane_conj_b),
    .lane_a          (cv_lane_a),
    .lane_b          (cv_lane_b),
    .lane_addend     (cv_lane_addend),
    .lane_tag        (cv_lane_tag),
    .lane_out_valid  (lane_out_valid),
    .lane_out_result (lane_out_result),
    .lane_out_tag    (lane_out_tag)
  );

  // LANCZOS RUN
  wire         lz_bs_ce;
  wire         lz_bs_we;
  wire [6:0]   lz_bs_addr;
  wire [63:0]  lz_bs_wdata;
  wire [383:0] alpha;
  wire [335:0] beta;

  prc_lanczos #(
    .LANES (LANES),
    .PORTS (PORTS)
  ) u_lanczos (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (lanczos_start),
    .steps           (steps_q),
    .breakdown_level (breakdown_q),
    .done            (lanczos_done),
    .vectors         (lanczos_vectors),
    .alpha           (alpha),
    .beta            (beta),
    .cov_ce          (lz_cov_ce),
    .cov_addr        (lz_cov_addr),
    .cov_rdata       (cov_rdata),
    .bs_ce           (lz_bs_ce),
    .bs_we           (lz_bs_we),
    .bs_addr         (lz_bs_addr),
    .bs_wdata        (lz_bs_wdata),
    .bs_rdata        (bs_rdata),
    .wf_rd_index     (lz_wf_rd_index),
    .wf_rd_data      (wf_rd_data),
    .wf_wr_enable    (lz_wf_wr_enable),
    .wf_wr_index     (lz_wf_wr_index),
    .wf_wr_data      (lz_wf_wr_data),
    .vec_wr_enable   (lz_vec_wr_enable),
    .vec_wr_index    (lz_vec_wr_index),
    .vec_wr_data     (lz_vec_wr_data),
    .vec_index_x     (lz_vec_index_x),
    .vec_data_x      (vec_data_x),
    .vec_index_y     (lz_vec_index_y),
    .vec_data_y      (vec_data_y),
    .rs_valid        (lz_rs_valid),
    .rs_x            (lz_rs_x),
    .rs_out_valid    (rs_out_valid),
    .rs_y            (rs_y),
    .rs_s            (rs_s),
    .rs_m18          (rs_m18),
    .lane_valid      (lz_lane_valid),
    .lane_op         (lz_lane_op),
    .lane_conj_a     (lz_lane_conj_a),
    .lane_conj_b     (lz_lane_conj_b),
    .lane_a          (lz_lane_a),
    .lane_b          (lz_lane_b),
    .lane_addend     (lz_lane_addend),
    .lane_tag        (lz_lane_tag),
    .lane_out_valid  (lane_out_valid),
    .lane_out_result (lane_out_result),
    .lane_out_tag    (lane_out_tag)
  );

  // RITZ STEP
  wire [1151:0] q;

  prc_ritz #(
    .LANES (LANES)
  ) u_ritz (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (ritz_start),
    .k               (vectors_q),
    .null_level      (null_q),
    .alpha           (alpha),
    .beta            (beta),
    .done            (ritz_done),
    .kept            (ritz_kept),
    .q               (q),
    .rs_valid        (rz_rs_valid),
    .rs_x            (rz_rs_x),
    .rs_out_valid    (rs_out_valid),
    .rs_y            (rs_y),
    .rs_s            (rs_s),
    .rs_m18          (rs_m18),
    .lane_valid      (rz_lane_valid),
    .lane_op         (rz_lane_op),
    .lane_conj_a     (rz_lane_conj_a),
    .lane_conj_b     (rz_lane_conj_b),
    .lane_a          (rz_lane_a),
    .lane_b          (rz_lane_b),
    .lane_addend     (rz_lane_addend),
    .lane_tag        (rz_lane_tag),
    .lane_out_valid  (lane_out_valid),
    .lane_out_result (lane_out_result),
    .lane_out_tag    (lane_out_tag)
  );

  // PROJECTOR
  wire         pj_bs_ce;
  wire [6:0]   pj_bs_addr;
  wire         pj_wg_ce;
  wire         pj_wg_we;
  wire [7:0]   pj_wg_addr;
  wire [127:0] pj_wg_wdata;

  prc_projector #(
    .LANES (LANES)
  ) u_projector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (projector_start),
    .prg             (prg_q),
    .layers          (layers_q),
    .done            (projector_done),
    .k               (vectors_q),
    .kept            (kept_q),
    .q               (q),
    .bs_ce           (pj_bs_ce),
    .bs_addr         (pj_bs_addr),
    .bs_rdata        (bs_rdata),
    .wg_ce           (pj_wg_ce),
    .wg_we           (pj_wg_we),
    .wg_addr         (pj_wg_addr),
    .wg_wdata        (pj_wg_wdata),
    .wg_rdata        (wgt_rdata),
    .wf_rd_index     (pj_wf_rd_index),
    .wf_rd_data      (wf_rd_data[79:0]),
    .wf_we           (pj_wf_we),
    .wf_wr_index     (pj_wf_wr_index),
    .wf_wr_data      (pj_wf_wr_data),
    .rs_valid        (pj_rs_valid),
    .rs_x            (pj_rs_x),
    .rs_out_valid    (rs_out_valid),
    .rs_y            (rs_y),
    .rs_s            (rs_s),
    .rs_m18          (rs_m18),
    .lane_valid      (pj_lane_valid),
    .lane_op         (pj_lane_op),
    .lane_conj_a     (pj_lane_conj_a),
    .lane_conj_b     (pj_lane_conj_b),
    .lane_a          (pj_lane_a),
    .lane_b          (pj_lane_b),
    .lane_addend     (pj_lane_addend),
    .lane_tag        (pj_lane_tag),
    .lane_out_valid  (lane_out_valid),
    .lane_out_result (lane_out_result),
    .lane_out_tag    (lane_out_tag)
  );

  // BASIS AND WEIGHT PORTS
  assign bs_ce = projecting ? pj_bs_ce : lz_bs_ce;
  assign bs_we = projecting ? 1'b0 : lz_bs_we;
  assign bs_addr = projecting ? pj_bs_addr : lz_bs_addr;
  assign bs_wdata = lz_bs_wdata;

  assign wgt_ce = projecting & pj_wg_ce;
  assign wgt_bank = bank_q;
  assign wgt_we = projecting & pj_wg_we;
  assign wgt_addr = pj_wg_addr;
  assign wgt_wdata = pj_wg_wdata;

endmodule
