// Regularizer gain and the rounding of gained elements to 16-bit outputs.
module prc_output_stage (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        gain_start,
    input  wire [39:0] nx,              // |x|^2 of the input column
    input  wire [39:0] np,              // |xr|^2 of the projected column
    input  wire [16:0] nx_y,
    input  wire [5:0]  nx_s,
    input  wire [17:0] nx_m18,
    input  wire [16:0] np_y,
    input  wire [5:0]  np_s,
    output reg         gain_done,
    output reg  [17:0] gain,

    input  wire        in_valid,
    input  wire [39:0] in_real,         // element times gain, from a lane
    input  wire [39:0] in_imag,
    output reg         out_valid,
    output reg  [15:0] out_real,
    output reg  [15:0] out_imag
);

    localparam GAIN_CAP_Q14 = 18'd65536;   // gain cap 4 with 14 fraction bits
    localparam NORM_FLOOR = 40'd16;

    // GAIN SEQUENCE
    localparam GAIN_IDLE = 2'd0;
    localparam GAIN_FIRST = 2'd1;
    localparam GAIN_SECOND = 2'd2;
    localparam GAIN_LIMIT = 2'd3;

    reg  [1:0]  gain_state;
    reg  [6:0]  gain_shift;

    reg         multiply_start;
    reg  [17:0] multiply_a;
    reg  [17:0] multiply_b;
    wire        multiply_done;
    wire [35:0] product;

    prc_multiplier #(.WIDTH(18)) u_multiplier (
        .clk(clk),
        .rst_n(rst_n),
        .start(multiply_start),
        .a(multiply_a),
        .b(multiply_b),
        .done(multiply_done),
        .product(product)
    );

    wire        floor_case = (np < NORM_FLOOR) || (nx == 40'd0);
    wire [6:0]  shift_sum = 7'd19 - {nx_s[5], nx_s} + {np_s[5], np_s};
    wire [34:0] shifted_gain = product[34:0] >> gain_shift;
    wire        over_cap = (gain_shift > 7'd34) ? 1'b0 : (shifted_gain > {17'd0, GAIN_CAP_Q14});

    // ma * ya first, then (ma * ya >> 17) * yb.
    always @(*) begin
        multiply_start = 1'b0;
        multiply_a = nx_m18;
        multiply_b = {1'b0, nx_y};
        if (gain_state == GAIN_IDLE) begin
            multiply_start = gain_start && !(floor_case || shift_sum[6] || shift_sum == 7'd0);
        end else if (gain_state == GAIN_FIRST) begin
            multiply_start = multiply_done;
            multiply_a = product[34:17];
            multiply_b = {1'b0, np_y};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            gain_state <= GAIN_IDLE;
            gain_shift <= 7'd0;
            gain <= GAIN_CAP_Q14;
            gain_done <= 1'b0;
        end else begin
            gain_done <= 1'b0;
            case (gain_state)
                GAIN_IDLE: begin
                    if (gain_start) begin
                        gain_shift <= shift_sum;
                        if (multiply_start) begin
                            gain_state <= GAIN_FIRST;
                        end else begin
                            gain <= GAIN_CAP_Q14;
                            gain_done <= 1'b1;
                        end
                    end
                end

                GAIN_FIRST: begin
                    if (multiply_done) begin
                        gain_state <= GAIN_SECOND;
                    end
                end

                GAIN_SECOND: begin
                    if (multiply_done) begin
                        gain_state <= GAIN_LIMIT;
                    end
                end

                default: begin
                    gain <= over_cap ? GAIN_CAP_Q14 : shifted_gain[17:0];
                    gain_done <= 1'b1;
                    gain_state <= GAIN_IDLE;
                end
            endcase
        end
    end

    // ROUND AND WRAP
    wire [29:0] real_rounded = in_real[29:0] + 30'd8192;
    wire [29:0] imag_rounded = in_imag[29:0] + 30'd8192;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Outputs are used only with out_valid, so they have no reset.
    always @(posedge clk) begin
        out_real <= real_rounded[29:14];
        out_imag <= imag_rounded[29:14];
    end

endmodule
