--- a/tb/tawny_mc_tb.sv
+++ b/tb/tawny_mc_tb.sv
@@ -34,7 +34,7 @@
 
   // A metal-only revision changes EXPECTED_METAL alone
   localparam logic [7:0]  EXPECTED_RELEASE = 8'h13;
-  localparam logic [3:0]  EXPECTED_METAL   = 4'd0;
+  localparam logic [3:0]  EXPECTED_METAL   = 4'd1;
   localparam logic [31:0] REVISION_VALUE   = {16'h0, EXPECTED_RELEASE, 4'h0, EXPECTED_METAL};
 
   localparam logic [3:0] OP_PICTURE = 4'h1;
