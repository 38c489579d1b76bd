--- a/tests/unit/periphery/tb_ring_regs.sv
+++ b/tests/unit/periphery/tb_ring_regs.sv
@@ -553,7 +553,7 @@
       reset_value[address] = 32'd0;
       write_mask[address] = 32'd0;
     end
-    reset_value[ID] = 32'h4853_0100;
+    reset_value[ID] = 32'h4853_0101;
     reset_value[STATUS] = 32'h3;
     reset_value[THRESHOLD] = 32'h400;
     reset_value[8'h04] = 32'h4FB;
@@ -760,7 +760,7 @@
       victim = step % 3;
       offset = $urandom_range(3000, 1500);
       transfer_with_reset(victim, ($urandom_range(2) == 0), offset, $urandom_range(400, 200));
-      expect_register(ID, 32'h4853_0100);
+      expect_register(ID, 32'h4853_0101);
     end
     $display("  %0d frames not sent, %0d updated but not made, %0d made",
              outcome_unsent, outcome_lost, outcome_made);
--- a/tests/xcheck/hoist_sync_xcheck_tb.sv
+++ b/tests/xcheck/hoist_sync_xcheck_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [7:0] ADDR_CTRL = 8'h01;
   localparam logic [7:0] ADDR_CODE_PTR = 8'h10;
   localparam logic [7:0] ADDR_CODE_DATA = 8'h11;
-  localparam logic [31:0] ID_VALUE = 32'h4853_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4853_0101;
 
   // CTRL: capture and estimator on, code 0 on page 0, one period an integration
   localparam logic [31:0] CTRL_RUN = 32'h0000_0003;
