diff --git a/doc/specification.rst b/doc/specification.rst
index e82115e..eb0f8f5 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -118,10 +118,10 @@ the partial census of the three edge columns, could cost little against a
 flat region and give a false but consistent match. Since
 candidates lie in columns 5 to 1,018, d = 0 is always inside.
 
-The search takes d_lr, the d of the lowest cost. On equal cost the smaller
-disparity wins. The hardware applies this rule twice, in the lane minimum
-within a step and in the running best cost across steps, and both give the
-same d_lr.
+The search takes d_lr, the d of the lowest cost. On equal cost the larger
+disparity, which is the nearer surface, wins. The hardware applies this rule
+twice, in the lane minimum within a step and in the running best cost across
+steps, and both give the same d_lr.
 
 The right-to-left search starts from the right pixel x_r = x - d_lr:
 
@@ -408,7 +408,7 @@ The lane minimum takes the lowest cost of the step, and the running best-cost
 loop keeps the lowest cost over the search with its disparity and the costs of
 its two neighbours, which the sub-pixel fit needs. Both use ``cost_compare``
 instances, each with the cost of the smaller disparity as ``low_cost`` and
-its own ``tie_carry`` net, so that on equal cost the smaller disparity wins
+its own ``tie_carry`` net, so that on equal cost the larger disparity wins
 in the lane minimum and in the best-cost loop alike.
 
 ========= ==================================================== ============
@@ -867,6 +867,15 @@ inside the best-cost loop, so a group's low tie cell and a spare gate lie
 within 10 um of every ``tie_carry`` load. Groups are added beside the register
 file and beside the ``tie_carry`` loads wherever the grid leaves these short.
 
+A1 makes two changes. The larger disparity wins on an equal cost, which
+moves the ``tie_carry`` net of each ``cost_compare`` instance from its tie-high
+cell to a tie-low cell and needs no gate (section ``cost_compare``).
+``STATUS.QUEUE_OVERFLOW`` is added beside ``STATUS.FRAMING_ERROR`` (section
+Status bits). It takes six ``clk_ahb`` flops (five for the copy of the drop
+count and the bit itself) from spare groups near ``ahb_regs``, and about 22
+spare gates, five of them XNOR2. It needs no new crossing, because the status
+snapshot already carries the drop count and the restart mark.
+
 Unit interfaces
 ---------------
 
@@ -991,9 +1000,12 @@ cost ``high_cost`` at the larger one and sets ``take_high`` when the larger
 disparity wins. ``take_high`` is the inverse of the carry out of
 ``high_cost`` + not ``low_cost`` + ``tie_carry``, so that ``tie_carry`` = 1
 takes the larger disparity only at a strictly lower cost and ``tie_carry`` = 0
-also at an equal one. Each instance takes ``tie_carry`` from
-a tie cell, and the module keeps its own hierarchy in synthesis, so that the
-tie rule is one net of each instance.
+also at an equal one. In both searches the disparity (d or e) grows with the
+step and with the lane, so ``high_cost`` carries the larger disparity in every
+instance and in either search direction. Every instance therefore has
+``tie_carry`` = 0, and none needs a rule that depends on the direction. Each
+instance takes ``tie_carry`` from a tie cell, and the module keeps its own
+hierarchy in synthesis, so that the tie rule is one net of each instance.
 
 Verification
 ------------
diff --git a/model/make_cases.py b/model/make_cases.py
index 095a3c8..aaeac66 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -515,6 +515,12 @@ TIE_DISPARITIES = [0, 1, 3, 4, 40, 63, 64, 67, 100, 125]
 COUNT_TIE_CELLS = [5, 6, 8, 9, 11, 12, 14, 15, 17, 18, 20, 21, 23, 24, 26, 27, 29, 30]
 COUNT_TIE_TRIALS = 40
 
+# plateaus that end at the last inside disparity, of the left-to-right search at
+# the left edge and of the right-to-left search at the right edge, as (x, d0)
+TIE_EDGES = [(9, 2), (1018, 11)]
+TIE_EDGE_ROW = 50
+TIE_ROWS = 56
+
 
 def window_slot(row, offset):
     """Engine slot of census row row + offset in the window of a candidate in
@@ -544,7 +550,7 @@ def tie_holds(left_census, right_census, x, y, disparity, shared):
     by the tie rule, and otherwise the result is consistent."""
     left_padded = model.pad_census(left_census)
     right_padded = model.pad_census(right_census)
-    low = model.match(left_padded, right_padded, model.Candidate(x, y, 0))
+    low = model.match(left_padded, right_padded, model.Candidate(x, y, 0), prefer_larger_on_tie=False)
     high = model.match(left_padded, right_padded, model.Candidate(x, y, 0), prefer_larger_on_tie=True)
     plateau = low.costs_lr[disparity:disparity + 3]
     rest = np.delete(low.costs_lr, [disparity, disparity + 1, disparity + 2])
@@ -564,7 +570,9 @@ def case_ties():
     the tied cost is made of census differences. Those rows are drawn so that
     the differences set both bits of as many bit pairs as possible in every
     window slot and column, which any error in a lane's bit count then turns
-    into another disparity."""
+    into another disparity. Two corners of band 1, at the left and right
+    edges, have d0 + 2 as the last disparity inside their search, and the
+    rows of the first band are drawn as before."""
     rows = 16
     row = 8
     rng = np.random.default_rng(909)
@@ -613,6 +621,19 @@ def case_ties():
         covered |= count_pairs(left_census, right_census, x, y, disparity + 1)
         positions.append((x, y, disparity))
 
+    # edge corners in band 1, below rows that keep the census of band 0
+    rows = TIE_ROWS
+    edge_rng = np.random.default_rng(911)
+    left = np.vstack([left, edge_rng.integers(100, 117, (rows - len(left), model.COLUMNS))])
+    right = np.vstack([right, edge_rng.integers(100, 117, (rows - len(right), model.COLUMNS))])
+    edge_band = slice(TIE_EDGE_ROW - 5, TIE_EDGE_ROW + 6)
+    for x, disparity in TIE_EDGES:
+        stripes = edge_rng.integers(100, 117, (rows, 1))
+        left[edge_band, x - 5:x + 6] = stripes[edge_band]
+        right[edge_band, x - disparity - 7:x - disparity + 6] = stripes[edge_band]
+        left[TIE_EDGE_ROW, x] = 230
+        positions.append((x, TIE_EDGE_ROW, disparity))
+
     positions.sort(key=lambda position: (position[1], position[0]))
     frames = [(left.astype(np.uint8), right.astype(np.uint8))]
     left_beats, right_beats = frames_to_streams(frames)
@@ -629,16 +650,22 @@ def case_ties():
             plateau = low.costs_lr[disparity:disparity + 3]
             assert len(set(plateau.tolist())) == 1 and plateau[0] == low.costs_lr.min()
             assert low.d_lr == disparity and high.d_lr == disparity + 2
-            if y == row:
+            if y in (row, TIE_EDGE_ROW):
                 assert low.d_rl == disparity and high.d_rl == disparity + 2
             else:
                 assert low.valid, (low.x, low.y, low.d_lr, low.d_rl)
+        edges = {(stereo.x, stereo.y): stereo for stereo in larger.stereo if stereo.y == TIE_EDGE_ROW}
+        (left_x, left_d0), (right_x, right_d0) = TIE_EDGES
+        assert edges[(left_x, TIE_EDGE_ROW)].costs_lr[left_d0 + 3] == model.OUTSIDE_COST
+        assert edges[(right_x, TIE_EDGE_ROW)].costs_rl[right_d0 + 3] == model.OUTSIDE_COST
+        assert set(edges) <= {(f.x, f.y) for f in larger.features}
         assert smaller.records != larger.records
         assert results[0].records in (smaller.records, larger.records)
         assert len(covered) >= 600, len(covered)
 
-    return Case("ties", "equal lowest costs at three disparities, within a step and across steps, "
-                "some made of census differences", registers_for(rows), left_beats, right_beats, check=check)
+    return Case("ties", "equal lowest costs at three disparities, within a step, across steps and at the "
+                "search edges, some made of census differences", registers_for(rows), left_beats, right_beats,
+                check=check)
 
 
 def case_half_pixel():
@@ -860,13 +887,15 @@ SHADES = [(1, 1), (-1, -1), (2, 0)]
 
 def unmasked_match(left_padded, right_padded, candidate):
     """The search as it was before windows outside the full census were
-    given the outside cost, to show that the case tells the rules apart."""
+    given the outside cost, to show that the case tells the rules apart. It
+    keeps the smaller disparity on an equal cost, where the false match of
+    the zero census has a known place."""
     x = candidate.x
     y = candidate.y
     costs_lr = model.costs_left_to_right(left_padded, right_padded, x, y)
-    d_lr, _ = model.search(costs_lr)
+    d_lr, _ = model.search(costs_lr, False)
     costs_rl = model.costs_right_to_left(left_padded, right_padded, x - d_lr, y)
-    d_rl, _ = model.search(costs_rl)
+    d_rl, _ = model.search(costs_rl, False)
     dq = 4 * d_lr + model.subpixel_offset(costs_lr, d_lr)
     return d_lr, d_rl, dq, abs(d_lr - d_rl) <= 1 and dq >= 1
 
@@ -1001,7 +1030,7 @@ def write_hex(path, lines):
     path.write_text("\n".join([HEADER] + lines) + "\n")
 
 
-def build(case, folder, prefer_larger_on_tie=False):
+def build(case, folder, prefer_larger_on_tie=model.PREFER_LARGER_ON_TIE):
     tracker = model.StereoTracker(prefer_larger_on_tie)
     for address, data in case.registers:
         tracker.write_register(address, data)
@@ -1131,8 +1160,8 @@ def main():
     root = Path(__file__).resolve().parent.parent
     parser.add_argument("--out", default=str(root / "tests" / "cases"))
     parser.add_argument("--only", action="append", default=[], help="case name")
-    parser.add_argument("--prefer-larger-on-tie", action="store_true",
-                        help="expect the larger disparity to win on an equal cost")
+    parser.add_argument("--prefer-smaller-on-tie", dest="prefer_larger_on_tie", action="store_false",
+                        help="expect the smaller disparity to win on an equal cost")
     arguments = parser.parse_args()
 
     out = Path(arguments.out)
diff --git a/model/stereo_model.py b/model/stereo_model.py
index 068cbd6..8ba5916 100644
--- a/model/stereo_model.py
+++ b/model/stereo_model.py
@@ -13,6 +13,7 @@ BEATS_PER_ROW = 256
 DISPARITIES = 128
 LANES = 2
 QUEUE_DEPTH = 128
+PREFER_LARGER_ON_TIE = True
 FRAME_CANDIDATE_CAP = 16384
 RACE_COLUMN = 1008
 GRID_COLUMNS = 32
@@ -310,7 +311,7 @@ def lane_minimum(costs, disparities, prefer_larger_on_tie):
     return disparities[0]
 
 
-def search(costs, prefer_larger_on_tie=False, lanes=LANES):
+def search(costs, prefer_larger_on_tie=PREFER_LARGER_ON_TIE, lanes=LANES):
     costs = [int(c) for c in costs]
     lane_minima = []
     best = None
@@ -343,7 +344,7 @@ def subpixel_offset(costs, d):
     return k if n > 0 else -k
 
 
-def match(left_padded, right_padded, candidate, prefer_larger_on_tie=False):
+def match(left_padded, right_padded, candidate, prefer_larger_on_tie=PREFER_LARGER_ON_TIE):
     x = candidate.x
     y = candidate.y
 
@@ -593,7 +594,7 @@ def split_frames(left_beats, right_beats, frame_rows):
 # block
 
 class StereoTracker:
-    def __init__(self, prefer_larger_on_tie=False):
+    def __init__(self, prefer_larger_on_tie=PREFER_LARGER_ON_TIE):
         self.prefer_larger_on_tie = prefer_larger_on_tie
         self.registers = Calibration()
         self.core_reset()
@@ -709,7 +710,7 @@ def load_case(folder):
     return writes, left, right
 
 
-def run_case(folder, prefer_larger_on_tie=False):
+def run_case(folder, prefer_larger_on_tie=PREFER_LARGER_ON_TIE):
     writes, left, right = load_case(folder)
     tracker = StereoTracker(prefer_larger_on_tie)
     for address, data in writes:
@@ -740,7 +741,7 @@ def main():
                         help="index among the candidates that entered the queue")
     parser.add_argument("--census-row", type=int, action="append", default=[],
                         help="print the census words of this row of both eyes")
-    parser.add_argument("--prefer-larger-on-tie", action="store_true")
+    parser.add_argument("--prefer-smaller-on-tie", dest="prefer_larger_on_tie", action="store_false")
     arguments = parser.parse_args()
 
     tracker, frames = run_case(arguments.case, arguments.prefer_larger_on_tie)
diff --git a/model/test_model.py b/model/test_model.py
index bcd334f..ffb2a52 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -116,14 +116,14 @@ def test_search_tie_rule():
     for trial in range(200):
         costs = rng.integers(0, 6, model.DISPARITIES)
         for lanes in (2, 4):
-            smaller, _ = model.search(costs, lanes=lanes)
+            smaller, _ = model.search(costs, prefer_larger_on_tie=False, lanes=lanes)
             larger, _ = model.search(costs, prefer_larger_on_tie=True, lanes=lanes)
             assert smaller == int(np.argmin(costs))
             assert larger == model.DISPARITIES - 1 - int(np.argmin(costs[::-1]))
 
     costs = np.full(model.DISPARITIES, 50)
     costs[[3, 40, 41, 90]] = 7
-    assert model.search(costs)[0] == 3
+    assert model.search(costs, False)[0] == 3
     assert model.search(costs, True)[0] == 90
 
 
diff --git a/rtl/disparity_engine.sv b/rtl/disparity_engine.sv
index dbda84f..f244bea 100644
--- a/rtl/disparity_engine.sv
+++ b/rtl/disparity_engine.sv
@@ -552,7 +552,7 @@ module disparity_engine #(
   cost_compare u_lane_min_0 (
     .low_cost     (lane_cost[0]),
     .high_cost    (lane_cost[1]),
-    .tie_carry    (1'b1),
+    .tie_carry    (1'b0),
     .take_high    (take_lane_1),
     .selected_cost(pair_low_select)
   );
@@ -588,7 +588,7 @@ module disparity_engine #(
     cost_compare u_lane_min_1 (
       .low_cost     (lane_cost[2]),
       .high_cost    (lane_cost[3]),
-      .tie_carry    (1'b1),
+      .tie_carry    (1'b0),
       .take_high    (take_lane_3),
       .selected_cost(pair_high_select)
     );
@@ -610,7 +610,7 @@ module disparity_engine #(
     cost_compare u_lane_min_2 (
       .low_cost     (pair_low_cost),
       .high_cost    (pair_high_cost),
-      .tie_carry    (1'b1),
+      .tie_carry    (1'b0),
       .take_high    (take_pair_high),
       .selected_cost(winner_select)
     );
@@ -643,7 +643,7 @@ module disparity_engine #(
   cost_compare u_best_cost (
     .low_cost     (best_cost),
     .high_cost    (winner_cost),
-    .tie_carry    (1'b1),
+    .tie_carry    (1'b0),
     .take_high    (take_winner),
     .selected_cost(best_select)
   );
