// Snapshot accumulation into the shadow covariance bank by read-modify-write.
module prc_covariance #(
  parameter LANES = 2
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input                     start,
  input                     first,
  input      [4:0]          shift,
  output reg                done,
  output reg                cov_ce,
  output reg                cov_we,
  output reg [7:0]          cov_addr,
  output     [127:0]        cov_wdata,
  input      [127:0]        cov_rdata,
  output reg [4:0]          vec_index_x,
  input      [31:0]         vec_data_x,
  output reg [4:0]          vec_index_y,
  input      [31:0]         vec_data_y,
  output reg [LANES-1:0]    lane_valid,
  output reg [2*LANES-1:0]  lane_op,
  output reg [LANES-1:0]    lane_conj_a,
  output reg [LANES-1:0]    lane_conj_b,
  output reg [36*LANES-1:0] lane_a,
  output reg [36*LANES-1:0] lane_b,
  output reg [80*LANES-1:0] lane_addend,
  output reg [8*LANES-1:0]  lane_tag,
  input      [LANES-1:0]    lane_out_valid,
  input      [80*LANES-1:0] lane_out_result,
  input      [8*LANES-1:0]  lane_out_tag
);

  // A word takes SLOT cycles: one read, one write and its products. One lane
  // needs four cycles for the four products of a diagonal word, and two for
  // the two pairs of any other word.
  localparam SLOT = (LANES == 1) ? 4 : 2;
  localparam SLOT_BITS = (LANES == 1) ? 2 : 1;
  localparam [SLOT_BITS-1:0] LAST_CYCLE = {SLOT_BITS{1'b1}};
  localparam DEPTH = SLOT + 8;
  localparam READ_STAGE = 4;
  localparam MERGE_STAGE = SLOT + 4;
  localparam WRITE_STAGE = SLOT + 7;
  localparam DIAGONAL_BASE = 8'd248;
  localparam SECOND = (LANES > 1) ? 1 : 0;   // lane of the odd diagonal entries

  reg                 first_q;
  reg [4:0]           shift_q;

  // PRODUCT ISSUE
  reg                 issuing;
  reg [7:0]           issue_word;
  reg [SLOT_BITS-1:0] issue_cycle;
  reg [4:0]           pair_i;
  reg [4:0]           pair_j;

  wire issue_diagonal = (issue_word >= DIAGONAL_BASE);
  wire issue_pair = issuing && !issue_diagonal;
  wire [SLOT_BITS-1:0] word_cycles = (LANES == 1 && !issue_diagonal) ? 1 : LAST_CYCLE;
  wire [4:0] diagonal_base = {issue_word[2:0], 2'b00};
  wire last_issue = (issue_word == 8'd255) && (issue_cycle == LAST_CYCLE);

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_word <= 8'd0;
      issue_cycle <= {SLOT_BITS{1'b0}};
      pair_i <= 5'd0;
      pair_j <= 5'd1;
      first_q <= 1'b0;
      shift_q <= 5'd0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_word <= 8'd0;
      issue_cycle <= {SLOT_BITS{1'b0}};
      pair_i <= 5'd0;
      pair_j <= 5'd1;
      first_q <= first;
      shift_q <= shift;
    end else if (issuing) begin
      issue_cycle <= issue_cycle + 1'b1;
      if (issue_cycle == word_cycles) begin
        issue_cycle <= {SLOT_BITS{1'b0}};
        issue_word <= issue_word + 8'd1;
      end
      if (last_issue) begin
        issuing <= 1'b0;
      end
      if (issue_pair) begin
        if (pair_j == 5'd31) begin
          pair_i <= pair_i + 5'd1;
          pair_j <= pair_i + 5'd2;
        end else begin
          pair_j <= pair_j + 5'd1;
        end
      end
    end
  end

  // OPERAND SELECT
  // The vector file indexes are registered in front of its wide read
  // multiplexers, so the operand stage runs one cycle behind the issue.
  reg [4:0] index_x;
  reg [4:0] index_y;

  always @(*) begin
    index_x = pair_i;
    index_y = pair_j;
    if (LANES == 1) begin
      index_x = issuing ? pair_j : 5'd0;
    end
    if (issue_diagonal) begin
      if (LANES == 1) begin
        index_x = diagonal_base | {{(5-SLOT_BITS){1'b0}}, issue_cycle};
      end else begin
        index_x = diagonal_base | {{(4-SLOT_BITS){1'b0}}, issue_cycle, 1'b0};
        index_y = diagonal_base | {{(4-SLOT_BITS){1'b0}}, issue_cycle, 1'b1};
      end
    end
  end

  reg                 operand_start;
  reg                 operand_issuing;
  reg                 operand_pair;
  reg                 operand_diagonal;
  reg [SLOT_BITS-1:0] operand_cycle;
  reg                 operand_row_next;     // first column of a row: the next row element
  reg                 operand_row_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      vec_index_x <= 5'd0;
      vec_index_y <= 5'd0;
      operand_start <= 1'b0;
      operand_issuing <= 1'b0;
      operand_pair <= 1'b0;
      operand_diagonal <= 1'b0;
      operand_cycle <= {SLOT_BITS{1'b0}};
      operand_row_next <= 1'b0;
      operand_row_end <= 1'b0;
    end else begin
      vec_index_x <= index_x;
      vec_index_y <= index_y;
      operand_start <= start;
      operand_issuing <= issuing;
      operand_pair <= issue_pair;
      operand_diagonal <= issue_diagonal;
      operand_cycle <= issue_cycle;
      operand_row_next <= issue_pair && (pair_j == pair_i + 5'd1);
      operand_row_end <= issue_pair && (pair_j == 5'd31);
    end
  end

  // ROW ELEMENT
  // One lane has a single read port, which walks the column elements. The row
  // element comes from a register: element 0 at the start, and each next row
  // element is taken when the row before reads it as its first column.
  reg [31:0] row_element;
  reg [31:0] next_row_element;

  always @(posedge clk) begin
    if (operand_start) begin
      row_element <= vec_data_x;
    end else if (operand_row_end) begin
      row_element <= next_row_element;
    end
    if (operand_row_next) begin
      next_row_element <= vec_data_x;
    end
  end

  function [35:0] widen;
    input [31:0] element;
    begin
      widen = {{2{element[31]}}, element[31:16], {2{element[15]}}, element[15:0]};
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= {LANES{1'b0}};
      lane_op <= {2*LANES{1'b0}};
      lane_conj_a <= {LANES{1'b0}};
      lane_conj_b <= {LANES{1'b0}};
      lane_addend <= {80*LANES{1'b0}};
    end else begin
      lane_valid <= {LANES{1'b0}};
      lane_op <= {2*LANES{1'b0}};
      lane_conj_a <= {LANES{1'b1}};
      lane_conj_b <= {LANES{1'b0}};
      lane_addend <= {80*LANES{1'b0}};
      if (operand_pair || (operand_issuing && operand_diagonal)) begin
        lane_valid[0] <= 1'b1;
      end
      if (LANES > 1 && operand_issuing && operand_diagonal) begin
        lane_valid[SECOND] <= 1'b1;
      end
    end
  end

  // Operands and tags matter only with a valid, so they load every cycle.
  wire [1:0] cycle_2 = operand_cycle;
  integer l;
  always @(posedge clk) begin
    lane_a[35:0] <= widen((LANES == 1 && !operand_diagonal) ? row_element : vec_data_x);
    lane_b[35:0] <= widen(operand_diagonal ? vec_data_x : vec_data_y);
    if (LANES == 1) begin
      lane_tag[7:0] <= {6'd0, operand_diagonal ? cycle_2 : {1'b0, cycle_2[0]}};
    end else begin
      lane_tag[7:0] <= {6'd0, operand_diagonal ? {cycle_2[0], 1'b0} : {1'b0, cycle_2[0]}};
    end
    for (l = 1; l < LANES; l = l + 1) begin
      lane_a[36*l +: 36] <= (l == 1) ? widen(vec_data_y) : 36'd0;
      lane_b[36*l +: 36] <= (l == 1) ? widen(vec_data_y) : 36'd0;
      lane_tag[8*l +: 8] <= (l == 1) ? {6'd0, operand_cycle[0], 1'b1} : 8'd0;
    end
  end

  // SHIFTED TERMS
  wire [4*33-1:0] term_re;
  wire [4*33-1:0] term_im;

  wire [39:0] result_re_0 = lane_out_result[39:0];
  wire [39:0] result_im_0 = lane_out_result[79:40];
  wire [39:0] shifted_re_0 = $signed(result_re_0) >>> shift_q;
  wire [39:0] shifted_im_0 = $signed(result_im_0) >>> shift_q;
  wire [39:0] result_re_1 = lane_out_result[80*SECOND +: 40];
  wire [39:0] result_im_1 = lane_out_result[80*SECOND + 40 +: 40];
  wire [39:0] shifted_re_1 = $signed(result_re_1) >>> shift_q;
  wire [39:0] shifted_im_1 = $signed(result_im_1) >>> shift_q;
  wire [1:0]  tag_0 = lane_out_tag[1:0];
  wire [1:0]  tag_1 = lane_out_tag[8*SECOND +: 2];

  // Terms are written before the merge that reads them, so they have no
  // reset. Each term slot has its own clock gate.
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_term
      wire take_0 = lane_out_valid[0] && (tag_0 == t);
      wire take_1 = (LANES > 1) && lane_out_valid[SECOND] && (tag_1 == t);
      wire term_clk;
      reg  [32:0] re_value;
      reg  [32:0] im_value;

      prc_icg u_gate (
        .clk         (clk),
        .enable      (take_0 | take_1 | ~rst_n),
        .test_enable (scan_en),
        .gclk        (term_clk)
      );

      always @(posedge term_clk) begin
        re_value <= take_1 ? shifted_re_1[32:0] : shifted_re_0[32:0];
        im_value <= take_1 ? shifted_im_1[32:0] : shifted_im_0[32:0];
      end

      assign term_re[33*t +: 33] = re_value;
      assign term_im[33*t +: 33] = im_value;
    end
  endgenerate

  // WORD PIPELINE
  reg [DEPTH-1:0] stage_valid;
  reg [7:0]       stage_word [0:DEPTH-1];

  integer d;
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= {DEPTH{1'b0}};
      for (d = 0; d < DEPTH; d = d + 1) begin
        stage_word[d] <= 8'd0;
      end
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], issuing && (issue_cycle == 0)};
      stage_word[0] <= issue_word;
      for (d = 1; d < DEPTH; d = d + 1) begin
        stage_word[d] <= stage_word[d-1];
      end
    end
  end

  // With one lane the other words run on the two-cycle timing, so they merge
  // and write two stages earlier than the diagonal words that follow them.
  localparam PAIR_MERGE_STAGE = (LANES == 1) ? 6 : MERGE_STAGE;
  localparam PAIR_WRITE_STAGE = (LANES == 1) ? 9 : WRITE_STAGE;

  wire       merge_pair = stage_valid[PAIR_MERGE_STAGE] && (stage_word[PAIR_MERGE_STAGE] < DIAGONAL_BASE);
  wire       merge_diagonal = stage_valid[MERGE_STAGE] && (stage_word[MERGE_STAGE] >= DIAGONAL_BASE);
  wire       write_pair = stage_valid[PAIR_WRITE_STAGE] && (stage_word[PAIR_WRITE_STAGE] < DIAGONAL_BASE);
  wire       write_diagonal = stage_valid[WRITE_STAGE] && (stage_word[WRITE_STAGE] >= DIAGONAL_BASE);
  wire       read_now = stage_valid[READ_STAGE] && !first_q;
  wire       merge_now = merge_pair || merge_diagonal;
  wire       write_now = write_pair || write_diagonal;
  wire [7:0] write_word = write_pair ? stage_word[PAIR_WRITE_STAGE] : stage_word[WRITE_STAGE];

  // SATURATING MERGE
  // The merge takes two cycles, the sums at the merge stage and the
  // saturation in the next. The write then waits one more cycle, so that
  // writes stay on the other cycle parity than the reads.
  wire [127:0] old_word = first_q ? 128'd0 : cov_rdata;

  function [33:0] extend_sum;
    input [31:0] old_value;
    input [32:0] term;
    input        diagonal;     // diagonal entries are unsigned
    begin
      extend_sum = {{2{old_value[31] & ~diagonal}}, old_value} + {term[32] & ~diagonal, term};
    end
  endfunction

  function [31:0] saturate;
    input [33:0] sum;
    input        diagonal;
    begin
      if (diagonal) begin
        saturate = (sum[33:31] == 3'b000) ? sum[31:0] : 32'h7fff_ffff;
      end else if (sum[33:31] == 3'b000 || sum[33:31] == 3'b111) begin
        saturate = sum[31:0];
      end else if (sum[33]) begin
        saturate = 32'h8000_0000;
      end else begin
        saturate = 32'h7fff_ffff;
      end
    end
  endfunction

  // The kind of the merging word is taken a cycle ahead, one copy for each
  // quarter of the word. Each copy has its own kept always block, so that
  // synthesis does not merge them.
  wire       pair_ahead = stage_valid[PAIR_MERGE_STAGE-1] && (stage_word[PAIR_MERGE_STAGE-1] < DIAGONAL_BASE);
  wire       diagonal_ahead = !pair_ahead && (stage_word[MERGE_STAGE-1] >= DIAGONAL_BASE);
  wire [3:0] merge_diagonal_quarter;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_quarter
      reg diagonal;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          diagonal <= 1'b0;
        end else begin
          diagonal <= diagonal_ahead;
        end
      end

      assign merge_diagonal_quarter[k] = diagonal;
    end
  endgenerate

  reg  [135:0] sums;
  reg  [3:0]   sum_diagonal;
  reg          saturate_now;
  wire         sum_clk;

  prc_icg u_sum_gate (
    .clk         (clk),
    .enable      (merge_now | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always @(posedge sum_clk) begin
    if (!rst_n) begin
      sums <= 136'd0;
      sum_diagonal <= 4'd0;
    end else begin
      sums[0 +: 34] <= extend_sum(old_word[31:0], term_re[0 +: 33], merge_diagonal_quarter[0]);
      sums[34 +: 34] <= extend_sum(old_word[63:32], merge_diagonal_quarter[1] ? term_re[33 +: 33] : term_im[0 +: 33], merge_diagonal_quarter[1]);
      sums[68 +: 34] <= extend_sum(old_word[95:64], merge_diagonal_quarter[2] ? term_re[66 +: 33] : term_re[33 +: 33], merge_diagonal_quarter[2]);
      sums[102 +: 34] <= extend_sum(old_word[127:96], merge_diagonal_quarter[3] ? term_re[99 +: 33] : term_im[33 +: 33], merge_diagonal_quarter[3]);
      sum_diagonal <= merge_diagonal_quarter;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      saturate_now <= 1'b0;
    end else begin
      saturate_now <= merge_now;
    end
  end

  reg [127:0] write_data;
  wire        write_data_clk;

  prc_icg u_write_data_gate (
    .clk         (clk),
    .enable      (saturate_now | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    if (!rst_n) begin
      write_data <= 128'd0;
    end else begin
      write_data[31:0] <= saturate(sums[0 +: 34], sum_diagonal[0]);
      write_data[63:32] <= saturate(sums[34 +: 34], sum_diagonal[1]);
      write_data[95:64] <= saturate(sums[68 +: 34], sum_diagonal[2]);
      write_data[127:96] <= saturate(sums[102 +: 34], sum_diagonal[3]);
    end
  end

  assign cov_wdata = write_data;

  // SRAM PORT
  always @(*) begin
    cov_ce = read_now || write_now;
    cov_we = write_now;
    cov_addr = write_now ? write_word : stage_word[READ_STAGE];
  end

  // COMPLETION
  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= write_now && (write_word == 8'd255);
    end
  end

endmodule
