// Ritz step: cyclic Jacobi on the tridiagonal matrix and the kept projector Q.
module prc_ritz #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  start,
    input  wire [3:0]            k,
    input  wire [15:0]           null_level,
    input  wire [383:0]          alpha,
    input  wire [335:0]          beta,
    output reg                   done,
    output reg  [3:0]            kept,
    output wire [1151:0]         q,

    output wire                  rs_valid,
    output wire [47:0]           rs_x,
    input  wire                  rs_out_valid,
    input  wire [16:0]           rs_y,
    input  wire [5:0]            rs_s,
    input  wire [17:0]           rs_m18,

    output wire [LANES-1:0]      lane_valid,
    output wire [2*LANES-1:0]    lane_op,
    output wire [LANES-1:0]      lane_conj_a,
    output wire [LANES-1:0]      lane_conj_b,
    output wire [36*LANES-1:0]   lane_a,
    output wire [36*LANES-1:0]   lane_b,
    output wire [80*LANES-1:0]   lane_addend,
    output wire [8*LANES-1:0]    lane_tag,
    input  wire [LANES-1:0]      lane_out_valid,
    input  wire [80*LANES-1:0]   lane_out_result,
    input  wire [8*LANES-1:0]    lane_out_tag
);

    localparam JACOBI_SWEEPS = 4;

    // STATES
    localparam IDLE          = 5'd0;
    localparam SCAN          = 5'd1;
    localparam EXPONENT      = 5'd2;
    localparam LOAD          = 5'd3;
    localparam CHECK_PQ      = 5'd4;
    localparam CHECK_PP      = 5'd5;
    localparam CHECK_QQ      = 5'd6;
    localparam SQUARES       = 5'd7;
    localparam SQUARES_WAIT  = 5'd8;
    localparam ROOT_1        = 5'd9;
    localparam ANGLE         = 5'd10;
    localparam ANGLE_WAIT    = 5'd11;
    localparam ANGLE_ROOT    = 5'd12;
    localparam ROOT_2        = 5'd13;
    localparam COSINE        = 5'd14;
    localparam COSINE_WAIT   = 5'd15;
    localparam LAUNCH        = 5'd16;
    localparam COLUMNS       = 5'd17;
    localparam COLUMNS_DRAIN = 5'd18;
    localparam ROWS          = 5'd19;
    localparam ROWS_DRAIN    = 5'd20;
    localparam NEXT_PAIR     = 5'd21;
    localparam S_DRAIN       = 5'd22;
    localparam LARGEST       = 5'd23;
    localparam LEVEL         = 5'd24;
    localparam LEVEL_WAIT    = 5'd25;
    localparam SELECT        = 5'd26;
    localparam PRODUCTS      = 5'd27;
    localparam Q_DRAIN       = 5'd28;

    // TAG KINDS
    localparam KIND_PARTIAL = 2'd0;
    localparam KIND_A = 2'd1;
    localparam KIND_S = 2'd2;
    localparam KIND_Q = 2'd3;

    localparam ITEM_OFF = 3'd0;
    localparam ITEM_BLOCK_P = 3'd1;
    localparam ITEM_BLOCK_Q = 3'd2;
    localparam ITEM_ROW_P = 3'd3;
    localparam ITEM_ROW_Q = 3'd4;
    localparam ITEM_SCALAR = 3'd5;

    localparam [7:0] TAG_SCALAR = {KIND_A, ITEM_SCALAR, 3'd0};

    integer entry;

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

    reg [4:0]  state;
    reg [3:0]  size;            // K of this run
    reg [15:0] level;
    reg [1:0]  sweep;
    reg [2:0]  p;
    reg [2:0]  q_index;
    reg [5:0]  count;
    reg        phase;           // first or second read of a pair
    reg [2:0]  load_row;
    reg [2:0]  load_col;
    reg [2:0]  row_i;
    reg [2:0]  row_j;

    // A (UPPER TRIANGLE, LATER Q) STORAGE
    // Only the upper triangle of A is kept. Every rotation rounds a_mp and a_pm to the same value,
    // so A stays exactly symmetric. After the sweeps Q is written over it, so q shows A during a run.
    // A has one read port and one write bus, and every entry its own clock gate.
    // It takes zero from its write bus during reset.
    wire [17:0] a_entry [0:35];

    genvar gi;
    genvar gj;
    generate
        for (gi = 0; gi < 8; gi = gi + 1) begin : g_q_row
            for (gj = 0; gj < 8; gj = gj + 1) begin : g_q_col
                assign q[18*(8*gi+gj) +: 18] = a_entry[(gi > gj) ? (gi*(gi+1)/2 + gj) : (gj*(gj+1)/2 + gi)];
            end
        end
    endgenerate

    // BLOCK NORMALIZE SOURCE
    // The scan takes alpha_j at index j and beta_j at index 8 + j, the load takes them by row.
    wire        load_diagonal = (load_row == load_col);
    wire        load_super = (load_col == load_row + 3'd1);
    wire [3:0]  source_index = (state == LOAD) ? {!load_diagonal, load_row} : count[3:0];
    wire [2:0]  source_position = source_index[2:0];
    wire [47:0] source_value = source_index[3] ? beta[48*source_position +: 48] : alpha[48*source_position +: 48];
    wire        scan_used = source_index[3] ? ({1'b0, source_position} < (size - 4'd1))
                                            : ({1'b0, source_position} < size);
    wire [47:0] scan_magnitude = source_value ^ {48{source_value[47]}};
    wire        load_used = (load_diagonal && {1'b0, load_row} < size) || (load_super && {1'b0, load_col} < size);

    // The bit length of the OR of all magnitudes is the longest of their bit lengths.
    // The scan only collects the OR, and the exponent step takes its length.
    reg [47:0] magnitude_or;
    reg [5:0]  exponent;

    reg [5:0]  longest;
    integer bit_index;
    always @(*) begin
        longest = 6'd0;
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
            if (magnitude_or[bit_index]) begin
                longest = bit_index[5:0] + 6'd1;
            end
        end
    end

    // LOAD WINDOW
    // The load takes bits exponent + 17 down to exponent, exponent at most 34, in a byte step and a bit step.
    wire [57:0] load_extended = {{10{source_value[47]}}, source_value};
    reg  [25:0] load_coarse;
    reg  [17:0] load_window;

    always @(*) begin
        case (exponent[5:3])
            3'd0: load_coarse = load_extended[25:0];
            3'd1: load_coarse = load_extended[33:8];
            3'd2: load_coarse = load_extended[41:16];
            3'd3: load_coarse = load_extended[49:24];
            default: load_coarse = load_extended[57:32];
        endcase
        case (exponent[2:0])
            3'd0: load_window = load_coarse[17:0];
            3'd1: load_window = load_coarse[18:1];
            3'd2: load_window = load_coarse[19:2];
            3'd3: load_window = load_coarse[20:3];
            3'd4: load_window = load_coarse[21:4];
            3'd5: load_window = load_coarse[22:5];
            3'd6: load_window = load_coarse[23:6];
            default: load_window = load_coarse[24:7];
        endcase
    end

    // ROTATION REGISTERS
    reg  [17:0] a_pq;
    reg  [17:0] a_pp;
    reg  [17:0] a_qq;
    reg         difference_negative;
    reg  [16:0] difference_half;    // |a_qq - a_pp| >> 1
    reg         difference_odd;
    reg  [16:0] y_root;
    reg  [4:0]  shift_real;
    reg  [4:0]  shift_imag;
    reg  [17:0] cosine;         // cos2 until the second root
    reg  [17:0] sine;           // sin2 until the second root
    reg  [17:0] block_y1;       // a'_pq of the column step; a'_pp goes to its entry
    reg  [17:0] block_x2;       // a'_qp of the column step; a'_qq goes to its entry
    reg  [17:0] largest;
    reg  [33:0] threshold;
    reg  [7:0]  keep;
    reg  [17:0] a_first;
    reg  [17:0] s_first;

    wire [17:0] cosine_sum = {1'b0, cosine[16:0]} + 18'd65536;
    wire [16:0] half_sum = cosine_sum[17:1];     // u
    wire [18:0] difference = {a_qq[17], a_qq} - {a_pp[17], a_pp};
    wire [18:0] difference_magnitude = difference[18] ? (19'd0 - difference) : difference;

    // S STREAM
    reg         s_active;
    reg         s_have_p;
    reg  [2:0]  s_p;
    reg  [2:0]  s_q;
    reg  [2:0]  s_count;
    reg  [17:0] s_cosine;
    reg  [17:0] s_sine;
    reg  [4:0]  a_outstanding;
    reg  [4:0]  s_outstanding;
    reg         a_second;
    reg  [2:0]  a_second_m;
    reg  [17:0] a_second_data;
    reg         s_p_pending;
    reg         s_q_pending;
    reg  [2:0]  s_pending_row;
    reg  [17:0] s_p_data;
    reg  [17:0] s_q_data;
    reg         port_write;     // A write port loaded
    wire        s_idle = !s_active && (s_outstanding == 5'd0) && !s_p_pending && !s_q_pending;
    wire        a_idle = (a_outstanding == 5'd0) && !a_second && !port_write;
    wire        last_pair = (q_index == size[2:0] - 3'd1) && (p == size[2:0] - 3'd2);

    // COLUMN ORDER
    // The block rows p and q go first, so that the row step can start as soon as the others drain.
    function [2:0] column_row;
        input [2:0] item;
        input [2:0] row_p;
        input [2:0] row_q;
        reg   [2:0] other_index;
        reg   [2:0] past_p;
        begin
            other_index = item - 3'd2;
            past_p = other_index + {2'd0, (other_index >= row_p)};
            if (item == 3'd0) begin
                column_row = row_p;
            end else if (item == 3'd1) begin
                column_row = row_q;
            end else begin
                column_row = past_p + {2'd0, (past_p >= row_q)};
            end
        end
    endfunction

    wire [2:0]  column_item = count[2:0];
    wire [2:0]  a_m = column_row(column_item, p, q_index);
    wire [2:0]  a_item = (column_item == 3'd0) ? ITEM_BLOCK_P : ((column_item == 3'd1) ? ITEM_BLOCK_Q : ITEM_OFF);

    // The column step reads rows in a fixed order, so their entry addresses are formed a cycle ahead.
    // The count is zero and the phase low while the step waits to launch.
    wire [2:0]  ahead_item = column_item + {2'd0, phase};
    wire [2:0]  ahead_m = column_row(ahead_item, p, q_index);
    reg  [2:0]  column_high_p;
    reg  [2:0]  column_low_p;
    reg  [2:0]  column_high_q;
    reg  [2:0]  column_low_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            column_high_p <= 3'd0;
            column_low_p <= 3'd0;
            column_high_q <= 3'd0;
            column_low_q <= 3'd0;
        end else begin
            column_high_p <= (ahead_m > p) ? ahead_m : p;
            column_low_p <= (ahead_m > p) ? p : ahead_m;
            column_high_q <= (ahead_m > q_index) ? ahead_m : q_index;
            column_low_q <= (ahead_m > q_index) ? q_index : ahead_m;
        end
    end

    // READ PORT
    // Entries are selected by the larger and the smaller of row and column, without forming the index.
    // The pair step reads (p, q) with p < q.
    reg  [2:0]  read_high;
    reg  [2:0]  read_low;

    always @(*) begin
        case (state)
            CHECK_PQ: begin
                read_high = q_index;
                read_low = p;
            end
            CHECK_PP: begin
                read_high = p;
                read_low = p;
            end
            CHECK_QQ: begin
                read_high = q_index;
                read_low = q_index;
            end
            COLUMNS: begin
                read_high = phase ? column_high_q : column_high_p;
                read_low = phase ? column_low_q : column_low_p;
            end
            ROWS: begin
                read_high = count[0] ? q_index : p;
                read_low = count[0] ? q_index : p;
            end
            default: begin
                read_high = count[2:0];
                read_low = count[2:0];
            end
        endcase
    end
    // A balanced read, first the entry within each row of the triangle, then the row.
    wire [143:0] read_rows;
    wire [17:0]  a_read = read_rows[18*read_high +: 18];

    genvar gh;
    genvar gw;
    generate
        for (gh = 0; gh < 8; gh = gh + 1) begin : g_read_row
            wire [143:0] row_entries;

            for (gw = 0; gw < 8; gw = gw + 1) begin : g_read_entry
                if (gw <= gh) begin : g_stored
                    assign row_entries[18*gw +: 18] = a_entry[gh*(gh+1)/2 + gw];
                end else begin : g_beyond
                    assign row_entries[18*gw +: 18] = 18'd0;
                end
            end

            assign read_rows[18*gh +: 18] = row_entries[18*read_low +: 18];
        end
    endgenerate

    // S RINGS
    // Row r of S circulates in ring r, one column a cycle: the head (position 0) holds column
    // head_column, and the value written back at position 7 is that column's. So S is read and
    // written only at the heads, without an address decoder or a wide read port. Rings take zero
    // while idle, so that they stop toggling.
    reg  [2:0]   head_column;
    wire [17:0]  head [0:7];
    wire [2:0]   head_row = (state == PRODUCTS) ? row_i : s_count;
    wire [17:0]  s_head = head[head_row];
    wire [17:0]  s_head_j = head[row_j];
    wire         s_write_p = s_p_pending && head_column == s_p;
    wire         s_write_q = s_q_pending && head_column == s_q;
    wire         ring_clear = (state == IDLE) || (state == LOAD);
    wire [17:0]  s_bus = ring_clear ? 18'd0 : (s_write_p ? s_p_data : s_q_data);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_column <= 3'd0;
        end else begin
            head_column <= head_column + 3'd1;
        end
    end

    genvar gr;
    generate
        for (gr = 0; gr < 8; gr = gr + 1) begin : g_ring
            reg  [143:0] values;
            wire         identity = (state == LOAD) && head_column == gr && gr < size;
            wire         write = ring_clear || ((s_write_p || s_write_q) && s_pending_row == gr);
            wire [17:0]  tail = write ? {s_bus[17], s_bus[16] | identity, s_bus[15:0]} : values[17:0];

            always @(posedge clk) begin
                values <= {tail, values[143:18]};
            end

            assign head[gr] = values[17:0];
        end
    endgenerate

    // MAIN ISSUE
    reg        main_issue;
    reg [1:0]  main_op;
    reg        main_conj;
    reg [35:0] main_a;
    reg [35:0] main_b;
    reg [7:0]  main_tag;

    wire [35:0] rotation = {sine, cosine};
    wire [35:0] upper = {a_pq, a_qq};
    wire [35:0] lower = {a_pq, a_pp};
    wire [35:0] root_operand = {18'd0, 1'b0, y_root};

    // d^2 + b^2 is |U - conj(V)|^2 with U = a_qq + i a_pq and V = a_pp + i a_pq, so that
    // every lane operand stays in 18 bits. |d| y1 is 2 (|d| >> 1) y1 + (|d| & 1) y1 for the same reason.
    always @(*) begin
        main_issue = 1'b0;
        main_op = 2'd0;
        main_conj = 1'b0;
        main_a = upper;
        main_b = upper;
        main_tag = {KIND_PARTIAL, 6'd0};
        case (state)
            SQUARES: begin
                main_issue = 1'b1;
                case (count[1:0])
                    2'd0: begin
                        main_conj = 1'b1;
                    end
                    2'd1: begin
                        main_op = 2'd1;
                        main_conj = 1'b1;
                        main_a = lower;
                        main_b = lower;
                    end
                    default: begin
                        main_op = 2'd2;
                        main_b = lower;
                    end
                endcase
                if (count[1:0] == 2'd3) begin
                    main_tag = TAG_SCALAR;
                end
            end

            ANGLE: begin
                main_issue = 1'b1;
                main_op = (count[1:0] == 2'd0) ? 2'd0 : 2'd1;
                main_conj = difference_negative;
                main_a = {a_pq, 1'b0, difference_half};
                main_b = root_operand;
                if (count[1:0] == 2'd2) begin
                    main_conj = 1'b0;
                    main_a = {35'd0, difference_odd};
                    main_tag = TAG_SCALAR;
                end
            end

            COSINE: begin
                main_issue = 1'b1;
                main_a = {sine, 1'b0, half_sum};
                main_b = root_operand;
                main_tag = TAG_SCALAR;
            end

            COLUMNS: begin
                main_issue = phase;
                main_a = {a_read, a_first};
                main_b = rotation;
                main_tag = {KIND_A, a_item, a_m};
            end

            ROWS: begin
                main_issue = 1'b1;
                main_a = (count[0] == 1'b0) ? {block_x2, a_read} : {a_read, block_y1};
                main_b = rotation;
                main_tag = {KIND_A, (count[0] == 1'b0) ? ITEM_ROW_P : ITEM_ROW_Q, 3'd0};
            end

            LEVEL: begin
                main_issue = 1'b1;
                main_a = {18'd0, largest};
                main_b = {18'd0, 2'd0, level};
                main_tag = TAG_SCALAR;
            end

            // One chain of eight products takes the columns in the order they pass the heads.
            PRODUCTS: begin
                main_issue = 1'b1;
                main_op = (count[2:0] == 3'd0) ? 2'd0 : 2'd1;
                main_a = {18'd0, s_head};
                main_b = {18'd0, keep[head_column] ? s_head_j : 18'd0};
                main_tag = (count[2:0] == 3'd7) ? {KIND_Q, row_i, row_j} : {KIND_PARTIAL, 6'd0};
            end

            default: begin
            end
        endcase
    end

    // LANE ISSUE
    // Everything runs on lane 0. The S stream takes the lane only in cycles the main sequence leaves free.
    wire        s_ready = s_active && s_have_p && head_column == s_q;
    wire        s_issue = s_ready && !main_issue;

    reg        issue_valid;
    reg [1:0]  issue_op;
    reg        issue_conj;
    reg [35:0] issue_a;
    reg [35:0] issue_b;
    reg [7:0]  issue_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_op <= 2'd0;
            issue_conj <= 1'b0;
            issue_a <= 36'd0;
            issue_b <= 36'd0;
            issue_tag <= 8'd0;
        end else begin
            issue_valid <= main_issue || s_issue;
            issue_op <= main_issue ? main_op : 2'd0;
            issue_conj <= main_issue && main_conj;
            issue_a <= main_issue ? main_a : {s_head, s_first};
            issue_b <= main_issue ? main_b : {s_sine, s_cosine};
            issue_tag <= main_issue ? main_tag : {KIND_S, 3'd0, s_count};
        end
    end

    assign lane_valid = {{(LANES-1){1'b0}}, issue_valid};
    assign lane_op = {{(2*LANES-2){1'b0}}, issue_op};
    assign lane_conj_a = {{(LANES-1){1'b0}}, issue_conj};
    assign lane_conj_b = {LANES{1'b0}};
    assign lane_a = {{(36*LANES-36){1'b0}}, issue_a};
    assign lane_b = {{(36*LANES-36){1'b0}}, issue_b};
    assign lane_addend = {(80*LANES){1'b0}};
    assign lane_tag = {{(8*LANES-8){1'b0}}, issue_tag};

    // LANE RESULTS
    // Lane results are taken only while busy, because the lanes serve other units in between.
    wire        own_valid = lane_out_valid[0] && (state != IDLE);
    wire [7:0]  own_tag = lane_out_tag[7:0];
    wire        scalar_result = own_valid && (own_tag == TAG_SCALAR);
    wire [39:0] result_real = lane_out_result[39:0];
    wire [39:0] result_imag = lane_out_result[79:40];
    // Shifts run from 1 to 19, so the 18 result bits never reach past bit 36 and need no sign fill.
    function [17:0] window;
        input [39:0] value;
        input [4:0]  amount;
        reg   [20:0] coarse;
        begin
            case (amount[4:2])
                3'd0: coarse = value[20:0];
                3'd1: coarse = value[24:4];
                3'd2: coarse = value[28:8];
                3'd3: coarse = value[32:12];
                default: coarse = value[36:16];
            endcase
            case (amount[1:0])
                2'd0: window = coarse[17:0];
                2'd1: window = coarse[18:1];
                2'd2: window = coarse[19:2];
                default: window = coarse[20:3];
            endcase
        end
    endfunction

    wire [17:0] shifted_real = window(result_real, shift_real);
    wire [17:0] shifted_imag = window(result_imag, shift_imag);

    // RSQRT REQUESTS
    // The first root is of d^2 + b^2 straight from the lane, the second of u = (2^16 + cos2) / 2.
    assign rs_valid = ((state == SQUARES_WAIT) && scalar_result) || (state == ANGLE_ROOT);
    assign rs_x = (state == ANGLE_ROOT) ? {31'd0, half_sum} : {10'd0, result_real[37:0]};

    wire        round_valid;
    wire [7:0]  round_tag;
    wire [35:0] round_value;

    prc_round_clamp #(.SHIFT(16), .SYMMETRIC(0)) u_round (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(own_valid && own_tag[7:6] != KIND_PARTIAL && own_tag != TAG_SCALAR),
        .in_tag(own_tag),
        .in_value(lane_out_result[79:0]),
        .out_valid(round_valid),
        .out_tag(round_tag),
        .out_value(round_value)
    );

    wire        a_result = round_valid && (round_tag[7:6] == KIND_A);
    wire        s_result = round_valid && (round_tag[7:6] == KIND_S);
    wire        q_result = round_valid && (round_tag[7:6] == KIND_Q);
    wire [2:0]  result_item = round_tag[5:3];
    wire [2:0]  result_m = round_tag[2:0];
    wire [17:0] round_real = round_value[17:0];
    wire [17:0] round_imag = round_value[35:18];

    // A WRITE PORT
    // Results come at most every second cycle, so the second entry of a pair goes in the next cycle.
    reg        a_write;
    reg [2:0]  write_row;
    reg [2:0]  write_col;
    reg [17:0] a_write_data;

    always @(*) begin
        a_write = 1'b0;
        write_row = result_m;
        write_col = p;
        a_write_data = round_real;
        if (state == LOAD) begin
            a_write = (count < 6'd36);
            write_row = load_row;
            write_col = load_col;
            a_write_data = load_used ? load_window : 18'd0;
        end else if (state == ROWS && count[0] == 1'b0) begin
            a_write = 1'b1;
            write_row = p;
            write_col = q_index;
            a_write_data = 18'd0;
        end else if (a_second) begin
            a_write = 1'b1;
            write_row = a_second_m;
            write_col = q_index;
            a_write_data = a_second_data;
        end else if (a_result) begin
            case (result_item)
                ITEM_OFF: begin
                    a_write = 1'b1;
                end
                ITEM_BLOCK_P, ITEM_ROW_P: begin
                    a_write = 1'b1;
                    write_row = p;
                end
                ITEM_BLOCK_Q, ITEM_ROW_Q: begin
                    a_write = 1'b1;
                    write_row = q_index;
                    write_col = q_index;
                    a_write_data = round_imag;
                end
                default: begin
                end
            endcase
        end else if (q_result) begin
            a_write = 1'b1;
            write_row = round_tag[5:3];
            write_col = round_tag[2:0];
        end
    end

    // The write port is registered before it fans out to the entries, so a write lands a cycle later.
    reg [2:0]  port_high;
    reg [2:0]  port_low;
    reg [17:0] port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_write <= 1'b0;
        end else begin
            port_write <= a_write;
        end
    end

    // The address and data are used only with port_write, so they have no reset.
    always @(posedge clk) begin
        port_high <= (write_row > write_col) ? write_row : write_col;
        port_low <= (write_row > write_col) ? write_col : write_row;
        port_data <= a_write_data;
    end

    wire [17:0] a_bus = rst_n ? port_data : 18'd0;

    genvar ga;
    genvar gl;
    generate
        for (ga = 0; ga < 8; ga = ga + 1) begin : g_a_high
            for (gl = 0; gl <= ga; gl = gl + 1) begin : g_a_low
                wire entry_clk;

                prc_icg u_gate (
                    .clk(clk),
                    .enable((port_write && port_high == ga && port_low == gl) || !rst_n),
                    .test_enable(scan_en),
                    .gclk(entry_clk)
                );

                reg [17:0] value;

                always @(posedge entry_clk) begin
                    value <= a_bus;
                end

                assign a_entry[ga*(ga+1)/2 + gl] = value;
            end
        end
    endgenerate

    // PENDING WRITES
    // An S result waits in the pending registers until its columns pass the heads.
    always @(posedge clk) begin
        if (!rst_n) begin
            a_second <= 1'b0;
            s_p_pending <= 1'b0;
            s_q_pending <= 1'b0;
        end else begin
            a_second <= a_result && result_item == ITEM_OFF && !a_second;
            s_p_pending <= s_result || (s_p_pending && !s_write_p);
            s_q_pending <= s_result || (s_q_pending && !s_write_q);
        end
    end

    // OUTSTANDING RESULTS
    wire main_counted = main_issue && main_tag[7:6] != KIND_PARTIAL && main_tag != TAG_SCALAR;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_outstanding <= 5'd0;
            s_outstanding <= 5'd0;
        end else begin
            a_outstanding <= a_outstanding + {4'd0, main_counted} - {4'd0, a_result || q_result};
            s_outstanding <= s_outstanding + {4'd0, s_issue} - {4'd0, s_result};
        end
    end

    // S STREAM CONTROL
    wire s_launch = (state == LAUNCH) && s_idle;

    // Row m takes s_mp as column p passes its head and issues as column q passes, or a turn later
    // when the main sequence has the lane.
    wire s_capture = s_active && !s_have_p && head_column == s_p;

    always @(posedge clk) begin
        if (!rst_n) begin
            s_active <= 1'b0;
            s_have_p <= 1'b0;
            s_count <= 3'd0;
        end else if (s_launch) begin
            s_active <= 1'b1;
            s_have_p <= 1'b0;
            s_count <= 3'd0;
        end else if (s_active) begin
            if (s_capture) begin
                s_have_p <= 1'b1;
            end else if (s_issue) begin
                s_have_p <= 1'b0;
                s_count <= s_count + 3'd1;
                if (s_count == size[2:0] - 3'd1) begin
                    s_active <= 1'b0;
                end
            end
        end
    end

    // GATED REGISTER GROUPS
    // Each group loads only in the cycles of its enable, so it needs no hold multiplexer.
    localparam GROUP_PQ = 0;
    localparam GROUP_PP = 1;
    localparam GROUP_QQ = 2;
    localparam GROUP_DIFFERENCE = 3;
    localparam GROUP_ROOT = 4;
    localparam GROUP_ANGLE = 5;
    localparam GROUP_THRESHOLD = 6;
    localparam GROUP_BLOCK_P = 7;
    localparam GROUP_BLOCK_Q = 8;
    localparam GROUP_A_FIRST = 9;
    localparam GROUP_A_SECOND = 10;
    localparam GROUP_S_FIRST = 11;
    localparam GROUP_S_PENDING = 12;
    localparam GROUP_S_LAUNCH = 13;
    localparam GROUP_START = 14;
    localparam GROUP_LARGEST = 15;
    localparam GROUPS = 16;

    wire [GROUPS-1:0] group_enable;
    wire [GROUPS-1:0] group_clk;

    assign group_enable[GROUP_PQ] = (state == CHECK_PQ);
    assign group_enable[GROUP_PP] = (state == CHECK_PP);
    assign group_enable[GROUP_QQ] = (state == CHECK_QQ);
    assign group_enable[GROUP_DIFFERENCE] = (state == SQUARES);
    assign group_enable[GROUP_ROOT] = (state == ROOT_1) || (state == ROOT_2);
    assign group_enable[GROUP_ANGLE] = (state == ANGLE_WAIT) || (state == COSINE_WAIT);
    assign group_enable[GROUP_THRESHOLD] = (state == LEVEL_WAIT);
    assign group_enable[GROUP_BLOCK_P] = a_result && result_item == ITEM_BLOCK_P;
    assign group_enable[GROUP_BLOCK_Q] = a_result && result_item == ITEM_BLOCK_Q;
    assign group_enable[GROUP_A_FIRST] = ((state == COLUMNS) && !phase) || (state == LARGEST) || (state == SELECT);
    assign group_enable[GROUP_A_SECOND] = a_result;
    assign group_enable[GROUP_S_FIRST] = s_capture;
    assign group_enable[GROUP_S_PENDING] = s_result;
    assign group_enable[GROUP_S_LAUNCH] = s_launch;
    assign group_enable[GROUP_START] = (state == IDLE) && start;
    assign group_enable[GROUP_LARGEST] = (state == LARGEST)
                                         && (count == 6'd1 || (count != 6'd0 && $signed(a_first) > $signed(largest)));

    genvar gg;
    generate
        for (gg = 0; gg < GROUPS; gg = gg + 1) begin : g_group
            prc_icg u_gate (
                .clk(clk),
                .enable(group_enable[gg] || !rst_n),
                .test_enable(scan_en),
                .gclk(group_clk[gg])
            );
        end
    endgenerate

    always @(posedge group_clk[GROUP_PQ]) begin
        a_pq <= a_read;
    end

    always @(posedge group_clk[GROUP_PP]) begin
        a_pp <= a_read;
    end

    always @(posedge group_clk[GROUP_QQ]) begin
        a_qq <= a_read;
    end

    always @(posedge group_clk[GROUP_DIFFERENCE]) begin
        difference_negative <= difference[18];
        difference_half <= difference_magnitude[17:1];
        difference_odd <= difference_magnitude[0];
    end

    always @(posedge group_clk[GROUP_ROOT]) begin
        y_root <= rs_y;
        shift_real <= rs_s[4:0] + ((state == ROOT_1) ? 5'd16 : 5'd24);
        shift_imag <= rs_s[4:0] + ((state == ROOT_1) ? 5'd16 : 5'd25);
    end

    always @(posedge group_clk[GROUP_ANGLE]) begin
        cosine <= shifted_real;
        sine <= shifted_imag;
    end

    always @(posedge group_clk[GROUP_THRESHOLD]) begin
        threshold <= result_real[33:0];
    end

    always @(posedge group_clk[GROUP_BLOCK_P]) begin
        block_y1 <= round_imag;
    end

    always @(posedge group_clk[GROUP_BLOCK_Q]) begin
        block_x2 <= round_real;
    end

    always @(posedge group_clk[GROUP_A_FIRST]) begin
        a_first <= a_read;
    end

    always @(posedge group_clk[GROUP_A_SECOND]) begin
        a_second_m <= result_m;
        a_second_data <= round_imag;
    end

    always @(posedge group_clk[GROUP_S_FIRST]) begin
        s_first <= s_head;
    end

    always @(posedge group_clk[GROUP_S_PENDING]) begin
        s_pending_row <= result_m;
        s_p_data <= round_real;
        s_q_data <= round_imag;
    end

    always @(posedge group_clk[GROUP_START]) begin
        size <= k;
        level <= null_level;
    end

    always @(posedge group_clk[GROUP_LARGEST]) begin
        largest <= a_first;
    end

    always @(posedge group_clk[GROUP_S_LAUNCH]) begin
        s_p <= p;
        s_q <= q_index;
        s_cosine <= cosine;
        s_sine <= sine;
    end

    // CONTROL
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            sweep <= 2'd0;
            p <= 3'd0;
            q_index <= 3'd0;
            count <= 6'd0;
            phase <= 1'b0;
            load_row <= 3'd0;
            load_col <= 3'd0;
            row_i <= 3'd0;
            row_j <= 3'd0;
            magnitude_or <= 48'd0;
            exponent <= 6'd0;
            keep <= 8'd0;
            done <= 1'b0;
            kept <= 4'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        magnitude_or <= 48'd0;
                        count <= 6'd0;
                        state <= SCAN;
                    end
                end

                SCAN: begin
                    if (scan_used) begin
                        magnitude_or <= magnitude_or | scan_magnitude;
                    end
                    count <= count + 6'd1;
                    if (count == 6'd14) begin
                        state <= EXPONENT;
                    end
                end

                EXPONENT: begin
                    exponent <= (longest > 6'd14) ? (longest - 6'd14) : 6'd0;
                    count <= 6'd0;
                    load_row <= 3'd0;
                    load_col <= 3'd0;
                    state <= LOAD;
                end

                LOAD: begin
                    count <= count + 6'd1;
                    if (load_diagonal) begin
                        load_row <= 3'd0;
                        load_col <= load_col + 3'd1;
                    end else begin
                        load_row <= load_row + 3'd1;
                    end
                    if (count == 6'd63) begin
                        sweep <= 2'd0;
                        p <= 3'd0;
                        q_index <= 3'd1;
                        count <= 6'd0;
                        state <= (size == 4'd1) ? S_DRAIN : CHECK_PQ;
                    end
                end

                CHECK_PQ: begin
                    state <= CHECK_PP;
                end

                CHECK_PP: begin
                    state <= (a_pq == 18'd0) ? NEXT_PAIR : CHECK_QQ;
                end

                CHECK_QQ: begin
                    count <= 6'd0;
                    state <= SQUARES;
                end

                SQUARES: begin
                    count <= count + 6'd1;
                    if (count[1:0] == 2'd3) begin
                        state <= SQUARES_WAIT;
                    end
                end

                SQUARES_WAIT: begin
                    if (scalar_result) begin
                        state <= ROOT_1;
                    end
                end

                ROOT_1: begin
                    if (rs_out_valid) begin
                        count <= 6'd0;
                        state <= ANGLE;
                    end
                end

                ANGLE: begin
                    count <= count + 6'd1;
                    if (count[1:0] == 2'd2) begin
                        state <= ANGLE_WAIT;
                    end
                end

                ANGLE_WAIT: begin
                    if (scalar_result) begin
                        state <= ANGLE_ROOT;
                    end
                end

                ANGLE_ROOT: begin
                    state <= ROOT_2;
                end

                ROOT_2: begin
                    if (rs_out_valid) begin
                        state <= COSINE;
                    end
                end

                COSINE: begin
                    state <= COSINE_WAIT;
                end

                COSINE_WAIT: begin
                    if (scalar_result) begin
                        count <= 6'd0;
                        state <= LAUNCH;
                    end
                end

                LAUNCH: begin
                    if (s_launch) begin
                        count <= 6'd0;
                        phase <= 1'b0;
                        state <= COLUMNS;
                    end
                end

                COLUMNS: begin
                    phase <= !phase;
                    if (phase) begin
                        count <= count + 6'd1;
                        if (count[3:0] == size - 4'd1) begin
                            state <= COLUMNS_DRAIN;
                        end
                    end
                end

                COLUMNS_DRAIN: begin
                    if (a_idle) begin
                        count <= 6'd0;
                        state <= ROWS;
                    end
                end

                ROWS: begin
                    count <= count + 6'd1;
                    if (count[0]) begin
                        state <= ROWS_DRAIN;
                    end
                end

                ROWS_DRAIN: begin
                    if (a_idle) begin
                        state <= NEXT_PAIR;
                    end
                end

                NEXT_PAIR: begin
                    state <= CHECK_PQ;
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
                        count <= 6'd0;
                        state <= LARGEST;
                    end
                end

                // Diagonal entry i is read in cycle i and compared in cycle i + 1.
                LARGEST: begin
                    count <= count + 6'd1;
                    if (count[3:0] == size) begin
                        state <= LEVEL;
                    end
                end

                LEVEL: begin
                    state <= LEVEL_WAIT;
                end

                LEVEL_WAIT: begin
                    if (scalar_result) begin
                        count <= 6'd0;
                        keep <= 8'd0;
                        state <= SELECT;
                    end
                end

                SELECT: begin
                    for (entry = 0; entry < 8; entry = entry + 1) begin
                        if (count[3:0] == entry[3:0] + 4'd1 && !largest[17] && largest != 18'd0
                            && $signed({a_first, 16'd0}) >= $signed(threshold)) begin
                            keep[entry] <= 1'b1;
                        end
                    end
                    count <= count + 6'd1;
                    if (count[3:0] == size) begin
                        count <= 6'd0;
                        row_i <= 3'd0;
                        row_j <= 3'd0;
                        state <= PRODUCTS;
                    end
                end

                PRODUCTS: begin
                    count <= count + 6'd1;
                    if (count[2:0] == 3'd7) begin
                        count <= 6'd0;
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
                    if (a_idle) begin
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

endmodule
