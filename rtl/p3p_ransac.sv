// P3P pose RANSAC engine, top level of the hard macro.
module p3p_ransac
  import p3p_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  // MATCH STREAM
  input  logic [63:0] match_tdata,
  input  logic        match_tvalid,
  input  logic        match_tuser,
  input  logic        match_tlast,
  output logic        match_tready,

  // POSE STREAM
  output logic [63:0] pose_tdata,
  output logic        pose_tvalid,
  output logic        pose_tlast,
  output logic        pose_tuser,
  input  logic        pose_tready,
  output logic        irq,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic rst;

  // Scan chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

  // CORE RESET
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // AHB SLAVE AND CROSSING
  logic        req_start;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        req_busy;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        core_reset;

  ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .req_start  (req_start),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .req_busy   (req_busy),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .core_reset (core_reset)
  );

  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata;

  cdc_handshake u_cdc_handshake (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .req_start  (req_start),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .req_busy   (req_busy),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .core_reset (core_reset),
    .clk        (clk),
    .rst        (rst),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_error  (acc_error),
    .acc_rdata  (acc_rdata)
  );

  // CORE ACCESS BUS DECODE
  logic        cfg_selected;
  logic        cfg_done;
  logic        cfg_error;
  logic [31:0] cfg_rdata;
  logic        hyp_done;
  logic        hyp_error;
  logic [31:0] hyp_rdata;

  assign cfg_selected = ~acc_addr[11];
  assign acc_done     = cfg_selected ? cfg_done  : hyp_done;
  assign acc_error    = cfg_selected ? cfg_error : hyp_error;
  assign acc_rdata    = cfg_selected ? cfg_rdata : hyp_rdata;

  // CONFIGURATION
  logic        frame_done;
  logic [10:0] n_total;
  logic [3:0]  frame_error;
  logic        ingest_active;
  logic        job_done;
  logic        hold;
  logic        irq_clear;
  logic [31:0] job_seed;
  logic [15:0] job_max_iter;
  logic [31:0] job_cycle_budget;
  logic [31:0] job_thr2;
  logic [23:0] job_inc_inlier;
  logic [23:0] job_inc_outlier;
  logic [23:0] job_limit;
  logic [15:0] job_growth;
  logic        job_table_loaded;
  logic        busy;
  logic [3:0]  last_error;
  logic        result_valid;
  logic [15:0] result_iterations;
  logic [31:0] result_inliers;

  cfg_regs u_cfg_regs (
    .clk               (clk),
    .rst               (rst),
    .acc_valid         (acc_valid & cfg_selected),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_done          (cfg_done),
    .acc_error         (cfg_error),
    .acc_rdata         (cfg_rdata),
    .frame_done        (frame_done),
    .job_seed          (job_seed),
    .job_max_iter      (job_max_iter),
    .job_cycle_budget  (job_cycle_budget),
    .job_thr2          (job_thr2),
    .job_inc_inlier    (job_inc_inlier),
    .job_inc_outlier   (job_inc_outlier),
    .job_limit         (job_limit),
    .job_growth        (job_growth),
    .job_table_loaded  (job_table_loaded),
    .hold              (hold),
    .irq               (irq),
    .irq_clear         (irq_clear),
    .busy              (busy),
    .ingest_active     (ingest_active),
    .last_error        (last_error),
    .result_valid      (result_valid),
    .result_iterations (result_iterations),
    .result_inliers    (result_inliers)
  );

  // HYPOTHESIS RAM
  logic        seq_hyp_rd;
  logic        seq_hyp_wr;
  logic [7:0]  seq_hyp_row;
  logic [63:0] seq_hyp_wdata;
  logic [63:0] seq_hyp_q;
  logic        seq_own_req;
  logic        seq_own;

  hyp_store u_hyp_store (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
    .seq_rd      (seq_hyp_rd),
    .seq_wr      (seq_hyp_wr),
    .seq_row     (seq_hyp_row),
    .seq_wdata   (seq_hyp_wdata),
    .seq_q       (seq_hyp_q),
    .seq_own_req (seq_own_req),
    .seq_own     (seq_own),
    .acc_valid   (acc_valid & ~cfg_selected),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (hyp_done),
    .acc_error   (hyp_error),
    .acc_rdata   (hyp_rdata)
  );

  // CORRESPONDENCE INGEST AND STORE
  logic         corr_wr_en;
  logic [9:0]   corr_wr_index;
  logic [63:0]  corr_wr_bearing;
  logic [127:0] corr_wr_point;
  logic         corr_rd_en;
  logic [9:0]   corr_rd_index;
  logic [63:0]  bearing_q;
  logic [127:0] point_q;

  match_ingest u_match_ingest (
    .clk           (clk),
    .rst           (rst),
    .match_tdata   (match_tdata),
    .match_tvalid  (match_tvalid),
    .match_tuser   (match_tuser),
    .match_tlast   (match_tlast),
    .match_tready  (match_tready),
    .wr_en         (corr_wr_en),
    .wr_index      (corr_wr_index),
    .wr_bearing    (corr_wr_bearing),
    .wr_point      (corr_wr_point),
    .frame_done    (frame_done),
    .n_total       (n_total),
    .frame_error   (frame_error),
    .ingest_active (ingest_active),
    .job_done      (job_done),
    .hold          (hold),
    .irq           (irq)
  );

  corr_store u_corr_store (
    .clk        (clk),
    .rst        (rst),
    .test_en    (scan_en),
    .wr_en      (corr_wr_en),
    .wr_index   (corr_wr_index),
    .wr_bearing (corr_wr_bearing),
    .wr_point   (corr_wr_point),
    .rd_en      (corr_rd_en),
    .rd_index   (corr_rd_index),
    .bearing_q  (bearing_q),
    .point_q    (point_q)
  );

  // SAMPLER AND SPRT
  logic       frame_start;
  logic       stride_ready;
  logic       draw_triple;
  logic       triple_valid;
  logic [9:0] triple_i0;
  logic [9:0] triple_i1;
  logic [9:0] triple_i2;
  logic       draw_start;
  logic       start_valid;
  logic       point_step;
  logic [9:0] point_index;

  prosac_sampler u_prosac_sampler (
    .clk          (clk),
    .rst          (rst),
    .frame_start  (frame_start),
    .n_total      (n_total),
    .seed         (job_seed),
    .growth       (job_growth),
    .stride_ready (stride_ready),
    .draw_triple  (draw_triple),
    .triple_valid (triple_valid),
    .i0           (triple_i0),
    .i1           (triple_i1),
    .i2           (triple_i2),
    .draw_start   (draw_start),
    .start_valid  (start_valid),
    .step         (point_step),
    .point_index  (point_index)
  );

  logic        pose_start;
  logic        kill;
  logic        flag_valid;
  logic        flag;
  logic [1:0]  flag_dst;
  logic        sprt_reject;
  logic [10:0] sprt_inliers;
  logic [10:0] sprt_scored;

  sprt_unit u_sprt_unit (
    .clk         (clk),
    .rst         (rst),
    .pose_start  (pose_start),
    .kill        (kill),
    .depth_valid (flag_valid & (flag_dst == FLAG_DEPTH)),
    .depth_ok    (flag),
    .test_valid  (flag_valid & (flag_dst == FLAG_TEST)),
    .test_ok     (flag),
    .inc_inlier  (job_inc_inlier),
    .inc_outlier (job_inc_outlier),
    .limit       (job_limit),
    .reject      (sprt_reject),
    .inliers     (sprt_inliers),
    .scored      (sprt_scored)
  );

  // REGISTER FILE AND EXECUTION UNITS
  logic [READ_PORTS-1:0][4:0]   rd_addr;
  logic [READ_PORTS-1:0][31:0]  rd_data;
  logic [WRITE_PORTS-1:0]       wr_en;
  logic [WRITE_PORTS-1:0][4:0]  wr_addr;
  logic [WRITE_PORTS-1:0][31:0] wr_data;

  regfile u_regfile (
    .clk     (clk),
    .test_en (scan_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  logic [LANES-1:0]       lane_issue;
  logic [LANES-1:0]       lane_neg_prod;
  logic [LANES-1:0]       lane_neg_add;
  logic [LANES-1:0][3:0]  lane_sel_a;
  logic [LANES-1:0][3:0]  lane_sel_b;
  logic [LANES-1:0][3:0]  lane_sel_c;
  logic [LANES-1:0][4:0]  lane_dst;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fma_lane u_fma_lane (
      .clk      (clk),
      .rst      (rst),
      .kill     (kill),
      .test_en  (scan_en),
      .issue    (lane_issue[lane]),
      .neg_prod (lane_neg_prod[lane]),
      .neg_add  (lane_neg_add[lane]),
      .sel_a    (lane_sel_a[lane]),
      .sel_b    (lane_sel_b[lane]),
      .sel_c    (lane_sel_c[lane]),
      .dst      (lane_dst[lane]),
      .rd_data  (rd_data),
      .wr_en    (wr_en[lane]),
      .wr_addr  (wr_addr[lane]),
      .wr_data  (wr_data[lane])
    );
  end

  // Port 2 is idle with two lanes.
  if (LANES < LOAD_PORT) begin : g_idle_port
    assign wr_en[LOAD_PORT-1]   = 1'b0;
    assign wr_addr[LOAD_PORT-1] = '0;
    assign wr_data[LOAD_PORT-1] = '0;
  end

  logic        dsq_issue;
  logic        dsq_op;
  logic [3:0]  dsq_sel_a;
  logic [3:0]  dsq_sel_b;
  logic [4:0]  dsq_dst;
  logic        dsq_wr_en;
  logic [4:0]  dsq_wr_addr;
  logic [31:0] dsq_wr_data;
  logic        dsq_busy;

  fdivsqrt u_fdivsqrt (
    .clk     (clk),
    .rst     (rst),
    .kill    (kill),
    .test_en (scan_en),
    .issue   (dsq_issue),
    .op      (dsq_op),
    .sel_a   (dsq_sel_a),
    .sel_b   (dsq_sel_b),
    .dst     (dsq_dst),
    .rd_data (rd_data),
    .wr_en   (dsq_wr_en),
    .wr_addr (dsq_wr_addr),
    .wr_data (dsq_wr_data),
    .busy    (dsq_busy)
  );

  logic        cmp_issue;
  logic [2:0]  cmp_op;
  logic [3:0]  cmp_sel_a;
  logic [3:0]  cmp_sel_b;
  logic [3:0]  cmp_sel_c;
  logic [4:0]  cmp_dst;
  logic        cmp_wr;
  logic [1:0]  cmp_flag_dst;
  logic        cmp_wr_en;
  logic [4:0]  cmp_wr_addr;
  logic [31:0] cmp_wr_data;

  fcmp u_fcmp (
    .clk        (clk),
    .rst        (rst),
    .kill       (kill),
    .issue      (cmp_issue),
    .op         (cmp_op),
    .sel_a      (cmp_sel_a),
    .sel_b      (cmp_sel_b),
    .sel_c      (cmp_sel_c),
    .dst        (cmp_dst),
    .wr         (cmp_wr),
    .flag_dst   (cmp_flag_dst),
    .rd_data    (rd_data),
    .wr_en      (cmp_wr_en),
    .wr_addr    (cmp_wr_addr),
    .wr_data    (cmp_wr_data),
    .flag_valid (flag_valid),
    .flag       (flag),
    .flag_dst_q (flag_dst)
  );

  // RESULT STREAM
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_ready;

  pose_emit u_pose_emit (
    .clk         (clk),
    .rst         (rst),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready),
    .pose_tdata  (pose_tdata),
    .pose_tvalid (pose_tvalid),
    .pose_tlast  (pose_tlast),
    .pose_tuser  (pose_tuser),
    .pose_tready (pose_tready),
    .packet_done (job_done),
    .irq         (irq),
    .irq_clear   (irq_clear)
  );

  // SEQUENCER
  logic        port3_wr_en;
  logic [4:0]  port3_wr_addr;
  logic [31:0] port3_wr_data;

  assign wr_en[LOAD_PORT]   = port3_wr_en;
  assign wr_addr[LOAD_PORT] = port3_wr_addr;
  assign wr_data[LOAD_PORT] = port3_wr_data;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .frame_done        (frame_done),
    .n_total           (n_total),
    .frame_error       (frame_error),
    .job_done          (job_done),
    .job_max_iter      (job_max_iter),
    .job_cycle_budget  (job_cycle_budget),
    .job_thr2          (job_thr2),
    .job_table_loaded  (job_table_loaded),
    .busy              (busy),
    .last_error        (last_error),
    .result_valid      (result_valid),
    .result_iterations (result_iterations),
    .result_inliers    (result_inliers),
    .frame_start       (frame_start),
    .stride_ready      (stride_ready),
    .draw_triple       (draw_triple),
    .triple_valid      (triple_valid),
    .triple_i0         (triple_i0),
    .triple_i1         (triple_i1),
    .triple_i2         (triple_i2),
    .draw_start        (draw_start),
    .start_valid       (start_valid),
    .point_step        (point_step),
    .point_index       (point_index),
    .pose_start        (pose_start),
    .kill              (kill),
    .sprt_reject       (sprt_reject),
    .sprt_inliers      (sprt_inliers),
    .flag_valid        (flag_valid),
    .flag              (flag),
    .flag_dst          (flag_dst),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .port3_wr_en       (port3_wr_en),
    .port3_wr_addr     (port3_wr_addr),
    .port3_wr_data     (port3_wr_data),
    .lane_issue        (lane_issue),
    .lane_neg_prod     (lane_neg_prod),
    .lane_neg_add      (lane_neg_add),
    .lane_sel_a        (lane_sel_a),
    .lane_sel_b        (lane_sel_b),
    .lane_sel_c        (lane_sel_c),
    .lane_dst          (lane_dst),
    .dsq_issue         (dsq_issue),
    .dsq_op            (dsq_op),
    .dsq_sel_a         (dsq_sel_a),
    .dsq_sel_b         (dsq_sel_b),
    .dsq_dst           (dsq_dst),
    .dsq_wr_en         (dsq_wr_en),
    .dsq_wr_addr       (dsq_wr_addr),
    .dsq_wr_data       (dsq_wr_data),
    .dsq_busy          (dsq_busy),
    .cmp_issue         (cmp_issue),
    .cmp_op            (cmp_op),
    .cmp_sel_a         (cmp_sel_a),
    .cmp_sel_b         (cmp_sel_b),
    .cmp_sel_c         (cmp_sel_c),
    .cmp_dst           (cmp_dst),
    .cmp_wr            (cmp_wr),
    .cmp_flag_dst      (cmp_flag_dst),
    .cmp_wr_en         (cmp_wr_en),
    .cmp_wr_addr       (cmp_wr_addr),
    .cmp_wr_data       (cmp_wr_data),
    .corr_rd_en        (corr_rd_en),
    .corr_rd_index     (corr_rd_index),
    .bearing_q         (bearing_q),
    .point_q           (point_q),
    .hyp_rd            (seq_hyp_rd),
    .hyp_wr            (seq_hyp_wr),
    .hyp_row           (seq_hyp_row),
    .hyp_wdata         (seq_hyp_wdata),
    .hyp_q             (seq_hyp_q),
    .seq_own_req       (seq_own_req),
    .seq_own           (seq_own),
    .beat_data         (beat_data),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_ready        (beat_ready)
  );

endmodule
