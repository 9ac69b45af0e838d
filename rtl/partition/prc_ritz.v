// Ritz step: cyclic Jacobi on the tridiagonal matrix and the kept projector Q.
module prc_ritz #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  start,
    input  wire [3:0]            k,
    input  wire [15:0]           null_level,
    input  wire [383:0]          alpha,
    input  wire [335:0]          beta,
    output reg                   done,
    output reg  [3:0]            kept,
    output wire [1151:0]         q,

    output reg                   rs_valid,
    output reg  [47:0]           rs_x,
    input  wire                  rs_out_valid,
    input  wire [16:0]           rs_y,
    input  wire [5:0]            rs_s,
    input  wire [17:0]           rs_m18,

    output reg  [LANES-1:0]      lane_valid,
    output reg  [2*LANES-1:0]    lane_op,
    output wire [LANES-1:0]      lane_conj_a,
    output wire [LANES-1:0]      lane_conj_b,
    output reg  [36*LANES-1:0]   lane_a,
    output reg  [36*LANES-1:0]   lane_b,
    output wire [80*LANES-1:0]   lane_addend,
    output reg  [8*LANES-1:0]    lane_tag,
    input  wire [LANES-1:0]      lane_out_valid,
    input  wire [80*LANES-1:0]   lane_out_result,
    input  wire [8*LANES-1:0]    lane_out_tag
);

    localparam JACOBI_SWEEPS = 4;
    localparam SECOND = (LANES > 1) ? 1 : 0;   // lane of the S updates and the Q products

    // STATES
    localparam IDLE      = 5'd0;
    localparam SCAN      = 5'd1;
    localparam EXPONENT  = 5'd2;
    localparam LOAD      = 5'd3;
    localparam CHECK_0   = 5'd4;
    localparam CHECK_1   = 5'd5;
    localparam DIFFER    = 5'd6;
    localparam ABSOLUTE  = 5'd7;
    localparam SQUARES   = 5'd8;
    localparam ROOT_1    = 5'd9;
    localparam ANGLE     = 5'd10;
    localparam ROOT_2    = 5'd11;
    localparam COSINE    = 5'd12;
    localparam COLUMNS   = 5'd13;
    localparam COLUMNS_W = 5'd14;
    localparam ROWS      = 5'd15;
    localparam ROWS_W    = 5'd16;
    localparam NEXT_PAIR = 5'd17;
    localparam S_DRAIN   = 5'd18;
    localparam LARGEST   = 5'd19;
    localparam LEVEL     = 5'd20;
    localparam SELECT    = 5'd21;
    localparam PRODUCTS  = 5'd22;
    localparam Q_DRAIN   = 5'd23;

    // TAG KINDS
    localparam KIND_A = 2'd0;
    localparam KIND_S = 2'd1;
    localparam KIND_Q = 2'd2;
    localparam KIND_PARTIAL = 2'd3;

    localparam ITEM_OFF = 3'd0;
    localparam ITEM_BLOCK_P = 3'd1;
    localparam ITEM_BLOCK_Q = 3'd2;
    localparam ITEM_ROW_P = 3'd3;
    localparam ITEM_ROW_Q = 3'd4;

    integer entry;
    integer element;

    function [5:0] sym_index;
        input [2:0] row;
        input [2:0] col;
        reg   [2:0] high;
        reg   [2:0] low;
        begin
            high = (row > col) ? row : col;
            low = (row > col) ? col : row;
            case (high)
                3'd0: sym_index = 6'd0 + {3'd0, low};
                3'd1: sym_index = 6'd1 + {3'd0, low};
                3'd2: sym_index = 6'd3 + {3'd0, low};
                3'd3: sym_index = 6'd6 + {3'd0, low};
                3'd4: sym_index = 6'd10 + {3'd0, low};
                3'd5: sym_index = 6'd15 + {3'd0, low};
                3'd6: sym_index = 6'd21 + {3'd0, low};
                default: sym_index = 6'd28 + {3'd0, low};
            endcase
        end
    endfunction

    reg [4:0]  state;
    reg [3:0]  size;            // K of this run
    reg [15:0] level;
    reg [1:0]  sweep;
    reg [2:0]  p;
    reg [2:0]  q_index;
    reg [3:0]  count;
    reg [2:0]  row_i;
    reg [2:0]  row_j;

    // A (UPPER TRIANGLE, LATER Q) AND S STORAGE
    // Only the upper triangle of A is kept. Every rotation rounds a_mp and a_pm to the same value,
    // so A stays exactly symmetric. After the sweeps Q is written over it, so q shows A during a run.
    reg [17:0] a_entry [0:35];
    reg [17:0] s_entry [0:63];

    genvar gi;
    genvar gj;
    generate
        for (gi = 0; gi < 8; gi = gi + 1) begin : g_q_row
            for (gj = 0; gj < 8; gj = gj + 1) begin : g_q_col
                assign q[18*(8*gi+gj) +: 18] = a_entry[(gi > gj) ? (gi*(gi+1)/2 + gj) : (gj*(gj+1)/2 + gi)];
            end
        end
    endgenerate

    // A READ PORTS
    reg  [2:0] a_row_0;
    reg  [2:0] a_col_0;
    reg  [2:0] a_row_1;
    reg  [2:0] a_col_1;
    wire [17:0] a_read_0 = a_entry[sym_index(a_row_0, a_col_0)];
    wire [17:0] a_read_1 = a_entry[sym_index(a_row_1, a_col_1)];

    // S READ PORTS
    reg  [5:0] s_address_0;
    reg  [5:0] s_address_1;
    wire [17:0] s_read_0 = s_entry[s_address_0];
    wire [17:0] s_read_1 = s_entry[s_address_1];

    // BLOCK NORMALIZE SOURCE
    wire [3:0]  scan_index = count;
    wire        scan_is_alpha = (scan_index < 4'd8);
    wire [2:0]  scan_position = scan_index[2:0];  // beta_j sits at index 8 + j
    wire [47:0] scan_alpha = alpha[48*scan_position +: 48];
    wire [47:0] scan_beta = beta[48*scan_position +: 48];
    wire [47:0] scan_value = scan_is_alpha ? scan_alpha : scan_beta;
    wire        scan_used = scan_is_alpha ? ({1'b0, scan_position} < size)
                                          : ({1'b0, scan_position} < (size - 4'd1));
    wire [47:0] scan_magnitude = scan_value ^ {48{scan_value[47]}};

    reg [47:0] top;
    reg [5:0]  exponent;

    reg [5:0]  top_length;
    integer bit_index;
    always @(*) begin
        top_length = 6'd0;
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
            if (top[bit_index]) begin
                top_length = bit_index[5:0] + 6'd1;
            end
        end
    end

    wire signed [47:0] load_shifted = $signed(scan_value) >>> exponent;
    wire [2:0] load_row = scan_position;
    wire [2:0] load_col = scan_is_alpha ? scan_position : (scan_position + 3'd1);

    // ROTATION REGISTERS
    reg  [17:0] a_pq;
    reg  [17:0] a_pp;
    reg  [17:0] a_qq;
    reg  [18:0] difference;
    reg  [18:0] twice;
    reg  [19:0] difference_magnitude;
    reg  [19:0] signed_twice;
    reg  [37:0] first_square;
    reg  [16:0] y_root;
    reg  [5:0]  s_root;
    reg  [17:0] cos2;
    reg  [17:0] sin2;
    reg  [17:0] cosine;
    reg  [17:0] sine;
    reg  [17:0] block_x1;
    reg  [17:0] block_y1;
    reg  [17:0] block_x2;
    reg  [17:0] block_y2;
    reg  [17:0] largest;
    reg  [33:0] threshold;
    reg  [7:0]  keep;
    reg  [3:0]  step;           // sub-cycle counter of the scalar states

    // SCALAR MULTIPLIER
    reg  [19:0] multiplier_a;
    reg  [19:0] multiplier_b;
    wire [39:0] multiplier_product;

    prc_multiplier #(.WIDTH_A(20), .WIDTH_B(20)) u_multiplier (
        .clk(clk),
        .rst_n(rst_n),
        .a(multiplier_a),
        .b(multiplier_b),
        .product(multiplier_product)
    );

    reg  [5:0]  shift_amount;
    wire signed [39:0] shifted_product = $signed(multiplier_product) >>> shift_amount;

    // S STREAM
    reg         s_active;
    reg  [2:0]  s_p;
    reg  [2:0]  s_q;
    reg  [3:0]  s_count;
    reg  [17:0] s_cosine;
    reg  [17:0] s_sine;
    reg  [5:0]  a_pending;
    reg  [5:0]  s_pending;
    wire        s_idle = !s_active && (s_pending == 6'd0);
    wire        s_launch = (state == COSINE) && (step == 4'd4) && s_idle;
    wire        last_pair = (q_index == size[2:0] - 3'd1) && (p == size[2:0] - 3'd2);

    // A STREAM
    reg  [3:0]  a_count;
    // The block rows p and q go first, so that the row step can follow the column step without a wait.
    wire [2:0]  other_index = a_count[2:0] - 3'd2;
    wire [2:0]  past_p = other_index + {2'd0, (other_index >= p)};
    wire [2:0]  other_m = past_p + {2'd0, (past_p >= q_index)};
    wire [2:0]  a_m = (a_count == 4'd0) ? p : ((a_count == 4'd1) ? q_index : other_m);
    wire [2:0]  a_item = (a_count == 4'd0) ? ITEM_BLOCK_P : ((a_count == 4'd1) ? ITEM_BLOCK_Q : ITEM_OFF);

    wire        a_issue_columns = (state == COLUMNS) && (a_count < size);
    wire        a_issue_rows = (state == ROWS) && (a_count < 4'd2);
    wire        a_issue = a_issue_columns || a_issue_rows;

    wire        q_issue = (state == PRODUCTS);
    wire        s_issue_wanted = s_active && (s_count < size);
    wire        s_issue = s_issue_wanted && !(SECOND == 0 && a_issue);
    wire        second_issue = s_issue || q_issue;

    // READ ADDRESSES
    always @(*) begin
        a_row_0 = a_m;
        a_col_0 = p;
        a_row_1 = a_m;
        a_col_1 = q_index;
        case (state)
            CHECK_0: begin
                a_row_0 = p;
                a_col_0 = q_index;
                a_row_1 = p;
                a_col_1 = p;
            end
            CHECK_1: begin
                a_row_0 = q_index;
                a_col_0 = q_index;
            end
            LARGEST, SELECT: begin
                a_row_0 = count[2:0];
                a_col_0 = count[2:0];
            end
            default: begin
            end
        endcase
        if (q_issue) begin
            s_address_0 = {row_i, count[2:0]};
            s_address_1 = {row_j, count[2:0]};
        end else begin
            s_address_0 = {s_count[2:0], s_p};
            s_address_1 = {s_count[2:0], s_q};
        end
    end

    // LANE ISSUE
    wire [35:0] rotation = {sine, cosine};
    wire [35:0] s_rotation = {s_sine, s_cosine};
    wire        last_product = (count == size - 4'd1);
    wire [35:0] a_operand = a_issue_rows ? ((a_count == 4'd0) ? {block_x2, block_x1} : {block_y2, block_y1})
                                         : {a_read_1, a_read_0};
    wire [2:0]  a_kind = a_issue_rows ? ((a_count == 4'd0) ? ITEM_ROW_P : ITEM_ROW_Q) : a_item;
    wire [7:0]  a_tag = {KIND_A, a_kind, a_m};
    wire [35:0] second_a = q_issue ? {18'd0, s_read_0} : {s_read_1, s_read_0};
    wire [35:0] second_b = q_issue ? {18'd0, keep[count[2:0]] ? s_read_1 : 18'd0} : s_rotation;
    wire [1:0]  second_op = (q_issue && count != 4'd0) ? 2'd1 : 2'd0;
    wire [7:0]  second_tag = q_issue ? {(last_product ? KIND_Q : KIND_PARTIAL), sym_index(row_i, row_j)}
                                     : {KIND_S, 3'd0, s_count[2:0]};

    assign lane_conj_a = {LANES{1'b0}};
    assign lane_conj_b = {LANES{1'b0}};
    assign lane_addend = {(80*LANES){1'b0}};

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= {LANES{1'b0}};
            lane_op <= {(2*LANES){1'b0}};
            lane_a <= {(36*LANES){1'b0}};
            lane_b <= {(36*LANES){1'b0}};
            lane_tag <= {(8*LANES){1'b0}};
        end else begin
            lane_valid <= {LANES{1'b0}};
            if (second_issue) begin
                lane_valid[SECOND] <= 1'b1;
                lane_op[2*SECOND +: 2] <= second_op;
                lane_a[36*SECOND +: 36] <= second_a;
                lane_b[36*SECOND +: 36] <= second_b;
                lane_tag[8*SECOND +: 8] <= second_tag;
            end
            if (a_issue) begin
                lane_valid[0] <= 1'b1;
                lane_op[1:0] <= 2'd0;
                lane_a[35:0] <= a_operand;
                lane_b[35:0] <= rotation;
                lane_tag[7:0] <= a_tag;
            end
        end
    end

    // RESULT ROUNDING
    // Lane results are taken only while busy, because the lanes serve other units in between.
    wire [LANES-1:0] own_valid = lane_out_valid & {LANES{state != IDLE}};

    wire        first_valid;
    wire [7:0]  first_tag;
    wire [35:0] first_value;
    wire        second_valid;
    wire [7:0]  second_result_tag;
    wire [35:0] second_value;

    prc_round_clamp #(.SHIFT(16), .SYMMETRIC(0)) u_round_first (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(own_valid[0]),
        .in_tag(lane_out_tag[7:0]),
        .in_value(lane_out_result[79:0]),
        .out_valid(first_valid),
        .out_tag(first_tag),
        .out_value(first_value)
    );

    generate
        if (LANES > 1) begin : g_second_round
            prc_round_clamp #(.SHIFT(16), .SYMMETRIC(0)) u_round_second (
                .clk(clk),
                .rst_n(rst_n),
                .in_valid(own_valid[1]),
                .in_tag(lane_out_tag[15:8]),
                .in_value(lane_out_result[159:80]),
                .out_valid(second_valid),
                .out_tag(second_result_tag),
                .out_value(second_value)
            );
        end else begin : g_shared_round
            assign second_valid = first_valid;
            assign second_result_tag = first_tag;
            assign second_value = first_value;
        end
    endgenerate

    wire a_result = first_valid && (first_tag[7:6] == KIND_A);
    wire s_result = second_valid && (second_result_tag[7:6] == KIND_S);
    wire q_result = second_valid && (second_result_tag[7:6] == KIND_Q);
    wire [2:0] a_result_item = first_tag[5:3];
    wire [2:0] a_result_m = first_tag[2:0];
    wire [2:0] s_result_m = second_result_tag[2:0];

    // A WRITE PORTS
    reg        a_write_0;
    reg [5:0]  a_index_0;
    reg [17:0] a_data_0;
    reg        a_write_1;
    reg [5:0]  a_index_1;
    reg [17:0] a_data_1;

    always @(*) begin
        a_write_0 = 1'b0;
        a_index_0 = sym_index(a_result_m, p);
        a_data_0 = first_value[17:0];
        a_write_1 = 1'b0;
        a_index_1 = sym_index(a_result_m, q_index);
        a_data_1 = first_value[35:18];
        if (state == LOAD) begin
            a_write_0 = scan_used;
            a_index_0 = sym_index(load_row, load_col);
            a_data_0 = load_shifted[17:0];
        end else if (a_result) begin
            case (a_result_item)
                ITEM_OFF: begin
                    a_write_0 = 1'b1;
                    a_write_1 = 1'b1;
                end
                ITEM_ROW_P: begin
                    a_write_0 = 1'b1;
                    a_index_0 = sym_index(p, p);
                    a_write_1 = 1'b1;
                    a_index_1 = sym_index(p, q_index);
                    a_data_1 = 18'd0;
                end
                ITEM_ROW_Q: begin
                    a_write_0 = 1'b1;
                    a_index_0 = sym_index(p, q_index);
                    a_data_0 = 18'd0;
                    a_write_1 = 1'b1;
                    a_index_1 = sym_index(q_index, q_index);
                end
                default: begin
                end
            endcase
        end else if (q_result) begin
            a_write_0 = 1'b1;
            a_index_0 = second_result_tag[5:0];
            a_data_0 = second_value[17:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (entry = 0; entry < 36; entry = entry + 1) begin
                a_entry[entry] <= 18'd0;
            end
        end else if (start) begin
            for (entry = 0; entry < 36; entry = entry + 1) begin
                a_entry[entry] <= 18'd0;
            end
        end else begin
            for (entry = 0; entry < 36; entry = entry + 1) begin
                if (a_write_0 && a_index_0 == entry[5:0]) begin
                    a_entry[entry] <= a_data_0;
                end else if (a_write_1 && a_index_1 == entry[5:0]) begin
                    a_entry[entry] <= a_data_1;
                end
            end
        end
    end

    // BLOCK REGISTERS
    reg block_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            block_ready <= 1'b0;
        end else if (s_launch) begin
            block_ready <= 1'b0;
        end else if (a_result && a_result_item == ITEM_BLOCK_Q) begin
            block_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            block_x1 <= 18'd0;
            block_y1 <= 18'd0;
            block_x2 <= 18'd0;
            block_y2 <= 18'd0;
        end else if (a_result && a_result_item == ITEM_BLOCK_P) begin
            block_x1 <= first_value[17:0];
            block_y1 <= first_value[35:18];
        end else if (a_result && a_result_item == ITEM_BLOCK_Q) begin
            block_x2 <= first_value[17:0];
            block_y2 <= first_value[35:18];
        end
    end

    // S WRITES
    always @(posedge clk) begin
        if (!rst_n) begin
            for (element = 0; element < 64; element = element + 1) begin
                s_entry[element] <= 18'd0;
            end
        end else if (start) begin
            for (element = 0; element < 64; element = element + 1) begin
                s_entry[element] <= ((element % 9) == 0 && (element / 9) < k) ? 18'd65536 : 18'd0;
            end
        end else if (s_result) begin
            for (element = 0; element < 64; element = element + 1) begin
                if ({s_result_m, s_p} == element[5:0]) begin
                    s_entry[element] <= second_value[17:0];
                end else if ({s_result_m, s_q} == element[5:0]) begin
                    s_entry[element] <= second_value[35:18];
                end
            end
        end
    end

    // PENDING RESULTS
    wire a_done_one = first_valid && (first_tag[7:6] == KIND_A);
    wire s_done_one = second_valid && (second_result_tag[7:6] != KIND_A);
    wire a_issued_one = a_issue;
    wire s_issued_one = second_issue;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_pending <= 6'd0;
            s_pending <= 6'd0;
        end else begin
            a_pending <= a_pending + {5'd0, a_issued_one} - {5'd0, a_done_one};
            s_pending <= s_pending + {5'd0, s_issued_one} - {5'd0, s_done_one};
        end
    end

    // S STREAM CONTROL

    always @(posedge clk) begin
        if (!rst_n) begin
            s_active <= 1'b0;
            s_p <= 3'd0;
            s_q <= 3'd0;
            s_count <= 4'd0;
            s_cosine <= 18'd0;
            s_sine <= 18'd0;
        end else if (s_launch) begin
            s_active <= 1'b1;
            s_p <= p;
            s_q <= q_index;
            s_count <= 4'd0;
            s_cosine <= cosine;
            s_sine <= sine;
        end else if (s_issue) begin
            s_count <= s_count + 4'd1;
            if (s_count == size - 4'd1) begin
                s_active <= 1'b0;
            end
        end
    end

    // CONTROL

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            size <= 4'd0;
            level <= 16'd0;
            sweep <= 2'd0;
            p <= 3'd0;
            q_index <= 3'd0;
            count <= 4'd0;
            step <= 4'd0;
            row_i <= 3'd0;
            row_j <= 3'd0;
            a_count <= 4'd0;
            top <= 48'd0;
            exponent <= 6'd0;
            a_pq <= 18'd0;
            a_pp <= 18'd0;
            a_qq <= 18'd0;
            difference <= 19'd0;
            twice <= 19'd0;
            difference_magnitude <= 20'd0;
            signed_twice <= 20'd0;
            first_square <= 38'd0;
            y_root <= 17'd0;
            s_root <= 6'd0;
            cos2 <= 18'd0;
            sin2 <= 18'd0;
            cosine <= 18'd0;
            sine <= 18'd0;
            largest <= 18'd0;
            threshold <= 34'd0;
            keep <= 8'd0;
            multiplier_a <= 20'd0;
            multiplier_b <= 20'd0;
            shift_amount <= 6'd0;
            rs_valid <= 1'b0;
            rs_x <= 48'd0;
            done <= 1'b0;
            kept <= 4'd0;
        end else begin
            done <= 1'b0;
            rs_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        size <= k;
                        level <= null_level;
                        top <= 48'd0;
                        count <= 4'd0;
                        state <= SCAN;
                    end
                end

                SCAN: begin
                    if (scan_used) begin
                        top <= top | scan_magnitude;
                    end
                    count <= count + 4'd1;
                    if (count == 4'd14) begin
                        state <= EXPONENT;
                    end
                end

                EXPONENT: begin
                    exponent <= (top_length > 6'd14) ? (top_length - 6'd14) : 6'd0;
                    count <= 4'd0;
                    state <= LOAD;
                end

                LOAD: begin
                    count <= count + 4'd1;
                    if (count == 4'd14) begin
                        sweep <= 2'd0;
                        p <= 3'd0;
                        q_index <= 3'd1;
                        count <= 4'd0;
                        state <= (size == 4'd1) ? S_DRAIN : CHECK_0;
                    end
                end

                CHECK_0: begin
                    a_pq <= a_read_0;
                    a_pp <= a_read_1;
                    state <= CHECK_1;
                end

                CHECK_1: begin
                    a_qq <= a_read_0;
                    state <= (a_pq == 18'd0) ? NEXT_PAIR : DIFFER;
                end

                DIFFER: begin
                    difference <= {a_qq[17], a_qq} - {a_pp[17], a_pp};
                    twice <= {a_pq, 1'b0};
                    state <= ABSOLUTE;
                end

                ABSOLUTE: begin
                    difference_magnitude <= difference[18] ? (20'd0 - {difference[18], difference})
                                                           : {1'b0, difference};
                    signed_twice <= difference[18] ? (20'd0 - {twice[18], twice}) : {twice[18], twice};
                    multiplier_a <= {difference[18], difference};
                    multiplier_b <= {difference[18], difference};
                    step <= 4'd0;
                    state <= SQUARES;
                end

                SQUARES: begin
                    step <= step + 4'd1;
                    if (step == 4'd0) begin
                        multiplier_a <= {twice[18], twice};
                        multiplier_b <= {twice[18], twice};
                    end
                    if (step == 4'd2) begin
                        first_square <= multiplier_product[37:0];
                    end
                    if (step == 4'd3) begin
                        rs_valid <= 1'b1;
                        rs_x <= {10'd0, first_square + multiplier_product[37:0]};
                        state <= ROOT_1;
                    end
                end

                ROOT_1: begin
                    if (rs_out_valid) begin
                        y_root <= rs_y;
                        s_root <= rs_s;
                        multiplier_a <= difference_magnitude;
                        multiplier_b <= {3'd0, rs_y};
                        shift_amount <= rs_s + 6'd16;
                        step <= 4'd0;
                        state <= ANGLE;
                    end
                end

                ANGLE: begin
                    step <= step + 4'd1;
                    if (step == 4'd0) begin
                        multiplier_a <= signed_twice;
                        multiplier_b <= {3'd0, y_root};
                    end
                    if (step == 4'd2) begin
                        cos2 <= shifted_product[17:0];
                    end
                    if (step == 4'd3) begin
                        sin2 <= shifted_product[17:0];
                        rs_valid <= 1'b1;
                        rs_x <= {30'd0, ({1'b0, cos2[16:0]} + 18'd65536) >> 1};
                        state <= ROOT_2;
                    end
                end

                ROOT_2: begin
                    if (rs_out_valid) begin
                        y_root <= rs_y;
                        s_root <= rs_s;
                        multiplier_a <= {3'd0, rs_x[16:0]};
                        multiplier_b <= {3'd0, rs_y};
                        shift_amount <= rs_s + 6'd24;
                        step <= 4'd0;
                        state <= COSINE;
                    end
                end

                COSINE: begin
                    if (step != 4'd4) begin
                        step <= step + 4'd1;
                    end
                    if (step == 4'd0) begin
                        multiplier_a <= {{2{sin2[17]}}, sin2};
                        multiplier_b <= {3'd0, y_root};
                    end
                    if (step == 4'd2) begin
                        cosine <= shifted_product[17:0];
                        shift_amount <= s_root + 6'd25;
                    end
                    if (step == 4'd3) begin
                        sine <= shifted_product[17:0];
                    end
                    if (s_launch) begin
                        a_count <= 4'd0;
                        state <= COLUMNS;
                    end
                end

                COLUMNS: begin
                    a_count <= a_count + 4'd1;
                    if (a_count == size - 4'd1) begin
                        state <= COLUMNS_W;
                    end
                end

                COLUMNS_W: begin
                    if (block_ready) begin
                        a_count <= 4'd0;
                        state <= ROWS;
                    end
                end

                ROWS: begin
                    a_count <= a_count + 4'd1;
                    if (a_count == 4'd1) begin
                        state <= ROWS_W;
                    end
                end

                ROWS_W: begin
                    if (a_pending == 6'd0) begin
                        state <= NEXT_PAIR;
                    end
                end

                NEXT_PAIR: begin
                    state <= CHECK_0;
                    if (q_index == size[2:0] - 3'd1) begin
                        p <= p + 3'd1;
                        q_index <= p + 3'd2;
                    end else begin
                        q_index <= q_index + 3'd1;
                    end
                    if (last_pair) begin
                        p <= 3'd0;
                        q_index <= 3'd1;
                        sweep <= sweep + 2'd1;
                        if (sweep == JACOBI_SWEEPS[1:0] - 2'd1) begin
                            state <= S_DRAIN;
                        end
                    end
                end

                S_DRAIN: begin
                    if (s_idle) begin
                        count <= 4'd0;
                        state <= LARGEST;
                    end
                end

                LARGEST: begin
                    if (count == 4'd0 || $signed(a_read_0) > $signed(largest)) begin
                        largest <= a_read_0;
                    end
                    count <= count + 4'd1;
                    if (count == size - 4'd1) begin
                        step <= 4'd0;
                        state <= LEVEL;
                    end
                end

                LEVEL: begin
                    step <= step + 4'd1;
                    if (step == 4'd0) begin
                        multiplier_a <= {4'd0, level};
                        multiplier_b <= {2'd0, largest};
                    end
                    if (step == 4'd3) begin
                        threshold <= multiplier_product[33:0];
                        count <= 4'd0;
                        keep <= 8'd0;
                        state <= SELECT;
                    end
                end

                SELECT: begin
                    if (!largest[17] && largest != 18'd0
                        && $signed({a_read_0, 16'd0}) >= $signed(threshold)) begin
                        keep[count[2:0]] <= 1'b1;
                    end
                    count <= count + 4'd1;
                    if (count == size - 4'd1) begin
                        count <= 4'd0;
                        row_i <= 3'd0;
                        row_j <= 3'd0;
                        state <= PRODUCTS;
                    end
                end

                PRODUCTS: begin
                    count <= count + 4'd1;
                    if (last_product) begin
                        count <= 4'd0;
                        if (row_i == row_j) begin
                            row_i <= 3'd0;
                            row_j <= row_j + 3'd1;
                            if (row_j == size[2:0] - 3'd1) begin
                                state <= Q_DRAIN;
                            end
                        end else begin
                            row_i <= row_i + 3'd1;
                        end
                    end
                end

                Q_DRAIN: begin
                    if (s_pending == 6'd0) begin
                        done <= 1'b1;
                        kept <= popcount(keep);
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    function [3:0] popcount;
        input [7:0] bits;
        integer position;
        begin
            popcount = 4'd0;
            for (position = 0; position < 8; position = position + 1) begin
                popcount = popcount + {3'd0, bits[position]};
            end
        end
    endfunction

endmodule
