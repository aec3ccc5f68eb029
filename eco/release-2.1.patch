Sources of release 2.1 from those of the head: the fit sums' region count
restarted at the fit bus's last flag. Written by git diff d4bb6f2 25f0370 -- rtl/.

diff --git a/rtl/rrc_fit_sums.sv b/rtl/rrc_fit_sums.sv
index 37579ab..86a4219 100644
--- a/rtl/rrc_fit_sums.sv
+++ b/rtl/rrc_fit_sums.sv
@@ -8,10 +8,7 @@ module rrc_fit_sums
   input  logic              clk,
   input  logic              rst_n,
   input  logic              scan_en,
-  // The bus's last flag is not read (see the region below)
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [FIT_W-1:0]  fit_bus,
-  // verilator lint_on UNUSEDSIGNAL
   output logic              refresh_valid,
   output logic [SX_W-1:0]   refresh_sx,
   output logic [SY_W-1:0]   refresh_sy,
@@ -29,6 +26,7 @@ module rrc_fit_sums
   // ---------------------------------------------------------------------------
   logic                 in_valid;
   logic                 in_first;
+  logic                 in_last;
   logic [FIT_X_W-1:0]   in_cx;
   logic [FIT_Y_W-1:0]   in_cy;
   logic [FIT_XX_W-1:0]  in_cxx;
@@ -39,9 +37,11 @@ module rrc_fit_sums
     if (!rst_n) begin
       in_valid <= 1'b0;
       in_first <= 1'b0;
+      in_last  <= 1'b0;
     end else begin
       in_valid <= fit_bus[FIT_VALID];
       in_first <= fit_bus[FIT_FIRST];
+      in_last  <= fit_bus[FIT_LAST];
     end
   end
 
@@ -62,10 +62,6 @@ module rrc_fit_sums
   // ---------------------------------------------------------------------------
   // Region, row and frame state
   // ---------------------------------------------------------------------------
-  // The region is the beat's column, counted from the frame's first beat and
-  // wrapping after 256 beats, as the camera input counts its columns. Inside
-  // a camera frame s_cam_tlast is only copied to the result (specification,
-  // section 4.1), so the fit bus's last flag plays no part here.
   logic [7:0]      beat_count;
   logic            first_row;
   logic [3:0]      row_phase;
@@ -109,7 +105,7 @@ module rrc_fit_sums
       count_n    <= '0;
       parity     <= 1'b1;
     end else if (in_valid) begin
-      beat_count <= region + 8'd1;
+      beat_count <= in_last ? 8'd0 : region + 8'd1;
       first_row  <= next_first_row;
       row_phase  <= next_row_phase;
       count_n    <= next_count_n;
