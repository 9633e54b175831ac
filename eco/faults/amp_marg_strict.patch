deliberate test bug: a wedge at AMP_MARG is not graded marginal, as in release 1.1
--- a/build/eco/src/rtl/svs_grade.sv
+++ b/build/eco/src/rtl/svs_grade.sv
@@ -221,7 +221,7 @@
 
     // A wedge exactly at a limit takes the worse grade (release 1.2).
     assign bad = (rec_m_amin <= thresholds[7:0]) || (rec_m_perr >= thresholds[31:24]);
-    assign marginal = (rec_m_amin <= thresholds[15:8]) || (rec_m_perr >= thresholds[23:16]);
+    assign marginal = (rec_m_amin < thresholds[15:8]) || (rec_m_perr >= thresholds[23:16]);
 
     always_comb begin
         if (!rec_m_matched) begin
