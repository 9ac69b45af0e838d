// Projector: removes the kept subspace from each layer column and rescales it.
module prc_projector #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  start,
    input  wire [1:0]            prg,
    input  wire [3:0]            layers,
    output reg                   done,
    input  wire [3:0]            k,
    input  wire [3:0]            kept,
    input  wire [1151:0]         q,

    output reg                   bs_ce,
    output reg  [6:0]            bs_addr,
    input  wire [63:0]           bs_rdata,

    output reg                   wg_ce,
    output reg                   wg_we,
    output reg  [7:0]            wg_addr,
    output wire [127:0]          wg_wdata,
    input  wire [127:0]          wg_rdata,

    output reg  [4:0]            wf_rd_index,
    input  wire [79:0]           wf_rd_data,
    output reg                   wf_we,
    output reg  [4:0]            wf_wr_index,
    output reg  [79:0]           wf_wr_data,

    output reg                   rs_valid,
    output reg  [47:0]           rs_x,
    input  wire                  rs_out_valid,
    input  wire [16:0]           rs_y,
    input  wire [5:0]            rs_s,
    input  wire [17:0]           rs_m18,

    output reg  [LANES-1:0]      lane_valid,
    output reg  [2*LANES-1:0]    lane_op,
    output reg  [LANES-1:0]      lane_conj_a,
    output reg  [LANES-1:0]      lane_conj_b,
    output reg  [36*LANES-1:0]   lane_a,
    output reg  [36*LANES-1:0]   lane_b,
    output reg  [80*LANES-1:0]   lane_addend,
    output reg  [8*LANES-1:0]    lane_tag,
    input  wire [LANES-1:0]      lane_out_valid,
    input  wire [80*LANES-1:0]   lane_out_result,
    input  wire [8*LANES-1:0]    lane_out_tag
);

    // Two lanes share each basis word (two elements), so a third lane stays idle here.
    localparam USED = (LANES > 1) ? 2 : 1;

    // STATES
    localparam IDLE      = 4'd0;
    localparam READ      = 4'd1;
    localparam D_STREAM  = 4'd2;
    localparam E_STREAM  = 4'd3;
    localparam X_STREAM  = 4'd4;
    localparam NP_STREAM = 4'd5;
    localparam DRAIN     = 4'd6;
    localparam GAIN      = 4'd7;
    localparam GAIN_WAIT = 4'd8;
    localparam GAIN_RUN  = 4'd9;
    localparam OUT       = 4'd10;
    localparam OUT_WAIT  = 4'd11;

    // TAG KINDS
    localparam KIND_PARTIAL = 3'd0;
    localparam KIND_NX = 3'd1;
    localparam KIND_D = 3'd2;
    localparam KIND_E = 3'd3;
    localparam KIND_X = 3'd4;
    localparam KIND_NP = 3'd5;
    localparam KIND_OUT = 3'd6;

    integer depth;

    reg [3:0] state;
    reg [3:0] after_drain;
    reg [1:0] column_prg;
    reg [3:0] layer_count;
    reg [2:0] layer;
    reg [3:0] size;
    reg       project;              // subspace in use for this PRG
    reg [7:0] counter;
    reg [2:0] stage;
    reg [2:0] group;
    reg [5:0] pending;
    reg [5:0] xr_pending;
    reg       nx_root_busy;         // root of nx requested, not yet back
    reg [4:0] out_count;
    reg [3:0] beat_count;

    // GROUPS AND CHAINS
    wire [3:0] group_total = (USED == 2) ? ({1'b0, size[3:1]} + {3'd0, size[0]}) : size;
    wire [2:0] last_group = group_total[2:0] - 3'd1;
    wire [2:0] last_stage = (USED == 2 && size == 4'd1) ? 3'd1 : (size[2:0] - 3'd1);
    wire [4:0] last_chain = (USED == 2) ? 5'd15 : 5'd31;

    // D AND E STORAGE
    // e is kept negated (clampsym makes that exact), so x' is one addend-and-accumulate chain.
    wire [35:0] d_value [0:7];
    wire [35:0] e_negated [0:7];

    // STAGE 0 CONTROL
    // Stage k of the control runs k cycles behind stage 0. Lane 1 issues from stage 5, one cycle
    // behind lane 0, so that the w file's single read port serves the elements and addends of both.
    // The w file is read at stage 2 and its data registered here, so it is used from stage 3.
    reg        c0_valid;
    reg        c0_first;
    reg        c0_last;
    reg        c0_active;
    reg        c0_read;
    reg        c0_phase_d;
    reg [2:0]  c0_index;            // vector group in D, basis vector in X
    reg [4:0]  c0_position;         // element in D, chain in X
    reg [6:0]  c0_address;

    reg        c_valid [1:5];
    reg        c_first [1:5];
    reg        c_last [1:5];
    reg        c_active [1:5];
    reg        c_read [1:5];
    reg        c_phase_d [1:5];
    reg [2:0]  c_index [1:5];
    reg [4:0]  c_position [1:5];

    wire [4:0] d_element = counter[4:0];
    wire       d_lane = (USED == 2) ? d_element[0] : 1'b0;
    wire [2:0] d_vector = (USED == 2) ? {group[1:0], d_lane} : group;
    wire [4:0] x_chain = counter[4:0];
    wire [3:0] x_word = (USED == 2) ? x_chain[3:0] : x_chain[4:1];

    always @(*) begin
        c0_valid = 1'b0;
        c0_first = 1'b0;
        c0_last = 1'b0;
        c0_active = 1'b0;
        c0_read = 1'b0;
        c0_phase_d = 1'b0;
        c0_index = 3'd0;
        c0_position = 5'd0;
        c0_address = 7'd0;
        if (state == D_STREAM) begin
            c0_valid = 1'b1;
            c0_active = 1'b1;
            c0_phase_d = 1'b1;
            c0_first = (d_element == 5'd0);
            c0_last = (d_element == 5'd31);
            c0_read = ({1'b0, d_vector} < size) && (USED == 2 || !d_element[0]);
            c0_index = group;
            c0_position = d_element;
            c0_address = {d_vector, d_element[4:1]};
        end else if (state == X_STREAM) begin
            c0_valid = 1'b1;
            c0_active = ({1'b0, stage} < size);
            c0_first = (stage == 3'd0);
            c0_last = ({1'b0, stage} == size - 4'd1);
            c0_read = c0_active;
            c0_index = stage;
            c0_position = x_chain;
            c0_address = {stage, x_word};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (depth = 1; depth <= 5; depth = depth + 1) begin
                c_valid[depth] <= 1'b0;
            end
        end else begin
            c_valid[1] <= c0_valid;
            for (depth = 2; depth <= 5; depth = depth + 1) begin
                c_valid[depth] <= c_valid[depth-1];
            end
        end
    end

    // The rest of each stage is used only with its valid, so it has no reset.
    always @(posedge clk) begin
        c_first[1] <= c0_first;
        c_last[1] <= c0_last;
        c_active[1] <= c0_active;
        c_read[1] <= c0_read;
        c_phase_d[1] <= c0_phase_d;
        c_index[1] <= c0_index;
        c_position[1] <= c0_position;
        for (depth = 2; depth <= 5; depth = depth + 1) begin
            c_first[depth] <= c_first[depth-1];
            c_last[depth] <= c_last[depth-1];
            c_active[depth] <= c_active[depth-1];
            c_read[depth] <= c_read[depth-1];
            c_phase_d[depth] <= c_phase_d[depth-1];
            c_index[depth] <= c_index[depth-1];
            c_position[depth] <= c_position[depth-1];
        end
    end

    wire pipeline_busy = c_valid[1] || c_valid[2] || c_valid[3] || c_valid[4] || c_valid[5];

    // BASIS WORDS, ELEMENTS AND ADDENDS
    reg [79:0] wf_data;
    reg [63:0] word_0;
    reg [63:0] word_1;
    reg [63:0] word_0_delayed;
    reg [35:0] x_element;
    reg [35:0] x_element_delayed;
    reg [79:0] addend_0;
    reg [79:0] addend_1;

    always @(posedge clk) begin
        wf_data <= wf_rd_data;
        word_0_delayed <= word_0;
        x_element <= {{2{wf_data[69]}}, wf_data[69:54], {2{wf_data[29]}}, wf_data[29:14]};
        x_element_delayed <= x_element;
        if (c_valid[3] && c_read[3]) begin
            if (c_phase_d[3] && USED == 2 && c_position[3][0]) begin
                word_1 <= bs_rdata;
            end else begin
                word_0 <= bs_rdata;
            end
        end
        if (c_valid[3] && c_first[3] && !c_phase_d[3]) begin
            addend_0 <= wf_data;
        end
        if (c_valid[4] && c_first[4] && !c_phase_d[4]) begin
            addend_1 <= wf_data;
        end
    end

    // COLUMN ELEMENT FROM THE WEIGHT BEAT
    wire [4:0]  read_element = counter[4:0] - 5'd3;
    wire [31:0] read_word = wg_rdata[32*read_element[1:0] +: 32];
    wire [35:0] read_x = {{2{read_word[31]}}, read_word[31:16], {2{read_word[15]}}, read_word[15:0]};
    wire        read_issue = (state == READ) && (counter >= 8'd3);

    // XR STREAM
    reg         xr_read;
    reg  [4:0]  xr_read_element;
    reg         xr_request;
    reg  [4:0]  xr_element;
    wire        xr_valid;
    wire [7:0]  xr_tag;
    wire [35:0] xr_value;
    wire        xr_issue = (state == NP_STREAM || state == OUT) && (counter < 8'd32);

    prc_round_clamp #(.SHIFT(14), .SYMMETRIC(1)) u_round_xr (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(xr_request),
        .in_tag({3'd0, xr_element}),
        .in_value(wf_data),
        .out_valid(xr_valid),
        .out_tag(xr_tag),
        .out_value(xr_value)
    );

    wire xr_for_norm = xr_valid && (state == NP_STREAM || state == DRAIN);
    wire xr_for_output = xr_valid && !xr_for_norm;
    wire [17:0] gain;

    // Q ROW ENTRIES
    // Q is symmetric, so its rows are read from the 36 entries of the upper triangle.
    function [5:0] upper_index;
        input [2:0] row;
        input [2:0] col;
        reg   [2:0] high;
        reg   [2:0] low;
        begin
            high = (row > col) ? row : col;
            low = (row > col) ? col : row;
            case (high)
                3'd0: upper_index = 6'd0 + {3'd0, low};
                3'd1: upper_index = 6'd1 + {3'd0, low};
                3'd2: upper_index = 6'd3 + {3'd0, low};
                3'd3: upper_index = 6'd6 + {3'd0, low};
                3'd4: upper_index = 6'd10 + {3'd0, low};
                3'd5: upper_index = 6'd15 + {3'd0, low};
                3'd6: upper_index = 6'd21 + {3'd0, low};
                default: upper_index = 6'd28 + {3'd0, low};
            endcase
        end
    endfunction

    wire [17:0] q_upper [0:35];

    genvar gr;
    genvar gc;
    generate
        for (gc = 0; gc < 8; gc = gc + 1) begin : g_upper_col
            for (gr = 0; gr <= gc; gr = gr + 1) begin : g_upper_row
                assign q_upper[gc*(gc+1)/2 + gr] = q[18*(8*gr+gc) +: 18];
            end
        end
    endgenerate

    wire [2:0]  e_row_0 = (USED == 2) ? {group[1:0], 1'b0} : group;
    wire [2:0]  e_row_1 = {group[1:0], 1'b1};
    wire [17:0] q_entry_0 = q_upper[upper_index(e_row_0, stage)];
    wire [17:0] q_entry_1 = q_upper[upper_index(e_row_1, stage)];
    wire        e_last = ({1'b0, stage} == size - 4'd1);

    // LANE ISSUE
    reg        issue_valid_0;
    reg [1:0]  issue_op_0;
    reg        issue_conj_a_0;
    reg        issue_conj_b_0;
    reg [35:0] issue_a_0;
    reg [35:0] issue_b_0;
    reg [79:0] issue_addend_0;
    reg [7:0]  issue_tag_0;
    reg        issue_valid_1;
    reg [1:0]  issue_op_1;
    reg        issue_conj_a_1;
    reg [35:0] issue_a_1;
    reg [35:0] issue_b_1;
    reg [79:0] issue_addend_1;
    reg [7:0]  issue_tag_1;

    wire [2:0] d_vector_0 = (USED == 2) ? {c_index[4][1:0], 1'b0} : c_index[4];
    wire [2:0] d_vector_1 = {c_index[5][1:0], 1'b1};
    wire [4:0] x_element_0 = (USED == 2) ? {c_position[4][3:0], 1'b0} : c_position[4];
    wire [4:0] x_element_1 = {c_position[5][3:0], 1'b1};
    wire       half_0 = (USED == 2) ? (c_phase_d[4] & c_position[4][0]) : c_position[4][0];
    wire [31:0] basis_0 = half_0 ? word_0[63:32] : word_0[31:0];
    wire [31:0] basis_1 = c_phase_d[5] ? (c_position[5][0] ? word_1[63:32] : word_1[31:0]) : word_0_delayed[63:32];
    wire [35:0] basis_wide_0 = {{2{basis_0[31]}}, basis_0[31:16], {2{basis_0[15]}}, basis_0[15:0]};
    wire [35:0] basis_wide_1 = {{2{basis_1[31]}}, basis_1[31:16], {2{basis_1[15]}}, basis_1[15:0]};

    always @(*) begin
        issue_valid_0 = 1'b0;
        issue_op_0 = 2'd1;
        issue_conj_a_0 = 1'b0;
        issue_conj_b_0 = 1'b0;
        issue_a_0 = 36'd0;
        issue_b_0 = 36'd0;
        issue_addend_0 = 80'd0;
        issue_tag_0 = 8'd0;
        issue_valid_1 = 1'b0;
        issue_op_1 = 2'd1;
        issue_conj_a_1 = 1'b0;
        issue_a_1 = 36'd0;
        issue_b_1 = 36'd0;
        issue_addend_1 = 80'd0;
        issue_tag_1 = 8'd0;

        if (read_issue) begin
            issue_valid_0 = 1'b1;
            issue_op_0 = (read_element == 5'd0) ? 2'd0 : 2'd1;
            issue_conj_b_0 = 1'b1;
            issue_a_0 = read_x;
            issue_b_0 = read_x;
            issue_tag_0 = {(read_element == 5'd31) ? KIND_NX : KIND_PARTIAL, read_element};
        end

        if (c_valid[4] && c_phase_d[4] && {1'b0, d_vector_0} < size) begin
            issue_valid_0 = 1'b1;
            issue_op_0 = c_first[4] ? 2'd0 : 2'd1;
            issue_conj_a_0 = 1'b1;
            issue_a_0 = basis_wide_0;
            issue_b_0 = x_element;
            issue_tag_0 = {c_last[4] ? KIND_D : KIND_PARTIAL, 2'd0, d_vector_0};
        end

        if (USED == 2 && c_valid[5] && c_phase_d[5] && {1'b0, d_vector_1} < size) begin
            issue_valid_1 = 1'b1;
            issue_op_1 = c_first[5] ? 2'd0 : 2'd1;
            issue_conj_a_1 = 1'b1;
            issue_a_1 = basis_wide_1;
            issue_b_1 = x_element_delayed;
            issue_tag_1 = {c_last[5] ? KIND_D : KIND_PARTIAL, 2'd0, d_vector_1};
        end

        if (state == E_STREAM) begin
            issue_valid_0 = ({1'b0, e_row_0} < size);
            issue_op_0 = (stage == 3'd0) ? 2'd0 : 2'd1;
            issue_a_0 = d_value[stage];
            issue_b_0 = {18'd0, q_entry_0};
            issue_tag_0 = {e_last ? KIND_E : KIND_PARTIAL, 2'd0, e_row_0};
            issue_valid_1 = (USED == 2) && ({1'b0, e_row_1} < size);
            issue_op_1 = (stage == 3'd0) ? 2'd0 : 2'd1;
            issue_a_1 = d_value[stage];
            issue_b_1 = {18'd0, q_entry_1};
            issue_tag_1 = {e_last ? KIND_E : KIND_PARTIAL, 2'd0, e_row_1};
        end

        if (c_valid[4] && !c_phase_d[4] && c_active[4]) begin
            issue_valid_0 = 1'b1;
            issue_op_0 = c_first[4] ? 2'd3 : 2'd1;
            issue_a_0 = basis_wide_0;
            issue_b_0 = e_negated[c_index[4]];
            issue_addend_0 = addend_0;
            issue_tag_0 = {c_last[4] ? KIND_X : KIND_PARTIAL, x_element_0};
        end

        if (USED == 2 && c_valid[5] && !c_phase_d[5] && c_active[5]) begin
            issue_valid_1 = 1'b1;
            issue_op_1 = c_first[5] ? 2'd3 : 2'd1;
            issue_a_1 = basis_wide_1;
            issue_b_1 = e_negated[c_index[5]];
            issue_addend_1 = addend_1;
            issue_tag_1 = {c_last[5] ? KIND_X : KIND_PARTIAL, x_element_1};
        end

        if (xr_for_norm) begin
            issue_valid_0 = 1'b1;
            issue_op_0 = (xr_tag[4:0] == 5'd0) ? 2'd0 : 2'd1;
            issue_conj_b_0 = 1'b1;
            issue_a_0 = xr_value;
            issue_b_0 = xr_value;
            issue_tag_0 = {(xr_tag[4:0] == 5'd31) ? KIND_NP : KIND_PARTIAL, xr_tag[4:0]};
        end

        if (xr_for_output) begin
            issue_valid_0 = 1'b1;
            issue_op_0 = 2'd0;
            issue_a_0 = xr_value;
            issue_b_0 = {18'd0, gain};
            issue_tag_0 = {KIND_OUT, xr_tag[4:0]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= {LANES{1'b0}};
            lane_op <= {(2*LANES){1'b0}};
            lane_conj_a <= {LANES{1'b0}};
            lane_conj_b <= {LANES{1'b0}};
            lane_a <= {(36*LANES){1'b0}};
            lane_b <= {(36*LANES){1'b0}};
            lane_addend <= {(80*LANES){1'b0}};
            lane_tag <= {(8*LANES){1'b0}};
        end else begin
            lane_valid <= {LANES{1'b0}};
            lane_valid[0] <= issue_valid_0;
            lane_op[1:0] <= issue_op_0;
            lane_conj_a[0] <= issue_conj_a_0;
            lane_conj_b[0] <= issue_conj_b_0;
            lane_a[35:0] <= issue_a_0;
            lane_b[35:0] <= issue_b_0;
            lane_addend[79:0] <= issue_addend_0;
            lane_tag[7:0] <= issue_tag_0;
            if (USED == 2) begin
                lane_valid[USED-1] <= issue_valid_1;
                lane_op[2*(USED-1) +: 2] <= issue_op_1;
                lane_conj_a[USED-1] <= issue_conj_a_1;
                lane_a[36*(USED-1) +: 36] <= issue_a_1;
                lane_b[36*(USED-1) +: 36] <= issue_b_1;
                lane_addend[80*(USED-1) +: 80] <= issue_addend_1;
                lane_tag[8*(USED-1) +: 8] <= issue_tag_1;
            end
        end
    end

    // LANE RESULTS
    // Lane results are taken only while busy, because the lanes serve other units in between.
    wire [LANES-1:0] own_valid = lane_out_valid & {LANES{state != IDLE}};
    wire [79:0] result_0 = lane_out_result[79:0];
    wire [79:0] result_1 = lane_out_result[80*(USED-1) +: 80];
    wire [2:0]  kind_0 = lane_out_tag[7:5];
    wire [2:0]  kind_1 = lane_out_tag[8*(USED-1)+5 +: 3];
    wire        valid_1 = (USED == 2) && own_valid[USED-1];
    wire        final_x_0 = own_valid[0] && kind_0 == KIND_X;
    wire        final_x_1 = valid_1 && kind_1 == KIND_X;

    wire        round_valid_0;
    wire [7:0]  round_tag_0;
    wire [35:0] round_value_0;
    wire        round_valid_1;
    wire [7:0]  round_tag_1;
    wire [35:0] round_value_1;

    prc_round_clamp #(.SHIFT(16), .SYMMETRIC(1)) u_round_0 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(own_valid[0] && (kind_0 == KIND_D || kind_0 == KIND_E)),
        .in_tag(lane_out_tag[7:0]),
        .in_value(result_0),
        .out_valid(round_valid_0),
        .out_tag(round_tag_0),
        .out_value(round_value_0)
    );

    generate
        if (USED == 2) begin : g_round_second
            prc_round_clamp #(.SHIFT(16), .SYMMETRIC(1)) u_round_1 (
                .clk(clk),
                .rst_n(rst_n),
                .in_valid(valid_1 && (kind_1 == KIND_D || kind_1 == KIND_E)),
                .in_tag(lane_out_tag[8*(USED-1) +: 8]),
                .in_value(result_1),
                .out_valid(round_valid_1),
                .out_tag(round_tag_1),
                .out_value(round_value_1)
            );
        end else begin : g_round_single
            assign round_valid_1 = 1'b0;
            assign round_tag_1 = 8'd0;
            assign round_value_1 = 36'd0;
        end
    endgenerate

    // Each entry has its own clock gate. Entries are always written before they are read.
    wire d_write_0 = round_valid_0 && round_tag_0[7:5] == KIND_D;
    wire d_write_1 = round_valid_1 && round_tag_1[7:5] == KIND_D;
    wire e_write_0 = round_valid_0 && round_tag_0[7:5] == KIND_E;
    wire e_write_1 = round_valid_1 && round_tag_1[7:5] == KIND_E;
    wire [35:0] negated_0 = {18'd0 - round_value_0[35:18], 18'd0 - round_value_0[17:0]};
    wire [35:0] negated_1 = {18'd0 - round_value_1[35:18], 18'd0 - round_value_1[17:0]};

    genvar gv;
    generate
        for (gv = 0; gv < 8; gv = gv + 1) begin : g_vector
            wire       d_first = d_write_0 && round_tag_0[2:0] == gv;
            wire       d_second = d_write_1 && round_tag_1[2:0] == gv;
            wire       e_first = e_write_0 && round_tag_0[2:0] == gv;
            wire       e_second = e_write_1 && round_tag_1[2:0] == gv;
            wire       d_clk;
            wire       e_clk;
            reg [35:0] d_entry;
            reg [35:0] e_entry;

            prc_icg u_d_gate (
                .clk(clk),
                .enable(d_first || d_second || !rst_n),
                .test_enable(scan_en),
                .gclk(d_clk)
            );

            prc_icg u_e_gate (
                .clk(clk),
                .enable(e_first || e_second || !rst_n),
                .test_enable(scan_en),
                .gclk(e_clk)
            );

            always @(posedge d_clk) begin
                d_entry <= d_second ? round_value_1 : round_value_0;
            end

            always @(posedge e_clk) begin
                e_entry <= e_second ? negated_1 : negated_0;
            end

            assign d_value[gv] = d_entry;
            assign e_negated[gv] = e_entry;
        end
    endgenerate

    // PENDING FINAL RESULTS
    wire final_issue_0 = issue_valid_0 && (issue_tag_0[7:5] != KIND_PARTIAL);
    wire final_issue_1 = issue_valid_1 && (issue_tag_1[7:5] != KIND_PARTIAL);
    wire final_done_0 = (own_valid[0] && (kind_0 == KIND_NX || kind_0 == KIND_NP || kind_0 == KIND_X
                                          || kind_0 == KIND_OUT))
                        || round_valid_0;
    wire final_done_1 = (valid_1 && kind_1 == KIND_X) || round_valid_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 6'd0;
            xr_pending <= 6'd0;
        end else begin
            pending <= pending + {5'd0, final_issue_0} + {5'd0, final_issue_1}
                       - {5'd0, final_done_0} - {5'd0, final_done_1};
            xr_pending <= xr_pending + {5'd0, xr_issue} - {5'd0, xr_valid};
        end
    end

    // NORMS
    reg [39:0] nx;
    reg [39:0] np;
    reg [16:0] nx_y;
    reg [5:0]  nx_s;
    reg [17:0] nx_m18;
    reg [16:0] np_y;
    reg [5:0]  np_s;
    reg        gain_start;
    wire       gain_done;

    always @(posedge clk) begin
        if (own_valid[0] && kind_0 == KIND_NX) begin
            nx <= result_0[39:0];
        end
        if (own_valid[0] && kind_0 == KIND_NP) begin
            np <= result_0[39:0];
        end
    end

    // OUTPUT STAGE
    // Lane 0 multiplies each element by the gain, and the output stage rounds and wraps the products.
    wire        out_valid;
    wire [15:0] out_real;
    wire [15:0] out_imag;

    prc_output_stage u_output_stage (
        .clk(clk),
        .rst_n(rst_n),
        .gain_start(gain_start),
        .nx(nx),
        .np(np),
        .nx_y(nx_y),
        .nx_s(nx_s),
        .nx_m18(nx_m18),
        .np_y(np_y),
        .np_s(np_s),
        .gain_done(gain_done),
        .gain(gain),
        .in_valid(own_valid[0] && kind_0 == KIND_OUT),
        .in_real(result_0[39:0]),
        .in_imag(result_0[79:40]),
        .out_valid(out_valid),
        .out_real(out_real),
        .out_imag(out_imag)
    );

    // MEMORY PORTS
    // The four elements of an output beat collect in slots with clock gates, which take zero during reset.
    wire [31:0] slot_data = rst_n ? {out_imag, out_real} : 32'd0;
    wire [31:0] slot [0:3];

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : g_slot
            wire       slot_clk;
            reg [31:0] element;

            prc_icg u_gate (
                .clk(clk),
                .enable((out_valid && out_count[1:0] == gb) || !rst_n),
                .test_enable(scan_en),
                .gclk(slot_clk)
            );

            always @(posedge slot_clk) begin
                element <= slot_data;
            end

            assign slot[gb] = element;
        end
    endgenerate

    assign wg_wdata = {slot[3], slot[2], slot[1], slot[0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            bs_ce <= 1'b0;
            bs_addr <= 7'd0;
            wg_ce <= 1'b0;
            wg_we <= 1'b0;
            wg_addr <= 8'd0;
            wf_rd_index <= 5'd0;
            wf_we <= 1'b0;
            wf_wr_index <= 5'd0;
            wf_wr_data <= 80'd0;
            xr_read <= 1'b0;
            xr_read_element <= 5'd0;
            xr_request <= 1'b0;
            xr_element <= 5'd0;
            out_count <= 5'd0;
            beat_count <= 4'd0;
        end else begin
            bs_ce <= c0_read;
            bs_addr <= c0_address;

            wg_ce <= 1'b0;
            wg_we <= 1'b0;
            if (state == READ && counter[1:0] == 2'd0 && counter < 8'd32) begin
                wg_ce <= 1'b1;
                wg_addr <= {column_prg, layer, counter[4:2]};
            end
            if (state == OUT && counter == 8'd0) begin
                out_count <= 5'd0;
                beat_count <= 4'd0;
            end else if (out_valid) begin
                out_count <= out_count + 5'd1;
                if (out_count[1:0] == 2'd3) begin
                    wg_ce <= 1'b1;
                    wg_we <= 1'b1;
                    wg_addr <= {column_prg, layer, out_count[4:2]};
                    beat_count <= beat_count + 4'd1;
                end
            end

            if (c_valid[1] && c_phase_d[1]) begin
                wf_rd_index <= c_position[1];
            end else if (c_valid[1] && c_first[1]) begin
                wf_rd_index <= (USED == 2) ? {c_position[1][3:0], 1'b0} : c_position[1];
            end else if (USED == 2 && c_valid[2] && c_first[2] && !c_phase_d[2]) begin
                wf_rd_index <= {c_position[2][3:0], 1'b1};
            end else if (xr_issue) begin
                wf_rd_index <= counter[4:0];
            end
            xr_read <= xr_issue;
            xr_read_element <= counter[4:0];
            xr_request <= xr_read;
            xr_element <= xr_read_element;

            // The write data is taken only with wf_we, so it is loaded every cycle without a hold.
            wf_we <= read_issue || final_x_0 || final_x_1;
            if (read_issue) begin
                wf_wr_index <= read_element;
                wf_wr_data <= {{10{read_x[35]}}, read_x[33:18], 14'd0, {10{read_x[17]}}, read_x[15:0], 14'd0};
            end else if (final_x_0) begin
                wf_wr_index <= lane_out_tag[4:0];
                wf_wr_data <= result_0;
            end else begin
                wf_wr_index <= lane_out_tag[8*(USED-1) +: 5];
                wf_wr_data <= result_1;
            end
        end
    end

    // CONTROL
    wire drained = !pipeline_busy && pending == 6'd0 && xr_pending == 6'd0 && !wf_we;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            after_drain <= IDLE;
            column_prg <= 2'd0;
            layer_count <= 4'd0;
            layer <= 3'd0;
            size <= 4'd0;
            project <= 1'b0;
            counter <= 8'd0;
            stage <= 3'd0;
            group <= 3'd0;
            nx_root_busy <= 1'b0;
            nx_y <= 17'd0;
            nx_s <= 6'd0;
            nx_m18 <= 18'd0;
            np_y <= 17'd0;
            np_s <= 6'd0;
            gain_start <= 1'b0;
            rs_valid <= 1'b0;
            rs_x <= 48'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            rs_valid <= 1'b0;
            gain_start <= 1'b0;

            // The root of nx is taken as soon as the column's norm is known, while the projection runs.
            if (own_valid[0] && kind_0 == KIND_NX) begin
                rs_valid <= 1'b1;
                rs_x <= {8'd0, result_0[39:0]};
                nx_root_busy <= 1'b1;
            end
            if (nx_root_busy && rs_out_valid) begin
                nx_y <= rs_y;
                nx_s <= rs_s;
                nx_m18 <= rs_m18;
                nx_root_busy <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        column_prg <= prg;
                        layer_count <= layers;
                        layer <= 3'd0;
                        size <= k;
                        project <= (k != 4'd0) && (kept != 4'd0);
                        counter <= 8'd0;
                        state <= READ;
                    end
                end

                READ: begin
                    counter <= counter + 8'd1;
                    if (counter == 8'd34) begin
                        counter <= 8'd0;
                        stage <= 3'd0;
                        group <= 3'd0;
                        state <= project ? D_STREAM : NP_STREAM;
                    end
                end

                D_STREAM: begin
                    counter <= counter + 8'd1;
                    if (counter[4:0] == 5'd31) begin
                        counter <= 8'd0;
                        group <= group + 3'd1;
                        if (group == last_group) begin
                            group <= 3'd0;
                            after_drain <= E_STREAM;
                            state <= DRAIN;
                        end
                    end
                end

                E_STREAM: begin
                    stage <= stage + 3'd1;
                    if (e_last) begin
                        stage <= 3'd0;
                        group <= group + 3'd1;
                        if (group == last_group) begin
                            group <= 3'd0;
                            after_drain <= X_STREAM;
                            state <= DRAIN;
                        end
                    end
                end

                X_STREAM: begin
                    stage <= stage + 3'd1;
                    if (stage == last_stage) begin
                        stage <= 3'd0;
                        counter <= counter + 8'd1;
                        if (counter[4:0] == last_chain) begin
                            counter <= 8'd0;
                            after_drain <= NP_STREAM;
                            state <= DRAIN;
                        end
                    end
                end

                NP_STREAM: begin
                    counter <= counter + 8'd1;
                    if (counter == 8'd31) begin
                        counter <= 8'd0;
                        after_drain <= GAIN;
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (drained) begin
                        counter <= 8'd0;
                        state <= after_drain;
                    end
                end

                // The rsqrt unit takes one request at a time, so np waits for the root of nx.
                GAIN: begin
                    if (!nx_root_busy) begin
                        rs_valid <= 1'b1;
                        rs_x <= {8'd0, np};
                        state <= GAIN_WAIT;
                    end
                end

                GAIN_WAIT: begin
                    if (rs_out_valid) begin
                        np_y <= rs_y;
                        np_s <= rs_s;
                        gain_start <= 1'b1;
                        state <= GAIN_RUN;
                    end
                end

                GAIN_RUN: begin
                    if (gain_done) begin
                        counter <= 8'd0;
                        after_drain <= OUT;
                        state <= OUT;
                    end
                end

                OUT: begin
                    counter <= counter + 8'd1;
                    if (counter == 8'd32) begin
                        state <= OUT_WAIT;
                    end
                end

                OUT_WAIT: begin
                    if (beat_count == 4'd8 && !wg_ce) begin
                        counter <= 8'd0;
                        layer <= layer + 3'd1;
                        if ({1'b0, layer} == layer_count - 4'd1) begin
                            done <= 1'b1;
                            state <= IDLE;
                        end else begin
                            state <= READ;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
