--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -49,7 +49,7 @@
   // ADDRESS PHASE DECODE
   assign address_phase = hsel & htrans[1] & hready;
   assign word_access   = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
-  assign mapped        = haddr[11] | (haddr[10:2] <= 9'd12);
+  assign mapped        = haddr[11] | (haddr[10:2] <= 9'd13);
 
   always_ff @(posedge hclk) begin
     if (address_phase) begin
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -34,7 +34,8 @@
 
   input  logic        result_valid,
   input  logic [15:0] result_iterations,
-  input  logic [31:0] result_inliers
+  input  logic [31:0] result_inliers,
+  input  logic [10:0] result_points
 );
 
   // RESET VALUES
@@ -70,7 +71,8 @@
       ADDR_SPRT_LIMIT,
       ADDR_PROSAC_GROWTH,
       ADDR_ITER_COUNT,
-      ADDR_BEST_INLIERS: mapped = 1'b1;
+      ADDR_BEST_INLIERS,
+      ADDR_FRAME_SIZE:   mapped = 1'b1;
       default:           mapped = 1'b0;
     endcase
   end
@@ -87,6 +89,7 @@
   logic [15:0] growth;
   logic [15:0] iter_count;
   logic [31:0] best_inliers;
+  logic [10:0] frame_size;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -133,9 +136,11 @@
     if (rst) begin
       iter_count   <= '0;
       best_inliers <= '0;
+      frame_size   <= '0;
     end else if (result_valid) begin
       iter_count   <= result_iterations;
       best_inliers <= result_inliers;
+      frame_size   <= result_points;
     end
   end
 
@@ -182,6 +187,7 @@
       ADDR_PROSAC_GROWTH: read_value = {16'd0, growth};
       ADDR_ITER_COUNT:    read_value = {16'd0, iter_count};
       ADDR_BEST_INLIERS:  read_value = best_inliers;
+      ADDR_FRAME_SIZE:    read_value = {21'd0, frame_size};
       default:            read_value = '0;
     endcase
   end
--- a/rtl/p3p_pkg.sv
+++ b/rtl/p3p_pkg.sv
@@ -73,6 +73,7 @@
   localparam logic [11:0] ADDR_PROSAC_GROWTH = 12'h028;
   localparam logic [11:0] ADDR_ITER_COUNT    = 12'h02C;
   localparam logic [11:0] ADDR_BEST_INLIERS  = 12'h030;
+  localparam logic [11:0] ADDR_FRAME_SIZE    = 12'h034;
 
   localparam logic [31:0] SEED_RESET   = 32'h1234_5678;
   localparam logic [31:0] SEED_FOR_ZERO = 32'h2545_F491;
--- a/rtl/p3p_ransac.sv
+++ b/rtl/p3p_ransac.sv
@@ -160,6 +160,7 @@
   logic        result_valid;
   logic [15:0] result_iterations;
   logic [31:0] result_inliers;
+  logic [10:0] result_points;
 
   cfg_regs u_cfg_regs (
     .clk               (clk),
@@ -189,7 +190,8 @@
     .last_error        (last_error),
     .result_valid      (result_valid),
     .result_iterations (result_iterations),
-    .result_inliers    (result_inliers)
+    .result_inliers    (result_inliers),
+    .result_points     (result_points)
   );
 
   // HYPOTHESIS RAM
@@ -488,6 +490,7 @@
     .result_valid      (result_valid),
     .result_iterations (result_iterations),
     .result_inliers    (result_inliers),
+    .result_points     (result_points),
     .frame_start       (frame_start),
     .stride_ready      (stride_ready),
     .draw_triple       (draw_triple),
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -22,6 +22,7 @@
   output logic                              result_valid,
   output logic [15:0]                       result_iterations,
   output logic [31:0]                       result_inliers,
+  output logic [10:0]                       result_points,
 
   // SAMPLER
   output logic                              frame_start,
@@ -791,6 +792,7 @@
   assign frame_start       = frame_start_q;
   assign result_iterations = iteration;
   assign result_inliers    = {21'd0, best_inliers};
+  assign result_points     = n_points;
   assign table_index       = (quotient > 18'd127) ? 7'd127 : quotient[6:0];
 
   // SCHEDULE ASSERTIONS
