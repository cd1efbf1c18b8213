--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
       "+test=bad_frames",
       "+test=settings",
       "+test=disable",
-      "+test=vote",
+      "+test=margin_flag",
       "+test=cases"
     ]
   },
