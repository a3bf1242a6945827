--- a/rtl/spine/hpt_staging.sv
+++ b/rtl/spine/hpt_staging.sv
@@ -32,30 +32,52 @@
 );
 
   // READ ORDER
-  // Beats are read in line order, alternating between the RAMs, and are
-  // sent from the collar registers. A write takes its RAM first, since
-  // the line register moves on, and the read waits a cycle. A read starts
-  // when its collar register is due to be free, which holds while W
-  // accepts a beat in every cycle.
-  logic            read_beat;
+  // Beats are read in line order and sent from the collar registers. A
+  // write takes its RAM first, since the line register moves on, and the
+  // read of that RAM waits. Both RAMs can start a read in one cycle, and a
+  // read may start one beat ahead of W, so a read that waited catches up
+  // before its beat is due. A read starts only if, with W ready from now
+  // on, the beat before it in its RAM leaves its collar register by the
+  // time the data arrives: up to two beats unsent, three with the oldest
+  // held or arriving, four with the two oldest held or arriving.
+  logic            read_beat;                 // beat of the next read
   logic [6:0]      read_line;
   logic            available;
+  logic            next_available;
   logic            conflict;
   logic            replay;
+  logic [2:0]      unsent;
+  logic            oldest_held;
+  logic            oldest_near;
+  logic            next_near;
+  logic            first_safe;
+  logic            second_safe;
+  logic            first;
+  logic            second;
   logic [1:0]      grant;
   logic [1:0][1:0] queued;                    // beats read and not yet accepted on W
+  logic            out_beat;
+  logic [1:0]      collar_valid;
+  logic [1:0]      arrive;
 
-  assign available = read_line != issue_line;
+  assign available      = read_line != issue_line;
+  assign next_available = read_beat ? read_line + 7'd1 != issue_line : available;
 
-  for (genvar k = 0; k < 2; k++) begin : g_grant
-    assign grant[k] = available && read_beat == 1'(k) && queued[k] != 2'd2 && !beat_done[k] && !replay;
-  end
+  assign unsent      = 3'(queued[0]) + 3'(queued[1]);
+  assign oldest_held = collar_valid[out_beat];
+  assign oldest_near = oldest_held || arrive[out_beat];
+  assign next_near   = collar_valid[!out_beat] || arrive[!out_beat];
+  assign first_safe  = unsent <= 3'd2 || (unsent == 3'd3 && oldest_near) || (unsent == 3'd4 && oldest_held && next_near);
+  assign second_safe = unsent <= 3'd1 || (unsent == 3'd2 && oldest_near) || (unsent == 3'd3 && oldest_held && next_near);
+
+  assign first  = available && first_safe && !beat_done[read_beat] && !replay;
+  assign second = first && next_available && second_safe && !beat_done[!read_beat];
+  assign grant  = read_beat ? {first, second} : {second, first};
 
   // RAM PORT REGISTERS
   logic [1:0]      ram_ce;
   logic [1:0]      ram_we;
   logic [1:0][5:0] ram_addr;
-  logic [1:0]      arrive;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -70,7 +92,7 @@
   always_ff @(posedge clk) begin
     for (int k = 0; k < 2; k++) begin
       ram_we[k]   <= beat_done[k];
-      ram_addr[k] <= beat_done[k] ? write_line[5:0] : read_line[5:0];
+      ram_addr[k] <= beat_done[k] ? write_line[5:0] : read_line[5:0] + 6'(k == 0 && read_beat);
     end
   end
 
@@ -129,7 +151,6 @@
   // A read's data is taken into the collar register when the register is
   // free or its beat leaves on W at the same edge.
   logic [1:0][255:0] rdata;
-  logic [1:0]        collar_valid;
   logic [1:0]        load;
   logic [1:0]        taken;
 
@@ -158,7 +179,6 @@
   end
 
   // W BEATS
-  logic       out_beat;
   logic       accept;
   logic [1:0] held;
 
@@ -205,7 +225,7 @@
         read_line <= free_line + 7'd1;
         free_line <= free_line + 7'(taken[1]);
       end else begin
-        read_beat <= read_beat ^ (grant != 2'b00);
+        read_beat <= read_beat ^ first ^ second;
         read_line <= read_line + 7'(grant[1]);
         free_line <= free_line + 7'(taken[1]);
       end
