diff --git a/tests/unit/interrupt/interrupt_tb.sv b/tests/unit/interrupt/interrupt_tb.sv
new file mode 100644
index 0000000..cc4d1c0
--- /dev/null
+++ b/tests/unit/interrupt/interrupt_tb.sv
@@ -0,0 +1,248 @@
+// Unit testbench of IRQ bit 0 and irq where the configuration registers meet the result packet master.
+`timescale 1ns / 1ps
+module interrupt_tb;
+  import p3p_pkg::*;
+
+  logic        clk = 1'b0;
+  logic        rst;
+
+  always #1 clk = ~clk;
+
+  // CONFIGURATION REGISTERS
+  logic        acc_valid;
+  logic        acc_write;
+  logic [11:0] acc_addr;
+  logic [31:0] acc_wdata;
+  logic        acc_done;
+  logic        acc_error;
+  logic [31:0] acc_rdata;
+  logic        hold;
+  logic        irq_mask_next;
+  logic        irq_pending;
+  logic        irq_clear;
+
+  cfg_regs u_cfg_regs (
+    .clk               (clk),
+    .rst               (rst),
+    .acc_valid         (acc_valid),
+    .acc_write         (acc_write),
+    .acc_addr          (acc_addr),
+    .acc_wdata         (acc_wdata),
+    .acc_done          (acc_done),
+    .acc_error         (acc_error),
+    .acc_rdata         (acc_rdata),
+    .frame_done        (1'b0),
+    .job_seed          (),
+    .job_max_iter      (),
+    .job_cycle_budget  (),
+    .job_thr2          (),
+    .job_inc_inlier    (),
+    .job_inc_outlier   (),
+    .job_limit         (),
+    .job_growth        (),
+    .job_table_loaded  (),
+    .hold              (hold),
+    .irq_mask_next     (irq_mask_next),
+    .irq               (irq_pending),
+    .irq_clear         (irq_clear),
+    .busy              (1'b0),
+    .ingest_active     (1'b0),
+    .last_error        (4'd0),
+    .result_valid      (1'b0),
+    .result_iterations (16'd0),
+    .result_inliers    (32'd0),
+    .result_points     (11'd0)
+  );
+
+  // RESULT PACKET MASTER
+  logic [63:0] beat_data;
+  logic        beat_valid;
+  logic        beat_first;
+  logic        beat_last;
+  logic        beat_ready;
+  logic [63:0] pose_tdata;
+  logic        pose_tvalid;
+  logic        pose_tlast;
+  logic        pose_tuser;
+  logic        pose_tready;
+  logic        packet_done;
+  logic        irq;
+
+  pose_emit u_pose_emit (
+    .clk           (clk),
+    .rst           (rst),
+    .beat_data     (beat_data),
+    .beat_valid    (beat_valid),
+    .beat_first    (beat_first),
+    .beat_last     (beat_last),
+    .beat_ready    (beat_ready),
+    .pose_tdata    (pose_tdata),
+    .pose_tvalid   (pose_tvalid),
+    .pose_tlast    (pose_tlast),
+    .pose_tuser    (pose_tuser),
+    .pose_tready   (pose_tready),
+    .packet_done   (packet_done),
+    .irq           (irq_pending),
+    .irq_clear     (irq_clear),
+    .irq_mask_next (irq_mask_next),
+    .irq_port      (irq)
+  );
+
+  int errors = 0;
+  int cases = 0;
+
+  task automatic fail(input string message);
+    $error("%s", message);
+    errors++;
+  endtask
+
+  // CORE ACCESS BUS
+  // Valid is held until done, as the crossing's core half does.
+  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                        output logic [31:0] rdata);
+    @(negedge clk);
+    acc_valid = 1'b1;
+    acc_write = write;
+    acc_addr  = addr;
+    acc_wdata = wdata;
+    do begin
+      @(negedge clk);
+    end while (!acc_done);
+    rdata     = acc_rdata;
+    acc_valid = 1'b0;
+  endtask
+
+  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
+    logic [31:0] rdata;
+    access(1'b1, addr, wdata, rdata);
+  endtask
+
+  // PACKETS
+  // Beat 6 waits at the port while hold_last is set, so that the test can
+  // choose the edge of its handshake.
+  bit hold_last = 1'b0;
+
+  always @(negedge clk) begin
+    if (!rst && pose_tvalid && pose_tlast && hold_last) begin
+      pose_tready = 1'b0;
+    end else if (hold_last) begin
+      pose_tready = 1'b1;
+    end
+  end
+
+  task automatic offer_packet();
+    for (int beat = 0; beat < 7; beat++) begin
+      @(negedge clk);
+      beat_valid = 1'b1;
+      beat_first = (beat == 0);
+      beat_last  = (beat == 6);
+      beat_data  = {$urandom, $urandom};
+      while (!beat_ready) begin
+        @(negedge clk);
+      end
+    end
+    @(negedge clk);
+    beat_valid = 1'b0;
+  endtask
+
+  task automatic apply_reset();
+    @(negedge clk);
+    rst = 1'b1;
+    repeat (2) @(negedge clk);
+    rst = 1'b0;
+  endtask
+
+  // COMPLETION AND CLEAR AT NEARBY EDGES
+  // Edge 0 takes beat 6 and edge offset applies the IRQ write of 1. The clear
+  // acts at the edge after the one that applies the write, and a completion at
+  // either of these two edges keeps bit 0 set.
+  function automatic bit expected_bit(input int offset, input int step, input bit set_before);
+    bit cleared;
+    cleared = (offset <= -2 && step >= offset + 1 && step < 0) || (offset >= 1 && step >= offset + 1);
+    return (step >= 0 || set_before) && !cleared;
+  endfunction
+
+  task automatic clear_near_completion(input int offset, input bit set_before, input bit mask);
+    logic [31:0] rdata;
+    string       what;
+    what = $sformatf("IRQ write applied %0d edges after the completion (bit 0 %0b before, mask %0b)",
+                     offset, set_before, mask);
+    apply_reset();
+    write_register(ADDR_CTRL, {29'd0, mask, 2'd0});
+    if (set_before) begin
+      hold_last = 1'b0;
+      pose_tready = 1'b1;
+      offer_packet();
+      repeat (4) @(negedge clk);
+    end
+    hold_last = 1'b1;
+    offer_packet();
+    while (!(pose_tvalid && pose_tlast)) begin
+      @(negedge clk);
+    end
+    hold_last = 1'b0;
+    if (irq_pending !== set_before) begin
+      fail($sformatf("%s: bit 0 is %0b before the sweep", what, irq_pending));
+    end
+
+    // Drive each edge from the negedge before it and check after it
+    for (int step = -4; step <= 5; step++) begin
+      acc_valid   = (step == offset);
+      acc_write   = 1'b1;
+      acc_addr    = ADDR_IRQ;
+      acc_wdata   = 32'd1;
+      pose_tready = (step == 0);
+      @(negedge clk);
+      if (irq_pending !== expected_bit(offset, step, set_before)) begin
+        fail($sformatf("%s: bit 0 is %0b after edge %0d, expected %0b", what, irq_pending, step,
+                       expected_bit(offset, step, set_before)));
+      end
+      if (irq !== (expected_bit(offset, step, set_before) && !mask)) begin
+        fail($sformatf("%s: irq is %0b after edge %0d", what, irq, step));
+      end
+    end
+    acc_valid   = 1'b0;
+    pose_tready = 1'b0;
+
+    access(1'b0, ADDR_IRQ, 32'd0, rdata);
+    if (rdata !== {31'd0, expected_bit(offset, 5, set_before)}) begin
+      fail($sformatf("%s: IRQ reads %h", what, rdata));
+    end
+    cases++;
+  endtask
+
+  // SEQUENCE
+  initial begin
+    rst         = 1'b1;
+    acc_valid   = 1'b0;
+    acc_write   = 1'b0;
+    acc_addr    = '0;
+    acc_wdata   = '0;
+    beat_valid  = 1'b0;
+    beat_data   = '0;
+    beat_first  = 1'b0;
+    beat_last   = 1'b0;
+    pose_tready = 1'b0;
+
+    for (int offset = -3; offset <= 3; offset++) begin
+      for (int set_before = 0; set_before < 2; set_before++) begin
+        for (int mask = 0; mask < 2; mask++) begin
+          clear_near_completion(offset, set_before[0], mask[0]);
+        end
+      end
+    end
+
+    $display("interrupt: %0d cases of a clear near a completion", cases);
+    if (errors != 0) begin
+      $fatal(1, "interrupt: %0d errors", errors);
+    end
+    $display("interrupt: PASS");
+    $finish;
+  end
+
+  initial begin
+    #100_000;
+    $fatal(1, "interrupt: watchdog");
+  end
+
+endmodule
diff --git a/tests/unit/match_ingest/tb_match_ingest.sv b/tests/unit/match_ingest/tb_match_ingest.sv
index 87972c1..de4cf29 100644
--- a/tests/unit/match_ingest/tb_match_ingest.sv
+++ b/tests/unit/match_ingest/tb_match_ingest.sv
@@ -102,6 +102,35 @@ module tb_match_ingest;
     end
   end
 
+  // Frames that have ended at a handshake and whose job has not ended yet. A
+  // tuser beat inside a frame ends that frame and opens the next one, which
+  // its own tlast can end at once. With no frame waiting, no job ending and
+  // no wait on hold, tready must be high after the edge.
+  int frames_waiting = 0;
+  bit frame_open     = 0;
+  bit ready_due      = 0;
+
+  always @(posedge clk) begin
+    if (rst !== 1'b0) begin
+      frames_waiting = 0;
+      frame_open     = 0;
+    end else begin
+      if (job_done && frames_waiting > 0) begin
+        frames_waiting--;
+      end
+      if (match_tvalid && match_tready) begin
+        if (match_tuser && frame_open) begin
+          frames_waiting++;
+        end
+        if (match_tuser || frame_open) begin
+          frames_waiting += int'(match_tlast);
+          frame_open = !match_tlast;
+        end
+      end
+    end
+    ready_due = (rst === 1'b0) && !job_done && !(hold && irq) && frames_waiting == 0;
+  end
+
   always @(negedge clk) begin
     if (rst_seen && match_tready) begin
       fail("tready high in core reset");
@@ -109,6 +138,12 @@ module tb_match_ingest;
     if (last_seen && ends_frame_seen && match_tready && !job_done_seen) begin
       fail("tready high in the cycle after the tlast handshake");
     end
+    if (frames_waiting > 0 && match_tready) begin
+      fail($sformatf("tready high while %0d frames wait for their job", frames_waiting));
+    end
+    if (ready_due && !match_tready) begin
+      fail("tready low with no frame waiting");
+    end
   end
 
   // BEAT SOURCE
@@ -375,6 +410,45 @@ module tb_match_ingest;
     expect_result(0, ERR_BAD_TLAST);
     wait_idle();
 
+    // A beat with tuser and tlast inside a frame is kept as a frame of one
+    // beat. No beat of the frame behind it may go in before that frame's job
+    // has ended, and with hold set before irq is cleared as well.
+    $display("phase kept one-beat frame");
+    gap_percent = 0;
+    for (int with_hold = 0; with_hold < 2; with_hold++) begin
+      for (int one_beat_frames = 1; one_beat_frames <= 2; one_beat_frames++) begin
+        int base;
+        base = accepted_beats;
+        hold = with_hold[0];
+        push_frame(1, 1, 1, 0);
+        expect_result(1, ERR_TUSER);
+        repeat (one_beat_frames) begin
+          push_frame(0, 1);
+          expect_result(0, ERR_BAD_TLAST);
+        end
+        push_frame(5);
+        expect_result(5, ERR_OK, 5);
+        wait_job_end();
+        release_irq();
+        wait_job_end();
+        if (accepted_beats != base + 5) begin
+          fail($sformatf("%0d beats taken before the job of the kept one-beat frame ended, expected 5",
+                         accepted_beats - base));
+        end
+        release_irq();
+        repeat (one_beat_frames) begin
+          wait_job_end();
+          release_irq();
+        end
+        hold = 1'b0;
+        wait_idle();
+        if (accepted_beats != base + 5 + 3 * 5 + one_beat_frames - 1) begin
+          fail($sformatf("%0d beats taken in the kept one-beat frame case", accepted_beats - base));
+        end
+      end
+    end
+    gap_percent = 30;
+
     // Largest frame and one correspondence more
     $display("phase size limits");
     gap_percent = 0;
@@ -476,6 +550,27 @@ module tb_match_ingest;
     $finish;
   end
 
+  // Returns at the edge that takes the next job_done
+  task automatic wait_job_end();
+    do begin
+      @(posedge clk);
+    end while (!job_done);
+  endtask
+
+  // With hold set, irq is cleared some cycles after the job ends
+  task automatic release_irq();
+    if (hold) begin
+      repeat (10) begin
+        @(posedge clk);
+        if (match_tready) begin
+          fail("tready high with hold and irq set");
+        end
+      end
+      #50;
+      irq = 1'b0;
+    end
+  endtask
+
   task automatic wait_idle_beats();
     while (beats.size() > 0 || match_tvalid) begin
       @(posedge clk);
diff --git a/tests/unit/pose_emit/pose_emit_tb.sv b/tests/unit/pose_emit/pose_emit_tb.sv
index d96b05b..5982a0c 100644
--- a/tests/unit/pose_emit/pose_emit_tb.sv
+++ b/tests/unit/pose_emit/pose_emit_tb.sv
@@ -42,6 +42,7 @@ module pose_emit_tb;
   int beats_seen = 0;
   int stall_cycles = 0;
   int irq_clears = 0;
+  int clears_after_completion = 0;
   int mask_set_at_completion = 0;
   int mask_cleared_at_completion = 0;
   int mask_cleared_while_pending = 0;
@@ -52,6 +53,7 @@ module pose_emit_tb;
   int          stall_percent;
   bit          draining;
   bit          expect_irq;
+  bit          completed_before;
   bit          mask;
   logic [63:0] packet [7];
 
@@ -161,11 +163,16 @@ module pose_emit_tb;
       if (packet_done) begin
         packets_seen++;
       end
+      // A clear in the cycle after a completion came from a write applied at
+      // the completion's edge, so it leaves irq set
       if (taken_down && was_tlast) begin
         expect_irq = 1'b1;
+      end else if (was_irq_clear && completed_before) begin
+        clears_after_completion++;
       end else if (was_irq_clear) begin
         expect_irq = 1'b0;
       end
+      completed_before = taken_down && was_tlast;
       if (irq !== expect_irq) begin
         fail($sformatf("irq %0b expected %0b", irq, expect_irq));
       end
@@ -233,6 +240,7 @@ module pose_emit_tb;
     sent_first.delete();
     sent_last.delete();
     expect_irq = 1'b0;
+    completed_before = 1'b0;
     mask = 1'b0;
     port_beat = 0;
     new_packet();
@@ -252,6 +260,7 @@ module pose_emit_tb;
     stall_percent = 0;
     draining    = 1'b0;
     expect_irq  = 1'b0;
+    completed_before = 1'b0;
     mask        = 1'b0;
     new_packet();
     save_cycle();
@@ -290,12 +299,16 @@ module pose_emit_tb;
     $display("pose_emit: %0d packets sent, %0d completed, %0d beats, %0d stall cycles, %0d irq clears", packets_sent, packets_seen, beats_seen, stall_cycles, irq_clears);
     $display("pose_emit: mask set at %0d completions, cleared at %0d, cleared at %0d other edges with irq set",
              mask_set_at_completion, mask_cleared_at_completion, mask_cleared_while_pending);
+    $display("pose_emit: %0d clears in the cycle after a completion", clears_after_completion);
     if (packets_seen < 500) begin
       fail("too few packets completed");
     end
     if (mask_set_at_completion < 20 || mask_cleared_at_completion < 20 || mask_cleared_while_pending < 20) begin
       fail("too few mask changes at the edges of interest");
     end
+    if (clears_after_completion < 20) begin
+      fail("too few clears in the cycle after a completion");
+    end
     if (errors != 0) begin
       $fatal(1, "pose_emit: %0d errors", errors);
     end
diff --git a/tests/unit/run_ctl.sh b/tests/unit/run_ctl.sh
index 80ff595..c04fd9b 100755
--- a/tests/unit/run_ctl.sh
+++ b/tests/unit/run_ctl.sh
@@ -59,6 +59,7 @@ bench prosac_sampler rtl/p3p_pkg.sv rtl/prosac_sampler.sv tests/unit/prosac_samp
 bench sprt_unit rtl/sprt_unit.sv tests/unit/sprt_unit/sprt_unit_tb.sv
 bench pose_emit rtl/pose_emit.sv tests/unit/pose_emit/pose_emit_tb.sv
 bench cfg_regs rtl/p3p_pkg.sv rtl/cfg_regs.sv tests/unit/cfg_regs/cfg_regs_tb.sv
+bench interrupt rtl/p3p_pkg.sv rtl/cfg_regs.sv rtl/pose_emit.sv tests/unit/interrupt/interrupt_tb.sv
 
 if [ ${#failures[@]} -ne 0 ]; then
   echo "control units: FAIL (${failures[*]})"
diff --git a/tests/cases/sequencer/jobs.hex b/tests/cases/sequencer/jobs.hex
index 89f7294..812070f 100644
--- a/tests/cases/sequencer/jobs.hex
+++ b/tests/cases/sequencer/jobs.hex
@@ -1,5 +1,5 @@
 // Generated by tests/cases/sequencer/make_cases.py; do not edit.
-0000000000000006
+0000000000000007
 0000000000000024
 0000000000000003
 0000000012345678
@@ -1352,3 +1352,163 @@ c005b37cc0ad6d5f
 0000000000000000
 0000000000000000
 0011000200000000
+0000000000000009
+0000000000000001
+0000000012345678
+0000000000000100
+0000000000000000
+00000000ffffffff
+0000000000040000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000002
+3f02749cbd9704e4
+0000000000000000
+c0666f6ac094b707
+0000000000000000
+00000000410646eb
+0000000000000000
+3e3d8eeb3e7bf3bd
+0000000000000000
+c097e76cbf55b559
+0000000000000000
+0000000140da319d
+0000000000000000
+3ed0810a3f129bab
+0000000000000000
+c05acabf3f619b36
+0000000000000001
+0000000241143a04
+bef1a5353f4e54c5
+bef596ee3eb6ec9f
+3f5c84bdbe2b11c1
+bf5d9ae9beb19804
+bfd23320beb8d940
+40f5240fc0a949fc
+0010000100000003
diff --git a/tests/cases/sequencer/make_cases.py b/tests/cases/sequencer/make_cases.py
index 0723db6..5cc63ba 100755
--- a/tests/cases/sequencer/make_cases.py
+++ b/tests/cases/sequencer/make_cases.py
@@ -9,6 +9,13 @@ from model import ransac  # noqa: E402
 
 OUT = os.path.join(ROOT, 'tests', 'cases', 'sequencer', 'jobs.hex')
 
+# Bearing x, y and map point X, Y, Z as FP32 bits
+OVERFLOW_TRIPLE = (
+    (0xBD9704E4, 0x3F02749C, 0xC094B707, 0xC0666F6A, 0x410646EB),
+    (0x3E7BF3BD, 0x3E3D8EEB, 0xBF55B559, 0xC097E76C, 0x40DA319D),
+    (0x3F129BAB, 0x3ED0810A, 0x3F619B36, 0xC05ACABF, 0x41143A04),
+)
+
 
 def job(scene_beats, cfg, table=None, stop_after=None):
     result = ransac.run_job(scene_beats, cfg, table, stop_after)
@@ -33,6 +40,10 @@ def cases():
     hopeless = ransac.make_scene(23, 9, outlier_rate=1.0)
     yield job(hopeless.beats, {'max_iter': 2, 'sprt_limit': 0})
 
+    # Three exact correspondences whose line directions overflow without the null-vector scaling
+    overflow = [row + (index,) for index, row in enumerate(OVERFLOW_TRIPLE)]
+    yield job(ransac.frame_beats(overflow), {'max_iter': 1})
+
 
 def main():
     lines = ['// Generated by tests/cases/sequencer/make_cases.py; do not edit.']
