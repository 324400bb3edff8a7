--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -25,6 +25,7 @@
   output logic        job_table_loaded,
 
   output logic        hold,
+  output logic        irq_mask_next,
   input  logic        irq,
   output logic        irq_clear,
 
@@ -79,6 +80,7 @@
 
   // LIVE REGISTERS
   logic        table_loaded;
+  logic        irq_mask;
   logic [31:0] seed;
   logic [15:0] max_iter;
   logic [31:0] cycle_budget;
@@ -123,6 +125,23 @@
     end
   end
 
+  // INTERRUPT MASK
+  // The mask's next state leaves the block, so that the irq port register in the
+  // pose emitter follows a mask write at the edge that applies it.
+  always_comb begin
+    if (rst) begin
+      irq_mask_next = 1'b0;
+    end else if (write && acc_addr == ADDR_CTRL) begin
+      irq_mask_next = acc_wdata[2];
+    end else begin
+      irq_mask_next = irq_mask;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    irq_mask <= irq_mask_next;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       irq_clear <= 1'b0;
@@ -174,7 +193,7 @@
 
   always_comb begin
     case (acc_addr)
-      ADDR_CTRL:          read_value = {30'd0, table_loaded, hold};
+      ADDR_CTRL:          read_value = {29'd0, irq_mask, table_loaded, hold};
       ADDR_STATUS:        read_value = {24'd0, last_error, 2'd0, ingest_active, busy};
       ADDR_IRQ:           read_value = {31'd0, irq};
       ADDR_SEED:          read_value = seed;
--- a/rtl/pose_emit.sv
+++ b/rtl/pose_emit.sv
@@ -17,14 +17,16 @@
 
   output logic        packet_done,
   output logic        irq,
-  input  logic        irq_clear
+  input  logic        irq_clear,
+  input  logic        irq_mask_next,
+  output logic        irq_port
 );
 
   // HOLDING ENTRY
   // The holding entry moves to the port register only while the port register
-  // is empty. Only pose_tvalid and irq see pose_tready, so the entry and
-  // beat_ready stay off the port input's timing path. A packet then takes two
-  // cycles per beat, which is of no consequence for seven beats per job.
+  // is empty. Only pose_tvalid and the irq flops see pose_tready, so the entry
+  // and beat_ready stay off the port input's timing path. A packet then takes
+  // two cycles per beat, which is of no consequence for seven beats per job.
   logic [63:0] held_data;
   logic        held_first;
   logic        held_last;
@@ -93,16 +95,32 @@
 
   assign packet_done = last_offered & ~pose_tvalid;
 
+  // INTERRUPT
   // A completion in the cycle of a clear keeps irq set, to avoid losing the
   // interrupt of a packet that software has not seen yet.
-  always_ff @(posedge clk) begin
+  logic irq_next;
+
+  always_comb begin
     if (rst) begin
-      irq <= 1'b0;
+      irq_next = 1'b0;
     end else if (accepted && pose_tlast) begin
-      irq <= 1'b1;
+      irq_next = 1'b1;
     end else if (irq_clear) begin
-      irq <= 1'b0;
+      irq_next = 1'b0;
+    end else begin
+      irq_next = irq;
     end
   end
 
+  always_ff @(posedge clk) begin
+    irq <= irq_next;
+  end
+
+  // irq_port is loaded from both next values, so that a mask write and a
+  // completion at one edge never raise it. It needs no reset of its own because
+  // both next values are 0 in reset.
+  always_ff @(posedge clk) begin
+    irq_port <= irq_next & ~irq_mask_next;
+  end
+
 endmodule
--- a/rtl/p3p_ransac.sv
+++ b/rtl/p3p_ransac.sv
@@ -145,6 +145,8 @@
   logic        ingest_active;
   logic        job_done;
   logic        hold;
+  logic        irq_pending;
+  logic        irq_mask_next;
   logic        irq_clear;
   logic [31:0] job_seed;
   logic [15:0] job_max_iter;
@@ -183,7 +185,8 @@
     .job_growth        (job_growth),
     .job_table_loaded  (job_table_loaded),
     .hold              (hold),
-    .irq               (irq),
+    .irq_mask_next     (irq_mask_next),
+    .irq               (irq_pending),
     .irq_clear         (irq_clear),
     .busy              (busy),
     .ingest_active     (ingest_active),
@@ -251,7 +254,7 @@
     .ingest_active (ingest_active),
     .job_done      (job_done),
     .hold          (hold),
-    .irq           (irq)
+    .irq           (irq_pending)
   );
 
   corr_store u_corr_store (
@@ -446,21 +449,23 @@
   logic        beat_ready;
 
   pose_emit u_pose_emit (
-    .clk         (clk),
-    .rst         (rst),
-    .beat_data   (beat_data),
-    .beat_valid  (beat_valid),
-    .beat_first  (beat_first),
-    .beat_last   (beat_last),
-    .beat_ready  (beat_ready),
-    .pose_tdata  (pose_tdata),
-    .pose_tvalid (pose_tvalid),
-    .pose_tlast  (pose_tlast),
-    .pose_tuser  (pose_tuser),
-    .pose_tready (pose_tready),
-    .packet_done (job_done),
-    .irq         (irq),
-    .irq_clear   (irq_clear)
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
+    .packet_done   (job_done),
+    .irq           (irq_pending),
+    .irq_clear     (irq_clear),
+    .irq_mask_next (irq_mask_next),
+    .irq_port      (irq)
   );
 
   // SEQUENCER
