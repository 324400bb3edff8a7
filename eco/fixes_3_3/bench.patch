diff --git a/tb/p3p_ransac_tb.sv b/tb/p3p_ransac_tb.sv
index c12a86b..76423f2 100644
--- a/tb/p3p_ransac_tb.sv
+++ b/tb/p3p_ransac_tb.sv
@@ -120,7 +120,7 @@ module p3p_ransac_tb;
   // CASE LIBRARY
   // Written by tests/cases/bench/make_cases.py from the reference model.
   localparam int CASE_WORDS   = 24;
-  localparam int CASES        = 46;
+  localparam int CASES        = 47;
   localparam int BEAT_LINES   = 32768;
   localparam int PACKET_LINES = 2048;
   localparam int LOG_LINES    = 1024;
@@ -185,9 +185,12 @@ module p3p_ransac_tb;
   localparam int C_JOB_OUTLIER = 43;
   localparam int C_GROWTH_OLD  = 44;
   localparam int C_GROWTH_NEW  = 45;
-  localparam int C_USED        = 46;
+  localparam int C_GAP_FIVE    = 46;   // written by tests/cases/bench_3_3/make_gap_cases.py
+  localparam int C_USED        = 47;
   localparam int JOB_BEAT_FIRST   = 'h6000;
   localparam int JOB_PACKET_FIRST = 200;
+  localparam int GAP_BEAT_FIRST   = 'h6400;
+  localparam int GAP_PACKET_FIRST = 220;
 
   localparam int TABLE_ENTRY_CHANGED = 127;
 
@@ -208,6 +211,9 @@ module p3p_ransac_tb;
     $readmemh("tests/cases/bench/job_beats.hex", beat_mem);
     $readmemh("tests/cases/bench/job_cases.hex", case_mem);
     $readmemh("tests/cases/bench/job_packets.hex", packet_mem);
+    $readmemh("tests/cases/bench_3_3/beats.hex", beat_mem);
+    $readmemh("tests/cases/bench_3_3/cases.hex", case_mem);
+    $readmemh("tests/cases/bench_3_3/packets.hex", packet_mem);
   end
 
   function automatic logic [31:0] cw(int index, int word);
@@ -737,8 +743,8 @@ module p3p_ransac_tb;
       end
   endfunction
 
-  // The clear reaches IRQ bit 0 at the edge after the one that applies the write, and a completion
-  // at that edge wins.
+  // The clear reaches IRQ bit 0 at the edge after the one that applies the write. A completion at
+  // the applying edge or at the next one wins, so a completion that the clear did not see is kept.
   function automatic void step_write(int index, bit completion);
     register_write_t w = register_writes[index];
     if (w.ctrl) begin
@@ -759,16 +765,16 @@ module p3p_ransac_tb;
       end
     end else begin
       if (w.exact) begin
+        if (cycle == w.first_edge && completion)
+          w.completion_seen = 1'b1;
         if (cycle == w.first_edge + 1)
-          pending_can = completion ? 2'b10 : 2'b01;
+          pending_can = (completion || w.completion_seen) ? 2'b10 : 2'b01;
         w.done = w.closed && cycle >= w.first_edge + 1;
       end else begin
-        if (cycle >= w.first_edge + 1) begin
-          if (completion)
-            w.completion_seen = 1'b1;
-          else
-            pending_can |= 2'b01;
-        end
+        if (cycle >= w.first_edge && completion)
+          w.completion_seen = 1'b1;
+        if (cycle >= w.first_edge + 1 && !completion)
+          pending_can |= 2'b01;
         if (w.closed && cycle >= w.last_edge + 1) begin
           if (w.okay && !w.abandoned)
             pending_can = completion ? 2'b10 : w.completion_seen ? 2'b11 : 2'b01;
@@ -1140,7 +1146,8 @@ module p3p_ransac_tb;
     localparam logic [63:0] MARKER = 64'h5EED_CA5E_5EED_CA5E;
     if (beat_mem[0] !== {4'h0, MARKER} || packet_mem[0] !== MARKER || log_mem[0] !== MARKER || table_mem[256] !== MARKER[31:0] ||
         candidate_mem[0] !== MARKER || beat_mem[JOB_BEAT_FIRST] !== {4'h0, MARKER} ||
-        packet_mem[JOB_PACKET_FIRST * 7] !== MARKER) begin
+        packet_mem[JOB_PACKET_FIRST * 7] !== MARKER || beat_mem[GAP_BEAT_FIRST] !== {4'h0, MARKER} ||
+        packet_mem[GAP_PACKET_FIRST * 7] !== MARKER) begin
       fail("a case library file is missing or damaged");
       return;
     end
@@ -2664,6 +2671,394 @@ module p3p_ransac_tb;
     clear_irq();
   endtask
 
+  // FRAME GAP
+  // match_tready as sampled at each clk edge. It must be low from the edge after a frame-ending
+  // handshake until the edge after that frame's packet has been taken, and with HOLD set also
+  // while IRQ bit 0 is set. One handshake can end two frames, so the frames still due are counted.
+  localparam int GAP_KEPT_LAST  = 0;   // tuser and tlast beat ends a cut frame and is kept
+  localparam int GAP_KEPT_USER  = 1;   // tuser beat ends a cut frame and opens the next one
+  localparam int GAP_AFTER_LAST = 2;   // tuser and tlast beat after a frame ended by tlast
+
+  bit              gap_watch = 1'b0;
+  bit              gap_hold = 1'b0;
+  bit              gap_irq_set = 1'b0;
+  int              gap_frames_base = 0;
+  int              gap_packets_base = 0;
+  int              gap_ready_edges = 0;
+  int              gap_beats_taken = 0;
+  longint unsigned gap_first_edge = 0;
+
+  function automatic int gap_results_due();
+    return (frames_ended - gap_frames_base) - (packets_done - gap_packets_base);
+  endfunction
+
+  always @(posedge clk) begin : gap_monitor
+    if (gap_watch && match_tready === 1'b1 && (gap_results_due() > 0 || gap_irq_set)) begin
+      if (gap_ready_edges == 0)
+        gap_first_edge = cycle + 1;
+      gap_ready_edges++;
+      if (match_tvalid === 1'b1)
+        gap_beats_taken++;
+    end
+    if (gap_watch && gap_hold && pose_tvalid === 1'b1 && pose_tready && pose_tlast === 1'b1)
+      gap_irq_set = 1'b1;
+  end
+
+  // A packet kept for the test must be the malformed packet of a frame of the given size.
+  task automatic check_kept_malformed(logic [3:0] code, int size, string what);
+    packet_t packet;
+    logic [63:0] status = {10'd0, STOP_NO_JOB, code, 16'd0, 32'd0};
+    if (kept_q.size() == 0) begin
+      fail({what, ": malformed packet missing"});
+      return;
+    end
+    packet = kept_q.pop_front();
+    for (int b = 0; b < 6; b++)
+      if (packet.beat[b] !== 64'd0)
+        fail($sformatf("%s: pose beat %0d is %h", what, b, packet.beat[b]));
+    if (packet.beat[6] !== status)
+      fail($sformatf("%s: status beat %h, expected %h", what, packet.beat[6], status));
+    if (packet.frame_size != size)
+      fail($sformatf("%s: the bench counted N = %0d, expected %0d", what, packet.frame_size, size));
+  endtask
+
+  task automatic frame_gap(int shape, bit hold, string what);
+    int target;
+    int seen;
+
+    pose_stall_pct = 0;
+    stream_gap_pct = 0;
+    apply_config(C_GAP_FIVE, hold ? CTRL_HOLD : 32'h0);
+    clear_irq();
+    gap_frames_base = frames_ended;
+    gap_packets_base = packets_done;
+    gap_ready_edges = 0;
+    gap_beats_taken = 0;
+    gap_hold = hold;
+    gap_irq_set = 1'b0;
+    gap_watch = 1'b1;
+
+    // frames, offered back to back
+    case (shape)
+      GAP_KEPT_LAST: begin
+        exp_q.push_back(-1);
+        exp_q.push_back(-1);
+        push_cut_beats(C_SMALL, 4, 1'b0);
+        push_case_beats(C_SINGLE_BEAT);
+      end
+      GAP_KEPT_USER: begin
+        exp_q.push_back(-1);
+        push_cut_beats(C_SMALL, 4, 1'b0);
+      end
+      default: begin
+        expect_case(C_GAP_FIVE);
+        exp_q.push_back(-1);
+        push_case_beats(C_GAP_FIVE);
+        push_case_beats(C_SINGLE_BEAT);
+      end
+    endcase
+    expect_case(C_GAP_FIVE);
+    push_case_beats(C_GAP_FIVE);
+    target = packets_done + exp_q.size();
+
+    // with HOLD, IRQ bit 0 is cleared some time after each packet
+    seen = packets_done;
+    while (packets_done < target) begin
+      wait_packets(seen + 1, 400000, what);
+      if (packets_done == seen)
+        break;
+      seen = packets_done;
+      if (hold) begin
+        repeat (100) @(negedge clk);
+        if (gap_results_due() == 0 && packets_done == seen) begin
+          check_result_registers({what, ", held"});
+          check_last_error({what, ", held"});
+        end
+        gap_irq_set = 1'b0;
+        clear_irq();
+      end
+    end
+    wait_stream_left(0, 2000, what);
+    gap_watch = 1'b0;
+
+    if (gap_ready_edges != 0)
+      fail($sformatf("%s: match_tready high at %0d edges while a packet was due or IRQ bit 0 held the stream, first at edge %0d, %0d beats taken",
+                     what, gap_ready_edges, gap_first_edge, gap_beats_taken));
+    case (shape)
+      GAP_KEPT_LAST: begin
+        check_kept_malformed(ERR_TUSER_IN_FRAME, 1, {what, ", cut frame"});
+        check_kept_malformed(ERR_BAD_TLAST, 0, {what, ", frame of the kept beat"});
+      end
+      GAP_KEPT_USER:
+        check_kept_malformed(ERR_TUSER_IN_FRAME, 1, {what, ", cut frame"});
+      default:
+        check_kept_malformed(ERR_BAD_TLAST, 0, {what, ", frame of one beat"});
+    endcase
+    if (packets_done == target) begin
+      check_result_registers({what, ", last frame"});
+      check_last_error({what, ", last frame"});
+    end
+    clear_irq();
+    write_ok(REG_CTRL, 32'h0);
+  endtask
+
+  task automatic test_frame_gap();
+    for (int hold = 0; hold < 2; hold++) begin
+      frame_gap(GAP_KEPT_LAST, hold[0], $sformatf("tuser and tlast beat kept after a cut frame, HOLD %0d", hold));
+      frame_gap(GAP_KEPT_USER, hold[0], $sformatf("tuser beat kept after a cut frame, HOLD %0d", hold));
+      frame_gap(GAP_AFTER_LAST, hold[0], $sformatf("tuser and tlast beat after a frame ended by tlast, HOLD %0d", hold));
+    end
+  endtask
+
+  // IRQ CLEAR AT A COMPLETION
+  // IRQ bit 0 is set by a first packet. Beat 6 of the next packet is held back while a write of 1
+  // to IRQ crosses, and is then taken at edge E = A + lead, A being the edge that applies the
+  // write. The completion is kept when A <= E. Otherwise the clear takes bit 0 at A + 1.
+  task automatic clear_at_completion(bit mask, int lead);
+    ahb_xfer_t xs[$];
+    longint unsigned apply_edge = 0;
+    longint unsigned handshake_edge = 0;
+    longint unsigned rise_before;
+    longint unsigned fall_before;
+    int high_before;
+    int target;
+    bit kept;
+    string what = $sformatf("IRQ cleared with the completion %0d edges after the write, IRQ_MASK %0d", lead, mask);
+
+    write_ok(REG_CTRL, mask ? CTRL_IRQ_MASK : 32'h0);
+    pose_stall_pct = 0;
+    run_case(C_SINGLE_BEAT);
+    repeat (4) @(negedge clk);
+    read_expect(REG_IRQ, 32'h1, {what, ", IRQ after the first packet"});
+
+    target = packets_done + 1;
+    expect_case(C_SINGLE_BEAT);
+    push_case_beats(C_SINGLE_BEAT);
+    wait (rx_count == 6);
+    pose_ready_block = 1'b1;
+    wait (pose_tvalid === 1'b1 && pose_tlast === 1'b1);
+    bus_settle();
+    align_data_phase();
+
+    rise_before = irq_rise_cycle;
+    fall_before = irq_fall_cycle;
+    high_before = irq_high_edges;
+    xs.push_back(xfer(1'b1, REG_IRQ, 32'h1));
+    fork
+      ahb_run(xs, 1'b1);
+      begin
+        @(register_write_opened);
+        if (!opened_exact)
+          fail({what, ": the write was not started on a quiet bus"});
+        apply_edge = opened_first_edge;
+        handshake_edge = apply_edge + longint'(lead);
+        while (cycle + 1 < handshake_edge) begin
+          @(posedge clk);
+          #0.05;
+        end
+        pose_ready_block = 1'b0;
+      end
+    join
+    wait_packets(target, 200, what);
+    repeat (4) @(negedge clk);
+
+    if (xs[0].error || xs[0].aborted)
+      fail({what, ": IRQ write got ERROR"});
+    if (completion_cycle != handshake_edge)
+      fail($sformatf("%s: last beat taken at edge %0d, not %0d", what, completion_cycle, handshake_edge));
+
+    // outcome from the edges seen at the ports
+    kept = apply_edge <= completion_cycle;
+    read_expect(REG_IRQ, 32'(kept), what);
+    if (mask) begin
+      if (irq_high_edges != high_before)
+        fail($sformatf("%s: irq high for %0d edges", what, irq_high_edges - high_before));
+      irq_expect(1'b0, what);
+    end else begin
+      irq_expect(kept, what);
+      if (completion_cycle <= apply_edge + 1 && kept) begin
+        if (irq_fall_cycle != fall_before)
+          fail($sformatf("%s: irq fell at edge %0d, write applied at %0d, last beat taken at %0d", what, irq_fall_cycle,
+                         apply_edge, completion_cycle));
+      end else begin
+        if (irq_fall_cycle != apply_edge + 1)
+          fail($sformatf("%s: irq fell at edge %0d, expected %0d", what, irq_fall_cycle, apply_edge + 1));
+        if (kept && irq_rise_cycle != completion_cycle)
+          fail($sformatf("%s: irq rose at edge %0d, last beat taken at %0d", what, irq_rise_cycle, completion_cycle));
+        if (!kept && irq_rise_cycle != rise_before)
+          fail($sformatf("%s: irq rose at edge %0d after the clear", what, irq_rise_cycle));
+      end
+    end
+  endtask
+
+  task automatic test_irq_clear();
+    for (int mask = 0; mask < 2; mask++)
+      for (int lead = -2; lead <= 3; lead++)
+        clear_at_completion(mask[0], lead);
+    clear_irq();
+    write_ok(REG_CTRL, 32'h0);
+  endtask
+
+  // EXACT TRIPLE
+  // Map points projected through a known pose, with the bearings rounded to FP32. The frame has
+  // one triple, so every valid candidate is a pose that fits all three points exactly.
+  logic [31:0] triple_words[15] = '{
+    32'hBD97_04E4, 32'h3F02_749C, 32'hC094_B707, 32'hC066_6F6A, 32'h4106_46EB,
+    32'h3E7B_F3BD, 32'h3E3D_8EEB, 32'hBF55_B559, 32'hC097_E76C, 32'h40DA_319D,
+    32'h3F12_9BAB, 32'h3ED0_810A, 32'h3F61_9B36, 32'hC05A_CABF, 32'h4114_3A04};
+  real triple_pose[12] = '{
+    0.896382, 0.068461, 0.437964,
+    -0.364533, 0.676002, 0.640419,
+    -0.252221, -0.733712, 0.630913,
+    0.062582, 0.024283, 0.033890};
+  real pose_tolerance = 1.0e-3;        // on each element of R and t
+
+  // Widens FP32 to double through the encoding. Subnormals read as zero, as in the datapath.
+  function automatic real fp32_real(logic [31:0] bits);
+    logic [10:0] exponent;
+    if (bits[30:23] == 8'h00)
+      return 0.0;
+    exponent = (bits[30:23] == 8'hFF) ? 11'h7FF : 11'(bits[30:23]) + 11'd896;
+    return $bitstoreal({bits[31], exponent, bits[22:0], 29'd0});
+  endfunction
+
+  // Inliers of a pose on the three points, with the scoring test in double precision. The
+  // threshold's margin is many orders above the rounding of the exact points.
+  function automatic int triple_inliers(logic [31:0] words[12]);
+    int count = 0;
+    real thr2 = fp32_real(32'h3A83_126F);
+    for (int k = 0; k < 3; k++) begin
+      real camera[3];
+      real x = fp32_real(triple_words[5 * k]);
+      real y = fp32_real(triple_words[5 * k + 1]);
+      real ux;
+      real uy;
+      for (int i = 0; i < 3; i++) begin
+        camera[i] = fp32_real(words[9 + i]);
+        for (int j = 0; j < 3; j++)
+          camera[i] += fp32_real(words[3 * i + j]) * fp32_real(triple_words[5 * k + 2 + j]);
+      end
+      ux = camera[0] - x * camera[2];
+      uy = camera[1] - y * camera[2];
+      if (camera[2] > 0.0 && ux * ux + uy * uy < thr2 * camera[2] * camera[2])
+        count++;
+    end
+    return count;
+  endfunction
+
+  function automatic bit near_true_pose(logic [31:0] words[12]);
+    for (int i = 0; i < 12; i++) begin
+      real value = fp32_real(words[i]);
+      if (words[i][30:23] == 8'hFF || value - triple_pose[i] > pose_tolerance || triple_pose[i] - value > pose_tolerance)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic test_exact_triple();
+    ahb_xfer_t xs[$];
+    logic [31:0] words[4][12];
+    logic [63:0] log_row;
+    logic [3:0]  valid;
+    packet_t     packet;
+    int          best = -1;
+    int          best_inliers = 0;
+    int          near = -1;
+    string       what = "exact triple";
+
+    // one iteration, other settings at their reset values
+    xs.push_back(xfer(1'b1, REG_SEED, SEED_DEFAULT));
+    xs.push_back(xfer(1'b1, REG_MAX_ITER, 32'd1));
+    xs.push_back(xfer(1'b1, REG_CYCLE_BUDGET, 32'hFFFF_FFFF));
+    xs.push_back(xfer(1'b1, REG_THR2, 32'h3A83_126F));
+    xs.push_back(xfer(1'b1, REG_SPRT_INLIER, 32'hFFFF_0000));
+    xs.push_back(xfer(1'b1, REG_SPRT_OUTLIER, 32'h0000_8000));
+    xs.push_back(xfer(1'b1, REG_SPRT_LIMIT, 32'h0004_0000));
+    xs.push_back(xfer(1'b1, REG_GROWTH, 32'h0000_0100));
+    xs.push_back(xfer(1'b1, REG_CTRL, 32'h0));
+    ahb_run(xs);
+    foreach (xs[i])
+      if (xs[i].error || xs[i].aborted)
+        fail($sformatf("%s: configuration write to %h failed", what, xs[i].addr));
+    clear_irq();
+
+    exp_q.push_back(-1);
+    for (int k = 0; k < 3; k++) begin
+      beat_t beat;
+      beat.user = k == 0;
+      beat.last = 1'b0;
+      beat.data = {triple_words[5 * k + 1], triple_words[5 * k]};
+      stream_q.push_back(beat);
+      beat.user = 1'b0;
+      beat.data = {triple_words[5 * k + 3], triple_words[5 * k + 2]};
+      stream_q.push_back(beat);
+      beat.last = k == 2;
+      beat.data = {32'hFFFF_0000 | 32'(k), triple_words[5 * k + 4]};
+      stream_q.push_back(beat);
+    end
+    wait_packets(packets_done + 1, 400000, what);
+    if (kept_q.size() == 0)
+      return;
+    packet = kept_q.pop_front();
+    check_result_registers(what);
+
+    // log row and candidate rows of the only iteration
+    xs.delete();
+    xs.push_back(xfer(1'b0, hyp_addr(ROW_LOG, 0)));
+    xs.push_back(xfer(1'b0, hyp_addr(ROW_LOG, 1)));
+    for (int r = 0; r < 24; r++) begin
+      xs.push_back(xfer(1'b0, hyp_addr(8'(ROW_CANDIDATE + r), 0)));
+      xs.push_back(xfer(1'b0, hyp_addr(8'(ROW_CANDIDATE + r), 1)));
+    end
+    ahb_run(xs);
+    foreach (xs[i])
+      if (xs[i].error || xs[i].aborted)
+        fail($sformatf("%s: window read of %h failed", what, xs[i].addr));
+    log_row = {xs[1].rdata, xs[0].rdata};
+    for (int p = 0; p < 4; p++)
+      for (int w = 0; w < 12; w++)
+        words[p][w] = xs[2 + 12 * p + w].rdata;
+    valid = log_row[33:30];
+    if (log_row[63:48] !== 16'd0 || log_row[9:0] !== 10'd2 || log_row[19:10] + log_row[29:20] !== 20'd1)
+      fail($sformatf("%s: log row %h does not hold iteration 0 with triple 2, 0, 1", what, log_row));
+
+    // candidates
+    for (int p = 0; p < 4; p++) begin
+      int inliers;
+      if (!valid[p])
+        continue;
+      inliers = triple_inliers(words[p]);
+      if (inliers > best_inliers) begin
+        best_inliers = inliers;
+        best = p;
+      end
+      if (near < 0 && near_true_pose(words[p]))
+        near = p;
+      $display("%s: candidate %0d valid, R00 %f t %f %f %f, %0d inliers", what, p, fp32_real(words[p][0]),
+               fp32_real(words[p][9]), fp32_real(words[p][10]), fp32_real(words[p][11]), inliers);
+    end
+    if (valid == 4'd0)
+      fail($sformatf("%s: valid mask 0, candidate 0 holds R00 %h t0 %h", what, words[0][0], words[0][9]));
+    if (near < 0)
+      fail($sformatf("%s: no valid candidate within %g of the true pose", what, pose_tolerance));
+    else if (triple_inliers(words[near]) != 3)
+      fail($sformatf("%s: candidate %0d, at the true pose, scores %0d inliers", what, near, triple_inliers(words[near])));
+
+    // packet: the first valid candidate with the most inliers
+    if (packet.beat[6][51:48] !== 4'd0)
+      fail($sformatf("%s: packet error code %0d, expected OK", what, packet.beat[6][51:48]));
+    if (best >= 0 && packet.beat[6] !== {10'd0, 2'd1, 4'd0, 16'd1, 32'(best_inliers)})
+      fail($sformatf("%s: status beat %h, expected %0d inliers after one iteration", what, packet.beat[6], best_inliers));
+    if (best >= 0) begin
+      for (int b = 0; b < 6; b++)
+        if (packet.beat[b] !== {words[best][2 * b + 1], words[best][2 * b]})
+          fail($sformatf("%s: pose beat %0d is %h, candidate %0d has %h", what, b, packet.beat[b], best,
+                         {words[best][2 * b + 1], words[best][2 * b]}));
+      $display("%s: the packet reports candidate %0d, %s", what, best,
+               (best == near) ? "the true pose" : "another pose that fits the three points");
+    end
+  endtask
+
   // TEST SELECTION
   real watchdog_us = 400.0;
 
@@ -2692,6 +3087,9 @@ module p3p_ransac_tb;
       "job_settings":  test_job_settings();
       "scan_enable":   test_scan_enable();
       "irq_mask":      test_irq_mask();
+      "frame_gap":     test_frame_gap();
+      "irq_clear":     test_irq_clear();
+      "exact_triple":  test_exact_triple();
       default:         fail($sformatf("no test named %s", test_name));
     endcase
     if (exp_q.size() != 0)
@@ -2700,10 +3098,14 @@ module p3p_ransac_tb;
     // A second test after both resets, in the same run, which keeps the run count
     // within sign-off's bound.
     if ($value$plusargs("then=%s", then_name)) begin
+      test_name = then_name;
       start_run();
       case (then_name)
-        "irq_mask": test_irq_mask();
-        default:    fail($sformatf("no test named %s", then_name));
+        "irq_mask":     test_irq_mask();
+        "frame_gap":    test_frame_gap();
+        "irq_clear":    test_irq_clear();
+        "exact_triple": test_exact_triple();
+        default:        fail($sformatf("no test named %s", then_name));
       endcase
       if (exp_q.size() != 0)
         fail($sformatf("%0d expected results never arrived after %s", exp_q.size(), then_name));
