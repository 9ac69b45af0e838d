// Regularizer gain and the rounding of projected elements to 16-bit outputs.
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

    input  wire        in_valid,
    input  wire [17:0] in_real,
    input  wire [17:0] in_imag,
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
    reg  [2:0]  gain_step;
    reg  [17:0] gain;
    reg  [17:0] first_root;
    reg  [16:0] second_root;
    reg  [6:0]  gain_shift;
    reg  [34:0] gain_product;

    reg  [18:0] real_operand;
    reg  [17:0] real_factor;
    reg  [18:0] imag_operand;
    wire [36:0] real_product;
    wire [36:0] imag_product;

    prc_multiplier #(.WIDTH_A(19), .WIDTH_B(18)) u_real (
        .clk(clk),
        .rst_n(rst_n),
        .a(real_operand),
        .b(real_factor),
        .product(real_product)
    );

    prc_multiplier #(.WIDTH_A(19), .WIDTH_B(18)) u_imag (
        .clk(clk),
        .rst_n(rst_n),
        .a(imag_operand),
        .b(gain),
        .product(imag_product)
    );

    wire        floor_case = (np < NORM_FLOOR) || (nx == 40'd0);
    wire [6:0]  shift_sum = 7'd19 - {nx_s[5], nx_s} + {np_s[5], np_s};
    wire [34:0] shifted_gain = gain_product >> gain_shift;
    wire        over_cap = (gain_shift > 7'd34) ? 1'b0 : (shifted_gain > {17'd0, GAIN_CAP_Q14});

    always @(posedge clk) begin
        if (!rst_n) begin
            gain_state <= GAIN_IDLE;
            gain_step <= 3'd0;
            gain <= GAIN_CAP_Q14;
            first_root <= 18'd0;
            second_root <= 17'd0;
            gain_shift <= 7'd0;
            gain_product <= 35'd0;
            gain_done <= 1'b0;
        end else begin
            gain_done <= 1'b0;
            case (gain_state)
                GAIN_IDLE: begin
                    if (gain_start) begin
                        first_root <= nx_m18;
                        second_root <= np_y;
                        gain_shift <= shift_sum;
                        gain_step <= 3'd0;
                        if (floor_case || shift_sum[6] || shift_sum == 7'd0) begin
                            gain <= GAIN_CAP_Q14;
                            gain_done <= 1'b1;
                        end else begin
                            gain_state <= GAIN_FIRST;
                        end
                    end
                end

                GAIN_FIRST: begin
                    gain_step <= gain_step + 3'd1;
                    if (gain_step == 3'd3) begin
                        gain_step <= 3'd0;
                        gain_state <= GAIN_SECOND;
                    end
                end

                GAIN_SECOND: begin
                    gain_step <= gain_step + 3'd1;
                    if (gain_step == 3'd3) begin
                        gain_product <= real_product[34:0];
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

    // MULTIPLIER OPERANDS
    // The real multiplier also forms ma * ya and p1 * yb while no element is in flight.
    always @(posedge clk) begin
        if (!rst_n) begin
            real_operand <= 19'd0;
            real_factor <= 18'd0;
            imag_operand <= 19'd0;
        end else if (gain_state == GAIN_FIRST && gain_step == 3'd0) begin
            real_operand <= {1'b0, first_root};
            real_factor <= {1'b0, nx_y};
        end else if (gain_state == GAIN_SECOND && gain_step == 3'd0) begin
            real_operand <= {1'b0, real_product[34:17]};
            real_factor <= {1'b0, second_root};
        end else if (gain_state == GAIN_IDLE) begin
            real_operand <= {in_real[17], in_real};
            real_factor <= gain;
            imag_operand <= {in_imag[17], in_imag};
        end
    end

    // ROUND AND WRAP
    reg [2:0] valid_delay;

    wire [29:0] real_rounded = real_product[29:0] + 30'd8192;
    wire [29:0] imag_rounded = imag_product[29:0] + 30'd8192;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_delay <= 3'd0;
            out_valid <= 1'b0;
            out_real <= 16'd0;
            out_imag <= 16'd0;
        end else begin
            valid_delay <= {valid_delay[1:0], in_valid};
            out_valid <= valid_delay[2];
            out_real <= real_rounded[29:14];
            out_imag <= imag_rounded[29:14];
        end
    end

endmodule
