--- a/rtl/rrc_compare.sv
+++ b/rtl/rrc_compare.sv
@@ -50,8 +50,10 @@
   assign bright_limit = $signed({2'b00, bright_threshold});
   assign dark_limit   = $signed({2'b00, dark_threshold});
 
-  assign bright = diff_wide > bright_limit;
-  assign dark   = -diff_wide > dark_limit;
+  // A difference at its threshold is a defect. Release 1.0 flagged only
+  // differences strictly above it.
+  assign bright = diff_wide >= bright_limit;
+  assign dark   = -diff_wide >= dark_limit;
 
   assign result = {dark, bright, diff};
 
