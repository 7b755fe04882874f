--- a/rtl/lmm_regs.v
+++ b/rtl/lmm_regs.v
@@ -138,10 +138,12 @@
   reg       table_miss;
   reg       write_refused;
   reg [7:0] miss_segment;
+  reg       handoff_overrun;
 
   wire       miss_now          = |refused;
   wire [7:0] miss_segment_now  = refused[0] ? swap_segment[7:0] : swap_segment[15:8];
   wire       refusal_now       = bank_check && bank_refused;
+  wire       overrun_now       = handoff_flag && st_refactor_busy;
 
   // a write of one clears after a set in the same cycle, which the next refused swap repeats
   always @(posedge clk or negedge rst_n) begin
@@ -150,6 +152,7 @@
       table_miss    <= 1'b0;
       write_refused <= 1'b0;
       miss_segment  <= 8'd0;
+      handoff_overrun <= 1'b0;
     end else begin
       if (miss_now)
         miss_segment <= miss_segment_now;
@@ -163,6 +166,11 @@
         write_refused <= 1'b0;
       else if (refusal_now)
         write_refused <= 1'b1;
+      // a handoff that meets a clear sets the flag: the event is not repeated
+      if (overrun_now)
+        handoff_overrun <= 1'b1;
+      else if (status_write && write_data[3])
+        handoff_overrun <= 1'b0;
     end
   end
 
@@ -251,7 +259,7 @@
       4'd0:    read_data = ID_VALUE;
       4'd1:    read_data = {16'd0, ctl_start_segment, 7'd0, ctl_run};
       4'd2:    read_data = {8'd0, ctl_dt};
-      4'd3:    read_data = {8'd0, st_lower_segment, miss_segment_read, 1'b0, st_pair_valid, st_refactor_busy, st_waiting, 1'b0, write_refused, table_miss || miss_now, reset_seen};
+      4'd3:    read_data = {8'd0, st_lower_segment, miss_segment_read, 1'b0, st_pair_valid, st_refactor_busy, st_waiting, handoff_overrun, write_refused, table_miss || miss_now, reset_seen};
       4'd4:    read_data = {8'd0, slot0_active_segment, slot0_standby_segment, 5'd0, slot0_active_commit, slot0_standby_commit, active_after[0]};
       4'd5:    read_data = {8'd0, slot1_active_segment, slot1_standby_segment, 5'd0, slot1_active_commit, slot1_standby_commit, active_after[1]};
       4'd6:    read_data = step_count;
--- a/model/lmm_model.sv
+++ b/model/lmm_model.sv
@@ -121,6 +121,7 @@
     logic        reset_seen;
     logic        table_miss;
     logic        write_refused;
+    logic        handoff_overrun;
     logic [31:0] step_count;
     logic [31:0] handoff_count;
 
@@ -191,6 +192,7 @@
       reset_seen = 1'b1;
       table_miss = 1'b0;
       write_refused = 1'b0;
+      handoff_overrun = 1'b0;
       step_count = 32'd0;
       handoff_count = 32'd0;
       pending = 1'b0;
@@ -230,6 +232,7 @@
       other.reset_seen = reset_seen;
       other.table_miss = table_miss;
       other.write_refused = write_refused;
+      other.handoff_overrun = handoff_overrun;
       other.step_count = step_count;
       other.handoff_count = handoff_count;
       other.pending = pending;
@@ -311,6 +314,8 @@
             table_miss = 1'b0;
           if (data[2])
             write_refused = 1'b0;
+          if (data[3])
+            handoff_overrun = 1'b0;
           return 0;
         end
         13'h004,
@@ -330,6 +335,7 @@
       word[0] = reset_seen;
       word[1] = table_miss;
       word[2] = write_refused;
+      word[3] = handoff_overrun;
       word[4] = pending;
       word[6] = pair_valid;
       word[15:8] = miss_segment;
@@ -495,6 +501,11 @@
       end
     endfunction
 
+    // the set depends on refactorization timing, which the model leaves to the testbench
+    function void note_overrun();
+      handoff_overrun = 1'b1;
+    endfunction
+
     // tracker decision for a new step
     function void track(input logic [15:0] period);
       logic [7:0]  k;
--- a/model/lmm_model_test.sv
+++ b/model/lmm_model_test.sv
@@ -207,6 +207,15 @@
     check("STATUS after refusal", longint'(word), 5);
     respond("STATUS clear", ring_write(model, 13'h003, 32'h7), 0);
 
+    // handoff_overrun of the next stepping: sticky, cleared by a one in bit 3 only
+    model.note_overrun();
+    respond("STATUS clear of bits 2 to 0", ring_write(model, 13'h003, 32'h7), 0);
+    respond("STATUS with handoff_overrun", model.read(13'h003, word), 0);
+    check("STATUS handoff_overrun kept", longint'(word), 8);
+    respond("STATUS clear of bit 3", ring_write(model, 13'h003, 32'h8), 0);
+    respond("STATUS after the clear", model.read(13'h003, word), 0);
+    check("STATUS handoff_overrun cleared", longint'(word), 0);
+
     // tables: segments 4 to 6 start at periods 10, 20, 30, resistance 0.5
     for (int k = 0; k < 256; k++)
       respond("segment word", ring_write(model, 13'h1200 + 13'(k), {16'(10 * (k - 3)), 16'h4000}), 0);
