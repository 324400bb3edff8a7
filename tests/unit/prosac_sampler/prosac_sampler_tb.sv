// Unit testbench of the PROSAC sampler against reference arithmetic and model vectors.
module prosac_sampler_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        frame_start;
  logic [10:0] n_total;
  logic [31:0] seed;
  logic [15:0] growth;
  logic        stride_ready;
  logic        draw_triple;
  logic        triple_valid;
  logic [9:0]  i0;
  logic [9:0]  i1;
  logic [9:0]  i2;
  logic        draw_start;
  logic        start_valid;
  logic        step;
  logic [9:0]  point_index;

  always #1 clk = ~clk;

  prosac_sampler dut (.*);

  int errors = 0;
  int stride_cycles_max = 0;
  int stride_cycles_max_n = 0;

  // REFERENCE ARITHMETIC
  logic [31:0] model_state;
  logic [24:0] model_total;
  int          model_n;
  int          model_growth;
  int          model_stride;
  int          model_index;

  function automatic logic [31:0] xorshift32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int mulhi(input logic [31:0] random, input int span);
    logic [63:0] product;
    product = {32'd0, random} * 64'(span);
    return int'(product[63:32]);
  endfunction

  function automatic int gcd(input int a, input int b);
    int x;
    int y;
    int t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return x;
  endfunction

  function automatic int stride_for(input int n);
    int s;
    s = (n * 633) >>> 10;
    if (s < 1) begin
      s = 1;
    end
    while (gcd(s, n) != 1) begin
      s = s + 1;
    end
    return s;
  endfunction

  function automatic logic [31:0] model_next();
    model_state = xorshift32(model_state);
    return model_state;
  endfunction

  // DRIVERS
  task automatic idle();
    frame_start = 1'b0;
    draw_triple = 1'b0;
    draw_start  = 1'b0;
    step        = 1'b0;
  endtask

  task automatic begin_frame(input int n, input logic [31:0] frame_seed, input int frame_growth);
    int cycles;
    @(negedge clk);
    frame_start = 1'b1;
    n_total     = 11'(n);
    seed        = frame_seed;
    growth      = 16'(frame_growth);
    @(negedge clk);
    idle();
    n_total = 'x;
    seed    = 'x;
    growth  = 'x;
    if (stride_ready) begin
      $error("stride_ready still set after frame_start (N %0d)", n);
      errors++;
    end
    model_state  = frame_seed;
    model_total  = '0;
    model_n      = n;
    model_growth = frame_growth;
    model_stride = stride_for(n);
    cycles = 1;
    while (!stride_ready) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        $error("stride search did not finish for N %0d", n);
        errors++;
        $finish;
      end
    end
    if (cycles > stride_cycles_max) begin
      stride_cycles_max   = cycles;
      stride_cycles_max_n = n;
    end
  endtask

  task automatic draw_and_check_triple(input int gap);
    int size;
    int expect_i0;
    int expect_i1;
    int expect_i2;
    int cycles;
    size = (3 + int'(model_total >> 8) < model_n) ? 3 + int'(model_total >> 8) : model_n;
    expect_i0 = size - 1;
    expect_i1 = mulhi(model_next(), size - 1);
    expect_i2 = mulhi(model_next(), size - 2);
    if (expect_i2 >= expect_i1) begin
      expect_i2++;
    end
    model_total = (model_total + 25'(model_growth) > 25'h100_0000) ? 25'h100_0000 : model_total + 25'(model_growth);
    repeat (gap) @(negedge clk);
    draw_triple = 1'b1;
    @(negedge clk);
    draw_triple = 1'b0;
    cycles = 1;
    while (!triple_valid) begin
      @(negedge clk);
      cycles++;
      if (cycles > 4) begin
        $error("triple_valid later than 4 cycles");
        errors++;
        $finish;
      end
    end
    if (int'(i0) != expect_i0 || int'(i1) != expect_i1 || int'(i2) != expect_i2) begin
      $error("triple N %0d size %0d: got (%0d %0d %0d) expected (%0d %0d %0d)", model_n, size, i0, i1, i2, expect_i0, expect_i1, expect_i2);
      errors++;
    end
  endtask

  task automatic draw_and_check_start(input int gap);
    int expect_start;
    int cycles;
    expect_start = mulhi(model_next(), model_n);
    model_index  = expect_start;
    repeat (gap) @(negedge clk);
    draw_start = 1'b1;
    @(negedge clk);
    draw_start = 1'b0;
    cycles = 1;
    while (!start_valid) begin
      @(negedge clk);
      cycles++;
      if (cycles > 4) begin
        $error("start_valid later than 4 cycles");
        errors++;
        $finish;
      end
    end
    if (int'(point_index) != expect_start) begin
      $error("start N %0d: got %0d expected %0d", model_n, point_index, expect_start);
      errors++;
    end
  endtask

  // Every point must be visited exactly once in N steps from the start.
  task automatic step_and_check(input int count, input bit random_gaps);
    bit visited [1024];
    int repeats;
    repeats = 0;
    foreach (visited[k]) begin
      visited[k] = 1'b0;
    end
    for (int j = 0; j < count; j++) begin
      if (visited[point_index]) begin
        repeats++;
      end
      visited[point_index] = 1'b1;
      if (random_gaps) begin
        repeat ($urandom_range(2)) @(negedge clk);
      end
      step = 1'b1;
      @(negedge clk);
      step = 1'b0;
      model_index = (model_index + model_stride >= model_n) ? model_index + model_stride - model_n : model_index + model_stride;
      if (int'(point_index) != model_index) begin
        $error("step N %0d stride %0d: got %0d expected %0d", model_n, model_stride, point_index, model_index);
        errors++;
        return;
      end
    end
    if (count == model_n && repeats != 0) begin
      $error("scoring order of N %0d repeats %0d points", model_n, repeats);
      errors++;
    end
  endtask

  // MODEL VECTORS
  localparam int VECTOR_WORDS = 65536;

  logic [63:0] vectors [VECTOR_WORDS];
  string       vector_file;

  task automatic replay_vectors();
    int count;
    int frames;
    int size;
    foreach (vectors[k]) begin
      vectors[k] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/prosac_sampler/vectors.hex";
    end
    $readmemh(vector_file, vectors);
    if (vectors[0][63:60] != 4'h1) begin
      $error("no model vectors read from %s", vector_file);
      errors++;
      return;
    end
    count  = 0;
    frames = 0;
    size   = 0;
    for (int k = 0; k < VECTOR_WORDS; k++) begin
      case (vectors[k][63:60])
        4'h0: break;
        4'h1: begin
          size = int'(vectors[k][42:32]);
          frames++;
          @(negedge clk);
          frame_start = 1'b1;
          n_total     = vectors[k][42:32];
          seed        = vectors[k][31:0];
          growth      = vectors[k][58:43];
          @(negedge clk);
          idle();
          while (!stride_ready) begin
            @(negedge clk);
          end
        end
        4'h2: begin
          draw_triple = 1'b1;
          @(negedge clk);
          draw_triple = 1'b0;
          repeat (3) @(negedge clk);
          if (!triple_valid || {i0, i1, i2} != vectors[k][29:0]) begin
            $error("vector %0d: triple (%0d %0d %0d) expected (%0d %0d %0d)", k, i0, i1, i2, vectors[k][29:20], vectors[k][19:10], vectors[k][9:0]);
            errors++;
          end
          count++;
        end
        4'h3: begin
          draw_start = 1'b1;
          @(negedge clk);
          draw_start = 1'b0;
          repeat (3) @(negedge clk);
          if (!start_valid || point_index != vectors[k][9:0]) begin
            $error("vector %0d: start %0d expected %0d", k, point_index, vectors[k][9:0]);
            errors++;
          end
          count++;
        end
        4'h4: begin
          step = 1'b1;
          @(negedge clk);
          step = 1'b0;
          if (point_index != vectors[k][9:0]) begin
            $error("vector %0d: step to %0d expected %0d (N %0d)", k, point_index, vectors[k][9:0], size);
            errors++;
          end
          count++;
        end
        default: begin
          $error("vector %0d: unknown record %h", k, vectors[k]);
          errors++;
          break;
        end
      endcase
    end
    $display("prosac_sampler: %0d model frames, %0d checks", frames, count);
  endtask

  // SEQUENCE
  initial begin
    idle();
    rst = 1'b1;
    n_total = '0;
    seed = '0;
    growth = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (triple_valid !== 1'b0 || start_valid !== 1'b0 || stride_ready !== 1'b1 || $isunknown({i0, i1, i2, point_index})) begin
      $error("outputs after reset");
      errors++;
    end

    // Stride, start and full scoring order for every frame size
    for (int n = 3; n <= 1024; n++) begin
      begin_frame(n, 32'h1234_5678 + 32'(n), 'h100);
      draw_and_check_triple(0);
      draw_and_check_start(0);
      step_and_check(n, 1'b0);
    end
    $display("prosac_sampler: stride search takes at most %0d cycles (N %0d)", stride_cycles_max, stride_cycles_max_n);

    // Draw-set growth from three to the frame size
    begin_frame(200, 32'h2545_F491, 'h100);
    for (int t = 0; t < 220; t++) begin
      draw_and_check_triple(t % 3);
    end

    // Growth total saturates and never wraps
    begin_frame(1024, 32'hDEAD_BEEF, 'hFFFF);
    for (int t = 0; t < 600; t++) begin
      draw_and_check_triple(0);
    end

    // Small frames and fractional growth
    for (int n = 3; n <= 6; n++) begin
      begin_frame(n, 32'h0000_0001, 'h0040);
      for (int t = 0; t < 40; t++) begin
        draw_and_check_triple(0);
      end
    end

    // Random order of draws, starts and steps
    for (int frame = 0; frame < 40; frame++) begin
      begin_frame($urandom_range(1024, 3), $urandom | 32'd1, $urandom_range(65535));
      for (int pose = 0; pose < 12; pose++) begin
        if ($urandom_range(1) == 0) begin
          draw_and_check_triple($urandom_range(3));
        end
        draw_and_check_start($urandom_range(3));
        step_and_check($urandom_range(model_n), 1'b1);
      end
    end

    // A new frame restarts the stride search
    @(negedge clk);
    frame_start = 1'b1;
    n_total = 11'd1000;
    seed = 32'h1;
    growth = 16'h100;
    @(negedge clk);
    idle();
    repeat (5) @(negedge clk);
    begin_frame(997, 32'h5555_0001, 'h100);
    draw_and_check_start(0);
    step_and_check(997, 1'b0);

    replay_vectors();

    if (errors != 0) begin
      $fatal(1, "prosac_sampler: %0d errors", errors);
    end
    $display("prosac_sampler: PASS");
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "prosac_sampler: watchdog");
  end

endmodule
