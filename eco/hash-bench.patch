--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
                  "+test=random +seed=2 +ready=40",
                  "+test=delete_lookup",
                  "+test=delete_motion",
-                 "+test=fill",
+                 "+test=fill +then=service +cycles=150000",
                  "+test=counters",
                  "+test=writes",
                  "+test=credits",
--- a/tb/fse_model.sv
+++ b/tb/fse_model.sv
@@ -26,11 +26,16 @@
 
   // hashes
 
+  function automatic logic [7:0] times_x(logic [7:0] value);
+    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
+  endfunction
+
+  // x^k times byte k, and x^2k times byte k, by Horner's rule
   function automatic logic [7:0] flow_row0(logic [127:0] key);
     logic [7:0] row;
     row = '0;
-    for (int i = 0; i < 128; i++) begin
-      row[i % 8] ^= key[i];
+    for (int k = 15; k >= 0; k--) begin
+      row = times_x(row) ^ key[8 * k +: 8];
     end
     return row;
   endfunction
@@ -38,10 +43,8 @@
   function automatic logic [7:0] flow_row1(logic [127:0] key);
     logic [7:0] row;
     row = '0;
-    for (int r = 0; r < 8; r++) begin
-      for (int i = 16 * r + 1; i <= 16 * r + 15; i++) begin
-        row[r] ^= key[i];
-      end
+    for (int k = 15; k >= 0; k--) begin
+      row = times_x(times_x(row)) ^ key[8 * k +: 8];
     end
     return row;
   endfunction
@@ -68,32 +71,26 @@
     return hash;
   endfunction
 
-  // A key with chosen rows in both ways. Flipping bits 16r and 16r+8
-  // toggles row1[r] alone, bit 0 toggles row0[0] alone, and bits j, 0
-  // and 8 toggle row0[j] alone, so the seed is corrected bit by bit.
+  // A key with chosen rows in both ways, made from the seed by changing
+  // bytes 0 and 1 alone. They add b0 + x b1 to row 0 and b0 + x^2 b1 to
+  // row 1, so the change of b1 is the value whose product with x + x^2 is
+  // the change of row 0 XOR row 1, and b0 then corrects row 0.
   function automatic logic [127:0] key_at(logic [7:0] row0, logic [7:0] row1, logic [127:0] seed);
     logic [127:0] key;
     logic [7:0] fix0;
     logic [7:0] fix1;
+    logic [7:0] high;
     key = seed;
     fix0 = flow_row0(seed) ^ row0;
     fix1 = flow_row1(seed) ^ row1;
-    for (int r = 0; r < 8; r++) begin
-      if (fix1[r]) begin
-        key[16 * r] ^= 1'b1;
-        key[16 * r + 8] ^= 1'b1;
-      end
-    end
-    if (fix0[0]) begin
-      key[0] ^= 1'b1;
-    end
-    for (int j = 1; j < 8; j++) begin
-      if (fix0[j]) begin
-        key[j] ^= 1'b1;
-        key[0] ^= 1'b1;
-        key[8] ^= 1'b1;
+    high = '0;
+    for (int value = 0; value < 256; value++) begin
+      if ((times_x(8'(value)) ^ times_x(times_x(8'(value)))) == (fix0 ^ fix1)) begin
+        high = 8'(value);
       end
     end
+    key[15:8] ^= high;
+    key[7:0] ^= fix0 ^ times_x(high);
     return key;
   endfunction
 
--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -959,13 +959,13 @@
     end
   endtask
 
-  // protocol cases TU1 to TU9, on fixed keys whose rows are (0, 1) for K1,
-  // K2 and K4 and (0, 0) for K3
+  // protocol cases TU1 to TU9, on fixed keys whose rows are (0, 192) for
+  // K1, K2 and K4 and (0, 157) for K3
 
-  localparam logic [127:0] K1 = 128'h101;
-  localparam logic [127:0] K2 = 128'h10100;
-  localparam logic [127:0] K3 = 128'h202;
-  localparam logic [127:0] K4 = 128'h100000100;
+  localparam logic [127:0] K1 = 128'h2040;
+  localparam logic [127:0] K2 = 128'h81000;
+  localparam logic [127:0] K3 = 128'h4080;
+  localparam logic [127:0] K4 = 128'h2040000;
   localparam logic [31:0] ACTION_A = 32'h00012001;
   localparam logic [31:0] ACTION_B = 32'h00022002;
 
@@ -1069,6 +1069,18 @@
     end
   endtask
 
+  // K1, K2 and K4 share both rows, and K3 shares only row 0 of way 0
+  function void check_case_rows();
+    logic [127:0] keys [4] = '{K1, K2, K3, K4};
+    bit           shared;
+    foreach (keys[k]) begin
+      shared = flow_row1(keys[k]) == flow_row1(K1);
+      if (flow_row0(keys[k]) != 8'd0 || shared != (keys[k] != K3)) begin
+        error($sformatf("bench: K%0d has rows %0d and %0d, K1 has %0d and %0d", k + 1, flow_row0(keys[k]), flow_row1(keys[k]), flow_row0(K1), flow_row1(K1)));
+      end
+    end
+  endfunction
+
   task test_cases_ordering();
     int insert_first;
     int insert_second;
@@ -1076,6 +1088,7 @@
     int delete_second;
     int accepted;
 
+    check_case_rows();
     case_keys = '{K1};
     case_first("TU1", insert_descriptor(K1, ACTION_A), insert_first);
     case_at(1, insert_descriptor(K1, ACTION_B), insert_second);
@@ -1117,6 +1130,7 @@
     int accepted;
     int bubble;
 
+    check_case_rows();
     case_prefix(K3, 1'b0);
     case_keys = '{K1, K3};
     case_first("TU4", insert_descriptor(K1, ACTION_A), insert_first);
@@ -1699,6 +1713,68 @@
     end
   endtask
 
+  // The keys of one service differ only in the source address bits
+  // [127:96] and the source port bits [63:48]. Each INSERT is followed by
+  // lookups of the keys sent so far until s_axis_tready has stayed high for
+  // 40 edges in a row. The lookups stop 600 cycles after the INSERT in any
+  // case, because an abandoned entry keeps the engine busy for good.
+  localparam int SERVICE_FLOWS = 200;
+  localparam int SERVICE_QUIET = 40;
+  localparam int SERVICE_WAIT = 600;
+
+  task test_service();
+    logic [127:0] base;
+    logic [127:0] key;
+    logic [127:0] sent [$];
+    logic [63:0]  answer;
+    bit           dropped;
+    bit           full;
+    int           inserted;
+    int           accepted;
+    int           previous;
+    int           last_low;
+    int           flows;
+    make_rules();
+    base = random_key();
+    full = 1'b0;
+    for (int n = 0; n < WAY_ENTRIES + 16 && !full; n++) begin
+      key = base;
+      key[127:96] = $urandom;
+      key[63:48] = 16'($urandom);
+      sent.push_back(key);
+      send(insert_descriptor(key, ruled_action()), inserted);
+
+      previous = inserted;
+      last_low = inserted;
+      while (cycle - last_low < SERVICE_QUIET && cycle < inserted + SERVICE_WAIT) begin
+        send(lookup_of(sent[$urandom % sent.size()], 80, 64), accepted);
+        if (accepted != previous + 1) begin
+          last_low = accepted - 1;
+        end
+        previous = accepted;
+      end
+
+      wait_answer(inserted, answer, dropped);
+      if (dropped || !(answer[3:0] inside {STATUS_OK, STATUS_EXISTS, STATUS_FULL})) begin
+        error($sformatf("service INSERT %0d answered %h%s", n + 1, answer, dropped ? " (dropped)" : ""));
+      end else if (answer[3:0] == STATUS_FULL) begin
+        full = 1'b1;
+        flows = model.flow_count();
+        $display("service: INSERT %0d returned the first FULL with %0d flows present", n + 1, flows);
+        $display("FIGURE service_flows %0d", flows);
+        if (flows < SERVICE_FLOWS) begin
+          error($sformatf("service: first FULL with %0d flows present, fewer than %0d", flows, SERVICE_FLOWS), 1'b1);
+        end
+      end
+    end
+    if (!full) begin
+      error($sformatf("service: INSERT never returned FULL, %0d flows present", model.flow_count()));
+    end
+    foreach (sent[i]) begin
+      put(lookup_of(sent[i], 80, 64));
+    end
+  endtask
+
   // counter clear trials
 
   localparam int EVENT_HIT = 0;
@@ -2793,24 +2869,42 @@
     end
   endtask
 
-  task run_test();
-    wait_sweep();
-    case (test_name)
+  task run_named(input string name);
+    case (name)
       "workload": test_workload();
       "churn": test_churn();
       "random": test_random();
       "delete_lookup": test_delete_lookup();
       "delete_motion": test_delete_motion();
       "fill": test_fill();
+      "service": test_service();
       "counters": test_counters();
       "writes": test_writes();
       "credits": test_credits();
       "reset_phase": test_reset_phase();
       "reset_stash": test_reset_stash();
-      default: error($sformatf("no run named %s", test_name));
+      default: error($sformatf("no run named %s", name));
     endcase
   endtask
 
+  // The sign-off takes twelve runs at most, so +then=NAME runs a second
+  // test in the same run, after the answers are in and a reset of the
+  // minimum length.
+  task run_test();
+    string next_name;
+    wait_sweep();
+    run_named(test_name);
+    if ($value$plusargs("then=%s", next_name)) begin
+      while (expected.size() != 0) begin
+        @(negedge bus.clk);
+      end
+      pulse_reset(random_offset(), 4);
+      wait_sweep();
+      $display("run %s: %s follows after a reset", test_name, next_name);
+      run_named(next_name);
+    end
+  endtask
+
   task finish_run();
     int waited;
     bus.s_axis_tvalid = 1'b0;
--- a/tests/hash_rank.tcl
+++ b/tests/hash_rank.tcl
@@ -1,5 +1,5 @@
 #!/usr/bin/env tclsh
-# The variants overlap and short are faulty matrices, and must fail.
+# The variants old, word, overlap and short are faulty matrices, and must fail.
 
 proc rank {rows} {
     set rank 0
@@ -28,47 +28,124 @@
     return $rank
 }
 
-set variant [expr {$argc > 0 ? [lindex $argv 0] : "spec"}]
+proc times_x {value} {
+    set product [expr {($value << 1) & 0xff}]
+    if {$value & 0x80} {
+        set product [expr {$product ^ 0x1d}]
+    }
+    return $product
+}
+
+proc rotate_left {value r} {
+    expr {(($value << $r) | ($value >> (8 - $r))) & 0xff}
+}
 
-# way 0: row r takes every key bit i with i mod 8 = r
-set way0 {}
-for {set r 0} {$r < 8} {incr r} {
-    set mask 0
-    for {set i $r} {$i < 128} {incr i 8} {
-        set mask [expr {$mask | (1 << $i)}]
-    }
-    lappend way0 $mask
-}
-
-# way 1: row r takes key bits 16r+1 to 16r+15
-set first 1
-if {$variant eq "overlap"} {
-    set first 0
-}
-set way1 {}
-for {set r 0} {$r < 8} {incr r} {
-    set mask 0
-    for {set i [expr {16 * $r + $first}]} {$i <= 16 * $r + 15} {incr i} {
-        set mask [expr {$mask | (1 << $i)}]
+# indices of the key with one bit set: x^k times byte k in way 0, x^2k in way 1
+proc index_of_bit {way bit} {
+    set value [expr {1 << ($bit % 8)}]
+    set power [expr {($bit / 8) * ($way + 1)}]
+    for {set i 0} {$i < $power} {incr i} {
+        set value [times_x $value]
     }
-    lappend way1 $mask
+    return $value
 }
 
-if {$variant eq "short"} {
-    lset way0 7 [lindex $way0 6]
-} elseif {$variant ni {spec overlap}} {
+# release 1.1: way 0 takes key bits i mod 8 = r, way 1 bits 16r+1 to 16r+15
+proc old_index_of_bit {way bit} {
+    if {$way == 0} {
+        return [expr {1 << ($bit % 8)}]
+    }
+    if {$bit % 16 == 0} {
+        return 0
+    }
+    return [expr {1 << ($bit / 16)}]
+}
+
+# Way 0 takes word r as low ^ high and way 1 as low ^ x high, each rotated
+# left by r. Every word and byte has full rank, but two even or two odd
+# bytes of different words reach too few pairs of rows.
+proc word_index_of_bit {way bit} {
+    set value [expr {1 << ($bit % 8)}]
+    if {$way == 1 && ($bit % 16) >= 8} {
+        set value [times_x $value]
+    }
+    return [rotate_left $value [expr {$bit / 16}]]
+}
+
+set variant [expr {$argc > 0 ? [lindex $argv 0] : "spec"}]
+if {$variant ni {spec old word overlap short}} {
     puts "unknown variant $variant"
     exit 2
 }
 
+# row r of a way as a 128-bit mask of the key bits it takes
+foreach way {0 1} {
+    set rows {}
+    for {set r 0} {$r < 8} {incr r} {
+        set mask 0
+        for {set bit 0} {$bit < 128} {incr bit} {
+            switch $variant {
+                old {
+                    set index [old_index_of_bit $way $bit]
+                }
+                word {
+                    set index [word_index_of_bit $way $bit]
+                }
+                overlap {
+                    set index [index_of_bit 0 $bit]
+                }
+                default {
+                    set index [index_of_bit $way $bit]
+                }
+            }
+            if {($index >> $r) & 1} {
+                set mask [expr {$mask | (1 << $bit)}]
+            }
+        }
+        lappend rows $mask
+    }
+    set way$way $rows
+}
+if {$variant eq "short"} {
+    lset way0 7 [lindex $way0 6]
+}
+
+# whole key, every aligned 16-bit word, every byte and every pair of bytes
+set fields [list key [expr {(1 << 128) - 1}] {8 8 16}]
+for {set word 0} {$word < 8} {incr word} {
+    lappend fields "word $word" [expr {0xffff << (16 * $word)}] {8 8 16}
+}
+for {set byte 0} {$byte < 16} {incr byte} {
+    lappend fields "byte $byte" [expr {0xff << (8 * $byte)}] {8 8 {}}
+}
+for {set first 0} {$first < 16} {incr first} {
+    for {set second [expr {$first + 1}]} {$second < 16} {incr second} {
+        lappend fields "bytes $first and $second" [expr {(0xff << (8 * $first)) | (0xff << (8 * $second))}] {{} {} 16}
+    }
+}
+
 set failed 0
-foreach {name rows want} [list way0 $way0 8 way1 $way1 8 both [concat $way0 $way1] 16] {
-    set got [rank $rows]
-    if {$got == $want} {
-        puts "$variant $name rank $got"
-    } else {
-        puts "$variant $name rank $got, expected $want: FAIL"
-        set failed 1
+set checks 0
+foreach {field mask wants} $fields {
+    set way0_part [lmap row $way0 {expr {$row & $mask}}]
+    set way1_part [lmap row $way1 {expr {$row & $mask}}]
+    foreach name {way0 way1 both} rows [list $way0_part $way1_part [concat $way0_part $way1_part]] want $wants {
+        if {$want eq ""} {
+            continue
+        }
+        set got [rank $rows]
+        incr checks
+        if {$got != $want} {
+            puts "$variant $field $name rank $got, expected $want: FAIL"
+            set failed 1
+        } elseif {$field eq "key"} {
+            puts "$variant $field $name rank $got"
+        }
     }
 }
+if {$failed} {
+    puts "$variant: FAIL"
+} else {
+    puts "$variant: $checks ranks as specified"
+}
 exit $failed
