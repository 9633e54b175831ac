--- a/rtl/svs_grade.sv
+++ b/rtl/svs_grade.sv
@@ -219,8 +219,9 @@
     logic        marginal;
     logic [1:0]  grade;
 
-    assign bad = (rec_m_amin < thresholds[7:0]) || (rec_m_perr > thresholds[31:24]);
-    assign marginal = (rec_m_amin < thresholds[15:8]) || (rec_m_perr > thresholds[23:16]);
+    // A wedge exactly at a limit takes the worse grade (release 1.2).
+    assign bad = (rec_m_amin <= thresholds[7:0]) || (rec_m_perr >= thresholds[31:24]);
+    assign marginal = (rec_m_amin <= thresholds[15:8]) || (rec_m_perr >= thresholds[23:16]);
 
     always_comb begin
         if (!rec_m_matched) begin
