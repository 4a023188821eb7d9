--- a/rtl/pc_packet_decode.sv
+++ b/rtl/pc_packet_decode.sv
@@ -47,6 +47,7 @@
   output logic [47:0]  cfg_data,
 
   // Error flags
+  input  logic [NSLOTS-1:0] slot_saturated,
   input  logic         completion_push,
   output logic [7:0]   error_flags
 );
@@ -300,6 +301,7 @@
     raised[3] = state == START_CHECK & count_error;
     raised[4] = write_active & write_in_map & (write_bad_source | write_bad_slot);
     raised[5] = header_drain & (head_count_too_large | ~head_last);
+    raised[6] = |slot_saturated;
   end
 
   // A flag raised in the cycle that a completion packet is queued goes to the next packet
--- a/rtl/pc_slot.sv
+++ b/rtl/pc_slot.sv
@@ -22,7 +22,8 @@
   input  logic [15:0] stage_first_loop_next,
   input  logic [15:0] operand_a,
   input  logic [15:0] operand_b,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        saturated
 );
 
   // Negated sum of the sign-extension weights 2^(16+2i) of the eight rows, modulo 2^40
@@ -233,4 +234,23 @@
     result <= result_next;
   end
 
+  // --------------------------------------------------------------------------
+  // Saturation flag
+  // --------------------------------------------------------------------------
+
+  // Only a result that follows an accumulator move counts. A standing
+  // accumulator that lies out of range reloads the same clipped result between
+  // acts, between loops and after reset, and must not flag it again.
+  logic accumulator_moved;
+
+  always_ff @(posedge gated_clk) begin
+    if (rst) begin
+      accumulator_moved <= 1'b0;
+      saturated         <= 1'b0;
+    end else begin
+      accumulator_moved <= product_act;
+      saturated         <= accumulator_moved & overflow;
+    end
+  end
+
 endmodule
--- a/rtl/procyon_tile.sv
+++ b/rtl/procyon_tile.sv
@@ -146,6 +146,7 @@
   logic [47:0]  cfg_data;
   logic         completion_push;
   logic [7:0]   error_flags;
+  logic [NSLOTS-1:0] slot_saturated;
 
   pc_packet_decode #(
     .NSLOTS (NSLOTS)
@@ -177,6 +178,7 @@
     .cfg_valid            (cfg_valid),
     .cfg_addr             (cfg_addr),
     .cfg_data             (cfg_data),
+    .slot_saturated       (slot_saturated),
     .completion_push      (completion_push),
     .error_flags          (error_flags)
   );
@@ -526,7 +528,8 @@
       .stage_first_loop_next (stage_first_loop_next),
       .operand_a             (operands[32*s +: 16]),
       .operand_b             (operands[32*s + 16 +: 16]),
-      .result                (results[16*s +: 16])
+      .result                (results[16*s +: 16]),
+      .saturated             (slot_saturated[s])
     );
   end
 
