// Unit testbench of the Ritz step with the lanes and the rsqrt unit.
`timescale 1ns/1ps
module tb_ritz;

    parameter LANES = 2;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          start = 1'b0;
    reg  [3:0]   k = 4'd0;
    reg  [15:0]  null_level = 16'd0;
    reg  [383:0] alpha = 384'd0;
    reg  [335:0] beta = 336'd0;
    wire         done;
    wire [3:0]   kept;
    wire [1151:0] q;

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

    prc_ritz #(.LANES(LANES)) dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .start(start), .k(k), .null_level(null_level),
        .alpha(alpha), .beta(beta), .done(done), .kept(kept), .q(q),
        .rs_valid(rs_valid), .rs_x(rs_x), .rs_out_valid(rs_out_valid), .rs_y(rs_y), .rs_s(rs_s), .rs_m18(rs_m18),
        .lane_valid(lane_valid), .lane_op(lane_op), .lane_conj_a(lane_conj_a), .lane_conj_b(lane_conj_b),
        .lane_a(lane_a), .lane_b(lane_b), .lane_addend(lane_addend), .lane_tag(lane_tag),
        .lane_out_valid(lane_out_valid), .lane_out_result(lane_out_result), .lane_out_tag(lane_out_tag)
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

    reg [1895:0] cases [0:99];
    reg [1895:0] line;
    integer count;
    integer index;
    integer errors;
    integer cycles;
    integer worst;
    integer file;
    integer status;
    integer entry;

    initial begin
        file = $fopen("ritz_cases.hex", "r");
        count = 0;
        while (!$feof(file)) begin
            status = $fscanf(file, "%h\n", cases[count]);
            if (status == 1) count = count + 1;
        end
        $fclose(file);
        errors = 0;
        worst = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        // Inputs change a quarter period after the edge, so that no simulator sees them race the
        // clock gates of the design.
        for (index = 0; index < count; index = index + 1) begin
            line = cases[index];
            #0.3;
            k <= line[1895:1892];
            null_level <= line[1891:1876];
            alpha <= line[1875:1492];
            beta <= line[1491:1156];
            start <= 1'b1;
            @(posedge clk);
            #0.3;
            start <= 1'b0;
            cycles = 1;
            while (!done) begin
                @(posedge clk);
                cycles = cycles + 1;
                if (cycles > 200000) begin
                    $display("FAIL ritz case %0d: no done", index);
                    $finish;
                end
            end
            @(posedge clk);
            if (kept !== line[1155:1152]) begin
                $display("ritz case %0d K %0d: kept %0d expected %0d", index, line[1895:1892], kept, line[1155:1152]);
                errors = errors + 1;
            end
            for (entry = 0; entry < 64; entry = entry + 1) begin
                if (q[18*entry +: 18] !== line[18*entry +: 18]) begin
                    if (errors < 20) $display("ritz case %0d K %0d: Q[%0d][%0d] %h expected %h", index,
                        line[1895:1892], entry / 8, entry % 8, q[18*entry +: 18], line[18*entry +: 18]);
                    errors = errors + 1;
                end
            end
            $display("ritz case %0d K %0d kept %0d cycles %0d", index, line[1895:1892], kept, cycles);
            if (line[1895:1892] == 4'd8 && cycles > worst) worst = cycles;
        end
        $display("ritz LANES %0d worst cycles at K 8: %0d", LANES, worst);
        if (errors == 0) $display("PASS ritz %0d cases", count);
        else $display("FAIL ritz %0d errors", errors);
        $finish;
    end

endmodule
