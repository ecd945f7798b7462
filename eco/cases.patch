diff -ru -x __pycache__ -x '*.hex' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-22 21:22:38.539547595 +0000
+++ b/tests/cases/README.rst	2026-12-22 21:37:48.187280311 +0000
@@ -2,14 +2,14 @@
 ===============
 
 Every file here is made by ``tests/gen_cases.py`` from the reference model and
-must not be edited by hand. After a change to the model or the generator, run
-``python3 tests/gen_cases.py`` from the project root and commit the new files
-with the generator.
-
-Each run of the testbench reads ``tests/cases/<test>.hex``, where ``<test>``
-comes from its ``+test=`` plusarg (``+case=PATH`` selects another file). The
-file is read by ``$readmemh`` as 64-bit words, and holds blocks, each a header
-word followed by its payload.
+must not be edited by hand. In the patched copy, ``make eco-src`` runs the
+generator once the patches are applied, and the files are not committed.
+
+The testbench runs from the project root and reads
+``build/eco1/src/tests/cases/<test>.hex``, where ``<test>`` comes from its
+``+test=`` plusarg (``+case=PATH`` selects another file). The file is read by
+``$readmemh`` as 64-bit words, and holds blocks, each a header word followed by
+its payload.
 
 .. list-table::
    :header-rows: 1
@@ -51,6 +51,8 @@
      -
 
 Value block 0 of every file holds the expected ``ID`` word and the number of
-kernel taps. The reset test patches the occasion number of its expected
-reports from ``OCCASIONS``, because the random reset phases decide how many
-occasions started before.
+kernel taps. Value block 2 holds the expected ``RESULT`` word of each expected
+occasion, in the order of the expected occasion blocks. The reset test patches
+the occasion number of its expected reports and ``RESULT`` words from
+``OCCASIONS``, because the random reset phases decide how many occasions
+started before.
diff -ru -x __pycache__ -x '*.hex' a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-22 21:22:38.540773009 +0000
+++ b/tests/gen_cases.py	2026-12-22 21:29:57.580743205 +0000
@@ -35,6 +35,7 @@
         self.configs = []
         self.streams = []
         self.expects = []
+        self.results = []
         self.values = {}
 
     def block(self, kind, ident, payload):
@@ -61,12 +62,13 @@
         words = captured(self.streams[stream], cfg)
         if len(words) != 1:
             raise SystemExit(f"{self.name}: stream {stream} captures {len(words)} symbols")
-        reports = model.process_symbol(words[0], cfg, occasion)
+        reports, trace = model.process_symbol(words[0], cfg, occasion, trace=True)
         if not minimum <= len(reports) <= maximum:
             raise SystemExit(f"{self.name}: stream {stream} gives {len(reports)} reports, "
                              f"wanted {minimum} to {maximum}")
         ident = len(self.expects)
         self.expects.append(reports)
+        self.results.append(trace["result"])
         head = (stream << 32) | (config << 16) | (occasion & 0xFFFF)
         self.block(KIND_EXPECT, ident, [head] + reports)
         return reports
@@ -76,6 +78,7 @@
         self.block(KIND_VALUES, ident, [value & 0xFFFFFFFFFFFFFFFF for value in values])
 
     def write(self):
+        self.value_list(2, self.results)
         self.block(KIND_END, 0, [])
         path = OUT / f"{self.name}.hex"
         lines = [f"// made by tests/gen_cases.py from the reference model, rerun with: python3 tests/gen_cases.py"]
@@ -247,6 +250,10 @@
     for occasion in occasions:
         stream = case.stream(symbol_samples(cfg, rng, random_users(rng, 5)))
         case.expect(stream, config, occasion, minimum=4)
+
+    # one user, the first occasion after each core reset
+    single = case.config(base_config(16, max_users=1))
+    case.expect(0, single, 1, minimum=1, maximum=1)
     case.write()
 
 
@@ -359,6 +366,11 @@
         values = {model.report_fields(word)[part] for word in reports}
         if not {-32768, 32767} <= values:
             raise SystemExit(f"edges: {part} does not reach both saturation limits ({sorted(values)})")
+    occasion += 1
+
+    # MAX_USERS 1 with no peak above THRESHOLD
+    silent_single = case.config(base_config(19, max_users=1, threshold=0xFFFFFFFF))
+    case.expect(edge_stream, silent_single, occasion, minimum=0, maximum=0)
 
     case.value_list(1, [second_peak])
     case.write()
