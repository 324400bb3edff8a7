// FP32 fused multiply-add lane with four execute stages after the operand flops.
module fma_lane
  import p3p_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         kill,
  input  logic                         test_en,

  input  logic                         issue,
  input  logic                         neg_prod,
  input  logic                         neg_add,
  input  logic [3:0]                   sel_a,
  input  logic [3:0]                   sel_b,
  input  logic [3:0]                   sel_c,
  input  logic [4:0]                   dst,
  input  logic [READ_PORTS-1:0][31:0]  rd_data,

  output logic                         wr_en,
  output logic [4:0]                   wr_addr,
  output logic [31:0]                  wr_data
);

  // VALID PIPELINE
  // An op issued in cycle 0 writes at the end of cycle 5. kill in cycle t
  // squashes the ops issued in cycles t-4 to t, because it clears the valid
  // flops at the end of t. The op that writes in cycle t still writes.
  logic [4:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      wr_en       <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], issue} & {4{~kill}};
      wr_en       <= stage_valid[4] & ~kill;
    end
  end

  // CLOCK GATE
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (issue | (|stage_valid)),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // OPERAND SELECT
  // One AND-OR level behind the register-file read trees, to keep the read
  // path inside one cycle.
  function automatic logic [31:0] operand(input logic [3:0] sel, input logic [READ_PORTS-1:0][31:0] ports);
    logic [31:0] value;
    value = {32{sel == SEL_ONE}} & FP_ONE;
    for (int port = 0; port < READ_PORTS; port++) begin
      value |= {32{sel == 4'(port)}} & ports[port];
    end
    return value;
  endfunction

  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [31:0] op_c;
  logic        op_neg_prod;
  logic        op_neg_add;
  logic [4:0]  op_dst;

  always_ff @(posedge gclk) begin
    op_a        <= operand(sel_a, rd_data);
    op_b        <= operand(sel_b, rd_data);
    op_c        <= operand(sel_c, rd_data);
    op_neg_prod <= neg_prod;
    op_neg_add  <= neg_add;
    op_dst      <= dst;
  end

  // STAGE 1: UNPACK, SPECIAL CASES, PARTIAL PRODUCTS, ADDEND ALIGNMENT
  logic [7:0]  exp_a, exp_b, exp_c;
  logic        zero_a, zero_b, zero_c;
  logic        inf_a, inf_b, inf_c;
  logic        nan_a, nan_b, nan_c;
  logic [23:0] mant_a, mant_b, mant_c;
  logic        sign_prod, sign_add;
  logic signed [10:0] shift;                // addend right shift in the window
  logic [6:0]  shift_amount;
  logic [97:0] addend_wide;
  logic        special;
  logic [31:0] special_value;

  always_comb begin
    exp_a  = op_a[30:23];
    exp_b  = op_b[30:23];
    exp_c  = op_c[30:23];
    zero_a = exp_a == 8'd0;
    zero_b = exp_b == 8'd0;
    zero_c = exp_c == 8'd0;
    inf_a  = exp_a == 8'hFF && op_a[22:0] == '0;
    inf_b  = exp_b == 8'hFF && op_b[22:0] == '0;
    inf_c  = exp_c == 8'hFF && op_c[22:0] == '0;
    nan_a  = exp_a == 8'hFF && op_a[22:0] != '0;
    nan_b  = exp_b == 8'hFF && op_b[22:0] != '0;
    nan_c  = exp_c == 8'hFF && op_c[22:0] != '0;
    mant_a = {1'b1, op_a[22:0]};
    mant_b = {1'b1, op_b[22:0]};
    mant_c = {~zero_c, op_c[22:0] & {23{~zero_c}}};

    sign_prod = op_a[31] ^ op_b[31] ^ op_neg_prod;
    sign_add  = op_c[31] ^ op_neg_add;

    // The addend sits at window bits 73:50 for a zero shift, the product at 47:0.
    shift        = 11'(exp_a) + 11'(exp_b) - 11'(exp_c) - 11'd100;
    shift_amount = (shift > 11'sd127) ? 7'd127 : shift[6:0];
    addend_wide  = {mant_c, 74'd0} >> shift_amount;

    special       = 1'b1;
    special_value = '0;
    if (nan_a || nan_b || nan_c || (inf_a && zero_b) || (zero_a && inf_b)
        || ((inf_a || inf_b) && inf_c && sign_prod != sign_add)) begin
      special_value = FP_QNAN;
    end else if (inf_a || inf_b) begin
      special_value = {sign_prod, 8'hFF, 23'd0};
    end else if (inf_c) begin
      special_value = {sign_add, 8'hFF, 23'd0};
    end else if (zero_a || zero_b) begin
      special_value = zero_c ? {sign_prod & sign_add, 31'd0} : {sign_add, op_c[30:0]};
    end else if (!zero_c && $signed(shift) < 0) begin
      // The product is below an eighth of the addend's ulp, so the sum rounds to the addend.
      special_value = {sign_add, op_c[30:0]};
    end else begin
      special = 1'b0;
    end
  end

  logic [35:0] s1_product_low;
  logic [35:0] s1_product_high;
  logic [73:0] s1_addend;
  logic        s1_sticky;
  logic        s1_subtract;
  logic        s1_sign_prod;
  logic        s1_sign_add;
  logic [8:0]  s1_exp_sum;
  logic        s1_special;
  logic [31:0] s1_special_value;
  logic [4:0]  s1_dst;

  always_ff @(posedge gclk) begin
    s1_product_low   <= mant_a * mant_b[11:0];
    s1_product_high  <= mant_a * mant_b[23:12];
    s1_addend        <= addend_wide[97:24];
    s1_sticky        <= (|addend_wide[23:0]) || (!zero_c && shift > 11'sd97);
    s1_subtract      <= sign_prod ^ sign_add;
    s1_sign_prod     <= sign_prod;
    s1_sign_add      <= sign_add;
    s1_exp_sum       <= 9'(exp_a) + 9'(exp_b);
    s1_special       <= special;
    s1_special_value <= special_value;
    s1_dst           <= op_dst;
  end

  // STAGE 2: PRODUCT PLUS OR MINUS ADDEND
  // For a subtraction with addend bits below the window, the sum is taken as
  // the product minus the window part minus one, and the sticky bit stands
  // for the positive remainder. The product then dominates, so no negation.
  logic        carry_in;
  logic [75:0] product;
  logic [75:0] sum_forward;
  logic [74:0] sum_reverse;
  logic        negative;

  always_comb begin
    carry_in    = s1_subtract & ~s1_sticky;
    product     = 76'(s1_product_low) + (76'(s1_product_high) << 12);
    sum_forward = product + (s1_subtract ? ~76'(s1_addend) : 76'(s1_addend)) + 76'(carry_in);
    sum_reverse = 75'(s1_addend) - product[74:0];
    negative    = s1_subtract & sum_forward[75];
  end

  logic [74:0] s2_magnitude;
  logic        s2_sticky;
  logic        s2_sign;
  logic [8:0]  s2_exp_sum;
  logic        s2_special;
  logic [31:0] s2_special_value;
  logic [4:0]  s2_dst;

  always_ff @(posedge gclk) begin
    s2_magnitude     <= negative ? sum_reverse : sum_forward[74:0];
    s2_sticky        <= s1_sticky;
    s2_sign          <= negative ? s1_sign_add : s1_sign_prod;
    s2_exp_sum       <= s1_exp_sum;
    s2_special       <= s1_special;
    s2_special_value <= s1_special_value;
    s2_dst           <= s1_dst;
  end

  // STAGE 3: NORMALIZE
  logic [6:0]  leading_zeros;
  logic [74:0] normalized;
  logic        exact_zero;

  always_comb begin
    leading_zeros = 7'd74;
    for (int bit_index = 0; bit_index < 75; bit_index++) begin
      if (s2_magnitude[bit_index]) begin
        leading_zeros = 7'(74 - bit_index);
      end
    end
    normalized = s2_magnitude << leading_zeros;
    exact_zero = s2_magnitude == '0 && !s2_sticky;
  end

  logic [23:0] s3_mantissa;
  logic        s3_round;
  logic        s3_sticky;
  logic [10:0] s3_exponent;                 // signed, biased, before rounding
  logic        s3_sign;
  logic        s3_zero;
  logic        s3_special;
  logic [31:0] s3_special_value;
  logic [4:0]  s3_dst;

  always_ff @(posedge gclk) begin
    s3_mantissa      <= normalized[74:51];
    s3_round         <= normalized[50];
    s3_sticky        <= (|normalized[49:0]) || s2_sticky;
    s3_exponent      <= 11'(s2_exp_sum) - 11'(leading_zeros) - 11'd99;
    s3_sign          <= s2_sign;
    s3_zero          <= exact_zero;
    s3_special       <= s2_special;
    s3_special_value <= s2_special_value;
    s3_dst           <= s2_dst;
  end

  // STAGE 4: ROUND, FLUSH, PACK
  logic        round_up;
  logic [24:0] rounded;
  logic [10:0] exponent;
  logic [31:0] result;

  always_comb begin
    round_up = s3_round & (s3_sticky | s3_mantissa[0]);
    rounded  = 25'(s3_mantissa) + 25'(round_up);
    exponent = s3_exponent + 11'(rounded[24]);

    if (s3_special) begin
      result = s3_special_value;
    end else if (s3_zero) begin
      result = FP_ZERO;
    end else if ($signed(exponent) >= 255) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if ($signed(exponent) <= 0) begin
      result = {s3_sign, 31'd0};
    end else begin
      result = {s3_sign, exponent[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

  always_ff @(posedge gclk) begin
    wr_data <= result;
    wr_addr <= s3_dst;
  end

endmodule
