--- a/design.json
+++ b/design.json
@@ -83,6 +83,7 @@
       "+test=timebase",
       "+test=reset_core",
       "+test=reset_host",
+      "+test=reset_host_release",
       "+test=reset_tb",
       "+test=scan"
     ]
