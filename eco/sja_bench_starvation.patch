--- a/designs/sja_agg.json
+++ b/designs/sja_agg.json
@@ -68,7 +68,8 @@
       "+test=hot_group",
       "+test=clear",
       "+test=aliasing",
-      "+test=contention"
+      "+test=contention",
+      "+test=starvation"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_agg"
--- a/designs/sja_section.json
+++ b/designs/sja_section.json
@@ -68,7 +68,8 @@
       "+test=hot_group",
       "+test=clear",
       "+test=aliasing",
-      "+test=contention"
+      "+test=contention",
+      "+test=starvation"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_section0"
--- a/designs/sja_top.json
+++ b/designs/sja_top.json
@@ -79,7 +79,8 @@
       "+test=hot_group",
       "+test=clear",
       "+test=aliasing",
-      "+test=contention"
+      "+test=contention",
+      "+test=starvation"
     ],
     "timescale": "1ns/1ps"
   },
