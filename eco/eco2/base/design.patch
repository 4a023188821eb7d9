--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "procyon_tile",
   "files": [
-    "rtl/pc_clock_gate.sv",
-    "rtl/pc_sram_256x64.sv",
-    "rtl/pc_regfile_64x64.sv",
-    "rtl/pc_reset_tree.sv",
-    "rtl/pc_advance.sv",
-    "rtl/pc_input_fifo.sv",
-    "rtl/pc_packet_decode.sv",
-    "rtl/pc_fill_writer.sv",
-    "rtl/pc_drain_reader.sv",
-    "rtl/pc_stream_out.sv",
-    "rtl/pc_schedule.sv",
-    "rtl/pc_constants.sv",
-    "rtl/pc_agu.sv",
-    "rtl/pc_request_xbar.sv",
-    "rtl/pc_bank.sv",
-    "rtl/pc_return_xbar.sv",
-    "rtl/pc_reorder.sv",
-    "rtl/pc_operand_network.sv",
-    "rtl/pc_slot.sv",
-    "rtl/pc_store_lanes.sv",
-    "rtl/procyon_tile.sv"
+    "build/eco2/src/base/rtl/pc_clock_gate.sv",
+    "build/eco2/src/base/rtl/pc_sram_256x64.sv",
+    "build/eco2/src/base/rtl/pc_regfile_64x64.sv",
+    "build/eco2/src/base/rtl/pc_reset_tree.sv",
+    "build/eco2/src/base/rtl/pc_advance.sv",
+    "build/eco2/src/base/rtl/pc_input_fifo.sv",
+    "build/eco2/src/base/rtl/pc_packet_decode.sv",
+    "build/eco2/src/base/rtl/pc_fill_writer.sv",
+    "build/eco2/src/base/rtl/pc_drain_reader.sv",
+    "build/eco2/src/base/rtl/pc_stream_out.sv",
+    "build/eco2/src/base/rtl/pc_schedule.sv",
+    "build/eco2/src/base/rtl/pc_constants.sv",
+    "build/eco2/src/base/rtl/pc_agu.sv",
+    "build/eco2/src/base/rtl/pc_request_xbar.sv",
+    "build/eco2/src/base/rtl/pc_bank.sv",
+    "build/eco2/src/base/rtl/pc_return_xbar.sv",
+    "build/eco2/src/base/rtl/pc_reorder.sv",
+    "build/eco2/src/base/rtl/pc_operand_network.sv",
+    "build/eco2/src/base/rtl/pc_slot.sv",
+    "build/eco2/src/base/rtl/pc_store_lanes.sv",
+    "build/eco2/src/base/rtl/procyon_tile.sv"
   ],
   "inc": [],
   "clocks": [
@@ -39,11 +39,11 @@
   "bench": {
     "top": "procyon_tile_tb",
     "files": [
-      "tb/procyon_tile_tb.sv"
+      "build/eco2/src/base/tb/procyon_tile_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco2/src/base/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -62,7 +62,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/procyon_model.py",
+  "model": "build/eco2/src/base/model/procyon_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeregfile_64x64"
