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

  // Radix-4 Booth rows of both products of a part, the sign extension of each
  // row replaced by an inverted sign bit and one constant for all rows.
  localparam [39:0] ROW_BIAS = 40'd0 - (40'd87381 << 19);

  // BOOTH ROWS
  function [39:0] booth_row;
    input [17:0] multiplicand;
    input [2:0]  digit;
    input        negate;
    reg          one;
    reg          two;
    reg          minus;
    reg   [18:0] magnitude;
    reg   [18:0] row;
    begin
      one = digit[1] ^ digit[0];
      two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      minus = digit[2] ^ negate;
      magnitude = one ? {multiplicand[17], multiplicand} : (two ? {multiplicand, 1'b0} : 19'd0);
      row = magnitude ^ {19{minus}};
      booth_row = {20'd0, ~row[18], row[17:0]};
    end
  endfunction

  function [2:0] booth_digit;
    input [17:0] multiplier;
    input integer k;
    begin
      if (k == 0) begin
        booth_digit = {multiplier[1:0], 1'b0};
      end else begin
        booth_digit = multiplier[2*k-1 +: 3];
      end
    end
  endfunction

  function booth_minus;
    input [17:0] multiplier;
    input integer k;
    input        negate;
    reg   [2:0]  digit;
    begin
      digit = booth_digit(multiplier, k);
      booth_minus = digit[2] ^ negate;
    end
  endfunction

  // Rows of x * y (negated by negate_x) and of u * v (negated by negate_u). The
  // one of a negated row goes into the free low bits of the next row.
  function [19*40-1:0] part_rows;
    input [17:0] x;
    input [17:0] y;
    input        negate_x;
    input [17:0] u;
    input [17:0] v;
    input        negate_u;
    integer      k;
    reg   [39:0] row;
    reg          last_x;
    reg          last_u;
    begin
      for (k = 0; k < 9; k = k + 1) begin
        row = booth_row(x, booth_digit(y, k), negate_x) << (2 * k);
        if (k > 0) begin
          row[2*k-2] = booth_minus(y, k - 1, negate_x);
        end
        part_rows[40*k +: 40] = row;
        row = booth_row(u, booth_digit(v, k), negate_u) << (2 * k);
        if (k > 0) begin
          row[2*k-2] = booth_minus(v, k - 1, negate_u);
        end
        part_rows[40*(k+9) +: 40] = row;
      end
      last_x = booth_minus(y, 8, negate_x);
      last_u = booth_minus(v, 8, negate_u);
      row = ROW_BIAS;
      row[16] = last_x ^ last_u;
      row[17] = last_x & last_u;
      part_rows[40*18 +: 40] = row;
    end
  endfunction

  // CARRY-SAVE REDUCTION
  // One level of full adders over groups of three rows; rows left over pass.
  function [19*40-1:0] compress;
    input [19*40-1:0] rows;
    input integer     count;
    integer           g;
    integer           r;
    reg   [39:0]      x;
    reg   [39:0]      y;
    reg   [39:0]      z;
    begin
      compress = {19*40{1'b0}};
      for (g = 0; g < count / 3; g = g + 1) begin
        x = rows[40*(3*g) +: 40];
        y = rows[40*(3*g+1) +: 40];
        z = rows[40*(3*g+2) +: 40];
        compress[40*(2*g) +: 40] = x ^ y ^ z;
        compress[40*(2*g+1) +: 40] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (r = 0; r < count % 3; r = r + 1) begin
        compress[40*(2*(count/3)+r) +: 40] = rows[40*(3*(count/3)+r) +: 40];
      end
    end
  endfunction

  function [3*40-1:0] reduce;
    input [19*40-1:0] rows;
    reg   [19*40-1:0] level_1;
    reg   [19*40-1:0] level_2;
    reg   [19*40-1:0] level_3;
    reg   [19*40-1:0] level_4;
    reg   [19*40-1:0] level_5;
    begin
      level_1 = compress(rows, 19);
      level_2 = compress(level_1, 13);
      level_3 = compress(level_2, 9);
      level_4 = compress(level_3, 6);
      level_5 = compress(level_4, 4);
      reduce = level_5[3*40-1:0];
    end
  endfunction

  // OPERANDS
  // Conjugation and subtraction only flip the sign of whole products, which
  // the Booth digits take, so an operand of -2^17 is never negated.
  wire [17:0] a_re = in_a[17:0];
  wire [17:0] a_im = in_a[35:18];
  wire [17:0] b_re = in_b[17:0];
  wire [17:0] b_im = in_b[35:18];

  wire negate = (in_op == OP_SUBTRACT);
  wire negate_rr = negate;
  wire negate_ii = ~(negate ^ in_conj_a ^ in_conj_b);
  wire negate_ri = negate ^ in_conj_b;
  wire negate_ir = negate ^ in_conj_a;

  wire [3*40-1:0] re_rows = reduce(part_rows(a_re, b_re, negate_rr, a_im, b_im, negate_ii));
  wire [3*40-1:0] im_rows = reduce(part_rows(a_re, b_im, negate_ri, a_im, b_re, negate_ir));

  // STAGE 1: CARRY-SAVE PRODUCT
  // The lane clock runs only around valid operations, and the data stages
  // load on every edge of it: only the valids qualify them.
  reg            valid_1;
  reg            hold_1;       // accumulate or subtract
  reg            add_1;        // addend
  reg [79:0]     addend_1;
  reg [7:0]      tag_1;
  reg [3*40-1:0] re_rows_1;
  reg [3*40-1:0] im_rows_1;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always @(posedge clk) begin
    hold_1 <= (in_op == OP_ACCUMULATE) || (in_op == OP_SUBTRACT);
    add_1 <= (in_op == OP_ADDEND);
    addend_1 <= in_addend;
    tag_1 <= in_tag;
    re_rows_1 <= re_rows;
    im_rows_1 <= im_rows;
  end

  // STAGE 2: PRODUCT
  function [39:0] sum_rows;
    input [3*40-1:0] rows;
    reg   [39:0]     x;
    reg   [39:0]     y;
    reg   [39:0]     z;
    begin
      x = rows[39:0];
      y = rows[79:40];
      z = rows[119:80];
      sum_rows = (x ^ y ^ z) + (((x & y) | (x & z) | (y & z)) << 1);
    end
  endfunction

  reg        valid_2;
  reg        hold_2;
  reg        add_2;
  reg [79:0] addend_2;
  reg [7:0]  tag_2;
  reg [39:0] product_re;
  reg [39:0] product_im;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always @(posedge clk) begin
    hold_2 <= hold_1;
    add_2 <= add_1;
    addend_2 <= addend_1;
    tag_2 <= tag_1;
    product_re <= sum_rows(re_rows_1);
    product_im <= sum_rows(im_rows_1);
  end

  // STAGE 3: ACCUMULATOR
  reg [39:0] acc_re;
  reg [39:0] acc_im;

  wire [39:0] base_re = ({40{hold_2}} & acc_re) | ({40{add_2}} & addend_2[39:0]);
  wire [39:0] base_im = ({40{hold_2}} & acc_im) | ({40{add_2}} & addend_2[79:40]);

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
      acc_re <= base_re + product_re;
      acc_im <= base_im + product_im;
      out_tag <= tag_2;
    end
  end

  assign out_result = {acc_im, acc_re};

endmodule
