--- a/rtl/lmm_refactor.v
+++ b/rtl/lmm_refactor.v
@@ -319,9 +319,15 @@
   wire [23:0] next_mantissa;
   wire [4:0]  next_shift;
 
+  // pivot clamp: a pivot of magnitude below 2^-8 of full scale (2^15) is taken as 2^-8 with its
+  // sign. Bits 22:15 equal to the sign find it, so a zero pivot is positive and -2^-8, already the
+  // clamp value, is taken again; bits 23:16 equal the sign then and pass unchanged
+  wire        pivot_small = pivot[22:15] == {8{pivot[23]}};
+  wire [23:0] pivot_clamped = {pivot[23:16], pivot[15] | pivot_small, pivot[14:0] & {15{~pivot_small}}};
+
   lmm_recip u_recip (
     .clk      (gclk),
-    .pivot    (pivot),
+    .pivot    (pivot_clamped),
     .mantissa (next_mantissa),
     .shift    (next_shift)
   );
@@ -541,7 +547,7 @@
       term <= scaled;
     end
 
-    // the pivot register alone feeds the reciprocal, so a pivot clamp can go at its output
+    // the pivot register alone feeds the reciprocal, and the pivot clamp sits at its output
     if (start) begin
       pivot <= {first_pivot, 8'd0};
     end else if (term_valid) begin
--- a/model/lmm_model.sv
+++ b/model/lmm_model.sv
@@ -93,6 +93,15 @@
     shift = 5'(23 - lead);
   endfunction
 
+  // a pivot below 2^15 in magnitude becomes 2^15 with its sign, and zero counts as positive
+  function automatic logic signed [23:0] clamp_pivot(input logic signed [23:0] pivot);
+    if (pivot >= 0 && pivot < 24'sd32768)
+      return 24'sd32768;
+    if (pivot < 0 && pivot > -24'sd32768)
+      return -24'sd32768;
+    return pivot;
+  endfunction
+
   class lmm_model;
 
     // memory images as written by the ring
@@ -464,7 +473,8 @@
       pivot[0] = column[0][0];
 
       for (int j = 0; j < 6; j++) begin
-        recip(pivot[j], recip_mantissa[j], recip_shift[j]);
+        // pivot[j] keeps the value before the clamp, as the pivot register does
+        recip(clamp_pivot(pivot[j]), recip_mantissa[j], recip_shift[j]);
         for (int i = j + 1; i < 6; i++)
           factor[i][j] = scl(acc_t'(column[i][j]), recip_mantissa[j], recip_shift[j], 26);
         if (j < 5) begin
--- a/model/lmm_model_test.sv
+++ b/model/lmm_model_test.sv
@@ -156,6 +156,28 @@
     end
   endtask
 
+  // pivot clamp of the next stepping
+  task automatic test_pivot_clamp();
+    lmm_model model;
+    logic signed [23:0] mantissa;
+    logic [4:0]         shift;
+    int pivots [7] = '{0, 1, 32767, 32768, 32769, -32767, -32768};
+    int clamped [7] = '{32768, 32768, 32768, 32768, 32769, -32768, -32768};
+
+    for (int i = 0; i < 7; i++)
+      check($sformatf("clamp of %0d", pivots[i]), longint'(clamp_pivot(24'(pivots[i]))), longint'(clamped[i]));
+
+    // a first pivot of 127 * 2^8 is clamped, and the pivot keeps its value
+    model = new();
+    for (int i = 0; i < 6; i++)
+      model.l0[i][i] = (i == 0) ? 16'sd127 : 16'sd16384;
+    model.factor_l0();
+    recip(24'sd32768, mantissa, shift);
+    check("clamped pivot kept", longint'(model.pivot[0]), 64'sd32512);
+    check("clamped reciprocal mantissa", longint'(model.recip_mantissa[0]), longint'(mantissa));
+    check("clamped reciprocal shift", longint'(model.recip_shift[0]), longint'(shift));
+  endtask
+
   function automatic int ring_write(lmm_model model, input logic [12:0] address, input logic [31:0] data);
     return model.write(address, data);
   endfunction
@@ -300,6 +322,7 @@
     test_interpolation();
     test_coupling_layout();
     test_factorization();
+    test_pivot_clamp();
     test_steps();
     if (errors == 0)
       $display("MODEL PASS");
