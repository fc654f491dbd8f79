--- a/rtl/rn_debug_read.sv
+++ b/rtl/rn_debug_read.sv
@@ -26,6 +26,11 @@
   input  logic [LIST_LEN-1:0][PREG_BITS-1:0]  slots
 );
 
+  // identification word at byte address 0x110, from release 1.3
+  localparam logic [15:0] PART_NUMBER    = 16'h4D50;
+  localparam logic [3:0]  REVISION_MAJOR = 4'd1;
+  localparam logic [3:0]  REVISION_MINOR = 4'd3;
+
   logic [PREG_BITS-1:0] map_entry;
   logic [PREG_BITS-1:0] commit_entry;
   logic [PREG_BITS-1:0] slot_entry;
@@ -73,6 +78,10 @@
               dbg_hit  = 1'b1;
               dbg_data = {1'b0, next_entries[3], 1'b0, next_entries[2], 1'b0, next_entries[1], 1'b0, next_entries[0]};
             end
+            5'd4: begin
+              dbg_hit  = 1'b1;
+              dbg_data = {PART_NUMBER, 8'd0, REVISION_MAJOR, REVISION_MINOR};
+            end
             default: begin
               dbg_hit = 1'b0;
             end
