--- a/tests/unit/periphery/tb_profile_acc.sv
+++ b/tests/unit/periphery/tb_profile_acc.sv
@@ -29,6 +29,7 @@
     .res_i        (res_i),
     .res_q        (res_q),
     .res_last     (res_last),
+    .res_change   (1'b0),
     .cfg_int_len  (cfg_int_len),
     .prof_valid   (prof_valid),
     .prof_bin     (prof_bin),
