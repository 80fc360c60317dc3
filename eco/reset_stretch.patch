Release 1.2 core reset: any assertion that the core reset synchronizer
catches runs the whole sequence of a 17-cycle pulse.

--- a/rtl/emt_reset_ctrl.sv
+++ b/rtl/emt_reset_ctrl.sv
@@ -30,7 +30,8 @@
   output logic host_side_rst_n
 );
 
-  localparam int DELAY = 16;
+  localparam int DELAY   = 16;
+  localparam int STRETCH = 19;
 
   logic rec_sync_n;
   logic host_sync_n;
@@ -44,8 +45,12 @@
   logic rec_copy_clean;
   logic host_copy_clean;
 
-  logic [DELAY-2:0] delay_line;
-  logic             logic_rst_n;
+  logic [STRETCH-1:0] delay_line;
+  logic               logic_rst_n;
+  logic               core_rst_seen;
+  logic               release_committed;
+  logic               ports_may_open;
+  logic               port_copy_d;
 
   // ---------------------------------------------------------------------------
   // Own domain synchronizers
@@ -57,9 +62,28 @@
     .rst_sync_n (rec_sync_n)
   );
 
-  emt_reset_sync core_reset_sync (
+  // The first stage is held low until the delay line has counted 17 edges,
+  // so that any pulse the synchronizer catches runs the whole sequence. A
+  // longer pulse sees no difference. Between the synchronizer's release and
+  // the edge that releases the core logic, a new assertion does not clear
+  // the synchronizer until that edge has passed, so that it starts a new
+  // sequence after this one and never moves a release that the ports
+  // already follow.
+  // The committed cycle is found from a plain synchronized copy of
+  // core_rst_n, since the synchronizer's own output would gate its clear.
+  emt_sync core_release_seen (
+    .clk (core_clk),
+    .d   (core_rst_n),
+    .q   (core_rst_seen)
+  );
+
+  assign release_committed = core_rst_seen & delay_line[STRETCH-1];
+
+  emt_reset_sync_held core_reset_sync (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
+    .committed  (release_committed),
+    .release_ok (core_sync_n | delay_line[DELAY]),
     .rst_sync_n (core_sync_n)
   );
 
@@ -75,16 +99,25 @@
 
   // The core reset closes the neighbouring ports on their own clock edges,
   // so a plain two-flop synchronizer is used instead of an asynchronous
-  // assert.
+  // assert. ports_may_open falls with the synchronizer and rises on edge 19
+  // of the sequence, so the ports stay closed after a short pulse, or one
+  // given while core_clk is stopped, until the sequence has run. A pulse of
+  // 20 cycles or more ends after it has risen, and the ports then follow
+  // core_rst_n as before. Like the core, the ports pass over an assertion
+  // while the release is committed, but not one that cleared the
+  // synchronizer just before.
+  assign ports_may_open = core_sync_n | delay_line[STRETCH-1];
+  assign port_copy_d    = ports_may_open & (core_rst_n | (release_committed & core_sync_n));
+
   emt_sync core_into_rec (
     .clk (rec_clk),
-    .d   (core_rst_n),
+    .d   (port_copy_d),
     .q   (core_copy_rec)
   );
 
   emt_sync core_into_host (
     .clk (host_clk),
-    .d   (core_rst_n),
+    .d   (port_copy_d),
     .q   (core_copy_host)
   );
 
@@ -140,12 +173,12 @@
 
   // The line fills with ones while the core reset is held and clears once
   // it is released, so it needs no reset of its own. It flushes any
-  // power-up state within the minimum core reset length.
+  // power-up state in STRETCH cycles of reset.
   always_ff @(posedge core_clk) begin
     if (core_sync_n) begin
       delay_line <= '0;
     end else begin
-      delay_line <= {delay_line[DELAY-3:0], 1'b1};
+      delay_line <= {delay_line[STRETCH-2:0], 1'b1};
     end
   end
 
@@ -179,3 +212,37 @@
   assign host_side_rst_n = host_sync_n & core_copy_host & host_return;
 
 endmodule
+
+// =============================================================================
+// emt_reset_sync_held : reset synchronizer with a held release
+// =============================================================================
+
+module emt_reset_sync_held (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic committed,
+  input  logic release_ok,
+  output logic rst_sync_n
+);
+
+  logic stage1;
+  logic stage2;
+  logic clear_n;
+
+  // While committed, an assertion waits for the commit to end, and clears
+  // both stages then if it is still on
+  assign clear_n = rst_n | committed;
+
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= release_ok;
+      stage2 <= stage1;
+    end
+  end
+
+  assign rst_sync_n = stage2;
+
+endmodule
