--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "procyon_tile",
   "files": [
-    "build/eco1/src/rtl/pc_clock_gate.sv",
-    "build/eco1/src/rtl/pc_sram_256x64.sv",
-    "build/eco1/src/rtl/pc_regfile_64x64.sv",
-    "build/eco1/src/rtl/pc_reset_tree.sv",
-    "build/eco1/src/rtl/pc_advance.sv",
-    "build/eco1/src/rtl/pc_input_fifo.sv",
-    "build/eco1/src/rtl/pc_packet_decode.sv",
-    "build/eco1/src/rtl/pc_fill_writer.sv",
-    "build/eco1/src/rtl/pc_drain_reader.sv",
-    "build/eco1/src/rtl/pc_stream_out.sv",
-    "build/eco1/src/rtl/pc_schedule.sv",
-    "build/eco1/src/rtl/pc_constants.sv",
-    "build/eco1/src/rtl/pc_agu.sv",
-    "build/eco1/src/rtl/pc_request_xbar.sv",
-    "build/eco1/src/rtl/pc_bank.sv",
-    "build/eco1/src/rtl/pc_return_xbar.sv",
-    "build/eco1/src/rtl/pc_reorder.sv",
-    "build/eco1/src/rtl/pc_operand_network.sv",
-    "build/eco1/src/rtl/pc_slot.sv",
-    "build/eco1/src/rtl/pc_store_lanes.sv",
-    "build/eco1/src/rtl/procyon_tile.sv"
+    "build/eco2/src/eco1/rtl/pc_clock_gate.sv",
+    "build/eco2/src/eco1/rtl/pc_sram_256x64.sv",
+    "build/eco2/src/eco1/rtl/pc_regfile_64x64.sv",
+    "build/eco2/src/eco1/rtl/pc_reset_tree.sv",
+    "build/eco2/src/eco1/rtl/pc_advance.sv",
+    "build/eco2/src/eco1/rtl/pc_input_fifo.sv",
+    "build/eco2/src/eco1/rtl/pc_packet_decode.sv",
+    "build/eco2/src/eco1/rtl/pc_fill_writer.sv",
+    "build/eco2/src/eco1/rtl/pc_drain_reader.sv",
+    "build/eco2/src/eco1/rtl/pc_stream_out.sv",
+    "build/eco2/src/eco1/rtl/pc_schedule.sv",
+    "build/eco2/src/eco1/rtl/pc_constants.sv",
+    "build/eco2/src/eco1/rtl/pc_agu.sv",
+    "build/eco2/src/eco1/rtl/pc_request_xbar.sv",
+    "build/eco2/src/eco1/rtl/pc_bank.sv",
+    "build/eco2/src/eco1/rtl/pc_return_xbar.sv",
+    "build/eco2/src/eco1/rtl/pc_reorder.sv",
+    "build/eco2/src/eco1/rtl/pc_operand_network.sv",
+    "build/eco2/src/eco1/rtl/pc_slot.sv",
+    "build/eco2/src/eco1/rtl/pc_store_lanes.sv",
+    "build/eco2/src/eco1/rtl/procyon_tile.sv"
   ],
   "inc": [],
   "clocks": [
@@ -39,11 +39,11 @@
   "bench": {
     "top": "procyon_tile_tb",
     "files": [
-      "build/eco1/src/tb/procyon_tile_tb.sv"
+      "build/eco2/src/eco1/tb/procyon_tile_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco1/src/tests/cases"
+      "build/eco2/src/eco1/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -63,7 +63,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/eco1/src/model/procyon_model.py",
+  "model": "build/eco2/src/eco1/model/procyon_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeregfile_64x64"
