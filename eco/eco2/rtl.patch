diff -ruN a/rtl/pc_fill_writer.sv b/rtl/pc_fill_writer.sv
--- a/rtl/pc_fill_writer.sv
+++ b/rtl/pc_fill_writer.sv
@@ -17,6 +17,7 @@
   output logic         high_valid,
   output logic [10:0]  high_address,
   output logic [63:0]  high_data,
+  output logic         high_older,
   input  logic         low_granted,
   input  logic         high_granted
 );
@@ -136,4 +137,8 @@
   assign high_address = high_select ? next_address[1] : next_address[0];
   assign high_data    = beat[127:64];
 
+  // A low half that is done with the oldest beat requests from the next one,
+  // and the high half is then on the older beat.
+  assign high_older   = low_done;
+
 endmodule
diff -ruN a/rtl/pc_request_xbar.sv b/rtl/pc_request_xbar.sv
--- a/rtl/pc_request_xbar.sv
+++ b/rtl/pc_request_xbar.sv
@@ -16,6 +16,7 @@
   input  logic                  fill_high_valid,
   input  logic [10:0]           fill_high_address,
   input  logic [63:0]           fill_high_data,
+  input  logic                  fill_high_older,
   output logic                  fill_low_granted,
   output logic                  fill_high_granted,
 
@@ -44,8 +45,17 @@
   // Bank decode
   // --------------------------------------------------------------------------
 
-  // The two words of a fill or drain beat are consecutive, so they always
-  // fall in different banks.
+  // The fill writer's halves can be on two beats and then meet in one bank.
+  // The half on the older beat takes the bank and the other waits, so that
+  // two writes of one word land in stream order.
+  logic fill_same_bank;
+  logic fill_low_wins;
+  logic fill_high_wins;
+
+  assign fill_same_bank = fill_low_valid & fill_high_valid & fill_low_address[2:0] == fill_high_address[2:0];
+  assign fill_low_wins  = fill_low_valid & ~(fill_same_bank & fill_high_older);
+  assign fill_high_wins = fill_high_valid & ~(fill_same_bank & ~fill_high_older);
+
   for (genvar b = 0; b < 8; b++) begin : g_bank
     logic fill_low_here;
     logic fill_high_here;
@@ -64,12 +74,12 @@
     assign bank_request[b][FILL]  = fill_low_here | fill_high_here;
     assign bank_request[b][DRAIN] = drain_low_here | drain_high_here;
 
-    assign bank_fill_row[b]   = (fill_low_address[2:0] == 3'(b)) ? fill_low_address[10:3] :
+    assign bank_fill_row[b]   = (fill_low_wins & fill_low_address[2:0] == 3'(b)) ? fill_low_address[10:3] :
                                 fill_high_address[10:3];
-    assign bank_fill_data[b]  = (fill_low_address[2:0] == 3'(b)) ? fill_low_data : fill_high_data;
-    assign bank_drain_row[b]  = (drain_low_address[2:0] == 3'(b)) ? drain_low_address[10:3] :
-                                drain_high_address[10:3];
-    assign bank_drain_high[b] = drain_low_address[2:0] != 3'(b);
+    assign bank_fill_data[b]  = (fill_low_wins & fill_low_address[2:0] == 3'(b)) ? fill_low_data :
+                                fill_high_data;
+    assign bank_drain_row[b]  = drain_low_here ? drain_low_address[10:3] : drain_high_address[10:3];
+    assign bank_drain_high[b] = ~drain_low_here;
   end
 
   // --------------------------------------------------------------------------
@@ -88,9 +98,10 @@
     assign port_granted[r] = grant_by_requester[r] != 8'd0;
   end
 
-  // Qualified by valid so that an idle writer's unknown address reads as no grant
-  assign fill_low_granted   = fill_low_valid & grant_by_requester[FILL][fill_low_address[2:0]];
-  assign fill_high_granted  = fill_high_valid & grant_by_requester[FILL][fill_high_address[2:0]];
+  // Qualified so that an idle writer's unknown address reads as no grant, and
+  // a fill half that waits for the other in its bank is not granted
+  assign fill_low_granted   = fill_low_wins & grant_by_requester[FILL][fill_low_address[2:0]];
+  assign fill_high_granted  = fill_high_wins & grant_by_requester[FILL][fill_high_address[2:0]];
   assign drain_low_granted  = drain_low_valid & grant_by_requester[DRAIN][drain_low_address[2:0]];
   assign drain_high_granted = drain_high_valid & grant_by_requester[DRAIN][drain_high_address[2:0]];
 
diff -ruN a/rtl/procyon_tile.sv b/rtl/procyon_tile.sv
--- a/rtl/procyon_tile.sv
+++ b/rtl/procyon_tile.sv
@@ -193,6 +193,7 @@
   logic        fill_high_valid;
   logic [10:0] fill_high_address;
   logic [63:0] fill_high_data;
+  logic        fill_high_older;
   logic        fill_low_granted;
   logic        fill_high_granted;
 
@@ -210,6 +211,7 @@
     .high_valid   (fill_high_valid),
     .high_address (fill_high_address),
     .high_data    (fill_high_data),
+    .high_older   (fill_high_older),
     .low_granted  (fill_low_granted),
     .high_granted (fill_high_granted)
   );
@@ -391,6 +393,7 @@
     .fill_high_valid    (fill_high_valid),
     .fill_high_address  (fill_high_address),
     .fill_high_data     (fill_high_data),
+    .fill_high_older    (fill_high_older),
     .fill_low_granted   (fill_low_granted),
     .fill_high_granted  (fill_high_granted),
     .drain_low_valid    (drain_low_valid),
