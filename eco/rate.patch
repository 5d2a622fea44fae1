--- a/tb/rate.mk
+++ b/tb/rate.mk
@@ -53,9 +53,9 @@
 	  cat $(RATE_BAD_DIR).log; echo "rate-seeds passed a bad bench"; exit 1; fi
 	@for verdict in '^ *1 .* pass$$' '^ *2 .* FAIL: mixed egress 985$$' '^ *3 .* FAIL: drain egress 998$$' \
 	  '^ *4 .* FAIL: no rate line$$' '^ *5 .* FAIL: crashed' '^ *6 .* FAIL: timed out' \
-	  '^ *7 .* FAIL: scoreboard check failed' '^ *8 .* pass \(same-bank below full rate, listed\)$$' \
+	  '^ *7 .* FAIL: scoreboard check failed' '^ *8 .* FAIL: same-bank egress 999$$' \
 	  '^ *9 .* FAIL: mixed ingress 990$$' '^ *10 .* FAIL: ended without a verdict' \
-	  'rate-seeds: 8 of 20 seeds failed \(2 3 4 5 6 7 9 10\)'; do \
+	  'rate-seeds: 9 of 20 seeds failed \(2 3 4 5 6 7 8 9 10\)'; do \
 	  grep -q -E "$$verdict" $(RATE_BAD_DIR).log || { cat $(RATE_BAD_DIR).log; \
 	  echo "rate-seeds-fails: no line matches $$verdict"; exit 1; }; done
 	@echo "rate-seeds-fails: the bad bench was refused for every planted miss"
--- a/tb/rate_seeds.py
+++ b/tb/rate_seeds.py
@@ -21,7 +21,8 @@
 
 COLUMNS = ("mixed_in", "mixed_out", "drain_in", "drain_out", "same_in", "same_out")
 JUDGED = {"mixed_in": "mixed ingress", "mixed_out": "mixed egress",
-          "drain_in": "drain ingress", "drain_out": "drain egress"}
+          "drain_in": "drain ingress", "drain_out": "drain egress",
+          "same_in": "same-bank ingress", "same_out": "same-bank egress"}
 
 # Failed bench checks that only restate a rate of the rate line. The bench
 # strips the digits from a failure's kind, so "queue 0 drain" reads "queue  drain".
@@ -84,8 +85,6 @@
         for column, name in JUDGED.items():
             if result["figures"][column] < FULL_RATE:
                 result["misses"].append(f"{name} {result['figures'][column]}")
-        if result["figures"]["same_out"] < FULL_RATE or result["figures"]["same_in"] < FULL_RATE:
-            result["notes"].append("same-bank below full rate, listed")
 
     # Refuse the figures of a run that failed any other check
     for count, unit, kind in FAILED_LINE.findall(output):
