--- a/design.json
+++ b/design.json
@@ -1,8 +1,8 @@
 {
   "top": "pxe",
   "files": [
-    "rtl/*.sv",
-    "rtl/sky130/*.sv"
+    "build/eco/rtl/*.sv",
+    "build/eco/rtl/sky130/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -32,11 +32,11 @@
   "bench": {
     "top": "pxe_tb",
     "files": [
-      "tb/pxe_bench_pkg.sv",
-      "tb/pxe_partner.sv",
-      "tb/pxe_ring_master.sv",
-      "tb/pxe_reference.sv",
-      "tb/pxe_tb.sv"
+      "build/eco/tb/pxe_bench_pkg.sv",
+      "build/eco/tb/pxe_partner.sv",
+      "build/eco/tb/pxe_ring_master.sv",
+      "build/eco/tb/pxe_reference.sv",
+      "build/eco/tb/pxe_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -53,11 +53,12 @@
       "+test=ring_reset",
       "+test=rxerrors +seed=2",
       "+test=replies +seed=3",
-      "+test=framing"
+      "+test=framing",
+      "+test=crc_error"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "tb/pxe_reference.sv",
+  "model": "build/eco/tb/pxe_reference.sv",
   "macros": [
     "sky130_sram_2kbyte_1rw1r_32x512_8"
   ],
