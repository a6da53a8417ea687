--- a/rtl/hqs_eligibility.sv
+++ b/rtl/hqs_eligibility.sv
@@ -257,11 +257,14 @@
     // Two or more classes backlogged, or a class that surely stays. Where
     // the decision in cycle 3 has drawn from the held session, its class is
     // still set here, so the decision unit judges from that draw instead.
+    // A record or a restore keeps the session only where that draw left a
+    // class, because the held decision takes the class that it brings when
+    // the draw took the last one.
     assign held_session = {hold_subscriber, parity[0]};
     assign held_refill = (record_waiting && (record_session == held_session))
       || (hold_drawn[parity] && record_last && (record_last_session == held_session))
       || (backlog_restore && (backlog_restore_session == held_session));
-    assign held_keep = hold_keep[parity] || held_refill;
+    assign held_keep = hold_keep[parity] || (held_refill && !(hold_drawn[parity] && drain_valid));
     assign class_pair[0] = backlog[parity][0] | backlog[parity][1];
     assign class_pair[1] = backlog[parity][2] | backlog[parity][3];
     assign spare = hold_drawn[parity] ? {LINES{held_keep}}
