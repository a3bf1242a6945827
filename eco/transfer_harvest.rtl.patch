--- a/rtl/spine/hpt_regs.sv
+++ b/rtl/spine/hpt_regs.sv
@@ -273,7 +273,11 @@
 
   // COMMAND PULSES
   // Pulses of one command are a cycle apart, so each is a single-cycle
-  // pulse. Different commands can pulse in the same cycle.
+  // pulse. Different commands can pulse in the same cycle. Commands that a
+  // transfer carries fire in the cycle of the update, so that control acts
+  // on the state of the writes before them in ring order. A harvest one
+  // cycle later would meet an enable 0 written after it in the same
+  // transfer, and be refused.
   logic [CMD_W-1:0] count_harvest;
   logic [CMD_W-1:0] count_parity;
   logic [CMD_W-1:0] count_error_clear;
@@ -281,9 +285,9 @@
   logic             fire_parity;
   logic             fire_error_clear;
 
-  assign fire_harvest     = count_harvest != '0 && !cmd_harvest;
-  assign fire_parity      = count_parity != '0 && !cmd_parity_inject;
-  assign fire_error_clear = count_error_clear != '0 && !cmd_error_clear;
+  assign fire_harvest     = (count_harvest != '0 || (config_update && carried_harvest != '0)) && !cmd_harvest;
+  assign fire_parity      = (count_parity != '0 || (config_update && carried_parity != '0)) && !cmd_parity_inject;
+  assign fire_error_clear = (count_error_clear != '0 || (config_update && carried_error_clear != '0)) && !cmd_error_clear;
 
   always_ff @(posedge clk) begin
     if (core_closed) begin
