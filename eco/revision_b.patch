diff --git a/model/clu_model.py b/model/clu_model.py
index f1d6af7..ae30ce3 100644
--- a/model/clu_model.py
+++ b/model/clu_model.py
@@ -30,7 +30,7 @@ ADDR_CHARGE_MIN = 0x01
 ADDR_MIN_PIXELS = 0x00
 
 STREAM_ENABLE_RESET = 0xF
-CHARGE_MIN_RESET = 0
+CHARGE_MIN_RESET = 1
 MIN_PIXELS_RESET = 1
 
 PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "engine" / "clu_engine_pkg.sv"
diff --git a/model/make_cases.py b/model/make_cases.py
index 4990484..3a07ab9 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -365,7 +365,7 @@ def case_edges(rng, open_labels):
         lane.hits(hits)
         lane.marker()
 
-    # event 6: repeated pixels
+    # event 6: repeated pixels; the last, of charge 0, is discarded under the reset value of CHARGE_MIN
     for number, lane in enumerate(lanes):
         lane.hits([(0, 50, 50, 3), (0, 50, 50, 4), (0, 50, 50, 5), (0, 50, 51, 6),
                    (1, 60, 10, 7), (1, 60, 10, 8), (1, 62, 10, 9), (1, 62, 10, 0)])
@@ -542,6 +542,7 @@ def case_random(rng, open_labels):
                 if rng.random() < 0.015:
                     stream, column, row, _ = hit
                     lane.put(hit_word(stream, column, row, rng.randint(0, 15)), gap(rng))
+            # every stream again, and hits of charge 0 kept, from the next event
             if rng.random() < 0.5:
                 lane.engine_config(model.ADDR_STREAM_ENABLE, 0xF)
                 lane.engine_config(model.ADDR_CHARGE_MIN, 0)
diff --git a/model/test_model.py b/model/test_model.py
index fac83c3..e299f41 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -68,9 +68,19 @@ class SmallClusters(WordCheck):
         self.assertEqual(model.centroid(19, 32), 10)
         self.assertEqual(model.centroid(18, 32), 9)
 
-    def test_zero_charge(self):
-        got = one_lane([(2, 7, 9, 0), (2, 7, 10, 0)])
-        self.assert_words(got, [cluster_word(0, 0, 2, 0, 0, 0, 2, 0), trailer(0)])
+    def test_zero_charge_discarded_after_reset(self):
+        self.assertEqual(model.Engine().charge_min, 1)
+        got = one_lane([(2, 7, 9, 0), (2, 7, 10, 0), (2, 7, 11, 1)])
+        self.assert_words(got, [cluster_word(0, 0, 2, 11 * 16, 7 * 16, 1, 1, 0), trailer(0)])
+
+    def test_zero_charge_with_charge_min_zero(self):
+        lanes = [[marker_word(127)] for _ in range(4)]
+        lanes[0] += [config_word(0, 0x01, 0), hit_word(2, 7, 9, 0), marker_word(0),
+                     hit_word(2, 7, 9, 0), hit_word(2, 7, 10, 0), marker_word(1)]
+        for words in lanes[1:]:
+            words += [marker_word(0), marker_word(1)]
+        got = model.run(lanes).expected_words()
+        self.assert_words(got, [trailer(0), cluster_word(1, 0, 2, 0, 0, 0, 2, 0), trailer(1)])
 
     def test_saturation(self):
         # 70 pixels of charge 15 in columns 400 to 406, rows 500 to 509
@@ -259,6 +269,8 @@ def flood_fill_records(words):
     for word in words:
         if model.word_kind(word) == model.KIND_HIT:
             stream, column, row, charge = model.hit_fields(word)
+            if charge < model.CHARGE_MIN_RESET:
+                continue
             pixels.setdefault((stream, column, row), []).append(charge)
     records = []
     seen = set()
diff --git a/rtl/engine/engine_decode.sv b/rtl/engine/engine_decode.sv
index de9898e..fa0a151 100644
--- a/rtl/engine/engine_decode.sv
+++ b/rtl/engine/engine_decode.sv
@@ -158,8 +158,8 @@ module engine_decode
         if (!rst_n) begin
             enable_staged     <= 4'hF;
             enable_active     <= 4'hF;
-            charge_min_staged <= 4'h0;
-            charge_min_active <= 4'h0;
+            charge_min_staged <= 4'h1;
+            charge_min_active <= 4'h1;
             phase             <= 2'd0;
             last_valid        <= 1'b0;
             last_stream       <= 2'd0;
diff --git a/rtl/top/clu_tap.sv b/rtl/top/clu_tap.sv
index 536a66b..547135b 100644
--- a/rtl/top/clu_tap.sv
+++ b/rtl/top/clu_tap.sv
@@ -37,7 +37,7 @@ module clu_tap (
     localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
     localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
     localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
-    localparam logic [31:0] IDCODE          = 32'h1C1D_0001;
+    localparam logic [31:0] IDCODE          = 32'h2C1D_0001;
 
     // VERSION
     // Each version bit of the IDCODE comes from a tie cell of its own, so
