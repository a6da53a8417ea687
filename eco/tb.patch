diff --git a/model/hqs_model.sv b/model/hqs_model.sv
index 68cd80c..f42f7cb 100644
--- a/model/hqs_model.sv
+++ b/model/hqs_model.sv
@@ -285,6 +285,7 @@ package hqs_model_pkg;
     longint class_commands [SESSIONS * CLASSES];
     bit expect_committed_only;
     longint restarted_at;
+    bit [23:0] timestamp_start;
 
     function new(int port);
       this.port = port;
@@ -314,6 +315,7 @@ package hqs_model_pkg;
       enable_changed_at = 0;
       expect_committed_only = 0;
       restarted_at = 0;
+      timestamp_start = '0;
       clear_backlog();
       clear_statistics(0);
     endfunction
@@ -427,6 +429,13 @@ package hqs_model_pkg;
       return -1;
     endfunction
 
+    // Tick of the slice's timestamp, which starts at timestamp_start with
+    // each core reset. The slice leaves the reset a few cycles after the
+    // pin, so its count can trail this by a tick.
+    function bit [23:0] timestamp(longint now);
+      return 24'(longint'(timestamp_start) + (now - restarted_at) / TICK_CYCLES);
+    endfunction
+
     function bit recently_changed(int n, longint now);
       return now - changed_at[n] < 1024;
     endfunction
diff --git a/tb/hqs_tb.sv b/tb/hqs_tb.sv
index 829e92d..e3069d7 100644
--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -94,6 +94,7 @@ module hqs_tb;
   // Bench state
   real period_ns = 0.87;
   string test_name = "workload";
+  string then_name = "";
   int seed = 1;
   longint cycle = 0;
   longint watchdog_cycles = 60000;
@@ -144,6 +145,16 @@ module hqs_tb;
   int slot_last_session [PORTS];
   int slot_last_class [PORTS];
   int slot_pairs [PORTS];
+  int inflight_port = -1;
+  int inflight_session = -1;
+  longint inflight_command_at = -1;
+  int inflight_last_session [2];
+  int inflight_last_class [2];
+  bit inflight_last_pass [2];
+  longint inflight_last_at [2];
+  longint inflight_served_at [CLASSES];
+  longint inflight_recorded_at [CLASSES];
+  int weight_rule_slots = 0;
 
   // Clock and configuration phase
   initial begin
@@ -245,6 +256,9 @@ module hqs_tb;
           qm.command(port, int'(data[44:34]), int'(data[33:32]), int'(data[31:18]), cycle);
           mac[port].command(int'(data[31:18]), cycle);
         end
+        if (port == inflight_port) begin
+          note_inflight_command(int'(data[44:34]), int'(data[33:32]), data[17]);
+        end
       end
     end
   endfunction
@@ -267,6 +281,23 @@ module hqs_tb;
     slot_last_class[port] = class_index;
   endfunction
 
+  // Commands of the port that the in-flight run watches
+  function automatic void note_inflight_command(int session, int class_index, bit pass);
+    inflight_last_session[1] = inflight_last_session[0];
+    inflight_last_class[1] = inflight_last_class[0];
+    inflight_last_pass[1] = inflight_last_pass[0];
+    inflight_last_at[1] = inflight_last_at[0];
+    inflight_last_session[0] = session;
+    inflight_last_class[0] = class_index;
+    inflight_last_pass[0] = pass;
+    inflight_last_at[0] = cycle;
+    inflight_command_at = cycle;
+    if (session == inflight_session) begin
+      inflight_served_at[class_index] = cycle;
+      inflight_recorded_at[class_index] = sb.ports[inflight_port].since[session * CLASSES + class_index];
+    end
+  endfunction
+
   // Backlog words at the boundary
   function automatic void sample_events();
     bit [1:0] ready;
@@ -2601,6 +2632,7 @@ module hqs_tb;
   // any other node is unchanged
   task automatic check_refresh(int port, int node, bit [63:0] earlier, int slot, bit refreshed, bit [63:0] profile);
     bit [63:0] later;
+    bit [23:0] stamp;
     longint ticks;
     longint expected [2];
     longint tokens [2];
@@ -2622,10 +2654,10 @@ module hqs_tb;
       end
       return;
     end
-    if (longint'(later[59:36]) < longint'(slot) * REFRESH_TICKS
-        || longint'(later[59:36]) > longint'(slot) * REFRESH_TICKS + 1) begin
+    stamp = 24'(longint'(sb.ports[port].timestamp_start) + longint'(slot) * REFRESH_TICKS);
+    if (24'(later[59:36] - stamp) > 24'd1) begin
       sb.fail(cycle, $sformatf("port %0d NODE[%0d] stamped at tick %0d by refresh slot %0d, expected %0d", port, node,
-                               later[59:36], slot, slot * REFRESH_TICKS));
+                               later[59:36], slot, stamp));
     end
     for (int b = 0; b < 2; b++) begin
       if (tokens[b] < expected[b] || tokens[b] > expected[b] + 1) begin
@@ -2783,15 +2815,679 @@ module hqs_tb;
     finish_test(6'h03, 6000);
   endtask
 
+  // Timestamp wrap, from a start a few thousand ticks before it that the
+  // wrap run's start module gives every slice after the reset (the model
+  // starts there too, from +timestamp_start). Port 0 parks sessions and
+  // subscribers across the wrap at each level of the wheel: fine ones 100
+  // ticks before it, medium and coarse ones after the configuration, one
+  // coarse entry in the coarse slot walked at the wrap. Port 1 holds
+  // subscribers 0 and 1, in debt, and their four sessions idle across the
+  // wrap and refresh slot 1, and backlogs them after.
+  localparam longint TIMESTAMP_TICKS = 64'd16777216;
+  localparam int WRAP_PARKS = 6;
+
+  // Wheel level of a wait, placed as the slice places a park
+  function automatic string wheel_level(bit [23:0] from, bit [23:0] wake);
+    bit [23:0] distance;
+    bit [15:0] medium_distance;
+    distance = wake - from;
+    medium_distance = wake[23:8] - from[23:8];
+    if (distance < 24'd256) begin
+      return "fine";
+    end
+    if (medium_distance < 16'd256) begin
+      return "medium";
+    end
+    return "coarse";
+  endfunction
+
+  function automatic bit before_wrap(int port, bit [23:0] tick);
+    bit [23:0] start;
+    start = sb.ports[port].timestamp_start;
+    return start != 24'd0 && 24'(tick - start) < 24'(-start);
+  endfunction
+
+  // Check a node's stamp against the model's tick at the command that set it
+  function automatic void check_stamp(int port, int node, bit [23:0] stamp, longint at, string what);
+    bit [23:0] tick;
+    tick = sb.ports[port].timestamp(at);
+    if (24'(tick - stamp) > 24'd2) begin
+      sb.fail(cycle, $sformatf("port %0d NODE[%0d] stamped at tick %0d %s, the model's tick is %0d", port, node,
+                               stamp, what, tick));
+    end
+  endfunction
+
+  // Wait for the next command of a session parked before the wrap, and
+  // check that its wait crossed the wrap at the level intended
+  task automatic wrap_wake(int session, int node, longint parked_at, bit [23:0] parked_stamp, string level,
+                           longint wrap_cycle);
+    bit [63:0] word;
+    bit [23:0] due;
+    longint served;
+    due = sb.ports[0].timestamp(session_opens_at(0, session));
+    wait_wake(0, session, parked_at);
+    served = sb.ports[0].session_last[session];
+    if (wheel_level(parked_stamp, due) != level) begin
+      sb.fail(cycle, $sformatf("port 0 session %0d waits in the %s wheel, not the %s one", session,
+                               wheel_level(parked_stamp, due), level));
+    end
+    if (before_wrap(0, due)) begin
+      sb.fail(cycle, $sformatf("port 0 session %0d is due at tick %0d, before the wrap", session, due));
+    end
+    if (served == parked_at) begin
+      return;
+    end
+    read_node(0, node, word);
+    note({$sformatf("wrap crossing: port 0 NODE[%0d] (session %0d) parked at tick %0d, due at tick %0d (%s), ", node,
+                    session, parked_stamp, due, level),
+          $sformatf("served at cycle %0d and stamped %0d", served, word[59:36])});
+    if (served < wrap_cycle) begin
+      sb.fail(cycle, $sformatf("port 0 session %0d served at cycle %0d, before the wrap", session, served));
+    end
+    check_stamp(0, node, word[59:36], served, "after the wake");
+  endtask
+
+  task automatic test_wrap();
+    bit [63:0] fast;
+    bit [63:0] idle;
+    bit [63:0] word;
+    bit [63:0] idle_word [6];
+    bit [23:0] start;
+    bit [23:0] parked_stamp [WRAP_PARKS];
+    longint parked_at [WRAP_PARKS];
+    longint wrap_cycle;
+    longint since;
+    int idle_nodes [6];
+    int park_node [WRAP_PARKS];
+    int park_session [WRAP_PARKS] = '{4, 6, 12, 14, 8, 10};
+    bit park_subscriber [WRAP_PARKS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
+    int park_rate [WRAP_PARKS] = '{1792, 1536, 92, 88, 28672, 26624};
+    string park_level [WRAP_PARKS] = '{"medium", "medium", "coarse", "coarse", "fine", "fine"};
+    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
+    idle = profile_word(9472, 9472, 1023, 1023);
+    start = sb.ports[0].timestamp_start;
+    wrap_cycle = release_at + (TIMESTAMP_TICKS - longint'(start)) * TICK_CYCLES;
+    note($sformatf("timestamp starts at tick %0d, %0d ticks before the wrap, which comes near cycle %0d", start,
+                   TIMESTAMP_TICKS - longint'(start), wrap_cycle));
+    for (int i = 0; i < 6; i++) begin
+      idle_nodes[i] = i < 2 ? i : SUBSCRIBERS + i - 2;
+    end
+
+    // The coarse parks wait over 66,000 ticks
+    starve_bound = 1200000;
+
+    // Every slice starts at the start: the clearing sweep stamps the last
+    // session in its first 16 ticks
+    for (int p = 0; p < PORTS; p++) begin
+      read_node(p, 3 * SUBSCRIBERS - 1, word);
+      if (24'(word[59:36] - start) > 24'd16) begin
+        sb.fail(cycle, $sformatf("port %0d NODE[%0d] swept at tick %0d, not within 16 ticks of the start %0d", p,
+                                 3 * SUBSCRIBERS - 1, word[59:36], start));
+      end
+    end
+    note("every slice swept from the start tick");
+
+    // Port 0: a 1,500-byte packet leaves a one-burst bucket about 1,500 bytes
+    // short from zero tokens, 3,428 ticks at rate 1,792, 4,000 at 1,536,
+    // 66,783 at 92 and 69,819 at 88, and 1,436 bytes short from its burst,
+    // 206 ticks at 28,672 and 221 at 26,624
+    for (int p = 0; p < 2; p++) begin
+      set_profile(p, 0, fast);
+      fast_tree(p, 0, 1);
+    end
+    for (int i = 0; i < WRAP_PARKS; i++) begin
+      int subscriber;
+      subscriber = park_session[i] / 2;
+      park_node[i] = park_subscriber[i] ? subscriber : SUBSCRIBERS + park_session[i];
+      set_profile(0, 1 + i, profile_word(park_rate[i], park_rate[i], 1, 1));
+      set_child(0, subscriber, child_word(park_subscriber[i] ? 1 + i : 0, park_subscriber[i] ? 0 : 1 + i, 0, 1'b1, 1'b1,
+                                          1, 1, 1, 12'o1111, 12'o1111, 1'b1));
+    end
+
+    // Port 1: as in the refresh run, sessions 20,000 bytes short and
+    // subscribers 10,000 bytes short at rate 9,472
+    set_profile(1, 1, idle);
+    set_child(1, 0, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
+    set_child(1, 1, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
+    for (int i = 0; i < 6; i++) begin
+      preset_node(1, idle_nodes[i], i < 2 ? -10000 : -20000, i < 2 ? -10000 : -20000, 1'b1);
+    end
+    for (int i = 0; i < 6; i++) begin
+      read_node(1, idle_nodes[i], idle_word[i]);
+      if (!before_wrap(1, idle_word[i][59:36])) begin
+        sb.fail(cycle, $sformatf("port 1 NODE[%0d] stamped at tick %0d, not before the wrap", idle_nodes[i],
+                                 idle_word[i][59:36]));
+      end
+    end
+    set_port_enable(6'h03);
+
+    // Park the medium and coarse nodes, then the fine ones 100 ticks before the wrap
+    for (int round = 0; round < 2; round++) begin
+      int first;
+      int last;
+      first = round == 0 ? 0 : 4;
+      last = round == 0 ? 3 : 5;
+      if (round == 1) begin
+        while (cycle < wrap_cycle - 100 * TICK_CYCLES) begin
+          @(driven);
+        end
+      end
+      for (int i = first; i <= last; i++) begin
+        add_packets(0, park_session[i], 0, 2, 1500, 1500);
+      end
+      since = cycle;
+      for (int i = first; i <= last; i++) begin
+        while (sb.ports[0].session_commands[park_session[i]] == 0 && cycle - since < 2000) begin
+          @(driven);
+        end
+      end
+      wait_cycles(40);
+      for (int i = first; i <= last; i++) begin
+        if (sb.ports[0].session_commands[park_session[i]] != 1) begin
+          sb.fail(cycle, $sformatf("port 0 session %0d gave %0d commands before its park, 1 expected", park_session[i],
+                                   sb.ports[0].session_commands[park_session[i]]));
+        end
+        parked_at[i] = sb.ports[0].session_last[park_session[i]];
+        read_node(0, park_node[i], word);
+        parked_stamp[i] = word[59:36];
+        check_stamp(0, park_node[i], parked_stamp[i], parked_at[i], "at its park");
+        if (!before_wrap(0, parked_stamp[i])) begin
+          sb.fail(cycle, $sformatf("port 0 NODE[%0d] parked at tick %0d, not before the wrap", park_node[i],
+                                   parked_stamp[i]));
+        end
+      end
+    end
+
+    // Fine and medium wakes after the wrap
+    fork
+      wrap_wake(park_session[0], park_node[0], parked_at[0], parked_stamp[0], park_level[0], wrap_cycle);
+      wrap_wake(park_session[1], park_node[1], parked_at[1], parked_stamp[1], park_level[1], wrap_cycle);
+      wrap_wake(park_session[4], park_node[4], parked_at[4], parked_stamp[4], park_level[4], wrap_cycle);
+      wrap_wake(park_session[5], park_node[5], parked_at[5], parked_stamp[5], park_level[5], wrap_cycle);
+    join
+
+    // Slot 1 refreshes subscriber 0 and session 1 of port 1 across the wrap
+    wait_refresh_slot(1);
+    for (int i = 0; i < 6; i++) begin
+      check_refresh(1, idle_nodes[i], idle_word[i], 1, i == 0 || i == 3, idle);
+    end
+
+    // Backlog the idle sessions: the first decision refills each across the
+    // wrap, finds it short and parks it until the model opens it
+    for (int t = 0; t < 4; t++) begin
+      add_packets(1, t, 0, 2, 200, 200);
+    end
+    fork
+      wait_wake(1, 0, cycle);
+      wait_wake(1, 1, cycle);
+      wait_wake(1, 2, cycle);
+      wait_wake(1, 3, cycle);
+    join
+    for (int i = 0; i < 6; i++) begin
+      read_node(1, idle_nodes[i], word);
+      note($sformatf("wrap crossing: port 1 NODE[%0d] idle from tick %0d, stamped %0d once served", idle_nodes[i],
+                     idle_word[i][59:36], word[59:36]));
+      if (before_wrap(1, word[59:36])) begin
+        sb.fail(cycle, $sformatf("port 1 NODE[%0d] still stamped at tick %0d, before the wrap", idle_nodes[i],
+                                 word[59:36]));
+      end
+    end
+
+    // Coarse wakes, one from the coarse slot walked at the wrap
+    fork
+      wrap_wake(park_session[2], park_node[2], parked_at[2], parked_stamp[2], park_level[2], wrap_cycle);
+      wrap_wake(park_session[3], park_node[3], parked_at[3], parked_stamp[3], park_level[3], wrap_cycle);
+    join
+    finish_test(6'h03, 6000);
+  endtask
+
+  // Decisions in flight on one session. Session 4 of port 0 holds one or
+  // two backlogged classes while as many decisions in flight draw them, and
+  // the search of the decision behind them must not take the session while
+  // other work is eligible. The fallback is session 5, the sibling, and the
+  // 16 sessions of group 2, 36 single-packet classes open only to the excess
+  // pass. Each trial starts from a core reset, so pointers, turns, deficits
+  // and the decision phase are the same in every trial. The fallback and
+  // class 0 are loaded with the port disabled, then the port is enabled and
+  // the last class's record sent at the trial's offset, so only the offset
+  // moves between trials.
+  localparam int INFLIGHT_PORT = 0;
+  localparam int INFLIGHT_SUBSCRIBER = 2;
+  localparam int INFLIGHT_GROUP = 2;
+  localparam int INFLIGHT_WINDOW = 48;
+  // The enable write starts this many cycles into the sweep, so that the
+  // offsets that meet the window lie near the middle of the sweep
+  localparam int INFLIGHT_LEAD = 4;
+  localparam int INFLIGHT_OFFSETS = 14;
+  localparam int INFLIGHT_WATCHDOG = 80000;
+  // A class whose record was taken this long before a slot can be drawn in
+  // it, 3 cycles more than the slowest lone class takes to its command
+  localparam int INFLIGHT_DUE = 22;
+  localparam int INFLIGHT_LENGTH [CLASSES] = '{96, 112, 128, 80};
+
+  int inflight_parity = -1;
+
+  // Choose between two texts: a conditional operator on string literals
+  // pads the shorter one with spaces in Verilator 5.046
+  function automatic string either(bit condition, string when_true, string when_false);
+    if (condition) begin
+      return when_true;
+    end
+    return when_false;
+  endfunction
+
+  function automatic string inflight_case_name(bit excess, bit fallback, int classes);
+    return $sformatf("%s pass, %s, %0d %s", either(excess, "excess", "committed"),
+                     either(fallback, "fallback", "no fallback"), classes, either(classes == 1, "class", "classes"));
+  endfunction
+
+  // Judge the decision slot that ends at this cycle: with a fallback it must
+  // carry a command, without one it may be empty only when no class was
+  // backlogged and due, or when the weight-0 rule holds back every due class
+  function automatic bit inflight_slot_lost(int port, bit fallback, string name);
+    int due;
+    int backlogged;
+    int phase;
+    bit drawable;
+    string expected;
+    phase = int'((cycle - release_at) % 2);
+    if (inflight_command_at == cycle) begin
+      if (inflight_parity < 0) begin
+        inflight_parity = phase;
+      end
+      else if (phase != inflight_parity) begin
+        sb.fail(cycle, $sformatf("in flight, %s: port %0d command off the two-cycle decision grid", name, port));
+      end
+      return 1'b0;
+    end
+    if (inflight_parity < 0 || phase != inflight_parity || sb.credit[port] <= 0) begin
+      return 1'b0;
+    end
+
+    // Find the oldest due class, and any due class that can be drawn
+    due = -1;
+    backlogged = 0;
+    drawable = 1'b0;
+    foreach (sb.ports[port].active[k]) begin
+      backlogged++;
+      if (cycle - sb.ports[port].since[k] < INFLIGHT_DUE) begin
+        continue;
+      end
+      drawable |= !weight_rule_holds(port, k);
+      if (due < 0 || sb.ports[port].since[k] < sb.ports[port].since[due]) begin
+        due = k;
+      end
+    end
+    if (!fallback && !drawable) begin
+      weight_rule_slots += int'(due >= 0);
+      return 1'b0;
+    end
+    if (due >= 0) begin
+      expected = $sformatf("session %0d class %0d (backlogged since cycle %0d, %0d classes backlogged)",
+                           due / CLASSES, due % CLASSES, sb.ports[port].since[due], backlogged);
+    end
+    else begin
+      expected = $sformatf("a command of the fallback (%0d classes backlogged)", backlogged);
+    end
+    sb.fail(cycle, $sformatf("in flight, %s: port %0d slot at cycle %0d seen empty, expected %s; last commands %s and %s",
+                             name, port, cycle, expected, inflight_command_text(1), inflight_command_text(0)));
+    return 1'b1;
+  endfunction
+
+  // The class draw's weight-0 rule: the decision after one that drew a
+  // weighted class of a session draws none of that session's weight-0
+  // classes, since the weighted class may still come back
+  function automatic bit weight_rule_holds(int port, int key);
+    int session;
+    session = key / CLASSES;
+    return sb.ports[port].class_weight(session, key % CLASSES) == 0 && inflight_last_at[0] == cycle - 2
+           && inflight_last_session[0] == session && sb.ports[port].class_weight(session, inflight_last_class[0]) > 0;
+  endfunction
+
+  function automatic string inflight_command_text(int index);
+    if (inflight_last_session[index] < 0) begin
+      return "none";
+    end
+    return $sformatf("session %0d class %0d (%s) at %0d", inflight_last_session[index], inflight_last_class[index],
+                     either(inflight_last_pass[index], "excess", "committed"), inflight_last_at[index]);
+  endfunction
+
+  task automatic inflight_trial(bit excess, bit fallback, int classes, int late_class, int offset, string name,
+                                output int lost);
+    int port;
+    int session;
+    int keys [$];
+    int warm [$];
+    longint earlier [CLASSES];
+    longint excess_before;
+    longint start;
+    longint first_at;
+    string listing;
+    port = INFLIGHT_PORT;
+    session = 2 * INFLIGHT_SUBSCRIBER;
+    lost = 0;
+
+    // Start from a core reset, released on a configuration clock edge so
+    // that the decision phase keeps one relation to the configuration
+    // writes in every trial
+    rst_n = 1'b0;
+    wait_cycles(16);
+    while (!cfg_edge_next) begin
+      @(driven);
+    end
+    @(driven);
+    rst_n = 1'b1;
+    wait_resync_done(3000);
+    for (int c = 0; c < CLASSES; c++) begin
+      earlier[c] = sb.ports[port].class_commands[session * CLASSES + c];
+      inflight_served_at[c] = -1;
+      inflight_recorded_at[c] = -1;
+    end
+    inflight_last_session = '{-1, -1};
+    inflight_last_class = '{-1, -1};
+
+    // Close the committed buckets of the sessions open only to the excess
+    // pass, one committed decision each
+    if (fallback) begin
+      warm.push_back(session + 1);
+      for (int t = 2 * SUBSCRIBERS_PER_GROUP * INFLIGHT_GROUP; t < 2 * SUBSCRIBERS_PER_GROUP * (INFLIGHT_GROUP + 1);
+           t++) begin
+        warm.push_back(t);
+      end
+    end
+    if (excess) begin
+      warm.push_back(session);
+    end
+    excess_before = sb.ports[port].excess_commands;
+    foreach (warm[i]) begin
+      qm.add_packet(port, warm[i], 3, INFLIGHT_LENGTH[3], cycle);
+    end
+    start = cycle;
+    while ((qm.waiting() > 0 || sb.backlogged() > 0) && cycle < start + 400) begin
+      @(driven);
+    end
+    if (qm.waiting() > 0 || sb.backlogged() > 0 || sb.ports[port].excess_commands != excess_before) begin
+      sb.fail(cycle, $sformatf("in flight, %s: the %0d decisions that close committed buckets did not all leave in the committed pass",
+                               name, warm.size()));
+    end
+
+    // Load with requests held off, so that no excess decision moves a turn
+    // before the first decision of the trial
+    set_port_enable(6'h00);
+    foreach (warm[i]) begin
+      if (warm[i] == session) begin
+        continue;
+      end
+      for (int c = 0; c < (warm[i] == session + 1 ? CLASSES : 2); c++) begin
+        keys.push_back(key_of(port, warm[i], c));
+      end
+    end
+    foreach (keys[i]) begin
+      qm.refill[keys[i]] = 1'b1;
+      qm.refill_length[keys[i]] = 64;
+      qm.add_packet(port, (keys[i] / CLASSES) % SESSIONS, keys[i] % CLASSES, 64, cycle);
+    end
+    for (int c = 0; c < classes; c++) begin
+      if (c != late_class) begin
+        qm.add_packet(port, session, c, INFLIGHT_LENGTH[c], cycle);
+      end
+    end
+    wait_cycles(48);
+
+    // Enable the port and send the late class
+    start = cycle;
+    fork
+      begin
+        wait_cycles(INFLIGHT_LEAD);
+        set_port_enable(6'(1 << port));
+      end
+      begin
+        wait_cycles(offset);
+        qm.add_packet(port, session, late_class, INFLIGHT_LENGTH[late_class], cycle);
+      end
+    join
+
+    // Judge each slot
+    while (inflight_command_at < start && cycle < start + 200) begin
+      @(driven);
+    end
+    first_at = cycle;
+    while (cycle < first_at + INFLIGHT_WINDOW) begin
+      @(driven);
+      lost += int'(inflight_slot_lost(port, fallback, name));
+    end
+
+    // Drain and judge by the classes due
+    qm.stop_refills();
+    while ((qm.waiting() > 0 || sb.backlogged() > 0) && cycle < start + 1000) begin
+      @(driven);
+      lost += int'(inflight_slot_lost(port, 1'b0, name));
+    end
+    if (qm.waiting() > 0 || sb.backlogged() > 0) begin
+      sb.fail(cycle, $sformatf("in flight, %s: %0d packets still queued", name, qm.waiting()));
+    end
+
+    // Check each packet left once
+    listing = "";
+    for (int c = 0; c < classes; c++) begin
+      longint count;
+      count = sb.ports[port].class_commands[session * CLASSES + c] - earlier[c];
+      if (count != 1) begin
+        sb.fail(cycle, $sformatf("in flight, %s: session %0d class %0d served %0d times, once expected", name, session,
+                                 c, count));
+      end
+      listing = $sformatf("%s, class %0d recorded at %0d and sent at %0d", listing, c, inflight_recorded_at[c],
+                          inflight_served_at[c]);
+    end
+    note($sformatf("%s: sweep from %0d, first command at %0d%s, %0d %s lost", name, start, first_at, listing,
+                   lost, either(lost == 1, "slot", "slots")));
+  endtask
+
+  // Hold the queue manager to a fixed latency, the lanes open and the MACs
+  // at their usual buffer
+  function automatic void steady_agents();
+    stall_percent = 0;
+    slot_watch = '0;
+    qm.jitter = 0;
+    qm.idle_percent = 0;
+    qm.noise_percent = 0;
+    qm.refill_delay = 0;
+    qm.end_delay = 0;
+    qm.junk.delete();
+    for (int p = 0; p < PORTS; p++) begin
+      mac[p].manual = 1'b0;
+      mac[p].buffer_size = 16384;
+    end
+  endfunction
+
+  // A second test in the same simulation, after both resets
+  task automatic follow_test(string name);
+    note($sformatf("test %s done with %0d checks failed; both resets, then test %s", test_name, sb.errors, name));
+    case (name)
+      "inflight": begin
+        steady_agents();
+        power_up();
+        test_inflight();
+      end
+      default: sb.fail(cycle, $sformatf("test %s cannot follow another test", name));
+    endcase
+  endtask
+
+  // Profile 0 is fast, profile 1 opens only the excess pass. The session's
+  // subscriber and the fallback's group get fast trees.
+  task automatic configure_inflight();
+    int port;
+    bit [63:0] fast;
+    bit [63:0] excess_only;
+    port = INFLIGHT_PORT;
+    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
+    excess_only = profile_word(0, FAST_RATE, 0, 1023);
+
+    steady_agents();
+    starve_bound = 4000;
+
+    // Configure both trees
+    set_port_enable(6'(1 << port));
+    set_profile(port, 0, fast);
+    set_profile(port, 1, excess_only);
+    fast_tree(port, INFLIGHT_SUBSCRIBER / SUBSCRIBERS_PER_GROUP, 1);
+    fast_tree(port, INFLIGHT_GROUP, 1);
+    for (int s = SUBSCRIBERS_PER_GROUP * INFLIGHT_GROUP; s < SUBSCRIBERS_PER_GROUP * (INFLIGHT_GROUP + 1); s++) begin
+      set_child(port, s, child_word(0, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
+    end
+    inflight_port = port;
+    inflight_session = 2 * INFLIGHT_SUBSCRIBER;
+  endtask
+
+  task automatic test_inflight();
+    int port;
+    int lost;
+    int lost_total;
+    int lost_case;
+    int first;
+    int last;
+    string listing;
+    string summary [$];
+    port = INFLIGHT_PORT;
+    configure_inflight();
+
+    lost_total = 0;
+    for (int excess = 0; excess < 2; excess++) begin
+      set_child(port, INFLIGHT_SUBSCRIBER, child_word(0, excess, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
+      for (int fallback = 1; fallback >= 0; fallback--) begin
+        for (int classes = 1; classes <= 2; classes++) begin
+          first = classes == 1 ? INFLIGHT_OFFSETS / 2 - 2 : 0;
+          last = classes == 1 ? INFLIGHT_OFFSETS / 2 + 1 : INFLIGHT_OFFSETS - 1;
+          listing = "";
+          lost_case = 0;
+          for (int offset = first; offset <= last; offset++) begin
+            inflight_trial(excess == 1, fallback == 1, classes, classes - 1, offset,
+                           $sformatf("%s, offset %0d", inflight_case_name(excess == 1, fallback == 1, classes), offset),
+                           lost);
+            if (lost > 0) begin
+              listing = $sformatf("%s %0d", listing, offset);
+            end
+            lost_case += lost;
+          end
+          summary.push_back($sformatf("%s: %0d trials, %0d slots lost%s%s",
+                                      inflight_case_name(excess == 1, fallback == 1, classes),
+                                      last - first + 1, lost_case, either(lost_case > 0, " at offsets", ""), listing));
+          lost_total += lost_case;
+        end
+      end
+    end
+    inflight_port = -1;
+    foreach (summary[i]) begin
+      note(summary[i]);
+    end
+    $display("FIGURE inflight_lost_slots %0d", lost_total);
+  endtask
+
+  // Weight-0 classes beside weighted ones in the session of the in-flight
+  // trials. The masks of the search count classes, not weights, so they can
+  // keep the session in while the decisions ahead take its weighted classes,
+  // and the decision behind them then draws nothing. Set 0 gives classes 0
+  // and 1 weight 1 and class 2 weight 0, set 1 gives class 0 weight 1 and
+  // class 1 weight 0; each is tried with the record at the trial's offset on
+  // its weight-0 class and on a weighted class.
+  localparam int WEIGHT0_SETS = 2;
+  localparam int WEIGHT0_CLASSES [WEIGHT0_SETS] = '{3, 2};
+  localparam int WEIGHT0_WATCHDOG = 200000;
+
+  // Class weights of the session, 1 but for the weight-0 class. Class 3
+  // keeps weight 1 for the decision that closes the committed bucket.
+  function automatic bit [11:0] weight0_classes(int zero_class);
+    bit [11:0] field;
+    field = 12'o1111;
+    field[3 * zero_class +: 3] = 3'd0;
+    return field;
+  endfunction
+
+  function automatic string weight0_case_name(bit excess, bit fallback, int set, bit late_weighted);
+    string weights;
+    weights = "";
+    for (int c = 0; c < WEIGHT0_CLASSES[set]; c++) begin
+      weights = $sformatf("%s %0d", weights, c < WEIGHT0_CLASSES[set] - 1 ? 1 : 0);
+    end
+    return $sformatf("%s pass, %s, weights%s, %s class late", either(excess, "excess", "committed"),
+                     either(fallback, "fallback", "no fallback"), weights,
+                     either(late_weighted, "weighted", "weight-0"));
+  endfunction
+
+  task automatic test_weight0();
+    int port;
+    int lost;
+    int lost_total;
+    int lost_case;
+    int classes;
+    int late_class;
+    int trials [WEIGHT0_SETS];
+    int lost_set [WEIGHT0_SETS];
+    string case_name;
+    string listing;
+    string summary [$];
+    port = INFLIGHT_PORT;
+    configure_inflight();
+
+    lost_total = 0;
+    trials = '{0, 0};
+    lost_set = '{0, 0};
+    for (int excess = 0; excess < 2; excess++) begin
+      for (int set = 0; set < WEIGHT0_SETS; set++) begin
+        classes = WEIGHT0_CLASSES[set];
+        set_child(port, INFLIGHT_SUBSCRIBER, child_word(0, excess, 1, 1'b1, 1'b1, 1, 1, 1, weight0_classes(classes - 1),
+                                                        12'o1111, 1'b1));
+        for (int fallback = 1; fallback >= 0; fallback--) begin
+          for (int late_weighted = 0; late_weighted < 2; late_weighted++) begin
+            late_class = classes - 1 - late_weighted;
+            case_name = weight0_case_name(excess == 1, fallback == 1, set, late_weighted == 1);
+            note($sformatf("%s: %0d trials", case_name, INFLIGHT_OFFSETS));
+            listing = "";
+            lost_case = 0;
+            for (int offset = 0; offset < INFLIGHT_OFFSETS; offset++) begin
+              inflight_trial(excess == 1, fallback == 1, classes, late_class, offset,
+                             $sformatf("%s, offset %0d", case_name, offset), lost);
+              if (lost > 0) begin
+                listing = $sformatf("%s %0d", listing, offset);
+              end
+              lost_case += lost;
+            end
+            summary.push_back($sformatf("%s: %0d trials, %0d slots lost%s%s", case_name, INFLIGHT_OFFSETS, lost_case,
+                                        either(lost_case > 0, " at offsets", ""), listing));
+            trials[set] += INFLIGHT_OFFSETS;
+            lost_set[set] += lost_case;
+            lost_total += lost_case;
+          end
+        end
+      end
+    end
+    inflight_port = -1;
+    foreach (summary[i]) begin
+      note(summary[i]);
+    end
+    for (int set = 0; set < WEIGHT0_SETS; set++) begin
+      note($sformatf("%0d classes, one of weight 0: %0d trials, %0d slots lost", WEIGHT0_CLASSES[set], trials[set],
+                     lost_set[set]));
+    end
+    note($sformatf("%0d slots left empty without a fallback under the weight-0 rule of the class draw, not counted",
+                   weight_rule_slots));
+    $display("FIGURE weight0_lost_slots %0d", lost_total);
+  endtask
+
   // Main
 
   initial begin
+    int unsigned timestamp_start;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
+    timestamp_start = 0;
+    void'($value$plusargs("timestamp_start=%d", timestamp_start));
     sb = new();
     qm = new(sb);
     for (int p = 0; p < PORTS; p++) begin
+      sb.ports[p].timestamp_start = 24'(timestamp_start);
       mac[p] = new(p, sb);
       first_appear_at[p] = -1;
       credit_taken_at[p] = -1;
@@ -2811,9 +3507,18 @@ module hqs_tb;
       "single_packet": watchdog_cycles = 80000;
       "refresh": watchdog_cycles = 160000;
       "late_enable": watchdog_cycles = 60000;
+      "wrap": watchdog_cycles = 1300000;
+      "inflight": watchdog_cycles = INFLIGHT_WATCHDOG;
+      "weight0": watchdog_cycles = WEIGHT0_WATCHDOG;
       default: watchdog_cycles = 40000;
     endcase
-    $display("[0] test %s, seed %0d, clock %.3f ns", test_name, seed, period_ns);
+    if (then_name != "") begin
+      watchdog_cycles += INFLIGHT_WATCHDOG;
+      $display("[0] test %s then %s, seed %0d, clock %.3f ns", test_name, then_name, seed, period_ns);
+    end
+    else begin
+      $display("[0] test %s, seed %0d, clock %.3f ns", test_name, seed, period_ns);
+    end
 
     fork
       begin
@@ -2862,8 +3567,14 @@ module hqs_tb;
       "single_packet": test_single_packet();
       "refresh": test_refresh();
       "late_enable": test_late_enable();
+      "wrap": test_wrap();
+      "inflight": test_inflight();
+      "weight0": test_weight0();
       default: sb.fail(cycle, $sformatf("unknown test %s", test_name));
     endcase
+    if (then_name != "") begin
+      follow_test(then_name);
+    end
 
     $display("[%0d] %0d commands, %0d records (%0d words with two records of one session), %0d checks failed",
              cycle, sb.total_commands, sb.total_records, qm.shared_words, sb.errors);
diff --git a/tb/hqs_wrap_start.sv b/tb/hqs_wrap_start.sv
new file mode 100644
index 0000000..5a9ae97
--- /dev/null
+++ b/tb/hqs_wrap_start.sv
@@ -0,0 +1,39 @@
+// Timestamp start of the wrap run
+
+module hqs_wrap_start (
+  input logic clk,
+  input logic rst_n
+);
+
+  int unsigned start;
+  bit          given;
+  logic        reset_seen = 1'b0;
+
+  initial begin
+    given = $value$plusargs("timestamp_start=%d", start);
+  end
+
+  // Note whether the slice took its reset at the last rising edge
+  always @(posedge clk) begin
+    reset_seen <= (rst_n !== 1'b1);
+  end
+
+  // Move the timestamp and the wheel's walk together in the last cycle of
+  // each reset. The clearing sweep stamps every node from the next edge on,
+  // and a walk left at tick 0 would stand more than half the range away.
+  always @(negedge clk) begin
+    if (given && reset_seen && rst_n === 1'b1) begin
+      force hqs_slice.now = 24'(start);
+      force hqs_slice.u_wheel.walk_tick = 24'(start);
+      release hqs_slice.now;
+      release hqs_slice.u_wheel.walk_tick;
+      $display("%m: timestamp and wheel walk moved to tick %0d", start);
+    end
+  end
+
+endmodule
+
+bind hqs_slice hqs_wrap_start u_wrap_start (
+  .clk   (clk),
+  .rst_n (rst_n)
+);
