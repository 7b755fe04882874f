--- a/tb/lmm_tb.sv
+++ b/tb/lmm_tb.sv
@@ -1414,6 +1414,122 @@
     push_input(32'(mover_x), make_vel());
   endfunction
 
+  // STATUS.handoff_overrun of the next stepping, read over the ring
+  task automatic expect_overrun(bit value, string what);
+    logic [31:0] data;
+    ring_read(REG_STATUS, data);
+    if (data[3] !== value)
+      fail($sformatf("handoff_overrun %s: STATUS %h, bit 3 should be %0d", what, data, value));
+  endtask
+
+  // From pair 30, a ring write is queued at an aligned clk edge and the states of pairs 31 and 32 go out
+  // the given number of cycles later, so that the second handoff, flagged while the first factorization
+  // runs, meets the write in a cycle that moves by one with each step of the delay. The write goes either
+  // to the standby page of slot 1, which that handoff swaps in, or to STATUS bit 3. The data flit waits
+  // 20 ring cycles, so that the write is decided after both handoffs for small delays.
+  task automatic overrun_crossing(int delay, bit page_write, output bit outcome);
+    logic [31:0] data;
+    logic [12:0] addr;
+    int tag;
+    bit aligned;
+    ring_write(REG_STATUS, 32'hE);
+    ring_read(REG_SLOT1_PAGE, data);
+    addr = page_write ? (13'h0800 | 13'(1 << 9) | 13'(!data[0] << 8) | 13'd40) : REG_STATUS;
+    align_clocks(aligned);
+    if (!aligned)
+      fail($sformatf("clk period %0.2f ns never meets ring_clk in phase, so the crossing cannot be placed", period_ns));
+    tag = ring_request(OP_WRITE, addr, page_write ? 32'h0 : 32'h8, EXPECT_ANY, 20);
+    repeat (delay) @(posedge clk);
+    push_in_pair(31);
+    push_in_pair(32);
+    ring_wait(tag);
+    if (page_write) begin
+      outcome = (entries[tag].resp_op == OP_WACK);
+      // a write that came first took the commit away
+      if (outcome)
+        ring_write(REG_SLOT1_PAGE, 32'd33);
+    end
+    settle();
+    if (!page_write) begin
+      ring_read(REG_STATUS, data);
+      outcome = data[3];
+    end
+    push_in_pair(31);
+    settle();
+    push_in_pair(30);
+    settle();
+  endtask
+
+  task automatic test_handoff_overrun();
+    int refused_delay;
+    int taken_delay;
+    int middle;
+    bit outcome;
+    logic [31:0] data;
+
+    // two handoffs at once: the second comes while the first factorization runs
+    ring_write(REG_STATUS, 32'h8);
+    expect_overrun(1'b0, "after the clear");
+    push_in_pair(31);
+    push_in_pair(32);
+    settle();
+    ring_read(REG_REFACTOR_CYCLES, data);
+    $display("handoff_overrun: two handoffs at once, the second delivered after %0d cycles", data[7:0]);
+    expect_overrun(1'b1, "second of two handoffs at once");
+    ring_write(REG_STATUS, 32'h8);
+    expect_overrun(1'b0, "write of one to bit 3");
+
+    // the second handoff once the first pair's step has completed, so its factorization has ended
+    push_in_pair(31);
+    wait_steps(1);
+    push_in_pair(32);
+    settle();
+    expect_overrun(1'b0, "handoff after the factorization ended");
+    push_in_pair(31);
+    settle();
+    push_in_pair(30);
+    settle();
+
+    // the cycle of the second handoff from the page write: refused when it meets the swap or follows it
+    refused_delay = 0;
+    taken_delay = 160;
+    overrun_crossing(refused_delay, 1'b1, outcome);
+    if (outcome)
+      fail("handoff_overrun: a page write queued with the states was taken before the swap");
+    overrun_crossing(taken_delay, 1'b1, outcome);
+    if (!outcome)
+      fail($sformatf("handoff_overrun: a page write %0d cycles ahead of the states was refused", taken_delay));
+    while (taken_delay - refused_delay > 1) begin
+      middle = (refused_delay + taken_delay) / 2;
+      overrun_crossing(middle, 1'b1, outcome);
+      if (outcome)
+        taken_delay = middle;
+      else
+        refused_delay = middle;
+    end
+    $display("handoff_overrun: the page write meets the swap at delay %0d", refused_delay);
+
+    // a clear one cycle after the handoff, in its cycle, and one cycle before it
+    overrun_crossing(refused_delay - 1, 1'b0, outcome);
+    if (outcome)
+      fail("handoff_overrun: a clear in the cycle after the handoff left the flag set");
+    overrun_crossing(refused_delay, 1'b0, outcome);
+    if (!outcome)
+      fail("handoff_overrun: a clear in the cycle of the handoff cleared the flag, the handoff must win");
+    overrun_crossing(refused_delay + 1, 1'b0, outcome);
+    if (!outcome)
+      fail("handoff_overrun: a clear in the cycle before the handoff left the flag clear");
+
+    // reset value
+    push_in_pair(31);
+    push_in_pair(32);
+    settle();
+    expect_overrun(1'b1, "before the reset");
+    engine_reset(engine_reset_min_ns);
+    settle();
+    expect_restart("handoff_overrun reset");
+  endtask
+
   task automatic test_handoff();
     int route [14] = '{31, 32, 31, 30, 31, 30, 31, 32, 31, 32, 31, 30, 31, 30};
     int isolated [4] = '{31, 32, 31, 30};
@@ -1423,6 +1539,7 @@
       push_in_pair(30);
     settle();
     isolated_delivery("start pair");
+    expect_overrun(1'b0, "first handoff after run");
     // slot 0 then holds 30 and 32, slot 1 holds 31 and 33
     prepare_segment(32);
     prepare_segment(33);
@@ -1433,6 +1550,11 @@
     settle();
     ring_read(REG_REFACTOR_CYCLES, data);
     $display("handoff: back-to-back handoffs, REFACTOR_CYCLES last %0d largest %0d", data[7:0], data[15:8]);
+    expect_overrun(1'b1, "handoffs on every step");
+    ring_write(REG_STATUS, 32'h7);
+    expect_overrun(1'b1, "write of zero to bit 3");
+    ring_write(REG_STATUS, 32'h8);
+    expect_overrun(1'b0, "cleared after handoffs on every step");
 
     // single handoffs, each followed by steps in the same pair
     foreach (isolated[index]) begin
@@ -1440,8 +1562,11 @@
         push_in_pair(isolated[index]);
       settle();
       isolated_delivery($sformatf("single handoff to pair %0d", isolated[index]));
+      expect_overrun(1'b0, $sformatf("single handoff to pair %0d", isolated[index]));
     end
     check_counters("handoff");
+    test_handoff_overrun();
+    check_counters("handoff_overrun");
     $display("handoff: %0d handoffs in %0d steps", handoffs_checked, steps_checked);
   endtask
 
