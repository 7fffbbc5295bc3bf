diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=reset_axi +seed=3",
       "+test=reset_both +seed=4",
       "+test=illegal",
-      "+test=thru"
+      "+test=mask,thru"
     ]
   },
   "spec": "doc/interface.rst",
