--- a/design.json
+++ b/design.json
@@ -71,14 +71,14 @@
       "+test=quarter_load",
       "+test=idle",
       "+test=wrap",
-      "+test=late",
+      "+test=late,restart",
       "+test=clusters",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
       "+test=spi",
       "+test=bist",
       "+test=clock_ratio",
-      "+test=restart",
-      "+test=overflow"
+      "+test=overflow",
+      "+test=mask"
     ]
   },
   "spec": "doc/specification.rst",
