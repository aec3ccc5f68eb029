Release 1.1 bench: a +cases= folder, tests/cases by default, because the patched cases stand in the build folder and tests/cases keeps release 1.0's
--- a/tb/rrc_tb.sv
+++ b/tb/rrc_tb.sv
@@ -302,8 +302,11 @@
   // Case files
   // ---------------------------------------------------------------------------
   task automatic load_case();
+    string folder;
     string prefix;
-    prefix = {"tests/cases/", test_name};
+    folder = "tests/cases";
+    void'($value$plusargs("cases=%s", folder));
+    prefix = {folder, "/", test_name};
     $readmemh({prefix, "_meta.hex"}, meta_mem);
     $readmemh({prefix, "_ref.hex"}, ref_mem);
     $readmemh({prefix, "_row.hex"}, row_mem);
