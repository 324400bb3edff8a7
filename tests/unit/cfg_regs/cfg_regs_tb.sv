// Unit testbench of the configuration registers and the job copy.
module cfg_regs_tb;
  import p3p_pkg::*;

  logic        clk = 1'b0;
  logic        rst;
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata;
  logic        frame_done;
  logic [31:0] job_seed;
  logic [15:0] job_max_iter;
  logic [31:0] job_cycle_budget;
  logic [31:0] job_thr2;
  logic [23:0] job_inc_inlier;
  logic [23:0] job_inc_outlier;
  logic [23:0] job_limit;
  logic [15:0] job_growth;
  logic        job_table_loaded;
  logic        hold;
  logic        irq;
  logic        irq_clear;
  logic        busy;
  logic        ingest_active;
  logic [3:0]  last_error;
  logic        result_valid;
  logic [15:0] result_iterations;
  logic [31:0] result_inliers;

  always #1 clk = ~clk;

  cfg_regs dut (.*);

  int errors = 0;
  int accesses = 0;
  int clear_pulses = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  always @(negedge clk) begin
    if (irq_clear) begin
      clear_pulses++;
    end
  end

  // CORE ACCESS BUS
  // Valid is held until done, as the crossing's core half does, and dropped in
  // the cycle after done.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, input bit with_frame_done = 1'b0);
    int cycles;
    @(negedge clk);
    acc_valid  = 1'b1;
    acc_write  = write;
    acc_addr   = addr;
    acc_wdata  = wdata;
    frame_done = with_frame_done;
    cycles = 0;
    do begin
      @(negedge clk);
      frame_done = 1'b0;
      cycles++;
      if (cycles > 8) begin
        fail($sformatf("no done for address %h", addr));
        acc_valid = 1'b0;
        return;
      end
    end while (!acc_done);
    rdata = acc_rdata;
    error = acc_error;
    acc_valid = 1'b0;
    acc_addr  = 'x;
    acc_wdata = 'x;
    acc_write = 'x;
    @(negedge clk);
    if (acc_done) begin
      fail("done longer than one cycle");
    end
    accesses++;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, addr, 'x, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("read %h: error %0b expected %0b", addr, error, expect_error));
    end else if (!expect_error && rdata !== expected) begin
      fail($sformatf("read %h: %h expected %h", addr, rdata, expected));
    end
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error = 1'b0,
                              input bit with_frame_done = 1'b0);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, addr, wdata, rdata, error, with_frame_done);
    if (error !== expect_error) begin
      fail($sformatf("write %h: error %0b expected %0b", addr, error, expect_error));
    end
  endtask

  task automatic no_response(input logic [11:0] addr);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = $urandom_range(1);
    acc_addr  = addr;
    acc_wdata = $urandom;
    repeat (6) begin
      @(negedge clk);
      if (acc_done) begin
        fail($sformatf("response to window address %h", addr));
      end
    end
    acc_valid = 1'b0;
  endtask

  task automatic pulse_frame_done();
    @(negedge clk);
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
  endtask

  // REGISTER MODEL
  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset_value;
    logic [31:0] write_mask;
    bit          sign_extend;
  } register_t;

  register_t writable [9];

  initial begin
    writable[0] = '{ADDR_CTRL,          32'h0000_0000, 32'h0000_0003, 1'b0};
    writable[1] = '{ADDR_SEED,          32'h1234_5678, 32'hFFFF_FFFF, 1'b0};
    writable[2] = '{ADDR_MAX_ITER,      32'h0000_0100, 32'h0000_FFFF, 1'b0};
    writable[3] = '{ADDR_CYCLE_BUDGET,  32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0};
    writable[4] = '{ADDR_THR2,          32'h3A83_126F, 32'hFFFF_FFFF, 1'b0};
    writable[5] = '{ADDR_SPRT_INLIER,   32'hFFFF_0000, 32'h00FF_FFFF, 1'b1};
    writable[6] = '{ADDR_SPRT_OUTLIER,  32'h0000_8000, 32'h00FF_FFFF, 1'b1};
    writable[7] = '{ADDR_SPRT_LIMIT,    32'h0004_0000, 32'h00FF_FFFF, 1'b1};
    writable[8] = '{ADDR_PROSAC_GROWTH, 32'h0000_0100, 32'h0000_FFFF, 1'b0};
  end

  function automatic logic [31:0] stored(input register_t register, input logic [31:0] value);
    logic [31:0] kept;
    kept = value & register.write_mask;
    if (register.sign_extend) begin
      kept = {{8{kept[23]}}, kept[23:0]};
    end
    if (register.addr == ADDR_SEED && value == 32'd0) begin
      kept = SEED_FOR_ZERO;
    end
    return kept;
  endfunction

  logic [31:0] shadow [9];

  task automatic check_all_registers();
    foreach (writable[k]) begin
      read_expect(writable[k].addr, shadow[k]);
    end
  endtask

  task automatic check_job_copy(input logic [31:0] copy [9]);
    if (job_table_loaded !== copy[0][1] || job_seed !== copy[1] || job_max_iter !== copy[2][15:0] ||
        job_cycle_budget !== copy[3] || job_thr2 !== copy[4] || job_inc_inlier !== copy[5][23:0] ||
        job_inc_outlier !== copy[6][23:0] || job_limit !== copy[7][23:0] || job_growth !== copy[8][15:0]) begin
      fail($sformatf("job copy differs: seed %h max %0d budget %h thr2 %h in %h out %h limit %h growth %h table %0b",
                     job_seed, job_max_iter, job_cycle_budget, job_thr2, job_inc_inlier, job_inc_outlier,
                     job_limit, job_growth, job_table_loaded));
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    foreach (writable[k]) begin
      shadow[k] = writable[k].reset_value;
    end
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic [31:0] copy [9];

  initial begin
    rst = 1'b1;
    acc_valid = 1'b0;
    acc_write = 1'b0;
    acc_addr = '0;
    acc_wdata = '0;
    frame_done = 1'b0;
    irq = 1'b0;
    busy = 1'b0;
    ingest_active = 1'b0;
    last_error = 4'd0;
    result_valid = 1'b0;
    result_iterations = '0;
    result_inliers = '0;
    apply_reset();

    // Reset values, job copy included
    @(negedge clk);
    if (acc_done !== 1'b0 || irq_clear !== 1'b0 || hold !== 1'b0) begin
      fail("control outputs after reset");
    end
    check_all_registers();
    check_job_copy(shadow);
    read_expect(ADDR_ITER_COUNT, 32'd0);
    read_expect(ADDR_BEST_INLIERS, 32'd0);

    // Status and interrupt inputs
    busy = 1'b1;
    ingest_active = 1'b0;
    last_error = 4'd5;
    irq = 1'b1;
    read_expect(ADDR_STATUS, 32'h0000_0051);
    read_expect(ADDR_IRQ, 32'h0000_0001);
    busy = 1'b0;
    ingest_active = 1'b1;
    last_error = 4'd3;
    irq = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_0032);
    read_expect(ADDR_IRQ, 32'h0000_0000);

    // Write and read back every register with random data
    repeat (40) begin
      foreach (writable[k]) begin
        value = $urandom;
        if ($urandom_range(9) == 0) begin
          value = 32'd0;
        end
        write_expect(writable[k].addr, value);
        shadow[k] = stored(writable[k], value);
      end
      check_all_registers();
      if (hold !== shadow[0][0]) begin
        fail("hold does not follow CTRL");
      end
    end

    // Seed 0 is stored as the fixed nonzero seed
    write_expect(ADDR_SEED, 32'd0);
    shadow[1] = SEED_FOR_ZERO;
    read_expect(ADDR_SEED, 32'h2545_F491);

    // Read-only registers ignore writes
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF);
    write_expect(ADDR_ITER_COUNT, 32'hFFFF_FFFF);
    write_expect(ADDR_BEST_INLIERS, 32'hFFFF_FFFF);
    read_expect(ADDR_ITER_COUNT, 32'd0);
    read_expect(ADDR_BEST_INLIERS, 32'd0);
    check_all_registers();

    // Unmapped and misaligned addresses give an error and change nothing
    for (int k = 0; k < 60; k++) begin
      logic [11:0] addr;
      case (k)
        0: addr = 12'h034;
        1: addr = 12'h7FC;
        2: addr = 12'h001;
        3: addr = 12'h00E;
        4: addr = 12'h032;
        default: addr = 12'($urandom_range(12'h7FF, 12'h034));
      endcase
      write_expect(addr, $urandom, 1'b1);
      read_expect(addr, 'x, 1'b1);
    end
    check_all_registers();

    // Window addresses are left to the hypothesis RAM
    no_response(12'h800);
    no_response(12'hFFC);
    no_response(12'($urandom_range(12'hFFF, 12'h800)));

    // Write 1 to IRQ gives one clear pulse, write 0 none
    clear_pulses = 0;
    write_expect(ADDR_IRQ, 32'h0000_0000);
    if (clear_pulses != 0) begin
      fail("irq_clear on a write of 0");
    end
    write_expect(ADDR_IRQ, 32'hFFFF_FFFE);
    write_expect(ADDR_IRQ, 32'h0000_0001);
    if (clear_pulses != 1) begin
      fail($sformatf("%0d irq_clear pulses for one write of 1", clear_pulses));
    end

    // Job copy is taken at frame_done only
    pulse_frame_done();
    check_job_copy(shadow);
    copy = shadow;
    foreach (writable[k]) begin
      value = $urandom;
      write_expect(writable[k].addr, value);
      shadow[k] = stored(writable[k], value);
    end
    check_job_copy(copy);
    pulse_frame_done();
    check_job_copy(shadow);

    // A write in the cycle of frame_done applies to the next frame
    copy = shadow;
    write_expect(ADDR_THR2, 32'h4000_0000, 1'b0, 1'b1);
    shadow[4] = 32'h4000_0000;
    check_job_copy(copy);
    pulse_frame_done();
    check_job_copy(shadow);

    // Results of the last job
    @(negedge clk);
    result_valid = 1'b1;
    result_iterations = 16'hBEEF;
    result_inliers = 32'h0000_0123;
    @(negedge clk);
    result_valid = 1'b0;
    result_iterations = 16'h1111;
    result_inliers = 32'h2222_2222;
    read_expect(ADDR_ITER_COUNT, 32'h0000_BEEF);
    read_expect(ADDR_BEST_INLIERS, 32'h0000_0123);

    // Reset returns every register and the job copy to its default
    apply_reset();
    @(negedge clk);
    check_all_registers();
    check_job_copy(shadow);
    read_expect(ADDR_ITER_COUNT, 32'd0);

    // Access in the first cycle after reset
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    acc_valid = 1'b1;
    acc_write = 1'b0;
    acc_addr  = ADDR_SEED;
    @(negedge clk);
    if (!acc_done || acc_rdata !== 32'h1234_5678 || acc_error) begin
      fail("access in the first cycle after reset");
    end
    acc_valid = 1'b0;
    @(negedge clk);

    $display("cfg_regs: %0d accesses", accesses);
    if (errors != 0) begin
      $fatal(1, "cfg_regs: %0d errors", errors);
    end
    $display("cfg_regs: PASS");
    $finish;
  end

  initial begin
    #1_000_000;
    $fatal(1, "cfg_regs: watchdog");
  end

endmodule
