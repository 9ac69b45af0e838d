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

  // RESET COPIES
  // One register per unit below the engine's input copy, so that every flop
  // of the partition leaves reset on the same edge. Each copy has its own
  // kept always block: a keep on the register alone lets synthesis merge the
  // copies into one flop, which would drive the whole engine again.
  reg rst_control_n;
  reg rst_covariance_n;
  reg rst_lanczos_n;
  reg rst_ritz_n;
  reg rst_projector_n;
  reg rst_rsqrt_n;
  reg rst_wfile_n;
  reg rst_vector_n;

  (* keep *)
  always @(posedge clk) begin
    rst_control_n <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    rst_covariance_n <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    rst_lanczos_n <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    rst_ritz_n <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    rst_projector_n <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    rst_rsqrt_n <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    rst_wfile_n <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    rst_vector_n <= rst_n;
  end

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

  // OWNER SELECTS
  // The owner's next value also loads one-hot copies next to each multiplexer
  // that it steers, so the wide selects start at flops. Like the reset copies,
  // each copy has its own kept always block.
  reg [2:0] owner_next;
  reg       active_bank_next;

  always @(*) begin
    owner_next = owner;
    active_bank_next = active_bank;
    case (owner)
      OWNER_NONE: begin
        if (cmd_snapshot) begin
          owner_next = OWNER_COVARIANCE;
        end else if (cmd_run) begin
          active_bank_next = ~active_bank;
          if (!run_empty) begin
            owner_next = OWNER_LANCZOS;
          end
        end else if (cmd_project) begin
          owner_next = OWNER_PROJECTOR;
        end
      end
      OWNER_COVARIANCE: begin
        if (covariance_done) begin
          owner_next = OWNER_NONE;
        end
      end
      OWNER_LANCZOS: begin
        if (lanczos_done) begin
          owner_next = (lanczos_vectors == 4'd0) ? OWNER_NONE : OWNER_RITZ;
        end
      end
      OWNER_RITZ: begin
        if (ritz_done) begin
          owner_next = OWNER_NONE;
        end
      end
      OWNER_PROJECTOR: begin
        if (projector_done) begin
          owner_next = OWNER_NONE;
        end
      end
      default: begin
        owner_next = OWNER_NONE;
      end
    endcase
  end

  reg rsqrt_lanczos;
  reg rsqrt_ritz;
  reg rsqrt_projector;
  reg wfile_read_projector;
  reg wfile_read_lanczos;
  reg wfile_write_projector;
  reg wfile_write_lanczos;
  reg vector_covariance;
  reg cov_read_bank;      // bank read by the unit that owns the engine
  reg basis_projector;
  reg weight_projector;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      rsqrt_lanczos <= 1'b0;
    end else begin
      rsqrt_lanczos <= (owner_next == OWNER_LANCZOS);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      rsqrt_ritz <= 1'b0;
    end else begin
      rsqrt_ritz <= (owner_next == OWNER_RITZ);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      rsqrt_projector <= 1'b0;
    end else begin
      rsqrt_projector <= (owner_next == OWNER_PROJECTOR);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      wfile_read_projector <= 1'b0;
    end else begin
      wfile_read_projector <= (owner_next == OWNER_PROJECTOR);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      wfile_read_lanczos <= 1'b1;
    end else begin
      wfile_read_lanczos <= (owner_next != OWNER_PROJECTOR);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      wfile_write_projector <= 1'b0;
    end else begin
      wfile_write_projector <= (owner_next == OWNER_PROJECTOR);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      wfile_write_lanczos <= 1'b0;
    end else begin
      wfile_write_lanczos <= (owner_next == OWNER_LANCZOS);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      vector_covariance <= 1'b0;
    end else begin
      vector_covariance <= (owner_next == OWNER_COVARIANCE);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      cov_read_bank <= 1'b0;
    end else begin
      cov_read_bank <= (owner_next == OWNER_COVARIANCE) ^ active_bank_next;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      basis_projector <= 1'b0;
    end else begin
      basis_projector <= (owner_next == OWNER_PROJECTOR);
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_control_n) begin
      weight_projector <= 1'b0;
    end else begin
      weight_projector <= (owner_next == OWNER_PROJECTOR);
    end
  end

  always @(posedge clk) begin
    if (!rst_control_n) begin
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
      owner <= owner_next;
      active_bank <= active_bank_next;
      covariance_start <= 1'b0;
      lanczos_start <= 1'b0;
      ritz_start <= 1'b0;
      projector_start <= 1'b0;
      done <= 1'b0;
      case (owner)
        OWNER_NONE: begin
          if (cmd_snapshot) begin
            covariance_start <= 1'b1;
            first_q <= snap_first;
            shift_q <= cov_shift;
          end else if (cmd_run) begin
            steps_q <= lanczos_steps;
            breakdown_q <= breakdown_level;
            null_q <= null_level;
            if (run_empty) begin
              vectors_q <= 4'd0;
              kept_q <= 4'd0;
              done <= 1'b1;
            end else begin
              lanczos_start <= 1'b1;
            end
          end else if (cmd_project) begin
            projector_start <= 1'b1;
            bank_q <= proj_bank;
            prg_q <= proj_prg;
            layers_q <= proj_layers;
          end
        end
        OWNER_COVARIANCE: begin
          if (covariance_done) begin
            done <= 1'b1;
          end
        end
        OWNER_LANCZOS: begin
          if (lanczos_done) begin
            vectors_q <= lanczos_vectors;
            if (lanczos_vectors == 4'd0) begin
              kept_q <= 4'd0;
              done <= 1'b1;
            end else begin
              ritz_start <= 1'b1;
            end
          end
        end
        OWNER_RITZ: begin
          if (ritz_done) begin
            kept_q <= ritz_kept;
            done <= 1'b1;
          end
        end
        OWNER_PROJECTOR: begin
          if (projector_done) begin
            done <= 1'b1;
          end
        end
        default: begin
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
  // Each lane has its own one-hot selects, one set for the multiplier
  // operands and one for the rest, so that the select fan-out stays small
  // in front of the Booth stage.
  wire [LANES-1:0]    lane_valid;
  wire [2*LANES-1:0]  lane_op;
  wire [LANES-1:0]    lane_conj_a;
  wire [LANES-1:0]    lane_conj_b;
  wire [36*LANES-1:0] lane_a;
  wire [36*LANES-1:0] lane_b;
  wire [80*LANES-1:0] lane_addend;
  wire [8*LANES-1:0]  lane_tag;
  wire [LANES-1:0]    rst_lane_n;

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_select
      reg operand_covariance;
      reg operand_lanczos;
      reg operand_ritz;
      reg operand_projector;
      reg control_covariance;
      reg control_lanczos;
      reg control_ritz;
      reg control_projector;
      reg rst_copy_n;

      (* keep *)
      always @(posedge clk) begin
        rst_copy_n <= rst_n;
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_control_n) begin
          operand_covariance <= 1'b0;
        end else begin
          operand_covariance <= (owner_next == OWNER_COVARIANCE);
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_control_n) begin
          operand_lanczos <= 1'b0;
        end else begin
          operand_lanczos <= (owner_next == OWNER_LANCZOS);
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_control_n) begin
          operand_ritz <= 1'b0;
        end else begin
          operand_ritz <= (owner_next == OWNER_RITZ);
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_control_n) begin
          operand_projector <= 1'b0;
        end else begin
          operand_projector <= (owner_next == OWNER_PROJECTOR);
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_control_n) begin
          control_covariance <= 1'b0;
        end else begin
          control_covariance <= (owner_next == OWNER_COVARIANCE);
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_control_n) begin
          control_lanczos <= 1'b0;
        end else begin
          control_lanczos <= (owner_next == OWNER_LANCZOS);
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_control_n) begin
          control_ritz <= 1'b0;
        end else begin
          control_ritz <= (owner_next == OWNER_RITZ);
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_control_n) begin
          control_projector <= 1'b0;
        end else begin
          control_projector <= (owner_next == OWNER_PROJECTOR);
        end
      end

      assign rst_lane_n[g] = rst_copy_n;

      assign lane_a[36*g +: 36] = ({36{operand_covariance}} & cv_lane_a[36*g +: 36])
                                | ({36{operand_lanczos}} & lz_lane_a[36*g +: 36])
                                | ({36{operand_ritz}} & rz_lane_a[36*g +: 36])
                                | ({36{operand_projector}} & pj_lane_a[36*g +: 36]);
      assign lane_b[36*g +: 36] = ({36{operand_covariance}} & cv_lane_b[36*g +: 36])
                                | ({36{operand_lanczos}} & lz_lane_b[36*g +: 36])
                                | ({36{operand_ritz}} & rz_lane_b[36*g +: 36])
                                | ({36{operand_projector}} & pj_lane_b[36*g +: 36]);
      assign lane_valid[g] = (control_covariance & cv_lane_valid[g])
                           | (control_lanczos & lz_lane_valid[g])
                           | (control_ritz & rz_lane_valid[g])
                           | (control_projector & pj_lane_valid[g]);
      assign lane_op[2*g +: 2] = ({2{control_covariance}} & cv_lane_op[2*g +: 2])
                               | ({2{control_lanczos}} & lz_lane_op[2*g +: 2])
                               | ({2{control_ritz}} & rz_lane_op[2*g +: 2])
                               | ({2{control_projector}} & pj_lane_op[2*g +: 2]);
      assign lane_conj_a[g] = (control_covariance & cv_lane_conj_a[g])
                            | (control_lanczos & lz_lane_conj_a[g])
                            | (control_ritz & rz_lane_conj_a[g])
                            | (control_projector & pj_lane_conj_a[g]);
      assign lane_conj_b[g] = (control_covariance & cv_lane_conj_b[g])
                            | (control_lanczos & lz_lane_conj_b[g])
                            | (control_ritz & rz_lane_conj_b[g])
                            | (control_projector & pj_lane_conj_b[g]);
      assign lane_addend[80*g +: 80] = ({80{control_covariance}} & cv_lane_addend[80*g +: 80])
                                     | ({80{control_lanczos}} & lz_lane_addend[80*g +: 80])
                                     | ({80{control_ritz}} & rz_lane_addend[80*g +: 80])
                                     | ({80{control_projector}} & pj_lane_addend[80*g +: 80]);
      assign lane_tag[8*g +: 8] = ({8{control_covariance}} & cv_lane_tag[8*g +: 8])
                                | ({8{control_lanczos}} & lz_lane_tag[8*g +: 8])
                                | ({8{control_ritz}} & rz_lane_tag[8*g +: 8])
                                | ({8{control_projector}} & pj_lane_tag[8*g +: 8]);
    end
  endgenerate

  // MAC LANES
  wire [LANES-1:0]    lane_out_valid;
  wire [80*LANES-1:0] lane_out_result;
  wire [8*LANES-1:0]  lane_out_tag;

  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_lane
      reg  [2:0] activity;     // inputs of the last three cycles still in the pipeline
      wire       lane_clk;

      always @(posedge clk) begin
        if (!rst_lane_n[g]) begin
          activity <= 3'd0;
        end else begin
          activity <= {activity[1:0], lane_valid[g]};
        end
      end

      prc_icg u_lane_gate (
        .clk         (clk),
        .enable      (lane_valid[g] | (|activity) | ~rst_lane_n[g]),
        .test_enable (scan_en),
        .gclk        (lane_clk)
      );

      prc_mac_lane u_lane (
        .clk        (lane_clk),
        .rst_n      (rst_lane_n[g]),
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

  wire        rs_valid = (rsqrt_lanczos & lz_rs_valid)
                       | (rsqrt_ritz & rz_rs_valid)
                       | (rsqrt_projector & pj_rs_valid);
  wire [47:0] rs_x = ({48{rsqrt_lanczos}} & lz_rs_x)
                   | ({48{rsqrt_ritz}} & rz_rs_x)
                   | ({48{rsqrt_projector}} & pj_rs_x);

  prc_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_rsqrt_n),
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

  wire [5*PORTS-1:0]  wf_rd_index;
  wire [80*PORTS-1:0] wf_rd_data;
  wire [PORTS-1:0]    wf_wr_enable;
  wire [5*PORTS-1:0]  wf_wr_index;
  wire [80*PORTS-1:0] wf_wr_data;

  // The projector shares port 0. Lane results of the Ritz step carry their own
  // tags, so Lanczos writes are taken only while the run owns the lanes.
  wire [4:0]  port_read_index = ({5{wfile_read_projector}} & pj_wf_rd_index)
                              | ({5{wfile_read_lanczos}} & lz_wf_rd_index[4:0]);
  wire        port_write_enable = (wfile_write_projector & pj_wf_we)
                                | (wfile_write_lanczos & lz_wf_wr_enable[0]);
  wire [4:0]  port_write_index = wfile_write_projector ? pj_wf_wr_index : lz_wf_wr_index[4:0];
  wire [79:0] port_write_data = wfile_write_projector ? pj_wf_wr_data : lz_wf_wr_data[79:0];

  generate
    if (PORTS == 2) begin : g_wfile_ports
      assign wf_rd_index = {lz_wf_rd_index[9:5], port_read_index};
      assign wf_wr_enable = {lz_wf_wr_enable[1] & wfile_write_lanczos, port_write_enable};
      assign wf_wr_index = {lz_wf_wr_index[9:5], port_write_index};
      assign wf_wr_data = {lz_wf_wr_data[159:80], port_write_data};
    end else begin : g_wfile_port
      assign wf_rd_index = port_read_index;
      assign wf_wr_enable = port_write_enable;
      assign wf_wr_index = port_write_index;
      assign wf_wr_data = port_write_data;
    end
  endgenerate

  prc_wfile #(
    .PORTS (PORTS)
  ) u_wfile (
    .clk       (clk),
    .rst_n     (rst_wfile_n),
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

  prc_vector_file #(
    .PORTS (PORTS)
  ) u_vector_file (
    .clk        (clk),
    .rst_n      (rst_vector_n),
    .scan_en    (scan_en),
    .load       (snapshot_load),
    .load_data  (snap_vector),
    .wr_enable  (lz_vec_wr_enable),
    .wr_index   (lz_vec_wr_index),
    .wr_data    (lz_vec_wr_data),
    .rd_index_x (vector_covariance ? cv_vec_index_x : lz_vec_index_x),
    .rd_data_x  (vec_data_x),
    .rd_index_y (vector_covariance ? cv_vec_index_y : lz_vec_index_y),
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
  wire [127:0] cov_rdata = cov_read_bank ? cov1_rdata : cov0_rdata;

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
    .rst_n           (rst_covariance_n),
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
    .rst_n           (rst_lanczos_n),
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
    .rst_n           (rst_ritz_n),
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
    .rst_n           (rst_projector_n),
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
  assign bs_ce = basis_projector ? pj_bs_ce : lz_bs_ce;
  assign bs_we = basis_projector ? 1'b0 : lz_bs_we;
  assign bs_addr = basis_projector ? pj_bs_addr : lz_bs_addr;
  assign bs_wdata = lz_bs_wdata;

  assign wgt_ce = weight_projector & pj_wg_ce;
  assign wgt_bank = bank_q;
  assign wgt_we = weight_projector & pj_wg_we;
  assign wgt_addr = pj_wg_addr;
  assign wgt_wdata = pj_wg_wdata;

endmodule
