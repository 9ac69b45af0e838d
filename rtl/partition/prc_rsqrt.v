// Reciprocal square root with a table seed and two Newton steps on one serial multiplier.
module prc_rsqrt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [47:0] in_x,
    output reg         out_valid,
    output wire [16:0] out_y,
    output wire [5:0]  out_s,
    output wire [17:0] out_m18
);

    // A request must wait for the out_valid of the one before, because the steps share one multiplier.
    localparam RSQRT_LATENCY = 21;

    localparam THREE_HALVES = 18'd196608;   // 3 with 16 fraction bits

    reg        busy;
    reg [4:0]  step;
    reg [47:0] x;
    reg [4:0]  pair;            // highest nonzero bit pair of x
    reg [17:0] m18;
    reg [5:0]  s;
    reg [17:0] y;
    reg [17:0] factor;
    reg [23:0] accumulator;

    assign out_y = y[16:0];
    assign out_s = s;
    assign out_m18 = m18;

    // EXPONENT
    integer index;
    reg [4:0] top_pair;
    always @(*) begin
        top_pair = 5'd0;
        for (index = 0; index < 24; index = index + 1) begin
            if (x[2*index] || x[2*index+1]) begin
                top_pair = index[4:0];
            end
        end
    end

    // The mantissa m18 is x shifted right by 2s + 14, taken from x * 2^16 shifted by 2 * pair,
    // in a byte step and a bit-pair step.
    wire [63:0] extended = {x, 16'd0};
    reg  [23:0] coarse;
    reg  [17:0] aligned;

    always @(*) begin
        case (pair[4:2])
            3'd0: coarse = extended[23:0];
            3'd1: coarse = extended[31:8];
            3'd2: coarse = extended[39:16];
            3'd3: coarse = extended[47:24];
            3'd4: coarse = extended[55:32];
            default: coarse = extended[63:40];
        endcase
        case (pair[1:0])
            2'd0: aligned = coarse[17:0];
            2'd1: aligned = coarse[19:2];
            2'd2: aligned = coarse[21:4];
            default: aligned = coarse[23:6];
        endcase
    end

    // SEED TABLE
    // Entries are the model's rsqrt_seed(i) with (seed * seed) >> 16 beside it.
    // The table reads the aligned mantissa and loads its own register with m18, so that no register
    // path runs from the step decode and the reset through the table.
    reg [34:0] seed;
    reg [34:0] seed_value;
    always @(*) begin
        case (aligned[17:12])
            6'd0: seed = {18'd262140, 17'd131071};
            6'd1: seed = {18'd262140, 17'd131071};
            6'd2: seed = {18'd262140, 17'd131071};
            6'd3: seed = {18'd262140, 17'd131071};
            6'd4: seed = {18'd262140, 17'd131071};
            6'd5: seed = {18'd262140, 17'd131071};
            6'd6: seed = {18'd262140, 17'd131071};
            6'd7: seed = {18'd262140, 17'd131071};
            6'd8: seed = {18'd262140, 17'd131071};
            6'd9: seed = {18'd262140, 17'd131071};
            6'd10: seed = {18'd262140, 17'd131071};
            6'd11: seed = {18'd262140, 17'd131071};
            6'd12: seed = {18'd262140, 17'd131071};
            6'd13: seed = {18'd262140, 17'd131071};
            6'd14: seed = {18'd262140, 17'd131071};
            6'd15: seed = {18'd262140, 17'd131071};
            6'd16: seed = {18'd254201, 17'd129071};
            6'd17: seed = {18'd239675, 17'd125329};
            6'd18: seed = {18'd226717, 17'd121894};
            6'd19: seed = {18'd215093, 17'd118728};
            6'd20: seed = {18'd204600, 17'd115796};
            6'd21: seed = {18'd195084, 17'd113071};
            6'd22: seed = {18'd186414, 17'd110530};
            6'd23: seed = {18'd178479, 17'd108152};
            6'd24: seed = {18'd171195, 17'd105922};
            6'd25: seed = {18'd164480, 17'd103824};
            6'd26: seed = {18'd158276, 17'd101847};
            6'd27: seed = {18'd152520, 17'd99978};
            6'd28: seed = {18'd147168, 17'd98208};
            6'd29: seed = {18'd142179, 17'd96529};
            6'd30: seed = {18'd137519, 17'd94934};
            6'd31: seed = {18'd133153, 17'd93415};
            6'd32: seed = {18'd129054, 17'd91966};
            6'd33: seed = {18'd125202, 17'd90583};
            6'd34: seed = {18'd121574, 17'd89261};
            6'd35: seed = {18'd118150, 17'd87995};
            6'd36: seed = {18'd114913, 17'd86781};
            6'd37: seed = {18'd111848, 17'd85616};
            6'd38: seed = {18'd108943, 17'd84497};
            6'd39: seed = {18'd106184, 17'd83420};
            6'd40: seed = {18'd103563, 17'd82384};
            6'd41: seed = {18'd101066, 17'd81385};
            6'd42: seed = {18'd98689, 17'd80422};
            6'd43: seed = {18'd96419, 17'd79492};
            6'd44: seed = {18'd94253, 17'd78594};
            6'd45: seed = {18'd92183, 17'd77726};
            6'd46: seed = {18'd90199, 17'd76885};
            6'd47: seed = {18'd88301, 17'd76072};
            6'd48: seed = {18'd86479, 17'd75283};
            6'd49: seed = {18'd84733, 17'd74519};
            6'd50: seed = {18'd83056, 17'd73778};
            6'd51: seed = {18'd81443, 17'd73058};
            6'd52: seed = {18'd79892, 17'd72359};
            6'd53: seed = {18'd78397, 17'd71679};
            6'd54: seed = {18'd76960, 17'd71019};
            6'd55: seed = {18'd75573, 17'd70376};
            6'd56: seed = {18'd74234, 17'd69750};
            6'd57: seed = {18'd72944, 17'd69141};
            6'd58: seed = {18'd71698, 17'd68548};
            6'd59: seed = {18'd70492, 17'd67969};
            6'd60: seed = {18'd69327, 17'd67405};
            6'd61: seed = {18'd68200, 17'd66855};
            6'd62: seed = {18'd67109, 17'd66318};
            6'd63: seed = {18'd66053, 17'd65794};
            default: seed = 35'd0;
        endcase
    end

    // MULTIPLY STEP
    // Each multiply takes three cycles, one six-bit slice of the factor a cycle, low slice first.
    // The accumulator keeps the product shifted right by 12, exact in the bits that are used.
    // The step is decoded a cycle ahead into registers, so the multiply starts from flops.
    wire [4:0] step_ahead = step + 5'd1;
    reg        multiply_ahead;
    reg        first_slice_ahead;
    reg [1:0]  slice_ahead;
    reg        use_m18_ahead;
    reg        multiply;
    reg        first_slice;
    reg [1:0]  slice;
    reg        use_m18;

    always @(*) begin
        multiply_ahead = 1'b1;
        first_slice_ahead = 1'b0;
        slice_ahead = 2'd0;
        use_m18_ahead = 1'b0;
        case (step_ahead)
            5'd4, 5'd14: begin
                first_slice_ahead = 1'b1;
                use_m18_ahead = 1'b1;
            end
            5'd5, 5'd15: begin
                slice_ahead = 2'd1;
                use_m18_ahead = 1'b1;
            end
            5'd6, 5'd16: begin
                slice_ahead = 2'd2;
                use_m18_ahead = 1'b1;
            end
            5'd8, 5'd11, 5'd18: begin
                first_slice_ahead = 1'b1;
            end
            5'd9, 5'd12, 5'd19: begin
                slice_ahead = 2'd1;
            end
            5'd10, 5'd13, 5'd20: begin
                slice_ahead = 2'd2;
            end
            default: begin
                multiply_ahead = 1'b0;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            multiply <= 1'b0;
            first_slice <= 1'b0;
            slice <= 2'd0;
            use_m18 <= 1'b0;
        end else begin
            multiply <= busy && !in_valid && multiply_ahead;
            first_slice <= first_slice_ahead;
            slice <= slice_ahead;
            use_m18 <= use_m18_ahead;
        end
    end

    wire [17:0] multiplicand = use_m18 ? m18 : y;
    wire [5:0]  factor_slice = (slice == 2'd0) ? factor[5:0] : ((slice == 2'd1) ? factor[11:6] : factor[17:12]);
    wire [23:0] partial = multiplicand * factor_slice;
    wire [23:0] carried = first_slice ? 24'd0 : {6'd0, accumulator[23:6]};
    wire [23:0] sum = carried + partial;
    wire [17:0] error = THREE_HALVES - accumulator[23:6];

    // DATA PATH
    always @(posedge clk) begin
        if (in_valid) begin
            x <= in_x;
        end
        pair <= top_pair;
        if (step == 5'd2) begin
            seed_value <= seed;
        end
        if (multiply) begin
            accumulator <= sum;
        end
        case (step)
            5'd3: begin
                factor <= seed_value[34:17];
            end
            5'd7, 5'd17: begin
                factor <= error;
            end
            5'd10: begin
                factor <= sum[22:5];
            end
            5'd13: begin
                factor <= sum[21:4];
            end
            default: begin
            end
        endcase
    end

    // RESULT REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            m18 <= 18'd0;
            s <= 6'd0;
            y <= 18'd0;
        end else begin
            case (step)
                5'd2: begin
                    m18 <= aligned;
                    s <= {1'b0, pair} - 6'd15;
                end
                5'd3: begin
                    y <= {1'b0, seed_value[16:0]};
                end
                5'd10: begin
                    y <= sum[22:5];
                end
                5'd20: begin
                    y <= sum[22] ? 18'h1FFFF : sum[22:5];
                end
                default: begin
                end
            endcase
        end
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 5'd0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= busy && (step == 5'd20);
            if (in_valid) begin
                busy <= 1'b1;
                step <= 5'd1;
            end else if (busy) begin
                step <= step + 5'd1;
                if (step == 5'd20) begin
                    busy <= 1'b0;
                end
            end
        end
    end

endmodule
