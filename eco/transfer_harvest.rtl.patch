--- a/rtl/spine/hpt_regs.sv
+++ b/rtl/spine/hpt_regs.sv
@@ -273,7 +273,10 @@
 
   // COMMAND PULSES
   // Pulses of one command are a cycle apart, so each is a single-cycle
-  // pulse. Different commands can pulse in the same cycle.
+  // pulse. Different commands can pulse in the same cycle. A harvest that
+  // a transfer carries fires in the cycle of the update, so that it meets
+  // the tracking state of the writes before it in ring order, not that of
+  // an enable written after it in the same transfer.
   logic [CMD_W-1:0] count_harvest;
   logic [CMD_W-1:0] count_parity;
   logic [CMD_W-1:0] count_error_clear;
@@ -281,7 +284,7 @@
   logic             fire_parity;
   logic             fire_error_clear;
 
-  assign fire_harvest     = count_harvest != '0 && !cmd_harvest;
+  assign fire_harvest     = (count_harvest != '0 || (config_update && carried_harvest != '0)) && !cmd_harvest;
   assign fire_parity      = count_parity != '0 && !cmd_parity_inject;
   assign fire_error_clear = count_error_clear != '0 && !cmd_error_clear;
 
