diff -ruN a/model/ceq/back.py b/model/ceq/back.py
--- a/model/ceq/back.py
+++ b/model/ceq/back.py
@@ -62,19 +62,18 @@
 # Demapper
 # ------------------------------------------------------------------------------
 
-def sat(value, bits):
-    high = (1 << (bits - 1)) - 1
-    return max(-high - 1, min(high, value))
-
-
 def threshold(ref, beta, strongest_gain):
     ratio = gain(beta) * STRONGEST_TABLE[strongest_gain]
     return min((ref * ratio) >> THRESHOLD_DROP, THRESHOLD_MAX)
 
 
+def clip_llr(value):
+    return max(-LLR_MAX, min(LLR_MAX, value))
+
+
 def branch_llrs(y, thresh, shift):
-    sign_llr = sat(y >> shift, 6)
-    amp_llr = sat((thresh - abs(y)) >> shift, 6)
+    sign_llr = clip_llr(y >> shift)
+    amp_llr = clip_llr((thresh - abs(y)) >> shift)
     return sign_llr, amp_llr
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -234,10 +234,20 @@
         meta[f"slots_u{user}"] = count_slots(result.streams[user])
     meta["alt_blocks"] = sum(count_alts(result.streams[user]) for user in range(top.USERS))
     meta["breaks"] = sum(1 for reset in result.timeline.resets if reset.kind == "rst_n")
+    # Only a case whose streams arrive whole gives an exact count
+    whole = all(item[0] == "slot" for user in range(top.USERS) for item in result.streams[user])
+    if whole and not meta["fifo_full_test"]:
+        meta["floor_llrs"] = sum(floor_llrs(item[1].words) for user in range(top.USERS)
+                                 for item in result.streams[user])
     files["meta.txt"] = [f"# {comment}", f"case {case.name}"] + [f"{key} {value}" for key, value in meta.items()]
     return {name: "\n".join(text) + "\n" for name, text in files.items()}
 
 
+def floor_llrs(words):
+    """LLRs at -31, the negative end of the range, in soft-bit words."""
+    return sum(1 for word in words for index in range(4) if (word >> (6 * index)) & 0x3F == 0x21)
+
+
 def write_case(case, lines, result):
     folder = CASES / case.name
     folder.mkdir(parents=True, exist_ok=True)
