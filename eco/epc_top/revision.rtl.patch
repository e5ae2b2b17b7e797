--- a/rtl/epc_ring_node.sv
+++ b/rtl/epc_ring_node.sv
@@ -16,7 +16,8 @@
   input  logic        core_ready_sync
 );
 
-  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4301;
+  // bits 7:0 are the revision of the layout: 0x02 for release 1.2, made by a metal-only ECO
+  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4302;
 
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
