Metal-only change, runs of the testbench: +test=grant_hold is added. The bench takes at most twelve runs, so it runs
after +test=drops in one run, +test=drops,grant_hold +seed=4, each test started from both resets. The seed of
+test=drops is kept.
Applied by make meco-src to the copy in build/tgen_meco/src with patch -p1, after eco/*.patch.

--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=reset +verilator+rand+reset+2 +seed=3",
       "+test=reset_sweep",
       "+test=findings",
-      "+test=drops +seed=4",
+      "+test=drops,grant_hold +seed=4",
       "+test=directed",
       "+test=cases",
       "+test=prefix"
