deliberate test bug: a wedge at AMP_BAD is not graded bad, as in release 1.1
--- a/build/eco/src/rtl/svs_grade.sv
+++ b/build/eco/src/rtl/svs_grade.sv
@@ -220,7 +220,7 @@
     logic [1:0]  grade;
 
     // A wedge exactly at a limit takes the worse grade (release 1.2).
-    assign bad = (rec_m_amin <= thresholds[7:0]) || (rec_m_perr >= thresholds[31:24]);
+    assign bad = (rec_m_amin < thresholds[7:0]) || (rec_m_perr >= thresholds[31:24]);
     assign marginal = (rec_m_amin <= thresholds[15:8]) || (rec_m_perr >= thresholds[23:16]);
 
     always_comb begin
