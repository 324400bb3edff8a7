// PROSAC triple draw, scoring start and scoring order for one frame.
module prosac_sampler
  import p3p_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_start,
  input  logic [10:0] n_total,
  input  logic [31:0] seed,
  input  logic [15:0] growth,
  output logic        stride_ready,

  input  logic        draw_triple,
  output logic        triple_valid,
  output logic [9:0]  i0,
  output logic [9:0]  i1,
  output logic [9:0]  i2,

  input  logic        draw_start,
  output logic        start_valid,
  input  logic        step,
  output logic [9:0]  point_index
);

  // FRAME SETTINGS
  logic [10:0] frame_size;
  logic [15:0] growth_step;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_size  <= n_total;
      growth_step <= growth;
    end
  end

  // DRAW-SET GROWTH
  localparam logic [24:0] GROWTH_CEILING = 25'h100_0000;

  logic [24:0] growth_total;
  logic [25:0] growth_sum;
  logic [16:0] grown_span;
  logic [10:0] span_first;                    // draw-set size minus one
  logic [10:0] span_second;                   // draw-set size minus two

  assign growth_sum = {1'b0, growth_total} + {10'd0, growth_step};
  assign grown_span = growth_total[24:8];

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      growth_total <= '0;
    end else if (draw_triple) begin
      growth_total <= (growth_sum > {1'b0, GROWTH_CEILING}) ? GROWTH_CEILING : growth_sum[24:0];
    end
  end

  // The spans lag the growth total by one cycle. At frame start they are
  // loaded from n_total directly so that a draw may follow at once.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      span_first  <= (n_total > 11'd3) ? 11'd2 : n_total - 11'd1;
      span_second <= (n_total > 11'd3) ? 11'd1 : n_total - 11'd2;
    end else begin
      span_first  <= ({6'd0, frame_size} - 17'd1 < grown_span + 17'd2) ? frame_size - 11'd1 : grown_span[10:0] + 11'd2;
      span_second <= ({6'd0, frame_size} - 17'd2 < grown_span + 17'd1) ? frame_size - 11'd2 : grown_span[10:0] + 11'd1;
    end
  end

  // RANDOM NUMBERS
  logic [31:0] random_state;
  logic [31:0] shift_a;
  logic [31:0] shift_b;
  logic [31:0] random_next;
  logic        second_pending;
  logic        issue;

  assign shift_a     = random_state ^ (random_state << 13);
  assign shift_b     = shift_a ^ (shift_a >> 17);
  assign random_next = shift_b ^ (shift_b << 5);
  assign issue       = draw_triple | draw_start | second_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      random_state <= SEED_FOR_ZERO;
    end else if (frame_start) begin
      random_state <= seed;
    end else if (issue) begin
      random_state <= random_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= draw_triple;
    end
  end

  // MULTIPLY-HIGH PIPELINE
  // The 32 x 11 product is split into two 32 x 6 and 32 x 5 halves in the
  // first stage and summed in the second, to meet the core clock at SS.
  typedef enum logic [1:0] {
    PRODUCT_NONE,
    PRODUCT_FIRST,
    PRODUCT_SECOND,
    PRODUCT_START
  } product_kind_t;

  logic [10:0]   multiplier;
  logic [37:0]   product_low;
  logic [36:0]   product_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [42:0]   product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]    product_top;
  product_kind_t stage1_kind;

  always_comb begin
    if (draw_start) begin
      multiplier = frame_size;
    end else if (second_pending) begin
      multiplier = span_second;
    end else begin
      multiplier = span_first;
    end
  end

  always_ff @(posedge clk) begin
    product_low  <= random_next * multiplier[5:0];
    product_high <= random_next * multiplier[10:6];
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      stage1_kind <= PRODUCT_NONE;
    end else if (draw_start) begin
      stage1_kind <= PRODUCT_START;
    end else if (second_pending) begin
      stage1_kind <= PRODUCT_SECOND;
    end else if (draw_triple) begin
      stage1_kind <= PRODUCT_FIRST;
    end else begin
      stage1_kind <= PRODUCT_NONE;
    end
  end

  assign product     = {product_high, 6'd0} + {5'd0, product_low};
  assign product_top = product[41:32];

  // TRIPLE
  logic [9:0] second_raw;
  logic       second_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      i0 <= '0;
      i1 <= '0;
    end else begin
      if (draw_triple) begin
        i0 <= span_first[9:0];
      end
      if (stage1_kind == PRODUCT_FIRST) begin
        i1 <= product_top;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_kind == PRODUCT_SECOND) begin
      second_raw <= product_top;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start || draw_triple) begin
      second_done <= 1'b0;
    end else begin
      second_done <= (stage1_kind == PRODUCT_SECOND);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      i2 <= '0;
    end else if (second_done) begin
      i2 <= (second_raw >= i1) ? second_raw + 10'd1 : second_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start || draw_triple) begin
      triple_valid <= 1'b0;
    end else if (second_done) begin
      triple_valid <= 1'b1;
    end
  end

  // SCORING ORDER
  logic [9:0]  stride;
  logic [10:0] step_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] step_wrapped;
  /* verilator lint_on UNUSEDSIGNAL */

  assign step_sum     = {1'b0, point_index} + {1'b0, stride};
  assign step_wrapped = step_sum - frame_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_index <= '0;
    end else if (stage1_kind == PRODUCT_START) begin
      point_index <= product_top;
    end else if (step) begin
      point_index <= (step_sum < frame_size) ? step_sum[9:0] : step_wrapped[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start || draw_start) begin
      start_valid <= 1'b0;
    end else if (stage1_kind == PRODUCT_START) begin
      start_valid <= 1'b1;
    end
  end

  // STRIDE SEARCH
  // The first candidate is (N * 633) >> 10, about 0.618 N. Each candidate is
  // tested for gcd(s, N) = 1 by a binary GCD against the odd part of N, which
  // is exact once a candidate that shares the factor 2 with N is skipped.
  typedef enum logic [2:0] {
    STRIDE_READY,
    STRIDE_SCALE,
    STRIDE_ODD,
    STRIDE_BEGIN,
    STRIDE_REDUCE
  } stride_state_t;

  stride_state_t stride_state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]   scaled_size;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]   candidate;
  logic [10:0]   odd_part;
  logic [10:0]   gcd_u;
  logic [10:0]   gcd_v;

  assign scaled_size = frame_size * 10'd633;

  // Both GCD operands are odd here, so their difference is even and is
  // halved in the same step.
  logic [10:0] gcd_difference;

  assign gcd_difference = (gcd_u > gcd_v) ? gcd_u - gcd_v : gcd_v - gcd_u;

  always_ff @(posedge clk) begin
    if (rst) begin
      stride_state <= STRIDE_READY;
    end else if (frame_start) begin
      stride_state <= STRIDE_SCALE;
    end else begin
      case (stride_state)
        STRIDE_SCALE: begin
          stride_state <= (frame_size == 11'd0) ? STRIDE_READY : STRIDE_ODD;
        end
        STRIDE_ODD: begin
          if (odd_part[0]) begin
            stride_state <= STRIDE_BEGIN;
          end
        end
        STRIDE_BEGIN: begin
          if (candidate[0] || frame_size[0]) begin
            stride_state <= STRIDE_REDUCE;
          end
        end
        STRIDE_REDUCE: begin
          if (gcd_u[0] && gcd_u == gcd_v) begin
            stride_state <= (gcd_u == 11'd1) ? STRIDE_READY : STRIDE_BEGIN;
          end
        end
        default: begin
          stride_state <= STRIDE_READY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (stride_state)
      STRIDE_SCALE: begin
        candidate <= (scaled_size[20:10] == 11'd0) ? 11'd1 : scaled_size[20:10];
        odd_part  <= frame_size;
      end
      STRIDE_ODD: begin
        if (!odd_part[0]) begin
          odd_part <= odd_part >> 1;
        end
      end
      STRIDE_BEGIN: begin
        if (candidate[0] || frame_size[0]) begin
          gcd_u <= candidate;
          gcd_v <= odd_part;
        end else begin
          candidate <= candidate + 11'd1;
        end
      end
      STRIDE_REDUCE: begin
        if (!gcd_u[0]) begin
          gcd_u <= gcd_u >> 1;
        end else if (gcd_u == gcd_v) begin
          candidate <= candidate + 11'd1;
        end else if (gcd_u > gcd_v) begin
          gcd_u <= gcd_difference >> 1;
        end else begin
          gcd_u <= gcd_difference >> 1;
          gcd_v <= gcd_u;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stride <= 10'd1;
    end else if (stride_state == STRIDE_SCALE && frame_size == 11'd0) begin
      stride <= 10'd1;
    end else if (stride_state == STRIDE_REDUCE && gcd_u == 11'd1 && gcd_v == 11'd1) begin
      stride <= candidate[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      stride_ready <= 1'b0;
    end else begin
      stride_ready <= (stride_state == STRIDE_READY) || (stride_state == STRIDE_SCALE && frame_size == 11'd0) || (stride_state == STRIDE_REDUCE && gcd_u == 11'd1 && gcd_v == 11'd1);
    end
  end

  // PROTOCOL
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(draw_triple && draw_start)) else $error("draw_triple and draw_start together");
      assert (!(second_pending && (draw_triple || draw_start))) else $error("draw during the second draw of a triple");
      assert (!(step && stage1_kind == PRODUCT_START)) else $error("step while the scoring start is in flight");
    end
  end

endmodule
