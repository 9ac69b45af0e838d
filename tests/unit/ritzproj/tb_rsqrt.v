// Unit testbench of the reciprocal square root against the model's vectors.
`timescale 1ns/1ps
module tb_rsqrt;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [47:0] in_x = 48'd0;
    wire        out_valid;
    wire [16:0] out_y;
    wire [5:0]  out_s;
    wire [17:0] out_m18;

    reg [88:0] vectors [0:299999];
    integer count;
    integer sent;
    integer received;
    integer errors;
    integer cycle;
    integer first_out;
    integer file;
    integer status;
    reg [88:0] expected;

    always #0.625 clk = ~clk;

    prc_rsqrt dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_x(in_x),
        .out_valid(out_valid),
        .out_y(out_y),
        .out_s(out_s),
        .out_m18(out_m18)
    );

    initial begin
        file = $fopen("rsqrt_vectors.hex", "r");
        count = 0;
        while (!$feof(file)) begin
            status = $fscanf(file, "%h\n", vectors[count]);
            if (status == 1) count = count + 1;
        end
        $fclose(file);
        sent = 0;
        received = 0;
        errors = 0;
        cycle = 0;
        first_out = -1;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        // One request at a time: the next waits for the out_valid of the last.
        while (sent < count) begin
            in_valid <= 1'b1;
            in_x <= vectors[sent][88:41];
            sent = sent + 1;
            @(posedge clk);
            in_valid <= 1'b0;
            in_x <= {48{1'bx}};
            while (!out_valid) @(posedge clk);
        end
        in_valid <= 1'b0;
        repeat (40) @(posedge clk);
        if (received != count) begin
            $display("FAIL rsqrt: received %0d of %0d", received, count);
            errors = errors + 1;
        end
        $display("rsqrt latency %0d cycles", first_out);
        if (errors == 0) $display("PASS rsqrt %0d vectors", count);
        else $display("FAIL rsqrt %0d errors", errors);
        $finish;
    end

    integer first_in;

    initial first_in = -1;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (in_valid && first_in < 0) first_in = cycle;
        if (out_valid) begin
            if (received == 0) first_out = cycle - first_in;
            expected = vectors[received];
            if (out_y !== expected[40:24] || out_s !== expected[23:18] || out_m18 !== expected[17:0]) begin
                if (errors < 10) $display("rsqrt mismatch x=%h: y %h/%h s %h/%h m18 %h/%h", expected[88:41],
                    out_y, expected[40:24], out_s, expected[23:18], out_m18, expected[17:0]);
                errors = errors + 1;
            end
            received = received + 1;
        end
    end

endmodule
