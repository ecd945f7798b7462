diff -ru -x __pycache__ -x '*.hex' a/model/cayenne_model.py b/model/cayenne_model.py
--- a/model/cayenne_model.py	2026-12-22 21:22:38.539138269 +0000
+++ b/model/cayenne_model.py	2026-12-22 21:27:14.727587334 +0000
@@ -4,7 +4,9 @@
 from dataclasses import dataclass, field
 
 N = 512
-ID_BASE = 0xCA5E0100
+
+# release 1.1: major release in ID bits 15:8, minor in bits 7:4
+ID_BASE = 0xCA5E0110
 
 
 # number formats
@@ -344,6 +346,14 @@
 
 # occasion
 
+def result_word(occasion, users, below_threshold):
+    return ((occasion & 0xF) << 8) | (int(below_threshold) << 4) | (users & 0xF)
+
+
+def result_fields(word):
+    return {"occasion": (word >> 8) & 0xF, "below_threshold": (word >> 4) & 1, "users": word & 0xF}
+
+
 def process_symbol(words, cfg, occasion_number, trace=False):
     if len(words) != N:
         raise ValueError("a symbol has 512 words")
@@ -386,6 +396,7 @@
         residual = rebuild(residual, reference, peak, g, offset, taps)
         step["residual"] = residual
 
+    info["result"] = result_word(occasion_number, len(reports), not steps[-1]["found"])
     if trace:
         return reports, info
     return reports
diff -ru -x __pycache__ -x '*.hex' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 21:22:38.539246642 +0000
+++ b/model/test_model.py	2026-12-22 22:19:26.185700616 +0000
@@ -7,8 +7,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from cayenne_model import (N, W, Config, Front, bitrev, cmul, cmuls, conj, example_config,
                            find_peak, load_bitrev, pack, process_symbol, ranging_sequence,
-                           reference_from_sequence, report_fields, report_word, rnd, sat16,
-                           taper_symbol, transform, unpack, user_samples)
+                           reference_from_sequence, report_fields, report_word, result_fields,
+                           result_word, rnd, sat16, taper_symbol, transform, unpack, user_samples)
 
 try:
     import numpy
@@ -70,6 +70,13 @@
 check(report_fields(word) == {"occasion": 1, "user": 5, "delay": 300, "kernel": 6,
                               "magnitude": 0x1000, "gain_re": -2, "gain_im": 1000}, "report fields")
 
+# RESULT and ID of release 1.1
+check(result_word(1, 3, True) == 0x113 and result_word(17, 8, False) == 0x108, "result packing")
+check(result_word(16, 0, True) == 0x010 and result_word(2, 1, False) == 0x201, "result occasion wraps")
+check(result_fields(0xB17) == {"occasion": 11, "below_threshold": 1, "users": 7}, "result fields")
+check(Config(kernel_taps_count=1).id_word() == 0xCA5E0111, "ID with one tap")
+check(Config(kernel_taps_count=3).id_word() == 0xCA5E0113, "ID with three taps")
+
 # taper
 cfg = Config(taper_len=2)
 cfg.taper[0] = 65535
@@ -134,6 +141,7 @@
     for f, (delay, amplitude) in zip(fields, users):
         estimate = complex(f["gain_re"], f["gain_im"]) / 8
         check(abs(estimate - amplitude) < 0.05 * abs(amplitude), "gain of user at %d" % delay)
+    check(info["result"] == 0x913, "result %03x of three users under MAX_USERS 4" % info["result"])
     before = steps[0]["magnitudes"][37]
     after = steps[1]["magnitudes"][37]
     check(after * 1000 < before, "cancellation of user 0")
@@ -148,6 +156,20 @@
             print("  report delay %d gain %d%+dj, 8 x amplitude %.0f%+.0fj"
                   % (f["delay"], f["gain_re"], f["gain_im"], 8 * amplitude.real, 8 * amplitude.imag))
 
+# RESULT at the limits of MAX_USERS and THRESHOLD, on the three users
+cfg = example_config(1, 1)
+words = taper_symbol(stream[32:], cfg)
+for max_users, threshold, occasion, expected in ((1, 0x00100000, 1, 0x101), (1, 0xFFFFFFFF, 2, 0x210),
+                                                 (8, 0, 3, 0x308), (8, 0xFFFFFFFF, 16, 0x010),
+                                                 (2, 0x00100000, 4, 0x402), (8, 0x00100000, 5, 0x513)):
+    cfg.max_users = max_users
+    cfg.threshold = threshold
+    reports, info = process_symbol(words, cfg, occasion, trace=True)
+    below = len(reports) < max_users
+    check(info["result"] == expected, "result %03x, expected %03x" % (info["result"], expected))
+    check(result_fields(info["result"])["below_threshold"] == below, "bit 4 against the report count")
+    check(below == (not info["users"][-1]["found"]), "bit 4 against the last search")
+
 # ties
 check(find_peak([0] * N) == 0, "all zero peak")
 m = [0] * N
