Widens a 10-bit full-range Y code by repeating its two top bits below it ({d, d[9:8]}, from container[9:8] or
container[15:14]), so that code 1023 gives 12-bit 4095 and code 0 gives 0. Chroma, narrow range and 12-bit codes keep
their widening.

--- a/rtl/lane_unpack.sv
+++ b/rtl/lane_unpack.sv
@@ -38,11 +38,12 @@
     assign container = texel[16*c +: 16];
 
     // Take the code from the container
+    // A 10-bit full-range Y code repeats its two top bits below it, so that 10-bit white (1023) widens to 12-bit white (4095).
     always_comb begin
       case ({high_aligned, twelve_bit})
-        2'b00:   code = {container[9:0], 2'b00};
+        2'b00:   code = {container[9:0], (c == 0 && full_range) ? container[9:8] : 2'b00};
         2'b01:   code = container[11:0];
-        2'b10:   code = {container[15:6], 2'b00};
+        2'b10:   code = {container[15:6], (c == 0 && full_range) ? container[15:14] : 2'b00};
         default: code = container[15:4];
       endcase
     end
