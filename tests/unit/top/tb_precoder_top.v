`timescale 1ps/1ps
module tb_precoder_top;

  // CLOCKS
  // pclk runs slightly off 8 clk periods so that its phase against clk drifts.
  reg clk = 1'b0;
  reg pclk = 1'b0;
  always #625 clk = ~clk;
  initial begin
    #3300;
    forever #5003 pclk = ~pclk;
  end

  // DUT
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [127:0] wgt_tdata = 0;
  reg          wgt_tvalid = 0;
  wire         wgt_tready;
  reg          wgt_tlast = 0;
  reg  [7:0]   wgt_tuser = 0;
  wire [127:0] prj_tdata;
  wire         prj_tvalid;
  reg          prj_tready = 0;
  wire         prj_tlast;
  wire [7:0]   prj_tuser;
  reg  [127:0] snp_tdata = 0;
  reg          snp_tvalid = 0;
  wire         snp_tready;
  reg          snp_tlast = 0;
  reg  [2:0]   snp_tuser = 0;
  reg  [11:0]  paddr = 0;
  reg          psel = 0;
  reg          penable = 0;
  reg          pwrite = 0;
  reg  [31:0]  pwdata = 0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  reg          scan_en = 0;
  reg          test_mode = 0;
  reg  [8:0]   scan_in = 0;
  wire [8:0]   scan_out;

  precoder_top dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .s_axis_wgt_tdata (wgt_tdata), .s_axis_wgt_tvalid (wgt_tvalid), .s_axis_wgt_tready (wgt_tready),
    .s_axis_wgt_tlast (wgt_tlast), .s_axis_wgt_tuser (wgt_tuser),
    .m_axis_prj_tdata (prj_tdata), .m_axis_prj_tvalid (prj_tvalid), .m_axis_prj_tready (prj_tready),
    .m_axis_prj_tlast (prj_tlast), .m_axis_prj_tuser (prj_tuser),
    .s_axis_snp_tdata (snp_tdata), .s_axis_snp_tvalid (snp_tvalid), .s_axis_snp_tready (snp_tready),
    .s_axis_snp_tlast (snp_tlast), .s_axis_snp_tuser (snp_tuser),
    .apb_paddr (paddr), .apb_psel (psel), .apb_penable (penable), .apb_pwrite (pwrite), .apb_pwdata (pwdata),
    .apb_prdata (prdata), .apb_pready (pready), .apb_pslverr (pslverr),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  // CHECKING
  integer errors = 0;
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      $display("FAIL %0d ps cycle %0d: %0s", $time, cycle, message);
    end
  endtask

  // TRAFFIC CONTROL
  reg     traffic = 0;          // sources may start new frames
  reg     model_clear = 0;      // core reset: forget everything in flight
  integer source_percent = 80;
  integer sink_percent = 80;
  integer bad_percent = 20;
  integer max_layers = 4;
  reg     short_only = 0;      // one-beat weight frames, each a drop

  // WEIGHT SOURCE
  reg [127:0] w_beat_data [0:127];
  integer w_len, w_index, w_layers, w_prg, w_kind, w_active;
  integer w_frames_sent = 0, w_good = 0, w_dropped = 0;
  integer w_first_cycle;

  // expected output beats
  reg [127:0] exp_data [0:65535];
  reg [7:0]   exp_user [0:65535];
  reg         exp_last [0:65535];
  integer     exp_write = 0, exp_read = 0;

  task new_weight_frame;
    integer b;
    begin
      w_layers = 1 + ({$random} % max_layers);
      if (({$random} % 16) == 0) w_layers = 8;
      w_prg = {$random} % 32;
      w_kind = (({$random} % 100) < bad_percent) ? 1 + ({$random} % 2) : 0;
      if (w_kind == 0) w_len = 8 * w_layers;
      else if (w_kind == 1) w_len = 1 + ({$random} % (8 * w_layers - 1));
      else w_len = 8 * w_layers + 1 + ({$random} % 4);
      if (short_only) begin
        w_kind = 1;
        w_len = 1;
      end
      for (b = 0; b < w_len; b = b + 1) w_beat_data[b] = {$random, $random, $random, $random};
      w_index = 0;
      w_active = 1;
    end
  endtask

  always @(posedge clk) begin
    if (model_clear) begin
      wgt_tvalid <= 0;
      w_active = 0;
    end else begin
      if (wgt_tvalid && wgt_tready) begin
        if (w_index == 0) w_first_cycle = cycle;
        w_index = w_index + 1;
        if (w_index == w_len) begin
          w_frames_sent = w_frames_sent + 1;
          if (w_kind == 0) begin : push
            integer b;
            w_good = w_good + 1;
            for (b = 0; b < w_len; b = b + 1) begin
              exp_data[exp_write % 65536] = w_beat_data[b];
              exp_user[exp_write % 65536] = {w_layers[2:0] - 3'd1, w_prg[4:0]};
              exp_last[exp_write % 65536] = (b == w_len - 1);
              exp_write = exp_write + 1;
            end
          end else begin
            w_dropped = w_dropped + 1;
          end
          w_active = 0;
        end
      end
      if (!(wgt_tvalid && !wgt_tready)) begin
        if (!w_active && traffic) new_weight_frame;
        if (w_active && (({$random} % 100) < source_percent)) begin
          wgt_tvalid <= 1;
          wgt_tdata <= w_beat_data[w_index];
          wgt_tlast <= (w_index == w_len - 1);
          wgt_tuser <= (w_index == 0) ? {w_layers[2:0] - 3'd1, w_prg[4:0]} : $random;
        end else begin
          wgt_tvalid <= 0;
        end
      end
    end
  end

  // SNAPSHOT SOURCE
  integer s_len, s_index, s_target, s_kind, s_active;
  integer s_frames_sent = 0, s_dropped = 0;
  integer s_first_cycle;
  integer window_ends = 0;               // window ends seen at the sequencer
  integer snp_expect [0:7][0:4095];      // window of each snapshot frame, per partition
  integer snp_expect_write [0:7];
  integer snp_expect_read [0:7];

  always @(posedge clk) begin
    if (model_clear) begin
      snp_tvalid <= 0;
      s_active = 0;
    end else begin
      if (snp_tvalid && snp_tready) begin
        if (s_index == 0) begin
          s_first_cycle = cycle;
          snp_expect[s_target][snp_expect_write[s_target] % 4096] = window_ends;
          snp_expect_write[s_target] = snp_expect_write[s_target] + 1;
        end
        s_index = s_index + 1;
        if (s_index == s_len) begin
          s_frames_sent = s_frames_sent + 1;
          if (s_kind != 0) s_dropped = s_dropped + 1;
          s_active = 0;
        end
      end
      if (!(snp_tvalid && !snp_tready)) begin
        if (!s_active && traffic) begin
          s_target = {$random} % 8;
          s_kind = (({$random} % 100) < bad_percent) ? 1 + ({$random} % 2) : 0;
          s_len = (s_kind == 0) ? 8 : (s_kind == 1) ? 1 + ({$random} % 7) : 9 + ({$random} % 3);
          s_index = 0;
          s_active = 1;
        end
        if (s_active && (({$random} % 100) < source_percent)) begin
          snp_tvalid <= 1;
          snp_tdata <= {$random, $random, $random, $random};
          snp_tlast <= (s_index == s_len - 1);
          snp_tuser <= (s_index == 0) ? s_target[2:0] : $random;
        end else begin
          snp_tvalid <= 0;
        end
      end
    end
    // counted after the frame's window is taken, as the ingress tags its beats
    if (model_clear) window_ends = 0;
    else if (dut.u_slot_sequencer.window_end) window_ends = window_ends + 1;
  end


  // OUTPUT SINK
  integer out_beats = 0;
  always @(posedge clk) begin
    if (model_clear) begin
      exp_read = exp_write;
      w_dropped = 0;
      s_dropped = 0;
    end
    if (prj_tvalid && prj_tready && !model_clear) begin
      if (exp_read >= exp_write) fail("output beat with no frame expected");
      else begin
        if (prj_tdata !== exp_data[exp_read % 65536] || prj_tuser !== exp_user[exp_read % 65536] ||
            prj_tlast !== exp_last[exp_read % 65536]) begin
          fail("output beat differs from the weight frame");
          $display("  beat %0d: got %h %h %b expected %h %h %b", exp_read, prj_tdata, prj_tuser, prj_tlast,
                   exp_data[exp_read % 65536], exp_user[exp_read % 65536], exp_last[exp_read % 65536]);
        end
        exp_read = exp_read + 1;
        out_beats = out_beats + 1;
      end
    end
    prj_tready <= (({$random} % 100) < sink_percent);
  end

  // PARTITION LINK MONITOR
  integer markers [0:7];
  integer link_first_cycle [0:7];
  integer link_in_frame [0:7];
  integer link_kind [0:7];
  integer link_user [0:7];
  integer n;

  always @(posedge clk) begin
    for (n = 0; n < 8; n = n + 1) begin
      if (model_clear) begin
        markers[n] = 0;
        link_in_frame[n] = 0;
        snp_expect_write[n] = 0;
        snp_expect_read[n] = 0;
      end else if (dut.link_in_valid[n] && dut.link_in_ready[n]) begin
        if (!link_in_frame[n]) begin
          link_first_cycle[n] = cycle;
          link_kind[n] = dut.link_in_kind[n];
          link_user[n] = dut.link_in_user[8*n +: 8];
          if (dut.link_in_kind[n] == 0 && dut.link_in_user[8*n+2 +: 3] != n) fail("weight frame at the wrong partition");
          if (dut.link_in_kind[n] == 1 && dut.link_in_user[8*n+7] == 0) begin
            if (dut.link_in_user[8*n +: 3] != n) fail("snapshot frame at the wrong partition");
            if (snp_expect_read[n] >= snp_expect_write[n]) fail("unexpected snapshot frame");
            else begin
              if (snp_expect[n][snp_expect_read[n] % 4096] != markers[n]) begin
                fail("snapshot frame in the wrong window");
                $display("  partition %0d: window %0d, markers seen %0d", n,
                         snp_expect[n][snp_expect_read[n] % 4096], markers[n]);
              end
              snp_expect_read[n] = snp_expect_read[n] + 1;
            end
          end
        end else if (link_kind[n] != dut.link_in_kind[n] || link_user[n] != dut.link_in_user[8*n +: 8]) begin
          fail("kind or user changes within a frame");
        end
        if (dut.link_in_kind[n] == 1 && dut.link_in_user[8*n+7] == 1) begin
          markers[n] = markers[n] + 1;
          if (!dut.link_in_last[n] || dut.link_in_drop[n]) fail("window end marker is not a one-beat frame");
        end
        if (dut.link_in_drop[n] && !dut.link_in_last[n]) fail("in_drop without in_last");
        link_in_frame[n] = !dut.link_in_last[n];
      end
    end
  end

  // INGRESS LATENCY MONITOR
  // Every beat is timed from its transfer at the port to its transfer into the partition's input
  // register, and the bound of 5 cycles holds for every partition. A beat is judged only if nothing
  // held its stream while it was in flight or in the 5 cycles before: a stalled link, a frame of the
  // other stream or a window end on any link, a held port or a full order queue. The spine is a
  // broadcast bus, so a stall at one partition holds the beats of every other, and its registered
  // ready carries a stall upstream one slice a cycle, so a stall still holds beats that enter later.
  localparam LATENCY_LIMIT = 5;
  reg [127:0] flight_data [0:2047];     // stream k, partition n, entry e at [1024k + 128n + e]
  integer     flight_cycle [0:2047];
  integer     flight_write [0:15];
  integer     flight_read [0:15];
  integer     held_cycle [0:1];         // last cycle in which anything held the stream
  integer     judged [0:1];
  integer     unjudged [0:1];
  integer     worst [0:15];
  integer     target, stream, slot, start, beat_latency;
  integer     wgt_target, snp_target;
  reg         wgt_in_frame, snp_in_frame;
  reg         matched;
  reg [1:0]   held;

  task flight_push(input integer kind, input integer partition, input [127:0] data);
    begin
      slot = 8 * kind + partition;
      if (flight_write[slot] - flight_read[slot] >= 128) begin
        fail("more than 128 beats in flight to one partition");
      end else begin
        flight_data[128 * slot + flight_write[slot] % 128] = data;
        flight_cycle[128 * slot + flight_write[slot] % 128] = cycle;
        flight_write[slot] = flight_write[slot] + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (model_clear) begin
      for (slot = 0; slot < 16; slot = slot + 1) begin
        flight_write[slot] = 0;
        flight_read[slot] = 0;
      end
      held_cycle[0] = cycle;
      held_cycle[1] = cycle;
      wgt_in_frame = 0;
      snp_in_frame = 0;
    end else begin
      // beats at the ports, routed by the first beat of their frame
      if (wgt_tvalid && wgt_tready) begin
        if (!wgt_in_frame) wgt_target = wgt_tuser[4:2];
        flight_push(0, wgt_target, wgt_tdata);
        wgt_in_frame = !wgt_tlast;
      end
      if (snp_tvalid && snp_tready) begin
        if (!snp_in_frame) snp_target = snp_tuser;
        flight_push(1, snp_target, snp_tdata);
        snp_in_frame = !snp_tlast;
      end

      // beats into the partitions
      for (target = 0; target < 8; target = target + 1) begin
        if (dut.link_in_valid[target] && dut.link_in_ready[target] &&
            !(dut.link_in_kind[target] && dut.link_in_user[8*target+7])) begin
          stream = dut.link_in_kind[target];
          slot = 8 * stream + target;
          matched = 0;
          while (!matched && flight_read[slot] < flight_write[slot]) begin
            if (flight_data[128 * slot + flight_read[slot] % 128] === dut.link_in_data[128*target +: 128]) begin
              matched = 1;
              start = flight_cycle[128 * slot + flight_read[slot] % 128];
              beat_latency = cycle - start;
              if (held_cycle[stream] < start - LATENCY_LIMIT) begin
                judged[stream] = judged[stream] + 1;
                if (beat_latency > worst[slot]) worst[slot] = beat_latency;
                if (beat_latency > LATENCY_LIMIT) begin
                  fail("port to partition input register above 5 cycles");
                  $display("  %0s beat to partition %0d: %0d cycles, from cycle %0d",
                           stream ? "snapshot" : "weight", target, beat_latency, start);
                end
              end else begin
                unjudged[stream] = unjudged[stream] + 1;
              end
            end
            flight_read[slot] = flight_read[slot] + 1;
          end
          if (!matched) fail("beat at a partition input that no port sent to it");
        end
      end

      // what held each stream in this cycle
      held = {snp_tvalid && !snp_tready, (wgt_tvalid && !wgt_tready) || dut.u_order_fifo.full};
      for (target = 0; target < 8; target = target + 1) begin
        if (dut.link_in_valid[target]) begin
          if (!dut.link_in_ready[target]) held = 2'b11;
          if (dut.link_in_kind[target]) held[0] = 1'b1;
          if (!dut.link_in_kind[target] || dut.link_in_user[8*target+7]) held[1] = 1'b1;
        end
      end
      if (held[0]) held_cycle[0] = cycle;
      if (held[1]) held_cycle[1] = cycle;
    end
  end

  task report_latency;
    integer p;
    begin
      for (p = 0; p < 8; p = p + 1)
        $display("  partition %0d: worst weight beat %0d cycles, worst snapshot beat %0d cycles",
                 p, worst[p], worst[8 + p]);
      $display("  judged %0d weight and %0d snapshot beats, %0d and %0d held on the way",
               judged[0], judged[1], unjudged[0], unjudged[1]);
      if (judged[0] == 0 || judged[1] == 0) fail("the latency check judged no beat of a stream");
    end
  endtask

  // APB MASTER
  integer apb_cycles;
  reg [31:0] apb_data;
  reg apb_error;
  reg apb_abort = 0;

  task apb(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      psel <= 1; penable <= 0; pwrite <= write; paddr <= address; pwdata <= data;
      @(posedge pclk);
      penable <= 1;
      apb_cycles = 1;
      apb_error = 0;
      apb_data = 0;
      begin : wait_ready
        forever begin
          @(posedge pclk);
          apb_cycles = apb_cycles + 1;
          if (apb_abort) disable wait_ready;
          if (pready) disable wait_ready;
          if (apb_cycles > 200) begin
            fail("APB access does not complete");
            disable wait_ready;
          end
        end
      end
      if (!apb_abort) begin
        apb_data = prdata;
        apb_error = pslverr;
        if (apb_cycles < 6) fail("APB access shorter than 6 pclk cycles");
      end
      psel <= 0; penable <= 0;
    end
  endtask

  task apb_read_expect(input [11:0] address, input [31:0] expected);
    begin
      apb(0, address, 0);
      if (apb_error || apb_data !== expected) begin
        fail("APB read value");
        $display("  address %h: got %h err %b, expected %h", address, apb_data, apb_error, expected);
      end
    end
  endtask

  task apb_write_ok(input [11:0] address, input [31:0] data);
    begin
      apb(1, address, data);
      if (apb_error) fail("APB write answered with pslverr");
    end
  endtask

  // core register writes, counted inside the register block
  integer core_writes = 0;
  always @(posedge clk) if (dut.u_registers.write_strobe) core_writes = core_writes + 1;

  // RESET HELPERS
  task core_reset_pulse(input integer length_ps);
    begin
      rst_n = 0;
      model_clear = 1;
      #(length_ps);
      rst_n = 1;
    end
  endtask

  task wait_clk(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) @(posedge clk);
    end
  endtask

  task wait_pclk(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) @(posedge pclk);
    end
  endtask

  // wait until every sent frame has left
  task drain;
    integer guard;
    begin
      traffic = 0;
      guard = 0;
      while ((w_active || s_active || wgt_tvalid || snp_tvalid || exp_read < exp_write) && guard < 400000) begin
        @(posedge clk);
        guard = guard + 1;
      end
      wait_clk(200);
      if (exp_read != exp_write) fail("frames missing at the output after drain");
    end
  endtask

  task check_markers;
    integer p;
    begin
      for (p = 0; p < 8; p = p + 1) begin
        if (markers[p] != window_ends) begin
          fail("partition did not get every window end");
          $display("  partition %0d: %0d markers, %0d window ends", p, markers[p], window_ends);
        end
        if (snp_expect_read[p] != snp_expect_write[p]) fail("snapshot frames missing at a partition");
      end
      if (dut.u_partition_0.protocol_errors + dut.u_partition_1.protocol_errors +
          dut.u_partition_2.protocol_errors + dut.u_partition_3.protocol_errors +
          dut.u_partition_4.protocol_errors + dut.u_partition_5.protocol_errors +
          dut.u_partition_6.protocol_errors + dut.u_partition_7.protocol_errors != 0)
        fail("a partition saw a link protocol error");
    end
  endtask

  task set_partitions(input integer in_percent, input integer out_percent);
    begin
      dut.u_partition_0.ready_percent = in_percent; dut.u_partition_0.out_percent = out_percent;
      dut.u_partition_1.ready_percent = in_percent; dut.u_partition_1.out_percent = out_percent;
      dut.u_partition_2.ready_percent = in_percent; dut.u_partition_2.out_percent = out_percent;
      dut.u_partition_3.ready_percent = in_percent; dut.u_partition_3.out_percent = out_percent;
      dut.u_partition_4.ready_percent = in_percent; dut.u_partition_4.out_percent = out_percent;
      dut.u_partition_5.ready_percent = in_percent; dut.u_partition_5.out_percent = out_percent;
      dut.u_partition_6.ready_percent = in_percent; dut.u_partition_6.out_percent = out_percent;
      dut.u_partition_7.ready_percent = in_percent; dut.u_partition_7.out_percent = out_percent;
    end
  endtask



  // RESET TIMING MONITOR
  integer partition_release_cycle = -1;
  integer ready_release_cycle = -1;
  integer fall_cycle = -1;
  reg     previous_partition_rst_n = 0;
  reg     previous_ready = 0;
  always @(posedge clk) begin
    if (dut.partition_rst_n[7] && !previous_partition_rst_n) partition_release_cycle = cycle;
    if ((wgt_tready || snp_tready) && !previous_ready) ready_release_cycle = cycle;
    previous_partition_rst_n = dut.partition_rst_n[7];
    previous_ready = wgt_tready | snp_tready;
  end

  // rst_n fall: ports closed from the second clk edge on
  integer edges_after_fall = -1000000;   // no fall before the power-up reset
  always @(negedge rst_n) edges_after_fall = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      edges_after_fall = edges_after_fall + 1;
      if (edges_after_fall >= 3 && (wgt_tready !== 1'b0 || snp_tready !== 1'b0 || prj_tvalid !== 1'b0))
        fail("stream port open during core reset");
    end
  end

  // WINDOW SPACING MONITOR
  integer window_period = 0;        // expected cycles between window ends, 0 when unchecked
  integer last_window_cycle = -1;
  always @(posedge clk) begin
    if (dut.u_slot_sequencer.window_end) begin
      if (window_period != 0 && last_window_cycle >= 0 && cycle - last_window_cycle != window_period) begin
        fail("window end spacing");
        $display("  %0d cycles, expected %0d", cycle - last_window_cycle, window_period);
      end
      last_window_cycle = cycle;
    end
  end

  // ORDER QUEUE MONITOR
  integer order_full_cycles = 0;
  always @(posedge clk) begin
    if (dut.u_order_fifo.count > 32) fail("order queue overflow");
    if (dut.u_order_fifo.full) order_full_cycles = order_full_cycles + 1;
  end

  // ERROR COUNTER MONITOR
  reg clear_with_drop = 0;
  integer clear_with_drop_seen = 0;
  always @(posedge clk) begin
    if (clear_with_drop && dut.u_registers.weight_errors !== 16'd1) fail("write and drop in one cycle did not give 1");
    clear_with_drop = dut.u_registers.weight_clear & dut.u_registers.weight_drop;
    if (clear_with_drop) clear_with_drop_seen = clear_with_drop_seen + 1;
  end

  // SEQUENCER ALONE
  reg         sequencer_write = 0;
  reg         sequencer_bit = 0;
  reg  [23:0] sequencer_cycles = 24'd10;
  reg  [7:0]  sequencer_slots = 8'd0;
  wire        sequencer_enable;
  wire [31:0] sequencer_slot_count;
  wire [31:0] sequencer_window_count;
  wire        sequencer_window_end;
  reg         sequencer_rst_n = 0;

  prc_slot_sequencer u_sequencer_check (
    .clk          (clk),
    .rst_n        (sequencer_rst_n),
    .ctrl_write   (sequencer_write),
    .ctrl_enable  (sequencer_bit),
    .slot_cycles  (sequencer_cycles),
    .window_slots (sequencer_slots),
    .enable       (sequencer_enable),
    .slot_count   (sequencer_slot_count),
    .window_count (sequencer_window_count),
    .window_end   (sequencer_window_end)
  );

  integer sequencer_ends = 0;
  integer sequencer_last_end = 0;
  integer sequencer_gap = 0;
  always @(posedge clk) begin
    if (sequencer_window_end) begin
      sequencer_gap = cycle - sequencer_last_end;
      sequencer_last_end = cycle;
      sequencer_ends = sequencer_ends + 1;
    end
  end

  task sequencer_control(input bit_value);
    begin
      @(posedge clk);
      sequencer_write <= 1;
      sequencer_bit <= bit_value;
      @(posedge clk);
      sequencer_write <= 0;
    end
  endtask

  // DIRECTED FRAMES
  task send_weight(input integer prg, input integer layers);
    integer b;
    begin
      while (w_active) @(posedge clk);
      w_layers = layers;
      w_prg = prg;
      w_kind = 0;
      w_len = 8 * layers;
      for (b = 0; b < w_len; b = b + 1) w_beat_data[b] = {$random, $random, $random, $random};
      w_index = 0;
      w_active = 1;
      while (w_active) @(posedge clk);
    end
  endtask

  task send_snapshot(input integer target);
    begin
      while (s_active) @(posedge clk);
      s_target = target;
      s_kind = 0;
      s_len = 8;
      s_index = 0;
      s_active = 1;
      while (s_active) @(posedge clk);
    end
  endtask

  // TESTS
  integer worst_weight_last, i, k, kind, value, writes_before, latency, worst_weight, worst_snapshot, mark, status;
  reg [8:0] scan_history [0:7];

  integer seed = 0;
  integer discard;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      for (i = 0; i < seed; i = i + 1) discard = $random;
    end
    for (n = 0; n < 8; n = n + 1) begin
      markers[n] = 0;
      link_in_frame[n] = 0;
      snp_expect_write[n] = 0;
      snp_expect_read[n] = 0;
    end
    for (n = 0; n < 16; n = n + 1) begin
      flight_write[n] = 0;
      flight_read[n] = 0;
      worst[n] = 0;
    end
    for (n = 0; n < 2; n = n + 1) begin
      held_cycle[n] = 0;
      judged[n] = 0;
      wgt_in_frame = 0;
      snp_in_frame = 0;
      unjudged[n] = 0;
    end
    w_active = 0;
    s_active = 0;
    set_partitions(100, 100);

    // POWER-UP RESET
    model_clear = 1;
    #100000;
    if (wgt_tready !== 1'b0 || snp_tready !== 1'b0 || prj_tvalid !== 1'b0 || pready !== 1'b0)
      fail("ports not closed during reset");
    rst_n = 1;
    presetn = 1;
    wait_clk(40);
    model_clear = 0;
    $display("release: partitions leave reset at cycle %0d, ports open at cycle %0d",
             partition_release_cycle, ready_release_cycle);
    if (ready_release_cycle - partition_release_cycle < 4) fail("ports open less than 4 cycles after the core leaves reset");
    if (wgt_tready !== 1'b1 || snp_tready !== 1'b1 || prj_tvalid !== 1'b0 || pready !== 1'b0 ||
        pslverr !== 1'b0 || ^prdata === 1'bx || ^prj_tdata === 1'bx)
      fail("port unknown or wrong after reset");

    // REGISTERS
    $display("test: registers");
    apb_read_expect(12'h0FC, 32'h50524301);
    $display("  read of ID: %0d pclk cycles", apb_cycles);
    apb_read_expect(12'h000, 0);
    apb_read_expect(12'h004, 400000);
    apb_read_expect(12'h008, 1);
    apb_read_expect(12'h00C, 8);
    apb_read_expect(12'h010, 8);
    apb_read_expect(12'h014, 16'h0010);
    apb_read_expect(12'h018, 16'h0800);
    apb_read_expect(12'h020, 0);
    apb_read_expect(12'h024, 0);
    apb_read_expect(12'h028, 0);
    apb_read_expect(12'h02C, 0);
    for (i = 0; i < 8; i = i + 1) apb_read_expect(12'h040 + 4 * i, 0);
    apb_read_expect(12'h01C, 0);
    apb_read_expect(12'h100, 0);
    apb_read_expect(12'hFFC, 0);
    writes_before = core_writes;
    apb_write_ok(12'h004, 32'hFFFFFFFF);
    apb_write_ok(12'h008, 32'hFFFFFFFF);
    apb_write_ok(12'h00C, 32'hFFFFFFFF);
    apb_write_ok(12'h010, 32'hFFFFFFFF);
    apb_write_ok(12'h014, 32'hFFFFFFFF);
    apb_write_ok(12'h018, 32'hFFFFFFFF);
    apb_write_ok(12'h0FC, 32'h0);
    apb_write_ok(12'h01C, 32'hFFFFFFFF);
    apb_write_ok(12'h028, 32'hFFFFFFFF);
    apb_write_ok(12'h80A, 32'hFFFFFFFF);   // unmapped: paddr[11:2] is 0x202
    if (core_writes - writes_before != 10) fail("each write must take effect exactly once");
    apb_read_expect(12'h004, 32'h00FFFFFF);
    apb_read_expect(12'h008, 32'h000000FF);
    apb_read_expect(12'h00C, 32'h0000001F);
    apb_read_expect(12'h010, 32'h0000000F);
    apb_read_expect(12'h014, 32'h0000FFFF);
    apb_read_expect(12'h018, 32'h0000FFFF);
    apb_read_expect(12'h0FC, 32'h50524301);
    apb_read_expect(12'h01C, 0);
    apb_read_expect(12'h028, 0);
    apb_read_expect(12'h007, 32'h00FFFFFF);   // byte offset ignored
    apb_read_expect(12'h80A, 0);
    if (dut.column_configuration !== {4{41'h1FFFFFFFFFF}}) fail("configuration did not reach the partitions");
    apb_write_ok(12'h00C, 5);
    apb_write_ok(12'h010, 3);
    apb_write_ok(12'h014, 16'h1234);
    apb_write_ok(12'h018, 16'h5678);
    wait_clk(4);
    if (dut.column_configuration !== {4{5'd5, 4'd3, 16'h1234, 16'h5678}}) fail("configuration value at the partitions");
    if (dut.u_partition_6.cfg_null_level !== 16'h5678 || dut.u_partition_3.cfg_cov_shift !== 5'd5)
      fail("configuration pins of the partitions");
    apb_write_ok(12'h004, 400000);
    apb_write_ok(12'h008, 1);
    apb_write_ok(12'h00C, 8);
    apb_write_ok(12'h010, 8);
    apb_write_ok(12'h014, 16'h0010);
    apb_write_ok(12'h018, 16'h0800);

    // LATENCY
    $display("test: latency from port register to partition input register");
    source_percent = 100;
    worst_weight = 0;
    worst_snapshot = 0;
    for (i = 0; i < 8; i = i + 1) begin
      send_weight(4 * i + 1, 1);
      wait_clk(20);
      latency = link_first_cycle[i] - w_first_cycle;
      worst_weight_last = latency;
      if (latency > worst_weight) worst_weight = latency;
      send_snapshot(i);
      wait_clk(20);
      latency = link_first_cycle[i] - s_first_cycle;
      if (latency > worst_snapshot) worst_snapshot = latency;
      $display("  partition %0d: weights %0d cycles, snapshots %0d cycles", i, worst_weight_last, latency);
    end
    if (worst_weight > 5 || worst_snapshot > 5) fail("port to partition input register above 5 cycles");
    drain;
    check_markers;

    // EVERY BEAT
    $display("test: latency of every beat, frames back to back");
    for (i = 0; i < 32; i = i + 1) send_weight((5 * i + 3) % 32, 1 + i % 8);
    for (i = 0; i < 64; i = i + 1) send_snapshot((3 * i + 7) % 8);
    drain;
    check_markers;
    $display("  judged %0d weight and %0d snapshot beats", judged[0], judged[1]);

    // RANDOM TRAFFIC
    $display("test: random traffic with windows and backpressure");
    apb_write_ok(12'h004, 100);
    apb_write_ok(12'h008, 2);
    window_period = 200;
    last_window_cycle = -1;
    apb_write_ok(12'h000, 1);
    source_percent = 80;
    sink_percent = 70;
    bad_percent = 20;
    max_layers = 4;
    set_partitions(80, 80);
    traffic = 1;
    while (w_frames_sent < 400 || s_frames_sent < 400) @(posedge clk);
    drain;
    apb_write_ok(12'h000, 0);
    window_period = 0;
    wait_clk(50);
    check_markers;
    $display("  %0d weight frames (%0d dropped), %0d snapshot frames (%0d dropped), %0d window ends, %0d beats out",
             w_frames_sent, w_dropped, s_frames_sent, s_dropped, window_ends, out_beats);
    if (window_ends < 10) fail("too few window ends in the traffic run");
    apb_read_expect(12'h020, w_dropped);
    apb_read_expect(12'h024, s_dropped);
    apb_read_expect(12'h02C, window_ends);
    apb(0, 12'h028, 0);
    if (apb_data != 2 * window_ends + 1 && apb_data != 2 * window_ends + 2) fail("SLOT_COUNT against WINDOW_COUNT");
    apb_read_expect(12'h040 + 4 * 5, {dut.u_partition_5.last_window_snapshots[15:0], 7'd0, 1'b0,
                                     dut.u_partition_5.snapshot_drops[3:0], markers[5][3:0]});
    apb_read_expect(12'h040 + 4 * 2, {dut.u_partition_2.last_window_snapshots[15:0], 7'd0, 1'b0,
                                     dut.u_partition_2.snapshot_drops[3:0], markers[2][3:0]});
    apb_write_ok(12'h020, 0);
    apb_write_ok(12'h024, 32'hFFFFFFFF);
    apb_read_expect(12'h020, 0);
    apb_read_expect(12'h024, 0);
    w_dropped = 0;
    s_dropped = 0;

    // ORDER QUEUE FULL
    $display("test: order queue full holds the weight port");
    sink_percent = 0;
    set_partitions(100, 100);
    bad_percent = 0;
    max_layers = 1;
    source_percent = 100;
    traffic = 1;
    mark = 0;
    while (order_full_cycles < 300 && mark < 100000) begin
      @(posedge clk);
      mark = mark + 1;
    end
    $display("  order queue full for %0d cycles, %0d frames waiting", order_full_cycles, exp_write - exp_read);
    if (order_full_cycles < 100) fail("order queue never filled");
    if (wgt_tready !== 1'b0) fail("weight port open while the order queue is full");
    traffic = 0;
    sink_percent = 80;
    drain;
    max_layers = 4;

    // ERROR COUNTERS
    $display("test: error counter clear against drop, saturation");
    short_only = 1;
    source_percent = 100;
    traffic = 1;
    for (i = 0; i < 6; i = i + 1) begin
      wait_clk(30);
      apb_write_ok(12'h020, 0);
    end
    traffic = 0;
    short_only = 0;
    bad_percent = 100;
    drain;
    if (clear_with_drop_seen == 0) fail("no write met a drop in the same cycle");
    force dut.u_registers.weight_errors = 16'hFFFD;
    wait_clk(1);
    release dut.u_registers.weight_errors;
    w_dropped = 0;
    traffic = 1;
    while (w_dropped < 5) @(posedge clk);
    traffic = 0;
    drain;
    apb_read_expect(12'h020, 16'hFFFF);
    apb_write_ok(12'h020, 0);
    bad_percent = 20;

    // CORE RESET IN MID-TRAFFIC
    $display("test: rst_n alone in mid-traffic");
    apb_write_ok(12'h018, 16'h1234);
    apb_write_ok(12'h000, 1);
    set_partitions(80, 80);
    traffic = 1;
    wait_clk(733);
    traffic = 0;
    model_clear = 1;
    rst_n = 0;
    wait_pclk(3);
    apb(0, 12'h0FC, 0);
    if (!apb_error || apb_data !== 0) fail("access during core reset must give pslverr and 0");
    writes_before = core_writes;
    apb(1, 12'h018, 16'h4321);
    if (!apb_error) fail("write during core reset must give pslverr");
    #13000;
    rst_n = 1;
    apb(0, 12'h0FC, 0);
    if (!apb_error || apb_data !== 0) fail("access starting right after rst_n rises must give pslverr");
    if (core_writes != writes_before) fail("write during core reset took effect");
    wait_pclk(8);
    apb_read_expect(12'h018, 16'h0800);
    apb_read_expect(12'h000, 0);
    $display("  ports open %0d cycles after the partitions leave reset", ready_release_cycle - partition_release_cycle);
    if (ready_release_cycle - partition_release_cycle < 4) fail("ports open less than 4 cycles after the core leaves reset");
    model_clear = 0;

    // The rest of a frame cut by the reset arrives as a frame of its own and is dropped.
    while (!wgt_tready) @(posedge clk);
    w_layers = 8;
    w_prg = 9;
    w_kind = 1;
    w_len = 5;
    w_index = 0;
    w_active = 1;
    while (w_active) @(posedge clk);
    drain;
    apb_read_expect(12'h020, 1);
    apb_write_ok(12'h020, 0);
    w_dropped = 0;
    apb_write_ok(12'h004, 64);
    apb_write_ok(12'h008, 1);
    apb_write_ok(12'h000, 1);
    traffic = 1;
    wait_clk(3000);
    drain;
    check_markers;

    // APB RESET IN MID-TRAFFIC
    $display("test: presetn alone in mid-traffic");
    apb_write_ok(12'h018, 16'h2345);
    traffic = 1;
    wait_clk(500);
    presetn = 0;
    #61000;
    presetn = 1;
    apb(0, 12'h018, 0);
    $display("  first access after presetn: %0d pclk cycles", apb_cycles);
    if (apb_error || apb_data !== 16'h2345) begin
      fail("access right after presetn rises must complete normally");
      $display("  got %h err %b", apb_data, apb_error);
    end
    wait_clk(2000);
    drain;
    check_markers;
    apb_read_expect(12'h020, w_dropped);
    apb_write_ok(12'h000, 0);

    // RESETS IN EACH CYCLE OF A TRANSFER
    $display("test: resets in each pclk cycle of an APB write");
    for (kind = 0; kind < 3; kind = kind + 1) begin
      for (k = 0; k < 10; k = k + 1) begin
        writes_before = core_writes;
        value = 16'h4000 + 16 * kind + k;
        fork
          apb(1, 12'h014, value);
          begin
            wait_pclk(k + 1);
            #({$random} % 9000);
            if (kind != 1) begin
              model_clear = 1;
              rst_n = 0;
            end
            if (kind != 0) begin
              presetn = 0;
              apb_abort = 1;
            end
            #(60000 + {$random} % 3000);
            rst_n = 1;
            presetn = 1;
            apb_abort = 0;
          end
        join
        wait_pclk(12);
        if (core_writes - writes_before > 1) begin
          fail("interrupted write took effect more than once");
          $display("  reset kind %0d in cycle %0d: %0d writes", kind, k, core_writes - writes_before);
        end
        model_clear = 0;
        writes_before = core_writes;
        apb_write_ok(12'h014, value + 16'h100);
        apb_read_expect(12'h014, value + 16'h100);
        if (core_writes - writes_before != 1) fail("write after a reset must take effect exactly once");
      end
    end

    // SCAN CHAINS
    $display("test: scan chain order");
    scan_en = 1;
    for (i = 0; i < 200; i = i + 1) begin
      @(negedge clk);
      scan_in = $random;
      #1;
      if (scan_out[8] !== scan_in[8]) fail("scan chain 8");
      if (i >= 4 && scan_out[7:0] !== scan_history[3][7:0]) fail("scan chains 0 to 7");
      @(posedge clk);
      for (k = 7; k > 0; k = k - 1) scan_history[k] = scan_history[k - 1];
      scan_history[0] = scan_in;
    end
    scan_en = 0;

    // SLOT SEQUENCER ALONE
    $display("test: slot sequencer");
    wait_clk(2);
    sequencer_rst_n = 1;
    sequencer_control(1);
    mark = cycle;
    wait_clk(64 * 4 + 10);
    if (sequencer_ends != 4 || sequencer_gap != 64) fail("SLOT_CYCLES below 64 or WINDOW_SLOTS 0");
    if (sequencer_slot_count != 5) fail("SLOT_COUNT counts started slots");
    sequencer_cycles = 100;
    sequencer_slots = 3;
    sequencer_control(0);
    sequencer_control(1);
    wait_clk(1);
    if (sequencer_window_count != 0 || sequencer_slot_count != 1) fail("setting ENABLE restarts the counts");
    wait_clk(1000);
    if (sequencer_gap != 300) fail("window of 3 slots of 100 cycles");
    while (!(u_sequencer_check.cycles_left == 1 && u_sequencer_check.slots_done == 2)) @(posedge clk);
    // The write must land in the cycle whose count is 0, the last cycle of the window.
    mark = sequencer_ends;
    status = sequencer_slot_count;
    sequencer_write <= 1;
    sequencer_bit <= 0;
    @(posedge clk);
    sequencer_write <= 0;
    wait_clk(5);
    if (sequencer_ends != mark || sequencer_slot_count != status) fail("clearing ENABLE at a boundary must send no window end");
    if (sequencer_enable) fail("ENABLE did not clear");

    // END
    wait_clk(20);
    $display("test: latency of every beat over the whole test");
    report_latency;
    if (errors == 0) $display("PASS precoder_top unit test");
    else $display("FAIL precoder_top unit test: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL precoder_top unit test: timeout");
    $finish;
  end


endmodule
