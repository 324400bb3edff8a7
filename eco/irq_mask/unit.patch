--- a/tests/unit/cfg_regs/cfg_regs_tb.sv
+++ b/tests/unit/cfg_regs/cfg_regs_tb.sv
@@ -22,6 +22,7 @@
   logic [15:0] job_growth;
   logic        job_table_loaded;
   logic        hold;
+  logic        irq_mask_next;
   logic        irq;
   logic        irq_clear;
   logic        busy;
@@ -51,6 +52,29 @@
     end
   end
 
+  // MASK NEXT STATE
+  // Just ahead of each edge irq_mask_next must already give the value that
+  // CTRL.IRQ_MASK takes at that edge, because the pose emitter's irq port
+  // register is loaded from it.
+  logic mask_after_edge = 1'b0;
+  int   mask_write_edges = 0;
+
+  always @(posedge clk) begin
+    logic expected;
+    if (rst) begin
+      expected = 1'b0;
+    end else if (acc_valid && acc_write && acc_addr == ADDR_CTRL) begin
+      expected = acc_wdata[2];
+      mask_write_edges++;
+    end else begin
+      expected = mask_after_edge;
+    end
+    if (irq_mask_next !== expected) begin
+      fail($sformatf("irq_mask_next %b expected %b (rst %b)", irq_mask_next, expected, rst));
+    end
+    mask_after_edge = expected;
+  end
+
   // CORE ACCESS BUS
   // Valid is held until done, as the crossing's core half does, and dropped in
   // the cycle after done.
@@ -145,7 +169,7 @@
   register_t writable [9];
 
   initial begin
-    writable[0] = '{ADDR_CTRL,          32'h0000_0000, 32'h0000_0003, 1'b0};
+    writable[0] = '{ADDR_CTRL,          32'h0000_0000, 32'h0000_0007, 1'b0};
     writable[1] = '{ADDR_SEED,          32'h1234_5678, 32'hFFFF_FFFF, 1'b0};
     writable[2] = '{ADDR_MAX_ITER,      32'h0000_0100, 32'h0000_FFFF, 1'b0};
     writable[3] = '{ADDR_CYCLE_BUDGET,  32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0};
@@ -219,7 +243,7 @@
 
     // Reset values, job copy included
     @(negedge clk);
-    if (acc_done !== 1'b0 || irq_clear !== 1'b0 || hold !== 1'b0) begin
+    if (acc_done !== 1'b0 || irq_clear !== 1'b0 || hold !== 1'b0 || irq_mask_next !== 1'b0) begin
       fail("control outputs after reset");
     end
     check_all_registers();
@@ -256,6 +280,33 @@
       if (hold !== shadow[0][0]) begin
         fail("hold does not follow CTRL");
       end
+      if (irq_mask_next !== shadow[0][2]) begin
+        fail("irq_mask_next does not follow CTRL");
+      end
+    end
+
+    // IRQ_MASK alone, with the reserved bits of CTRL
+    write_expect(ADDR_CTRL, 32'h0000_0004);
+    read_expect(ADDR_CTRL, 32'h0000_0004);
+    write_expect(ADDR_CTRL, 32'hFFFF_FFFF);
+    read_expect(ADDR_CTRL, 32'h0000_0007);
+    write_expect(ADDR_CTRL, 32'hFFFF_FFF8);
+    read_expect(ADDR_CTRL, 32'h0000_0000);
+    write_expect(ADDR_CTRL, 32'hFFFF_FFFB);
+    read_expect(ADDR_CTRL, 32'h0000_0003);
+    write_expect(ADDR_CTRL, 32'h8000_0004);
+    read_expect(ADDR_CTRL, 32'h0000_0004);
+    shadow[0] = 32'h0000_0004;
+
+    // Other writes leave the mask
+    write_expect(ADDR_IRQ, 32'hFFFF_FFFF);
+    write_expect(ADDR_STATUS, 32'h0000_0000);
+    write_expect(12'h038, 32'h0000_0000, 1'b1);
+    write_expect(ADDR_SEED, 32'h0000_0004);
+    shadow[1] = 32'h0000_0004;
+    read_expect(ADDR_CTRL, 32'h0000_0004);
+    if (irq_mask_next !== 1'b1 || hold !== 1'b0) begin
+      fail("CTRL changed by a write elsewhere");
     end
 
     // Seed 0 is stored as the fixed nonzero seed
@@ -356,8 +407,12 @@
     read_expect(FRAME_SIZE_ADDRESS, 32'h0000_03FF);
 
     // Reset returns every register and the job copy to its default
+    write_expect(ADDR_CTRL, 32'h0000_0007);
     apply_reset();
     @(negedge clk);
+    if (irq_mask_next !== 1'b0) begin
+      fail("IRQ_MASK kept through reset");
+    end
     check_all_registers();
     check_job_copy(shadow);
     read_expect(ADDR_ITER_COUNT, 32'd0);
@@ -378,7 +433,30 @@
     acc_valid = 1'b0;
     @(negedge clk);
 
-    $display("cfg_regs: %0d accesses", accesses);
+    // Reset wins over a CTRL write in its cycle, and a write in the first
+    // cycle after reset sets the mask
+    write_expect(ADDR_CTRL, 32'h0000_0004);
+    @(negedge clk);
+    rst = 1'b1;
+    acc_valid = 1'b1;
+    acc_write = 1'b1;
+    acc_addr  = ADDR_CTRL;
+    acc_wdata = 32'h0000_0004;
+    @(negedge clk);
+    rst = 1'b0;
+    acc_wdata = 32'h0000_0006;
+    @(negedge clk);
+    acc_valid = 1'b0;
+    if (!acc_done || acc_error || irq_mask_next !== 1'b1) begin
+      fail("CTRL write in the first cycle after reset");
+    end
+    @(negedge clk);
+    read_expect(ADDR_CTRL, 32'h0000_0006);
+
+    $display("cfg_regs: %0d accesses, %0d mask write edges", accesses, mask_write_edges);
+    if (mask_write_edges < 40) begin
+      fail("too few CTRL writes");
+    end
     if (errors != 0) begin
       $fatal(1, "cfg_regs: %0d errors", errors);
     end
--- a/tests/unit/pose_emit/pose_emit_tb.sv
+++ b/tests/unit/pose_emit/pose_emit_tb.sv
@@ -17,6 +17,8 @@
   logic        packet_done;
   logic        irq;
   logic        irq_clear;
+  logic        irq_mask_next;
+  logic        irq_port;
 
   always #1 clk = ~clk;
 
@@ -40,6 +42,9 @@
   int beats_seen = 0;
   int stall_cycles = 0;
   int irq_clears = 0;
+  int mask_set_at_completion = 0;
+  int mask_cleared_at_completion = 0;
+  int mask_cleared_while_pending = 0;
 
   // DRIVER STATE
   int          beat_number;
@@ -47,6 +52,7 @@
   int          stall_percent;
   bit          draining;
   bit          expect_irq;
+  bit          mask;
   logic [63:0] packet [7];
 
   // PREVIOUS CYCLE
@@ -58,6 +64,7 @@
   logic        was_tuser;
   logic [63:0] was_tdata;
   logic        was_irq_clear;
+  logic        was_mask_next;
 
   task automatic new_packet();
     foreach (packet[k]) begin
@@ -82,21 +89,23 @@
     was_tuser      = pose_tuser;
     was_tdata      = pose_tdata;
     was_irq_clear  = irq_clear;
+    was_mask_next  = irq_mask_next;
   endtask
 
   // Outputs come from flops: flipping every input between edges must not
   // move any of them.
   task automatic check_no_input_path();
-    logic [69:0] outputs_before;
-    outputs_before = {packet_done, irq, beat_ready, pose_tvalid, pose_tlast, pose_tuser, pose_tdata};
+    logic [70:0] outputs_before;
+    outputs_before = {irq_port, packet_done, irq, beat_ready, pose_tvalid, pose_tlast, pose_tuser, pose_tdata};
     beat_valid  = ~beat_valid;
     beat_first  = ~beat_first;
     beat_last   = ~beat_last;
     beat_data   = ~beat_data;
     pose_tready = ~pose_tready;
     irq_clear   = ~irq_clear;
+    irq_mask_next = ~irq_mask_next;
     #0.1;
-    if ({packet_done, irq, beat_ready, pose_tvalid, pose_tlast, pose_tuser, pose_tdata} !== outputs_before) begin
+    if ({irq_port, packet_done, irq, beat_ready, pose_tvalid, pose_tlast, pose_tuser, pose_tdata} !== outputs_before) begin
       fail("an output follows an input within the cycle");
     end
     beat_valid  = ~beat_valid;
@@ -105,6 +114,7 @@
     beat_data   = ~beat_data;
     pose_tready = ~pose_tready;
     irq_clear   = ~irq_clear;
+    irq_mask_next = ~irq_mask_next;
     #0.1;
   endtask
 
@@ -118,7 +128,7 @@
     taken_up   = was_beat_valid && was_beat_ready;
 
     if (in_reset) begin
-      if (pose_tvalid !== 1'b0 || beat_ready !== 1'b0 || irq !== 1'b0 || packet_done !== 1'b0) begin
+      if (pose_tvalid !== 1'b0 || beat_ready !== 1'b0 || irq !== 1'b0 || irq_port !== 1'b0 || packet_done !== 1'b0) begin
         fail("port active during reset");
       end
     end else begin
@@ -159,6 +169,19 @@
       if (irq !== expect_irq) begin
         fail($sformatf("irq %0b expected %0b", irq, expect_irq));
       end
+      if (irq_port !== (expect_irq & ~was_mask_next)) begin
+        fail($sformatf("irq_port %0b with irq %0b and mask %0b", irq_port, expect_irq, was_mask_next));
+      end
+      if (taken_down && was_tlast && was_mask_next && !mask) begin
+        mask_set_at_completion++;
+      end
+      if (taken_down && was_tlast && !was_mask_next && mask) begin
+        mask_cleared_at_completion++;
+      end
+      if (!(taken_down && was_tlast) && expect_irq && !was_mask_next && mask) begin
+        mask_cleared_while_pending++;
+      end
+      mask = was_mask_next;
       if (taken_up) begin
         sent_data.push_back(beat_data);
         sent_first.push_back(beat_first);
@@ -186,6 +209,13 @@
     end
     pose_tready = ($urandom_range(99) >= stall_percent);
     irq_clear   = irq && ($urandom_range(9) == 0);
+
+    // Mask changes come in runs, and often at the edge of a last beat
+    if (pose_tvalid && pose_tlast && pose_tready) begin
+      irq_mask_next = $urandom_range(1);
+    end else if ($urandom_range(7) == 0) begin
+      irq_mask_next = ~irq_mask_next;
+    end
     if (irq_clear) begin
       irq_clears++;
     end
@@ -203,6 +233,7 @@
     sent_first.delete();
     sent_last.delete();
     expect_irq = 1'b0;
+    mask = 1'b0;
     port_beat = 0;
     new_packet();
     gap = 0;
@@ -217,9 +248,11 @@
     beat_last   = 1'b0;
     pose_tready = 1'b0;
     irq_clear   = 1'b0;
+    irq_mask_next = 1'b0;
     stall_percent = 0;
     draining    = 1'b0;
     expect_irq  = 1'b0;
+    mask        = 1'b0;
     new_packet();
     save_cycle();
     hold_reset(3);
@@ -255,9 +288,14 @@
     end
 
     $display("pose_emit: %0d packets sent, %0d completed, %0d beats, %0d stall cycles, %0d irq clears", packets_sent, packets_seen, beats_seen, stall_cycles, irq_clears);
+    $display("pose_emit: mask set at %0d completions, cleared at %0d, cleared at %0d other edges with irq set",
+             mask_set_at_completion, mask_cleared_at_completion, mask_cleared_while_pending);
     if (packets_seen < 500) begin
       fail("too few packets completed");
     end
+    if (mask_set_at_completion < 20 || mask_cleared_at_completion < 20 || mask_cleared_while_pending < 20) begin
+      fail("too few mask changes at the edges of interest");
+    end
     if (errors != 0) begin
       $fatal(1, "pose_emit: %0d errors", errors);
     end
