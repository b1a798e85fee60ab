diff --git a/rtl/fse.sv b/rtl/fse.sv
index eac3ff7..d8f2a4c 100644
--- a/rtl/fse.sv
+++ b/rtl/fse.sv
@@ -269,7 +269,7 @@ module fse #(
     .sweep_address (sweep_address[6:0]),
     .valid_1       (valid_1),
     .kind_1        (kind_1),
-    .select_1      (data_1[8:0]),
+    .select_1      (data_1[9:0]),
     .length_1      (data_1[207:192]),
     .flow_hit_5    (flow_hit_5),
     .rule_5        (rule_5),
diff --git a/rtl/fse_counters.sv b/rtl/fse_counters.sv
index c43e1f4..78e0fec 100644
--- a/rtl/fse_counters.sv
+++ b/rtl/fse_counters.sv
@@ -9,7 +9,7 @@ module fse_counters (
   // edge 1
   input  logic         valid_1,
   input  logic [2:0]   kind_1,
-  input  logic [8:0]   select_1,
+  input  logic [9:0]   select_1,
   input  logic [15:0]  length_1,
 
   // edge 5
@@ -37,19 +37,24 @@ module fse_counters (
   logic [15:0] operand_5;
 
   logic        count;
+  logic        clear;
+  logic        update;
   logic        access;
   logic [7:0]  rule;
   logic        read_low;
   logic        read_high;
   logic        repeat_rule;
 
-  logic        count_6;
+  logic        update_6;
+  logic        clear_packets_6;
+  logic        clear_bytes_6;
   logic        write_low_6;
   logic        write_high_6;
   logic [7:0]  rule_6;
   logic        use_low_6;
   logic        use_high_6;
-  logic        use_bypass_6;
+  logic        use_bypass_packets_6;
+  logic        use_bypass_bytes_6;
   logic        packet_increment_6;
   logic [15:0] length_6;
   logic        select_6;
@@ -62,6 +67,8 @@ module fse_counters (
   logic [63:0] bytes_operand;
   logic [63:0] packets_sum;
   logic [63:0] bytes_sum;
+  logic [63:0] packets_write;
+  logic [63:0] bytes_write;
   logic [63:0] packets_7;
   logic [63:0] bytes_7;
   logic        select_7;
@@ -82,7 +89,7 @@ module fse_counters (
   endfunction
 
   // request pipeline
-  // a READ_COUNTER carries its rule and counter select where a LOOKUP carries its length
+  // a READ_COUNTER carries its rule, counter select and clear where a LOOKUP carries its length
   always_ff @(posedge clk) begin
     if (reset) begin
       lookup_2 <= 1'b0;
@@ -106,7 +113,7 @@ module fse_counters (
   end
 
   always_ff @(posedge clk) begin
-    operand_2 <= (kind_1 == KIND_READ_COUNTER) ? {7'b0, select_1} : length_1;
+    operand_2 <= (kind_1 == KIND_READ_COUNTER) ? {6'b0, select_1} : length_1;
     operand_3 <= operand_2;
     operand_4 <= operand_3;
     operand_5 <= operand_4;
@@ -114,6 +121,8 @@ module fse_counters (
 
   // read at edge 6
   assign count = lookup_5 & flow_hit_5;
+  assign clear = read_5 & operand_5[9];
+  assign update = count | clear;
   assign access = count | read_5;
   assign rule = read_5 ? operand_5[7:0] : rule_5;
   assign read_low = access & ~rule[7];
@@ -121,23 +130,27 @@ module fse_counters (
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      count_6 <= 1'b0;
+      update_6 <= 1'b0;
       write_low_6 <= 1'b0;
       write_high_6 <= 1'b0;
     end else begin
-      count_6 <= count;
-      write_low_6 <= sweep_active | (count & ~rule[7]);
-      write_high_6 <= sweep_active | (count & rule[7]);
+      update_6 <= update;
+      write_low_6 <= sweep_active | (update & ~rule[7]);
+      write_high_6 <= sweep_active | (update & rule[7]);
     end
   end
 
-  // a hit on the same rule one slot earlier is written at this read's edge,
-  // so the array still returns the old word and the sum comes from the bypass
-  assign repeat_rule = count_6 & (rule_6 == rule);
+  // a hit or clear on the same rule one slot earlier is written at this
+  // read's edge, so the array still returns the old word and the operands
+  // come from the bypass, with a cleared counter taken as zero
+  assign repeat_rule = update_6 & (rule_6 == rule);
 
   always_ff @(posedge clk) begin
     rule_6 <= sweep_active ? {1'b0, sweep_address} : rule;
-    use_bypass_6 <= access & repeat_rule;
+    clear_packets_6 <= clear & ~operand_5[8];
+    clear_bytes_6 <= clear & operand_5[8];
+    use_bypass_packets_6 <= access & repeat_rule & ~clear_packets_6;
+    use_bypass_bytes_6 <= access & repeat_rule & ~clear_bytes_6;
     use_low_6 <= read_low & ~repeat_rule;
     use_high_6 <= read_high & ~repeat_rule;
     packet_increment_6 <= count;
@@ -153,7 +166,7 @@ module fse_counters (
     .read_data     (packets_low_data),
     .write_enable  (write_low_6),
     .write_address (rule_6[6:0]),
-    .write_data    (packets_sum)
+    .write_data    (packets_write)
   );
 
   fse_regfile_128x64 u_packets_high (
@@ -164,7 +177,7 @@ module fse_counters (
     .read_data     (packets_high_data),
     .write_enable  (write_high_6),
     .write_address (rule_6[6:0]),
-    .write_data    (packets_sum)
+    .write_data    (packets_write)
   );
 
   fse_regfile_128x64 u_bytes_low (
@@ -175,7 +188,7 @@ module fse_counters (
     .read_data     (bytes_low_data),
     .write_enable  (write_low_6),
     .write_address (rule_6[6:0]),
-    .write_data    (bytes_sum)
+    .write_data    (bytes_write)
   );
 
   fse_regfile_128x64 u_bytes_high (
@@ -186,16 +199,20 @@ module fse_counters (
     .read_data     (bytes_high_data),
     .write_enable  (write_high_6),
     .write_address (rule_6[6:0]),
-    .write_data    (bytes_sum)
+    .write_data    (bytes_write)
   );
 
   // add and write back at edge 7
   // no operand is selected during the sweep, so the sums are zero
-  assign packets_operand = ({64{use_low_6}} & packets_low_data) | ({64{use_high_6}} & packets_high_data) | ({64{use_bypass_6}} & packets_7);
-  assign bytes_operand = ({64{use_low_6}} & bytes_low_data) | ({64{use_high_6}} & bytes_high_data) | ({64{use_bypass_6}} & bytes_7);
+  assign packets_operand = ({64{use_low_6}} & packets_low_data) | ({64{use_high_6}} & packets_high_data) | ({64{use_bypass_packets_6}} & packets_7);
+  assign bytes_operand = ({64{use_low_6}} & bytes_low_data) | ({64{use_high_6}} & bytes_high_data) | ({64{use_bypass_bytes_6}} & bytes_7);
   assign packets_sum = prefix_add(packets_operand, {63'b0, packet_increment_6});
   assign bytes_sum = prefix_add(bytes_operand, {48'b0, length_6});
 
+  // a clear writes its counter as zero, and the beat still takes the sum
+  assign packets_write = clear_packets_6 ? '0 : packets_sum;
+  assign bytes_write = clear_bytes_6 ? '0 : bytes_sum;
+
   always_ff @(posedge clk) begin
     packets_7 <= packets_sum;
     bytes_7 <= bytes_sum;
