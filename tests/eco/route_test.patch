Test change of the metal-only route test (make eco-route-test): fit_done takes
sum_done XOR sum_cfo in place of their AND, one gate's function in one
register's next state

--- a/rtl/phase_fitter.sv
+++ b/rtl/phase_fitter.sv
@@ -223,7 +223,7 @@
       operand_valid <= issue_valid;
       product_valid <= operand_valid;
       sum_done <= product_valid & product_last;
-      fit_done <= sum_done & sum_cfo;
+      fit_done <= sum_done ^ sum_cfo;
     end
   end
 
