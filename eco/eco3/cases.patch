diff -ru -x __pycache__ -x '*.hex' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-23 08:02:01.225233709 +0000
+++ b/tests/cases/README.rst	2026-12-23 08:20:13.435700649 +0000
@@ -2,11 +2,11 @@
 ===============
 
 Every file here is made by ``tests/gen_cases.py`` from the reference model and
-must not be edited by hand. In the patched copy, ``make eco-src`` runs the
+must not be edited by hand. In the patched copy, ``make eco3-src`` runs the
 generator once the patches are applied, and the files are not committed.
 
 The testbench runs from the project root and reads
-``build/eco1/src/tests/cases/<test>.hex``, where ``<test>`` comes from its
+``build/eco3/src/tests/cases/<test>.hex``, where ``<test>`` comes from its
 ``+test=`` plusarg (``+case=PATH`` selects another file). The file is read by
 ``$readmemh`` as 64-bit words, and holds blocks, each a header word followed by
 its payload.
@@ -56,3 +56,10 @@
 the occasion number of its expected reports and ``RESULT`` words from
 ``OCCASIONS``, because the random reset phases decide how many occasions
 started before.
+
+The model has no timing of the report queue, so bit 5 of every ``RESULT`` word
+here is 0. The testbench sets it for each occasion that it holds on a full
+queue. The backpressure file repeats its four streams under ``MAX_USERS`` 5, 4
+and 1 for the queue waits, with occasion number 0, and the testbench gives
+those occasions their numbers because its core and cfg resets restart the
+count.
diff -ru -x __pycache__ -x '*.hex' a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-23 08:02:01.225535874 +0000
+++ b/tests/gen_cases.py	2026-12-23 08:04:26.758573719 +0000
@@ -178,6 +178,13 @@
     for number in range(4):
         stream = case.stream(symbol_samples(case.configs[config], rng, random_users(rng, 8, 600, 0.85)))
         case.expect(stream, config, number + 1, minimum=8)
+
+    # The same streams under MAX_USERS 5, 4 and 1 make the occasions for the queue waits. The testbench gives
+    # them their occasion numbers, because core and cfg resets restart the count.
+    for users in (5, 4, 1):
+        fewer = case.config(base_config(13, prefix_len=17, max_users=users))
+        for stream in range(4):
+            case.expect(stream, fewer, 0, minimum=users, maximum=users)
     case.write()
 
 
