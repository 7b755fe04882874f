--- a/tb/lmm_tb.sv
+++ b/tb/lmm_tb.sv
@@ -54,6 +54,8 @@
   localparam int STYLE_TINY     = 3;
   localparam int STYLE_NEGATIVE = 4;
   localparam int STYLE_LIMITS   = 5;
+  localparam int STYLE_DECOUPLED = 6;
+  localparam int STYLE_SINGULAR  = 7;
 
   // clocks and resets
 
@@ -642,6 +644,7 @@
 
   int seed;
   int seg_style [0:255];
+  logic [15:0] singular_block [0:255][0:5];
   int table_style;
   int mover_span;
 
@@ -669,6 +672,11 @@
       return h[15:0];
     if (style == STYLE_ZERO)
       return 16'h0000;
+    // own block of a near-singular segment, lower triangle row by row as ind_word asks for it
+    if (style == STYLE_SINGULAR && !coupling)
+      return singular_block[seg][row * (row + 1) / 2 + column];
+    if (style == STYLE_DECOUPLED || style == STYLE_SINGULAR)
+      return (!coupling && row == column) ? 16'h3000 + 16'(h[10:0]) : 16'h0000;
     if (!coupling && row == column) begin
       case (style)
         STYLE_TINY:     return 16'(h[1:0]) - 16'd1;
@@ -698,7 +706,7 @@
       7: return {16'h0000, l0_entry(seg, 2, 2, 1)};
       default: ;
     endcase
-    if (seg_style[seg] == STYLE_NORMAL)
+    if (seg_style[seg] == STYLE_NORMAL || seg_style[seg] == STYLE_DECOUPLED || seg_style[seg] == STYLE_SINGULAR)
       return {narrow(h >> 16, 7), narrow(h, 11)};
     if (seg_style[seg] == STYLE_LIMITS)
       return {h[31] ? 16'h7FFF : 16'h8000, h[0] ? 16'h7FFF : 16'h8000};
@@ -708,7 +716,7 @@
   function automatic logic [31:0] thr_word(int seg, int word);
     logic [31:0] h;
     h = hash(seg, word, 2);
-    if (seg_style[seg] == STYLE_NORMAL)
+    if (seg_style[seg] == STYLE_NORMAL || seg_style[seg] == STYLE_DECOUPLED || seg_style[seg] == STYLE_SINGULAR)
       return {narrow(h >> 16, 9), narrow(h, 14)};
     if (seg_style[seg] == STYLE_LIMITS)
       return {h[31] ? 16'h7FFF : 16'h8000, h[0] ? 16'h7FFF : 16'h8000};
@@ -1606,6 +1614,122 @@
     go_to_pair(64, 63, 8);
     stop_feed();
     check_counters("pivots");
+    test_pivot_clamp();
+  endtask
+
+  // Specification, Pivot clamp of the next stepping: a pivot below 2^15 in magnitude is replaced by 2^15
+  // with its sign, zero counts as positive, and exactly 2^15 is kept. With A00 = 0.5, D1 of the block
+  // [A00 A10; A10 A11] is 2^8 A11 - 2^3 T0 (Refactorization), so A10 is searched for a T0 that lets A11
+  // place D1 exactly on the wanted value.
+  function automatic bit singular_entries(int pivot, output logic [15:0] entries [0:5]);
+    logic signed [23:0] mantissa;
+    logic [4:0] shift;
+    logic signed [23:0] column;
+    s24_t square;
+    s24_t term;
+    longint rest;
+    recip(24'sd16384 <<< 8, mantissa, shift);
+    for (int a10 = 8192; a10 < 12288; a10++) begin
+      column = 24'(a10 <<< 8);
+      square = rnd_sat24(acc_t'(column) * acc_t'(column), 23);
+      term = scl(acc_t'(square), mantissa, shift, 26);
+      rest = longint'(pivot) + 8 * longint'(term);
+      if (rest % 256 == 0 && rest / 256 < 32768) begin
+        entries = '{16'sd16384, 16'(a10), 16'(rest / 256), 16'd0, 16'd0, 16'h3000};
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // D1 and D2 multiples of 8 leave bits 2:0 of the clamp untried. With A00 = A11 = 0.5 and A10 = A21 = 0,
+  // D2 of the 3 x 3 block is 2^8 A22 - rnd_20(l20 c20), where the product of A20's factor and column
+  // reaches odd values, so A20 is searched for one that lets A22 place D2 exactly.
+  function automatic bit third_pivot_entries(int pivot, output logic [15:0] entries [0:5]);
+    logic signed [23:0] mantissa;
+    logic [4:0] shift;
+    logic signed [23:0] column;
+    s24_t factor;
+    longint rest;
+    recip(24'sd16384 <<< 8, mantissa, shift);
+    for (int a20 = 1; a20 < 16384; a20++) begin
+      column = 24'(a20 <<< 8);
+      factor = scl(acc_t'(column), mantissa, shift, 26);
+      rest = longint'(pivot) - longint'(rnd(-(acc_t'(factor) * acc_t'(column)), 20));
+      if (rest % 256 == 0 && rest / 256 >= -32768 && rest / 256 < 32768) begin
+        entries = '{16'sd16384, 16'd0, 16'sd16384, 16'(a20), 16'd0, 16'(rest / 256)};
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic test_pivot_clamp();
+    int pivots [9] = '{32760, -32760, 0, 32768, -32768, 32776, 32767, -32767, -32761};
+    int columns [9] = '{1, 1, 1, 1, 1, 1, 2, 2, 5};
+    string names [9] = '{"just below 2^15", "just above -2^15", "zero", "exactly 2^15", "exactly -2^15", "just above 2^15",
+                         "2^15 - 1", "-(2^15 - 1)", "-(2^15 - 7) on D5"};
+    logic signed [23:0] expected_mantissa;
+    logic [4:0] expected_shift;
+    longint mismatches;
+    int seg;
+    int singular;
+    int column;
+    int clamped;
+    bit found;
+
+    // small inputs, so that the scaled results stay in range
+    table_style = STYLE_NORMAL;
+    volt_amplitude = 256;
+    velocity_mode = 0;
+    load_tables();
+    // D1 and D2 come from the lower segment's block and D5 from the upper one's, all couplings 0
+    for (int index = 0; index < 9; index++) begin
+      seg = 120 + 2 * index;
+      singular = (columns[index] == 5) ? seg + 1 : seg;
+      seg_style[seg] = STYLE_DECOUPLED;
+      seg_style[seg + 1] = STYLE_DECOUPLED;
+      seg_style[singular] = STYLE_SINGULAR;
+      if (columns[index] == 1)
+        found = singular_entries(pivots[index], singular_block[singular]);
+      else
+        found = third_pivot_entries(pivots[index], singular_block[singular]);
+      if (!found)
+        fail($sformatf("pivot clamp: no block found for D%0d = %0d", columns[index], pivots[index]));
+    end
+    load_seg_table(120, 138);
+
+    // each case starts its own pair from reset, so that no current carries over from another case
+    for (int index = 0; index < 9; index++) begin
+      seg = 120 + 2 * index;
+      singular = (columns[index] == 5) ? seg + 1 : seg;
+      column = columns[index];
+      engine_reset(engine_reset_min_ns);
+      settle();
+      expect_restart($sformatf("pivot clamp %s", names[index]));
+      mismatches = step_mismatches;
+      start_engine(seg, 24'h028F5C);
+      feed_on = 1'b1;
+      wait_steps(6);
+      stop_feed();
+      clamped = (pivots[index] >= 0 && pivots[index] < 32768) ? 32768 :
+                (pivots[index] < 0 && pivots[index] > -32768) ? -32768 : pivots[index];
+      recip(24'(clamped), expected_mantissa, expected_shift);
+      if (model.lower_segment != seg || model.pivot[column] != 24'(pivots[index]))
+        fail($sformatf("pivot clamp %s: the reference has pair %0d and D%0d = %0d, expected pair %0d and D%0d = %0d",
+                       names[index], model.lower_segment, column, model.pivot[column], seg, column, pivots[index]));
+      else if (model.recip_mantissa[column] != expected_mantissa || model.recip_shift[column] != expected_shift)
+        fail($sformatf("pivot clamp %s: the reference takes r%0d = (%0d, %0d), recip(%0d) is (%0d, %0d)", names[index], column,
+                       model.recip_mantissa[column], model.recip_shift[column], clamped, expected_mantissa, expected_shift));
+      if (step_mismatches != mismatches)
+        fail($sformatf("pivot clamp %s: %0d steps of pair %0d differ from the reference with D%0d = %0d taken as %0d",
+                       names[index], step_mismatches - mismatches, seg, column, pivots[index], clamped));
+      $display("pivot clamp %s: D%0d = %0d taken as %0d, block of segment %0d (%0d, %0d, %0d, %0d, %0d, %0d)", names[index],
+               column, pivots[index], clamped, singular, $signed(singular_block[singular][0]), $signed(singular_block[singular][1]),
+               $signed(singular_block[singular][2]), $signed(singular_block[singular][3]), $signed(singular_block[singular][4]),
+               $signed(singular_block[singular][5]));
+      check_counters($sformatf("pivot clamp %s", names[index]));
+    end
   endtask
 
   // the crossing state goes out a signed number of clk cycles after the request is queued
