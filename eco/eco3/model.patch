diff -ru -x __pycache__ -x '*.hex' a/model/cayenne_model.py b/model/cayenne_model.py
--- a/model/cayenne_model.py	2026-12-23 08:02:01.227186845 +0000
+++ b/model/cayenne_model.py	2026-12-23 08:03:53.952750065 +0000
@@ -5,8 +5,8 @@
 
 N = 512
 
-# release 1.1: major release in ID bits 15:8, minor in bits 7:4
-ID_BASE = 0xCA5E0110
+# release 1.3: major release in ID bits 15:8, minor in bits 7:4
+ID_BASE = 0xCA5E0130
 
 
 # number formats
@@ -346,12 +346,15 @@
 
 # occasion
 
-def result_word(occasion, users, below_threshold):
-    return ((occasion & 0xF) << 8) | (int(below_threshold) << 4) | (users & 0xF)
+# The model has no report queue timing, so process_symbol leaves waited clear. The testbench sets it for the
+# occasions that it holds on a full queue.
+def result_word(occasion, users, below_threshold, waited=False):
+    return ((occasion & 0xF) << 8) | (int(waited) << 5) | (int(below_threshold) << 4) | (users & 0xF)
 
 
 def result_fields(word):
-    return {"occasion": (word >> 8) & 0xF, "below_threshold": (word >> 4) & 1, "users": word & 0xF}
+    return {"occasion": (word >> 8) & 0xF, "waited": (word >> 5) & 1, "below_threshold": (word >> 4) & 1,
+            "users": word & 0xF}
 
 
 def process_symbol(words, cfg, occasion_number, trace=False):
diff -ru -x __pycache__ -x '*.hex' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 08:02:01.227423638 +0000
+++ b/model/test_model.py	2026-12-23 08:03:53.952998049 +0000
@@ -70,12 +70,21 @@
 check(report_fields(word) == {"occasion": 1, "user": 5, "delay": 300, "kernel": 6,
                               "magnitude": 0x1000, "gain_re": -2, "gain_im": 1000}, "report fields")
 
-# RESULT and ID of release 1.1
+# RESULT and ID of release 1.3
 check(result_word(1, 3, True) == 0x113 and result_word(17, 8, False) == 0x108, "result packing")
 check(result_word(16, 0, True) == 0x010 and result_word(2, 1, False) == 0x201, "result occasion wraps")
-check(result_fields(0xB17) == {"occasion": 11, "below_threshold": 1, "users": 7}, "result fields")
-check(Config(kernel_taps_count=1).id_word() == 0xCA5E0111, "ID with one tap")
-check(Config(kernel_taps_count=3).id_word() == 0xCA5E0113, "ID with three taps")
+check(result_word(1, 3, True, waited=True) == 0x133 and result_word(2, 8, False, True) == 0x228,
+      "result packing with the wait bit")
+check(result_word(31, 15, True, True) == 0xF3F, "wait bit beside full fields")
+check(result_word(4, 1, False) == result_word(4, 1, False, waited=False), "wait bit clear by default")
+check(result_fields(0xB17) == {"occasion": 11, "waited": 0, "below_threshold": 1, "users": 7}, "result fields")
+check(result_fields(0x528) == {"occasion": 5, "waited": 1, "below_threshold": 0, "users": 8},
+      "result fields with the wait bit")
+check(all(result_fields(result_word(7, 2, below, waited)) ==
+          {"occasion": 7, "waited": int(waited), "below_threshold": int(below), "users": 2}
+          for below in (False, True) for waited in (False, True)), "result fields round trip")
+check(Config(kernel_taps_count=1).id_word() == 0xCA5E0131, "ID with one tap")
+check(Config(kernel_taps_count=3).id_word() == 0xCA5E0133, "ID with three taps")
 
 # taper
 cfg = Config(taper_len=2)
@@ -168,6 +177,7 @@
     below = len(reports) < max_users
     check(info["result"] == expected, "result %03x, expected %03x" % (info["result"], expected))
     check(result_fields(info["result"])["below_threshold"] == below, "bit 4 against the report count")
+    check(result_fields(info["result"])["waited"] == 0, "no wait bit from the model")
     check(below == (not info["users"][-1]["found"]), "bit 4 against the last search")
 
 # ties
