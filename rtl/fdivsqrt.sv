// FP32 divide and square root by radix-2 restoring recurrence, two steps per cycle.
module fdivsqrt
  import p3p_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         kill,
  input  logic                         test_en,

  input  logic                         issue,
  input  logic                         op,             // 0 divide a/b, 1 square root of a
  input  logic [3:0]                   sel_a,
  input  logic [3:0]                   sel_b,
  input  logic [4:0]                   dst,
  input  logic [READ_PORTS-1:0][31:0]  rd_data,

  output logic                         wr_en,
  output logic [4:0]                   wr_addr,
  output logic [31:0]                  wr_data,
  output logic                         busy
);

  // CONTROL
  // Cycle 1 prepares the operands, cycles 2 to 13 run 24 recurrence steps,
  // cycle 14 rounds and the result is written at the end of cycle 15.
  // kill in cycle t clears every stage at the end of t, like the FMA lanes.
  localparam logic [3:0] STEP_CYCLES = 4'd12;

  logic       setup_valid;
  logic       iterating;
  logic       round_valid;
  logic [3:0] step_count;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      setup_valid <= 1'b0;
      iterating   <= 1'b0;
      round_valid <= 1'b0;
      wr_en       <= 1'b0;
      step_count  <= '0;
    end else begin
      setup_valid <= issue;
      round_valid <= iterating && step_count == 4'd1;
      wr_en       <= round_valid;
      if (setup_valid) begin
        iterating  <= 1'b1;
        step_count <= STEP_CYCLES;
      end else if (iterating) begin
        iterating  <= step_count != 4'd1;
        step_count <= step_count - 4'd1;
      end
    end
  end

  // A new operation may issue once the recurrence of the last one has ended.
  assign busy = setup_valid | iterating;

  issue_while_busy : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(issue && busy))
    else $error("fdivsqrt: issue while busy");

  // CLOCK GATE
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (issue | setup_valid | iterating | round_valid),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // OPERAND SELECT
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
  logic        op_sqrt;
  logic [4:0]  op_dst;

  always_ff @(posedge gclk) begin
    op_a    <= operand(sel_a, rd_data);
    op_b    <= operand(sel_b, rd_data);
    op_sqrt <= op;
    op_dst  <= dst;
  end

  // SETUP: UNPACK, SPECIAL CASES, FIRST RESULT BIT
  // Remainders are scaled by 2^24 against the significands. The dividend is
  // doubled when below the divisor and the radicand when its exponent is odd,
  // so the first result bit is always one.
  logic [7:0]  exp_a, exp_b;
  logic        zero_a, zero_b;
  logic        inf_a, inf_b;
  logic        nan_a, nan_b;
  logic [23:0] mant_a, mant_b;
  logic        dividend_low;
  logic [25:0] first_remainder;
  logic [9:0]  first_exponent;             // signed, biased
  logic        special;
  logic [31:0] special_value;
  logic        result_sign;

  always_comb begin
    exp_a  = op_a[30:23];
    exp_b  = op_b[30:23];
    zero_a = exp_a == 8'd0;
    zero_b = exp_b == 8'd0;
    inf_a  = exp_a == 8'hFF && op_a[22:0] == '0;
    inf_b  = exp_b == 8'hFF && op_b[22:0] == '0;
    nan_a  = exp_a == 8'hFF && op_a[22:0] != '0;
    nan_b  = exp_b == 8'hFF && op_b[22:0] != '0;
    mant_a = {1'b1, op_a[22:0]};
    mant_b = {1'b1, op_b[22:0]};

    dividend_low = mant_a < mant_b;
    result_sign  = op_sqrt ? op_a[31] : op_a[31] ^ op_b[31];

    if (op_sqrt) begin
      first_remainder = (exp_a[0] ? {1'b0, mant_a, 1'b0} : {mant_a, 2'b00}) - 26'h100_0000;
      first_exponent  = 10'((9'(exp_a) + 9'd127) >> 1);
    end else begin
      first_remainder = {(dividend_low ? {mant_a, 1'b0} : {1'b0, mant_a}) - {1'b0, mant_b}, 1'b0};
      first_exponent  = 10'(exp_a) - 10'(exp_b) + 10'd127 - 10'(dividend_low);
    end

    special       = 1'b1;
    special_value = '0;
    if (op_sqrt) begin
      if (nan_a || (op_a[31] && !zero_a)) begin
        special_value = FP_QNAN;
      end else if (zero_a) begin
        special_value = {op_a[31], 31'd0};
      end else if (inf_a) begin
        special_value = {1'b0, 8'hFF, 23'd0};
      end else begin
        special = 1'b0;
      end
    end else begin
      if (nan_a || nan_b || (inf_a && inf_b) || (zero_a && zero_b)) begin
        special_value = FP_QNAN;
      end else if (inf_a || zero_b) begin
        special_value = {result_sign, 8'hFF, 23'd0};
      end else if (zero_a || inf_b) begin
        special_value = {result_sign, 31'd0};
      end else begin
        special = 1'b0;
      end
    end
  end

  // RECURRENCE
  // One restoring step: the partial remainder is doubled and the divisor, or
  // for the square root twice the partial root plus the new bit, is taken off
  // when it fits.
  logic [25:0] remainder;
  logic [24:0] result;                       // partial quotient or root, bit 24 has weight 1
  logic [23:0] next_bit;                     // one-hot weight of the next result bit
  logic [24:0] divisor;
  logic        is_sqrt;

  function automatic logic [50:0] recurrence_step(input logic [25:0] partial, input logic [24:0] bits,
                                                  input logic [23:0] weight, input logic [24:0] divide_by,
                                                  input logic root);
    logic [26:0] doubled;
    logic [26:0] subtrahend;
    logic [27:0] trial;
    logic [25:0] next_partial;
    logic [24:0] next_bits;
    doubled    = {partial, 1'b0};
    subtrahend = root ? {1'b0, bits, 1'b0} | 27'(weight) : 27'(divide_by);
    trial      = {1'b0, doubled} - {1'b0, subtrahend};
    if (trial[27]) begin
      next_partial = doubled[25:0];
      next_bits    = bits;
    end else begin
      next_partial = trial[25:0];
      next_bits    = bits | 25'(weight);
    end
    return {next_partial, next_bits};
  endfunction

  logic [50:0] first_step;
  logic [50:0] second_step;

  always_comb begin
    first_step  = recurrence_step(remainder, result, next_bit, divisor, is_sqrt);
    second_step = recurrence_step(first_step[50:25], first_step[24:0], next_bit >> 1, divisor, is_sqrt);
  end

  always_ff @(posedge gclk) begin
    if (setup_valid) begin
      remainder <= first_remainder;
      result    <= 25'h100_0000;
      next_bit  <= 24'h80_0000;
    end else begin
      remainder <= second_step[50:25];
      result    <= second_step[24:0];
      next_bit  <= next_bit >> 2;
    end
  end

  logic [9:0]  exponent;
  logic        sign;
  logic        special_q;
  logic [31:0] special_value_q;

  always_ff @(posedge gclk) begin
    if (setup_valid) begin
      divisor         <= {mant_b, 1'b0};
      is_sqrt         <= op_sqrt;
      exponent        <= first_exponent;
      sign            <= result_sign;
      special_q       <= special;
      special_value_q <= special_value;
      wr_addr         <= op_dst;
    end
  end

  // ROUND, FLUSH, PACK
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic [31:0] packed_result;

  always_comb begin
    round_up       = result[0] & (remainder != '0 || result[1]);
    rounded        = 25'(result[24:1]) + 25'(round_up);
    final_exponent = exponent + 10'(rounded[24]);

    if (special_q) begin
      packed_result = special_value_q;
    end else if ($signed(final_exponent) >= 255) begin
      packed_result = {sign, 8'hFF, 23'd0};
    end else if ($signed(final_exponent) <= 0) begin
      packed_result = {sign, 31'd0};
    end else begin
      packed_result = {sign, final_exponent[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

  always_ff @(posedge gclk) begin
    if (round_valid) begin
      wr_data <= packed_result;
    end
  end

endmodule
