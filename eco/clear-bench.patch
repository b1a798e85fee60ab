diff --git a/tb/fse_model.sv b/tb/fse_model.sv
index 0adef05..db36098 100644
--- a/tb/fse_model.sv
+++ b/tb/fse_model.sv
@@ -146,6 +146,13 @@ package fse_model_pkg;
     return descriptor;
   endfunction
 
+  function automatic logic [255:0] clear_counter_descriptor(logic [7:0] rule, logic bytes);
+    logic [255:0] descriptor;
+    descriptor = read_counter_descriptor(rule, bytes);
+    descriptor[9] = 1'b1;
+    return descriptor;
+  endfunction
+
   function automatic logic [31:0] flow_action(logic [7:0] queue, logic [4:0] vf, logic direct, logic [7:0] rule, logic [31:0] reserved);
     logic [31:0] action;
     action = reserved;
@@ -337,6 +344,14 @@ package fse_model_pkg;
             flows.delete(key);
           end
         end
+        KIND_READ_COUNTER: begin
+          rule = descriptor[7:0];
+          if (descriptor[9] && descriptor[8]) begin
+            bytes[rule] = '0;
+          end else if (descriptor[9]) begin
+            packets[rule] = '0;
+          end
+        end
         KIND_WRITE: begin
           case (descriptor[171:168])
             TABLE_VF_KEY0: vf_keys[0][address[6:0]] = data[63:0];
diff --git a/tb/fse_tb.sv b/tb/fse_tb.sv
index 320e974..8b1f211 100644
--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -70,6 +70,7 @@ class fse_bench;
   int          cycle;
   int          errors;
   int          accepted_total;
+  int          clears_total;
   int          beats_total;
   int          accept_edge;
   int          worst_latency;
@@ -213,13 +214,20 @@ class fse_bench;
     end
   endfunction
 
+  function string counter_name(bit bytes);
+    if (bytes) begin
+      return "bytes";
+    end
+    return "packets";
+  endfunction
+
   function string describe(logic [255:0] descriptor);
     case (descriptor[255:253])
       KIND_LOOKUP: return $sformatf("LOOKUP key %h mac %h vlan %h length %0d", descriptor[127:0], descriptor[175:128], descriptor[187:176], descriptor[207:192]);
       KIND_INSERT: return $sformatf("INSERT key %h action %h", descriptor[127:0], descriptor[159:128]);
       KIND_DELETE: return $sformatf("DELETE key %h", descriptor[127:0]);
       KIND_WRITE: return $sformatf("WRITE table %0d address %h data %h", descriptor[171:168], descriptor[167:160], descriptor[159:0]);
-      KIND_READ_COUNTER: return $sformatf("READ_COUNTER rule %0d %s", descriptor[7:0], descriptor[8] ? "bytes" : "packets");
+      KIND_READ_COUNTER: return $sformatf("READ_COUNTER rule %0d %s%s", descriptor[7:0], counter_name(descriptor[8]), descriptor[9] ? string'(" clear") : string'(""));
       default: return $sformatf("kind %0d %h", descriptor[255:253], descriptor);
     endcase
   endfunction
@@ -454,6 +462,9 @@ class fse_bench;
     expected.push_back(item);
     accepted_total = accepted_total + 1;
     accept_edge = u;
+    if (bus.s_axis_tdata[255:253] == KIND_READ_COUNTER && bus.s_axis_tdata[9]) begin
+      clears_total = clears_total + 1;
+    end
     if (first_accept_after_sweep < 0) begin
       first_accept_after_sweep = u;
     end
@@ -624,6 +635,15 @@ class fse_bench;
     return descriptor;
   endfunction
 
+  function logic [255:0] random_counter_request(logic [7:0] rule);
+    logic [255:0] descriptor;
+    descriptor = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
+    descriptor[255:253] = KIND_READ_COUNTER;
+    descriptor[7:0] = rule;
+    descriptor[9] = ($urandom % 3) == 0;
+    return descriptor;
+  endfunction
+
   function logic [255:0] random_descriptor();
     int choice;
     choice = $urandom % 100;
@@ -636,7 +656,7 @@ class fse_bench;
     end else if (choice < 83) begin
       return random_write();
     end else if (choice < 96) begin
-      return read_counter_descriptor(($urandom % 4) != 0 ? rules[$urandom % 8] : 8'($urandom), 1'($urandom));
+      return random_counter_request(($urandom % 4) != 0 ? rules[$urandom % 8] : 8'($urandom));
     end
     return reserved_kind();
   endfunction
@@ -1242,7 +1262,7 @@ class fse_bench;
           key = pool_key();
           put(lookup_of(key, 70, 16'($urandom)));
           put(lookup_of(key, 70, 16'($urandom)));
-          put(read_counter_descriptor(rules[$urandom % 8], 1'($urandom)));
+          put(random_counter_request(rules[$urandom % 8]));
         end
         default: put(random_descriptor());
       endcase
@@ -1679,19 +1699,303 @@ class fse_bench;
     end
   endtask
 
+  // counter clear trials
+
+  localparam int EVENT_HIT = 0;
+  localparam int EVENT_CLEAR = 1;
+  localparam int EVENT_CLEAR_OTHER = 2;
+  localparam int EVENT_READ = 3;
+  localparam int EVENT_READ_OTHER = 4;
+
+  logic [127:0] counter_keys [$];
+  logic [7:0]   counter_rules [$];
+  int           trial_offsets [$];
+  int           trial_events [$];
+
+  // a flow of the rule, or a key that misses where the rule has none
+  function logic [127:0] counter_key(logic [7:0] rule, int unsigned turn);
+    logic [127:0] found [$];
+    foreach (counter_rules[k]) begin
+      if (counter_rules[k] == rule) begin
+        found.push_back(counter_keys[k]);
+      end
+    end
+    if (found.size() == 0) begin
+      return random_key();
+    end
+    return found[turn % found.size()];
+  endfunction
+
+  // another rule with a flow in the same half of the arrays
+  function logic [7:0] counter_neighbour(logic [7:0] rule);
+    foreach (counter_rules[k]) begin
+      if (counter_rules[k][7] == rule[7] && counter_rules[k][6:0] != rule[6:0]) begin
+        return counter_rules[k];
+      end
+    end
+    return rule ^ 8'h01;
+  endfunction
+
+  // One gap cycle: idle, a hit on the rule at the same row of the other
+  // half, a hit on another rule of the same half, or a miss.
+  task trial_gap(input int fill, input logic [7:0] rule);
+    case (fill)
+      0: idle(1);
+      1: put(lookup_of(counter_key(rule ^ 8'h80, $urandom), 80, 16'($urandom)));
+      2: put(lookup_of(counter_key(counter_neighbour(rule), $urandom), 80, 16'($urandom)));
+      default: put(lookup_of(random_key(), 80, 16'($urandom)));
+    endcase
+  endtask
+
+  function string fill_name(int fill);
+    case (fill)
+      0: return "gaps idle";
+      1: return "gaps hit the other half";
+      2: return "gaps hit another rule";
+      default: return "gaps miss";
+    endcase
+  endfunction
+
+  function void trial_event(int offset, int kind);
+    trial_offsets.push_back(offset);
+    trial_events.push_back(kind);
+  endfunction
+
+  // events at cycles counted from the first, with spacing d between the
+  // events that the name pairs
+  function string trial_pattern(int pattern, int d);
+    trial_offsets.delete();
+    trial_events.delete();
+    case (pattern)
+      0: begin
+        trial_event(0, EVENT_HIT);
+        trial_event(d + 1, EVENT_CLEAR);
+        return "hit then clear";
+      end
+      1: begin
+        trial_event(0, EVENT_CLEAR);
+        trial_event(d + 1, EVENT_HIT);
+        return "clear then hit";
+      end
+      2: begin
+        trial_event(0, EVENT_HIT);
+        trial_event(1, EVENT_HIT);
+        trial_event(2, EVENT_HIT);
+        trial_event(d + 3, EVENT_CLEAR);
+        return "three hits back to back then clear";
+      end
+      3: begin
+        trial_event(0, EVENT_CLEAR);
+        trial_event(d + 1, EVENT_HIT);
+        trial_event(d + 2, EVENT_HIT);
+        trial_event(d + 3, EVENT_HIT);
+        return "clear then three hits back to back";
+      end
+      4: begin
+        trial_event(0, EVENT_HIT);
+        trial_event(d + 1, EVENT_CLEAR);
+        trial_event(2 * d + 2, EVENT_HIT);
+        return "hit, clear, hit";
+      end
+      5: begin
+        trial_event(0, EVENT_HIT);
+        trial_event(1, EVENT_CLEAR);
+        trial_event(d + 2, EVENT_HIT);
+        trial_event(2 * d + 3, EVENT_CLEAR);
+        return "hit, clear, hit, clear";
+      end
+      6: begin
+        trial_event(0, EVENT_HIT);
+        trial_event(1, EVENT_CLEAR);
+        trial_event(d + 2, EVENT_CLEAR);
+        trial_event(d + 3, EVENT_HIT);
+        return "two clears";
+      end
+      7: begin
+        trial_event(0, EVENT_HIT);
+        trial_event(1, EVENT_HIT);
+        trial_event(2, EVENT_CLEAR);
+        trial_event(d + 3, EVENT_READ_OTHER);
+        trial_event(2 * d + 4, EVENT_CLEAR_OTHER);
+        return "clear, then the other counter";
+      end
+      8: begin
+        trial_event(0, EVENT_HIT);
+        trial_event(1, EVENT_READ);
+        trial_event(2, EVENT_HIT);
+        trial_event(d + 3, EVENT_READ);
+        trial_event(d + 4, EVENT_CLEAR);
+        trial_event(d + 5, EVENT_READ);
+        return "plain reads around a clear";
+      end
+      9: begin
+        trial_event(0, EVENT_HIT);
+        trial_event(1, EVENT_CLEAR);
+        trial_event(d + 2, EVENT_CLEAR_OTHER);
+        trial_event(d + 3, EVENT_HIT);
+        return "clear of each counter";
+      end
+      default: begin
+        trial_event(0, EVENT_CLEAR);
+        trial_event(1, EVENT_CLEAR_OTHER);
+        trial_event(d + 2, EVENT_CLEAR);
+        trial_event(d + 3, EVENT_READ_OTHER);
+        return "never hit";
+      end
+    endcase
+  endfunction
+
+  // Both counters of the rule are cleared and, on a rule with flows, take
+  // two hits, so that every event finds them above zero. Each event is
+  // accepted at its planned cycle, and a plain read of both counters
+  // follows four cycles after the last. Every hit after the first two
+  // clears must be in exactly one clearing read of its counter or in that
+  // counter's final read.
+  task counter_trial(input string name, input logic [7:0] rule, input bit bytes, input int fill, input bit warm);
+    logic [255:0] sent [$];
+    int           accepted [$];
+    logic [63:0]  owed [2];
+    logic [63:0]  answer;
+    logic [255:0] descriptor;
+    bit           dropped;
+    bit           which;
+    int           edge_number;
+    int           start;
+    int           last;
+
+    put(clear_counter_descriptor(rule, 1'b0));
+    trial_gap(fill, rule);
+    trial_gap(fill, rule);
+    put(clear_counter_descriptor(rule, 1'b1));
+    for (int hit = 0; hit < 2 * warm; hit++) begin
+      trial_gap(fill, rule);
+      trial_gap(fill, rule);
+      descriptor = lookup_of(counter_key(rule, hit), 80, 16'($urandom));
+      send(descriptor, edge_number);
+      sent.push_back(descriptor);
+      accepted.push_back(edge_number);
+    end
+    trial_gap(fill, rule);
+    trial_gap(fill, rule);
+    start = cycle + 1;
+    foreach (trial_events[e]) begin
+      while (cycle < start + trial_offsets[e] - 1) begin
+        trial_gap(fill, rule);
+      end
+      case (trial_events[e])
+        EVENT_HIT: descriptor = lookup_of(counter_key(rule, e), 80, 16'($urandom));
+        EVENT_CLEAR: descriptor = clear_counter_descriptor(rule, bytes);
+        EVENT_CLEAR_OTHER: descriptor = clear_counter_descriptor(rule, !bytes);
+        EVENT_READ: descriptor = read_counter_descriptor(rule, bytes);
+        default: descriptor = read_counter_descriptor(rule, !bytes);
+      endcase
+      send(descriptor, edge_number);
+      if (edge_number != start + trial_offsets[e]) begin
+        error($sformatf("counter trial %s: %s planned for cycle %0d was accepted at cycle %0d", name, describe(descriptor), trial_offsets[e], edge_number - start));
+      end
+      sent.push_back(descriptor);
+      accepted.push_back(edge_number);
+    end
+    last = cycle;
+    while (cycle < last + 4) begin
+      trial_gap(fill, rule);
+    end
+    for (int counter = 0; counter < 2; counter++) begin
+      descriptor = read_counter_descriptor(rule, 1'(counter));
+      send(descriptor, edge_number);
+      sent.push_back(descriptor);
+      accepted.push_back(edge_number);
+    end
+
+    owed[0] = '0;
+    owed[1] = '0;
+    foreach (sent[e]) begin
+      if (sent[e][255:253] == KIND_LOOKUP) begin
+        owed[0] = owed[0] + 64'd1;
+        owed[1] = owed[1] + 64'(sent[e][207:192]);
+      end else begin
+        which = sent[e][8];
+        wait_answer(accepted[e], answer, dropped);
+        if (dropped || answer !== owed[which]) begin
+          error($sformatf("counter trial %s: %s accepted at edge %0d returned %0d, expected %0d", name, describe(sent[e]), accepted[e], answer, owed[which]));
+        end
+        if (sent[e][9]) begin
+          owed[which] = '0;
+        end
+      end
+    end
+  endtask
+
+  // A clearing READ_COUNTER waits at the pins through the sweep, or comes
+  // first in the cycle where s_axis_tready rises, after counts left before
+  // the reset. It must be taken at the first edge with s_axis_tready high,
+  // and the rule counts from zero after it.
+  task counter_reset_clear(input bit at_ready, input logic [7:0] rule, input bit bytes);
+    logic [127:0] key;
+    logic [31:0]  action;
+    int           accepted;
+    int           inserted;
+    key = counter_key(rule, 0);
+    action = random_action();
+    action[23:16] = rule;
+    if (!model.present(key)) begin
+      send(insert_descriptor(key, action), inserted);
+      expect_status(inserted, STATUS_OK, "INSERT before a reset");
+    end
+    repeat (3) put(lookup_of(key, 80, 16'($urandom)));
+    put(read_counter_descriptor(rule, bytes));
+    put(read_counter_descriptor(rule, !bytes));
+    idle(12);
+    pulse_reset(random_offset(), 4);
+    if (at_ready) begin
+      do begin
+        @(negedge bus.clk);
+      end while (!bus.s_axis_tready);
+    end
+    send(clear_counter_descriptor(rule, bytes), accepted);
+    if (accepted != sweep_end_edge) begin
+      error($sformatf("clearing READ_COUNTER presented %0s was accepted at edge %0d, the sweep ended at edge %0d", at_ready ? "as s_axis_tready rose" : "from release", accepted, sweep_end_edge));
+    end
+    put(clear_counter_descriptor(rule, !bytes));
+    put(read_counter_descriptor(rule, bytes));
+    put(read_counter_descriptor(rule, !bytes));
+    send(insert_descriptor(key, action), inserted);
+    put(lookup_of(key, 80, 16'($urandom)));
+    put(lookup_of(key, 80, 16'($urandom)));
+    put(clear_counter_descriptor(rule, bytes));
+    put(lookup_of(key, 80, 16'($urandom)));
+    put(read_counter_descriptor(rule, bytes));
+    put(read_counter_descriptor(rule, !bytes));
+    expect_status(inserted, STATUS_OK, "INSERT after a clear in the first cycle after the sweep");
+    idle(12);
+  endtask
+
   task test_counters();
-    logic [127:0] key [12];
-    logic [7:0]   rule [12] = '{8'd0, 8'd5, 8'd5, 8'd127, 8'd128, 8'd255, 8'd1, 8'd200, 8'd200, 8'd77, 8'd64, 8'd129};
+    logic [127:0] key [14];
+    logic [7:0]   rule [14] = '{8'd0, 8'd5, 8'd5, 8'd127, 8'd128, 8'd255, 8'd1, 8'd200, 8'd200, 8'd77, 8'd64, 8'd129, 8'd133, 8'd72};
+    logic [7:0]   trial_rules [2] = '{8'd5, 8'd200};
+    logic [7:0]   edge_rules [4] = '{8'd0, 8'd127, 8'd128, 8'd255};
+    logic [7:0]   unused_rules [2] = '{8'd99, 8'd230};
+    int           edge_patterns [3] = '{0, 1, 6};
+    logic [127:0] reused;
     logic [31:0]  action;
     logic [3:0]   status;
+    string        name;
+    int           trials;
+    int           first;
+    int           fill;
     int           i;
     make_rules();
     load_tables();
-    for (int k = 0; k < 12; k++) begin
+    counter_keys.delete();
+    counter_rules.delete();
+    for (int k = 0; k < 14; k++) begin
       key[k] = key_at(8'(64 + k), 8'(192 + k), random_key());
       action = random_action();
       action[23:16] = rule[k];
       insert_paced(key[k], action, 36, 100, status);
+      counter_keys.push_back(key[k]);
+      counter_rules.push_back(rule[k]);
     end
     pace_until(cycle + 40, 100, 64);
 
@@ -1738,17 +2042,83 @@ class fse_bench;
     put(lookup_of(key[9], 80, 16'($urandom)));
     put(read_counter_descriptor(77, 1'b0));
 
+    // clears of rules never hit
+    trials = 0;
+    first = cycle;
+    foreach (unused_rules[r]) begin
+      for (int bytes = 0; bytes < 2; bytes++) begin
+        for (int d = 0; d <= 3; d += 3) begin
+          fill = d == 0 ? 0 : 3;
+          name = trial_pattern(10, d);
+          counter_trial($sformatf("%s, spacing %0d, rule %0d %s, %s", name, d, unused_rules[r], counter_name(1'(bytes)), fill_name(fill)), unused_rules[r], 1'(bytes), fill, 1'b0);
+          trials = trials + 1;
+        end
+      end
+    end
+
+    // every pattern at spacings 0 to 10 on a rule of each half; over the two
+    // rules and two counters each pattern and spacing meets all four gaps
+    foreach (trial_rules[r]) begin
+      for (int bytes = 0; bytes < 2; bytes++) begin
+        for (int pattern = 0; pattern < 10; pattern++) begin
+          for (int d = 0; d <= 10; d++) begin
+            fill = (d + pattern + 2 * r + bytes) % 4;
+            name = trial_pattern(pattern, d);
+            counter_trial($sformatf("%s, spacing %0d, rule %0d %s, %s", name, d, trial_rules[r], counter_name(1'(bytes)), fill_name(fill)), trial_rules[r], 1'(bytes), fill, 1'b1);
+            trials = trials + 1;
+          end
+        end
+      end
+    end
+
+    // first and last rule of each half
+    foreach (edge_rules[r]) begin
+      foreach (edge_patterns[p]) begin
+        for (int d = 0; d <= 2; d += 2) begin
+          fill = (d + p + r) % 4;
+          name = trial_pattern(edge_patterns[p], d);
+          counter_trial($sformatf("%s, spacing %0d, rule %0d %s, %s", name, d, edge_rules[r], counter_name(1'(r % 2)), fill_name(fill)), edge_rules[r], 1'(r % 2), fill, 1'b1);
+          trials = trials + 1;
+        end
+      end
+    end
+    $display("counter clear: %0d trials in %0d cycles", trials, cycle - first);
+
+    // Rule 77 passes from key 9 to another flow and back. Clears after the
+    // new flow's first hit include that hit, and clears between a DELETE
+    // and the next INSERT return the deleted flow's counts alone.
+    reused = key_at(8'd80, 8'd208, random_key());
+    action = random_action();
+    action[23:16] = 8'd77;
+    repeat (3) put(lookup_of(key[9], 80, 16'($urandom)));
+    put(delete_descriptor(key[9]));
+    put(insert_descriptor(reused, action));
+    put(lookup_of(reused, 80, 16'($urandom)));
+    put(clear_counter_descriptor(77, 1'b0));
+    put(clear_counter_descriptor(77, 1'b1));
+    pace_until(cycle + 40, 100, 64);
+    repeat (3) put(lookup_of(reused, 80, 16'($urandom)));
+    put(delete_descriptor(reused));
+    put(clear_counter_descriptor(77, 1'b0));
+    put(clear_counter_descriptor(77, 1'b1));
+    put(insert_descriptor(key[9], action));
+    put(lookup_of(key[9], 80, 16'($urandom)));
+    put(lookup_of(reused, 80, 16'($urandom)));
+    put(read_counter_descriptor(77, 1'b0));
+    put(read_counter_descriptor(77, 1'b1));
+    pace_until(cycle + 40, 100, 64);
+
     for (int n = 0; n < 1200; n++) begin
       if (n == 600) begin
         ready_percent = 60;
       end
-      i = $urandom % 12;
+      i = $urandom % 14;
       case ($urandom % 8)
-        0: put(read_counter_descriptor(rule[i], 1'($urandom)));
+        0: put(random_counter_request(rule[i]));
         1: idle(1 + $urandom % 2);
         2: begin
           put(lookup_of(key[i], 80, 16'($urandom)));
-          put(read_counter_descriptor(rule[i], 1'($urandom)));
+          put(random_counter_request(rule[i]));
         end
         3: put(lookup_of(random_key(), 80, 16'($urandom)));
         4: begin
@@ -1767,6 +2137,10 @@ class fse_bench;
       put(read_counter_descriptor(rule[k], 1'b0));
       put(read_counter_descriptor(rule[k], 1'b1));
     end
+
+    // clears at the end of the sweep
+    counter_reset_clear(1'b0, 8'd5, 1'b0);
+    counter_reset_clear(1'b1, 8'd200, 1'b1);
   endtask
 
   task test_writes();
@@ -2225,7 +2599,7 @@ class fse_bench;
         1: first_descriptor = insert_descriptor(pool_key(), ruled_action());
         2: first_descriptor = delete_descriptor(pool_key());
         3: first_descriptor = write_descriptor(TABLE_RSS, 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom});
-        4: first_descriptor = read_counter_descriptor(rules[k % 8], 1'($urandom));
+        4: first_descriptor = clear_counter_descriptor(rules[k % 8], 1'($urandom));
         default: first_descriptor = reserved_kind();
       endcase
       reset_first_access(first_descriptor, k >= 6, 4 + k % 3);
@@ -2453,8 +2827,8 @@ class fse_bench;
     end
     $display("FIGURE latency_cycles %0d", worst_latency);
     $display("FIGURE cycles %0d", cycle);
-    $display("run %s: %0d descriptors, %0d beats, %0d resets, INSERT of an absent key %0d OK %0d FULL, %0d engine bubbles, at most %0d outstanding",
-             test_name, accepted_total, beats_total, resets_seen, ok_answers, full_answers, engine_bubbles, max_outstanding);
+    $display("run %s: %0d descriptors, %0d beats, %0d resets, INSERT of an absent key %0d OK %0d FULL, %0d engine bubbles, at most %0d outstanding, %0d clearing READ_COUNTER",
+             test_name, accepted_total, beats_total, resets_seen, ok_answers, full_answers, engine_bubbles, max_outstanding, clears_total);
     if (worst_latency == 0) begin
       error("no LOOKUP left with the output free");
     end
@@ -2504,6 +2878,7 @@ class fse_bench;
     cycle = 0;
     errors = 0;
     accepted_total = 0;
+    clears_total = 0;
     beats_total = 0;
     accept_edge = -1;
     worst_latency = 0;
