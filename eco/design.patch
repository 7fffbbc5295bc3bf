--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=reset_axi +seed=3",
       "+test=reset_both +seed=4",
       "+test=illegal",
-      "+test=mask,thru"
+      "+test=mask,overrun,thru"
     ]
   },
   "spec": "doc/interface.rst",
