// Snapshot accumulation into the shadow covariance bank by read-modify-write.
module prc_covariance #(
  parameter LANES = 2
) (
  input                     clk,
  input                     rst_n,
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
  // needs four cycles for the four products of a diagonal word.
  localparam SLOT = (LANES == 1) ? 4 : 2;
  localparam SLOT_BITS = (LANES == 1) ? 2 : 1;
  localparam [SLOT_BITS-1:0] LAST_CYCLE = {SLOT_BITS{1'b1}};
  localparam DEPTH = SLOT + 5;
  localparam READ_STAGE = 3;
  localparam MERGE_STAGE = SLOT + 3;
  localparam WRITE_STAGE = SLOT + 4;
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
  wire early_cycle = (SLOT == 2) ? 1'b1 : !issue_cycle[SLOT_BITS-1];
  wire issue_pair = issuing && !issue_diagonal && early_cycle;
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
      if (issue_cycle == LAST_CYCLE) begin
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
  always @(*) begin
    vec_index_x = pair_i;
    vec_index_y = pair_j;
    if (issue_diagonal) begin
      if (LANES == 1) begin
        vec_index_x = diagonal_base | {{(5-SLOT_BITS){1'b0}}, issue_cycle};
      end else begin
        vec_index_x = diagonal_base | {{(4-SLOT_BITS){1'b0}}, issue_cycle, 1'b0};
        vec_index_y = diagonal_base | {{(4-SLOT_BITS){1'b0}}, issue_cycle, 1'b1};
      end
    end
  end

  function [35:0] widen;
    input [31:0] element;
    begin
      widen = {{2{element[31]}}, element[31:16], {2{element[15]}}, element[15:0]};
    end
  endfunction

  integer l;
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= {LANES{1'b0}};
      lane_op <= {2*LANES{1'b0}};
      lane_conj_a <= {LANES{1'b0}};
      lane_conj_b <= {LANES{1'b0}};
      lane_a <= {36*LANES{1'b0}};
      lane_b <= {36*LANES{1'b0}};
      lane_addend <= {80*LANES{1'b0}};
      lane_tag <= {8*LANES{1'b0}};
    end else begin
      lane_valid <= {LANES{1'b0}};
      lane_op <= {2*LANES{1'b0}};
      lane_conj_a <= {LANES{1'b1}};
      lane_conj_b <= {LANES{1'b0}};
      lane_addend <= {80*LANES{1'b0}};
      if (issue_pair) begin
        lane_valid[0] <= 1'b1;
        lane_a[35:0] <= widen(vec_data_x);
        lane_b[35:0] <= widen(vec_data_y);
        lane_tag[7:0] <= {7'd0, issue_cycle[0]};
      end
      if (issuing && issue_diagonal) begin
        lane_valid[0] <= 1'b1;
        lane_a[35:0] <= widen(vec_data_x);
        lane_b[35:0] <= widen(vec_data_x);
        if (LANES == 1) begin
          lane_tag[7:0] <= {{(8-SLOT_BITS){1'b0}}, issue_cycle};
        end else begin
          lane_tag[7:0] <= {6'd0, issue_cycle[0], 1'b0};
          for (l = 1; l < 2 && l < LANES; l = l + 1) begin
            lane_valid[l] <= 1'b1;
            lane_a[36*l +: 36] <= widen(vec_data_y);
            lane_b[36*l +: 36] <= widen(vec_data_y);
            lane_tag[8*l +: 8] <= {6'd0, issue_cycle[0], 1'b1};
          end
        end
      end
    end
  end

  // SHIFTED TERMS
  reg [32:0] term_re [0:3];
  reg [32:0] term_im [0:3];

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

  integer t;
  always @(posedge clk) begin
    if (!rst_n) begin
      for (t = 0; t < 4; t = t + 1) begin
        term_re[t] <= 33'd0;
        term_im[t] <= 33'd0;
      end
    end else begin
      if (lane_out_valid[0]) begin
        term_re[tag_0] <= shifted_re_0[32:0];
        term_im[tag_0] <= shifted_im_0[32:0];
      end
      if (LANES > 1 && lane_out_valid[SECOND]) begin
        term_re[tag_1] <= shifted_re_1[32:0];
        term_im[tag_1] <= shifted_im_1[32:0];
      end
    end
  end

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

  wire       read_now = stage_valid[READ_STAGE] && !first_q;
  wire       merge_now = stage_valid[MERGE_STAGE];
  wire       write_now = stage_valid[WRITE_STAGE];
  wire [7:0] merge_word = stage_word[MERGE_STAGE];
  wire [7:0] write_word = stage_word[WRITE_STAGE];

  // SATURATING MERGE
  wire [127:0] old_word = first_q ? 128'd0 : cov_rdata;

  function [31:0] saturate_sum;
    input [31:0] old_value;
    input [32:0] term;
    reg   [33:0] sum;
    begin
      sum = {{2{old_value[31]}}, old_value} + {term[32], term};
      if (sum[33:31] == 3'b000 || sum[33:31] == 3'b111) begin
        saturate_sum = sum[31:0];
      end else if (sum[33]) begin
        saturate_sum = 32'h8000_0000;
      end else begin
        saturate_sum = 32'h7fff_ffff;
      end
    end
  endfunction

  function [31:0] saturate_diagonal;
    input [31:0] old_value;
    input [32:0] term;
    reg   [33:0] sum;
    begin
      sum = {2'b00, old_value} + {1'b0, term};
      if (sum[33:31] == 3'b000) begin
        saturate_diagonal = sum[31:0];
      end else begin
        saturate_diagonal = 32'h7fff_ffff;
      end
    end
  endfunction

  reg [127:0] merged;
  always @(*) begin
    if (merge_word >= DIAGONAL_BASE) begin
      merged[31:0] = saturate_diagonal(old_word[31:0], term_re[0]);
      merged[63:32] = saturate_diagonal(old_word[63:32], term_re[1]);
      merged[95:64] = saturate_diagonal(old_word[95:64], term_re[2]);
      merged[127:96] = saturate_diagonal(old_word[127:96], term_re[3]);
    end else begin
      merged[31:0] = saturate_sum(old_word[31:0], term_re[0]);
      merged[63:32] = saturate_sum(old_word[63:32], term_im[0]);
      merged[95:64] = saturate_sum(old_word[95:64], term_re[1]);
      merged[127:96] = saturate_sum(old_word[127:96], term_im[1]);
    end
  end

  reg [127:0] write_data;
  always @(posedge clk) begin
    if (!rst_n) begin
      write_data <= 128'd0;
    end else if (merge_now) begin
      write_data <= merged;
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
