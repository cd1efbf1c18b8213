--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=reset_short",
       "+test=registers",
       "+test=tie_hold",
-      "+test=bad_frames",
+      "+test=error_count",
       "+test=settings",
       "+test=disable",
       "+test=margin_flag",
