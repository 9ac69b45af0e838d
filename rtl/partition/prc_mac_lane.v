// Complex multiply-accumulate lane: 18 x 18 bit product into a 40-bit accumulator.
module prc_mac_lane (
  input             clk,
  input             rst_n,
  input             in_valid,
  input      [1:0]  in_op,
  input             in_conj_a,
  input             in_conj_b,
  input      [35:0] in_a,
  input      [35:0] in_b,
  input      [79:0] in_addend,
  input      [7:0]  in_tag,
  output reg        out_valid,
  output     [79:0] out_result,
  output reg [7:0]  out_tag
);

  localparam MAC_LATENCY = 3;

  localparam OP_PRODUCT    = 2'd0;
  localparam OP_ACCUMULATE = 2'd1;
  localparam OP_SUBTRACT   = 2'd2;
  localparam OP_ADDEND     = 2'd3;

  // OPERANDS
  wire signed [17:0] a_re = in_a[17:0];
  wire signed [17:0] a_im = in_a[35:18];
  wire signed [9:0]  b_re_low = {1'b0, in_b[8:0]};
  wire signed [8:0]  b_re_high = in_b[17:9];
  wire signed [9:0]  b_im_low = {1'b0, in_b[26:18]};
  wire signed [8:0]  b_im_high = in_b[35:27];

  // STAGE 1: HALF PRODUCTS
  reg               valid_1;
  reg        [1:0]  op_1;
  reg               conj_a_1;
  reg               conj_b_1;
  reg        [79:0] addend_1;
  reg        [7:0]  tag_1;
  reg signed [27:0] rr_low;   // a_re * b_re
  reg signed [26:0] rr_high;
  reg signed [27:0] ii_low;   // a_im * b_im
  reg signed [26:0] ii_high;
  reg signed [27:0] ri_low;   // a_re * b_im
  reg signed [26:0] ri_high;
  reg signed [27:0] ir_low;   // a_im * b_re
  reg signed [26:0] ir_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      op_1 <= 2'd0;
      conj_a_1 <= 1'b0;
      conj_b_1 <= 1'b0;
      addend_1 <= 80'd0;
      tag_1 <= 8'd0;
      rr_low <= 28'sd0;
      rr_high <= 27'sd0;
      ii_low <= 28'sd0;
      ii_high <= 27'sd0;
      ri_low <= 28'sd0;
      ri_high <= 27'sd0;
      ir_low <= 28'sd0;
      ir_high <= 27'sd0;
    end else if (in_valid) begin
      op_1 <= in_op;
      conj_a_1 <= in_conj_a;
      conj_b_1 <= in_conj_b;
      addend_1 <= in_addend;
      tag_1 <= in_tag;
      rr_low <= a_re * b_re_low;
      rr_high <= a_re * b_re_high;
      ii_low <= a_im * b_im_low;
      ii_high <= a_im * b_im_high;
      ri_low <= a_re * b_im_low;
      ri_high <= a_re * b_im_high;
      ir_low <= a_im * b_re_low;
      ir_high <= a_im * b_re_high;
    end
  end

  // STAGE 2: SIGNED SUM OF PARTIAL PRODUCTS
  // Conjugation and subtraction only flip the sign of whole products, so an
  // operand of -2^17 is never negated. A negated half product is inverted and
  // its one added in the constant, so each part is a single four-operand sum.
  wire negate = (op_1 == OP_SUBTRACT);
  wire negate_rr = negate;
  wire negate_ii = ~(negate ^ conj_a_1 ^ conj_b_1);
  wire negate_ri = negate ^ conj_b_1;
  wire negate_ir = negate ^ conj_a_1;

  wire [37:0] rr_high_term = {{2{rr_high[26]}}, rr_high, 9'd0} ^ {38{negate_rr}};
  wire [37:0] rr_low_term = {{10{rr_low[27]}}, rr_low} ^ {38{negate_rr}};
  wire [37:0] ii_high_term = {{2{ii_high[26]}}, ii_high, 9'd0} ^ {38{negate_ii}};
  wire [37:0] ii_low_term = {{10{ii_low[27]}}, ii_low} ^ {38{negate_ii}};
  wire [37:0] ri_high_term = {{2{ri_high[26]}}, ri_high, 9'd0} ^ {38{negate_ri}};
  wire [37:0] ri_low_term = {{10{ri_low[27]}}, ri_low} ^ {38{negate_ri}};
  wire [37:0] ir_high_term = {{2{ir_high[26]}}, ir_high, 9'd0} ^ {38{negate_ir}};
  wire [37:0] ir_low_term = {{10{ir_low[27]}}, ir_low} ^ {38{negate_ir}};
  wire [37:0] re_correction = {36'd0, negate_rr, 1'b0} + {36'd0, negate_ii, 1'b0};
  wire [37:0] im_correction = {36'd0, negate_ri, 1'b0} + {36'd0, negate_ir, 1'b0};

  reg               valid_2;
  reg        [1:0]  op_2;
  reg        [79:0] addend_2;
  reg        [7:0]  tag_2;
  reg        [37:0] product_re;
  reg        [37:0] product_im;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      op_2 <= 2'd0;
      addend_2 <= 80'd0;
      tag_2 <= 8'd0;
      product_re <= 38'd0;
      product_im <= 38'd0;
    end else if (valid_1) begin
      op_2 <= op_1;
      addend_2 <= addend_1;
      tag_2 <= tag_1;
      product_re <= rr_high_term + rr_low_term + ii_high_term + ii_low_term + re_correction;
      product_im <= ri_high_term + ri_low_term + ir_high_term + ir_low_term + im_correction;
    end
  end

  // STAGE 3: ACCUMULATOR
  reg [39:0] acc_re;
  reg [39:0] acc_im;

  reg [39:0] base_re;
  reg [39:0] base_im;

  always @(*) begin
    case (op_2)
      OP_PRODUCT: begin
        base_re = 40'd0;
        base_im = 40'd0;
      end
      OP_ADDEND: begin
        base_re = addend_2[39:0];
        base_im = addend_2[79:40];
      end
      OP_ACCUMULATE: begin
        base_re = acc_re;
        base_im = acc_im;
      end
      default: begin
        base_re = acc_re;
        base_im = acc_im;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      acc_re <= 40'd0;
      acc_im <= 40'd0;
      out_tag <= 8'd0;
    end else if (valid_2) begin
      acc_re <= base_re + {{2{product_re[37]}}, product_re};
      acc_im <= base_im + {{2{product_im[37]}}, product_im};
      out_tag <= tag_2;
    end
  end

  assign out_result = {acc_im, acc_re};

endmodule
