--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=faults",
       "+test=strobe",
       "+test=onsets",
-      "+test=rephase"
+      "+test=rephase",
+      "+test=start_check"
     ],
     "defines": [
       "FUNCTIONAL"
