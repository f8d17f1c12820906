--- a/rtl/soft_quantizer.sv
+++ b/rtl/soft_quantizer.sv
@@ -1,4 +1,5 @@
-// Rounding, shift and clamp of one derotated real part to a soft decision
+// Rounding, shift, clamp and sign of one derotated real part to a soft
+// decision, which is positive for the symbol -1 (bit 1) as the FEC takes it
 module soft_quantizer
   import icecap_crx_pkg::*;
 #(
@@ -15,18 +16,22 @@
   // result as adding 2**(s-1) before the shift by s.
   logic signed [INPUT_WIDTH-1:0] shifted;
   logic signed [INPUT_WIDTH-1:0] rounded;
+  logic signed [SOFT_WIDTH-1:0]  clamped;
 
   assign shifted = real_part >>> (SYMBOL_WIDTH - 1 + int'(soft_shift));
   assign rounded = (shifted + INPUT_WIDTH'(1)) >>> 1;
 
   always_comb begin
     if (rounded > INPUT_WIDTH'(LIMIT)) begin
-      decision = SOFT_WIDTH'(LIMIT);
+      clamped = SOFT_WIDTH'(LIMIT);
     end else if (rounded < -INPUT_WIDTH'(LIMIT)) begin
-      decision = -SOFT_WIDTH'(LIMIT);
+      clamped = -SOFT_WIDTH'(LIMIT);
     end else begin
-      decision = SOFT_WIDTH'(rounded);
+      clamped = SOFT_WIDTH'(rounded);
     end
   end
 
+  // negated for the FEC
+  assign decision = -clamped;
+
 endmodule
