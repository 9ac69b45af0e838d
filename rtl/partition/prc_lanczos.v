// Lanczos run on the active covariance bank: products, Gram-Schmidt, norms and basis writes.
module prc_lanczos #(
  parameter LANES = 2,
  parameter PORTS = (LANES >= 2) ? 2 : 1
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input                     start,
  input      [3:0]          steps,
  input      [15:0]         breakdown_level,
  output reg                done,
  output reg [3:0]          vectors,
  output     [383:0]        alpha,
  output     [335:0]        beta,
  output reg                cov_ce,
  output reg [7:0]          cov_addr,
  input      [127:0]        cov_rdata,
  output reg                bs_ce,
  output reg                bs_we,
  output reg [6:0]          bs_addr,
  output reg [63:0]         bs_wdata,
  input      [63:0]         bs_rdata,
  output reg [5*PORTS-1:0]  wf_rd_index,
  input      [80*PORTS-1:0] wf_rd_data,
  output reg [PORTS-1:0]    wf_wr_enable,
  output reg [5*PORTS-1:0]  wf_wr_index,
  output reg [80*PORTS-1:0] wf_wr_data,
  output reg [PORTS-1:0]    vec_wr_enable,
  output reg [5*PORTS-1:0]  vec_wr_index,
  output reg [32*PORTS-1:0] vec_wr_data,
  output reg [4:0]          vec_index_x,
  input      [31:0]         vec_data_x,
  output reg [4:0]          vec_index_y,
  input      [31:0]         vec_data_y,
  output reg                rs_valid,
  output reg [47:0]         rs_x,
  input                     rs_out_valid,
  input      [16:0]         rs_y,
  input      [5:0]          rs_s,
  input      [17:0]         rs_m18,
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

  // Beats of an element pass: PORTS elements a beat.
  localparam BEATS = 32 / PORTS;

  localparam START_RE = 32'h8F3A5C61;
  localparam START_IM = 32'h3C95E4B7;

  localparam PHASE_IDLE      = 4'd0;
  localparam PHASE_DIAGONAL  = 4'd1;
  localparam PHASE_THRESHOLD = 4'd2;
  localparam PHASE_LOAD      = 4'd3;
  localparam PHASE_MATVEC    = 4'd4;
  localparam PHASE_SCAN      = 4'd5;
  localparam PHASE_SHIFT     = 4'd6;
  localparam PHASE_PROJECT   = 4'd7;
  localparam PHASE_UPDATE    = 4'd8;
  localparam PHASE_NORM      = 4'd9;
  localparam PHASE_CHECK     = 4'd10;
  localparam PHASE_BETA      = 4'd11;
  localparam PHASE_UNIT      = 4'd12;
  localparam PHASE_FINISH    = 4'd13;

  localparam OP_PRODUCT    = 2'd0;
  localparam OP_ACCUMULATE = 2'd1;
  localparam OP_ADDEND     = 2'd3;

  localparam TAG_WRITE = 8'h80;
  localparam TAG_SCALE = 8'h40;

  localparam GENERATE_DIAGONAL = 2'd0;
  localparam GENERATE_ROWS     = 2'd1;
  localparam GENERATE_COLUMNS  = 2'd2;
  localparam GENERATE_DONE     = 2'd3;

  // Two RMW updates of one w entry must be five cycles apart: addend read,
  // lane latency and the write.
  localparam HAZARD_DISTANCE = 5;

  // HELPERS
  function [5:0] bit_length_40;
    input [39:0] value;
    integer b;
    begin
      bit_length_40 = 6'd0;
      for (b = 0; b < 40; b = b + 1) begin
        if (value[b]) begin
          bit_length_40 = b[5:0] + 6'd1;
        end
      end
    end
  endfunction

  function [17:0] clamp_18;
    input [31:0] value;
    begin
      if (value[31:17] == {15{1'b0}} || value[31:17] == {15{1'b1}}) begin
        clamp_18 = value[17:0];
      end else if (value[31]) begin
        clamp_18 = 18'h20000;
      end else begin
        clamp_18 = 18'h1ffff;
      end
    end
  endfunction

  function [35:0] normalize_entry;
    input [63:0] entry;
    input [3:0]  amount;
    reg   [31:0] re;
    reg   [31:0] im;
    begin
      re = $signed(entry[31:0]) >>> amount;
      im = $signed(entry[63:32]) >>> amount;
      normalize_entry = {clamp_18(im), clamp_18(re)};
    end
  endfunction

  function [35:0] widen;
    input [31:0] element;
    begin
      widen = {{2{element[31]}}, element[31:16], {2{element[15]}}, element[15:0]};
    end
  endfunction

  function [35:0] widen_negated;
    input [31:0] element;
    reg   [17:0] re;
    reg   [17:0] im;
    begin
      re = 18'd0 - {{2{element[15]}}, element[15:0]};
      im = 18'd0 - {{2{element[31]}}, element[31:16]};
      widen_negated = {im, re};
    end
  endfunction

  function [35:0] low_parts;
    input [17:0] re;
    input [17:0] im;
    begin
      low_parts = {im, re};
    end
  endfunction

  function [39:0] magnitude;
    input [39:0] value;
    begin
      magnitude = value ^ {40{value[39]}};
    end
  endfunction

  function [15:0] clamp_symmetric_16;
    input [39:0] value;
    begin
      if (value[39:15] == {25{1'b0}} || value[39:15] == {25{1'b1}}) begin
        if (value[15:0] == 16'h8000) begin
          clamp_symmetric_16 = 16'h8001;
        end else begin
          clamp_symmetric_16 = value[15:0];
        end
      end else if (value[39]) begin
        clamp_symmetric_16 = 16'h8001;
      end else begin
        clamp_symmetric_16 = 16'h7fff;
      end
    end
  endfunction

  integer l;

  // RUN STATE
  reg [3:0]  phase;
  reg [7:0]  count;
  reg        step_mode;        // 0 while making a start vector
  reg [3:0]  steps_q;
  reg [15:0] level_q;
  reg [31:0] pattern_re;       // start bits, rotated by 7 for each start vector
  reg [31:0] pattern_im;       // rotated by 13
  reg [2:0]  basis_index;

  // Element passes: the basis SRAM is read at beat count, and operands are
  // taken two cycles later (beat count - 2) when the wrapper's data is valid.
  wire       beat_active = (count >= 8'd2) && (count < BEATS + 2);
  wire [4:0] beat = count[4:0] - 5'd2;
  wire       read_active = (count < BEATS) && (PORTS == 2 || !count[0]);
  wire [3:0] read_word = (PORTS == 2) ? count[3:0] : count[4:1];

  function [4:0] element_index;
    input [4:0] beat_number;
    input integer port;
    begin
      if (PORTS == 2) begin
        element_index = {beat_number[3:0], port[0]};
      end else begin
        element_index = beat_number;
      end
    end
  endfunction

  function [31:0] basis_element;
    input [63:0]  word;
    input         odd;
    input integer port;
    begin
      if (PORTS == 2) begin
        basis_element = word[32*port +: 32];
      end else begin
        basis_element = odd ? word[63:32] : word[31:0];
      end
    end
  endfunction

  // DIAGONAL MAXIMUM
  reg [31:0] diagonal_max;
  reg [3:0]  norm_shift;
  reg [16:0] reference;

  // One diagonal entry a cycle: word n is read at count 4n and compared over
  // the four cycles after its data arrive.
  wire [1:0]  diagonal_quarter = count[1:0] - 2'd2;
  reg  [31:0] diagonal_value;
  always @(*) begin
    case (diagonal_quarter)
      2'd0: diagonal_value = cov_rdata[31:0];
      2'd1: diagonal_value = cov_rdata[63:32];
      2'd2: diagonal_value = cov_rdata[95:64];
      default: diagonal_value = cov_rdata[127:96];
    endcase
  end
  wire [5:0]  diagonal_length = bit_length_40({8'd0, diagonal_max});
  wire [5:0]  diagonal_excess = diagonal_length - 6'd17;
  wire [31:0] reference_shifted = diagonal_max >> norm_shift;

  // THRESHOLD
  reg [33:0] reference_squared;
  reg [63:0] threshold;

  // PRODUCT GENERATOR
  reg [1:0]  generate_state;
  reg [4:0]  generate_count;
  reg [4:0]  generate_i;
  reg [4:0]  generate_j;
  reg [8:0]  generate_pair;
  reg [2:0]  generate_gap;
  reg [3:0]  drain;

  wire [4:0] row_excess = generate_i + HAZARD_DISTANCE - 5'd31;
  wire [2:0] row_gap = (generate_i + HAZARD_DISTANCE > 5'd31) ? row_excess[2:0] : 3'd0;
  wire       row_start = (generate_j == generate_i + 5'd1);
  wire       generate_bubble = (PORTS == 2) && (generate_state == GENERATE_ROWS) && row_start && (generate_gap < row_gap);
  wire       generate_item = (phase == PHASE_MATVEC) && (generate_state != GENERATE_DONE) && !generate_bubble;

  reg        item_valid [0:1];
  reg        item_diagonal [0:1];
  reg        item_column [0:1];
  reg [1:0]  item_select [0:1];
  reg [4:0]  item_i [0:1];
  reg [4:0]  item_j [0:1];
  reg        item_first [0:1];
  reg        item_last [0:1];

  // NORMALIZATION
  reg [39:0] magnitude_or;
  wire [5:0] magnitude_length = bit_length_40(magnitude_or);
  wire [5:0] magnitude_excess = magnitude_length - 6'd14;
  reg [4:0]  exponent;
  reg [PORTS-1:0]    shift_pending;
  reg [5*PORTS-1:0]  shift_index;
  reg [80*PORTS-1:0] shift_value;

  // GRAM-SCHMIDT AND NORM
  reg [40:0] sum_re;
  reg [40:0] sum_im;
  reg [35:0] coefficient;
  reg [47:0] norm_squared;
  reg [63:0] norm_scaled;      // shifted by two bits a cycle, e times
  reg        norm_overflow;
  reg        norm_zero;
  reg        breakdown;
  reg        root_ready;
  reg [16:0] root_y;
  reg [17:0] root_m18;
  reg [47:0] beta_value;
  reg [6:0]  beta_amount;      // s - 18 + e, counted to zero by one-bit shifts
  reg [39:0] round_half;
  reg [4:0]  unit_shift;

  // UNIT VECTOR PIPELINE
  reg [PORTS-1:0]    unit_valid_1;
  reg [5*PORTS-1:0]  unit_index_1;
  reg [80*PORTS-1:0] unit_value_1;
  reg [PORTS-1:0]    unit_valid_2;
  reg [5*PORTS-1:0]  unit_index_2;
  reg [32*PORTS-1:0] unit_value_2;
  reg [31:0]         unit_even;

  reg [39:0] beat_magnitude;
  always @(*) begin
    beat_magnitude = 40'd0;
    for (l = 0; l < PORTS; l = l + 1) begin
      beat_magnitude = beat_magnitude
                     | magnitude(wf_rd_data[80*l +: 40])
                     | magnitude(wf_rd_data[80*l + 40 +: 40]);
    end
  end

  reg [40:0] lane_sum_re;
  reg [40:0] lane_sum_im;
  always @(*) begin
    lane_sum_re = 41'd0;
    lane_sum_im = 41'd0;
    for (l = 0; l < PORTS; l = l + 1) begin
      lane_sum_re = lane_sum_re + {lane_out_result[80*l + 39], lane_out_result[80*l +: 40]};
      lane_sum_im = lane_sum_im + {lane_out_result[80*l + 79], lane_out_result[80*l + 40 +: 40]};
    end
  end

  wire [25:0] coefficient_re_wide = sum_re[40:15];
  wire [25:0] coefficient_im_wide = sum_im[40:15];

  // THRESHOLD SUM
  wire [63:0] threshold_low = {30'd0, lane_out_result[33:0]};
  wire [63:0] threshold_high = {30'd0, lane_out_result[73:40]};
  wire [63:0] threshold_sum = (threshold_high << 17) + threshold_low;

  // SEQUENCER
  // The next pass may start while the last updates drain: it reads element n
  // a whole pass after the update of element n was issued. Data registers are
  // written before they are read and have no reset; the reset at the end of a
  // block covers only its control state.
  wire update_last = (basis_index == vectors[2:0] - 3'd1);
  wire update_finish = update_last && step_mode && (vectors == steps_q);
  wire [3:0] vectors_next = vectors + 4'd1;
  wire       check_end = root_ready && (count >= {3'd0, exponent} + 8'd2);
  wire       beta_write = (phase == PHASE_BETA) && (count > 8'd4) && (beta_amount == 7'd0);

  always @(posedge clk) begin
    done <= 1'b0;
    count <= count + 8'd1;
    case (phase)
      PHASE_IDLE: begin
        count <= 8'd0;
        if (start) begin
          phase <= PHASE_DIAGONAL;
          vectors <= 4'd0;
          step_mode <= 1'b0;
          steps_q <= (steps == 4'd0) ? 4'd1 : ((steps > 4'd8) ? 4'd8 : steps);
          level_q <= breakdown_level;
          pattern_re <= START_RE;
          pattern_im <= START_IM;
          diagonal_max <= 32'd0;
        end
      end

      PHASE_DIAGONAL: begin
        if (count >= 8'd2 && count < 8'd34 && diagonal_value > diagonal_max) begin
          diagonal_max <= diagonal_value;
        end
        if (count == 8'd34) begin
          norm_shift <= (diagonal_length > 6'd17) ? diagonal_excess[3:0] : 4'd0;
        end
        if (count == 8'd35) begin
          reference <= reference_shifted[16:0];
          if (diagonal_max == 32'd0) begin
            phase <= PHASE_FINISH;
          end else begin
            phase <= PHASE_THRESHOLD;
            count <= 8'd0;
          end
        end
      end

      PHASE_THRESHOLD: begin
        if (count == 8'd9) begin
          phase <= PHASE_LOAD;
          count <= 8'd0;
        end
      end

      PHASE_LOAD: begin
        if (count == BEATS) begin
          pattern_re <= {pattern_re[6:0], pattern_re[31:7]};
          pattern_im <= {pattern_im[12:0], pattern_im[31:13]};
          phase <= PHASE_MATVEC;
          drain <= 4'd0;
          count <= 8'd0;
        end else begin
          pattern_re <= {pattern_re[PORTS-1:0], pattern_re[31:PORTS]};
          pattern_im <= {pattern_im[PORTS-1:0], pattern_im[31:PORTS]};
        end
      end

      PHASE_MATVEC: begin
        if (generate_state == GENERATE_DONE) begin
          drain <= drain + 4'd1;
        end
        if (drain == 4'd5) begin
          phase <= PHASE_SCAN;
          count <= 8'd0;
        end
      end

      PHASE_SCAN: begin
        if (count == BEATS + 2) begin
          exponent <= (magnitude_length > 6'd14) ? magnitude_excess[4:0] : 5'd0;
          phase <= PHASE_SHIFT;
          count <= 8'd0;
        end
      end

      PHASE_SHIFT: begin
        if (count == BEATS + 3) begin
          basis_index <= 3'd0;
          count <= 8'd0;
          phase <= (vectors == 4'd0) ? PHASE_NORM : PHASE_PROJECT;
        end
      end

      PHASE_PROJECT: begin
        if (count == BEATS + 6) begin
          phase <= PHASE_UPDATE;
          count <= 8'd0;
        end
      end

      PHASE_UPDATE: begin
        if (count == (update_finish ? BEATS + 7 : BEATS + 1)) begin
          count <= 8'd0;
          if (!update_last) begin
            basis_index <= basis_index + 3'd1;
            phase <= PHASE_PROJECT;
          end else if (update_finish) begin
            phase <= PHASE_FINISH;
          end else begin
            phase <= PHASE_NORM;
          end
        end
      end

      PHASE_NORM: begin
        if (count == BEATS + 5) begin
          phase <= PHASE_CHECK;
          count <= 8'd0;
        end
      end

      PHASE_CHECK: begin
        if (count == 8'd0) begin
          root_ready <= 1'b0;
        end
        if (count == {3'd0, exponent} + 8'd1) begin
          breakdown <= norm_zero || (!norm_overflow && norm_scaled < threshold);
        end
        if (rs_out_valid && count != 8'd0) begin
          root_ready <= 1'b1;
          beta_amount <= {rs_s[5], rs_s} - 7'd18 + {2'd0, exponent};
        end
        if (check_end) begin
          count <= 8'd0;
          if (breakdown) begin
            if (step_mode) begin
              step_mode <= 1'b0;
              phase <= PHASE_LOAD;
            end else begin
              phase <= PHASE_FINISH;
            end
          end else begin
            phase <= step_mode ? PHASE_BETA : PHASE_UNIT;
          end
        end
      end

      PHASE_BETA: begin
        if (count > 8'd4 && beta_amount[6]) begin
          beta_amount <= beta_amount + 7'd1;
        end else if (count > 8'd4 && beta_amount != 7'd0) begin
          beta_amount <= beta_amount - 7'd1;
        end
        if (beta_write) begin
          phase <= PHASE_UNIT;
          count <= 8'd0;
        end
      end

      PHASE_UNIT: begin
        if (count == BEATS + 8) begin
          vectors <= vectors_next;
          step_mode <= 1'b1;
          phase <= PHASE_MATVEC;
          drain <= 4'd0;
          count <= 8'd0;
        end
      end

      PHASE_FINISH: begin
        phase <= PHASE_IDLE;
        done <= 1'b1;
      end

      default: begin
        phase <= PHASE_IDLE;
      end
    endcase

    if (!rst_n) begin
      phase <= PHASE_IDLE;
      count <= 8'd0;
      done <= 1'b0;
      vectors <= 4'd0;
      step_mode <= 1'b0;
      steps_q <= 4'd1;
      pattern_re <= START_RE;
      pattern_im <= START_IM;
      basis_index <= 3'd0;
      root_ready <= 1'b0;
      drain <= 4'd0;
    end
  end

  // PRODUCT GENERATOR
  // Two lanes walk the pairs in row order: lane 0 sums a row in its own
  // accumulator, lane 1 updates w_j by read-modify-write. The short last rows
  // get bubbles so that no entry is read before its previous update is written.
  // One lane walks the rows and then the columns, each in its accumulator.
  wire       pair_row_end = (generate_j == 5'd31);
  wire [8:0] diagonal_items = 32 / PORTS;

  always @(posedge clk) begin
    if (!rst_n) begin
      generate_state <= GENERATE_DONE;
      generate_count <= 5'd0;
      generate_i <= 5'd0;
      generate_j <= 5'd1;
      generate_pair <= 9'd0;
      generate_gap <= 3'd0;
    end else if (phase == PHASE_LOAD || (phase == PHASE_UNIT && count == BEATS + 8)) begin
      generate_state <= GENERATE_DIAGONAL;
      generate_count <= 5'd0;
      generate_i <= 5'd0;
      generate_j <= 5'd1;
      generate_pair <= 9'd0;
      generate_gap <= 3'd0;
    end else if (phase == PHASE_MATVEC) begin
      case (generate_state)
        GENERATE_DIAGONAL: begin
          generate_count <= generate_count + 5'd1;
          if ({4'd0, generate_count} == diagonal_items - 9'd1) begin
            generate_state <= GENERATE_ROWS;
          end
        end
        GENERATE_ROWS: begin
          if (generate_bubble) begin
            generate_gap <= generate_gap + 3'd1;
          end else begin
            generate_pair <= generate_pair + 9'd1;
            if (pair_row_end) begin
              generate_gap <= 3'd0;
              generate_i <= generate_i + 5'd1;
              generate_j <= generate_i + 5'd2;
              if (generate_i == 5'd30) begin
                generate_state <= (PORTS == 2) ? GENERATE_DONE : GENERATE_COLUMNS;
                generate_i <= 5'd0;
                generate_j <= 5'd1;
                generate_pair <= 9'd0;
              end
            end else begin
              generate_j <= generate_j + 5'd1;
            end
          end
        end
        GENERATE_COLUMNS: begin
          if (generate_i == generate_j - 5'd1) begin
            generate_i <= 5'd0;
            generate_j <= generate_j + 5'd1;
            generate_pair <= {4'd0, generate_j};
            if (generate_j == 5'd31) begin
              generate_state <= GENERATE_DONE;
            end
          end else begin
            generate_pair <= generate_pair + {4'd0, 5'd30 - generate_i};
            generate_i <= generate_i + 5'd1;
          end
        end
        default: begin
          generate_state <= GENERATE_DONE;
        end
      endcase
    end
  end

  // ITEM PIPELINE TO THE OPERAND STAGE
  integer s;
  always @(posedge clk) begin
    item_valid[0] <= generate_item;
    item_diagonal[0] <= (generate_state == GENERATE_DIAGONAL);
    item_column[0] <= (generate_state == GENERATE_COLUMNS);
    if (generate_state == GENERATE_DIAGONAL) begin
      item_select[0] <= (PORTS == 2) ? {1'b0, generate_count[0]} : generate_count[1:0];
      item_i[0] <= (PORTS == 2) ? {generate_count[3:0], 1'b0} : generate_count;
      item_j[0] <= (PORTS == 2) ? {generate_count[3:0], 1'b1} : generate_count;
      item_first[0] <= 1'b1;
      item_last[0] <= 1'b1;
    end else if (generate_state == GENERATE_COLUMNS) begin
      item_select[0] <= {1'b0, generate_pair[0]};
      item_i[0] <= generate_i;
      item_j[0] <= generate_j;
      item_first[0] <= (generate_i == 5'd0);
      item_last[0] <= (generate_i == generate_j - 5'd1);
    end else begin
      item_select[0] <= {1'b0, generate_pair[0]};
      item_i[0] <= generate_i;
      item_j[0] <= generate_j;
      item_first[0] <= (generate_j == generate_i + 5'd1);
      item_last[0] <= pair_row_end;
    end
    item_valid[1] <= item_valid[0];
    item_diagonal[1] <= item_diagonal[0];
    item_column[1] <= item_column[0];
    item_select[1] <= item_select[0];
    item_i[1] <= item_i[0];
    item_j[1] <= item_j[0];
    item_first[1] <= item_first[0];
    item_last[1] <= item_last[0];

    if (!rst_n) begin
      for (s = 0; s < 2; s = s + 1) begin
        item_valid[s] <= 1'b0;
      end
    end
  end

  wire        operand_valid = item_valid[1];
  wire        operand_diagonal = item_diagonal[1];
  wire        operand_column = item_column[1];
  wire [1:0]  operand_select = item_select[1];
  wire [4:0]  operand_i = item_i[1];
  wire [4:0]  operand_j = item_j[1];
  wire        operand_first = item_first[1];
  wire        operand_last = item_last[1];
  // Diagonal entries are never negative, so they share the normalization of
  // the off-diagonal entries: one lane takes them from either half of a pair.
  wire        operand_half = (PORTS == 1 && operand_diagonal) ? operand_select[1] : operand_select[0];
  wire [63:0] operand_pair = operand_half ? cov_rdata[127:64] : cov_rdata[63:0];
  wire [35:0] operand_entry = normalize_entry(operand_pair, norm_shift);
  wire [17:0] diagonal_r_0 = (PORTS == 1 && operand_select[0]) ? operand_entry[35:18] : operand_entry[17:0];
  wire [17:0] diagonal_r_1 = operand_entry[35:18];

  // COVARIANCE PORT
  always @(*) begin
    cov_ce = 1'b0;
    cov_addr = 8'd0;
    if (phase == PHASE_DIAGONAL && count < 8'd32 && count[1:0] == 2'd0) begin
      cov_ce = 1'b1;
      cov_addr = 8'd248 + {5'd0, count[4:2]};
    end
    if (generate_item) begin
      cov_ce = 1'b1;
      if (generate_state == GENERATE_DIAGONAL) begin
        cov_addr = (PORTS == 2) ? (8'd248 + {4'd0, generate_count[4:1]}) : (8'd248 + {5'd0, generate_count[4:2]});
      end else begin
        cov_addr = generate_pair[8:1];
      end
    end
  end

  // BASIS PORT
  always @(*) begin
    bs_ce = 1'b0;
    bs_we = 1'b0;
    bs_addr = {basis_index, read_word};
    bs_wdata = 64'd0;
    if ((phase == PHASE_PROJECT || phase == PHASE_UPDATE) && read_active) begin
      bs_ce = 1'b1;
    end
    if (PORTS == 2) begin
      if (unit_valid_2[0]) begin
        bs_ce = 1'b1;
        bs_we = 1'b1;
        bs_addr = {vectors[2:0], unit_index_2[4:1]};
        bs_wdata = {unit_value_2[32*(PORTS-1) +: 32], unit_value_2[31:0]};
      end
    end else begin
      if (unit_valid_2[0] && unit_index_2[0]) begin
        bs_ce = 1'b1;
        bs_we = 1'b1;
        bs_addr = {vectors[2:0], unit_index_2[4:1]};
        bs_wdata = {unit_value_2[31:0], unit_even};
      end
    end
  end

  // W FILE AND VECTOR FILE PORTS
  // Both calls of element_index stay in one block: its variables are static.
  wire [4:0] beat_next = count[4:0] - 5'd1;
  reg  [4:0] beat_element [0:1];
  reg  [4:0] next_element [0:1];
  always @(*) begin
    beat_element[0] = element_index(beat, 0);
    beat_element[1] = element_index(beat, 1);
    next_element[0] = element_index(beat_next, 0);
    next_element[1] = element_index(beat_next, 1);
  end

  // The read indexes are registered: the 32-way read multiplexers are too
  // wide to follow the index logic in one cycle. They are set a cycle ahead
  // from the item before the operand stage, and the w file index otherwise
  // from the beat of the next cycle, which is count - 1 whenever a beat is
  // active.
  always @(posedge clk) begin
    vec_index_x <= (PORTS == 1 && !item_column[0]) ? item_j[0] : item_i[0];
    vec_index_y <= item_j[0];
    wf_rd_index[4:0] <= next_element[0];
    if (PORTS == 2) begin
      wf_rd_index[5*(PORTS-1) +: 5] <= next_element[1];
    end
    if (item_valid[0]) begin
      wf_rd_index[4:0] <= item_column[0] ? item_j[0] : item_i[0];
      if (PORTS == 2) begin
        wf_rd_index[5*(PORTS-1) +: 5] <= item_j[0];
      end
    end

    if (!rst_n) begin
      vec_index_x <= 5'd0;
      vec_index_y <= 5'd0;
      wf_rd_index <= {5*PORTS{1'b0}};
    end
  end

  always @(*) begin
    for (l = 0; l < PORTS; l = l + 1) begin
      if (shift_pending[l]) begin
        wf_wr_enable[l] = 1'b1;
        wf_wr_index[5*l +: 5] = shift_index[5*l +: 5];
        wf_wr_data[80*l +: 40] = $signed(shift_value[80*l +: 40]) >>> exponent;
        wf_wr_data[80*l + 40 +: 40] = $signed(shift_value[80*l + 40 +: 40]) >>> exponent;
      end else begin
        wf_wr_enable[l] = lane_out_valid[l] && lane_out_tag[8*l + 7];
        wf_wr_index[5*l +: 5] = lane_out_tag[8*l +: 5];
        if (lane_out_tag[8*l + 6]) begin
          wf_wr_data[80*l +: 40] = $signed(lane_out_result[80*l +: 40]) >>> 15;
          wf_wr_data[80*l + 40 +: 40] = $signed(lane_out_result[80*l + 40 +: 40]) >>> 15;
        end else begin
          wf_wr_data[80*l +: 80] = lane_out_result[80*l +: 80];
        end
      end
    end
  end

  // The start vector goes in through the write ports, PORTS elements a cycle,
  // while the pattern turns so that its next bits are at the bottom.
  wire loading = (phase == PHASE_LOAD) && (count < BEATS);

  always @(*) begin
    for (l = 0; l < PORTS; l = l + 1) begin
      vec_wr_enable[l] = unit_valid_2[l];
      vec_wr_index[5*l +: 5] = unit_index_2[5*l +: 5];
      vec_wr_data[32*l +: 32] = unit_value_2[32*l +: 32];
      if (loading) begin
        vec_wr_enable[l] = 1'b1;
        vec_wr_index[5*l +: 5] = (PORTS == 2) ? {count[3:0], l[0]} : count[4:0];
        vec_wr_data[32*l +: 16] = pattern_re[l] ? 16'hc000 : 16'h4000;
        vec_wr_data[32*l + 16 +: 16] = pattern_im[l] ? 16'hc000 : 16'h4000;
      end
    end
  end

  // GATED RESULT REGISTERS
  // Results taken once a pass have a clock gate each instead of a hold
  // multiplexer.
  wire take_square = (phase == PHASE_THRESHOLD) && (count == 8'd4);
  wire take_threshold = (phase == PHASE_THRESHOLD) && (count == 8'd9);
  wire take_sum = (phase == PHASE_PROJECT) && (count == BEATS + 5);
  wire take_coefficient = (phase == PHASE_PROJECT) && (count == BEATS + 6);
  wire take_norm = (phase == PHASE_NORM) && (count == BEATS + 5);
  wire take_root = (phase == PHASE_CHECK) && rs_out_valid && (count != 8'd0);
  wire square_clk;
  wire threshold_clk;
  wire sum_clk;
  wire coefficient_clk;
  wire norm_clk;
  wire root_clk;

  prc_icg u_square_gate (
    .clk         (clk),
    .enable      (take_square | ~rst_n),
    .test_enable (scan_en),
    .gclk        (square_clk)
  );

  prc_icg u_threshold_gate (
    .clk         (clk),
    .enable      (take_threshold | ~rst_n),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );

  prc_icg u_sum_gate (
    .clk         (clk),
    .enable      (take_sum | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  prc_icg u_coefficient_gate (
    .clk         (clk),
    .enable      (take_coefficient | ~rst_n),
    .test_enable (scan_en),
    .gclk        (coefficient_clk)
  );

  prc_icg u_norm_gate (
    .clk         (clk),
    .enable      (take_norm | ~rst_n),
    .test_enable (scan_en),
    .gclk        (norm_clk)
  );

  prc_icg u_root_gate (
    .clk         (clk),
    .enable      (take_root | ~rst_n),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  wire take_magnitude = (phase == PHASE_SCAN) && ((count == 8'd0) || beat_active);
  wire take_scaled = (phase == PHASE_CHECK) && (count <= {3'd0, exponent});
  wire take_beta = (phase == PHASE_BETA) && ((count == 8'd4) || (count > 8'd4 && beta_amount != 7'd0));
  wire magnitude_clk;
  wire scaled_clk;
  wire beta_clk;

  prc_icg u_magnitude_gate (
    .clk         (clk),
    .enable      (take_magnitude | ~rst_n),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  prc_icg u_scaled_gate (
    .clk         (clk),
    .enable      (take_scaled | ~rst_n),
    .test_enable (scan_en),
    .gclk        (scaled_clk)
  );

  prc_icg u_beta_gate (
    .clk         (clk),
    .enable      (take_beta | ~rst_n),
    .test_enable (scan_en),
    .gclk        (beta_clk)
  );

  always @(posedge magnitude_clk) begin
    magnitude_or <= (count == 8'd0) ? 40'd0 : (magnitude_or | beat_magnitude);
  end

  // The squared norm moves up two bits a cycle, e times, for the breakdown test.
  always @(posedge scaled_clk) begin
    if (count == 8'd0) begin
      norm_scaled <= {16'd0, norm_squared};
      norm_overflow <= 1'b0;
      norm_zero <= (norm_squared == 48'd0);
    end else begin
      norm_scaled <= norm_scaled << 2;
      norm_overflow <= norm_overflow | (|norm_scaled[63:62]);
    end
  end

  // Beta moves one bit a cycle until its amount is zero.
  always @(posedge beta_clk) begin
    if (count == 8'd4) begin
      beta_value <= {12'd0, lane_out_result[35:0]};
    end else if (beta_amount[6]) begin
      beta_value <= beta_value >> 1;
    end else begin
      beta_value <= beta_value << 1;
    end
  end

  always @(posedge square_clk) begin
    reference_squared <= lane_out_result[33:0];
  end

  always @(posedge threshold_clk) begin
    threshold <= threshold_sum << 14;
  end

  always @(posedge sum_clk) begin
    sum_re <= lane_sum_re;
    sum_im <= lane_sum_im;
  end

  always @(posedge coefficient_clk) begin
    coefficient <= {clamp_18({{6{coefficient_im_wide[25]}}, coefficient_im_wide}),
                    clamp_18({{6{coefficient_re_wide[25]}}, coefficient_re_wide})};
  end

  // The squared norm drives the rsqrt input, so it is cleared in reset.
  always @(posedge norm_clk) begin
    norm_squared <= rst_n ? {7'd0, lane_sum_re} : 48'd0;
  end

  always @(posedge root_clk) begin
    root_y <= rs_y;
    root_m18 <= rs_m18;
    round_half <= 40'd1 << (6'd16 + rs_s);
    unit_shift <= 5'd17 + rs_s[4:0];
  end

  // NORMALIZE SHIFT PIPELINE
  always @(posedge clk) begin
    for (l = 0; l < PORTS; l = l + 1) begin
      shift_pending[l] <= (phase == PHASE_SHIFT) && beat_active;
      shift_index[5*l +: 5] <= beat_element[l];
      shift_value[80*l +: 80] <= wf_rd_data[80*l +: 80];
    end

    if (!rst_n) begin
      shift_pending <= {PORTS{1'b0}};
    end
  end

  // UNIT VECTOR OUTPUT PIPELINE
  always @(posedge clk) begin
    for (l = 0; l < PORTS; l = l + 1) begin
      unit_valid_1[l] <= (phase == PHASE_UNIT) && lane_out_valid[l];
      unit_index_1[5*l +: 5] <= lane_out_tag[8*l +: 5];
      unit_value_1[80*l +: 40] <= $signed(lane_out_result[80*l +: 40]) >>> unit_shift;
      unit_value_1[80*l + 40 +: 40] <= $signed(lane_out_result[80*l + 40 +: 40]) >>> unit_shift;
      unit_valid_2[l] <= unit_valid_1[l];
      unit_index_2[5*l +: 5] <= unit_index_1[5*l +: 5];
      unit_value_2[32*l +: 16] <= clamp_symmetric_16(unit_value_1[80*l +: 40]);
      unit_value_2[32*l + 16 +: 16] <= clamp_symmetric_16(unit_value_1[80*l + 40 +: 40]);
    end
    if (PORTS == 1 && unit_valid_2[0] && !unit_index_2[0]) begin
      unit_even <= unit_value_2[31:0];
    end

    if (!rst_n) begin
      unit_valid_1 <= {PORTS{1'b0}};
      unit_valid_2 <= {PORTS{1'b0}};
    end
  end

  // LANE OPERANDS
  always @(posedge clk) begin
    lane_valid <= {LANES{1'b0}};
    lane_conj_b <= {LANES{1'b0}};
    case (phase)
      PHASE_THRESHOLD: begin
        if (count == 8'd0) begin
          lane_valid[0] <= 1'b1;
          lane_op[1:0] <= OP_PRODUCT;
          lane_conj_a[0] <= 1'b0;
          lane_a[35:0] <= {18'd0, 1'b0, reference};
          lane_b[35:0] <= {18'd0, 1'b0, reference};
          lane_tag[7:0] <= 8'd0;
        end
        if (count == 8'd5) begin
          lane_valid[0] <= 1'b1;
          lane_op[1:0] <= OP_PRODUCT;
          lane_conj_a[0] <= 1'b0;
          lane_a[35:0] <= {18'd0, 2'd0, level_q};
          lane_b[35:0] <= {1'b0, reference_squared[33:17], 1'b0, reference_squared[16:0]};
          lane_tag[7:0] <= 8'd0;
        end
      end

      PHASE_MATVEC: begin
        if (operand_valid && operand_diagonal) begin
          for (l = 0; l < PORTS; l = l + 1) begin
            lane_valid[l] <= 1'b1;
            lane_op[2*l +: 2] <= OP_PRODUCT;
            lane_conj_a[l] <= 1'b0;
            lane_a[36*l +: 36] <= {18'd0, (l == 0) ? diagonal_r_0 : diagonal_r_1};
            lane_b[36*l +: 36] <= widen((l == 0) ? vec_data_x : vec_data_y);
            lane_tag[8*l +: 8] <= TAG_WRITE | {3'd0, (l == 0) ? operand_i : operand_j};
          end
        end
        if (operand_valid && !operand_diagonal) begin
          lane_valid[0] <= 1'b1;
          lane_op[1:0] <= operand_first ? OP_ADDEND : OP_ACCUMULATE;
          lane_conj_a[0] <= operand_column;
          lane_a[35:0] <= operand_entry;
          lane_b[35:0] <= widen(operand_column ? vec_data_x : vec_data_y);
          lane_addend[79:0] <= wf_rd_data[79:0];
          lane_tag[7:0] <= (operand_last ? TAG_WRITE : 8'd0) | {3'd0, operand_column ? operand_j : operand_i};
          if (PORTS == 2) begin
            lane_valid[PORTS-1] <= 1'b1;
            lane_op[2*(PORTS-1) +: 2] <= OP_ADDEND;
            lane_conj_a[PORTS-1] <= 1'b1;
            lane_a[36*(PORTS-1) +: 36] <= operand_entry;
            lane_b[36*(PORTS-1) +: 36] <= widen(vec_data_x);
            lane_addend[80*(PORTS-1) +: 80] <= wf_rd_data[80*(PORTS-1) +: 80];
            lane_tag[8*(PORTS-1) +: 8] <= TAG_WRITE | {3'd0, operand_j};
          end
        end
      end

      PHASE_PROJECT: begin
        if (beat_active) begin
          for (l = 0; l < PORTS; l = l + 1) begin
            lane_valid[l] <= 1'b1;
            lane_op[2*l +: 2] <= (beat == 5'd0) ? OP_PRODUCT : OP_ACCUMULATE;
            lane_conj_a[l] <= 1'b1;
            lane_a[36*l +: 36] <= widen(basis_element(bs_rdata, beat[0], l));
            lane_b[36*l +: 36] <= low_parts(wf_rd_data[80*l +: 18], wf_rd_data[80*l + 40 +: 18]);
            lane_tag[8*l +: 8] <= 8'd0;
          end
        end
      end

      PHASE_UPDATE: begin
        if (beat_active) begin
          for (l = 0; l < PORTS; l = l + 1) begin
            lane_valid[l] <= 1'b1;
            lane_op[2*l +: 2] <= OP_ADDEND;
            lane_conj_a[l] <= 1'b0;
            lane_a[36*l +: 36] <= coefficient;
            lane_b[36*l +: 36] <= widen_negated(basis_element(bs_rdata, beat[0], l));
            lane_addend[80*l +: 80] <= {wf_rd_data[80*l + 40 +: 25], 15'h7fff, wf_rd_data[80*l +: 25], 15'h7fff};
            lane_tag[8*l +: 8] <= TAG_WRITE | TAG_SCALE | {3'd0, beat_element[l]};
          end
        end
      end

      PHASE_NORM: begin
        if (beat_active) begin
          for (l = 0; l < PORTS; l = l + 1) begin
            lane_valid[l] <= 1'b1;
            lane_op[2*l +: 2] <= (beat == 5'd0) ? OP_PRODUCT : OP_ACCUMULATE;
            lane_conj_a[l] <= 1'b1;
            lane_a[36*l +: 36] <= low_parts(wf_rd_data[80*l +: 18], wf_rd_data[80*l + 40 +: 18]);
            lane_b[36*l +: 36] <= low_parts(wf_rd_data[80*l +: 18], wf_rd_data[80*l + 40 +: 18]);
            lane_tag[8*l +: 8] <= 8'd0;
          end
        end
      end

      PHASE_BETA: begin
        if (count == 8'd0) begin
          lane_valid[0] <= 1'b1;
          lane_op[1:0] <= OP_ADDEND;
          lane_conj_a[0] <= 1'b0;
          lane_a[35:0] <= {18'd0, 1'b0, root_y};
          lane_b[35:0] <= {18'd0, 1'b0, root_m18[16:0]};
          lane_addend[79:0] <= {40'd0, root_m18[17] ? {6'd0, root_y, 17'd0} : 40'd0};
          lane_tag[7:0] <= 8'd0;
        end
      end

      PHASE_UNIT: begin
        if (beat_active) begin
          for (l = 0; l < PORTS; l = l + 1) begin
            lane_valid[l] <= 1'b1;
            lane_op[2*l +: 2] <= OP_ADDEND;
            lane_conj_a[l] <= 1'b0;
            lane_a[36*l +: 36] <= low_parts(wf_rd_data[80*l +: 18], wf_rd_data[80*l + 40 +: 18]);
            lane_b[36*l +: 36] <= {18'd0, 1'b0, root_y};
            lane_addend[80*l +: 80] <= {round_half, round_half};
            lane_tag[8*l +: 8] <= {3'd0, beat_element[l]};
          end
        end
      end

      default: begin
      end
    endcase

    if (!rst_n) begin
      lane_valid <= {LANES{1'b0}};
      lane_op <= {2*LANES{1'b0}};
      lane_conj_a <= {LANES{1'b0}};
      lane_conj_b <= {LANES{1'b0}};
    end
  end

  // RSQRT REQUEST
  always @(*) begin
    rs_valid = (phase == PHASE_CHECK) && (count == 8'd0);
    rs_x = norm_squared;
  end

  // COEFFICIENTS
  // Each coefficient has its own clock gate on one shared write value, which
  // is zero in reset and at the start of a run.
  wire        coefficient_clear = (phase == PHASE_IDLE) && start;
  wire        alpha_write = (phase == PHASE_UPDATE) && (count == 8'd0) && step_mode && update_last;
  wire        beta_zero = (phase == PHASE_CHECK) && check_end && breakdown && step_mode;
  wire [2:0]  beta_slot = vectors[2:0] - 3'd1;
  wire [47:0] alpha_value = {{30{coefficient[17]}}, coefficient[17:0]} << exponent;
  wire [47:0] alpha_data = (alpha_write && rst_n) ? alpha_value : 48'd0;
  wire [47:0] beta_data = (beta_write && rst_n) ? beta_value : 48'd0;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_alpha
      reg  [47:0] value;
      wire        alpha_clk;

      prc_icg u_gate (
        .clk         (clk),
        .enable      (coefficient_clear | (alpha_write && basis_index == g) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (alpha_clk)
      );

      always @(posedge alpha_clk) begin
        value <= alpha_data;
      end

      assign alpha[48*g +: 48] = value;
    end

    for (g = 0; g < 7; g = g + 1) begin : g_beta
      reg  [47:0] value;
      wire        beta_clk;

      prc_icg u_gate (
        .clk         (clk),
        .enable      (coefficient_clear | ((beta_write || beta_zero) && beta_slot == g) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (beta_clk)
      );

      always @(posedge beta_clk) begin
        value <= beta_data;
      end

      assign beta[48*g +: 48] = value;
    end
  endgenerate

endmodule
