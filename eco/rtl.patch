--- a/rtl/rrp_lane_decide.sv
+++ b/rtl/rrp_lane_decide.sv
@@ -84,6 +84,7 @@
   logic        own_port;
   logic        admit;
   logic        direct;
+  logic        flood_return;
   logic [1:0]  kind;
   logic [63:0] mask;
 
@@ -91,10 +92,13 @@
   assign admit = relay_enable && (depths[pcp] < thresholds[pcp]);
   assign direct = any_hit && (!own_port || admit);
 
+  // a flood also returns to the ingress port under the hairpin admission, except on fid 0
+  assign flood_return = admit && (fid != 8'd0);
+
   always_comb begin
     if (!direct) begin
       kind = KIND_FLOOD;
-      mask = flood_mask;
+      mask = flood_mask | ({64{flood_return}} & (64'd1 << src_port));
     end else begin
       kind = own_port ? KIND_HAIRPIN : KIND_UNICAST;
       mask = 64'd1 << hit_port;
