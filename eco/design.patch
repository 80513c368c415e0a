--- a/design.json
+++ b/design.json
@@ -57,6 +57,7 @@
       "+test=inflight",
       "+test=reset",
       "+test=regport",
+      "+test=zero_dest",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
