--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=reset_axi +seed=7",
       "+test=reset_short",
       "+test=registers",
-      "+test=templates",
+      "+test=tie_hold",
       "+test=bad_frames",
       "+test=settings",
       "+test=disable",
