// Microcode engine and frame, iteration and pose control of the pose engine.
module sequencer
  import p3p_pkg::*;
  import p3p_ucode_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                              clk,
  input  logic                              rst,

  // FRAME AND JOB
  input  logic                              frame_done,
  input  logic [10:0]                       n_total,
  input  logic [3:0]                        frame_error,
  input  logic                              job_done,        // result packet accepted
  input  logic [15:0]                       job_max_iter,
  input  logic [31:0]                       job_cycle_budget,
  input  logic [31:0]                       job_thr2,
  input  logic                              job_table_loaded,
  output logic                              busy,
  output logic [3:0]                        last_error,
  output logic                              result_valid,
  output logic [15:0]                       result_iterations,
  output logic [31:0]                       result_inliers,

  // SAMPLER
  output logic                              frame_start,
  input  logic                              stride_ready,
  output logic                              draw_triple,
  input  logic                              triple_valid,
  input  logic [9:0]                        triple_i0,
  input  logic [9:0]                        triple_i1,
  input  logic [9:0]                        triple_i2,
  output logic                              draw_start,
  input  logic                              start_valid,
  output logic                              point_step,
  input  logic [9:0]                        point_index,

  // SPRT
  output logic                              pose_start,
  output logic                              kill,
  input  logic                              sprt_reject,
  input  logic [10:0]                       sprt_inliers,

  // COMPARE FLAGS
  input  logic                              flag_valid,
  input  logic                              flag,
  input  logic [1:0]                        flag_dst,

  // REGISTER FILE
  output logic [READ_PORTS-1:0][4:0]        rd_addr,
  input  logic [READ_PORTS-1:0][31:0]       rd_data,
  output logic                              port3_wr_en,
  output logic [4:0]                        port3_wr_addr,
  output logic [31:0]                       port3_wr_data,

  // FMA LANES
  output logic [LANES-1:0]                  lane_issue,
  output logic [LANES-1:0]                  lane_neg_prod,
  output logic [LANES-1:0]                  lane_neg_add,
  output logic [LANES-1:0][3:0]             lane_sel_a,
  output logic [LANES-1:0][3:0]             lane_sel_b,
  output logic [LANES-1:0][3:0]             lane_sel_c,
  output logic [LANES-1:0][4:0]             lane_dst,

  // DIVIDE AND SQUARE ROOT
  output logic                              dsq_issue,
  output logic                              dsq_op,
  output logic [3:0]                        dsq_sel_a,
  output logic [3:0]                        dsq_sel_b,
  output logic [4:0]                        dsq_dst,
  input  logic                              dsq_wr_en,
  input  logic [4:0]                        dsq_wr_addr,
  input  logic [31:0]                       dsq_wr_data,
  input  logic                              dsq_busy,

  // COMPARE
  output logic                              cmp_issue,
  output logic [2:0]                        cmp_op,
  output logic [3:0]                        cmp_sel_a,
  output logic [3:0]                        cmp_sel_b,
  output logic [3:0]                        cmp_sel_c,
  output logic [4:0]                        cmp_dst,
  output logic                              cmp_wr,
  output logic [1:0]                        cmp_flag_dst,
  input  logic                              cmp_wr_en,
  input  logic [4:0]                        cmp_wr_addr,
  input  logic [31:0]                       cmp_wr_data,

  // CORRESPONDENCE STORE
  output logic                              corr_rd_en,
  output logic [9:0]                        corr_rd_index,
  input  logic [63:0]                       bearing_q,
  input  logic [127:0]                      point_q,

  // HYPOTHESIS RAM
  output logic                              hyp_rd,
  output logic                              hyp_wr,
  output logic [7:0]                        hyp_row,
  output logic [63:0]                       hyp_wdata,
  input  logic [63:0]                       hyp_q,
  output logic                              seq_own_req,
  input  logic                              seq_own,

  // RESULT BEATS
  output logic [63:0]                       beat_data,
  output logic                              beat_valid,
  output logic                              beat_first,
  output logic                              beat_last,
  input  logic                              beat_ready
);

  localparam int POSE_ENTRY   = (LANES == 3) ? L3_POSE_ENTRY   : L2_POSE_ENTRY;
  localparam int KERNEL_ENTRY = (LANES == 3) ? L3_KERNEL_ENTRY : L2_KERNEL_ENTRY;
  localparam int SOLVE_ENTRY  = (LANES == 3) ? L3_SOLVE_ENTRY  : L2_SOLVE_ENTRY;
  localparam int STAGES       = (LANES == 3) ? L3_STAGES       : L2_STAGES;
  localparam int KERNEL_TAIL  = (LANES == 3) ? L3_KERNEL_TAIL  : L2_KERNEL_TAIL;
  localparam int HISTORY      = (LANES == 3) ? L3_HISTORY      : L2_HISTORY;
  localparam int AW           = UCODE_ADDRESS_BITS;

  typedef enum logic [4:0] {
    S_IDLE,
    S_OWN,
    S_CLEAR,
    S_STRIDE,
    S_CHECK,
    S_TRIPLE,
    S_SOLVE,
    S_POSE,
    S_SCORE,
    S_TAIL,
    S_SURVIVE,
    S_COPY,
    S_DIVIDE,
    S_TABLE,
    S_NEXT_POSE,
    S_LOG,
    S_STATE_ROW,
    S_BEAT_READ,
    S_BEAT_OFFER,
    S_WAIT_DONE
  } state_t;

  state_t state;

  // ENGINE CONTROL
  logic                   engine_start;
  logic                   frame_start_q;
  logic [AW-1:0]          engine_entry;
  logic                   engine_run;
  logic                   engine_end;        // kernel ran out of points
  logic [AW-1:0]          pc;
  logic [5:0]             idle_count;
  microword_t             rom_word;
  /* verilator lint_off UNUSEDSIGNAL */
  microword_t             uword;             // sequencing fields act at fetch, from rom_word
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   uword_kernel;      // uword came from the kernel range
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_next;
  logic [10:0]            points_left;
  logic                   squash;
  logic                   fetch;
  logic                   fetch_kernel;      // pc is in the kernel, which only the pose routine falls into

  // JOB STATE
  logic [10:0]            n_points;
  logic [3:0]             error_code;
  logic [1:0]             stop_reason;
  logic [15:0]            iteration;
  logic [31:0]            iteration_limit;
  logic [31:0]            cycle_count;
  logic [10:0]            best_inliers;
  logic [9:0]             i0_q;
  logic [9:0]             i1_q;
  logic [9:0]             i2_q;
  logic [3:0]             valid_mask;
  logic [3:0]             survive_mask;
  logic [1:0]             pose;
  logic [7:0]             log_row;
  logic [10:0]            survivor_inliers;
  logic [2:0]             row_count;
  logic [2:0]             phase;
  logic [4:0]             divide_count;
  logic [17:0]            quotient;
  logic [10:0]            remainder;
  logic [6:0]             table_index;
  logic [3:0]             tail_count;
  logic [1:0]             cond_bit_d1;
  logic [1:0]             cond_bit_d2;

  // MICROCODE ROM
  if (LANES == 3) begin : g_rom3
    assign rom_word = ucode_l3(pc);
  end else begin : g_rom2
    assign rom_word = ucode_l2(pc);
  end

  assign fetch        = engine_run && (idle_count == '0) && !squash;
  assign stage_next   = {stage_valid[STAGES-2:0], points_left != '0};

  // MICROCODE ENGINE
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_run   <= 1'b0;
      engine_end   <= 1'b0;
      pc           <= '0;
      idle_count   <= '0;
      uword        <= '0;
      uword_kernel <= 1'b0;
      stage_valid  <= '0;
      points_left  <= '0;
      fetch_kernel <= 1'b0;
    end else begin
      engine_end <= 1'b0;
      if (engine_start) begin
        engine_run   <= 1'b1;
        pc           <= engine_entry;
        idle_count   <= '0;
        uword        <= '0;
        uword_kernel <= 1'b0;
        stage_valid  <= '0;
        points_left  <= n_points;
        fetch_kernel <= 1'b0;
      end else if (squash) begin
        engine_run   <= 1'b0;
        idle_count   <= '0;
        uword        <= '0;
        uword_kernel <= 1'b0;
        stage_valid  <= '0;
        fetch_kernel <= 1'b0;
      end else if (idle_count != '0) begin
        idle_count <= idle_count - 6'd1;
        uword      <= '0;
      end else if (!engine_run) begin
        uword        <= '0;
        uword_kernel <= 1'b0;
      end else begin
        uword        <= rom_word;
        uword_kernel <= fetch_kernel;
        idle_count   <= rom_word.idle;

        // The word that finds every stage empty is loaded too; its operations are all
        // predicated off, which keeps the end test off the path from the ROM to uword.
        if (fetch_kernel && rom_word.shift) begin
          stage_valid <= stage_next;
          if (points_left != '0) begin
            points_left <= points_left - 11'd1;
          end
          if (stage_next == '0) begin
            engine_run <= 1'b0;
            engine_end <= 1'b1;
          end
        end
        if (pc == AW'(KERNEL_ENTRY - 1)) begin
          fetch_kernel <= 1'b1;
        end
        if (rom_word.loop) begin
          pc <= AW'(KERNEL_ENTRY);
        end else begin
          pc <= pc + AW'(1);
        end
        if (rom_word.last) begin
          engine_run <= 1'b0;
        end
      end
    end
  end

  // A routine ends after its last word and that word's idle cycles.
  logic engine_idle;
  assign engine_idle = !engine_run && (idle_count == '0);

  // STAGE PREDICATES
  function automatic logic enabled(input logic [3:0] stage,
                                   input logic kernel_word,
                                   input logic [STAGES-1:0] stages);
    logic valid;
    valid = !kernel_word;
    for (int index = 0; index < STAGES; index++) begin
      if (kernel_word && (int'(stage) == index)) begin
        valid = stages[index];
      end
    end
    return valid;
  endfunction

  // A reject squashes the word in the register and kills every pipe in flight.
  assign squash = sprt_reject && ((state == S_SCORE) || (state == S_TAIL));
  assign kill   = squash;

  function automatic logic [31:0] operand(input logic [3:0] select,
                                          input logic [READ_PORTS-1:0][31:0] data);
    if (select < 4'd8) begin
      return data[select[2:0]];
    end
    return (select == SEL_ONE) ? FP_ONE : FP_ZERO;
  endfunction

  // ISSUE
  assign rd_addr = uword.rd_addr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_issue[lane]    = uword.lane[lane].issue && enabled(uword.lane[lane].stage, uword_kernel, stage_valid) && !squash;
    assign lane_neg_prod[lane] = uword.lane[lane].neg_prod;
    assign lane_neg_add[lane]  = uword.lane[lane].neg_add;
    assign lane_sel_a[lane]    = uword.lane[lane].sel_a;
    assign lane_sel_b[lane]    = uword.lane[lane].sel_b;
    assign lane_sel_c[lane]    = uword.lane[lane].sel_c;
    assign lane_dst[lane]      = uword.lane[lane].dst;
  end

  assign dsq_issue = uword.dsq_issue && !squash;
  assign dsq_op    = uword.dsq_op;
  assign dsq_sel_a = uword.dsq_sel_a;
  assign dsq_sel_b = uword.dsq_sel_b;
  assign dsq_dst   = uword.dsq_dst;

  assign cmp_issue    = uword.cmp_issue && enabled(uword.cmp_stage, uword_kernel, stage_valid) && !squash;
  assign cmp_op       = uword.cmp_op;
  assign cmp_sel_a    = uword.cmp_sel_a;
  assign cmp_sel_b    = uword.cmp_sel_b;
  assign cmp_sel_c    = uword.cmp_sel_c;
  assign cmp_dst      = uword.cmp_dst;
  assign cmp_wr       = uword.cmp_wr;
  assign cmp_flag_dst = uword.cmp_flag;

  // POSE-VALID CONDITIONS
  always_ff @(posedge clk) begin
    cond_bit_d1 <= uword.cmp_cond;
    cond_bit_d2 <= cond_bit_d1;
  end

  always_ff @(posedge clk) begin
    if (rst || (state == S_TRIPLE)) begin
      valid_mask <= 4'b1111;
    end else if (flag_valid && (flag_dst == FLAG_COND) && !flag) begin
      valid_mask[cond_bit_d2] <= 1'b0;
    end
  end

  // CORRESPONDENCE REQUESTS
  logic                       mem_enabled;
  logic [HISTORY-1:0][9:0]    history;        // entry d holds the point requested d iterations ago
  logic [9:0]                 again_index;

  assign mem_enabled = enabled(uword.mem_stage, uword_kernel, stage_valid) && !squash;
  assign again_index = history[uword.mem_row[$clog2(HISTORY)-1:0]];

  always_comb begin
    corr_rd_en    = 1'b0;
    corr_rd_index = point_index;
    point_step    = 1'b0;
    if (mem_enabled) begin
      unique case (uword.mem_op)
        MEM_CORR_TRIPLE: begin
          corr_rd_en    = 1'b1;
          corr_rd_index = (uword.mem_slot == 2'd0) ? i0_q : (uword.mem_slot == 2'd1) ? i1_q : i2_q;
        end
        MEM_CORR_POINT: begin
          corr_rd_en    = 1'b1;
          corr_rd_index = point_index;
          point_step    = 1'b1;
        end
        MEM_CORR_AGAIN: begin
          corr_rd_en    = 1'b1;
          corr_rd_index = again_index;
        end
        default: ;
      endcase
    end
  end

  // The stepping request sits in the first word of an iteration, so the shift and the
  // capture of the new point can share that cycle.
  always_ff @(posedge clk) begin
    if (fetch_kernel && fetch && rom_word.shift) begin
      for (int depth = HISTORY - 1; depth > 0; depth--) begin
        history[depth] <= history[depth-1];
      end
    end
    if (point_step) begin
      history[0] <= point_index;
    end
  end

  // LOAD PORT
  logic        load_active;
  logic [31:0] load_data;

  assign load_active = uword.ld_issue && enabled(uword.ld_stage, uword_kernel, stage_valid) && !squash;

  always_comb begin
    unique case (uword.ld_src)
      LD_BEARING: load_data = uword.ld_word[0] ? bearing_q[63:32] : bearing_q[31:0];
      LD_POINT:   load_data = point_q[32*uword.ld_word[1:0] +: 32];
      LD_HYP:     load_data = uword.ld_word[0] ? hyp_q[63:32] : hyp_q[31:0];
      LD_THR2:    load_data = job_thr2;
    endcase
  end

  // Loads, divide results and compare results share write port 3; the schedule gives
  // each cycle to one of them at most.
  always_comb begin
    port3_wr_en   = load_active || dsq_wr_en || cmp_wr_en;
    port3_wr_addr = cmp_wr_addr;
    port3_wr_data = cmp_wr_data;
    if (load_active) begin
      port3_wr_addr = uword.ld_dst;
      port3_wr_data = load_data;
    end else if (dsq_wr_en) begin
      port3_wr_addr = dsq_wr_addr;
      port3_wr_data = dsq_wr_data;
    end
  end

  // HYPOTHESIS RAM REQUESTS
  logic        ucode_hyp_rd;
  logic        ucode_hyp_wr;
  logic [7:0]  ucode_hyp_row;
  logic [7:0]  candidate_base;
  logic        fsm_hyp_rd;
  logic        fsm_hyp_wr;
  logic [7:0]  fsm_hyp_row;
  logic [63:0] fsm_hyp_wdata;

  assign candidate_base = ROW_CANDIDATE + {3'b000, pose, 2'b00} + {4'b0000, pose, 1'b0};
  assign ucode_hyp_rd   = mem_enabled && (uword.mem_op == MEM_HYP_READ);
  assign ucode_hyp_wr   = mem_enabled && (uword.mem_op == MEM_HYP_WRITE);
  assign ucode_hyp_row  = (uword.mem_base == BASE_CAND) ? candidate_base + uword.mem_row : uword.mem_row;

  always_comb begin
    hyp_rd    = ucode_hyp_rd || fsm_hyp_rd;
    hyp_wr    = ucode_hyp_wr || fsm_hyp_wr;
    hyp_row   = ucode_hyp_row;
    hyp_wdata = {operand(uword.mem_sel_hi, rd_data), operand(uword.mem_sel_lo, rd_data)};
    if (fsm_hyp_rd || fsm_hyp_wr) begin
      hyp_row   = fsm_hyp_row;
      hyp_wdata = fsm_hyp_wdata;
    end
  end

  // STOPPING-TABLE INDEX
  // floor(128 * inliers / N) by restoring division, one quotient bit per cycle
  logic [11:0] remainder_shift;
  logic [11:0] remainder_sub;

  assign remainder_shift = {remainder, quotient[17]};
  assign remainder_sub   = remainder_shift - {1'b0, n_points};

  // FRAME AND ITERATION CONTROL
  logic        stop_now;
  logic [1:0]  stop_code;

  always_comb begin
    stop_now  = 1'b1;
    stop_code = STOP_MAX;
    if ({16'd0, iteration} >= {16'd0, job_max_iter}) begin
      stop_code = STOP_MAX;
    end else if ({16'd0, iteration} >= iteration_limit) begin
      stop_code = STOP_TABLE;
    end else if (cycle_count >= job_cycle_budget) begin
      stop_code = STOP_BUDGET;
    end else begin
      stop_now = 1'b0;
    end
  end

  always_comb begin
    engine_start  = 1'b0;
    engine_entry  = AW'(SOLVE_ENTRY);
    draw_triple   = 1'b0;
    draw_start    = 1'b0;
    pose_start    = 1'b0;
    fsm_hyp_rd    = 1'b0;
    fsm_hyp_wr    = 1'b0;
    fsm_hyp_row   = ROW_BEST + {5'd0, row_count};
    fsm_hyp_wdata = '0;
    unique case (state)
      S_CLEAR: begin
        fsm_hyp_wr = 1'b1;
      end
      S_CHECK: begin
        draw_triple = !stop_now;
      end
      S_TRIPLE: begin
        engine_start = triple_valid;
        engine_entry = AW'(SOLVE_ENTRY);
      end
      S_POSE: begin
        if (valid_mask[pose]) begin
          engine_start = 1'b1;
          engine_entry = AW'(POSE_ENTRY);
          pose_start   = 1'b1;
          draw_start   = 1'b1;
        end
      end
      S_COPY: begin
        fsm_hyp_rd  = (phase == 3'd0);
        fsm_hyp_wr  = (phase == 3'd3);
        fsm_hyp_row = (phase == 3'd0) ? candidate_base + {5'd0, row_count} : ROW_BEST + {5'd0, row_count};
        fsm_hyp_wdata = hyp_q;
      end
      S_TABLE: begin
        fsm_hyp_rd  = (phase == 3'd0);
        fsm_hyp_row = ROW_TABLE + {2'b00, table_index[6:1]};
      end
      S_LOG: begin
        fsm_hyp_wr    = 1'b1;
        fsm_hyp_row   = log_row;
        fsm_hyp_wdata = {iteration, 10'd0, survive_mask, valid_mask, i2_q, i1_q, i0_q};
      end
      S_STATE_ROW: begin
        fsm_hyp_wr    = seq_own;
        fsm_hyp_row   = ROW_STATE;
        fsm_hyp_wdata = {16'd0, iteration, 21'd0, best_inliers};
      end
      S_BEAT_READ: begin
        fsm_hyp_rd  = (phase == 3'd0) && seq_own;
        fsm_hyp_row = ROW_BEST + {5'd0, row_count};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_IDLE;
      frame_start_q  <= 1'b0;
      busy           <= 1'b0;
      seq_own_req    <= 1'b0;
      last_error     <= ERR_OK;
      result_valid   <= 1'b0;
      beat_valid     <= 1'b0;
      beat_first     <= 1'b0;
      beat_last      <= 1'b0;
      error_code     <= ERR_OK;
      stop_reason    <= STOP_NONE;
      iteration      <= '0;
      cycle_count    <= '0;
      best_inliers   <= '0;
      survive_mask   <= '0;
      pose           <= '0;
      row_count      <= '0;
      phase          <= '0;
      tail_count     <= '0;
      divide_count   <= '0;
      n_points       <= '0;
      iteration_limit <= '0;
      log_row        <= ROW_LOG_FIRST;
    end else begin
      result_valid  <= 1'b0;
      frame_start_q <= 1'b0;
      if (cycle_count != 32'hFFFF_FFFF) begin
        cycle_count <= cycle_count + 32'd1;
      end

      unique case (state)
        S_IDLE: begin
          if (frame_done) begin
            busy            <= 1'b1;
            seq_own_req     <= 1'b1;
            n_points        <= n_total;
            error_code      <= frame_error;
            iteration       <= '0;
            cycle_count     <= 32'd1;
            best_inliers    <= '0;
            log_row         <= ROW_LOG_FIRST;
            row_count       <= '0;
            phase           <= '0;
            if (frame_error != ERR_OK) begin
              stop_reason <= STOP_NONE;
              state       <= S_BEAT_READ;
            end else begin
              frame_start_q <= 1'b1;
              state         <= S_OWN;
            end
          end
        end

        // The job copy of the settings is taken at frame_done, so it is read from here on.
        S_OWN: begin
          iteration_limit <= {16'd0, job_max_iter};
          if (seq_own) begin
            state <= S_CLEAR;
          end
        end

        // Best-pose rows start at zero, so a job with no survivor sends zero pose words.
        S_CLEAR: begin
          row_count <= row_count + 3'd1;
          if (row_count == 3'd5) begin
            row_count <= '0;
            state     <= S_STRIDE;
          end
        end

        S_STRIDE: begin
          if (stride_ready) begin
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (stop_now) begin
            stop_reason <= stop_code;
            state       <= S_STATE_ROW;
          end else begin
            state <= S_TRIPLE;
          end
        end

        S_TRIPLE: begin
          if (triple_valid) begin
            i0_q         <= triple_i0;
            i1_q         <= triple_i1;
            i2_q         <= triple_i2;
            survive_mask <= '0;
            state        <= S_SOLVE;
          end
        end

        S_SOLVE: begin
          if (engine_idle && !engine_start) begin
            pose  <= '0;
            state <= S_POSE;
          end
        end

        S_POSE: begin
          if (valid_mask[pose]) begin
            state <= S_SCORE;
          end else begin
            state <= S_NEXT_POSE;
          end
        end

        S_SCORE: begin
          if (sprt_reject) begin
            state <= S_NEXT_POSE;
          end else if (engine_end) begin
            tail_count <= 4'(KERNEL_TAIL);
            state      <= S_TAIL;
          end
        end

        // The last point's compare reaches the SPRT unit after the kernel has ended.
        S_TAIL: begin
          if (sprt_reject) begin
            state <= S_NEXT_POSE;
          end else if (tail_count == '0) begin
            state <= S_SURVIVE;
          end else begin
            tail_count <= tail_count - 4'd1;
          end
        end

        S_SURVIVE: begin
          survive_mask[pose] <= 1'b1;
          survivor_inliers   <= sprt_inliers;
          row_count          <= '0;
          phase              <= '0;
          if (sprt_inliers > best_inliers) begin
            state <= S_COPY;
          end else begin
            state <= S_NEXT_POSE;
          end
        end

        // Each row is read, then written to the best-pose slot when its data arrive.
        S_COPY: begin
          phase <= phase + 3'd1;
          if (phase == 3'd3) begin
            phase     <= '0;
            row_count <= row_count + 3'd1;
            if (row_count == 3'd5) begin
              row_count    <= '0;
              best_inliers <= survivor_inliers;
              quotient     <= {survivor_inliers, 7'd0};
              remainder    <= '0;
              divide_count <= '0;
              state        <= job_table_loaded ? S_DIVIDE : S_NEXT_POSE;
            end
          end
        end

        S_DIVIDE: begin
          divide_count <= divide_count + 5'd1;
          if (remainder_sub[11]) begin
            remainder <= remainder_shift[10:0];
            quotient  <= {quotient[16:0], 1'b0};
          end else begin
            remainder <= remainder_sub[10:0];
            quotient  <= {quotient[16:0], 1'b1};
          end
          if (divide_count == 5'd17) begin
            phase <= '0;
            state <= S_TABLE;
          end
        end

        S_TABLE: begin
          phase <= phase + 3'd1;
          if (phase == 3'(LAT_MEM)) begin
            iteration_limit <= table_index[0] ? hyp_q[63:32] : hyp_q[31:0];
            state           <= S_NEXT_POSE;
          end
        end

        S_NEXT_POSE: begin
          if (pose == 2'd3) begin
            state <= S_LOG;
          end else begin
            pose  <= pose + 2'd1;
            state <= S_POSE;
          end
        end

        S_LOG: begin
          iteration <= iteration + 16'd1;
          log_row   <= (log_row == ROW_LOG_LAST) ? ROW_LOG_FIRST : log_row + 8'd1;
          state     <= S_CHECK;
        end

        S_STATE_ROW: begin
          if (error_code == ERR_OK && best_inliers == '0) begin
            error_code <= ERR_NO_POSE;
          end
          row_count <= '0;
          phase     <= '0;
          state     <= S_BEAT_READ;
        end

        // Pose words come from the best-pose rows; a malformed frame sends zeros.
        S_BEAT_READ: begin
          phase <= phase + 3'd1;
          if (row_count == 3'd6) begin
            beat_data  <= {10'd0, stop_reason, error_code, iteration, 21'd0, best_inliers};
            beat_valid <= 1'b1;
            beat_first <= 1'b0;
            beat_last  <= 1'b1;
            state      <= S_BEAT_OFFER;
          end else if (error_code != ERR_OK && error_code != ERR_NO_POSE) begin
            beat_data  <= '0;
            beat_valid <= 1'b1;
            beat_first <= (row_count == 3'd0);
            beat_last  <= 1'b0;
            state      <= S_BEAT_OFFER;
          end else if (!seq_own) begin
            phase <= '0;
          end else if (phase == 3'(LAT_MEM)) begin
            beat_data  <= hyp_q;
            beat_valid <= 1'b1;
            beat_first <= (row_count == 3'd0);
            beat_last  <= 1'b0;
            state      <= S_BEAT_OFFER;
          end
        end

        S_BEAT_OFFER: begin
          if (beat_ready) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last  <= 1'b0;
            phase      <= '0;
            if (beat_last) begin
              state <= S_WAIT_DONE;
            end else begin
              row_count <= row_count + 3'd1;
              state     <= S_BEAT_READ;
            end
          end
        end

        S_WAIT_DONE: begin
          if (job_done) begin
            busy              <= 1'b0;
            seq_own_req       <= 1'b0;
            last_error        <= error_code;
            result_valid      <= 1'b1;
            state             <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // The sampler reads the job copy of the seed, which is loaded at frame_done.
  assign frame_start       = frame_start_q;
  assign result_iterations = iteration;
  assign result_inliers    = {21'd0, best_inliers};
  assign table_index       = (quotient > 18'd127) ? 7'd127 : quotient[6:0];

  // SCHEDULE ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dsq_issue && dsq_busy)) else $error("sequencer: divide issued while busy");
      assert ($countones({load_active, dsq_wr_en, cmp_wr_en}) <= 1) else $error("sequencer: write port 3 collision");
      assert (!(point_step && !start_valid)) else $error("sequencer: scoring started before the start draw");
      assert (!((hyp_rd || hyp_wr) && !seq_own)) else $error("sequencer: hypothesis RAM used without grant");
    end
  end

endmodule
