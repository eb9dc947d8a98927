--- a/rtl/mdet.sv
+++ b/rtl/mdet.sv
@@ -46,7 +46,8 @@
 
   // resets
   // The west ports and the east port gate their handshakes with copies of the
-  // core reset's second stage, which the floorplan places beside them.
+  // core reset, which the floorplan places beside them. All three copies are
+  // registered from the one synchronizer's second stage.
   logic core_reset_n;
   logic west_reset_n;
   logic east_reset_n;
--- a/rtl/mdet_reset_sync.sv
+++ b/rtl/mdet_reset_sync.sv
@@ -7,19 +7,33 @@
   output logic [COPIES-1:0] rst_n_out
 );
 
-  // Assertion and release both take two edges, and the domain uses the
-  // output synchronously, so no flop needs an asynchronous clear. Each copy,
-  // placed apart at a port group for example, has a synchronizer of its own,
-  // since a first stage may feed one flop only. After a metastable first
-  // stage the copies can change a cycle apart; the port gates AND their copy
-  // with a ready flop that the core's copy clears, so the ports stay closed
-  // in either order.
-  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
+  // Assertion and release both take two edges to the second stage, and the
+  // domain uses the output synchronously, so no flop needs an asynchronous
+  // clear. Copies that are placed apart, at a port group for example, are
+  // each registered from the one second stage, so every copy changes at the
+  // same edge. With a synchronizer each, the copies changed an edge apart
+  // whenever the pin's edge fell between its arrivals at the first stages,
+  // and a port stayed open for a cycle while the core was in reset.
+  //
+  // The stages keep the names of release 2.0's first stages, whose cells the
+  // metal-only change of release 2.1 reuses in place: copy 0's is the first
+  // stage and copy 1's the second.
+  for (genvar stage = 0; stage < 2 && stage < COPIES; stage++) begin : g_copy
     logic meta;
+  end
+
+  always_ff @(posedge clk) begin
+    g_copy[0].meta <= rst_n_in;
+  end
 
+  if (COPIES == 1) begin : g_single
+    always_ff @(posedge clk) begin
+      rst_n_out <= g_copy[0].meta;
+    end
+  end else begin : g_copies
     always_ff @(posedge clk) begin
-      meta <= rst_n_in;
-      rst_n_out[copy] <= meta;
+      g_copy[1].meta <= g_copy[0].meta;
+      rst_n_out <= {COPIES{g_copy[1].meta}};
     end
   end
 
