Gives the synchronizer a stage count, two by default, and gives the request synchronizer of the
configuration block three stages. Every other synchronizer keeps two.

--- a/rtl/synchronizer.sv
+++ b/rtl/synchronizer.sv
@@ -1,7 +1,8 @@
-// Two-stage synchronizer
+// Synchronizer
 
 module synchronizer #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter int STAGES = 2
 ) (
   input  logic             clk,
   input  logic [WIDTH-1:0] in,
@@ -16,6 +17,20 @@
     stage2 <= stage1;
   end
 
-  assign out = stage2;
+  // Add the stages beyond the second
+  if (STAGES > 2) begin : g_later
+    logic [WIDTH-1:0] stage [3:STAGES];
+
+    always_ff @(posedge clk) begin
+      stage[3] <= stage2;
+      for (int index = 4; index <= STAGES; index++) begin
+        stage[index] <= stage[index - 1];
+      end
+    end
+
+    assign out = stage[STAGES];
+  end else begin : g_two
+    assign out = stage2;
+  end
 
 endmodule
--- a/rtl/sampler_config.sv
+++ b/rtl/sampler_config.sv
@@ -67,6 +67,11 @@
   // and the release of tex_ready come one edge later.
   localparam logic [3:0] LANE_SETTLE_LAST = 4'd4;
 
+  // The request resolves through three stages, since it toggles at up to
+  // 66.7 MHz and two stages at 833 ps leave too little MTBF for a chip of
+  // many samplers. The other synchronizers keep two.
+  localparam int REQUEST_STAGES = 3;
+
   typedef enum logic [2:0] {
     IDLE,
     DECODE,
@@ -136,7 +141,10 @@
   logic [3:0]                   bus_valid;
 
   // Synchronize the request
-  synchronizer #(.WIDTH(1)) u_request_synchronizer (
+  synchronizer #(
+    .WIDTH (1),
+    .STAGES(REQUEST_STAGES)
+  ) u_request_synchronizer (
     .clk(clk),
     .in (request),
     .out(request_synchronized)
