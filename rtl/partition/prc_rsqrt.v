// Pipelined reciprocal square root with a table seed and two Newton steps.
module prc_rsqrt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [47:0] in_x,
    output reg         out_valid,
    output reg  [16:0] out_y,
    output reg  [5:0]  out_s,
    output reg  [17:0] out_m18
);

    localparam RSQRT_LATENCY = 16;

    integer bit_index;

    // EXPONENT
    reg [5:0] bit_length;
    always @(*) begin
        bit_length = 6'd0;
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
            if (in_x[bit_index]) begin
                bit_length = bit_index[5:0] + 6'd1;
            end
        end
    end

    wire [6:0] exponent_twice = {1'b0, bit_length} - 7'd31;

    reg        valid_1;
    reg [47:0] x_1;
    reg [5:0]  s_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            x_1 <= 48'd0;
            s_1 <= 6'd0;
        end else begin
            valid_1 <= in_valid;
            x_1 <= in_x;
            s_1 <= exponent_twice[6:1];
        end
    end

    // NORMALIZE
    wire [5:0]  left_count = 6'd0 - {s_1[4:0], 1'b0};
    wire [5:0]  right_count = {s_1[4:0], 1'b0};
    wire [47:0] left_shifted = x_1 << left_count;
    wire [47:0] right_shifted = x_1 >> right_count;
    wire [31:0] mantissa = s_1[5] ? left_shifted[31:0] : right_shifted[31:0];

    reg        valid_2;
    reg [17:0] m18_2;
    reg [5:0]  s_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            m18_2 <= 18'd0;
            s_2 <= 6'd0;
        end else begin
            valid_2 <= valid_1;
            m18_2 <= mantissa[31:14];
            s_2 <= s_1;
        end
    end

    // SEED TABLE
    // Entries are the model's rsqrt_seed(i) with (seed * seed) >> 16 beside it.
    reg [34:0] seed;
    always @(*) begin
        case (m18_2[17:12])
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

    reg        valid_3;
    reg [17:0] m18_3;
    reg [5:0]  s_3;
    reg [16:0] seed_3;
    reg [17:0] seed_square_3;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            m18_3 <= 18'd0;
            s_3 <= 6'd0;
            seed_3 <= 17'd0;
            seed_square_3 <= 18'd0;
        end else begin
            valid_3 <= valid_2;
            m18_3 <= m18_2;
            s_3 <= s_2;
            seed_3 <= seed[16:0];
            seed_square_3 <= seed[34:17];
        end
    end

    // FIRST NEWTON STEP
    wire [37:0] first_scaled_product;

    prc_multiplier #(.WIDTH_A(19), .WIDTH_B(19)) u_first_scaled (
        .clk(clk),
        .rst_n(rst_n),
        .a({1'b0, m18_3}),
        .b({1'b0, seed_square_3}),
        .product(first_scaled_product)
    );

    reg [11:0] valid_delay;
    reg [17:0] m18_delay [0:11];
    reg [5:0]  s_delay [0:11];
    reg [16:0] seed_delay [0:2];

    reg [17:0] first_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_error <= 18'd0;
        end else begin
            first_error <= 18'd196608 - first_scaled_product[35:18];
        end
    end

    wire [37:0] first_update_product;

    prc_multiplier #(.WIDTH_A(19), .WIDTH_B(19)) u_first_update (
        .clk(clk),
        .rst_n(rst_n),
        .a({2'b0, seed_delay[2]}),
        .b({1'b0, first_error}),
        .product(first_update_product)
    );

    wire [17:0] first_y = first_update_product[34:17];

    // SECOND NEWTON STEP
    wire [37:0] square_product;

    prc_multiplier #(.WIDTH_A(19), .WIDTH_B(19)) u_square (
        .clk(clk),
        .rst_n(rst_n),
        .a({1'b0, first_y}),
        .b({1'b0, first_y}),
        .product(square_product)
    );

    reg [17:0] first_y_delay [0:4];

    wire [37:0] second_scaled_product;

    prc_multiplier #(.WIDTH_A(19), .WIDTH_B(19)) u_second_scaled (
        .clk(clk),
        .rst_n(rst_n),
        .a({1'b0, m18_delay[6]}),
        .b({1'b0, square_product[33:16]}),
        .product(second_scaled_product)
    );

    reg [17:0] second_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            second_error <= 18'd0;
        end else begin
            second_error <= 18'd196608 - second_scaled_product[35:18];
        end
    end

    wire [37:0] second_update_product;

    prc_multiplier #(.WIDTH_A(19), .WIDTH_B(19)) u_second_update (
        .clk(clk),
        .rst_n(rst_n),
        .a({1'b0, first_y_delay[4]}),
        .b({1'b0, second_error}),
        .product(second_update_product)
    );

    wire [17:0] second_y = second_update_product[34:17];

    // SIDE BAND DELAYS
    integer stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (stage = 0; stage < 12; stage = stage + 1) begin
                m18_delay[stage] <= 18'd0;
                s_delay[stage] <= 6'd0;
            end
            for (stage = 0; stage < 3; stage = stage + 1) begin
                seed_delay[stage] <= 17'd0;
            end
            for (stage = 0; stage < 5; stage = stage + 1) begin
                first_y_delay[stage] <= 18'd0;
            end
            valid_delay <= 12'd0;
        end else begin
            m18_delay[0] <= m18_3;
            s_delay[0] <= s_3;
            for (stage = 1; stage < 12; stage = stage + 1) begin
                m18_delay[stage] <= m18_delay[stage-1];
                s_delay[stage] <= s_delay[stage-1];
            end
            seed_delay[0] <= seed_3;
            for (stage = 1; stage < 3; stage = stage + 1) begin
                seed_delay[stage] <= seed_delay[stage-1];
            end
            valid_delay <= {valid_delay[10:0], valid_3};
            first_y_delay[0] <= first_y;
            for (stage = 1; stage < 5; stage = stage + 1) begin
                first_y_delay[stage] <= first_y_delay[stage-1];
            end
        end
    end

    // OUTPUT CLAMP
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_y <= 17'd0;
            out_s <= 6'd0;
            out_m18 <= 18'd0;
        end else begin
            out_valid <= valid_delay[11];
            out_y <= second_y[17] ? 17'h1FFFF : second_y[16:0];
            out_s <= s_delay[11];
            out_m18 <= m18_delay[11];
        end
    end

endmodule
