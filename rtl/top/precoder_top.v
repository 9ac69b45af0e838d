// Precoder top with the stream ports, distribution spine, egress, slot sequencer, APB registers and eight partitions.
module precoder_top (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,

  // WEIGHTS IN
  input  [127:0] s_axis_wgt_tdata,
  input          s_axis_wgt_tvalid,
  output         s_axis_wgt_tready,
  input          s_axis_wgt_tlast,
  input  [7:0]   s_axis_wgt_tuser,

  // PROJECTED WEIGHTS OUT
  output [127:0] m_axis_prj_tdata,
  output         m_axis_prj_tvalid,
  input          m_axis_prj_tready,
  output         m_axis_prj_tlast,
  output [7:0]   m_axis_prj_tuser,

  // SNAPSHOTS IN
  input  [127:0] s_axis_snp_tdata,
  input          s_axis_snp_tvalid,
  output         s_axis_snp_tready,
  input          s_axis_snp_tlast,
  input  [2:0]   s_axis_snp_tuser,

  // APB
  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  // SCAN
  input          scan_en,
  input          test_mode,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  // RESETS
  wire       core_early_rst_n;
  wire       core_rst_n;
  wire [7:0] partition_rst_n;
  wire       stream_enable;
  wire       pclk_rst_n;
  wire       pclk_core_rst_n;
  wire       clk_apb_rst_n;

  prc_reset_control u_reset_control (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .core_early_rst_n (core_early_rst_n),
    .core_rst_n       (core_rst_n),
    .partition_rst_n  (partition_rst_n),
    .stream_enable    (stream_enable),
    .pclk_rst_n       (pclk_rst_n),
    .pclk_core_rst_n  (pclk_core_rst_n),
    .clk_apb_rst_n    (clk_apb_rst_n)
  );

  // APB SLAVE AND REGISTERS
  wire        request_toggle;
  wire [9:0]  request_address;
  wire        request_write;
  wire [23:0] request_data;
  wire        pclk_end_live;
  wire        acknowledge;
  wire [31:0] read_data;
  wire        core_end_live;

  prc_apb_slave u_apb_slave (
    .pclk            (pclk),
    .rst_n           (pclk_rst_n),
    .core_rst_n      (pclk_core_rst_n),
    .paddr           (apb_paddr),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .end_live        (pclk_end_live),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_end_live   (core_end_live)
  );

  wire         ctrl_write;
  wire         ctrl_enable;
  wire         sequencer_enable;
  wire [31:0]  slot_count;
  wire [31:0]  window_count;
  wire [23:0]  slot_cycles;
  wire [7:0]   window_slots;
  wire [4:0]   cov_shift;
  wire [3:0]   lanczos_steps;
  wire [15:0]  breakdown_level;
  wire [15:0]  null_level;
  wire [199:0] part_status;
  wire         weight_drop;
  wire         snapshot_drop;

  prc_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_rst_n       (clk_apb_rst_n),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .pclk_end_live   (pclk_end_live),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .end_live        (core_end_live),
    .ctrl_write      (ctrl_write),
    .ctrl_enable     (ctrl_enable),
    .enable          (sequencer_enable),
    .slot_count      (slot_count),
    .window_count    (window_count),
    .slot_cycles     (slot_cycles),
    .window_slots    (window_slots),
    .cov_shift       (cov_shift),
    .lanczos_steps   (lanczos_steps),
    .breakdown_level (breakdown_level),
    .null_level      (null_level),
    .part_status     (part_status),
    .weight_drop     (weight_drop),
    .snapshot_drop   (snapshot_drop)
  );

  // SLOT SEQUENCER
  wire window_end;

  prc_slot_sequencer u_slot_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ctrl_write   (ctrl_write),
    .ctrl_enable  (ctrl_enable),
    .slot_cycles  (slot_cycles),
    .window_slots (window_slots),
    .enable       (sequencer_enable),
    .slot_count   (slot_count),
    .window_count (window_count),
    .window_end   (window_end)
  );

  // WEIGHT INGRESS
  wire         order_full;
  wire         weight_ready;
  wire         weight_head_valid;
  wire         weight_head_ready;
  wire [137:0] weight_head;
  wire         frame_good;
  wire [2:0]   frame_partition;

  prc_weight_ingress u_weight_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .accept_enable   (stream_enable & ~order_full),
    .s_tdata         (s_axis_wgt_tdata),
    .s_tvalid        (s_axis_wgt_tvalid),
    .s_tready        (weight_ready),
    .s_tlast         (s_axis_wgt_tlast),
    .s_tuser         (s_axis_wgt_tuser),
    .out_valid       (weight_head_valid),
    .out_ready       (weight_head_ready),
    .out_beat        (weight_head),
    .frame_good      (frame_good),
    .frame_partition (frame_partition),
    .frame_drop      (weight_drop)
  );

  // The synchronizer output closes the ports at once, ahead of the registered core reset.
  assign s_axis_wgt_tready = weight_ready & core_early_rst_n;

  // SNAPSHOT INGRESS
  wire         snapshot_ready;
  wire         snapshot_head_valid;
  wire         snapshot_head_ready;
  wire [133:0] snapshot_head;

  prc_snapshot_ingress u_snapshot_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .accept_enable (stream_enable),
    .window_end    (window_end),
    .s_tdata       (s_axis_snp_tdata),
    .s_tvalid      (s_axis_snp_tvalid),
    .s_tready      (snapshot_ready),
    .s_tlast       (s_axis_snp_tlast),
    .s_tuser       (s_axis_snp_tuser),
    .out_valid     (snapshot_head_valid),
    .out_ready     (snapshot_head_ready),
    .out_beat      (snapshot_head),
    .frame_drop    (snapshot_drop)
  );

  assign s_axis_snp_tready = snapshot_ready & core_early_rst_n;

  // WEIGHT SPINE
  // The weight bus leaves the ingress at the middle of the spine: slices a feed columns
  // 1 and 2, slices b columns 0 and 3.
  wire [7:0]    drop_weight_valid;
  wire [7:0]    drop_weight_ready;
  wire [1103:0] drop_weight_beat;      // partition n at [138n +: 138]

  wire         weight_head_west = ~weight_head[133];   // partitions 0, 1, 4 and 5
  wire         west_a_ready;
  wire         east_a_ready;
  wire [137:0] west_a_beat;
  wire [137:0] west_b_beat;
  wire [137:0] east_a_beat;
  wire [137:0] east_b_beat;
  wire         west_b_ready;
  wire         east_b_ready;
  wire         west_b_valid;
  wire         east_b_valid;

  assign weight_head_ready = weight_head_west ? west_a_ready : east_a_ready;

  wire [2:0] west_a_partition = west_a_beat[134:132];
  wire [2:0] west_b_partition = west_b_beat[134:132];
  wire [2:0] east_a_partition = east_a_beat[134:132];
  wire [2:0] east_b_partition = east_b_beat[134:132];

  prc_spine_slice #(
    .WIDTH     (138),
    .CONSUMERS (3)
  ) u_weight_west_a (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (weight_head_valid & weight_head_west),
    .in_ready  (west_a_ready),
    .in_data   (weight_head),
    .out_need  ({west_a_partition[1:0] == 2'd0, west_a_partition == 3'd5, west_a_partition == 3'd1}),
    .out_valid ({west_b_valid, drop_weight_valid[5], drop_weight_valid[1]}),
    .out_ready ({west_b_ready, drop_weight_ready[5], drop_weight_ready[1]}),
    .out_data  (west_a_beat)
  );

  prc_spine_slice #(
    .WIDTH     (138),
    .CONSUMERS (2)
  ) u_weight_west_b (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_b_valid),
    .in_ready  (west_b_ready),
    .in_data   (west_a_beat),
    .out_need  ({west_b_partition == 3'd4, west_b_partition == 3'd0}),
    .out_valid ({drop_weight_valid[4], drop_weight_valid[0]}),
    .out_ready ({drop_weight_ready[4], drop_weight_ready[0]}),
    .out_data  (west_b_beat)
  );

  prc_spine_slice #(
    .WIDTH     (138),
    .CONSUMERS (3)
  ) u_weight_east_a (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (weight_head_valid & ~weight_head_west),
    .in_ready  (east_a_ready),
    .in_data   (weight_head),
    .out_need  ({east_a_partition[1:0] == 2'd3, east_a_partition == 3'd6, east_a_partition == 3'd2}),
    .out_valid ({east_b_valid, drop_weight_valid[6], drop_weight_valid[2]}),
    .out_ready ({east_b_ready, drop_weight_ready[6], drop_weight_ready[2]}),
    .out_data  (east_a_beat)
  );

  prc_spine_slice #(
    .WIDTH     (138),
    .CONSUMERS (2)
  ) u_weight_east_b (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (east_b_valid),
    .in_ready  (east_b_ready),
    .in_data   (east_a_beat),
    .out_need  ({east_b_partition == 3'd7, east_b_partition == 3'd3}),
    .out_valid ({drop_weight_valid[7], drop_weight_valid[3]}),
    .out_ready ({drop_weight_ready[7], drop_weight_ready[3]}),
    .out_data  (east_b_beat)
  );

  assign drop_weight_beat = {east_b_beat, east_a_beat, west_a_beat, west_b_beat,
                             east_b_beat, east_a_beat, west_a_beat, west_b_beat};

  // SNAPSHOT SPINE
  // The snapshot bus enters at the west end: slice a feeds columns 0 and 1, slice b
  // columns 2 and 3. A window end marker goes to every partition.
  wire [7:0]    drop_snapshot_valid;
  wire [7:0]    drop_snapshot_ready;
  wire [133:0]  snapshot_a_beat;
  wire [133:0]  snapshot_b_beat;
  wire          snapshot_b_valid;
  wire          snapshot_b_ready;

  wire [2:0] snapshot_a_target = snapshot_a_beat[133:131];
  wire       snapshot_a_marker = snapshot_a_beat[130];
  wire [2:0] snapshot_b_target = snapshot_b_beat[133:131];
  wire       snapshot_b_marker = snapshot_b_beat[130];

  prc_spine_slice #(
    .WIDTH     (134),
    .CONSUMERS (5)
  ) u_snapshot_a (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (snapshot_head_valid),
    .in_ready  (snapshot_head_ready),
    .in_data   (snapshot_head),
    .out_need  ({snapshot_a_marker | snapshot_a_target[1],
                 snapshot_a_marker | (snapshot_a_target == 3'd5),
                 snapshot_a_marker | (snapshot_a_target == 3'd1),
                 snapshot_a_marker | (snapshot_a_target == 3'd4),
                 snapshot_a_marker | (snapshot_a_target == 3'd0)}),
    .out_valid ({snapshot_b_valid, drop_snapshot_valid[5], drop_snapshot_valid[1],
                 drop_snapshot_valid[4], drop_snapshot_valid[0]}),
    .out_ready ({snapshot_b_ready, drop_snapshot_ready[5], drop_snapshot_ready[1],
                 drop_snapshot_ready[4], drop_snapshot_ready[0]}),
    .out_data  (snapshot_a_beat)
  );

  prc_spine_slice #(
    .WIDTH     (134),
    .CONSUMERS (4)
  ) u_snapshot_b (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (snapshot_b_valid),
    .in_ready  (snapshot_b_ready),
    .in_data   (snapshot_a_beat),
    .out_need  ({snapshot_b_marker | (snapshot_b_target == 3'd7),
                 snapshot_b_marker | (snapshot_b_target == 3'd3),
                 snapshot_b_marker | (snapshot_b_target == 3'd6),
                 snapshot_b_marker | (snapshot_b_target == 3'd2)}),
    .out_valid ({drop_snapshot_valid[7], drop_snapshot_valid[3],
                 drop_snapshot_valid[6], drop_snapshot_valid[2]}),
    .out_ready ({drop_snapshot_ready[7], drop_snapshot_ready[3],
                 drop_snapshot_ready[6], drop_snapshot_ready[2]}),
    .out_data  (snapshot_b_beat)
  );

  wire [1071:0] drop_snapshot_beat = {snapshot_b_beat, snapshot_b_beat, snapshot_a_beat, snapshot_a_beat,
                                      snapshot_b_beat, snapshot_b_beat, snapshot_a_beat, snapshot_a_beat};

  // CONFIGURATION
  // One register stage per column feeds the two partitions of that column.
  wire [40:0]  configuration = {cov_shift, lanczos_steps, breakdown_level, null_level};
  wire [163:0] column_configuration;    // column c at [41c +: 41]

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : column
      prc_pipe_register #(
        .WIDTH       (41),
        .RESET_VALUE ({5'd8, 4'd8, 16'h0010, 16'h0800})
      ) u_configuration (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (configuration),
        .q     (column_configuration[41*c +: 41])
      );
    end
  endgenerate

  // ORDER QUEUE AND EGRESS
  wire         order_valid;
  wire [2:0]   order_partition;
  wire         order_pop;
  wire [1023:0] link_out_data;
  wire [63:0]   link_out_user;
  wire [7:0]    link_out_last;
  wire [7:0]    link_out_valid;
  wire [7:0]    link_out_ready;
  wire          projected_valid;

  prc_order_fifo u_order_fifo (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write           (frame_good),
    .write_partition (frame_partition),
    .full            (order_full),
    .head_valid      (order_valid),
    .head_partition  (order_partition),
    .pop             (order_pop)
  );

  prc_top_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_out_data),
    .link_user       (link_out_user),
    .link_last       (link_out_last),
    .link_valid      (link_out_valid),
    .link_ready      (link_out_ready),
    .order_valid     (order_valid),
    .order_partition (order_partition),
    .order_pop       (order_pop),
    .m_tdata         (m_axis_prj_tdata),
    .m_tvalid        (projected_valid),
    .m_tready        (m_axis_prj_tready),
    .m_tlast         (m_axis_prj_tlast),
    .m_tuser         (m_axis_prj_tuser)
  );

  assign m_axis_prj_tvalid = projected_valid & core_early_rst_n;

  // SCAN
  // Chain c runs through chain c mod 4 of the four partitions of row c / 4, west to east. A lockup
  // latch sits ahead of every partition and behind the last, so one latch parts each pair of them.
  // The flow puts a stretch of the spine's clk flops at each end of chains 0 to 7, so that every port
  // meets a flop, and stitches the pclk flops into chain 8.
  wire [31:0] partition_scan_in;     // partition n at [4n +: 4]
  wire [31:0] partition_scan_out;
  wire [31:0] entry_scan;            // into the latch ahead of partition n, at [4n +: 4]

  genvar position;
  genvar chain;
  generate
    for (position = 0; position < 32; position = position + 1) begin : chain_entry
      if (position % 16 < 4) begin : from_pin
        assign entry_scan[position] = scan_in[position / 16 * 4 + position % 4];
      end else begin : from_partition
        assign entry_scan[position] = partition_scan_out[position - 4];
      end

      prc_lockup u_lockup (
        .clk (clk),
        .d   (entry_scan[position]),
        .q   (partition_scan_in[position])
      );
    end

    for (chain = 0; chain < 8; chain = chain + 1) begin : chain_exit
      prc_lockup u_lockup (
        .clk (clk),
        .d   (partition_scan_out[chain / 4 * 16 + 12 + chain % 4]),
        .q   (scan_out[chain])
      );
    end
  endgenerate

  assign scan_out[8] = scan_in[8];

  // PARTITION STATIONS
  // Beside each partition: its drop register and the register of its status pins.
  wire [1023:0] link_in_data;         // partition n at [128n +: 128]
  wire [63:0]   link_in_user;
  wire [7:0]    link_in_valid;
  wire [7:0]    link_in_ready;
  wire [7:0]    link_in_kind;
  wire [7:0]    link_in_last;
  wire [7:0]    link_in_drop;
  wire [199:0]  partition_status;     // partition n at [25n +: 25]

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : station
      prc_drop_register u_drop_register (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .weight_valid   (drop_weight_valid[n]),
        .weight_ready   (drop_weight_ready[n]),
        .weight_beat    (drop_weight_beat[138*n +: 138]),
        .snapshot_valid (drop_snapshot_valid[n]),
        .snapshot_ready (drop_snapshot_ready[n]),
        .snapshot_beat  (drop_snapshot_beat[134*n +: 134]),
        .link_data      (link_in_data[128*n +: 128]),
        .link_user      (link_in_user[8*n +: 8]),
        .link_valid     (link_in_valid[n]),
        .link_ready     (link_in_ready[n]),
        .link_kind      (link_in_kind[n]),
        .link_last      (link_in_last[n]),
        .link_drop      (link_in_drop[n])
      );

      prc_pipe_register #(
        .WIDTH (25)
      ) u_status (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (partition_status[25*n +: 25]),
        .q     (part_status[25*n +: 25])
      );
    end
  endgenerate

  // PARTITIONS
  precoder_partition u_partition_0 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[0]),
    .in_data             (link_in_data[127:0]),
    .in_user             (link_in_user[7:0]),
    .in_valid            (link_in_valid[0]),
    .in_ready            (link_in_ready[0]),
    .in_kind             (link_in_kind[0]),
    .in_last             (link_in_last[0]),
    .in_drop             (link_in_drop[0]),
    .out_data            (link_out_data[127:0]),
    .out_user            (link_out_user[7:0]),
    .out_last            (link_out_last[0]),
    .out_valid           (link_out_valid[0]),
    .out_ready           (link_out_ready[0]),
    .cfg_cov_shift       (column_configuration[40:36]),
    .cfg_lanczos_steps   (column_configuration[35:32]),
    .cfg_breakdown_level (column_configuration[31:16]),
    .cfg_null_level      (column_configuration[15:0]),
    .status_vectors      (partition_status[3:0]),
    .status_rank         (partition_status[7:4]),
    .status_busy         (partition_status[8]),
    .status_snapshots    (partition_status[24:9]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[3:0]),
    .scan_out            (partition_scan_out[3:0])
  );

  precoder_partition u_partition_1 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[1]),
    .in_data             (link_in_data[255:128]),
    .in_user             (link_in_user[15:8]),
    .in_valid            (link_in_valid[1]),
    .in_ready            (link_in_ready[1]),
    .in_kind             (link_in_kind[1]),
    .in_last             (link_in_last[1]),
    .in_drop             (link_in_drop[1]),
    .out_data            (link_out_data[255:128]),
    .out_user            (link_out_user[15:8]),
    .out_last            (link_out_last[1]),
    .out_valid           (link_out_valid[1]),
    .out_ready           (link_out_ready[1]),
    .cfg_cov_shift       (column_configuration[81:77]),
    .cfg_lanczos_steps   (column_configuration[76:73]),
    .cfg_breakdown_level (column_configuration[72:57]),
    .cfg_null_level      (column_configuration[56:41]),
    .status_vectors      (partition_status[28:25]),
    .status_rank         (partition_status[32:29]),
    .status_busy         (partition_status[33]),
    .status_snapshots    (partition_status[49:34]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[7:4]),
    .scan_out            (partition_scan_out[7:4])
  );

  precoder_partition u_partition_2 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[2]),
    .in_data             (link_in_data[383:256]),
    .in_user             (link_in_user[23:16]),
    .in_valid            (link_in_valid[2]),
    .in_ready            (link_in_ready[2]),
    .in_kind             (link_in_kind[2]),
    .in_last             (link_in_last[2]),
    .in_drop             (link_in_drop[2]),
    .out_data            (link_out_data[383:256]),
    .out_user            (link_out_user[23:16]),
    .out_last            (link_out_last[2]),
    .out_valid           (link_out_valid[2]),
    .out_ready           (link_out_ready[2]),
    .cfg_cov_shift       (column_configuration[122:118]),
    .cfg_lanczos_steps   (column_configuration[117:114]),
    .cfg_breakdown_level (column_configuration[113:98]),
    .cfg_null_level      (column_configuration[97:82]),
    .status_vectors      (partition_status[53:50]),
    .status_rank         (partition_status[57:54]),
    .status_busy         (partition_status[58]),
    .status_snapshots    (partition_status[74:59]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[11:8]),
    .scan_out            (partition_scan_out[11:8])
  );

  precoder_partition u_partition_3 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[3]),
    .in_data             (link_in_data[511:384]),
    .in_user             (link_in_user[31:24]),
    .in_valid            (link_in_valid[3]),
    .in_ready            (link_in_ready[3]),
    .in_kind             (link_in_kind[3]),
    .in_last             (link_in_last[3]),
    .in_drop             (link_in_drop[3]),
    .out_data            (link_out_data[511:384]),
    .out_user            (link_out_user[31:24]),
    .out_last            (link_out_last[3]),
    .out_valid           (link_out_valid[3]),
    .out_ready           (link_out_ready[3]),
    .cfg_cov_shift       (column_configuration[163:159]),
    .cfg_lanczos_steps   (column_configuration[158:155]),
    .cfg_breakdown_level (column_configuration[154:139]),
    .cfg_null_level      (column_configuration[138:123]),
    .status_vectors      (partition_status[78:75]),
    .status_rank         (partition_status[82:79]),
    .status_busy         (partition_status[83]),
    .status_snapshots    (partition_status[99:84]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[15:12]),
    .scan_out            (partition_scan_out[15:12])
  );

  precoder_partition u_partition_4 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[4]),
    .in_data             (link_in_data[639:512]),
    .in_user             (link_in_user[39:32]),
    .in_valid            (link_in_valid[4]),
    .in_ready            (link_in_ready[4]),
    .in_kind             (link_in_kind[4]),
    .in_last             (link_in_last[4]),
    .in_drop             (link_in_drop[4]),
    .out_data            (link_out_data[639:512]),
    .out_user            (link_out_user[39:32]),
    .out_last            (link_out_last[4]),
    .out_valid           (link_out_valid[4]),
    .out_ready           (link_out_ready[4]),
    .cfg_cov_shift       (column_configuration[40:36]),
    .cfg_lanczos_steps   (column_configuration[35:32]),
    .cfg_breakdown_level (column_configuration[31:16]),
    .cfg_null_level      (column_configuration[15:0]),
    .status_vectors      (partition_status[103:100]),
    .status_rank         (partition_status[107:104]),
    .status_busy         (partition_status[108]),
    .status_snapshots    (partition_status[124:109]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[19:16]),
    .scan_out            (partition_scan_out[19:16])
  );

  precoder_partition u_partition_5 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[5]),
    .in_data             (link_in_data[767:640]),
    .in_user             (link_in_user[47:40]),
    .in_valid            (link_in_valid[5]),
    .in_ready            (link_in_ready[5]),
    .in_kind             (link_in_kind[5]),
    .in_last             (link_in_last[5]),
    .in_drop             (link_in_drop[5]),
    .out_data            (link_out_data[767:640]),
    .out_user            (link_out_user[47:40]),
    .out_last            (link_out_last[5]),
    .out_valid           (link_out_valid[5]),
    .out_ready           (link_out_ready[5]),
    .cfg_cov_shift       (column_configuration[81:77]),
    .cfg_lanczos_steps   (column_configuration[76:73]),
    .cfg_breakdown_level (column_configuration[72:57]),
    .cfg_null_level      (column_configuration[56:41]),
    .status_vectors      (partition_status[128:125]),
    .status_rank         (partition_status[132:129]),
    .status_busy         (partition_status[133]),
    .status_snapshots    (partition_status[149:134]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[23:20]),
    .scan_out            (partition_scan_out[23:20])
  );

  precoder_partition u_partition_6 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[6]),
    .in_data             (link_in_data[895:768]),
    .in_user             (link_in_user[55:48]),
    .in_valid            (link_in_valid[6]),
    .in_ready            (link_in_ready[6]),
    .in_kind             (link_in_kind[6]),
    .in_last             (link_in_last[6]),
    .in_drop             (link_in_drop[6]),
    .out_data            (link_out_data[895:768]),
    .out_user            (link_out_user[55:48]),
    .out_last            (link_out_last[6]),
    .out_valid           (link_out_valid[6]),
    .out_ready           (link_out_ready[6]),
    .cfg_cov_shift       (column_configuration[122:118]),
    .cfg_lanczos_steps   (column_configuration[117:114]),
    .cfg_breakdown_level (column_configuration[113:98]),
    .cfg_null_level      (column_configuration[97:82]),
    .status_vectors      (partition_status[153:150]),
    .status_rank         (partition_status[157:154]),
    .status_busy         (partition_status[158]),
    .status_snapshots    (partition_status[174:159]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[27:24]),
    .scan_out            (partition_scan_out[27:24])
  );

  precoder_partition u_partition_7 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[7]),
    .in_data             (link_in_data[1023:896]),
    .in_user             (link_in_user[63:56]),
    .in_valid            (link_in_valid[7]),
    .in_ready            (link_in_ready[7]),
    .in_kind             (link_in_kind[7]),
    .in_last             (link_in_last[7]),
    .in_drop             (link_in_drop[7]),
    .out_data            (link_out_data[1023:896]),
    .out_user            (link_out_user[63:56]),
    .out_last            (link_out_last[7]),
    .out_valid           (link_out_valid[7]),
    .out_ready           (link_out_ready[7]),
    .cfg_cov_shift       (column_configuration[163:159]),
    .cfg_lanczos_steps   (column_configuration[158:155]),
    .cfg_breakdown_level (column_configuration[154:139]),
    .cfg_null_level      (column_configuration[138:123]),
    .status_vectors      (partition_status[178:175]),
    .status_rank         (partition_status[182:179]),
    .status_busy         (partition_status[183]),
    .status_snapshots    (partition_status[199:184]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[31:28]),
    .scan_out            (partition_scan_out[31:28])
  );

endmodule
