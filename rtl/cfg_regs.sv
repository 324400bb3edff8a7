// Configuration and status registers with the per-frame job copy.
module cfg_regs
  import p3p_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_error,
  output logic [31:0] acc_rdata,

  input  logic        frame_done,
  output logic [31:0] job_seed,
  output logic [15:0] job_max_iter,
  output logic [31:0] job_cycle_budget,
  output logic [31:0] job_thr2,
  output logic [23:0] job_inc_inlier,
  output logic [23:0] job_inc_outlier,
  output logic [23:0] job_limit,
  output logic [15:0] job_growth,
  output logic        job_table_loaded,

  output logic        hold,
  input  logic        irq,
  output logic        irq_clear,

  input  logic        busy,
  input  logic        ingest_active,
  input  logic [3:0]  last_error,

  input  logic        result_valid,
  input  logic [15:0] result_iterations,
  input  logic [31:0] result_inliers
);

  // RESET VALUES
  localparam logic [15:0] MAX_ITER_RESET     = 16'd256;
  localparam logic [31:0] CYCLE_BUDGET_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] THR2_RESET         = 32'h3A83_126F;
  localparam logic [23:0] INLIER_RESET       = 24'hFF_0000;
  localparam logic [23:0] OUTLIER_RESET      = 24'h00_8000;
  localparam logic [23:0] LIMIT_RESET        = 24'h04_0000;
  localparam logic [15:0] GROWTH_RESET       = 16'h0100;

  // ACCESS DECODE
  // Window addresses (bit 11 set) belong to the hypothesis RAM and get no
  // response here.
  logic access;
  logic write;
  logic mapped;

  assign access = acc_valid & ~acc_addr[11] & ~acc_done;
  assign write  = access & acc_write & mapped;

  always_comb begin
    case (acc_addr)
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_IRQ,
      ADDR_SEED,
      ADDR_MAX_ITER,
      ADDR_CYCLE_BUDGET,
      ADDR_THR2,
      ADDR_SPRT_INLIER,
      ADDR_SPRT_OUTLIER,
      ADDR_SPRT_LIMIT,
      ADDR_PROSAC_GROWTH,
      ADDR_ITER_COUNT,
      ADDR_BEST_INLIERS: mapped = 1'b1;
      default:           mapped = 1'b0;
    endcase
  end

  // LIVE REGISTERS
  logic        table_loaded;
  logic [31:0] seed;
  logic [15:0] max_iter;
  logic [31:0] cycle_budget;
  logic [31:0] thr2;
  logic [23:0] inc_inlier;
  logic [23:0] inc_outlier;
  logic [23:0] limit;
  logic [15:0] growth;
  logic [15:0] iter_count;
  logic [31:0] best_inliers;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold         <= 1'b0;
      table_loaded <= 1'b0;
      seed         <= SEED_RESET;
      max_iter     <= MAX_ITER_RESET;
      cycle_budget <= CYCLE_BUDGET_RESET;
      thr2         <= THR2_RESET;
      inc_inlier   <= INLIER_RESET;
      inc_outlier  <= OUTLIER_RESET;
      limit        <= LIMIT_RESET;
      growth       <= GROWTH_RESET;
    end else if (write) begin
      case (acc_addr)
        ADDR_CTRL: begin
          hold         <= acc_wdata[0];
          table_loaded <= acc_wdata[1];
        end
        ADDR_SEED:          seed         <= (acc_wdata == 32'd0) ? SEED_FOR_ZERO : acc_wdata;
        ADDR_MAX_ITER:      max_iter     <= acc_wdata[15:0];
        ADDR_CYCLE_BUDGET:  cycle_budget <= acc_wdata;
        ADDR_THR2:          thr2         <= acc_wdata;
        ADDR_SPRT_INLIER:   inc_inlier   <= acc_wdata[23:0];
        ADDR_SPRT_OUTLIER:  inc_outlier  <= acc_wdata[23:0];
        ADDR_SPRT_LIMIT:    limit        <= acc_wdata[23:0];
        ADDR_PROSAC_GROWTH: growth       <= acc_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_clear <= 1'b0;
    end else begin
      irq_clear <= write & (acc_addr == ADDR_IRQ) & acc_wdata[0];
    end
  end

  // RESULT OF THE LAST JOB
  always_ff @(posedge clk) begin
    if (rst) begin
      iter_count   <= '0;
      best_inliers <= '0;
    end else if (result_valid) begin
      iter_count   <= result_iterations;
      best_inliers <= result_inliers;
    end
  end

  // JOB COPY
  always_ff @(posedge clk) begin
    if (rst) begin
      job_seed         <= SEED_RESET;
      job_max_iter     <= MAX_ITER_RESET;
      job_cycle_budget <= CYCLE_BUDGET_RESET;
      job_thr2         <= THR2_RESET;
      job_inc_inlier   <= INLIER_RESET;
      job_inc_outlier  <= OUTLIER_RESET;
      job_limit        <= LIMIT_RESET;
      job_growth       <= GROWTH_RESET;
      job_table_loaded <= 1'b0;
    end else if (frame_done) begin
      job_seed         <= seed;
      job_max_iter     <= max_iter;
      job_cycle_budget <= cycle_budget;
      job_thr2         <= thr2;
      job_inc_inlier   <= inc_inlier;
      job_inc_outlier  <= inc_outlier;
      job_limit        <= limit;
      job_growth       <= growth;
      job_table_loaded <= table_loaded;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (acc_addr)
      ADDR_CTRL:          read_value = {30'd0, table_loaded, hold};
      ADDR_STATUS:        read_value = {24'd0, last_error, 2'd0, ingest_active, busy};
      ADDR_IRQ:           read_value = {31'd0, irq};
      ADDR_SEED:          read_value = seed;
      ADDR_MAX_ITER:      read_value = {16'd0, max_iter};
      ADDR_CYCLE_BUDGET:  read_value = cycle_budget;
      ADDR_THR2:          read_value = thr2;
      ADDR_SPRT_INLIER:   read_value = {{8{inc_inlier[23]}}, inc_inlier};
      ADDR_SPRT_OUTLIER:  read_value = {{8{inc_outlier[23]}}, inc_outlier};
      ADDR_SPRT_LIMIT:    read_value = {{8{limit[23]}}, limit};
      ADDR_PROSAC_GROWTH: read_value = {16'd0, growth};
      ADDR_ITER_COUNT:    read_value = {16'd0, iter_count};
      ADDR_BEST_INLIERS:  read_value = best_inliers;
      default:            read_value = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done  <= 1'b0;
      acc_error <= 1'b0;
    end else begin
      acc_done  <= access;
      acc_error <= access & ~mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      acc_rdata <= (acc_write || !mapped) ? 32'd0 : read_value;
    end
  end

endmodule
