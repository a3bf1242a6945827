--- a/rtl/spine/hpt_axi_writer.sv
+++ b/rtl/spine/hpt_axi_writer.sv
@@ -107,7 +107,9 @@
   logic        issued;
 
   assign index_next  = step(index, cfg_size[23:0]);
-  assign can_issue   = !drain && !stop && cfg_size != '0 && cfg_valid
+  // Nothing is issued in a flush cycle, which discards the lines that wait,
+  // even if BIST mode has ended in that cycle.
+  assign can_issue   = !drain && !stop && !flush && cfg_size != '0 && cfg_valid
                        && index_next != cfg_tail && issue_line != write_line;
   assign issue       = can_issue && (!awvalid || axi_awready);
   assign axi_awvalid = awvalid && rst_n;
--- a/rtl/spine/hpt_bist_ctrl.sv
+++ b/rtl/spine/hpt_bist_ctrl.sv
@@ -71,8 +71,11 @@
     start_prev <= start_sync;
   end
 
+  // A run begins only in a cycle in BIST mode, so the packer's registered
+  // room is still 0 in the cycle of the flush. A start that still waits
+  // when the mode falls is dropped with the phase.
   assign start_edge = start_sync && !start_prev && bist_mode;
-  assign begin_run  = record_path_idle && (phase == ARMED || (phase == IDLE && start_edge));
+  assign begin_run  = bist_mode && record_path_idle && (phase == ARMED || (phase == IDLE && start_edge));
 
   // MARCH SEQUENCE
   // Elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
