--- a/rtl/tmc_apb_regs.v
+++ b/rtl/tmc_apb_regs.v
@@ -53,7 +53,7 @@
     // Release as major and minor nibbles. A metal-only change rewires the
     // tie pairs, and the metal revision here is set to match.
     localparam [7:0]  RELEASE           = 8'h13;
-    localparam [3:0]  METAL_REVISION    = 4'd0;
+    localparam [3:0]  METAL_REVISION    = 4'd1;
 
     // ========================================================================
     // APB domain
