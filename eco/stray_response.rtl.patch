--- a/rtl/spine/hpt_axi_writer.sv
+++ b/rtl/spine/hpt_axi_writer.sv
@@ -21,6 +21,7 @@
 
   // STAGING
   input  logic [6:0]   write_line,           // lines before it are complete
+  input  logic [6:0]   free_line,            // lines before it have sent their last beat
   output logic [6:0]   issue_line,           // next line to issue
 
   // HARVEST
@@ -41,6 +42,7 @@
 
   // STATUS
   output logic         axi_error,
+  output logic         stray_response,
   output logic [23:0]  head,
   output logic         head_valid
 );
@@ -48,6 +50,8 @@
   // RESPONSE REGISTER
   logic response;
   logic response_okay;
+  logic nothing_due;
+  logic accepted;
 
   assign axi_bready = rst_n;
 
@@ -72,13 +76,13 @@
   logic        reload;
   logic        restart;
   logic        fault;
-  logic [23:0] outstanding;                  // bursts issued a cycle ago or earlier, without a response
+  logic [23:0] outstanding;                  // bursts issued a cycle ago or earlier, without an accepted response
   logic [23:0] start_head;
   logic        awvalid;
 
   assign restart    = drain && !axi_error && cfg_valid && outstanding == '0 && !awvalid;
-  assign fault      = response && !drain && !response_okay;
-  assign line_lost  = response && (drain || !response_okay);
+  assign fault      = accepted && !drain && !response_okay;
+  assign line_lost  = accepted && (drain || !response_okay);
   assign start_head = reload ? cfg_head : head;
   assign head_valid = !reload;
 
@@ -119,7 +123,7 @@
     end else begin
       awvalid     <= issue || (awvalid && !axi_awready);
       issued      <= issue;
-      outstanding <= outstanding + 24'(issued) - 24'(response);
+      outstanding <= outstanding + 24'(issued) - 24'(accepted);
       if (flush) begin
         issue_line <= write_line;
       end else begin
@@ -139,13 +143,37 @@
     end
   end
 
+  // STRAY RESPONSES
+  // A response is due only for a burst whose last beat was accepted in an
+  // earlier cycle. In the cycle of the B handshake the bursts issued and
+  // not answered, less those with a beat still to send, are counted, and
+  // the registered response is dropped when none is due. At most 64 issued
+  // lines can still be in staging, so the upper outstanding bits only need
+  // a zero test.
+  logic [6:0] unsent;
+  logic [7:0] due_low;
+
+  assign unsent   = issue_line - free_line;
+  assign due_low  = 8'(outstanding[6:0]) + 8'(issued) - 8'(accepted) - 8'(unsent);
+  assign accepted = response && !nothing_due;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      nothing_due    <= 1'b1;
+      stray_response <= 1'b0;
+    end else begin
+      nothing_due    <= outstanding[23:7] == '0 && due_low == '0;
+      stray_response <= (response && nothing_due) || (stray_response && !error_clear);
+    end
+  end
+
   // HEAD
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       head <= '0;
     end else if (restart) begin
       head <= start_head;
-    end else if (response && !drain && response_okay) begin
+    end else if (accepted && !drain && response_okay) begin
       head <= step(head, cfg_size[23:0]);
     end
   end
@@ -165,7 +193,7 @@
   logic        capture;
 
   assign capture           = issue && (close_valid || target_wait) && issue_line == close_line;
-  assign target_response   = response && target_sent && target_ahead == 24'(response_late);
+  assign target_response   = accepted && target_sent && target_ahead == 24'(response_late);
   assign harvest_line_done = target_response && !drain && response_okay;
   assign harvest_abort     = fault || (target_response && drain);
 
@@ -179,7 +207,7 @@
       target_wait   <= harvest_busy && !capture && (close_valid || target_wait);
       target_load   <= harvest_busy && capture;
       target_sent   <= harvest_busy && !target_response && (target_load || target_sent);
-      response_late <= response;
+      response_late <= accepted;
     end
   end
 
--- a/rtl/spine/hpt_regs.sv
+++ b/rtl/spine/hpt_regs.sv
@@ -33,6 +33,7 @@
   input  logic             st_harvest_refused,
   input  logic             st_harvest_error,
   input  logic             st_axi_error,
+  input  logic             st_stray_response,
   input  logic             st_bist_active,
   input  logic [3:0]       st_epoch,
   input  logic [23:0]      st_head,
@@ -45,7 +46,7 @@
 
   localparam int CMD_W    = 4;
   localparam int CONFIG_W = 1 + 58 + 25 + 24 + 24 + 3 * CMD_W;
-  localparam int STATUS_W = 7 + 4 + 24 + 1 + 64 + 64 + 24 + 20;
+  localparam int STATUS_W = 7 + 4 + 24 + 1 + 64 + 64 + 24 + 20 + 1;
 
   // LINK STATE
   // A reset of either side closes the link on both sides through a reset
@@ -311,6 +312,7 @@
   logic [STATUS_W-1:0] status_data;
   logic [STATUS_W-1:0] status_held;
   logic                status_update;
+  logic                held_stray_response;
   logic [19:0]         held_bist_status;
   logic [23:0]         held_lost_lines;
   logic [3:0][15:0]    held_parity;
@@ -321,8 +323,8 @@
   logic [5:0]          held_flags;
   logic                held_ready;
 
-  assign status_data = {st_bist_status, st_lost_lines, st_parity_count, st_lost_count,
-                        st_head_valid && cfg_valid, st_head, st_epoch,
+  assign status_data = {st_stray_response, st_bist_status, st_lost_lines, st_parity_count,
+                        st_lost_count, st_head_valid && cfg_valid, st_head, st_epoch,
                         st_bist_active, st_axi_error, st_harvest_error, st_harvest_refused,
                         st_harvest_done, st_harvest_busy, st_ready};
 
@@ -339,12 +341,12 @@
     .dst_update (status_update)
   );
 
-  assign {held_bist_status, held_lost_lines, held_parity, held_lost, held_head_valid,
-          held_status_head, held_epoch, held_flags, held_ready} = status_held;
+  assign {held_stray_response, held_bist_status, held_lost_lines, held_parity, held_lost,
+          held_head_valid, held_status_head, held_epoch, held_flags, held_ready} = status_held;
 
   // RING COPIES
   logic             copy_ready;
-  logic [5:0]       copy_flags;
+  logic [6:0]       copy_flags;
   logic [3:0]       copy_epoch;
   logic [3:0][15:0] copy_lost;
   logic [3:0][15:0] copy_parity;
@@ -368,7 +370,7 @@
       copy_lost_lines  <= '0;
       copy_bist_status <= '0;
     end else if (status_update) begin
-      copy_flags       <= held_flags;
+      copy_flags       <= {held_stray_response, held_flags};
       copy_epoch       <= held_epoch;
       copy_lost        <= held_lost;
       copy_parity      <= held_parity;
@@ -390,7 +392,7 @@
     read_data = '0;
     case (reg_index)
       REG_CTRL:        read_data[0]    = enable;
-      REG_STATUS:      read_data[7:0]  = {copy_flags[5], core_reset_seen, copy_flags[4:0], copy_ready};
+      REG_STATUS:      read_data[8:0]  = {copy_flags[6:5], core_reset_seen, copy_flags[4:0], copy_ready};
       REG_EPOCH:       read_data[3:0]  = copy_epoch;
       REG_BASE_LO:     read_data[31:6] = base_lo;
       REG_BASE_HI:     read_data       = base_hi;
--- a/rtl/spine/hpt_top.sv
+++ b/rtl/spine/hpt_top.sv
@@ -91,6 +91,7 @@
   logic             harvest_refused;
   logic             harvest_error;
   logic             axi_error;
+  logic             stray_response;
   logic             record_stop;
   logic [3:0]       epoch;
   logic [23:0]      head;
@@ -129,6 +130,7 @@
     .st_harvest_refused (harvest_refused),
     .st_harvest_error   (harvest_error),
     .st_axi_error       (axi_error),
+    .st_stray_response  (stray_response),
     .st_bist_active     (record_stop),
     .st_epoch           (epoch),
     .st_head            (head),
@@ -450,6 +452,7 @@
     .flush             (bist_flush),
     .open_half         (open_half),
     .write_line        (write_line),
+    .free_line         (free_line),
     .issue_line        (issue_line),
     .harvest_busy      (harvest_busy),
     .close_valid       (close_valid),
@@ -466,6 +469,7 @@
     .axi_bresp         (axi_bresp),
     .axi_bready        (axi_bready),
     .axi_error         (axi_error),
+    .stray_response    (stray_response),
     .head              (head),
     .head_valid        (head_valid),
     .idle              (writer_idle)
