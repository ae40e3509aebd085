diff --git a/rtl/kajaani_txp.sv b/rtl/kajaani_txp.sv
index f6a6106..0e2060d 100644
--- a/rtl/kajaani_txp.sv
+++ b/rtl/kajaani_txp.sv
@@ -86,6 +86,7 @@ module kajaani_txp #(
   logic                    beat_high_half;
   logic                    beat_taken;
   logic                    slot_hold;
+  logic                    slot_hold_lift;
 
   // Hint buffer
   logic                    hint_waiting;
@@ -255,6 +256,7 @@ module kajaani_txp #(
     .beat_high_half    (beat_high_half),
     .beat_taken        (beat_taken),
     .slot_hold         (slot_hold),
+    .slot_hold_lift    (slot_hold_lift),
     .hint_waiting_next (hint_waiting_next)
   );
 
@@ -360,6 +362,7 @@ module kajaani_txp #(
     .beat_high_half  (beat_high_half),
     .beat_taken      (beat_taken),
     .slot_hold       (slot_hold),
+    .slot_hold_lift  (slot_hold_lift),
     .config_valid    (config_valid),
     .config_kind     (config_kind),
     .config_line     (config_line),
diff --git a/rtl/txp_host_if.sv b/rtl/txp_host_if.sv
index 278016b..4e84649 100644
--- a/rtl/txp_host_if.sv
+++ b/rtl/txp_host_if.sv
@@ -43,6 +43,7 @@ module txp_host_if #(
   output logic         beat_high_half,
   input  logic         beat_taken,
   input  logic         slot_hold,
+  input  logic         slot_hold_lift,
   input  logic         hint_waiting_next
 );
 
@@ -195,13 +196,24 @@ module txp_host_if #(
   // ---------------------------------------------------------------------------
 
   logic beat_blocks;
+  logic held_granted;
   logic ready_next;
 
   // Decided in the first cycle of a slot for the second, so a beat is only
   // accepted at a slot edge. A beat still held blocks the port unless it will
   // leave at that edge, which the slot arbiter guarantees when no hint waits.
   assign beat_blocks = beat_present & ~check_drop & (hint_waiting_next | ~beat_final);
-  assign ready_next  = ~half_edge_next & ~sweep_busy & ~slot_hold & ~beat_blocks;
+
+  // The hold of a due configuration or revisit is lifted in the slot whose
+  // edge grants it: no hint and no beat can be waiting at that edge when
+  // hint_waiting_next and beat_present are low now, since a beat is only
+  // accepted at an edge. The arbiter's own hint_waiting and beat_waiting lag
+  // by a cycle here and would let a beat win every edge. A beat that the
+  // check then drops, or a configuration raised in the second cycle, only
+  // keeps or moves the bubble for that one grant. The beat accepted at the
+  // edge waits one slot and is served at the next edge.
+  assign held_granted = slot_hold_lift & ~hint_waiting_next & ~beat_present;
+  assign ready_next   = ~half_edge_next & ~sweep_busy & ~(slot_hold & ~held_granted) & ~beat_blocks;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff --git a/rtl/txp_slot_arb.sv b/rtl/txp_slot_arb.sv
index 9d860c9..93c0e78 100644
--- a/rtl/txp_slot_arb.sv
+++ b/rtl/txp_slot_arb.sv
@@ -24,6 +24,7 @@ module txp_slot_arb #(
   input  logic                beat_high_half,
   output logic                beat_taken,
   output logic                slot_hold,
+  output logic                slot_hold_lift,
 
   // Configuration command
   input  logic                config_valid,
@@ -88,6 +89,19 @@ module txp_slot_arb #(
   // can be accepted ahead of it.
   assign slot_hold = config_valid | revisit_due | second_waiting;
 
+  // The host interface lifts that hold in the slot whose edge grants the
+  // held slot, which it predicts from its look-ahead signals. With sixteen
+  // lanes every held grant may be predicted. With eight lanes the hold stays
+  // at the edge that grants the low half of a revisit, and at a configuration
+  // that comes between the halves, so that no beat splits the two halves.
+  generate
+    if (LANES == 8) begin : g_lift_half
+      assign slot_hold_lift = config_valid ? ~second_waiting : second_waiting;
+    end else begin : g_lift_whole
+      assign slot_hold_lift = 1'b1;
+    end
+  endgenerate
+
   // ---------------------------------------------------------------------------
   // Second half of a revisit
   // ---------------------------------------------------------------------------
@@ -230,4 +244,46 @@ module txp_slot_arb #(
   a_beat_after_hint: assert property (@(posedge clk) disable iff (!reset_n)
     $past(beat_waiting && half_edge_next && hint_waiting, 2) |-> beat_taken);
 
+  // A held grant is made within a fixed number of slot edges, however
+  // completions and hints arrive. Every edge at which it waits goes to a
+  // hint, a beat or a configuration. The hint buffer holds four and the port
+  // adds at most one hint every second edge; the hold admits one beat that
+  // was accepted before it and one at the edge of a configuration; and one
+  // configuration can wait. In W waiting edges, W <= 4 + ceil(W/2) + 2 + 1
+  // for a revisit, so W <= 15. A configuration waits behind hints and one
+  // beat, W <= 4 + ceil(W/2) + 1, so W <= 11. The second half of an
+  // eight-lane revisit lets no beat in at a configuration's edge, so W <= 13.
+  logic revisit_waits;
+  logic second_waits;
+  logic config_waits;
+
+  assign revisit_waits = half_edge_next & revisit_due & ~second_waiting & ~revisit_taken;
+  assign second_waits  = half_edge_next & second_waiting & ~second_grant;
+  assign config_waits  = half_edge_next & config_valid & ~config_grant;
+
+  a_revisit_bounded: assert property (@(posedge clk) disable iff (!reset_n)
+    !(revisit_waits && $past(revisit_waits, 2) && $past(revisit_waits, 4)
+      && $past(revisit_waits, 6) && $past(revisit_waits, 8)
+      && $past(revisit_waits, 10) && $past(revisit_waits, 12)
+      && $past(revisit_waits, 14) && $past(revisit_waits, 16)
+      && $past(revisit_waits, 18) && $past(revisit_waits, 20)
+      && $past(revisit_waits, 22) && $past(revisit_waits, 24)
+      && $past(revisit_waits, 26) && $past(revisit_waits, 28)
+      && $past(revisit_waits, 30)));
+
+  a_second_bounded: assert property (@(posedge clk) disable iff (!reset_n)
+    !(second_waits && $past(second_waits, 2) && $past(second_waits, 4)
+      && $past(second_waits, 6) && $past(second_waits, 8) && $past(second_waits, 10)
+      && $past(second_waits, 12) && $past(second_waits, 14)
+      && $past(second_waits, 16) && $past(second_waits, 18)
+      && $past(second_waits, 20) && $past(second_waits, 22)
+      && $past(second_waits, 24) && $past(second_waits, 26)));
+
+  a_config_bounded: assert property (@(posedge clk) disable iff (!reset_n)
+    !(config_waits && $past(config_waits, 2) && $past(config_waits, 4)
+      && $past(config_waits, 6) && $past(config_waits, 8) && $past(config_waits, 10)
+      && $past(config_waits, 12) && $past(config_waits, 14)
+      && $past(config_waits, 16) && $past(config_waits, 18)
+      && $past(config_waits, 20) && $past(config_waits, 22)));
+
 endmodule
