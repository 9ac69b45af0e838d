// Rounds both parts of a complex lane result and clamps them to 18 bits, one stage each.
module prc_round_clamp #(
    parameter SHIFT = 16,
    parameter SYMMETRIC = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [7:0]  in_tag,
    input  wire [79:0] in_value,
    output reg         out_valid,
    output reg  [7:0]  out_tag,
    output reg  [35:0] out_value
);

    localparam WIDTH = 41 - SHIFT;

    wire [39:0] real_part = in_value[39:0];
    wire [39:0] imag_part = in_value[79:40];

    // ROUND HALF UP
    wire [WIDTH-1:0] real_rounded = {real_part[39], real_part[39:SHIFT]} + {{(WIDTH-1){1'b0}}, real_part[SHIFT-1]};
    wire [WIDTH-1:0] imag_rounded = {imag_part[39], imag_part[39:SHIFT]} + {{(WIDTH-1){1'b0}}, imag_part[SHIFT-1]};

    // CLAMP
    function [17:0] clamp18;
        input [WIDTH-1:0] value;
        reg   all_ones;
        reg   all_zeros;
        begin
            all_ones = &value[WIDTH-1:17];
            all_zeros = ~|value[WIDTH-1:17];
            if (all_zeros) begin
                clamp18 = value[17:0];
            end else if (all_ones) begin
                if (SYMMETRIC != 0 && value[16:0] == 17'd0) begin
                    clamp18 = 18'h20001;
                end else begin
                    clamp18 = value[17:0];
                end
            end else if (value[WIDTH-1]) begin
                clamp18 = (SYMMETRIC != 0) ? 18'h20001 : 18'h20000;
            end else begin
                clamp18 = 18'h1FFFF;
            end
        end
    endfunction

    // ROUND STAGE
    reg             rounded_valid;
    reg [7:0]       rounded_tag;
    reg [WIDTH-1:0] rounded_real;
    reg [WIDTH-1:0] rounded_imag;

    always @(posedge clk) begin
        if (!rst_n) begin
            rounded_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            rounded_valid <= in_valid;
            out_valid <= rounded_valid;
        end
    end

    // Tags and values are used only with their valid, so they have no reset.
    always @(posedge clk) begin
        rounded_tag <= in_tag;
        rounded_real <= real_rounded;
        rounded_imag <= imag_rounded;
        out_tag <= rounded_tag;
        out_value <= {clamp18(rounded_imag), clamp18(rounded_real)};
    end

endmodule
