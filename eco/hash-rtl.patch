--- a/rtl/fse_pkg.sv
+++ b/rtl/fse_pkg.sv
@@ -1,21 +1,41 @@
 package fse_pkg;
 
+  // Flow indices. Byte k of the key is multiplied by x^k for way 0 and by
+  // x^2k for way 1 in GF(2^8) (x^8 + x^4 + x^3 + x^2 + 1), and the products
+  // are XORed. The ratio of the two ways differs for every byte, so any two
+  // bytes together reach every pair of rows.
+  function automatic logic [7:0] flow_times_x(input logic [7:0] value);
+    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
+  endfunction
+
   function automatic logic [7:0] flow_index0(input logic [127:0] key);
     logic [7:0] index;
+    logic [7:0] term;
     index = '0;
-    for (int i = 0; i < 128; i++) begin
-      index[i % 8] ^= key[i];
+    for (int k = 0; k < 16; k++) begin
+      term = key[8 * k +: 8];
+      for (int i = 0; i < 15; i++) begin
+        if (i < k) begin
+          term = flow_times_x(term);
+        end
+      end
+      index ^= term;
     end
     return index;
   endfunction
 
   function automatic logic [7:0] flow_index1(input logic [127:0] key);
     logic [7:0] index;
+    logic [7:0] term;
     index = '0;
-    for (int r = 0; r < 8; r++) begin
-      for (int i = 1; i < 16; i++) begin
-        index[r] ^= key[16 * r + i];
+    for (int k = 0; k < 16; k++) begin
+      term = key[8 * k +: 8];
+      for (int i = 0; i < 30; i++) begin
+        if (i < 2 * k) begin
+          term = flow_times_x(term);
+        end
       end
+      index ^= term;
     end
     return index;
   endfunction
