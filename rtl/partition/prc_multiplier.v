// Signed multiplier split over two pipeline stages.
module prc_multiplier #(
    parameter WIDTH_A = 18,
    parameter WIDTH_B = 18
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire [WIDTH_A-1:0]           a,
    input  wire [WIDTH_B-1:0]           b,
    output reg  [WIDTH_A+WIDTH_B-1:0]   product
);

    // Three partial products of about a third of b each keep both stages near 20 gate levels.
    localparam LOW = WIDTH_B / 3;
    localparam MIDDLE = WIDTH_B / 3;
    localparam HIGH = WIDTH_B - LOW - MIDDLE;
    localparam WIDTH = WIDTH_A + WIDTH_B;

    wire signed [WIDTH_A-1:0] a_signed = a;
    wire signed [LOW:0]       b_low = {1'b0, b[LOW-1:0]};
    wire signed [MIDDLE:0]    b_middle = {1'b0, b[LOW+MIDDLE-1:LOW]};
    wire signed [HIGH-1:0]    b_high = b[WIDTH_B-1:LOW+MIDDLE];

    reg signed [WIDTH_A+LOW:0]    product_low;
    reg signed [WIDTH_A+MIDDLE:0] product_middle;
    reg signed [WIDTH_A+HIGH-1:0] product_high;

    wire [WIDTH-1:0] low_extended = {{(WIDTH-WIDTH_A-LOW-1){product_low[WIDTH_A+LOW]}}, product_low};
    wire [WIDTH-1:0] middle_shifted = {{(WIDTH-WIDTH_A-MIDDLE-LOW-1){product_middle[WIDTH_A+MIDDLE]}},
                                       product_middle, {LOW{1'b0}}};
    wire [WIDTH-1:0] high_shifted = {product_high, {(LOW+MIDDLE){1'b0}}};

    // PARTIAL PRODUCTS
    always @(posedge clk) begin
        if (!rst_n) begin
            product_low <= {(WIDTH_A+LOW+1){1'b0}};
            product_middle <= {(WIDTH_A+MIDDLE+1){1'b0}};
            product_high <= {(WIDTH_A+HIGH){1'b0}};
        end else begin
            product_low <= a_signed * b_low;
            product_middle <= a_signed * b_middle;
            product_high <= a_signed * b_high;
        end
    end

    // FINAL SUM
    always @(posedge clk) begin
        if (!rst_n) begin
            product <= {WIDTH{1'b0}};
        end else begin
            product <= low_extended + middle_shifted + high_shifted;
        end
    end

endmodule
