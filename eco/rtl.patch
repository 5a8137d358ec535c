diff -ru a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -51,7 +51,8 @@
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_DOMAIN_RESET = 4'b1010;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h1056_4001;
+  // version 2 (release 1.1), part 0x0564, manufacturer 0
+  localparam logic [31:0] IDCODE_VALUE    = 32'h2056_4001;
 
   tap_state_t  state;
   tap_state_t  state_next;
diff -ru a/rtl/voter.sv b/rtl/voter.sv
--- a/rtl/voter.sv
+++ b/rtl/voter.sv
@@ -245,6 +245,13 @@
   // head while the voted position's age is within SKEW_LIMIT, as for any
   // position, and before DEPTH positions have passed, or the voted resync
   // lapses and the copy stays failed.
+  //
+  // Release 1.1: a held entry also lapses when the copy's buffer is full, as
+  // it does at SKEW_LIMIT. The buffer takes a push in the cycle its head
+  // leaves, so a frame that arrives at the full buffer is still kept, and the
+  // entries behind the held one are then discarded one a cycle as a failed
+  // copy's frames, each read among them answered DROPPED. A voted resync in
+  // the same cycle wins, and the copy rejoins.
   assign position = vote_go || (|lone_drop);
 
   always_comb begin
@@ -260,7 +267,7 @@
     for (int x = 0; x < 3; x++) begin
       owed_discard[x]   = active[x] && (owed[x] != '0) && head_present[x];
       held[x]           = failed[x] && head_present[x] && !resync_pending[x] && own_resync[x];
-      expire[x]         = held[x] && !resync_voted[x] && aged[x];
+      expire[x]         = held[x] && !resync_voted[x] && (aged[x] || buffer_full[x]);
       failed_discard[x] = failed[x] && head_present[x] && !held[x];
       counting[x]       = failed[x] && resync_pending[x] && position;
       resync_elapsed[x] = cycle_count - resync_cycle[x];
