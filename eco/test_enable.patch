--- a/rtl/cappadocia_rdo.sv
+++ b/rtl/cappadocia_rdo.sv
@@ -92,7 +92,7 @@
     .reset_n_out (axil_reset_n)
   );
 
-  assign gate_test_enable = scan_en | test_mode;
+  assign gate_test_enable = scan_en;
 
   // The winner path also runs during reset, so its synchronous reset takes
   // effect whatever the level and reconstruction room was before.
