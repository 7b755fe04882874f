--- a/tb/lmm_tb.sv
+++ b/tb/lmm_tb.sv
@@ -319,6 +319,8 @@
   function automatic void response_done(int tag);
     int poke;
     entries[tag].done = 1'b1;
+    if (entries[tag].op == OP_WRITE && entries[tag].addr == REG_STATUS && entries[tag].wdata[3])
+      overrun_cleared(entries[tag]);
     if (!is_memory(entries[tag].addr))
       return;
     if (entries[tag].op == OP_WRITE) begin
@@ -622,6 +624,119 @@
     cnv_curr_ready <= ($urandom_range(99) < curr_ready_pct);
   end
 
+  // step loads and thrusts in clk cycles, for the expected handoff_overrun. mech_state_ready rises in the
+  // cycle after the tracker loads a step record. A load that may have waited for CONTROL.run is marked
+  // -1 and one not yet seen 0, because the rise then tells nothing.
+  longint st_load [$];
+  longint th_cycle [$];
+  bit load_due;
+  bit state_ready_before;
+  longint state_cycle;
+  longint loaded_state_cycle;
+  longint load_cycle;
+  longint loads_seen;
+
+  always @(posedge clk) begin
+    if (load_due && !run_allowed)
+      st_load[st_load.size() - 1] = -1;
+    if (load_due && mech_state_ready && !state_ready_before) begin
+      if (st_load[st_load.size() - 1] != -1)
+        st_load[st_load.size() - 1] = cycle - 1;
+      loaded_state_cycle = state_cycle;
+      load_cycle = cycle - 1;
+      loads_seen++;
+      load_due = 1'b0;
+    end
+    if (mech_state_valid && mech_state_ready) begin
+      st_load.push_back(0);
+      state_cycle = cycle;
+      load_due = 1'b1;
+    end
+    state_ready_before = mech_state_ready;
+    if (mech_thrust_valid && mech_thrust_ready)
+      th_cycle.push_back(cycle);
+  end
+
+  // Expected STATUS.handoff_overrun: 0 clear, 1 set, 2 either. Interface, Register map: a handoff sets
+  // the flag when it is flagged after the previous handoff's last coupling word and before that set's
+  // delivery. A handoff is flagged one or two cycles before its step record is loaded (earlier for the
+  // first step after run, which has nothing in flight), the last coupling word arrives 15 cycles after
+  // the load, and the set is delivered at least 66 cycles after that and at least 40 cycles before the
+  // step's thrust. The bench counts the flagged handoffs that are certainly and possibly not yet delivered.
+  int overrun_expect = 0;
+  longint overrun_reset_cycle = -1;
+  longint overrun_clear_low = -1;
+  longint overrun_clear_high = -1;
+  longint overrun_set_high = -1;
+  longint delivery_low [$];
+  longint delivery_high [$];
+  longint previous_handoff_load = -1;
+  longint handoff_load_gap = -1;
+
+  function automatic void note_handoff(longint load, longint thrust);
+    longint flag_low;
+    longint flag_high;
+    int certain;
+    int possible;
+    if (load > 0 && load <= overrun_reset_cycle)
+      return;
+
+    if (load <= 0) begin
+      flag_low = overrun_reset_cycle + 1;
+      flag_high = thrust - 40;
+    end else begin
+      flag_low = load - 2;
+      flag_high = load - 1;
+    end
+
+    // a flag at most two cycles before this load must come after the previous handoff's last coupling
+    // word, 15 cycles after that handoff's load
+    if (load > 0 && previous_handoff_load > 0) begin
+      if (handoff_load_gap < 0 || load - previous_handoff_load < handoff_load_gap)
+        handoff_load_gap = load - previous_handoff_load;
+      if (load - previous_handoff_load < 18)
+        fail($sformatf("handoff step loaded in cycle %0d, %0d cycles after the previous one: its flag meets the previous coupling words",
+                       load, load - previous_handoff_load));
+    end
+
+    certain = 0;
+    possible = 0;
+    foreach (delivery_low[index]) begin
+      if (delivery_low[index] > flag_high)
+        certain++;
+      if (delivery_high[index] > flag_low)
+        possible++;
+    end
+    if (possible > 0 && flag_high >= overrun_clear_low) begin
+      if (certain > 0 && flag_low > overrun_clear_high)
+        overrun_expect = 1;
+      else if (overrun_expect == 0)
+        overrun_expect = 2;
+      if (flag_high > overrun_set_high)
+        overrun_set_high = flag_high;
+    end
+
+    while (delivery_high.size() > 0 && delivery_high[0] <= flag_low) begin
+      void'(delivery_low.pop_front());
+      void'(delivery_high.pop_front());
+    end
+    delivery_low.push_back(load <= 0 ? flag_low : load + 81);
+    delivery_high.push_back(thrust - 40);
+    previous_handoff_load = load;
+  endfunction
+
+  // a write of one to bit 3 ran between its header and its response
+  function automatic void overrun_cleared(entry_t entry);
+    if (entry.resp_op != OP_WACK) begin
+      if (overrun_expect == 1)
+        overrun_expect = 2;
+      return;
+    end
+    overrun_clear_high = cycle;
+    overrun_clear_low = cycle - longint'((entry.t_resp - entry.t_send) / period_ns) - 2;
+    overrun_expect = (overrun_set_high >= overrun_clear_low) ? 2 : 0;
+  endfunction
+
   // voltage register release, seen back from the rise of mech_thrust_valid in cycle 38
   bit volt_release_check;
   longint volt_releases_checked;
@@ -950,6 +1065,7 @@
     if (handoff) begin
       handoffs_checked++;
       handoff_steps.push_back(steps_checked);
+      note_handoff(st_load[0], th_cycle[0]);
     end
     if (measure_steps && have_previous_step && !handoff && !previous_handoff)
       if (cu_cycle[0] - previous_curr_cycle > max_step_interval)
@@ -966,9 +1082,11 @@
     void'(vt_time.pop_front());
     void'(th_data.pop_front());
     void'(th_time.pop_front());
+    void'(th_cycle.pop_front());
     void'(cu_data.pop_front());
     void'(cu_time.pop_front());
     void'(cu_cycle.pop_front());
+    void'(st_load.pop_front());
   endfunction
 
   initial begin
@@ -1212,6 +1330,7 @@
     while (th_data.size() > complete) begin
       void'(th_data.pop_back());
       void'(th_time.pop_back());
+      void'(th_cycle.pop_back());
     end
     while (cu_data.size() > complete) begin
       void'(cu_data.pop_back());
@@ -1222,7 +1341,15 @@
       void'(st_pos.pop_back());
       void'(st_vel.pop_back());
       void'(st_time.pop_back());
+      void'(st_load.pop_back());
     end
+    load_due = 1'b0;
+    overrun_expect = 0;
+    overrun_reset_cycle = cycle;
+    overrun_set_high = -1;
+    delivery_low.delete();
+    delivery_high.delete();
+    previous_handoff_load = -1;
     while (vt_data.size() > complete) begin
       void'(vt_data.pop_back());
       void'(vt_time.pop_back());
@@ -1323,6 +1450,10 @@
     expect_register(REG_HANDOFF_COUNT, 32'hFFFF_FFFF, model.handoff_count, {what, ": HANDOFF_COUNT"});
     expect_register(REG_STATUS, 32'h00FF_0040, {8'd0, model.lower_segment, 9'd0, model.pair_valid, 6'd0},
                     {what, ": STATUS pair"});
+    if (overrun_expect == 2)
+      $display("%s: STATUS.handoff_overrun not compared, a handoff came too near a delivery or a clear to tell", what);
+    else
+      expect_register(REG_STATUS, 32'h8, {28'd0, overrun_expect == 1, 3'd0}, {what, ": STATUS.handoff_overrun"});
   endtask
 
   // tests
@@ -1414,6 +1545,235 @@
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
+  // From pair 30, the states of pairs 31 and 32, the second taken REFACTOR_CYCLES of the first plus the
+  // offset cycles after the first. Both handoffs move up and meet an idle front stage, so each is flagged
+  // the same number of cycles after its transfer, and the second flag lands the offset away from the
+  // first's delivery. Equal load latencies at mech_state_ready show that the second state met an idle
+  // front stage.
+  task automatic overrun_delivery(int refactor, int offset, output bit outcome);
+    longint first_state;
+    longint first_load;
+    longint loads;
+    logic [31:0] data;
+    ring_write(REG_STATUS, 32'h8);
+    @(negedge clk);
+    loads = loads_seen;
+    push_in_pair(31);
+    while (loads_seen == loads)
+      @(negedge clk);
+    first_state = loaded_state_cycle;
+    first_load = load_cycle;
+    loads = loads_seen;
+
+    // a state given at the falling edge of cycle c is taken at the end of cycle c + 1
+    while (cycle < first_state + refactor + offset - 1)
+      @(negedge clk);
+    push_in_pair(32);
+    while (loads_seen == loads)
+      @(negedge clk);
+    if (loaded_state_cycle - first_state != refactor + offset || load_cycle - loaded_state_cycle != first_load - first_state)
+      fail($sformatf("handoff_overrun: second state %0d cycles after the first (%0d wanted), loaded after %0d cycles (%0d for the first)",
+                     loaded_state_cycle - first_state, refactor + offset, load_cycle - loaded_state_cycle, first_load - first_state));
+    settle();
+    ring_read(REG_STATUS, data);
+    outcome = data[3];
+    push_in_pair(31);
+    settle();
+    push_in_pair(30);
+    settle();
+  endtask
+
+  // From pair 30, a forwarded write whose data flit waits 20 ring cycles and a read behind it are queued
+  // at an aligned clk edge, and the states of pairs 31 and 32 go out the given number of cycles later.
+  // The read then moves across the second handoff, the one that sets the flag, one cycle a step.
+  task automatic overrun_read(int delay, logic [12:0] addr, output logic [31:0] data, output logic [31:0] next);
+    int tag;
+    bit aligned;
+    ring_write(REG_STATUS, 32'hE);
+    align_clocks(aligned);
+    if (!aligned)
+      fail($sformatf("clk period %0.2f ns never meets ring_clk in phase, so the read cannot be placed", period_ns));
+    ring_other(8'h2B, FOREIGN_SOURCE, OP_WRITE, 13'd0, 32'h0, 20);
+    tag = ring_request(OP_READ, addr, 32'd0, EXPECT_OK, 0);
+    repeat (delay) @(posedge clk);
+    push_in_pair(31);
+    push_in_pair(32);
+    ring_wait(tag);
+    data = entries[tag].rdata;
+    settle();
+    ring_read(REG_STATUS, next);
+    push_in_pair(31);
+    settle();
+    push_in_pair(30);
+    settle();
+  endtask
+
+  task automatic test_handoff_overrun();
+    int refused_delay;
+    int taken_delay;
+    int seen_delay;
+    int missed_delay;
+    int middle;
+    int refactor;
+    bit outcome;
+    bit active;
+    logic [31:0] data;
+    logic [31:0] next;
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
+    // the second handoff one cycle before, in and after the first's delivery: refactor_busy falls in
+    // the delivery cycle
+    push_in_pair(31);
+    settle();
+    ring_read(REG_REFACTOR_CYCLES, data);
+    refactor = data[7:0];
+    push_in_pair(30);
+    settle();
+    for (int offset = -1; offset <= 1; offset++) begin
+      overrun_delivery(refactor, offset, outcome);
+      if (outcome !== (offset < 0))
+        fail($sformatf("handoff_overrun: a handoff flagged %0d cycles after the previous set's delivery (%0d after its flag) gave %0d, expected %0d",
+                       offset, refactor + offset, outcome, offset < 0));
+    end
+    $display("handoff_overrun: second handoff across the delivery %0d cycles after the first flag", refactor);
+
+    // a read in the cycle of the handoff returns the flag from before it: the cycle is the first in
+    // which a SLOT1_PAGE read shows the swap of that handoff
+    ring_read(REG_SLOT1_PAGE, data);
+    active = data[0];
+    seen_delay = 0;
+    missed_delay = 160;
+    overrun_read(seen_delay, REG_SLOT1_PAGE, data, next);
+    if (data[0] == active)
+      fail("handoff_overrun: a SLOT1_PAGE read queued with the states came before the second swap");
+    overrun_read(missed_delay, REG_SLOT1_PAGE, data, next);
+    if (data[0] != active)
+      fail($sformatf("handoff_overrun: a SLOT1_PAGE read %0d cycles ahead of the states came after the second swap", missed_delay));
+    while (missed_delay - seen_delay > 1) begin
+      middle = (seen_delay + missed_delay) / 2;
+      overrun_read(middle, REG_SLOT1_PAGE, data, next);
+      if (data[0] != active)
+        seen_delay = middle;
+      else
+        missed_delay = middle;
+    end
+    $display("handoff_overrun: the read meets the second swap at delay %0d", seen_delay);
+    overrun_read(seen_delay, REG_STATUS, data, next);
+    if (data[3] !== 1'b0 || next[3] !== 1'b1)
+      fail($sformatf("handoff_overrun: a STATUS read in the cycle of the handoff gave %0d and the next read %0d, expected 0 then 1",
+                     data[3], next[3]));
+    overrun_read(seen_delay - 1, REG_STATUS, data, next);
+    if (data[3] !== 1'b1)
+      fail("handoff_overrun: a STATUS read in the cycle after the handoff gave 0");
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
@@ -1423,6 +1783,7 @@
       push_in_pair(30);
     settle();
     isolated_delivery("start pair");
+    expect_overrun(1'b0, "first handoff after run");
     // slot 0 then holds 30 and 32, slot 1 holds 31 and 33
     prepare_segment(32);
     prepare_segment(33);
@@ -1433,6 +1794,13 @@
     settle();
     ring_read(REG_REFACTOR_CYCLES, data);
     $display("handoff: back-to-back handoffs, REFACTOR_CYCLES last %0d largest %0d", data[7:0], data[15:8]);
+    expect_overrun(1'b1, "handoffs on every step");
+    if (overrun_expect != 1)
+      fail($sformatf("handoff_overrun: the count of handoffs in flight gives %0d after handoffs on every step, expected 1", overrun_expect));
+    ring_write(REG_STATUS, 32'h7);
+    expect_overrun(1'b1, "write of zero to bit 3");
+    ring_write(REG_STATUS, 32'h8);
+    expect_overrun(1'b0, "cleared after handoffs on every step");
 
     // single handoffs, each followed by steps in the same pair
     foreach (isolated[index]) begin
@@ -1440,9 +1808,15 @@
         push_in_pair(isolated[index]);
       settle();
       isolated_delivery($sformatf("single handoff to pair %0d", isolated[index]));
+      expect_overrun(1'b0, $sformatf("single handoff to pair %0d", isolated[index]));
+      if (overrun_expect != 0)
+        fail($sformatf("handoff_overrun: the count of handoffs in flight gives %0d after a single handoff, expected 0", overrun_expect));
     end
     check_counters("handoff");
-    $display("handoff: %0d handoffs in %0d steps", handoffs_checked, steps_checked);
+    test_handoff_overrun();
+    check_counters("handoff_overrun");
+    $display("handoff: %0d handoffs in %0d steps, handoff steps loaded at least %0d cycles apart", handoffs_checked,
+             steps_checked, handoff_load_gap);
   endtask
 
   task automatic test_table_miss();
