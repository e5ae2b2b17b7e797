--- a/rtl/epc_ctx_match.sv
+++ b/rtl/epc_ctx_match.sv
@@ -155,13 +155,13 @@
 
   // age limit
 
-  logic [7:0]          tick_count;
+  logic [9:0]          tick_count;
   logic                tick;
   logic [CONTEXTS-1:0] expire;
 
   // The age is compared before the tick counts, so a context expires only after
-  // age_limit whole tick periods without a contribution, 256 * age_limit + 1 to
-  // 256 * (age_limit + 1) cycles after its last one. A context that the flit in the
+  // age_limit whole tick periods without a contribution, 1024 * age_limit + 1 to
+  // 1024 * (age_limit + 1) cycles after its last one. A context that the flit in the
   // match stage hits is not expired in that cycle, so a contribution and its
   // abandonment never meet.
   always_comb begin
@@ -176,8 +176,8 @@
       tick_count <= '0;
       tick <= 1'b0;
     end else begin
-      tick_count <= tick_count + 8'd1;
-      tick <= tick_count == 8'hfe;
+      tick_count <= tick_count + 10'd1;
+      tick <= tick_count == 10'h3fe;
     end
   end
 
