--- a/rtl/fse_pkg.sv
+++ b/rtl/fse_pkg.sv
@@ -1,10 +1,23 @@
 package fse_pkg;
 
+  // Flow indices. Byte k of the key is key[8k+7:8k]; word r (r = 0 to 7)
+  // is bytes 2r (low) and 2r+1 (high). Way 0 takes the XOR of each word's
+  // two bytes, way 1 the low byte XOR the high byte times x in GF(2^8)
+  // (x^8 + x^4 + x^3 + x^2 + 1), and both rotate word r's term left by r.
+  // Each aligned word alone reaches every pair of rows of the two ways.
+  function automatic logic [7:0] flow_times_x(input logic [7:0] value);
+    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
+  endfunction
+
+  function automatic logic [7:0] flow_rotate(input logic [7:0] value, input int r);
+    return 8'((16'(value) << r) | (16'(value) >> (8 - r)));
+  endfunction
+
   function automatic logic [7:0] flow_index0(input logic [127:0] key);
     logic [7:0] index;
     index = '0;
-    for (int i = 0; i < 128; i++) begin
-      index[i % 8] ^= key[i];
+    for (int r = 0; r < 8; r++) begin
+      index ^= flow_rotate(key[16 * r +: 8] ^ key[16 * r + 8 +: 8], r);
     end
     return index;
   endfunction
@@ -13,9 +26,7 @@
     logic [7:0] index;
     index = '0;
     for (int r = 0; r < 8; r++) begin
-      for (int i = 1; i < 16; i++) begin
-        index[r] ^= key[16 * r + i];
-      end
+      index ^= flow_rotate(key[16 * r +: 8] ^ flow_times_x(key[16 * r + 8 +: 8]), r);
     end
     return index;
   endfunction
