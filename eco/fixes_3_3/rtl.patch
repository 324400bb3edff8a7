diff --git a/rtl/match_ingest.sv b/rtl/match_ingest.sv
index 75bfb1c..f445eb4 100644
--- a/rtl/match_ingest.sv
+++ b/rtl/match_ingest.sv
@@ -64,8 +64,11 @@ module match_ingest
   // A tlast beat, or a tuser beat that arrives while a frame is open, clears
   // tready at its own handshake so that no later beat is taken before the job
   // ends. The tuser beat then waits in the slice as beat 0 of the next frame.
-  assign close = handshake & ((match_tlast & (match_tuser | state_next == FRAME))
-                            | (match_tuser & state_next == FRAME));
+  // If that kept beat also has tlast it is a whole frame, so it keeps tready
+  // low as well when the state leaves RELEASE.
+  assign close = (handshake & ((match_tlast & (match_tuser | state_next == FRAME))
+                             | (match_tuser & state_next == FRAME)))
+               | (slice_valid_q & slice_last_q & ~consume);
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/pose_emit.sv b/rtl/pose_emit.sv
index eb379bd..18c828a 100644
--- a/rtl/pose_emit.sv
+++ b/rtl/pose_emit.sv
@@ -97,7 +97,9 @@ module pose_emit (
 
   // INTERRUPT
   // A completion in the cycle of a clear keeps irq set, to avoid losing the
-  // interrupt of a packet that software has not seen yet.
+  // interrupt of a packet that software has not seen yet. The clear comes one
+  // cycle after the write that asks for it, so a clear in the packet_done cycle
+  // belongs to a write applied at the completion's edge and is dropped as well.
   logic irq_next;
 
   always_comb begin
@@ -105,7 +107,7 @@ module pose_emit (
       irq_next = 1'b0;
     end else if (accepted && pose_tlast) begin
       irq_next = 1'b1;
-    end else if (irq_clear) begin
+    end else if (irq_clear && !packet_done) begin
       irq_next = 1'b0;
     end else begin
       irq_next = irq;
