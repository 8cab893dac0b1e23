diff --git a/design.json b/design.json
index 892ad2a..6852324 100644
--- a/design.json
+++ b/design.json
@@ -59,7 +59,8 @@
       "+test=config",
       "+test=sliceoff",
       "+test=reset",
-      "+test=backpressure"
+      "+test=backpressure",
+      "+test=counters"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/eot_ref_model.sv b/tb/eot_ref_model.sv
index 8b26666..115fee4 100644
--- a/tb/eot_ref_model.sv
+++ b/tb/eot_ref_model.sv
@@ -21,6 +21,9 @@ package eot_ref_pkg;
   localparam int REG_REPLAYED = 4;
   localparam int REG_UNMATCHED = 5;
   localparam int REG_REFUSED = 6;
+  localparam int REG_RETRIED = 7;
+  localparam int REG_FULL_WAITS = 8;
+  localparam int REG_LAST = REG_FULL_WAITS;
   localparam bit [4:0] CONTROL_RESET = 5'h1F;
   localparam bit [63:0] SEED_WEST_RESET = 64'h9E3779B97F4A7C15;
   localparam bit [63:0] SEED_EAST_RESET = 64'hC2B2AE3D27D4EB4F;
@@ -31,6 +34,12 @@ package eot_ref_pkg;
   localparam int SETS = 256;
   localparam int WAYS = 4;
 
+  // Cycles from a delete's release to its way being free for a completion, at most
+  localparam longint FREE_SETTLE_CYCLES = 24;
+
+  // Cycles from the release that lets the last waiting completion in to the end of probe mode, at most
+  localparam longint PROBE_END_CYCLES = 12;
+
   // Word fields
   function automatic bit [28:0] request_key(bit [191:0] word);
     return word[183:155];
@@ -92,7 +101,8 @@ package eot_ref_pkg;
     PHASE_SOUTH,
     PHASE_BLOCKED,
     PHASE_PLACING,
-    PHASE_PROBE
+    PHASE_PROBE,
+    PHASE_UNDECIDED
   } phase_e;
 
   // State of one key as the table should hold it
@@ -157,13 +167,21 @@ package eot_ref_pkg;
     longint ambiguous_open;
     longint unmatched;
     longint refused;
+    longint definite_retried;
+    longint ambiguous_retried;
+    longint retried_open;
+    longint full_waits;
+    longint full_waits_possible;
 
     // Table contents
     eot_key_state keys[bit [28:0]];
     bit [WAYS-1:0] valid_ways[4][SETS];
+    longint freed_at[4][SETS];
     bit tie_east;
     int tracker_used;
     bit probe_busy;
+    longint probe_ended_at;
+    bit [191:0] undecided_word[bit [28:0]];
     eot_key_state blocked[$];
     eot_key_state in_flight[bit [28:0]];
 
@@ -211,13 +229,22 @@ package eot_ref_pkg;
       ambiguous_open = 0;
       unmatched = 0;
       refused = 0;
+      definite_retried = 0;
+      ambiguous_retried = 0;
+      retried_open = 0;
+      full_waits = 0;
+      full_waits_possible = 0;
       keys.delete();
       in_flight.delete();
-      foreach (valid_ways[slice, set])
+      foreach (valid_ways[slice, set]) begin
         valid_ways[slice][set] = '0;
+        freed_at[slice][set] = -1000;
+      end
       tie_east = 1'b0;
       tracker_used = 0;
       probe_busy = 1'b0;
+      probe_ended_at = -1000;
+      undecided_word.delete();
       blocked.delete();
       south_expected.delete();
       south_table_on.delete();
@@ -290,6 +317,7 @@ package eot_ref_pkg;
     function void close_optional();
       optional.delete();
       ambiguous_open = 0;
+      retried_open = 0;
     endfunction
 
     function bit drained();
@@ -306,6 +334,10 @@ package eot_ref_pkg;
       return definite_replayed + ambiguous_replayed;
     endfunction
 
+    function longint retried_now();
+      return definite_retried + ambiguous_retried;
+    endfunction
+
     // Request accepted on the north port
     function void request(bit [191:0] word, longint cycle);
       stream_item_t item;
@@ -404,6 +436,12 @@ package eot_ref_pkg;
             acknowledge(word, 64'(32'(item.unmatched)), 64'(32'(item.unmatched)), 1'b1,
                         "read unmatched");
           REG_REFUSED: acknowledge(word, 64'(32'(refused)), 64'(32'(refused)), 1'b0, "read refused");
+          REG_RETRIED:
+            acknowledge(word, 64'(32'(retried_now())), 64'(32'(retried_now() + retried_open)), 1'b0,
+                        "read retried");
+          REG_FULL_WAITS:
+            acknowledge(word, 64'(32'(full_waits)), 64'(32'(full_waits + full_waits_possible)), 1'b0,
+                        "read full_waits");
           default: refuse(word, "read of an unknown index");
         endcase
       end else begin
@@ -475,6 +513,7 @@ package eot_ref_pkg;
       bit [28:0] key;
       eot_key_state state;
       bit use_probe;
+      bit late_probe;
       key = request_key(word);
       if (!table_on()) begin
         south_expected.push_back(word);
@@ -487,6 +526,17 @@ package eot_ref_pkg;
         return;
       end
       use_probe = blocked.size() > 0 && (tracker_used >= TRACKER_ENTRIES || misses_waiting() > REQUEST_FIFO_SLOTS);
+
+      // Probe mode ends some cycles after the model lets the completion in, so a new key that cannot enter
+      // the tracker just then is either answered with status 5 or waits for an entry and goes south
+      late_probe = blocked.size() == 0 && now - probe_ended_at <= PROBE_END_CYCLES &&
+                   (tracker_used >= TRACKER_ENTRIES || misses_waiting() > REQUEST_FIFO_SLOTS);
+      if (late_probe && !state.stored) begin
+        count_lookup(key);
+        undecided_word[key] = word;
+        enter_flight(state, PHASE_UNDECIDED, cycle);
+        return;
+      end
       if (use_probe && probe_busy)
         error($sformatf("key %h: probe entry already busy (testbench sequence)", key));
       count_lookup(key);
@@ -500,6 +550,7 @@ package eot_ref_pkg;
         expect_response(state.word);
         enter_flight(state, PHASE_HIT, cycle);
       end else if (use_probe) begin
+        definite_retried++;
         expect_response(response_word(key, STATUS_RETRY, '0));
         enter_flight(state, PHASE_PROBE, cycle);
       end else begin
@@ -541,6 +592,7 @@ package eot_ref_pkg;
           else begin
             ambiguous_total++;
             ambiguous_open++;
+            retried_open++;
             expect_optional(response_word(state.key, STATUS_RETRY, '0), 1);
           end
         end
@@ -582,8 +634,10 @@ package eot_ref_pkg;
       if (!state.stored)
         return;
       state.stored = 1'b0;
-      if (state.slice >= 0)
+      if (state.slice >= 0) begin
         valid_ways[state.slice][state.set][state.way] = 1'b0;
+        freed_at[state.slice][state.set] = now;
+      end
       state.slice = -1;
       retry_blocked();
     endfunction
@@ -593,16 +647,18 @@ package eot_ref_pkg;
       while (blocked.size() > 0) begin
         eot_key_state state;
         state = blocked[0];
-        if (!place(state))
+        if (!place(state, 1'b0))
           break;
         void'(blocked.pop_front());
         state.phase = PHASE_PLACING;
         expect_response(state.word);
+        if (blocked.size() == 0)
+          probe_ended_at = now;
       end
     endfunction
 
     // Choose the less loaded candidate set, alternating on a tie
-    function bit place(eot_key_state state);
+    function bit place(eot_key_state state, bit arriving);
       int slice[2];
       int set[2];
       int west;
@@ -614,10 +670,17 @@ package eot_ref_pkg;
       if (west == WAYS && east == WAYS) begin
         if (strict)
           return 1'b0;
+        full_waits_possible++;
         state.stored = 1'b1;
         state.slice = -1;
         return 1'b1;
       end
+
+      // A way freed in the last few cycles may not be free yet in the slice, so the completion may
+      // still find both sets full and wait once
+      if (arriving && west + int'(now - freed_at[slice[0]][set[0]] < FREE_SETTLE_CYCLES) >= WAYS &&
+          east + int'(now - freed_at[slice[1]][set[1]] < FREE_SETTLE_CYCLES) >= WAYS)
+        full_waits_possible++;
       if (west < east)
         side = 0;
       else if (east < west)
@@ -643,6 +706,10 @@ package eot_ref_pkg;
       bit [191:0] want;
       bit on;
       now = cycle;
+      if (undecided_word.exists(request_key(word))) begin
+        go_south_late(word);
+        return;
+      end
       if (south_expected.size() == 0 && barrier)
         resolve();
       if (south_expected.size() == 0) begin
@@ -667,6 +734,21 @@ package eot_ref_pkg;
       end
     endfunction
 
+    // A key that probe mode just missed took a tracker entry and went south
+    function void go_south_late(bit [191:0] word);
+      eot_key_state state;
+      bit [28:0] key;
+      key = request_key(word);
+      if (undecided_word[key] !== word)
+        error($sformatf("key %h sent south as %h, accepted as %h", key, word, undecided_word[key]));
+      undecided_word.delete(key);
+      state = keys[key];
+      tracker_used++;
+      state.held_south++;
+      state.await_completion = 1'b1;
+      state.phase = PHASE_SOUTH;
+    endfunction
+
     // Completion accepted on the south port
     function void completion(bit [95:0] word, longint cycle);
       bit [28:0] key;
@@ -684,11 +766,12 @@ package eot_ref_pkg;
         state.word = word;
         expect_optional(word, state.pending_optional);
         state.pending_optional = 0;
-        if (place(state)) begin
+        if (place(state, 1'b1)) begin
           if (state.phase == PHASE_SOUTH)
             state.phase = PHASE_PLACING;
           expect_response(word);
         end else begin
+          full_waits++;
           state.phase = PHASE_BLOCKED;
           blocked.push_back(state);
           if (barrier)
@@ -717,6 +800,15 @@ package eot_ref_pkg;
                           word[66:64], word[63:0]));
         return;
       end
+      if (status == STATUS_RETRY && undecided_word.exists(response_key(word))) begin
+        eot_key_state state;
+        state = keys[response_key(word)];
+        undecided_word.delete(state.key);
+        definite_retried++;
+        state.probe = 1'b1;
+        leave_flight(state);
+        return;
+      end
       matched = match_response(word);
       if (!matched && barrier) begin
         resolve();
@@ -761,6 +853,11 @@ package eot_ref_pkg;
         optional[word]--;
         ambiguous_replayed++;
         ambiguous_open--;
+        if (word[66:64] == STATUS_RETRY) begin
+          ambiguous_retried++;
+          if (retried_open > 0)
+            retried_open--;
+        end
         return 1'b1;
       end
       return 1'b0;
@@ -789,7 +886,8 @@ package eot_ref_pkg;
       foreach (in_flight[key]) begin
         eot_key_state state;
         state = in_flight[key];
-        if (state.phase == PHASE_MISS || state.phase == PHASE_SOUTH || state.phase == PHASE_BLOCKED)
+        if (state.phase == PHASE_MISS || state.phase == PHASE_SOUTH || state.phase == PHASE_BLOCKED ||
+            state.phase == PHASE_UNDECIDED)
           error($sformatf("configuration packet took effect while key %h was still in flight", key));
         else
           finished.push_back(state);
diff --git a/tb/eot_tb.sv b/tb/eot_tb.sv
index 4c4a914..2ae98f4 100644
--- a/tb/eot_tb.sv
+++ b/tb/eot_tb.sv
@@ -448,7 +448,7 @@ module eot_tb;
     while (request_queue.size() < 2) begin
       if (generator_config_percent > 0 && random.chance(generator_config_percent)) begin
         config_tag++;
-        push_request(config_word(KIND_READ, random.range(0, 6), 29'(config_tag), random.next64(), random),
+        push_request(config_word(KIND_READ, random.range(0, REG_LAST), 29'(config_tag), random.next64(), random),
                      TAG_DIRECTED);
       end else if (generator_retry_percent > 0 && random.chance(generator_retry_percent) && generate_retry()) begin
       end else if (generator_new_issued < generator_new_target &&
@@ -764,7 +764,7 @@ module eot_tb;
   task automatic read_register(int index, output bit [63:0] value);
     bit [95:0] response;
     config_access(KIND_READ, index, '0, response);
-    if (response[66:64] != (index <= REG_REFUSED ? STATUS_ACK : STATUS_REFUSED))
+    if (response[66:64] != (index <= REG_LAST ? STATUS_ACK : STATUS_REFUSED))
       fail($sformatf("read of register %0d answered with status %0d", index, response[66:64]));
     value = response[63:0];
   endtask
@@ -781,7 +781,7 @@ module eot_tb;
 
   task automatic read_all_registers(string what);
     bit [63:0] value;
-    for (int index = 0; index <= REG_REFUSED; index++)
+    for (int index = 0; index <= REG_LAST; index++)
       read_register(index, value);
     note($sformatf("%s: registers read back", what));
   endtask
@@ -2570,13 +2570,20 @@ module eot_tb;
 
     // Unknown indices and read-only registers
     for (int index = 0; index < 16; index++) begin
-      if (index > REG_REFUSED)
+      if (index > REG_LAST)
         config_access(KIND_READ, index, random.next64(), response);
       if (index >= REG_ABSORBED)
         write_register(index, random.next64(), 1'b0);
     end
     note("reads of unknown indices and writes of read-only registers refused");
 
+    // Both new counters can be read and never written, and index 9 is refused both ways
+    for (int index = REG_RETRIED; index <= REG_LAST + 1; index++) begin
+      read_register(index, value);
+      write_register(index, random.next64(), 1'b0);
+    end
+    note("retried and full_waits read back, their writes and both accesses of index 9 refused");
+
     // Kinds other than atomic, write and read
     for (int kind = 0; kind < 16; kind++) begin
       if (kind >= 1 && kind <= 3)
@@ -2943,6 +2950,248 @@ module eot_tb;
     finish_run();
   endtask
 
+  // Counter values, indexed by register
+  typedef longint counter_values_t[REG_LAST + 1];
+
+  // Read every counter; the model checks each read
+  task automatic read_counters(output counter_values_t counts);
+    bit [63:0] value;
+    for (int index = 0; index <= REG_LAST; index++)
+      counts[index] = 0;
+    for (int index = REG_ABSORBED; index <= REG_LAST; index++) begin
+      read_register(index, value);
+      counts[index] = longint'(value);
+    end
+  endtask
+
+  // Compare how far each counter moved with the steps expected
+  task automatic expect_steps(counter_values_t earlier, counter_values_t later, counter_values_t steps,
+                              string what);
+    string names[REG_LAST + 1];
+    names = '{"control", "seed_west", "seed_east", "absorbed", "replayed", "unmatched", "refused", "retried",
+              "full_waits"};
+    for (int index = REG_ABSORBED; index <= REG_LAST; index++)
+      if (later[index] - earlier[index] != steps[index])
+        fail($sformatf("%s: %s moved from %0d to %0d, expected a step of %0d", what, names[index], earlier[index],
+                       later[index], steps[index]));
+    note($sformatf("%s: absorbed %0d, replayed %0d, unmatched %0d, refused %0d, retried %0d, full_waits %0d", what,
+                   later[REG_ABSORBED], later[REG_REPLAYED], later[REG_UNMATCHED], later[REG_REFUSED],
+                   later[REG_RETRIED], later[REG_FULL_WAITS]));
+  endtask
+
+  function automatic counter_values_t no_steps();
+    counter_values_t steps;
+    foreach (steps[i])
+      steps[i] = 0;
+    return steps;
+  endfunction
+
+  // A read that waits in probe mode is refused
+  task automatic expect_read_refused(int index, string what);
+    bit [95:0] response;
+    config_access(KIND_READ, index, '0, response);
+    if (response[66:64] != STATUS_REFUSED || response[63:0] != 0)
+      fail($sformatf("%s: read of register %0d answered with status %0d and %h, expected status 7 and zero",
+                     what, index, response[66:64], response[63:0]));
+  endtask
+
+  // Send a key south, hold its completion back, then let the completion wait on the full sets
+  task automatic block_completion(bit [28:0] key, int extra_edges, string what);
+    bit [95:0] completion;
+    send_south(key, completion);
+    completion_queue.push_back(completion);
+    wait_completion_accepted(completion, 200);
+    wait_cycles(20);
+    expect_completion_waits(key, 60 + extra_edges, what);
+  endtask
+
+  // Probe misses, duplicates and waiting completions, each counted once; then a reset in mid-count
+  task automatic test_counters();
+    localparam int ROUNDS = 6;
+    counter_values_t start;
+    counter_values_t counts;
+    counter_values_t steps;
+    eot_key_solver solver;
+    bit [28:0] members[9];
+    bit [95:0] words[9];
+    bit [28:0] waiting[$];
+    bit [28:0] held[$];
+    bit [28:0] probe_key;
+    bit [95:0] seen;
+    bit [95:0] held_completion;
+    longint at;
+    int unsigned next;
+    int from_response;
+    int from_south;
+    int answered_after;
+    int probe_misses;
+    model.strict = 1'b1;
+    round_trip_min = 5;
+    round_trip_max = 8;
+    read_counters(start);
+    expect_steps(start, start, no_steps(), "after reset");
+    if (start[REG_RETRIED] != 0 || start[REG_FULL_WAITS] != 0)
+      fail("retried or full_waits not zero after reset");
+
+    // Fill one pair of sets, then the tracker with misses held at the atomic unit
+    fill_family(members, words, solver, next);
+    read_counters(start);
+    atomic_hold = 1'b1;
+    repeat (TRACKER_ENTRIES - 1) begin
+      held.push_back(key_apart(members[0]));
+      push_atomic(held[held.size() - 1]);
+    end
+    wait_cycles(300);
+
+    // The completion waits and queries its sets again and again
+    waiting.push_back(next_member(solver, next));
+    block_completion(waiting[0], 100, "first waiting completion");
+    note("tracker full and one completion waiting: probe mode");
+
+    // Counter reads in probe mode are refused
+    expect_read_refused(REG_RETRIED, "probe mode");
+    expect_read_refused(REG_FULL_WAITS, "probe mode");
+
+    // A stored key is replayed through the probe entry, and a back-to-back duplicate of a new key is absorbed
+    expect_replay(members[7], words[7]);
+    probe_key = fresh_key();
+    from_response = response_log.size();
+    push_atomic(probe_key);
+    push_atomic(probe_key);
+    wait_response(probe_key, from_response, 500, seen, at);
+    wait_cycles(30);
+    if (seen != response_word(probe_key, STATUS_RETRY, '0) || responses_for(probe_key, from_response) != 1)
+      fail("new key and its duplicate in probe mode not answered with one status 5");
+    note("probe mode: stored key replayed, new key and its absorbed duplicate answered with one status 5");
+
+    // Each round presents a new key a little later after the release that ends probe mode, so that the
+    // probe miss is answered around the edge at which the waiting completion goes in
+    answered_after = 0;
+    probe_misses = 0;
+    for (int round = 0; round < ROUNDS; round++) begin
+      bit [95:0] placed;
+      bit [191:0] word;
+      longint ready_edge;
+      longint probe_edge;
+      longint request_edge;
+      longint release_edge;
+      int from_release;
+      probe_key = fresh_key();
+      word = atomic_word(probe_key, random);
+      from_response = response_log.size();
+      from_south = south_log.size();
+      from_release = release_log.size();
+      release_queue.push_back(release_of(members[round]));
+      if (round > 0) begin
+        wait_release_count(releases_accepted + 1, 200);
+        wait_cycles(round - 1);
+      end
+      push_request(word, TAG_DIRECTED);
+      wait_request_accepted(word, request_edge);
+      release_edge = release_log[from_release].at;
+      ready_edge = seen_s_cmp_ready ? cycle : -1;
+      for (int waited = 0; waited < 500 && (responses_for(waiting[round], from_response) == 0 ||
+                                            (responses_for(probe_key, from_response) == 0 &&
+                                             south_for(probe_key, from_south) == 0)); waited++) begin
+        @(edge_done);
+        if (ready_edge < 0 && seen_s_cmp_ready)
+          ready_edge = cycle;
+      end
+      wait_response(waiting[round], from_response, 0, placed, at);
+      if (ready_edge < 0)
+        fail($sformatf("round %0d: s_cmp_ready stayed low after the release", round));
+
+      // The new key is answered with status 5, or goes south if probe mode had already ended
+      if (south_for(probe_key, from_south) > 0) begin
+        completion_queue.push_back(atomic_take(probe_key));
+        wait_response(probe_key, from_response, 500, seen, at);
+        note($sformatf("round %0d: key accepted on edge +%0d went south, s_cmp_ready rose on edge +%0d", round,
+                       request_edge - release_edge, ready_edge - release_edge));
+        continue;
+      end
+      wait_response(probe_key, from_response, 0, seen, probe_edge);
+      if (seen != response_word(probe_key, STATUS_RETRY, '0))
+        fail($sformatf("round %0d: probe miss answered with %h, expected status 5", round, seen));
+      probe_misses++;
+      note($sformatf("round %0d: key accepted on edge +%0d, s_cmp_ready rose on edge +%0d, status 5 on edge +%0d",
+                     round, request_edge - release_edge, ready_edge - release_edge, probe_edge - release_edge));
+      if (probe_edge > ready_edge + 1)
+        answered_after++;
+
+      // The next completion waits on the refilled sets
+      if (round + 1 < ROUNDS) begin
+        waiting.push_back(next_member(solver, next));
+        block_completion(waiting[round + 1], 3 * round, $sformatf("waiting completion %0d", round + 1));
+      end
+    end
+    note($sformatf("%0d of %0d new keys answered with status 5, %0d of them after s_cmp_ready rose", probe_misses,
+                   ROUNDS, answered_after));
+    if (answered_after == 0)
+      fail("no probe miss was answered after its waiting completion went in");
+
+    // Return the held completions, then read every counter
+    atomic_hold = 1'b0;
+    drain("held misses");
+    read_counters(counts);
+    steps = no_steps();
+    steps[REG_ABSORBED] = 1;
+    steps[REG_REPLAYED] = 1;
+    steps[REG_REFUSED] = 2;
+    steps[REG_RETRIED] = probe_misses + 1;
+    steps[REG_FULL_WAITS] = ROUNDS;
+    expect_steps(start, counts, steps, "probe mode");
+
+    // Turning the table off and on keeps every counter
+    start = counts;
+    write_register(REG_CONTROL, 64'h1E, 1'b1);
+    read_counters(counts);
+    expect_steps(start, counts, no_steps(), "table off");
+    write_register(REG_CONTROL, 64'h1F, 1'b1);
+    read_counters(counts);
+    expect_steps(start, counts, no_steps(), "table on again");
+
+    // Full sets again, with the request FIFO full this time
+    fill_family(members, words, solver, next);
+    block_completion(members[8], 0, "completion before the reset");
+    send_south(key_apart(members[0]), held_completion);
+    south_ready_force = 0;
+    repeat (REQUEST_FIFO_SLOTS + 1)
+      push_atomic(key_apart(members[0]));
+    wait_cycles(60);
+
+    // Reset while a probe miss is looked up and the completion waits
+    begin
+      bit [191:0] word;
+      probe_key = fresh_key();
+      word = atomic_word(probe_key, random);
+      from_south = south_log.size();
+      from_response = response_log.size();
+      push_request(word, TAG_DIRECTED);
+      wait_request_accepted(word, at);
+    end
+    wait_cycles(2);
+    note("reset with a probe miss in its lookup and a completion waiting");
+    apply_reset(4);
+    south_ready_force = 1;
+    read_counters(counts);
+    for (int index = REG_ABSORBED; index <= REG_LAST; index++)
+      if (counts[index] != 0)
+        fail($sformatf("register %0d reads %0d after the reset", index, counts[index]));
+    note("first reads after the reset: every counter is zero");
+    drain("after the reset");
+    if (south_for(probe_key, from_south) != 0 || responses_for(probe_key, from_response) != 0)
+      fail("probe miss cut by the reset answered or sent south");
+
+    // Counting starts again from zero
+    start = counts;
+    expect_read_refused(REG_LAST + 1, "after the reset");
+    read_counters(counts);
+    steps = no_steps();
+    steps[REG_REFUSED] = 1;
+    expect_steps(start, counts, steps, "first count after the reset");
+    finish_run();
+  endtask
+
   task automatic run_test();
     // Reset with nothing presented
     rst_drive = 1'b0;
@@ -2965,6 +3214,7 @@ module eot_tb;
       "sliceoff": test_slice_off();
       "reset": test_reset();
       "backpressure": test_backpressure();
+      "counters": test_counters();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
   endtask
diff --git a/tests/config/tb_eot_config_wrap.sv b/tests/config/tb_eot_config_wrap.sv
new file mode 100644
index 0000000..529faac
--- /dev/null
+++ b/tests/config/tb_eot_config_wrap.sv
@@ -0,0 +1,202 @@
+// Counter wrap of the configuration registers
+
+module tb_eot_config_wrap;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int ABSORBED = 3;
+  localparam int REPLAYED = 4;
+  localparam int UNMATCHED = 5;
+  localparam int REFUSED = 6;
+  localparam int RETRIED = 7;
+  localparam int FULL_WAITS = 8;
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
+  // Force takes a static value, so a deposit goes through this variable
+  logic [31:0] deposit_value;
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
+  // Deposit a value into one counter between two edges
+  task automatic deposit(int counter, logic [31:0] start);
+    deposit_value = start;
+    case (counter)
+      ABSORBED: force dut.absorbed = deposit_value;
+      REPLAYED: force dut.replayed = deposit_value;
+      UNMATCHED: force dut.unmatched = deposit_value;
+      REFUSED: force dut.refusals = deposit_value;
+      RETRIED: force dut.retried = deposit_value;
+      default: force dut.full_waits = deposit_value;
+    endcase
+    #0.1;
+    case (counter)
+      ABSORBED: release dut.absorbed;
+      REPLAYED: release dut.replayed;
+      UNMATCHED: release dut.unmatched;
+      REFUSED: release dut.refusals;
+      RETRIED: release dut.retried;
+      default: release dut.full_waits;
+    endcase
+  endtask
+
+  // Four events from 2^32 - 3: each read returns the events of the cycles before its own, wraps to zero
+  // and reads zero above bit 31
+  task automatic check_wrap(int counter);
+    logic [63:0] seen;
+    logic [31:0] want;
+    $display("wrap of %s", name_of(counter));
+    apply_reset();
+    deposit(counter, 32'hFFFF_FFFD);
+    index = 4'(counter);
+    execute = 1'b1;
+    write = 1'b0;
+    want = 32'hFFFF_FFFD;
+    for (int step = 0; step < 7; step++) begin
+      logic [31:0] expected;
+      expected = want;
+      if (fault == "wrong_wrap" && counter == RETRIED && want == 0)
+        expected = 32'd1;
+      set_event(counter, step < 4);
+      sample(seen);
+      check($sformatf("%s read %0d", name_of(counter), step), seen, {32'd0, expected});
+      next_edge();
+      if (step < 4)
+        want = want + 32'd1;
+    end
+    set_event(counter, 1'b0);
+    execute = 1'b0;
+  endtask
+
+  initial begin
+    logic [63:0] seen;
+    void'($value$plusargs("fault=%s", fault));
+    if (fault != "")
+      $display("fault case %s", fault);
+
+    // Wrap of both new counters and of one with a pending step
+    check_wrap(RETRIED);
+    check_wrap(FULL_WAITS);
+    check_wrap(ABSORBED);
+
+    // Refusals by index, with the table on
+    $display("refusals by index");
+    apply_reset();
+    value = 64'h1F;
+    for (int i = 0; i < 16; i++) begin
+      index = 4'(i);
+      write = 1'b1;
+      #0.1;
+      check($sformatf("write of index %0d refused", i), 64'(refused), 64'(i != 0));
+      write = 1'b0;
+      #0.1;
+      check($sformatf("read of index %0d refused", i), 64'(refused), 64'(i > FULL_WAITS));
+    end
+
+    // Reset clears every counter
+    $display("reset of every counter");
+    for (int counter = ABSORBED; counter <= FULL_WAITS; counter++)
+      deposit(counter, 32'h8000_0000 + 32'(counter));
+    for (int counter = ABSORBED; counter <= FULL_WAITS; counter++) begin
+      index = 4'(counter);
+      sample(seen);
+      check($sformatf("%s before reset", name_of(counter)), seen, 64'h8000_0000 + 64'(counter));
+    end
+    apply_reset();
+    for (int counter = ABSORBED; counter <= FULL_WAITS; counter++) begin
+      index = 4'(counter);
+      sample(seen);
+      check($sformatf("%s after reset", name_of(counter)), seen, '0);
+    end
+
+    $display("%0d passed, %0d failed", passed, failed);
+    if (failed == 0)
+      $display("CONFIG WRAP PASS");
+    else
+      $display("CONFIG WRAP FAIL");
+    $finish;
+  end
+
+endmodule
