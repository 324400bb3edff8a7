// Register block seen through the read conditions that the top level places on it.
module observe_cfg_regs
  import p3p_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [11:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic         acc_error_seen,
  output logic [31:0]  acc_rdata,
  input  logic         frame_done,
  output logic [31:0]  job_seed_seen,
  output logic [15:0]  job_max_iter,
  output logic [31:0]  job_cycle_budget,
  output logic [31:0]  job_thr2,
  output logic [23:0]  job_inc_inlier,
  output logic [23:0]  job_inc_outlier,
  output logic [23:0]  job_limit,
  output logic [15:0]  job_growth,
  output logic         job_table_loaded,
  output logic         hold,
  output logic         irq_mask_next,
  input  logic         irq,
  output logic         irq_clear,
  input  logic         busy,
  input  logic         ingest_active,
  input  logic [3:0]   last_error,
  input  logic         result_valid,
  input  logic [15:0]  result_iterations,
  input  logic [31:0]  result_inliers,
  input  logic [10:0]  result_points
);

  logic        acc_error;
  logic [31:0] job_seed;
  logic        frame_seen;

  cfg_regs u_cfg_regs (
    .acc_error (acc_error),
    .job_seed  (job_seed),
    .*
  );

  // The crossing takes the error flag only with acc_done.
  assign acc_error_seen = acc_error & acc_done;

  // The sampler loads the seed copy at frame_start, one edge after frame_done, and never
  // before the first frame_done after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen <= 1'b0;
    end else if (frame_done) begin
      frame_seen <= 1'b1;
    end
  end

  assign job_seed_seen = frame_seen ? job_seed : 32'd0;

endmodule
