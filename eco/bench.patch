diff --git a/design.json b/design.json
index 6852324..928fbda 100644
--- a/design.json
+++ b/design.json
@@ -60,7 +60,8 @@
       "+test=sliceoff",
       "+test=reset",
       "+test=backpressure",
-      "+test=counters"
+      "+test=counters",
+      "+test=freeze"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/eot_ref_model.sv b/tb/eot_ref_model.sv
index 115fee4..9e2b7db 100644
--- a/tb/eot_ref_model.sv
+++ b/tb/eot_ref_model.sv
@@ -40,6 +40,9 @@ package eot_ref_pkg;
   // Cycles from the release that lets the last waiting completion in to the end of probe mode, at most
   localparam longint PROBE_END_CYCLES = 12;
 
+  // Cycles from an unmatched completion's transfer to the edge at which it is counted, at most
+  localparam longint UNMATCHED_COUNT_CYCLES = 6;
+
   // Word fields
   function automatic bit [28:0] request_key(bit [191:0] word);
     return word[183:155];
@@ -144,6 +147,7 @@ package eot_ref_pkg;
     bit [31:0] release_data;
     longint cycle;
     longint unmatched;
+    longint unmatched_high;
   } stream_item_t;
 
   typedef struct {
@@ -152,13 +156,27 @@ package eot_ref_pkg;
     bit [63:0] low;
     bit [63:0] high;
     bit high_is_unmatched;
+    longint unmatched_low;
+    longint unmatched_high;
     string what;
   } config_expect_t;
 
+  // A control write that changes bit 5, from its transfer to its response
+  typedef struct {
+    bit open;
+    bit [28:0] key;
+    bit applied;
+    bit frozen_ahead;
+    bit frozen_behind;
+    longint unmatched;
+    longint earlier;
+  } freeze_window_t;
+
   class eot_ref_model;
 
     // Configuration registers and counters
     bit [4:0] control;
+    bit frozen;
     bit [63:0] seed[2];
     longint definite_absorbed;
     longint definite_replayed;
@@ -166,6 +184,7 @@ package eot_ref_pkg;
     longint ambiguous_replayed;
     longint ambiguous_open;
     longint unmatched;
+    longint unmatched_high;
     longint refused;
     longint definite_retried;
     longint ambiguous_retried;
@@ -190,6 +209,7 @@ package eot_ref_pkg;
     bit south_table_on[$];
     int expected[bit [95:0]];
     int optional[bit [95:0]];
+    int optional_frozen[bit [95:0]];
     longint expected_outstanding;
     config_expect_t config_expected[$];
 
@@ -197,6 +217,10 @@ package eot_ref_pkg;
     stream_item_t deferred[$];
     bit barrier;
 
+    // Unmatched completions near a write of bit 5, which either state may count
+    freeze_window_t window;
+    longint unmatched_recent[$];
+
     // Duplicates of held keys are definitely absorbed and placement is exact when set
     bit strict;
 
@@ -220,6 +244,7 @@ package eot_ref_pkg;
     // Return to the state after reset
     function void reset();
       control = CONTROL_RESET;
+      frozen = 1'b0;
       seed[0] = SEED_WEST_RESET;
       seed[1] = SEED_EAST_RESET;
       definite_absorbed = 0;
@@ -228,6 +253,7 @@ package eot_ref_pkg;
       ambiguous_replayed = 0;
       ambiguous_open = 0;
       unmatched = 0;
+      unmatched_high = 0;
       refused = 0;
       definite_retried = 0;
       ambiguous_retried = 0;
@@ -250,10 +276,13 @@ package eot_ref_pkg;
       south_table_on.delete();
       expected.delete();
       optional.delete();
+      optional_frozen.delete();
       expected_outstanding = 0;
       config_expected.delete();
       deferred.delete();
       barrier = 1'b0;
+      window.open = 1'b0;
+      unmatched_recent.delete();
       for (int slice = 0; slice < 4; slice++) begin
         slice_lookups[slice] = 0;
         slice_inserts[slice] = 0;
@@ -304,9 +333,17 @@ package eot_ref_pkg;
       expected_outstanding++;
     endfunction
 
+    // An outcome of an event while frozen may come, but its counter stays
     function void expect_optional(bit [95:0] word, int count);
       if (count == 0)
         return;
+      if (frozen) begin
+        if (optional_frozen.exists(word))
+          optional_frozen[word] += count;
+        else
+          optional_frozen[word] = count;
+        return;
+      end
       if (optional.exists(word))
         optional[word] += count;
       else
@@ -316,6 +353,7 @@ package eot_ref_pkg;
     // Forget optional replays that did not come, once everything has drained
     function void close_optional();
       optional.delete();
+      optional_frozen.delete();
       ambiguous_open = 0;
       retried_open = 0;
     endfunction
@@ -338,6 +376,73 @@ package eot_ref_pkg;
       return definite_retried + ambiguous_retried;
     endfunction
 
+    function bit [63:0] control_value();
+      return 64'({frozen, control});
+    endfunction
+
+    // A duplicate whose outcome the timing decides
+    function void count_ambiguous(bit retry);
+      if (frozen)
+        return;
+      ambiguous_total++;
+      ambiguous_open++;
+      if (retry)
+        retried_open++;
+    endfunction
+
+    // Count an unmatched completion, or hold it while a write of bit 5 is in flight
+    function void count_unmatched();
+      unmatched_recent.push_back(now);
+      while (unmatched_recent[0] < now - UNMATCHED_COUNT_CYCLES)
+        void'(unmatched_recent.pop_front());
+      if (window.open)
+        window.unmatched++;
+      else if (!frozen) begin
+        unmatched++;
+        unmatched_high++;
+      end
+    endfunction
+
+    // A control write that changes bit 5 leaves unmatched completions near its edge counted or not, since
+    // the edge lies between its transfer and its response; those of the last few cycles before the
+    // transfer count too, as each is counted a few edges after its own transfer
+    function void open_window(bit [191:0] word, longint cycle);
+      if (word[191:188] != KIND_WRITE || word[187:184] != 4'(REG_CONTROL) || word[5] == frozen)
+        return;
+      if (window.open) begin
+        error($sformatf("key %h: a second write of control bit 5 while one is in flight (testbench sequence)",
+                        request_key(word)));
+        return;
+      end
+      window.open = 1'b1;
+      window.key = request_key(word);
+      window.applied = 1'b0;
+      window.unmatched = 0;
+      window.earlier = 0;
+      foreach (unmatched_recent[i])
+        if (unmatched_recent[i] >= cycle + 1 - UNMATCHED_COUNT_CYCLES)
+          window.earlier++;
+      if (frozen)
+        unmatched_high += window.earlier;
+      else
+        unmatched -= window.earlier;
+    endfunction
+
+    // A write that left bit 5 as it was settles every completion of its window
+    function void close_window();
+      window.open = 1'b0;
+      if (window.applied && window.frozen_ahead != window.frozen_behind) begin
+        unmatched_high += window.unmatched;
+        return;
+      end
+      if (frozen) begin
+        unmatched_high -= window.earlier;
+      end else begin
+        unmatched += window.earlier + window.unmatched;
+        unmatched_high += window.unmatched;
+      end
+    endfunction
+
     // Request accepted on the north port
     function void request(bit [191:0] word, longint cycle);
       stream_item_t item;
@@ -347,6 +452,8 @@ package eot_ref_pkg;
       item.release_data = '0;
       item.cycle = cycle;
       item.unmatched = unmatched;
+      item.unmatched_high = unmatched_high;
+      open_window(word, cycle);
       if (barrier)
         deferred.push_back(item);
       else
@@ -362,6 +469,7 @@ package eot_ref_pkg;
       item.release_data = word;
       item.cycle = cycle;
       item.unmatched = unmatched;
+      item.unmatched_high = unmatched_high;
       if (barrier)
         deferred.push_back(item);
       else
@@ -389,12 +497,15 @@ package eot_ref_pkg;
 
     function void refuse(bit [191:0] word, string what);
       config_expect_t entry;
-      refused++;
+      if (!frozen)
+        refused++;
       entry.key = request_key(word);
       entry.status = STATUS_REFUSED;
       entry.low = '0;
       entry.high = '0;
       entry.high_is_unmatched = 1'b0;
+      entry.unmatched_low = -1;
+      entry.unmatched_high = -1;
       entry.what = what;
       config_expected.push_back(entry);
     endfunction
@@ -407,6 +518,8 @@ package eot_ref_pkg;
       entry.low = low;
       entry.high = high;
       entry.high_is_unmatched = high_is_unmatched;
+      entry.unmatched_low = -1;
+      entry.unmatched_high = -1;
       entry.what = what;
       config_expected.push_back(entry);
     endfunction
@@ -423,7 +536,7 @@ package eot_ref_pkg;
       value = word[63:0];
       if (kind == KIND_READ) begin
         case (index)
-          REG_CONTROL: acknowledge(word, 64'(control), 64'(control), 1'b0, "read control");
+          REG_CONTROL: acknowledge(word, control_value(), control_value(), 1'b0, "read control");
           REG_SEED_WEST: acknowledge(word, seed[0], seed[0], 1'b0, "read seed_west");
           REG_SEED_EAST: acknowledge(word, seed[1], seed[1], 1'b0, "read seed_east");
           REG_ABSORBED:
@@ -432,9 +545,12 @@ package eot_ref_pkg;
           REG_REPLAYED:
             acknowledge(word, 64'(32'(replayed_now())), 64'(32'(replayed_now() + ambiguous_open)), 1'b0,
                         "read replayed");
-          REG_UNMATCHED:
+          REG_UNMATCHED: begin
             acknowledge(word, 64'(32'(item.unmatched)), 64'(32'(item.unmatched)), 1'b1,
                         "read unmatched");
+            config_expected[config_expected.size() - 1].unmatched_low = item.unmatched;
+            config_expected[config_expected.size() - 1].unmatched_high = item.unmatched_high;
+          end
           REG_REFUSED: acknowledge(word, 64'(32'(refused)), 64'(32'(refused)), 1'b0, "read refused");
           REG_RETRIED:
             acknowledge(word, 64'(32'(retried_now())), 64'(32'(retried_now() + retried_open)), 1'b0,
@@ -448,6 +564,8 @@ package eot_ref_pkg;
         case (index)
           REG_CONTROL: begin
             bit [4:0] next;
+            bit was_frozen;
+            was_frozen = frozen;
             next = value[4:0];
             if (control[0] && next[4:1] != control[4:1])
               refuse(word, "slice enables written with the table on");
@@ -457,8 +575,14 @@ package eot_ref_pkg;
               if (control[0] && !next[0])
                 drop_table();
               control = next;
+              frozen = value[5];
               acknowledge(word, '0, '0, 1'b0, "write control");
             end
+            if (window.open && window.key == request_key(word)) begin
+              window.applied = 1'b1;
+              window.frozen_ahead = was_frozen;
+              window.frozen_behind = frozen;
+            end
           end
           REG_SEED_WEST, REG_SEED_EAST: begin
             if (control[0])
@@ -546,11 +670,11 @@ package eot_ref_pkg;
       else
         tracker_used++;
       if (state.stored) begin
-        definite_replayed++;
+        definite_replayed += longint'(!frozen);
         expect_response(state.word);
         enter_flight(state, PHASE_HIT, cycle);
       end else if (use_probe) begin
-        definite_retried++;
+        definite_retried += longint'(!frozen);
         expect_response(response_word(key, STATUS_RETRY, '0));
         enter_flight(state, PHASE_PROBE, cycle);
       end else begin
@@ -567,10 +691,9 @@ package eot_ref_pkg;
       case (state.phase)
         PHASE_MISS, PHASE_SOUTH, PHASE_BLOCKED: begin
           if (strict)
-            definite_absorbed++;
+            definite_absorbed += longint'(!frozen);
           else begin
-            ambiguous_total++;
-            ambiguous_open++;
+            count_ambiguous(1'b0);
             if (state.phase == PHASE_BLOCKED)
               expect_optional(state.word, 1);
             else
@@ -579,20 +702,17 @@ package eot_ref_pkg;
         end
         PHASE_HIT, PHASE_PLACING: begin
           if (strict && state.phase == PHASE_HIT && back_to_back)
-            definite_absorbed++;
+            definite_absorbed += longint'(!frozen);
           else begin
-            ambiguous_total++;
-            ambiguous_open++;
+            count_ambiguous(1'b0);
             expect_optional(state.word, 1);
           end
         end
         default: begin
           if (strict && back_to_back)
-            definite_absorbed++;
+            definite_absorbed += longint'(!frozen);
           else begin
-            ambiguous_total++;
-            ambiguous_open++;
-            retried_open++;
+            count_ambiguous(1'b1);
             expect_optional(response_word(state.key, STATUS_RETRY, '0), 1);
           end
         end
@@ -670,7 +790,7 @@ package eot_ref_pkg;
       if (west == WAYS && east == WAYS) begin
         if (strict)
           return 1'b0;
-        full_waits_possible++;
+        full_waits_possible += longint'(!frozen);
         state.stored = 1'b1;
         state.slice = -1;
         return 1'b1;
@@ -680,7 +800,7 @@ package eot_ref_pkg;
       // still find both sets full and wait once
       if (arriving && west + int'(now - freed_at[slice[0]][set[0]] < FREE_SETTLE_CYCLES) >= WAYS &&
           east + int'(now - freed_at[slice[1]][set[1]] < FREE_SETTLE_CYCLES) >= WAYS)
-        full_waits_possible++;
+        full_waits_possible += longint'(!frozen);
       if (west < east)
         side = 0;
       else if (east < west)
@@ -771,14 +891,14 @@ package eot_ref_pkg;
             state.phase = PHASE_PLACING;
           expect_response(word);
         end else begin
-          full_waits++;
+          full_waits += longint'(!frozen);
           state.phase = PHASE_BLOCKED;
           blocked.push_back(state);
           if (barrier)
             refuse_waiting();
         end
       end else begin
-        unmatched++;
+        count_unmatched();
         expect_response(word);
       end
     endfunction
@@ -804,7 +924,7 @@ package eot_ref_pkg;
         eot_key_state state;
         state = keys[response_key(word)];
         undecided_word.delete(state.key);
-        definite_retried++;
+        definite_retried += longint'(!frozen);
         state.probe = 1'b1;
         leave_flight(state);
         return;
@@ -825,11 +945,22 @@ package eot_ref_pkg;
         entry = config_expected[i];
         if (entry.key != response_key(word) || entry.status != word[66:64])
           continue;
-        high = entry.high_is_unmatched ? 64'(32'(unmatched)) : entry.high;
+        high = entry.high;
+        if (entry.high_is_unmatched)
+          high = 64'(32'(unmatched_high + (window.open ? window.unmatched : 0)));
         if (word[63:0] < entry.low || word[63:0] > high)
           error($sformatf("%s of key %h returned %0d, expected %0d to %0d", entry.what, entry.key,
                           word[63:0], entry.low, high));
+
+        // A read with no unmatched completion in flight settles which of them were counted
+        else if (entry.high_is_unmatched && !window.open && unmatched != unmatched_high &&
+                 entry.unmatched_low == unmatched && entry.unmatched_high == unmatched_high) begin
+          unmatched = entry.unmatched_low + longint'(word[31:0] - 32'(entry.unmatched_low));
+          unmatched_high = unmatched;
+        end
         config_expected.delete(i);
+        if (window.open && window.key == entry.key)
+          close_window();
         return 1'b1;
       end
       return 1'b0;
@@ -849,6 +980,11 @@ package eot_ref_pkg;
         end
         return 1'b1;
       end
+      if (optional_frozen.exists(word) && optional_frozen[word] > 0 &&
+          !(optional.exists(word) && optional[word] > 0)) begin
+        optional_frozen[word]--;
+        return 1'b1;
+      end
       if (optional.exists(word) && optional[word] > 0) begin
         optional[word]--;
         ambiguous_replayed++;
diff --git a/tb/eot_tb.sv b/tb/eot_tb.sv
index 2ae98f4..b036f42 100644
--- a/tb/eot_tb.sv
+++ b/tb/eot_tb.sv
@@ -2468,6 +2468,104 @@ module eot_tb;
                    slice_name(busy_slice)));
   endtask
 
+  // A duplicate that arrives after one half of its key's lookup has hit, while the other half waits for a
+  // response credit of its slice, gets a replay of its own; misses held at the atomic unit move the retry
+  // up one tracker entry at a time
+  task automatic duplicate_after_half_hit();
+    localparam int FILLERS = 25;
+    bit [28:0] key;
+    bit [95:0] stored;
+    bit [28:0] held[$];
+    bit [28:0] fillers[$];
+    bit [28:0] others[$];
+    eot_key_solver solver;
+    int unsigned next;
+    int slice[2];
+    int set[2];
+    int busy_slice;
+    key = fresh_key();
+    store_key(key, stored);
+    model.candidates(key, slice, set);
+    busy_slice = model.keys[key].slice == slice[0] ? slice[1] : slice[0];
+
+    // Keys stored in the slice that does not hold the retry's result
+    solver = slice_family(busy_slice, -1);
+    next = random.range(0, 100000);
+    while (fillers.size() < FILLERS) begin
+      bit [28:0] filler;
+      bit [95:0] word;
+      filler = next_member(solver, next);
+      store_key(filler, word);
+      if (model.keys[filler].slice == busy_slice)
+        fillers.push_back(filler);
+      else
+        others.push_back(filler);
+    end
+    drain("keys stored in one slice");
+
+    for (int round = 0; round < TRACKER_ENTRIES - FILLERS / 2; round++) begin
+      bit [191:0] retry;
+      bit [191:0] duplicate;
+      longint retry_edge;
+      longint duplicate_edge;
+      longint ready_edge;
+      int from_response;
+      int from_request;
+
+      // Retries of the stored keys fill the slice's response buffer while n_rsp_ready is low
+      response_ready_force = 0;
+      from_response = response_log.size();
+      from_request = request_log.size();
+      foreach (fillers[i])
+        push_atomic(fillers[i]);
+      wait_cycles(FILLERS + 40);
+
+      // The retry hits in the other slice at once, and its duplicate comes well after
+      retry = atomic_word(key, random);
+      duplicate = atomic_word(key, random);
+      push_request(retry, TAG_DIRECTED);
+      wait_cycles(30);
+      push_request(duplicate, TAG_DIRECTED);
+      wait_cycles(30);
+      ready_edge = cycle;
+      response_ready_force = 1;
+      retry_edge = request_edge(retry, from_request);
+      duplicate_edge = request_edge(duplicate, from_request);
+      if (duplicate_edge - retry_edge < 20 || duplicate_edge >= ready_edge)
+        fail($sformatf("testbench: retry accepted on edge %0d and its duplicate on %0d, n_rsp_ready raised on %0d",
+                       retry_edge, duplicate_edge, ready_edge));
+      for (int waited = 0; waited < 1000 && model.expected_outstanding > 0; waited++)
+        @(edge_done);
+      wait_cycles(40);
+      if (responses_for(key, from_response) != 2)
+        fail($sformatf("duplicate after a half hit with %0d misses held: key answered %0d times, expected twice",
+                       held.size(), responses_for(key, from_response)));
+      foreach (fillers[i])
+        if (responses_for(fillers[i], from_response) != 1)
+          fail($sformatf("stored key %h answered %0d times while n_rsp_ready was low", fillers[i],
+                         responses_for(fillers[i], from_response)));
+
+      // Hold one more miss at the atomic unit
+      held.push_back(fresh_key());
+      atomic_hold_key[held[held.size() - 1]] = 1'b1;
+      push_atomic(held[held.size() - 1]);
+      wait_cycles(20);
+    end
+    foreach (held[i])
+      atomic_hold_key.delete(held[i]);
+    drain("held misses");
+    foreach (held[i])
+      release_queue.push_back(release_of(held[i]));
+    foreach (fillers[i])
+      release_queue.push_back(release_of(fillers[i]));
+    foreach (others[i])
+      release_queue.push_back(release_of(others[i]));
+    release_queue.push_back(release_of(key));
+    drain("half-hit keys released");
+    note($sformatf("duplicates after a half hit, the other half out of credits in %s, 0 to %0d misses held: each replayed",
+                   slice_name(busy_slice), held.size() - 1));
+  endtask
+
   // A full tracker stops new requests; then churn with the tracker nearly full
   task automatic test_tracker();
     longint south_before;
@@ -2539,6 +2637,7 @@ module eot_tb;
 
     reuse_after_replay();
     reuse_after_half_hit();
+    duplicate_after_half_hit();
 
     // Retries and new keys with entries freed and reused at once
     model.strict = 1'b0;
@@ -2615,6 +2714,18 @@ module eot_tb;
     expect_replay(key, stored);
     note("slice enables refused with the table on, contents kept");
 
+    // Ones above bit 5 are ignored, and bit 5 may change with the table on
+    write_register(REG_CONTROL, {58'h3FF_FFFF_FFFF_FFFF, 6'h1F}, 1'b1);
+    read_register(REG_CONTROL, value);
+    if (value != 64'h1F)
+      fail($sformatf("control reads %h after a write of ones above bit 5, expected 1f", value));
+    write_register(REG_CONTROL, '1, 1'b1);
+    read_register(REG_CONTROL, value);
+    if (value != 64'h3F)
+      fail($sformatf("control reads %h after a write of all ones, expected 3f", value));
+    expect_replay(key, stored);
+    note("ones above bit 5 ignored, bit 5 written with the table on");
+
     // Table off: atomics go south without a lookup, completions pass north uncounted
     write_register(REG_CONTROL, 64'h1E, 1'b1);
     expect_miss(key);
@@ -3192,6 +3303,420 @@ module eot_tb;
     finish_run();
   endtask
 
+  // Packet with a tag of its own, for a response that the run waits for
+  function automatic bit [191:0] tagged_packet(bit [3:0] kind, int index, bit [63:0] value, output bit [28:0] tag);
+    config_tag++;
+    tag = {config_tag[15:0], 13'h0F2E};
+    return config_word(kind, index, tag, value, random);
+  endfunction
+
+  task automatic expect_status(bit [28:0] tag, int from_index, bit [2:0] status, string what, output bit [63:0] result);
+    bit [95:0] seen;
+    longint at;
+    wait_response(tag, from_index, 2000, seen, at);
+    if (seen[66:64] != status)
+      fail($sformatf("%s answered with status %0d, expected %0d", what, seen[66:64], status));
+    result = seen[63:0];
+  endtask
+
+  task automatic expect_control(bit [63:0] want, string what);
+    bit [63:0] value;
+    read_register(REG_CONTROL, value);
+    if (value != want)
+      fail($sformatf("%s: control reads %h, expected %h", what, value, want));
+  endtask
+
+  // Edge at which a logged word was transferred, searched from an index
+  function automatic longint request_edge(bit [191:0] word, int from_index);
+    for (int i = from_index; i < request_log.size(); i++)
+      if (request_log[i].word == word)
+        return request_log[i].at;
+    fail($sformatf("testbench: request %h not in the log", word));
+    return -1;
+  endfunction
+
+  function automatic longint completion_edge(bit [95:0] word, int from_index);
+    for (int i = from_index; i < completion_log.size(); i++)
+      if (completion_log[i].word == word)
+        return completion_log[i].at;
+    fail($sformatf("testbench: completion %h not in the log", word));
+    return -1;
+  endfunction
+
+  // A control write amid the request stream: back-to-back duplicates of stored keys and refused packets just
+  // ahead of it, refused packets and reads of absorbed and unmatched just behind it, then more duplicates
+  task automatic write_amid(bit [63:0] value, int ahead, int behind, string what, output bit [63:0] absorbed_behind,
+                            output bit [63:0] unmatched_behind);
+    bit [28:0] keys[$];
+    bit [95:0] stored[$];
+    bit [28:0] refusals[$];
+    bit [28:0] write_tag;
+    bit [28:0] absorbed_tag;
+    bit [28:0] unmatched_tag;
+    bit [28:0] tag;
+    bit [95:0] word;
+    bit [63:0] result;
+    longint at;
+    int from_index;
+
+    // Store one key for each pair of duplicates
+    repeat (ahead + behind) begin
+      keys.push_back(fresh_key());
+      store_key(keys[keys.size() - 1], word);
+      stored.push_back(word);
+    end
+    drain(what);
+
+    // Queue the whole stream at once, so that it is accepted back to back
+    from_index = response_log.size();
+    for (int i = 0; i < ahead; i++) begin
+      push_atomic(keys[i]);
+      push_atomic(keys[i]);
+    end
+    for (int i = 0; i < ahead; i++) begin
+      push_request(tagged_packet(i % 2 ? 4'd9 : 4'd0, random.range(0, 15), random.next64(), tag), TAG_DIRECTED);
+      refusals.push_back(tag);
+    end
+    push_request(tagged_packet(KIND_WRITE, REG_CONTROL, value, write_tag), TAG_DIRECTED);
+    for (int i = 0; i < behind; i++) begin
+      push_request(tagged_packet(i % 2 ? 4'd15 : 4'd0, random.range(0, 15), random.next64(), tag), TAG_DIRECTED);
+      refusals.push_back(tag);
+    end
+    push_request(tagged_packet(KIND_READ, REG_ABSORBED, '0, absorbed_tag), TAG_DIRECTED);
+    push_request(tagged_packet(KIND_READ, REG_UNMATCHED, '0, unmatched_tag), TAG_DIRECTED);
+    for (int i = ahead; i < ahead + behind; i++) begin
+      push_atomic(keys[i]);
+      push_atomic(keys[i]);
+    end
+
+    // Every packet is answered, and each key replayed once with its stored result
+    expect_status(write_tag, from_index, STATUS_ACK, $sformatf("%s: write of %h", what, value), result);
+    foreach (refusals[i])
+      expect_status(refusals[i], from_index, STATUS_REFUSED, $sformatf("%s: packet of a refused kind", what),
+                    result);
+    expect_status(absorbed_tag, from_index, STATUS_ACK, $sformatf("%s: read of absorbed", what), absorbed_behind);
+    expect_status(unmatched_tag, from_index, STATUS_ACK, $sformatf("%s: read of unmatched", what),
+                  unmatched_behind);
+    drain(what);
+    foreach (keys[i]) begin
+      wait_response(keys[i], from_index, 0, word, at);
+      if (word != stored[i] || responses_for(keys[i], from_index) != 1)
+        fail($sformatf("%s: duplicates of key %h answered %0d times, first with %h, expected one replay of %h",
+                       what, keys[i], responses_for(keys[i], from_index), word, stored[i]));
+    end
+    note($sformatf("%s: %0d duplicate pairs and refusals ahead of the write of %h, %0d behind it", what, ahead,
+                   value, behind));
+  endtask
+
+  // Full sets and a stopped atomic unit: one completion waits, a stored key is replayed and a new key is
+  // answered with status 5
+  task automatic probe_episode(string what);
+    bit [28:0] members[9];
+    bit [95:0] words[9];
+    bit [28:0] misses[$];
+    bit [28:0] first_miss;
+    bit [28:0] new_key;
+    bit [95:0] held_completion;
+    bit [95:0] seen;
+    eot_key_solver solver;
+    longint at;
+    int unsigned next;
+    int from_response;
+    fill_family(members, words, solver, next);
+    send_south(members[8], words[8]);
+    completion_queue.push_back(words[8]);
+    wait_completion_accepted(words[8], 200);
+    wait_cycles(20);
+
+    // Misses fill the request FIFO behind a stopped atomic unit
+    first_miss = key_apart(members[0]);
+    send_south(first_miss, held_completion);
+    south_ready_force = 0;
+    completion_queue.push_back(held_completion);
+    repeat (REQUEST_FIFO_SLOTS + 1) begin
+      misses.push_back(key_apart(members[0]));
+      push_atomic(misses[misses.size() - 1]);
+    end
+    wait_cycles(60);
+    note($sformatf("%s: full sets, atomic unit stopped, request FIFO full", what));
+
+    // A stored key is replayed, then a new key misses in probe mode
+    from_response = response_log.size();
+    push_atomic(members[0]);
+    wait_response(members[0], from_response, 500, seen, at);
+    if (seen != words[0])
+      fail($sformatf("%s: stored key answered with %h, expected %h", what, seen, words[0]));
+    new_key = key_apart(members[0]);
+    push_atomic(new_key);
+    wait_response(new_key, from_response, 500, seen, at);
+    if (seen != response_word(new_key, STATUS_RETRY, '0))
+      fail($sformatf("%s: new key in probe mode answered with %h, expected status 5", what, seen));
+
+    // A release lets the completion in, and every key goes again
+    release_queue.push_back(release_of(members[0]));
+    wait_response(members[8], from_response, 500, seen, at);
+    wait_completion_accepted(held_completion, 200);
+    south_ready_force = 1;
+    drain(what);
+    for (int i = 1; i < 9; i++)
+      release_queue.push_back(release_of(members[i]));
+    foreach (misses[i])
+      release_queue.push_back(release_of(misses[i]));
+    release_queue.push_back(release_of(first_miss));
+    drain(what);
+    wait_cycles(50);
+    note($sformatf("%s: a completion waited on full sets and a probe miss was answered with status 5", what));
+  endtask
+
+  localparam int SWEEP_FIRST = -7;
+  localparam int SWEEP_LAST = 8;
+  typedef bit sweep_t[SWEEP_LAST - SWEEP_FIRST + 1];
+
+  // An unmatched completion at each offset from the transfer of a write that sets or clears bit 5, with a read
+  // of unmatched right behind the write; returns whether each was counted
+  task automatic unmatched_sweep(bit set, output sweep_t counted);
+    string what;
+    what = set ? "setting write" : "clearing write";
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      bit [63:0] start;
+      bit [63:0] behind;
+      bit [63:0] later;
+      bit [63:0] result;
+      bit [95:0] stray;
+      bit [95:0] seen;
+      bit [191:0] write_word;
+      bit [28:0] write_tag;
+      bit [28:0] read_tag;
+      longint at;
+      longint seen_offset;
+      int from_response;
+      int from_request;
+      int from_completion;
+      if (!set)
+        write_register(REG_CONTROL, 64'h3F, 1'b1);
+      read_register(REG_UNMATCHED, start);
+
+      // Time the completion against the write, both ports idle
+      stray = response_word(fresh_key(), 3'(random.range(0, 4)), random.next64());
+      write_word = tagged_packet(KIND_WRITE, REG_CONTROL, set ? 64'h3F : 64'h1F, write_tag);
+      from_response = response_log.size();
+      from_request = request_log.size();
+      from_completion = completion_log.size();
+      if (offset < 0) begin
+        completion_queue.push_back(stray);
+        wait_cycles(-offset);
+      end
+      push_request(write_word, TAG_DIRECTED);
+      push_request(tagged_packet(KIND_READ, REG_UNMATCHED, '0, read_tag), TAG_DIRECTED);
+      if (offset >= 0) begin
+        wait_cycles(offset);
+        completion_queue.push_back(stray);
+      end
+      expect_status(write_tag, from_response, STATUS_ACK, what, result);
+      expect_status(read_tag, from_response, STATUS_ACK, "read of unmatched behind the write", behind);
+      wait_response(response_key(stray), from_response, 500, seen, at);
+      if (seen != stray)
+        fail($sformatf("%s: unmatched completion went north as %h, expected %h unchanged", what, seen, stray));
+      drain(what);
+      seen_offset = completion_edge(stray, from_completion) - request_edge(write_word, from_request);
+      if (seen_offset != offset)
+        fail($sformatf("testbench: completion transferred %0d edges from the write, wanted %0d", seen_offset,
+                       offset));
+
+      // The count settles once the completion is through
+      wait_cycles(10);
+      read_register(REG_UNMATCHED, later);
+      if (later - start > 1)
+        fail($sformatf("%s: one unmatched completion moved unmatched from %0d to %0d", what, start, later));
+      counted[offset - SWEEP_FIRST] = later != start;
+      note($sformatf("%s, completion at offset %0d: unmatched %0d before, %0d right behind the write, %0d later",
+                     what, offset, start, behind, later));
+      if (set && behind != later)
+        fail($sformatf("%s, completion at %0d: read behind the write gave %0d, a later read %0d while frozen", what,
+                       offset, behind, later));
+      if (!set && behind > later)
+        fail($sformatf("%s, completion at %0d: read behind the write gave %0d, a later read %0d", what, offset,
+                       behind, later));
+      if (set)
+        write_register(REG_CONTROL, 64'h1F, 1'b1);
+    end
+  endtask
+
+  // Offset at which the sweep's outcome turns, after checking that it turns exactly once
+  function automatic int sweep_turn(sweep_t counted, bit first, string what);
+    int turn;
+    string pattern;
+    turn = SWEEP_LAST + 1;
+    pattern = "";
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      pattern = {pattern, counted[offset - SWEEP_FIRST] ? "1" : "0"};
+      if (counted[offset - SWEEP_FIRST] != first && turn > SWEEP_LAST)
+        turn = offset;
+      if (turn <= SWEEP_LAST && counted[offset - SWEEP_FIRST] == first)
+        fail($sformatf("%s: unmatched counted at offsets %0d to %0d as %s, which turns more than once", what,
+                       SWEEP_FIRST, SWEEP_LAST, pattern));
+    end
+    if (turn == SWEEP_FIRST || turn > SWEEP_LAST)
+      fail($sformatf("%s: unmatched counted at offsets %0d to %0d as %s, expected %0d then %0d", what, SWEEP_FIRST,
+                     SWEEP_LAST, pattern, first, !first));
+    note($sformatf("%s: unmatched counted at offsets %0d to %0d as %s", what, SWEEP_FIRST, SWEEP_LAST, pattern));
+    return turn;
+  endfunction
+
+  // Counter freeze: each counter's last event before and first event after the writes that set and clear
+  // bit 5, reads and refusals while frozen, then a reset while frozen in mid-traffic
+  task automatic test_freeze();
+    counter_values_t start;
+    counter_values_t counts;
+    counter_values_t held;
+    counter_values_t steps;
+    sweep_t counted;
+    bit [63:0] absorbed_behind;
+    bit [63:0] unmatched_behind;
+    bit [63:0] result;
+    bit [95:0] response;
+    int set_turn;
+    int clear_turn;
+    model.strict = 1'b1;
+    round_trip_min = 5;
+    round_trip_max = 8;
+    expect_control(64'h1F, "after reset");
+    read_counters(start);
+
+    // Counted: a waiting completion and a probe miss, then stream events up to the write of 0x3F
+    probe_episode("before the setting write");
+    write_amid(64'h3F, 1, 2, "setting write", absorbed_behind, unmatched_behind);
+    read_counters(counts);
+    steps = no_steps();
+    steps[REG_ABSORBED] = 1;
+    steps[REG_REPLAYED] = 2;
+    steps[REG_REFUSED] = 1;
+    steps[REG_RETRIED] = 1;
+    steps[REG_FULL_WAITS] = 1;
+    expect_steps(start, counts, steps, "up to the setting write");
+    if (absorbed_behind != counts[REG_ABSORBED] || unmatched_behind != counts[REG_UNMATCHED])
+      fail($sformatf("reads right behind the setting write gave absorbed %0d and unmatched %0d, later %0d and %0d",
+                     absorbed_behind, unmatched_behind, counts[REG_ABSORBED], counts[REG_UNMATCHED]));
+    expect_control(64'h3F, "0x3F written with the table on");
+    held = counts;
+
+    // Not counted while frozen: probe mode again, unmatched completions and refusals
+    probe_episode("frozen");
+    repeat (3) begin
+      bit [95:0] stray;
+      stray = response_word(fresh_key(), 3'(random.range(0, 4)), random.next64());
+      completion_queue.push_back(stray);
+      wait_completion_accepted(stray, 200);
+    end
+    write_register(REG_CONTROL, 64'h3D, 1'b0);
+    write_register(REG_CONTROL, {58'h3FF_FFFF_FFFF_FFFF, 6'h1D}, 1'b0);
+    write_register(REG_SEED_WEST, random.next64(), 1'b0);
+    write_register(REG_LAST + 1, random.next64(), 1'b0);
+    config_access(KIND_READ, REG_LAST + 1, '0, response);
+    config_access(4'd7, REG_CONTROL, 64'h1F, response);
+    if (response[66:64] != STATUS_REFUSED)
+      fail($sformatf("packet of kind 7 while frozen answered with status %0d", response[66:64]));
+    expect_control(64'h3F, "refused writes while frozen");
+    drain("frozen");
+    read_counters(counts);
+    expect_steps(held, counts, no_steps(), "frozen");
+    read_counters(counts);
+    expect_steps(held, counts, no_steps(), "read again while frozen");
+
+    // Counted again only behind the clearing write
+    write_amid(64'h1F, 1, 2, "clearing write", absorbed_behind, unmatched_behind);
+    read_counters(counts);
+    steps = no_steps();
+    steps[REG_ABSORBED] = 2;
+    steps[REG_REPLAYED] = 2;
+    steps[REG_REFUSED] = 2;
+    expect_steps(held, counts, steps, "behind the clearing write");
+    expect_control(64'h1F, "cleared");
+    start = counts;
+    probe_episode("after the clearing write");
+    read_counters(counts);
+    steps = no_steps();
+    steps[REG_REPLAYED] = 1;
+    steps[REG_RETRIED] = 1;
+    steps[REG_FULL_WAITS] = 1;
+    expect_steps(start, counts, steps, "after the clearing write");
+
+    // Unmatched completions around the edge of each write
+    unmatched_sweep(1'b1, counted);
+    set_turn = sweep_turn(counted, 1'b1, "setting write");
+    unmatched_sweep(1'b0, counted);
+    clear_turn = sweep_turn(counted, 1'b0, "clearing write");
+    if (clear_turn != set_turn)
+      fail($sformatf("the setting write leaves out unmatched completions from offset %0d, the clearing write counts from %0d",
+                     set_turn, clear_turn));
+
+    // Bit 5 with the table off, and the table turned on while frozen
+    write_register(REG_CONTROL, 64'h1E, 1'b1);
+    write_register(REG_CONTROL, 64'h3E, 1'b1);
+    expect_control(64'h3E, "frozen with the table off");
+    write_register(REG_CONTROL, 64'h3F, 1'b1);
+    read_counters(held);
+    expect_read_refused(REG_LAST + 1, "frozen after the table came on");
+    read_counters(counts);
+    expect_steps(held, counts, no_steps(), "table turned on while frozen");
+
+    // Reset while frozen, in mid-traffic, with a read of control as the first packet after it
+    model.strict = 1'b0;
+    round_trip_min = 10;
+    round_trip_max = 40;
+    repeat_percent = 2;
+    stray_percent = 1;
+    generator_retry_percent = 10;
+    generator_config_percent = 2;
+    generator_new_target = generator_new_issued + 600;
+    generator_on = 1'b1;
+    wait_cycles(1500);
+    generator_config_percent = 0;
+    generator_on = 1'b0;
+    read_counters(counts);
+    expect_steps(held, counts, no_steps(), "traffic while frozen");
+    generator_new_target = generator_new_issued + 200;
+    generator_on = 1'b1;
+    wait_cycles(300);
+    quiet_settings();
+    while (request_queue.size() > 0)
+      @(edge_done);
+    begin
+      bit [28:0] tag;
+      int from_response;
+      int from_request;
+      for (int i = 0; i < 4; i++)
+        release_queue.push_back(release_of(fresh_key(), random.range(1, 8)));
+      note("reset while frozen");
+      rst_drive = 1'b0;
+      wait_cycles(4);
+      from_response = response_log.size();
+      from_request = request_log.size();
+      push_request(tagged_packet(KIND_READ, REG_CONTROL, '0, tag), TAG_DIRECTED);
+      rst_drive = 1'b1;
+      while (!(reset_end_edge >= 0 && !in_reset && cycle == reset_end_edge + 4))
+        @(edge_done);
+      if (request_log.size() <= from_request || request_log[from_request].at != cycle ||
+          request_key(request_log[from_request].word) != tag)
+        fail("read of control not accepted on edge E+4 after the reset");
+      expect_status(tag, from_response, STATUS_ACK, "read of control after the reset", result);
+      if (result != 64'h1F)
+        fail($sformatf("control reads %h after a reset while frozen, expected 1f", result));
+    end
+    read_counters(counts);
+    for (int index = REG_ABSORBED; index <= REG_LAST; index++)
+      if (counts[index] != 0 && index != REG_UNMATCHED)
+        fail($sformatf("register %0d reads %0d after a reset while frozen", index, counts[index]));
+    drain("after the reset while frozen");
+    start = counts;
+    expect_read_refused(REG_LAST + 1, "after the reset while frozen");
+    read_counters(counts);
+    steps = no_steps();
+    steps[REG_REFUSED] = 1;
+    expect_steps(start, counts, steps, "counting after the reset while frozen");
+    finish_run();
+  endtask
+
   task automatic run_test();
     // Reset with nothing presented
     rst_drive = 1'b0;
@@ -3215,6 +3740,7 @@ module eot_tb;
       "reset": test_reset();
       "backpressure": test_backpressure();
       "counters": test_counters();
+      "freeze": test_freeze();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
   endtask
diff --git a/tests/config/tb_eot_config_freeze.sv b/tests/config/tb_eot_config_freeze.sv
new file mode 100644
index 0000000..09ec168
--- /dev/null
+++ b/tests/config/tb_eot_config_freeze.sv
@@ -0,0 +1,244 @@
+// Counter freeze of the configuration registers
+
+module tb_eot_config_freeze;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int CONTROL = 0;
+  localparam int ABSORBED = 3;
+  localparam int REPLAYED = 4;
+  localparam int UNMATCHED = 5;
+  localparam int REFUSED = 6;
+  localparam int RETRIED = 7;
+  localparam int FULL_WAITS = 8;
+
+  // Writes of control, all with ones above bit 5
+  localparam int SETTING = 0;
+  localparam int CLEARING = 1;
+  localparam int REFUSED_SETTING = 2;
+  localparam int REFUSED_CLEARING = 3;
+  localparam logic [63:0] FREEZE = '1;
+  localparam logic [63:0] THAW = 64'hFFFF_FFFF_FFFF_FFDF;
+
+  // Slice w0 off with the table on, so both are refused
+  localparam logic [63:0] FREEZE_REFUSED = 64'hFFFF_FFFF_FFFF_FFFD;
+  localparam logic [63:0] THAW_REFUSED = 64'hFFFF_FFFF_FFFF_FFDD;
+
+  logic        clk = 1'b0;
+  logic        reset_n = 1'b0;
+  logic        scan_en = 1'b0;
+  logic        execute = 1'b0;
+  logic        probe_mode = 1'b0;
+  logic        write = 1'b0;
+  logic [3:0]  index = '0;
+  logic [63:0] value = '0;
+  logic        refused;
+  logic [63:0] read_data;
+  logic        refuse_kind = 1'b0;
+  logic        absorbed_event = 1'b0;
+  logic [2:0]  replayed_events = '0;
+  logic        unmatched_event = 1'b0;
+  logic        retried_event = 1'b0;
+  logic        full_wait_event = 1'b0;
+  logic        table_on;
+  logic [3:0]  slice_on;
+  logic [63:0] seed_west;
+  logic [63:0] seed_east;
+  logic        drop;
+  logic        flush;
+
+  eot_config dut (.*);
+
+  always #0.5 clk = ~clk;
+
+  int passed = 0;
+  int failed = 0;
+  string fault = "";
+
+  function automatic string name_of(int counter);
+    case (counter)
+      ABSORBED: return "absorbed";
+      REPLAYED: return "replayed";
+      UNMATCHED: return "unmatched";
+      REFUSED: return "refused";
+      RETRIED: return "retried";
+      default: return "full_waits";
+    endcase
+  endfunction
+
+  function automatic string write_name(int kind);
+    case (kind)
+      SETTING: return "setting write";
+      CLEARING: return "clearing write";
+      REFUSED_SETTING: return "refused setting write";
+      default: return "refused clearing write";
+    endcase
+  endfunction
+
+  function automatic logic [63:0] write_value(int kind);
+    case (kind)
+      SETTING: return FREEZE;
+      CLEARING: return THAW;
+      REFUSED_SETTING: return FREEZE_REFUSED;
+      default: return THAW_REFUSED;
+    endcase
+  endfunction
+
+  function automatic void check(string what, logic [63:0] seen, logic [63:0] want);
+    if (seen === want) begin
+      passed++;
+      $display("ok    %s: %h", what, seen);
+    end else begin
+      failed++;
+      $display("FAIL  %s: read %h, expected %h", what, seen, want);
+      $error("%s: read %h, expected %h", what, seen, want);
+    end
+  endfunction
+
+  // Inputs change a fifth of a period after each edge
+  task automatic next_edge();
+    @(posedge clk);
+    #0.2;
+  endtask
+
+  // Value that the next edge reads, taken halfway through the cycle
+  task automatic sample(output logic [63:0] seen);
+    @(negedge clk);
+    seen = read_data;
+  endtask
+
+  task automatic apply_reset();
+    reset_n = 1'b0;
+    repeat (3)
+      next_edge();
+    reset_n = 1'b1;
+    next_edge();
+  endtask
+
+  // Raise or lower the event input of one counter
+  task automatic set_event(int counter, bit on);
+    case (counter)
+      ABSORBED: absorbed_event = on;
+      REPLAYED: replayed_events = 3'(on);
+      UNMATCHED: unmatched_event = on;
+      REFUSED: refuse_kind = on;
+      RETRIED: retried_event = on;
+      default: full_wait_event = on;
+    endcase
+  endtask
+
+  // Present a packet that takes effect on the next edge
+  task automatic present(bit is_write, int packet_index, logic [63:0] packet_value);
+    execute = 1'b1;
+    write = is_write;
+    index = 4'(packet_index);
+    value = packet_value;
+  endtask
+
+  // One event of a counter on edge W+offset, where W is the edge of a control write, and a read of the
+  // counter before every edge from W-2 to W+3 except W itself. An event counts when bit 5 was clear before
+  // its edge, and a read returns the events counted on the edges before its own.
+  // A refused write is itself the refusal on edge W, since its stage has one outcome, so no other packet's
+  // refusal is raised on that edge.
+  task automatic edge_case(int counter, int kind, int offset);
+    logic [63:0] seen;
+    bit frozen_ahead;
+    bit frozen_behind;
+    bit refused_write;
+    bit raised;
+    bit counted;
+    string where;
+    frozen_ahead = kind == CLEARING || kind == REFUSED_CLEARING;
+    refused_write = kind == REFUSED_SETTING || kind == REFUSED_CLEARING;
+    frozen_behind = refused_write ? frozen_ahead : kind == SETTING;
+    raised = !(counter == REFUSED && refused_write && offset == 0);
+    counted = offset <= 0 ? !frozen_ahead : !frozen_behind;
+    if (fault == "wrong_freeze" && kind == SETTING && offset == 0)
+      counted = 1'b0;
+    where = $sformatf("%s, event on edge W%s%0d of a %s", name_of(counter), offset < 0 ? "-" : "+",
+                      offset < 0 ? -offset : offset, write_name(kind));
+
+    apply_reset();
+    if (frozen_ahead) begin
+      present(1'b1, CONTROL, FREEZE);
+      next_edge();
+    end
+    present(1'b0, counter, '0);
+    next_edge();
+
+    for (int step = -2; step <= 3; step++) begin
+      logic [63:0] want;
+      set_event(counter, step == offset && raised);
+      if (step == 0)
+        present(1'b1, CONTROL, write_value(kind));
+      else
+        present(1'b0, counter, '0);
+      sample(seen);
+      if (step == 0) begin
+        check($sformatf("%s, control before the write", where), seen, frozen_ahead ? 64'h3F : 64'h1F);
+        check($sformatf("%s, write refused", where), 64'(refused), 64'(refused_write));
+      end else begin
+        want = 64'(raised && counted && offset < step);
+        if (counter == REFUSED && refused_write && !frozen_ahead && step > 0)
+          want++;
+        check($sformatf("%s, read on edge W%s%0d", where, step < 0 ? "-" : "+", step < 0 ? -step : step), seen,
+              want);
+      end
+      next_edge();
+    end
+    set_event(counter, 1'b0);
+    present(1'b0, CONTROL, '0);
+    sample(seen);
+    check($sformatf("%s, control after the write", where), seen, frozen_behind ? 64'h3F : 64'h1F);
+    execute = 1'b0;
+  endtask
+
+  initial begin
+    logic [63:0] seen;
+    void'($value$plusargs("fault=%s", fault));
+    if (fault != "")
+      $display("fault case %s", fault);
+
+    // Each counter's event on the edge before, on and after each kind of control write
+    for (int kind = SETTING; kind <= REFUSED_CLEARING; kind++) begin
+      $display("events around the %s", write_name(kind));
+      for (int counter = ABSORBED; counter <= FULL_WAITS; counter++)
+        for (int offset = -1; offset <= 1; offset++)
+          edge_case(counter, kind, offset);
+    end
+
+    // Reset clears bit 5, and counting starts again from zero
+    $display("reset while frozen");
+    apply_reset();
+    present(1'b1, CONTROL, FREEZE);
+    next_edge();
+    for (int counter = ABSORBED; counter <= FULL_WAITS; counter++)
+      set_event(counter, 1'b1);
+    present(1'b0, ABSORBED, '0);
+    next_edge();
+    reset_n = 1'b0;
+    next_edge();
+    reset_n = 1'b1;
+    present(1'b0, CONTROL, '0);
+    sample(seen);
+    check("control after a reset while frozen", seen, 64'h1F);
+    next_edge();
+    for (int counter = ABSORBED; counter <= FULL_WAITS; counter++)
+      set_event(counter, 1'b0);
+    for (int counter = ABSORBED; counter <= FULL_WAITS; counter++) begin
+      present(1'b0, counter, '0);
+      sample(seen);
+      check($sformatf("%s after a reset while frozen", name_of(counter)), seen, 64'd1);
+    end
+    execute = 1'b0;
+
+    $display("%0d passed, %0d failed", passed, failed);
+    if (failed == 0)
+      $display("CONFIG FREEZE PASS");
+    else
+      $display("CONFIG FREEZE FAIL");
+    $finish;
+  end
+
+endmodule
