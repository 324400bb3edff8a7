// SPRT log-likelihood ratio, inlier count and early reject of one pose.
module sprt_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        pose_start,
  input  logic        kill,

  input  logic        depth_valid,
  input  logic        depth_ok,
  input  logic        test_valid,
  input  logic        test_ok,

  input  logic [23:0] inc_inlier,
  input  logic [23:0] inc_outlier,
  input  logic [23:0] limit,

  output logic        reject,
  output logic [10:0] inliers,
  output logic [10:0] scored
);

  // DEPTH FLAG FIFO
  // Eight entries cover the depth flags of the points between the depth and
  // the residual compare of the scoring kernel (six at the shortest interval).
  localparam int DEPTH = 8;

  logic [DEPTH-1:0] depth_flags;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       fill;
  logic             flush;
  logic             push;
  logic             pop;
  logic             depth_head;

  assign flush      = pose_start | kill;
  assign push       = depth_valid & ~flush;
  assign pop        = test_valid & ~flush & (fill != 4'd0);
  assign depth_head = depth_flags[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      depth_flags[write_pointer] <= depth_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + {3'd0, push} - {3'd0, pop};
    end
  end

  // ACCUMULATE AND COMPARE
  // Both increments are added and compared in parallel, so only the final
  // select waits for the compare flag and the loop closes in one cycle.
  logic signed [23:0] ratio;
  logic signed [24:0] sum_inlier;
  logic signed [24:0] sum_outlier;
  logic signed [23:0] ratio_inlier;
  logic signed [23:0] ratio_outlier;
  logic               over_inlier;
  logic               over_outlier;
  logic               rejected;
  logic               accept;
  logic               inlier;

  function automatic logic signed [23:0] saturate(input logic signed [24:0] value);
    if (value > 25'sh07F_FFFF) begin
      return 24'sh7F_FFFF;
    end else if (value < -25'sh080_0000) begin
      return -24'sh80_0000;
    end
    return value[23:0];
  endfunction

  assign sum_inlier    = $signed({ratio[23], ratio}) + $signed({inc_inlier[23], inc_inlier});
  assign sum_outlier   = $signed({ratio[23], ratio}) + $signed({inc_outlier[23], inc_outlier});
  assign ratio_inlier  = saturate(sum_inlier);
  assign ratio_outlier = saturate(sum_outlier);
  assign over_inlier   = ratio_inlier > $signed(limit);
  assign over_outlier  = ratio_outlier > $signed(limit);

  assign accept = pop & ~rejected;
  assign inlier = test_ok & depth_head;

  always_ff @(posedge clk) begin
    if (rst || pose_start) begin
      ratio    <= '0;
      rejected <= 1'b0;
      inliers  <= '0;
      scored   <= '0;
    end else if (accept) begin
      ratio    <= inlier ? ratio_inlier : ratio_outlier;
      rejected <= inlier ? over_inlier : over_outlier;
      inliers  <= inliers + {10'd0, inlier};
      scored   <= scored + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pose_start) begin
      reject <= 1'b0;
    end else begin
      reject <= accept & (inlier ? over_inlier : over_outlier);
    end
  end

  // PROTOCOL
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && fill == 4'(DEPTH))) else $error("depth flag FIFO overflow");
      assert (!(test_valid && !flush && !rejected && fill == 4'd0)) else $error("residual flag without a depth flag");
    end
  end

endmodule
