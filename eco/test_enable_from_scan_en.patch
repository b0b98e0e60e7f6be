diff --git a/rtl/slice/vpp_slice.sv b/rtl/slice/vpp_slice.sv
index 3fa4dbd..4baaa44 100644
--- a/rtl/slice/vpp_slice.sv
+++ b/rtl/slice/vpp_slice.sv
@@ -89,7 +89,8 @@ module vpp_slice #(
     end
   end
 
-  assign test_enable = scan_en | test_mode;
+  // Open the clock gates in shift alone; test_mode stays a pin of the frozen outline
+  assign test_enable = scan_en;
   assign scan_out    = 4'b0000;
 
   // Input side
diff --git a/rtl/top/arvensis_vpp.sv b/rtl/top/arvensis_vpp.sv
index 9483507..bafa0d0 100644
--- a/rtl/top/arvensis_vpp.sv
+++ b/rtl/top/arvensis_vpp.sv
@@ -83,7 +83,8 @@ module arvensis_vpp (
   logic [31:0]  align3_data [3];
   logic         align3_ready [3];
 
-  assign test_enable = scan_en | test_mode;
+  // Open the clock gates in shift alone, so that capture tests their enables
+  assign test_enable = scan_en;
 
   // Synchronize the resets
   vpp_core_reset u_core_reset (
