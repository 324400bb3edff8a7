--- a/tests/unit/ahb_slave/tb_ahb_slave.sv
+++ b/tests/unit/ahb_slave/tb_ahb_slave.sv
@@ -414,13 +414,26 @@
     push_read(12'h030);
     drain();
 
+    // FRAME_SIZE is the last mapped register and crosses to the core
+    $display("phase last register");
+    accesses_before = core_accesses;
+    push_read(12'h034);
+    push_write(12'h034);
+    push_read(12'h034);
+    push_read(12'h030);
+    drain();
+    if (core_accesses != accesses_before + 4) begin
+      fail($sformatf("%0d of 4 transfers at 0x030 and 0x034 reached the core bus", core_accesses - accesses_before));
+    end
+
     // ERROR responses
     $display("phase errors");
     accesses_before = core_accesses;
     push_bad_size(3'b000, 1);
     push_bad_size(3'b001, 0);
     push_bad_size(3'b011, 0);
-    push_write(12'h034, EXPECT_ERROR);
+    push_write(12'h038, EXPECT_ERROR);
+    push_read(12'h038, EXPECT_ERROR);
     push_read(12'h7FC, EXPECT_ERROR);
     push_read(12'h002, EXPECT_ERROR);
     push_read(12'h00C);
--- a/tests/unit/cfg_regs/cfg_regs_tb.sv
+++ b/tests/unit/cfg_regs/cfg_regs_tb.sv
@@ -30,6 +30,7 @@
   logic        result_valid;
   logic [15:0] result_iterations;
   logic [31:0] result_inliers;
+  logic [10:0] result_points;
 
   always #1 clk = ~clk;
 
@@ -130,6 +131,10 @@
   endtask
 
   // REGISTER MODEL
+  // FRAME_SIZE is reached at its address in the register map rather than through the
+  // package constant, so that a wrong constant is caught.
+  localparam logic [11:0] FRAME_SIZE_ADDRESS = 12'h034;
+
   typedef struct {
     logic [11:0] addr;
     logic [31:0] reset_value;
@@ -209,6 +214,7 @@
     result_valid = 1'b0;
     result_iterations = '0;
     result_inliers = '0;
+    result_points = '0;
     apply_reset();
 
     // Reset values, job copy included
@@ -220,6 +226,7 @@
     check_job_copy(shadow);
     read_expect(ADDR_ITER_COUNT, 32'd0);
     read_expect(ADDR_BEST_INLIERS, 32'd0);
+    read_expect(FRAME_SIZE_ADDRESS, 32'd0);
 
     // Status and interrupt inputs
     busy = 1'b1;
@@ -262,18 +269,21 @@
     write_expect(ADDR_BEST_INLIERS, 32'hFFFF_FFFF);
     read_expect(ADDR_ITER_COUNT, 32'd0);
     read_expect(ADDR_BEST_INLIERS, 32'd0);
+    write_expect(FRAME_SIZE_ADDRESS, 32'hFFFF_FFFF);
+    write_expect(FRAME_SIZE_ADDRESS, 32'h0000_0400);
+    read_expect(FRAME_SIZE_ADDRESS, 32'd0);
     check_all_registers();
 
     // Unmapped and misaligned addresses give an error and change nothing
     for (int k = 0; k < 60; k++) begin
       logic [11:0] addr;
       case (k)
-        0: addr = 12'h034;
+        0: addr = 12'h038;
         1: addr = 12'h7FC;
         2: addr = 12'h001;
         3: addr = 12'h00E;
         4: addr = 12'h032;
-        default: addr = 12'($urandom_range(12'h7FF, 12'h034));
+        default: addr = 12'($urandom_range(12'h7FF, 12'h035));
       endcase
       write_expect(addr, $urandom, 1'b1);
       read_expect(addr, 'x, 1'b1);
@@ -323,12 +333,27 @@
     result_valid = 1'b1;
     result_iterations = 16'hBEEF;
     result_inliers = 32'h0000_0123;
+    result_points = 11'd1024;
     @(negedge clk);
     result_valid = 1'b0;
     result_iterations = 16'h1111;
     result_inliers = 32'h2222_2222;
+    result_points = 11'h2AA;
     read_expect(ADDR_ITER_COUNT, 32'h0000_BEEF);
     read_expect(ADDR_BEST_INLIERS, 32'h0000_0123);
+    read_expect(FRAME_SIZE_ADDRESS, 32'h0000_0400);
+
+    // FRAME_SIZE takes every bit of the result and ignores writes
+    @(negedge clk);
+    result_valid = 1'b1;
+    result_points = 11'h3FF;
+    @(negedge clk);
+    result_valid = 1'b0;
+    result_points = 11'h400;
+    read_expect(FRAME_SIZE_ADDRESS, 32'h0000_03FF);
+    write_expect(FRAME_SIZE_ADDRESS, 32'h0000_0155);
+    write_expect(FRAME_SIZE_ADDRESS, 32'hFFFF_F800);
+    read_expect(FRAME_SIZE_ADDRESS, 32'h0000_03FF);
 
     // Reset returns every register and the job copy to its default
     apply_reset();
@@ -336,6 +361,7 @@
     check_all_registers();
     check_job_copy(shadow);
     read_expect(ADDR_ITER_COUNT, 32'd0);
+    read_expect(FRAME_SIZE_ADDRESS, 32'd0);
 
     // Access in the first cycle after reset
     @(negedge clk);
