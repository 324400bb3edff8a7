// FP32 compare, min, max, select, absolute value and float-to-integer unit.
module fcmp
  import p3p_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         kill,

  input  logic                         issue,
  input  logic [2:0]                   op,
  input  logic [3:0]                   sel_a,
  input  logic [3:0]                   sel_b,
  input  logic [3:0]                   sel_c,
  input  logic [4:0]                   dst,
  input  logic                         wr,             // write the result to the register file
  input  logic [1:0]                   flag_dst,
  input  logic [READ_PORTS-1:0][31:0]  rd_data,

  output logic                         wr_en,
  output logic [4:0]                   wr_addr,
  output logic [31:0]                  wr_data,
  output logic                         flag_valid,
  output logic                         flag,
  output logic [1:0]                   flag_dst_q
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
  logic [31:0] op_c;
  logic [2:0]  op_code;
  logic [4:0]  op_dst;
  logic        op_write;
  logic [1:0]  op_flag_dst;

  always_ff @(posedge clk) begin
    op_a        <= operand(sel_a, rd_data);
    op_b        <= operand(sel_b, rd_data);
    op_c        <= operand(sel_c, rd_data);
    op_code     <= op;
    op_dst      <= dst;
    op_write    <= wr;
    op_flag_dst <= flag_dst;
  end

  // VALID PIPELINE
  // kill in cycle t squashes the op issued in t and the one issued in t-1.
  logic operand_valid;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      operand_valid <= 1'b0;
      wr_en         <= 1'b0;
      flag_valid    <= 1'b0;
    end else begin
      operand_valid <= issue;
      wr_en         <= operand_valid && op_write;
      flag_valid    <= operand_valid && op_flag_dst != FLAG_NONE;
    end
  end

  // OPERANDS AS READ
  // Subnormals become zeros of the same sign and every NaN the canonical one.
  logic        nan_a, nan_b;
  logic        zero_a, zero_b, zero_c;
  logic [31:0] value_a, value_b;

  always_comb begin
    zero_a  = op_a[30:23] == 8'd0;
    zero_b  = op_b[30:23] == 8'd0;
    zero_c  = op_c[30:23] == 8'd0;
    nan_a   = op_a[30:23] == 8'hFF && op_a[22:0] != '0;
    nan_b   = op_b[30:23] == 8'hFF && op_b[22:0] != '0;
    value_a = nan_a ? FP_QNAN : zero_a ? {op_a[31], 31'd0} : op_a;
    value_b = nan_b ? FP_QNAN : zero_b ? {op_b[31], 31'd0} : op_b;
  end

  // ORDER
  // Both zeros count as equal. Ordered compares are false on a NaN.
  logic negative_a, negative_b;
  logic magnitude_less, magnitude_equal;
  logic less, equal;

  always_comb begin
    negative_a      = value_a[31] && !zero_a;
    negative_b      = value_b[31] && !zero_b;
    magnitude_less  = value_a[30:0] < value_b[30:0];
    magnitude_equal = value_a[30:0] == value_b[30:0];
    equal           = magnitude_equal && (negative_a == negative_b);
    if (negative_a != negative_b) begin
      less = negative_a;
    end else if (negative_a) begin
      less = !magnitude_less && !magnitude_equal;
    end else begin
      less = magnitude_less;
    end
  end

  // FLOAT TO INTEGER
  // Truncates toward zero and saturates from 2^31 upward, NaN gives 0.
  logic [30:0] integer_magnitude;
  logic [31:0] integer_value;

  always_comb begin
    integer_magnitude = {op_a[30:23] != 8'd0, op_a[22:0], 7'd0} >> (8'd157 - op_a[30:23]);
    if (nan_a || zero_a || op_a[30:23] < 8'd127) begin
      integer_value = '0;
    end else if (op_a[30:23] >= 8'd158) begin
      integer_value = op_a[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      integer_value = op_a[31] ? -{1'b0, integer_magnitude} : {1'b0, integer_magnitude};
    end
  end

  // RESULT
  logic        outcome;
  logic [31:0] result;

  always_comb begin
    outcome = 1'b0;
    result  = '0;
    case (op_code)
      CMP_LT: outcome = !nan_a && !nan_b && less;
      CMP_LE: outcome = !nan_a && !nan_b && (less || equal);
      CMP_EQ: outcome = !nan_a && !nan_b && equal;
      CMP_MIN, CMP_MAX: begin
        if (nan_a) begin
          result = value_b;
        end else if (nan_b) begin
          result = value_a;
        end else if (equal) begin
          result = (op_code == CMP_MIN) ? (value_a | value_b) : (value_a & value_b);
        end else begin
          result = (less == (op_code == CMP_MIN)) ? value_a : value_b;
        end
      end
      CMP_SEL: result = zero_c ? value_b : value_a;
      CMP_ABS: result = nan_a ? FP_QNAN : {1'b0, value_a[30:0]};
      default: result = integer_value;
    endcase

    // Compares write 1.0 or +0.0. Other ops raise the flag on a nonzero result.
    if (op_code == CMP_LT || op_code == CMP_LE || op_code == CMP_EQ) begin
      result = outcome ? FP_ONE : FP_ZERO;
    end else if (op_code == CMP_F2I) begin
      outcome = result != '0;
    end else begin
      outcome = result[30:0] != '0;
    end
  end

  always_ff @(posedge clk) begin
    wr_data    <= result;
    wr_addr    <= op_dst;
    flag       <= outcome;
    flag_dst_q <= op_flag_dst;
  end

endmodule
