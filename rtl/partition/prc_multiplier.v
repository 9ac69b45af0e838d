// Unsigned serial multiplier that adds one six-bit slice of b a cycle.
module prc_multiplier #(
    parameter WIDTH = 18
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 start,
    input  wire [WIDTH-1:0]     a,
    input  wire [WIDTH-1:0]     b,
    output reg                  done,
    output wire [2*WIDTH-1:0]   product
);

    localparam SLICE = 6;
    localparam STEPS = WIDTH / SLICE;
    localparam [1:0] LAST_STEP = STEPS - 1;

    reg  [WIDTH-1:0]       multiplicand;
    reg  [WIDTH-1:0]       factor;
    reg  [WIDTH+SLICE-1:0] high;
    reg  [WIDTH-SLICE-1:0] low;        // product bits already final
    reg  [1:0]             step;
    reg                    busy;

    wire [WIDTH+SLICE-1:0] partial = multiplicand * factor[SLICE-1:0];
    wire [WIDTH+SLICE-1:0] sum = ((step == 2'd0) ? {(WIDTH+SLICE){1'b0}} : {{SLICE{1'b0}}, high[WIDTH+SLICE-1:SLICE]})
                                 + partial;

    assign product = {high, low};

    // OPERANDS AND STEPS
    always @(posedge clk) begin
        if (start) begin
            multiplicand <= a;
            factor <= b;
        end else if (busy) begin
            factor <= factor >> SLICE;
            high <= sum;
            low <= {high[SLICE-1:0], low[WIDTH-SLICE-1:SLICE]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 2'd0;
            done <= 1'b0;
        end else begin
            done <= busy && (step == LAST_STEP);
            if (start) begin
                busy <= 1'b1;
                step <= 2'd0;
            end else if (busy) begin
                step <= step + 2'd1;
                if (step == LAST_STEP) begin
                    busy <= 1'b0;
                end
            end
        end
    end

endmodule
