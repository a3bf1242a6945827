--- a/rtl/spine/hpt_staging.sv
+++ b/rtl/spine/hpt_staging.sv
@@ -31,61 +31,55 @@
   output logic [1:0]       bist_fail
 );
 
+  logic [1:0]      ram_ce;
+  logic [1:0]      ram_we;
+  logic [1:0][5:0] ram_addr;
+
   // READ ORDER
   // Beats are read in line order and sent from the collar registers. A
   // write takes its RAM first, since the line register moves on, and the
-  // read of that RAM waits. Both RAMs can start a read in one cycle, and a
-  // read may start one beat ahead of W, so a read that waited catches up
-  // before its beat is due. A read starts only if, with W ready from now
-  // on, the beat before it in its RAM leaves its collar register by the
-  // time the data arrives: up to two beats unsent, three with the oldest
-  // held or arriving, four with the two oldest held or arriving.
+  // read of that RAM waits. Both RAMs can start a read in one cycle. A
+  // beat stays in the RAM output until its collar register takes it,
+  // because a write leaves the read data as it was, so a W stall loses no
+  // beat and W restarts at full rate. A read starts only if the output
+  // that it overwrites at the end of the next cycle is empty by then, or
+  // its collar register is free then, whatever W does from now on.
   logic            read_beat;                 // beat of the next read
   logic [6:0]      read_line;
   logic            available;
   logic            next_available;
-  logic            conflict;
-  logic            replay;
-  logic [2:0]      unsent;
-  logic            oldest_held;
-  logic            oldest_near;
-  logic            next_near;
-  logic            first_safe;
-  logic            second_safe;
+  logic [1:0]      reading;
+  logic [1:0]      parked;                    // RAM output holds a beat that its collar has not taken
+  logic [1:0]      parked_next;
+  logic [1:0]      safe;
   logic            first;
   logic            second;
   logic [1:0]      grant;
-  logic [1:0][1:0] queued;                    // beats read and not yet accepted on W
   logic            out_beat;
   logic [1:0]      collar_valid;
-  logic [1:0]      arrive;
+  logic [1:0]      load;
+  logic [1:0]      taken;
+  logic [1:0]      held;
 
   assign available      = read_line != issue_line;
   assign next_available = read_beat ? read_line + 7'd1 != issue_line : available;
 
-  assign unsent      = 3'(queued[0]) + 3'(queued[1]);
-  assign oldest_held = collar_valid[out_beat];
-  assign oldest_near = oldest_held || arrive[out_beat];
-  assign next_near   = collar_valid[!out_beat] || arrive[!out_beat];
-  assign first_safe  = unsent <= 3'd2 || (unsent == 3'd3 && oldest_near) || (unsent == 3'd4 && oldest_held && next_near);
-  assign second_safe = unsent <= 3'd1 || (unsent == 3'd2 && oldest_near) || (unsent == 3'd3 && oldest_held && next_near);
+  assign reading     = ram_ce & ~ram_we;
+  assign parked_next = reading | (parked & ~load);
+  assign safe        = ~parked_next | ~held;
 
-  assign first  = available && first_safe && !beat_done[read_beat] && !replay;
-  assign second = first && next_available && second_safe && !beat_done[!read_beat];
+  assign first  = available && safe[read_beat] && !beat_done[read_beat];
+  assign second = first && next_available && safe[!read_beat] && !beat_done[!read_beat];
   assign grant  = read_beat ? {first, second} : {second, first};
 
   // RAM PORT REGISTERS
-  logic [1:0]      ram_ce;
-  logic [1:0]      ram_we;
-  logic [1:0][5:0] ram_addr;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ram_ce <= '0;
-      arrive <= '0;
+      parked <= '0;
     end else begin
       ram_ce <= beat_done | grant;
-      arrive <= ram_ce & ~ram_we & {2{!replay}};
+      parked <= parked_next;
     end
   end
 
@@ -148,13 +142,11 @@
   end
 
   // RAMS
-  // A read's data is taken into the collar register when the register is
-  // free or its beat leaves on W at the same edge.
+  // A collar register takes the beat in its RAM output when it is free or
+  // its beat leaves on W at the same edge.
   logic [1:0][255:0] rdata;
-  logic [1:0]        load;
-  logic [1:0]        taken;
 
-  assign load = arrive & (~collar_valid | taken) & {2{!replay}};
+  assign load = parked & (~collar_valid | taken);
 
   for (genvar k = 0; k < 2; k++) begin : g_ram
     hpt_staging_ram u_ram (
@@ -179,8 +171,7 @@
   end
 
   // W BEATS
-  logic       accept;
-  logic [1:0] held;
+  logic accept;
 
   assign axi_wvalid = collar_valid[out_beat] && rst_n;
   assign axi_wdata  = rdata[out_beat];
@@ -189,25 +180,7 @@
   assign taken      = {accept && out_beat, accept && !out_beat};
   assign held       = load | (collar_valid & ~taken);
 
-  // REPLAY
-  // When W stalls, a beat can reach a collar register that still holds
-  // the beat before it. The beat is dropped, and in the next cycle the
-  // reads in flight are cancelled and reading starts again two beats
-  // after the oldest unsent one, which is then in the other collar. Lines
-  // stay in staging until their last beat is sent, so the data is still
-  // there. This costs W cycles only while W stalls, and saves a skid
-  // register of 256 bits at each RAM. The replay is registered to keep
-  // axi_wready off the read pointer.
-  assign conflict = (arrive & collar_valid & ~taken) != 2'b00 && !replay;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      replay <= 1'b0;
-    end else begin
-      replay <= conflict;
-    end
-  end
-
+  // POINTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_beat    <= 1'b0;
@@ -215,15 +188,10 @@
       free_line    <= '0;
       out_beat     <= 1'b0;
       collar_valid <= '0;
-      queued       <= '0;
     end else begin
       if (flush) begin
         read_line <= write_line;
         free_line <= write_line;
-      end else if (replay) begin
-        read_beat <= out_beat;
-        read_line <= free_line + 7'd1;
-        free_line <= free_line + 7'(taken[1]);
       end else begin
         read_beat <= read_beat ^ first ^ second;
         read_line <= read_line + 7'(grant[1]);
@@ -231,16 +199,9 @@
       end
       out_beat     <= out_beat ^ accept;
       collar_valid <= held;
-      for (int k = 0; k < 2; k++) begin
-        if (replay) begin
-          queued[k] <= 2'(held[k]);
-        end else begin
-          queued[k] <= queued[k] + 2'(grant[k]) - 2'(taken[k]);
-        end
-      end
     end
   end
 
-  assign idle = ram_ce == 2'b00 && queued == '0 && !available;
+  assign idle = ram_ce == 2'b00 && parked == 2'b00 && collar_valid == 2'b00 && !available;
 
 endmodule
--- a/rtl/spine/hpt_staging_ram.sv
+++ b/rtl/spine/hpt_staging_ram.sv
@@ -8,7 +8,7 @@
   input  logic         func_we,
   input  logic [5:0]   func_addr,
   input  logic [255:0] func_wdata,
-  input  logic         func_load,        // take the data of last cycle's read
+  input  logic         func_load,        // take the beat in the RAM output
   output logic [255:0] rdata,            // collar register
 
   // BIST, FROM REGISTERS SHARED BY BOTH RAMS
@@ -56,7 +56,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (read_done && (test_mode || func_load)) begin
+    if (test_mode ? read_done : func_load) begin
       rdata <= ram_rdata;
     end
   end
