// Unit testbench of the SPRT unit with kernel-timed compare flags.
module sprt_unit_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        pose_start;
  logic        kill;
  logic        depth_valid;
  logic        depth_ok;
  logic        test_valid;
  logic        test_ok;
  logic [23:0] inc_inlier;
  logic [23:0] inc_outlier;
  logic [23:0] limit;
  logic        reject;
  logic [10:0] inliers;
  logic [10:0] scored;

  always #1 clk = ~clk;

  sprt_unit dut (.*);

  int errors = 0;
  int poses = 0;
  int rejects = 0;

  // KERNEL TIMING
  // Depth flag of point k at 20 + II k, residual flag at 46 + II k, as in the
  // scoring kernel with the compares in slots D and G.
  localparam int DEPTH_AT = 20;
  localparam int TEST_AT  = 46;
  localparam int MAX_CYCLES = 46 + 8 * 1024 + 16;

  function automatic int saturate(input int value);
    if (value > 8388607) begin
      return 8388607;
    end
    if (value < -8388608) begin
      return -8388608;
    end
    return value;
  endfunction

  function automatic int signed24(input logic [23:0] value);
    return int'($signed(value));
  endfunction

  task automatic pulse_pose_start();
    @(negedge clk);
    pose_start = 1'b1;
    @(negedge clk);
    pose_start = 1'b0;
    if (reject || inliers != 0 || scored != 0) begin
      $error("counts not cleared by pose_start");
      errors++;
    end
  endtask

  // One pose: N points at interval II, with kill on reject when asked. The
  // model ratio, counts and reject cycle are computed alongside.
  task automatic run_pose(input int n, input int ii, input int inlier_percent, input int depth_percent,
                          input bit kill_on_reject, input bit expect_no_reject);
    bit depth_flag [1024];
    bit test_flag [1024];
    int ratio;
    int model_inliers;
    int model_scored;
    bit model_rejected;
    bit reject_due;
    bit squashed;
    int kill_cycle;
    int point;

    for (int k = 0; k < n; k++) begin
      depth_flag[k] = ($urandom_range(99) < depth_percent);
      test_flag[k]  = ($urandom_range(99) < inlier_percent);
    end
    pulse_pose_start();
    poses++;

    ratio = 0;
    model_inliers = 0;
    model_scored = 0;
    model_rejected = 1'b0;
    reject_due = 1'b0;
    squashed = 1'b0;
    kill_cycle = -1;

    for (int cycle = 0; cycle < TEST_AT + ii * n + 4; cycle++) begin
      depth_valid = 1'b0;
      depth_ok    = 1'bx;
      test_valid  = 1'b0;
      test_ok     = 1'bx;
      kill        = 1'b0;

      // Reject seen: the sequencer kills the flags in flight and issues no more
      if (reject && kill_on_reject && !squashed) begin
        kill = 1'b1;
        squashed = 1'b1;
        kill_cycle = cycle;
      end

      if (!squashed) begin
        if (cycle >= DEPTH_AT && (cycle - DEPTH_AT) % ii == 0 && (cycle - DEPTH_AT) / ii < n) begin
          point = (cycle - DEPTH_AT) / ii;
          depth_valid = 1'b1;
          depth_ok    = depth_flag[point];
        end
        if (cycle >= TEST_AT && (cycle - TEST_AT) % ii == 0 && (cycle - TEST_AT) / ii < n) begin
          point = (cycle - TEST_AT) / ii;
          test_valid = 1'b1;
          test_ok    = test_flag[point];
          if (!model_rejected) begin
            ratio = saturate(ratio + ((test_flag[point] && depth_flag[point]) ? signed24(inc_inlier) : signed24(inc_outlier)));
            model_scored++;
            if (test_flag[point] && depth_flag[point]) begin
              model_inliers++;
            end
            if (ratio > signed24(limit)) begin
              model_rejected = 1'b1;
              reject_due = 1'b1;
            end
          end
        end
      end

      @(negedge clk);
      if (reject != reject_due) begin
        $error("cycle %0d: reject %0b expected %0b", cycle, reject, reject_due);
        errors++;
        return;
      end
      if (reject_due) begin
        rejects++;
      end
      reject_due = 1'b0;
      if (int'(inliers) != model_inliers || int'(scored) != model_scored) begin
        $error("cycle %0d: inliers %0d scored %0d expected %0d %0d", cycle, inliers, scored, model_inliers, model_scored);
        errors++;
        return;
      end
    end
    if (expect_no_reject && model_rejected) begin
      $error("scenario expected to survive was rejected by the model");
      errors++;
    end
    depth_valid = 1'b0;
    test_valid  = 1'b0;
    kill        = 1'b0;
  endtask

  task automatic set_increments(input int inlier_value, input int outlier_value, input int limit_value);
    inc_inlier  = 24'(inlier_value);
    inc_outlier = 24'(outlier_value);
    limit       = 24'(limit_value);
  endtask

  // MODEL VECTORS
  localparam int VECTOR_WORDS = 65536;

  logic [63:0] vectors [VECTOR_WORDS];
  string       vector_file;

  // Replays one pose of the vectors at II = 5 and checks the model's outcome:
  // the reject pulse right after the last listed point, or none, and the counts.
  task automatic replay_pose(input int first, input int count, input bit expect_reject,
                             input int expect_scored, input int expect_inliers);
    int last_test;
    int reject_cycle;
    int point;
    pulse_pose_start();
    last_test = TEST_AT + 5 * (count - 1);
    reject_cycle = -1;
    for (int cycle = 0; cycle <= last_test + 3; cycle++) begin
      depth_valid = 1'b0;
      test_valid  = 1'b0;
      kill        = 1'b0;
      if (reject_cycle >= 0 && cycle == reject_cycle + 1) begin
        kill = 1'b1;
      end
      if (reject_cycle < 0 && cycle >= DEPTH_AT && (cycle - DEPTH_AT) % 5 == 0 && (cycle - DEPTH_AT) / 5 < count) begin
        point = (cycle - DEPTH_AT) / 5;
        depth_valid = 1'b1;
        depth_ok    = vectors[first + point][1];
      end
      if (reject_cycle < 0 && cycle >= TEST_AT && (cycle - TEST_AT) % 5 == 0 && (cycle - TEST_AT) / 5 < count) begin
        point = (cycle - TEST_AT) / 5;
        test_valid = 1'b1;
        test_ok    = vectors[first + point][0];
      end
      @(negedge clk);
      if (reject) begin
        if (reject_cycle >= 0) begin
          fail_count("second reject pulse");
        end
        reject_cycle = cycle;
        if (!expect_reject || cycle != last_test) begin
          fail_count($sformatf("vector pose at %0d: reject after cycle %0d, expected %0s", first, cycle,
                               expect_reject ? $sformatf("after cycle %0d", last_test) : "none"));
          return;
        end
      end
    end
    depth_valid = 1'b0;
    test_valid  = 1'b0;
    kill        = 1'b0;
    if (expect_reject && reject_cycle < 0) begin
      fail_count($sformatf("vector pose at %0d: no reject", first));
    end
    if (int'(scored) != expect_scored || int'(inliers) != expect_inliers) begin
      fail_count($sformatf("vector pose at %0d: scored %0d inliers %0d, expected %0d %0d", first, scored, inliers,
                           expect_scored, expect_inliers));
    end
  endtask

  task automatic fail_count(input string message);
    $error("%s", message);
    errors++;
  endtask

  task automatic replay_vectors();
    int k;
    int count;
    int replayed;
    foreach (vectors[i]) begin
      vectors[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/sprt_unit/vectors.hex";
    end
    $readmemh(vector_file, vectors);
    if (vectors[0][63:60] != 4'h1) begin
      fail_count($sformatf("no model vectors read from %s", vector_file));
      return;
    end
    k = 0;
    replayed = 0;
    while (vectors[k][63:60] == 4'h1) begin
      if (vectors[k + 1][63:60] != 4'h2) begin
        fail_count($sformatf("vector %0d: pose without outcome", k));
        return;
      end
      inc_inlier  = vectors[k][47:24];
      inc_outlier = vectors[k][23:0];
      limit       = vectors[k + 1][23:0];
      count = 0;
      while (vectors[k + 2 + count][63:60] == 4'h3) begin
        count++;
      end
      replay_pose(k + 2, count, vectors[k + 1][46], int'(vectors[k + 1][34:24]), int'(vectors[k + 1][45:35]));
      replayed++;
      k = k + 2 + count;
    end
    if (vectors[k][63:60] != 4'h0) begin
      fail_count($sformatf("vector %0d: unknown record %h", k, vectors[k]));
    end
    $display("sprt_unit: %0d model poses replayed", replayed);
  endtask

  // SEQUENCE
  initial begin
    rst         = 1'b1;
    pose_start  = 1'b0;
    kill        = 1'b0;
    depth_valid = 1'b0;
    depth_ok    = 1'b0;
    test_valid  = 1'b0;
    test_ok     = 1'b0;
    set_increments(-65536, 32768, 262144);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (reject !== 1'b0 || inliers !== 11'd0 || scored !== 11'd0) begin
      $error("outputs not cleared by reset");
      errors++;
    end

    // Reset values of the registers, all inliers, 1,024 points
    run_pose(1024, 5, 100, 100, 1'b1, 1'b1);
    if (scored != 11'd1024 || inliers != 11'd1024) begin
      $error("full pose: scored %0d inliers %0d", scored, inliers);
      errors++;
    end

    // All outliers: rejects on the ninth point
    run_pose(40, 5, 0, 100, 1'b1, 1'b0);
    if (scored != 11'd9) begin
      $error("outlier pose rejected after %0d points, expected 9", scored);
      errors++;
    end

    // Failed depth turns an inlier into an outlier
    run_pose(40, 8, 100, 0, 1'b1, 1'b0);
    if (scored != 11'd9 || inliers != 11'd0) begin
      $error("depth pose: scored %0d inliers %0d", scored, inliers);
      errors++;
    end

    // Negative saturation, then three outliers cross a limit below 2^22
    set_increments(-8388608, 4194304, 4194303);
    run_pose(30, 5, 100, 100, 1'b1, 1'b1);
    run_pose(64, 5, 50, 100, 1'b1, 1'b0);

    // Positive saturation at a limit of the largest ratio never rejects
    set_increments(-1, 4194304, 8388607);
    run_pose(100, 5, 10, 100, 1'b1, 1'b1);

    // Tests after a reject are ignored when no kill follows
    set_increments(-65536, 32768, 262144);
    run_pose(60, 5, 0, 100, 1'b0, 1'b0);
    if (scored != 11'd9) begin
      $error("tests after reject counted: scored %0d", scored);
      errors++;
    end

    // Random increments, limits, rates and both intervals
    for (int trial = 0; trial < 400; trial++) begin
      case ($urandom_range(3))
        0: set_increments(-65536, 32768, 262144);
        1: set_increments(-$urandom_range(8388608), $urandom_range(8388607), $urandom_range(8388607));
        2: set_increments($urandom_range(65535) - 32768, $urandom_range(65535) - 32768, $urandom_range(1048575) - 524288);
        default: set_increments(int'($urandom) >>> 8, int'($urandom) >>> 8, int'($urandom) >>> 8);
      endcase
      run_pose($urandom_range(200, 3), ($urandom_range(1) == 0) ? 5 : 8, $urandom_range(100), $urandom_range(100), $urandom_range(3) != 0, 1'b0);
    end

    // Kill empties the flag FIFO without clearing the pose
    set_increments(-65536, 32768, 8388607);
    pulse_pose_start();
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      depth_valid = 1'b1;
      depth_ok    = 1'b0;
    end
    @(negedge clk);
    depth_valid = 1'b0;
    kill = 1'b1;
    @(negedge clk);
    kill = 1'b0;
    for (int k = 0; k < 3; k++) begin
      depth_valid = 1'b1;
      depth_ok    = 1'b1;
      @(negedge clk);
      depth_valid = 1'b0;
      test_valid  = 1'b1;
      test_ok     = 1'b1;
      @(negedge clk);
      test_valid  = 1'b0;
    end
    @(negedge clk);
    if (inliers != 11'd3 || scored != 11'd3) begin
      $error("after kill: inliers %0d scored %0d, expected 3 3", inliers, scored);
      errors++;
    end

    // Reset in mid-pose clears counts and the FIFO
    for (int k = 0; k < 3; k++) begin
      depth_valid = 1'b1;
      depth_ok    = 1'b1;
      @(negedge clk);
    end
    depth_valid = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (inliers != 11'd0 || scored != 11'd0 || reject != 1'b0) begin
      $error("reset in mid-pose left counts");
      errors++;
    end
    run_pose(50, 5, 70, 90, 1'b1, 1'b0);

    replay_vectors();

    $display("sprt_unit: %0d poses, %0d rejects", poses, rejects);
    if (errors != 0) begin
      $fatal(1, "sprt_unit: %0d errors", errors);
    end
    $display("sprt_unit: PASS");
    $finish;
  end

  initial begin
    #20_000_000;
    $fatal(1, "sprt_unit: watchdog");
  end

endmodule
