`timescale 1ns/1ps

module precoder_top_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SLOT_CYCLES = 12'h004;
  localparam logic [11:0] WINDOW_SLOTS = 12'h008;
  localparam logic [11:0] NULL_LEVEL = 12'h018;
  localparam logic [11:0] LANCZOS_STEPS = 12'h010;
  localparam logic [11:0] BREAKDOWN_LEVEL = 12'h014;
  localparam logic [11:0] COV_SHIFT = 12'h00C;
  localparam logic [11:0] ERR_WGT_FRAMES = 12'h020;
  localparam logic [11:0] ERR_SNP_FRAMES = 12'h024;
  localparam logic [11:0] SLOT_COUNT = 12'h028;
  localparam logic [11:0] WINDOW_COUNT = 12'h02C;
  localparam logic [11:0] PART_STATUS = 12'h040;

  localparam int STREAM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 16384;
  localparam int TABLE_DEPTH = 256;
  localparam int BOUNDARY_MARGIN = 48;   // window end insertion and spine latency after the slot boundary

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  longint cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #5.0 pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic [127:0] s_axis_wgt_tdata;
  logic s_axis_wgt_tvalid;
  logic s_axis_wgt_tready;
  logic s_axis_wgt_tlast;
  logic [7:0] s_axis_wgt_tuser;
  logic [127:0] m_axis_prj_tdata;
  logic m_axis_prj_tvalid;
  logic m_axis_prj_tready;
  logic m_axis_prj_tlast;
  logic [7:0] m_axis_prj_tuser;
  logic [127:0] s_axis_snp_tdata;
  logic s_axis_snp_tvalid;
  logic s_axis_snp_tready;
  logic s_axis_snp_tlast;
  logic [2:0] s_axis_snp_tuser;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  precoder_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_wgt_tdata(s_axis_wgt_tdata),
    .s_axis_wgt_tvalid(s_axis_wgt_tvalid),
    .s_axis_wgt_tready(s_axis_wgt_tready),
    .s_axis_wgt_tlast(s_axis_wgt_tlast),
    .s_axis_wgt_tuser(s_axis_wgt_tuser),
    .m_axis_prj_tdata(m_axis_prj_tdata),
    .m_axis_prj_tvalid(m_axis_prj_tvalid),
    .m_axis_prj_tready(m_axis_prj_tready),
    .m_axis_prj_tlast(m_axis_prj_tlast),
    .m_axis_prj_tuser(m_axis_prj_tuser),
    .s_axis_snp_tdata(s_axis_snp_tdata),
    .s_axis_snp_tvalid(s_axis_snp_tvalid),
    .s_axis_snp_tready(s_axis_snp_tready),
    .s_axis_snp_tlast(s_axis_snp_tlast),
    .s_axis_snp_tuser(s_axis_snp_tuser),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  string test;
  int errors;
  longint watchdog_cycles;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test, message, cycle, $realtime);
  endtask

  task automatic fatal(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    errors = 0;
    watchdog_cycles = 60000;
    wait (cycle > 0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fatal($sformatf("watchdog after %0d cycles", watchdog_cycles));
  end

  // CASE DATA
  logic [159:0] wgt_mem [0:STREAM_DEPTH-1];
  logic [159:0] snp_mem [0:STREAM_DEPTH-1];
  logic [159:0] exp_mem [0:EXPECT_DEPTH-1];
  logic [159:0] chk_mem [0:TABLE_DEPTH-1];
  logic [159:0] chn_mem [0:TABLE_DEPTH-1];
  int frame_line [0:1023];       // header line of each expected frame
  int frames_total;
  int channels_total;

  task automatic load_case();
    int line;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      wgt_mem[i] = {8'hFF, 152'd0};
      snp_mem[i] = {8'hFF, 152'd0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++)
      exp_mem[i] = {8'hFF, 152'd0};
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      chk_mem[i] = {8'hFF, 152'd0};
      chn_mem[i] = {8'hFF, 152'd0};
    end
    $readmemh($sformatf("tests/cases/%s.wgt.hex", test), wgt_mem);
    $readmemh($sformatf("tests/cases/%s.snp.hex", test), snp_mem);
    $readmemh($sformatf("tests/cases/%s.exp.hex", test), exp_mem);
    $readmemh($sformatf("tests/cases/%s.chk.hex", test), chk_mem);
    $readmemh($sformatf("tests/cases/%s.chn.hex", test), chn_mem);

    frames_total = 0;
    line = 0;
    while (exp_mem[line][159:152] == 8'hEE) begin
      frame_line[frames_total] = line;
      frames_total++;
      line += 1 + int'(exp_mem[line][23:16]) * int'(exp_mem[line][15:0]);
    end
    if (exp_mem[line][159:152] != 8'hFF)
      fatal("expected output file is malformed");
    channels_total = 0;
    while (chn_mem[9 * channels_total][159:152] == 8'hEE)
      channels_total++;
  endtask

  function automatic int frames_through(input int phase);
    int count = 0;
    for (int f = 0; f < frames_total; f++)
      if (int'(exp_mem[frame_line[f]][151:144]) <= phase)
        count++;
    return count;
  endfunction

  // STREAM SOURCES
  int wgt_index;
  int wgt_phase;
  bit wgt_release;
  int wgt_cut;
  int wgt_stall;                 // percent of cycles without a new beat
  longint wgt_time [0:STREAM_DEPTH-1];
  int snp_index;
  int snp_phase;
  bit snp_release;
  int snp_cut;
  int snp_stall;
  longint snp_time [0:STREAM_DEPTH-1];

  initial begin
    wgt_index = 0;
    wgt_phase = 0;
    wgt_release = 0;
    wgt_cut = 0;
    wgt_stall = 0;
    snp_index = 0;
    snp_phase = 0;
    snp_release = 0;
    snp_cut = 0;
    snp_stall = 0;
    s_axis_wgt_tvalid = 1'b0;
    s_axis_wgt_tdata = '0;
    s_axis_wgt_tlast = 1'b0;
    s_axis_wgt_tuser = '0;
    s_axis_snp_tvalid = 1'b0;
    s_axis_snp_tdata = '0;
    s_axis_snp_tlast = 1'b0;
    s_axis_snp_tuser = '0;
  end

  function automatic int first_of_phase(input logic [159:0] memory [0:STREAM_DEPTH-1], input int phase);
    int index = 0;
    while (memory[index][159:152] != 8'hFF && int'(memory[index][159:152]) < phase)
      index++;
    return index;
  endfunction

  always @(posedge clk) begin
    logic [159:0] next;
    if (s_axis_wgt_tvalid && s_axis_wgt_tready) begin
      wgt_time[wgt_index] = cycle;
      if (wgt_mem[wgt_index][145])
        wgt_release = 0;
      wgt_index++;
    end
    if (wgt_cut != 0) begin
      wgt_index = first_of_phase(wgt_mem, wgt_cut);
      wgt_cut = 0;
      s_axis_wgt_tvalid <= 1'b0;
    end else if (!(s_axis_wgt_tvalid && !s_axis_wgt_tready)) begin
      next = wgt_mem[wgt_index];
      if (next[159:152] != 8'hFF && int'(next[159:152]) <= wgt_phase && (!next[145] || wgt_release)
          && $urandom_range(99) >= wgt_stall) begin
        s_axis_wgt_tvalid <= 1'b1;
        s_axis_wgt_tdata <= next[127:0];
        s_axis_wgt_tuser <= next[135:128];
        s_axis_wgt_tlast <= next[144];
      end else begin
        s_axis_wgt_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    logic [159:0] next;
    if (s_axis_snp_tvalid && s_axis_snp_tready) begin
      snp_time[snp_index] = cycle;
      if (snp_mem[snp_index][145])
        snp_release = 0;
      snp_index++;
    end
    if (snp_cut != 0) begin
      snp_index = first_of_phase(snp_mem, snp_cut);
      snp_cut = 0;
      s_axis_snp_tvalid <= 1'b0;
    end else if (!(s_axis_snp_tvalid && !s_axis_snp_tready)) begin
      next = snp_mem[snp_index];
      if (next[159:152] != 8'hFF && int'(next[159:152]) <= snp_phase && (!next[145] || snp_release)
          && $urandom_range(99) >= snp_stall) begin
        s_axis_snp_tvalid <= 1'b1;
        s_axis_snp_tdata <= next[127:0];
        s_axis_snp_tuser <= next[130:128];
        s_axis_snp_tlast <= next[144];
      end else begin
        s_axis_snp_tvalid <= 1'b0;
      end
    end
  end

  task automatic wait_sent(input bit snapshot, input int phase);
    if (snapshot) begin
      while (snp_mem[snp_index][159:152] != 8'hFF && int'(snp_mem[snp_index][159:152]) <= phase)
        @(posedge clk);
    end else begin
      while (wgt_mem[wgt_index][159:152] != 8'hFF && int'(wgt_mem[wgt_index][159:152]) <= phase)
        @(posedge clk);
    end
  endtask

  task automatic wait_hold(input bit snapshot);
    if (snapshot) begin
      while (!snp_mem[snp_index][145])
        @(posedge clk);
    end else begin
      while (!wgt_mem[wgt_index][145])
        @(posedge clk);
    end
  endtask

  // Snapshots belong to a window by the cycle of their first beat, so every
  // first beat of the phase must fall between the given bounds.
  task automatic check_first_beats(input int phase, input longint earliest, input longint latest);
    bit first = 1;
    for (int i = 0; snp_mem[i][159:152] != 8'hFF; i++) begin
      if (first && int'(snp_mem[i][159:152]) == phase && (snp_time[i] <= earliest || snp_time[i] >= latest))
        fail($sformatf("snapshot beat %0d accepted at cycle %0d, outside its window (%0d, %0d)",
                       i, snp_time[i], earliest, latest));
      first = snp_mem[i][144];
    end
  endtask

  // LINK RATE
  // The beats of a burst to idle partitions must pass each stream port at one beat a cycle,
  // since every partition takes such frames at that rate.
  int wgt_burst;                 // beats of the burst still to be accepted
  int snp_burst;

  initial begin
    wgt_burst = 0;
    snp_burst = 0;
  end

  always @(posedge clk) begin
    if (wgt_burst > 0 && s_axis_wgt_tvalid) begin
      if (!s_axis_wgt_tready) begin
        fail($sformatf("weight port held in a burst to idle partitions, %0d beats before its end", wgt_burst));
        wgt_burst = 0;
      end else begin
        wgt_burst--;
      end
    end
    if (snp_burst > 0 && s_axis_snp_tvalid) begin
      if (!s_axis_snp_tready) begin
        fail($sformatf("snapshot port held in a burst to idle partitions, %0d beats before its end", snp_burst));
        snp_burst = 0;
      end else begin
        snp_burst--;
      end
    end
  end

  // OUTPUT CHECK
  int out_frame;
  int out_beat;
  bit [1:0] out_alive;
  bit monitor_on;
  bit monitor_hold;
  int ready_stall;               // percent of cycles that start a low stretch of tready
  bit ready_hold;
  int ready_low;
  longint last_out_cycle;
  bit held_valid;
  logic [136:0] held_beat;
  logic [127:0] out_words [0:63];

  initial begin
    out_frame = 0;
    out_beat = 0;
    out_alive = 2'b11;
    monitor_on = 0;
    monitor_hold = 0;
    ready_stall = 0;
    ready_hold = 0;
    ready_low = 0;
    last_out_cycle = 0;
    held_valid = 0;
    held_beat = '0;
    m_axis_prj_tready = 1'b0;
  end

  always @(posedge clk) begin
    logic [159:0] header;
    logic [159:0] wanted;
    logic [136:0] seen;
    int beats;
    int alternatives;
    bit [1:0] alive;
    seen = {m_axis_prj_tlast, m_axis_prj_tuser, m_axis_prj_tdata};
    if (monitor_on && !monitor_hold && rst_n) begin
      if (held_valid && (!m_axis_prj_tvalid || seen != held_beat))
        fail("m_axis_prj beat changed or withdrawn before it was taken");
      if (m_axis_prj_tvalid && m_axis_prj_tready) begin
        if (out_frame >= frames_total) begin
          fail($sformatf("unexpected output beat, tuser %02x", m_axis_prj_tuser));
        end else begin
          header = exp_mem[frame_line[out_frame]];
          beats = int'(header[15:0]);
          alternatives = int'(header[23:16]);
          alive = 2'b00;
          for (int a = 0; a < alternatives; a++) begin
            wanted = exp_mem[frame_line[out_frame] + 1 + a * beats + out_beat];
            if (out_alive[a] && seen == wanted[136:0])
              alive[a] = 1'b1;
          end
          if (alive == 2'b00) begin
            wanted = exp_mem[frame_line[out_frame] + 1 + out_beat];
            fail($sformatf("frame %0d beat %0d: expected last %0d tuser %02x data %032x, seen last %0d tuser %02x data %032x",
                           out_frame, out_beat, wanted[136], wanted[135:128], wanted[127:0],
                           m_axis_prj_tlast, m_axis_prj_tuser, m_axis_prj_tdata));
            alive = out_alive;
          end
          out_alive = alive;
          out_words[out_beat] = m_axis_prj_tdata;
          out_beat++;
          last_out_cycle = cycle;
          if (out_beat == beats) begin
            if (channels_total > 0)
              check_leakage(out_frame, beats);
            out_frame++;
            out_beat = 0;
            out_alive = 2'b11;
          end
        end
      end
    end
    held_valid = m_axis_prj_tvalid && !m_axis_prj_tready && rst_n;
    held_beat = seen;
    if (ready_hold) begin
      m_axis_prj_tready <= 1'b0;
    end else if (ready_low > 0) begin
      ready_low--;
      m_axis_prj_tready <= 1'b0;
    end else if ($urandom_range(99) < ready_stall) begin
      ready_low = $urandom_range(40);
      m_axis_prj_tready <= 1'b0;
    end else begin
      m_axis_prj_tready <= 1'b1;
    end
  end

  task automatic wait_frames(input int phase);
    int wanted = frames_through(phase);
    while (out_frame < wanted)
      @(posedge clk);
  endtask

  task automatic skip_frames(input int phase);
    out_frame = frames_through(phase - 1);
    out_beat = 0;
    out_alive = 2'b11;
  endtask

  // LEAKAGE CHECK
  // Output frame f is the projection of input frame f in these cases, which
  // have no dropped frames. Leakage of a column x into channel h is h^T x.
  function automatic int input_frame_start(input int frame);
    int index = 0;
    for (int f = 0; f < frame; index++)
      if (wgt_mem[index][144])
        f++;
    return index;
  endfunction

  function automatic real element(input logic [127:0] word, input int k, input bit imaginary);
    logic signed [15:0] value;
    value = imaginary ? word[32 * k + 16 +: 16] : word[32 * k +: 16];
    return real'(value);
  endfunction

  task automatic check_leakage(input int frame, input int beats);
    int start;
    int partition;
    real before_re;
    real before_im;
    real after_re;
    real after_im;
    real leak_before;
    real leak_after;
    real channel_energy;
    real column_energy;
    real change;
    bit any_leak;
    logic [127:0] h_word;
    logic [127:0] x_word;
    start = input_frame_start(frame);
    partition = int'(wgt_mem[start][132:130]);
    for (int layer = 0; layer < beats / 8; layer++) begin
      any_leak = 0;
      column_energy = 0.0;
      change = 0.0;
      for (int n = 0; n < 32; n++) begin
        x_word = wgt_mem[start + 8 * layer + n / 4][127:0];
        column_energy += element(x_word, n % 4, 0) ** 2 + element(x_word, n % 4, 1) ** 2;
        change += (element(x_word, n % 4, 0) - element(out_words[8 * layer + n / 4], n % 4, 0)) ** 2
                + (element(x_word, n % 4, 1) - element(out_words[8 * layer + n / 4], n % 4, 1)) ** 2;
      end
      for (int c = 0; c < channels_total; c++) begin
        if (int'(chn_mem[9 * c][151:144]) != partition)
          continue;
        before_re = 0.0;
        before_im = 0.0;
        after_re = 0.0;
        after_im = 0.0;
        channel_energy = 0.0;
        for (int n = 0; n < 32; n++) begin
          h_word = chn_mem[9 * c + 1 + n / 4][127:0];
          x_word = wgt_mem[start + 8 * layer + n / 4][127:0];
          channel_energy += element(h_word, n % 4, 0) ** 2 + element(h_word, n % 4, 1) ** 2;
          before_re += element(h_word, n % 4, 0) * element(x_word, n % 4, 0)
                     - element(h_word, n % 4, 1) * element(x_word, n % 4, 1);
          before_im += element(h_word, n % 4, 0) * element(x_word, n % 4, 1)
                     + element(h_word, n % 4, 1) * element(x_word, n % 4, 0);
          after_re += element(h_word, n % 4, 0) * element(out_words[8 * layer + n / 4], n % 4, 0)
                    - element(h_word, n % 4, 1) * element(out_words[8 * layer + n / 4], n % 4, 1);
          after_im += element(h_word, n % 4, 0) * element(out_words[8 * layer + n / 4], n % 4, 1)
                    + element(h_word, n % 4, 1) * element(out_words[8 * layer + n / 4], n % 4, 0);
        end
        leak_before = before_re ** 2 + before_im ** 2;
        leak_after = after_re ** 2 + after_im ** 2;
        if (leak_before < 1.0e-4 * channel_energy * column_energy)
          continue;
        any_leak = 1;
        if (leak_after > 1.0e-3 * leak_before)
          fail($sformatf("frame %0d layer %0d: leakage into channel %0d only %0.1f dB below the input's",
                         frame, layer, c, 10.0 * $log10(leak_before / leak_after)));
      end
      if (!any_leak && change > 1.0e-3 * column_energy)
        fail($sformatf("frame %0d layer %0d: column without leakage changed by %0.1f dB of its energy",
                       frame, layer, 10.0 * $log10(change / column_energy)));
    end
  endtask

  // RESET PORT CHECK
  // Streams stop from the third clock edge after rst_n falls until 4 cycles
  // after it rises; the first reset is not judged, from a random start state.
  bit reset_judged;

  initial reset_judged = 0;

  always @(negedge rst_n) begin
    if (reset_judged) begin
      repeat (2) @(posedge clk);
      while (!rst_n) begin
        @(posedge clk);
        check_stopped();
      end
      repeat (4) begin
        @(posedge clk);
        check_stopped();
      end
    end
  end

  task automatic check_stopped();
    if (s_axis_wgt_tready || s_axis_snp_tready || m_axis_prj_tvalid)
      fail($sformatf("port active in core reset: wgt_tready %0d snp_tready %0d prj_tvalid %0d",
                     s_axis_wgt_tready, s_axis_snp_tready, m_axis_prj_tvalid));
  endtask

  // APB MASTER
  bit apb_abort;

  initial begin
    apb_abort = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // One transfer from the next pclk edge; start is the clk cycle of its setup
  // phase and finish that of its completion.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            output longint start, output longint finish, output int length);
    int waited;
    @(posedge pclk);
    start = cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    aborted = 0;
    rdata = '0;
    error = 0;
    length = 1;
    forever begin
      @(posedge pclk);
      length++;
      if (apb_abort) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400)
        fatal($sformatf("APB access to %03x never completed", address));
    end
    finish = cycle;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint start;
    longint finish;
    int length;
    apb_access(1, address, data, rdata, error, aborted, start, finish, length);
    if (error || aborted)
      fail($sformatf("APB write %03x: pslverr %0d aborted %0d", address, error, aborted));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    longint start;
    longint finish;
    int length;
    apb_access(0, address, 0, data, error, aborted, start, finish, length);
    if (error || aborted)
      fail($sformatf("APB read %03x: pslverr %0d aborted %0d", address, error, aborted));
  endtask

  task automatic check_regs(input int point);
    logic [31:0] value;
    for (int i = 0; chk_mem[i][159:152] != 8'hFF; i++) begin
      if (int'(chk_mem[i][159:152]) != point)
        continue;
      apb_read(chk_mem[i][139:128], value);
      if ((value & chk_mem[i][63:32]) != chk_mem[i][31:0])
        fail($sformatf("register %03x: expected %08x (mask %08x), read %08x",
                       chk_mem[i][139:128], chk_mem[i][31:0], chk_mem[i][63:32], value));
    end
  endtask

  task automatic wait_status(input int partition, input int snapshots);
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      apb_read(PART_STATUS + 12'(4 * partition), value);
      if (int'(value[31:16]) == snapshots && !value[8])
        return;
    end
    fail($sformatf("PART_STATUS[%0d] never showed %0d snapshots of the last window and not busy",
                   partition, snapshots));
  endtask

  // Waits until every PART_STATUS that the point checks shows its snapshot count and no run.
  task automatic wait_checked_status(input int point);
    for (int i = 0; chk_mem[i][159:152] != 8'hFF; i++)
      if (int'(chk_mem[i][159:152]) == point && chk_mem[i][139:128] >= PART_STATUS
          && chk_mem[i][139:128] < PART_STATUS + 12'd32)
        wait_status(int'(chk_mem[i][139:130] - PART_STATUS[11:2]), int'(chk_mem[i][31:16]));
  endtask

  // SLOT SEQUENCER
  // The write that sets ENABLE takes effect between its setup phase and its
  // completion, so every slot boundary is known to within that interval.
  longint enable_early;
  longint enable_late;
  longint slot_start [0:7];

  task automatic start_slots(input int first_slot, input int second_slot);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int length;
    apb_write(SLOT_CYCLES, first_slot);
    apb_access(1, CTRL, 1, rdata, error, aborted, enable_early, enable_late, length);
    if (error || aborted)
      fail("CTRL.ENABLE write failed");
    apb_write(SLOT_CYCLES, second_slot);
    slot_start[0] = 0;
    slot_start[1] = longint'(first_slot);
    slot_start[2] = longint'(first_slot) + longint'(second_slot);
  endtask

  function automatic longint boundary_early(input int slot);
    return enable_early + slot_start[slot];
  endfunction

  function automatic longint boundary_late(input int slot);
    return enable_late + slot_start[slot] + longint'(BOUNDARY_MARGIN);
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic before_boundary(input int slot, input string what);
    if (cycle >= boundary_early(slot))
      fail($sformatf("%s not done before slot boundary %0d (cycle %0d)", what, slot, boundary_early(slot)));
  endtask

  // RESET DRIVERS
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    if (apb)
      apb_abort = 1;
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_abort = 0;
  endtask

  // TESTS

  task automatic run_one_window(input int first_slot);
    start_slots(first_slot, 32'h00FFFFFF);
    snp_phase = 1;
    wait_sent(1, 1);
    check_first_beats(1, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    wgt_phase = 2;
    wait_frames(2);
    check_regs(1);
  endtask

  task automatic test_workload();
    watchdog_cycles = 70000;
    start_slots(12000, 400000);
    snp_burst = 8 * 8;
    snp_phase = 1;
    wait_sent(1, 1);
    check_first_beats(1, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    wgt_phase = 2;
    snp_phase = 2;
    wait_frames(2);
    $display("FIGURE slot_cycles %0d", last_out_cycle - boundary_early(1));
    check_regs(1);
  endtask

  // More than 256 snapshots a partition in one window, so that bit 8 of every snapshot count is
  // set. The runs keep one vector to save time, and the first slot is long enough for the port to
  // take every snapshot, since each partition drains one in about 540 cycles.
  task automatic test_long_window();
    watchdog_cycles = 200000;
    apb_write(LANCZOS_STEPS, 1);
    start_slots(142000, 32'h00FFFFFF);
    snp_phase = 1;
    wait_sent(1, 1);
    check_first_beats(1, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    wait_checked_status(1);
    wgt_phase = 2;
    wait_frames(2);
    check_regs(1);
  endtask

  // Four partitions take two frames of each PRG with the output held. A third
  // frame of a PRG then waits until the oldest of its PRG has left.
  task automatic fill_partitions(input int phase);
    ready_hold = 1;
    wgt_burst = 4 * 64;
    wgt_phase = phase;
    wait_hold(0);
    wgt_release = 1;
    repeat (300) @(posedge clk);
    ready_hold = 0;
    wait_frames(phase);
    if (wgt_burst != 0)
      fail($sformatf("%0d beats of the burst never offered", wgt_burst));
  endtask

  task automatic test_backpressure();
    fill_partitions(1);
    fill_partitions(2);
    wgt_stall = 40;
    snp_stall = 40;
    ready_stall = 8;
    wgt_phase = 3;
    wait_frames(3);

    // a window of two slots
    apb_write(WINDOW_SLOTS, 2);
    start_slots(1400, 1400);
    snp_phase = 4;
    wait_sent(1, 4);
    check_first_beats(4, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    apb_write(SLOT_CYCLES, 32'h00FFFFFF);
    snp_phase = 5;
    wait_sent(1, 5);
    check_first_beats(5, boundary_late(1), boundary_early(2));
    wait_cycle(boundary_late(2));
    wgt_phase = 6;
    wait_frames(6);
    check_regs(1);
  endtask

  task automatic test_malformed();
    logic [31:0] value;
    logic [31:0] last;
    wgt_phase = 1;
    snp_phase = 1;
    wait_sent(0, 1);
    wait_sent(1, 1);
    wait_frames(1);
    repeat (100) @(posedge clk);
    check_regs(1);
    apb_write(ERR_WGT_FRAMES, 0);
    check_regs(2);
    apb_write(ERR_SNP_FRAMES, 32'hFFFFFFFF);
    check_regs(3);

    // more than sixteen empty windows
    start_slots(64, 64);
    value = 0;
    while (value < 20)
      apb_read(WINDOW_COUNT, value);
    apb_write(CTRL, 0);
    apb_read(WINDOW_COUNT, value);
    repeat (200) @(posedge clk);
    apb_read(WINDOW_COUNT, last);
    if (last != value)
      fail($sformatf("WINDOW_COUNT went on from %0d to %0d with ENABLE clear", value, last));

    start_slots(1800, 32'h00FFFFFF);
    wgt_phase = 2;
    snp_phase = 2;
    wait_sent(1, 2);
    check_first_beats(2, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    wgt_phase = 3;
    wait_frames(3);
    check_regs(4);
  endtask

  task automatic test_full_rank();
    logic [31:0] value;
    apb_write(LANCZOS_STEPS, 15);
    start_slots(6600, 32'h00FFFFFF);
    snp_phase = 1;
    wait_sent(1, 1);
    check_first_beats(1, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1) + 600);

    // a change of LANCZOS_STEPS during the runs
    for (int n = 0; n < 8; n++) begin
      apb_read(PART_STATUS + 12'(4 * n), value);
      if (!value[8])
        fail($sformatf("partition %0d not busy after the window end; the stimulus could not be placed", n));
    end
    apb_write(LANCZOS_STEPS, 3);
    wgt_phase = 2;
    wait_frames(2);
    check_regs(1);
  endtask

  task automatic test_empty_window();
    start_slots(2300, 7000);
    slot_start[3] = slot_start[2] + 12000;
    snp_phase = 1;
    wait_sent(1, 1);
    check_first_beats(1, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    apb_write(SLOT_CYCLES, 12000);
    wgt_phase = 2;
    snp_phase = 2;
    wait_frames(2);
    wait_sent(1, 2);
    check_regs(1);
    before_boundary(2, "second window's work");
    wait_cycle(boundary_late(2));
    wait_status(3, 2);
    wait_status(1, 0);
    wgt_phase = 3;
    wait_frames(3);
    check_regs(2);
    before_boundary(3, "third window's work");
    apb_write(CTRL, 0);

    // Corner data in a fourth window with one vector a run: a tiny covariance that breaks down
    // at the start only at a high level, saturating sums, zero snapshots and one bit on one antenna.
    apb_write(COV_SHIFT, 0);
    apb_write(LANCZOS_STEPS, 0);
    apb_write(BREAKDOWN_LEVEL, 32'h7000);
    start_slots(2300, 32'h00FFFFFF);
    snp_phase = 4;
    wait_sent(1, 4);
    check_first_beats(4, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    wait_checked_status(3);
    wgt_phase = 5;
    wait_frames(5);
    check_regs(3);
  endtask

  task automatic test_window_swap();
    start_slots(1700, 7000);
    slot_start[3] = slot_start[2] + 11000;
    snp_phase = 1;
    wait_sent(1, 1);
    check_first_beats(1, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    apb_write(SLOT_CYCLES, 11000);
    snp_phase = 2;
    wait_sent(1, 2);

    // projection in progress at the boundary
    wait_cycle(boundary_early(2) - 1000);
    wait_status(0, 4);
    wait_cycle(boundary_early(2) - 800);
    wgt_phase = 3;
    wait_cycle(boundary_early(2) - 300);
    snp_phase = 3;
    wait_hold(1);
    wait_sent(0, 3);
    if (wgt_time[first_of_phase(wgt_mem, 4) - 1] > boundary_early(2) - 200)
      fail("weight frame not complete well before the boundary; the stimulus could not be placed");
    check_first_beats(3, boundary_late(1), boundary_early(2));

    // rest of the straddling snapshot after the boundary
    wait_cycle(boundary_late(2) + 50);
    snp_release = 1;
    snp_phase = 4;
    wait_frames(3);
    wait_status(0, 3);
    wait_sent(1, 4);
    check_first_beats(4, boundary_late(2), boundary_early(3));
    wgt_phase = 5;
    wait_frames(5);
    check_regs(1);
    before_boundary(3, "projection after the window end");
    wait_cycle(boundary_late(3));
    wait_status(0, 1);
    check_regs(2);
  endtask

  task automatic test_near_subspace();
    wgt_phase = 1;
    wait_frames(1);
    start_slots(1800, 7000);
    snp_phase = 1;
    wait_sent(1, 1);
    check_first_beats(1, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    apb_write(SLOT_CYCLES, 32'h00FFFFFF);
    wgt_phase = 2;
    snp_phase = 2;
    wait_frames(2);
    check_regs(1);
    before_boundary(2, "first subspace's frames and status");

    // a second run on partition 7 behind its projections
    wait_sent(1, 2);
    check_first_beats(2, boundary_late(1), boundary_early(2));
    wait_cycle(boundary_late(2));
    wait_status(7, 4);
    wgt_phase = 3;
    wait_frames(3);
    check_regs(2);
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint start;
    longint finish;
    int length;
    check_regs(1);
    wgt_phase = 1;
    wait_frames(1);
    apb_write(NULL_LEVEL, 32'h1234);
    apb_write(COV_SHIFT, 6);
    check_regs(2);

    // rst_n alone in mid-frame on both streams and in a write
    wgt_phase = 2;
    snp_phase = 2;
    wait_hold(0);
    wait_hold(1);
    fork
      apb_access(1, LANCZOS_STEPS, 5, rdata, error, aborted, start, finish, length);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.3;
        rst_n = 1'b0;
      end
    join
    if (aborted)
      fail("write cut by rst_n was abandoned");
    @(posedge clk);
    @(posedge clk);
    wgt_release = 1;
    snp_release = 1;
    apb_access(0, CTRL, 0, rdata, error, aborted, start, finish, length);
    if (!error || rdata != 0)
      fail($sformatf("read in core reset: pslverr %0d prdata %08x, expected 1 and 0", error, rdata));
    #400;
    @(posedge pclk);
    #1;
    rst_n = 1'b1;

    // access in the first pclk cycle after the rise
    apb_access(1, NULL_LEVEL, 32'h2222, rdata, error, aborted, start, finish, length);
    if (!error)
      fail("write in the first pclk cycle after rst_n rose completed without pslverr");
    repeat (8) @(posedge pclk);
    check_regs(3);
    repeat (100) @(posedge pclk);
    check_regs(3);
    wait_sent(0, 2);
    wait_sent(1, 2);
    repeat (100) @(posedge clk);
    check_regs(4);

    // next good frames
    start_slots(2400, 32'h00FFFFFF);
    wgt_phase = 3;
    snp_phase = 3;
    wait_sent(1, 3);
    check_first_beats(3, enable_early, boundary_early(1));
    wait_frames(3);
    wait_cycle(boundary_late(1));
    wgt_phase = 4;
    wait_frames(4);
    check_regs(5);
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] slots_before;
    logic [31:0] slots_after;
    bit error;
    bit aborted;
    longint start;
    longint finish;
    int length;
    apb_write(SLOT_CYCLES, 300);
    apb_write(NULL_LEVEL, 32'h0400);
    apb_write(CTRL, 1);

    // presetn alone right after a write, with traffic in the core
    apb_write(ERR_WGT_FRAMES, 0);
    #1;
    pulse_apb_with_traffic(1);
    check_regs(1);
    wait_frames(1);

    // presetn alone in mid-access
    apb_read(SLOT_COUNT, slots_before);
    fork
      apb_access(1, NULL_LEVEL, 32'h0200, rdata, error, aborted, start, finish, length);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.0;
        pulse_apb_with_traffic(2);
      end
    join
    apb_read(NULL_LEVEL, first);
    if (first != 32'h0400 && first != 32'h0200)
      fail($sformatf("NULL_LEVEL after an abandoned write: %08x", first));
    repeat (50) @(posedge pclk);
    apb_read(NULL_LEVEL, second);
    if (second != first)
      fail($sformatf("NULL_LEVEL changed without an access: %08x then %08x", first, second));

    // abandoned read in its setup phase
    fork
      apb_access(0, CTRL, 0, rdata, error, aborted, start, finish, length);
      begin
        @(posedge pclk);
        #2.0;
        pulse_resets(0, 1, 60.0);
      end
    join
    wait_frames(2);
    apb_read(SLOT_COUNT, slots_after);
    if (slots_after <= slots_before)
      fail($sformatf("slot sequencer stopped across presetn: SLOT_COUNT %0d then %0d", slots_before, slots_after));
    check_regs(2);
  endtask

  task automatic pulse_apb_with_traffic(input int phase);
    apb_abort = 1;
    presetn = 1'b0;
    wgt_phase = phase;
    snp_phase = phase;
    wait_sent(0, phase);
    wait_sent(1, phase);
    repeat (8) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_abort = 0;
  endtask

  task automatic test_reset_min();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] last_written;
    bit error;
    bit aborted;
    longint start;
    longint finish;
    int length;
    int transfer;
    int delay;
    watchdog_cycles = 40000;

    // random traffic, then both resets at the minimum length
    wgt_stall = 20;
    snp_stall = 20;
    ready_stall = 4;
    wgt_phase = 1;
    snp_phase = 1;
    delay = $urandom_range(600, 100);
    repeat (delay) @(posedge clk);
    #($urandom_range(1000) / 1000.0);
    monitor_hold = 1;
    wgt_cut = 2;
    snp_cut = 2;
    pulse_resets(1, 1, 60.0);
    repeat (16) @(posedge pclk);
    skip_frames(2);
    monitor_hold = 0;

    // resets in every pclk cycle of a transfer
    apb_access(1, NULL_LEVEL, 32'h0300, rdata, error, aborted, start, finish, transfer);
    last_written = 32'h0300;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < transfer; offset++) begin
        fork
          apb_access(1, NULL_LEVEL, 32'h0100 + 32'(offset), rdata, error, aborted, start, finish, length);
          begin
            @(posedge pclk);
            repeat (offset) @(posedge pclk);
            #2.0;
            pulse_resets(kind != 1, kind != 0, 60.0);
          end
        join
        if (kind == 0 && aborted)
          fail("write cut by rst_n alone was abandoned");
        repeat (9) @(posedge pclk);
        apb_read(NULL_LEVEL, value);
        if (kind != 1 && value != 32'h0800)
          fail($sformatf("reset kind %0d in transfer cycle %0d: NULL_LEVEL %08x, expected reset value",
                         kind, offset, value));
        if (kind == 1 && value != last_written && value != 32'h0100 + 32'(offset))
          fail($sformatf("presetn in transfer cycle %0d: NULL_LEVEL %08x", offset, value));
        last_written = 32'h0300 + 32'(offset);
        apb_write(NULL_LEVEL, last_written);
        apb_read(NULL_LEVEL, value);
        if (value != last_written)
          fail($sformatf("after reset kind %0d in transfer cycle %0d: NULL_LEVEL %08x, wrote %08x",
                         kind, offset, value, last_written));
      end
    end

    // accesses that start after rst_n has fallen
    for (int lead = 0; lead < 2; lead++) begin
      @(posedge pclk);
      #2.0;
      fork
        pulse_resets(1, 0, 60.0);
        begin
          repeat (lead) @(posedge pclk);
          apb_access(0, NULL_LEVEL, 0, rdata, error, aborted, start, finish, length);
        end
      join
      if (!error || rdata != 0)
        fail($sformatf("read set up %0d pclk cycles after rst_n fell: pslverr %0d prdata %08x, expected 1 and 0",
                       lead + 1, error, rdata));
      repeat (9) @(posedge pclk);
    end

    // everything works afterwards
    pulse_resets(1, 1, 60.0);
    repeat (9) @(posedge pclk);
    check_regs(1);
    start_slots(1800, 32'h00FFFFFF);
    snp_phase = 2;
    wait_sent(1, 2);
    check_first_beats(2, enable_early, boundary_early(1));
    wait_cycle(boundary_late(1));
    wgt_phase = 3;
    wait_frames(3);
    check_regs(2);
  endtask

  // MAIN
  initial begin
    int seed;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    load_case();

    repeat (10) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    monitor_on = 1;
    reset_judged = 1;

    case (test)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "empty_window": test_empty_window();
      "window_swap": test_window_swap();
      "dft_beam": run_one_window(3600);
      "full_rank": test_full_rank();
      "near_subspace": test_near_subspace();
      "dual_pol": run_one_window(2600);
      "long_window": test_long_window();
      default: fatal("unknown test");
    endcase

    repeat (50) @(posedge clk);
    if (out_frame != frames_total)
      fail($sformatf("%0d of %0d expected frames seen", out_frame, frames_total));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
