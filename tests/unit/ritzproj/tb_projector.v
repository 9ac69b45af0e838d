// Unit testbench of the projector and output stage with SRAM models, the w file and the lanes.
`timescale 1ns/1ps
module tb_projector;

    parameter LANES = 2;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          start = 1'b0;
    reg  [1:0]   prg = 2'd0;
    reg  [3:0]   layers = 4'd1;
    wire         done;
    reg  [3:0]   k = 4'd0;
    reg  [3:0]   kept = 4'd0;
    reg  [1151:0] q = 1152'd0;

    wire         bs_ce;
    wire [6:0]   bs_addr;
    wire [63:0]  bs_rdata;
    wire         wg_ce;
    wire         wg_we;
    wire [7:0]   wg_addr;
    wire [127:0] wg_wdata;
    wire [127:0] wg_rdata;
    wire [4:0]   wf_rd_index;
    wire [79:0]  wf_rd_data;
    wire         wf_we;
    wire [4:0]   wf_wr_index;
    wire [79:0]  wf_wr_data;

    wire         rs_valid;
    wire [47:0]  rs_x;
    wire         rs_out_valid;
    wire [16:0]  rs_y;
    wire [5:0]   rs_s;
    wire [17:0]  rs_m18;

    wire [LANES-1:0]    lane_valid;
    wire [2*LANES-1:0]  lane_op;
    wire [LANES-1:0]    lane_conj_a;
    wire [LANES-1:0]    lane_conj_b;
    wire [36*LANES-1:0] lane_a;
    wire [36*LANES-1:0] lane_b;
    wire [80*LANES-1:0] lane_addend;
    wire [8*LANES-1:0]  lane_tag;
    wire [LANES-1:0]    lane_out_valid;
    wire [80*LANES-1:0] lane_out_result;
    wire [8*LANES-1:0]  lane_out_tag;

    always #0.625 clk = ~clk;

    prc_projector #(.LANES(LANES)) dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .start(start), .prg(prg), .layers(layers), .done(done),
        .k(k), .kept(kept), .q(q),
        .bs_ce(bs_ce), .bs_addr(bs_addr), .bs_rdata(bs_rdata),
        .wg_ce(wg_ce), .wg_we(wg_we), .wg_addr(wg_addr), .wg_wdata(wg_wdata), .wg_rdata(wg_rdata),
        .wf_rd_index(wf_rd_index), .wf_rd_data(wf_rd_data), .wf_we(wf_we), .wf_wr_index(wf_wr_index),
        .wf_wr_data(wf_wr_data),
        .rs_valid(rs_valid), .rs_x(rs_x), .rs_out_valid(rs_out_valid), .rs_y(rs_y), .rs_s(rs_s), .rs_m18(rs_m18),
        .lane_valid(lane_valid), .lane_op(lane_op), .lane_conj_a(lane_conj_a), .lane_conj_b(lane_conj_b),
        .lane_a(lane_a), .lane_b(lane_b), .lane_addend(lane_addend), .lane_tag(lane_tag),
        .lane_out_valid(lane_out_valid), .lane_out_result(lane_out_result), .lane_out_tag(lane_out_tag)
    );

    sram_128x64 u_basis (
        .clk(clk), .ce(bs_ce), .we(1'b0), .addr(bs_addr), .wdata(64'd0), .rdata(bs_rdata)
    );

    sram_256x128 u_weight (
        .clk(clk), .ce(wg_ce), .we(wg_we), .addr(wg_addr), .wdata(wg_wdata), .rdata(wg_rdata)
    );

    prc_wfile #(.PORTS(1)) u_wfile (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .rd_index(wf_rd_index), .rd_data(wf_rd_data),
        .wr_enable(wf_we), .wr_index(wf_wr_index), .wr_data(wf_wr_data)
    );

    prc_rsqrt u_rsqrt (
        .clk(clk), .rst_n(rst_n), .in_valid(rs_valid), .in_x(rs_x),
        .out_valid(rs_out_valid), .out_y(rs_y), .out_s(rs_s), .out_m18(rs_m18)
    );

    genvar gl;
    generate
        for (gl = 0; gl < LANES; gl = gl + 1) begin : g_lane
            prc_mac_lane u_lane (
                .clk(clk), .rst_n(rst_n), .in_valid(lane_valid[gl]), .in_op(lane_op[2*gl +: 2]),
                .in_conj_a(lane_conj_a[gl]), .in_conj_b(lane_conj_b[gl]),
                .in_a(lane_a[36*gl +: 36]), .in_b(lane_b[36*gl +: 36]), .in_addend(lane_addend[80*gl +: 80]),
                .in_tag(lane_tag[8*gl +: 8]), .out_valid(lane_out_valid[gl]),
                .out_result(lane_out_result[80*gl +: 80]), .out_tag(lane_out_tag[8*gl +: 8])
            );
        end
    endgenerate

    reg [127:0] expected [0:255];
    reg [63:0]  word64;
    reg [127:0] word128;
    integer file;
    integer status;
    integer index;
    integer errors;
    integer cases;
    integer cycles;
    integer case_prg;
    integer case_layers;
    integer case_k;
    integer case_kept;
    reg [1151:0] case_q;

    initial begin
        file = $fopen("projector_cases.hex", "r");
        errors = 0;
        cases = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        while (!$feof(file)) begin
            status = $fscanf(file, "%h %h %h %h\n", case_prg, case_layers, case_k, case_kept);
            if (status == 4) begin
                status = $fscanf(file, "%h\n", case_q);
                for (index = 0; index < 128; index = index + 1) begin
                    status = $fscanf(file, "%h\n", word64);
                    u_basis.u_ram.memory[index] = word64;
                end
                for (index = 0; index < 256; index = index + 1) begin
                    status = $fscanf(file, "%h\n", word128);
                    u_weight.u_ram.memory[index] = word128;
                end
                for (index = 0; index < 256; index = index + 1) begin
                    status = $fscanf(file, "%h\n", word128);
                    expected[index] = word128;
                end
                prg <= case_prg;
                layers <= case_layers;
                k <= case_k;
                kept <= case_kept;
                q <= case_q;
                @(posedge clk);
                start <= 1'b1;
                @(posedge clk);
                start <= 1'b0;
                cycles = 1;
                while (!done) begin
                    @(posedge clk);
                    cycles = cycles + 1;
                    if (cycles > 100000) begin
                        $display("FAIL projector case %0d: no done", cases);
                        $finish;
                    end
                end
                repeat (4) @(posedge clk);
                for (index = 0; index < 256; index = index + 1) begin
                    if (u_weight.u_ram.memory[index] !== expected[index]) begin
                        if (errors < 20) $display("projector case %0d word %0d: %h expected %h", cases, index,
                            u_weight.u_ram.memory[index], expected[index]);
                        errors = errors + 1;
                    end
                end
                $display("projector case %0d K %0d kept %0d layers %0d cycles %0d", cases, case_k, case_kept,
                    case_layers, cycles);
                cases = cases + 1;
            end
        end
        $fclose(file);
        if (errors == 0) $display("PASS projector LANES %0d, %0d cases", LANES, cases);
        else $display("FAIL projector LANES %0d, %0d errors", LANES, errors);
        $finish;
    end

endmodule
