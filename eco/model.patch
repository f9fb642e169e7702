--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import dataclasses
 import sys
 from dataclasses import dataclass
 from pathlib import Path
@@ -19,6 +20,10 @@
 STRESS_COVERAGE = SMOOTH_COVERAGE + ("dequant_sat_high", "dequant_sat_low", "cfl_sat_high",
                                      "cfl_sat_low", "g_clamped")
 
+# pixels of each channel that smoothing would have changed, and of them those beside a strip edge
+SKIP_COVERAGE = ("kept_x", "kept_y", "kept_b")
+SEAM_COVERAGE = SKIP_COVERAGE + ("kept_seam",)
+
 # checkerboard-matched extremes, which also give the largest accumulator
 STRESS_UPW = (2047, -2048, 2047, -2048, 2047, 2047, -2048, 2047, -2048, 2047, -2048, 2047, 2047, -2048, 2047)
 SHARP_UPW = (-40, -64, -96, -52, -8, 300, 600, 0, -40, 1232, 64, -48, -72, -16, 0)
@@ -36,8 +41,8 @@
     coverage: tuple = SMOOTH_COVERAGE
 
 
-def realistic(dq, cfl=lfr.RESET_CFL, upw=lfr.RESET_UPW):
-    return lfr.Config.with_reciprocals(dq, cfl=cfl, upw=upw)
+def realistic(dq, cfl=lfr.RESET_CFL, upw=lfr.RESET_UPW, skip=0):
+    return lfr.Config.with_reciprocals(dq, cfl=cfl, upw=upw, skip=skip)
 
 
 CASES = (
@@ -60,6 +65,10 @@
     Case("h1a", 12, 1, 1016, realistic((96, 160, 128)), coverage=()),
     Case("h1b", 1, 1, 1017, realistic((96, 160, 128)), coverage=()),
     Case("h18", 1, 18, 1018, realistic((96, 160, 128)), coverage=()),
+    Case("skip_wide", 2051, 3, 1019, realistic((96, 160, 128), skip=1), content="swell", coverage=SEAM_COVERAGE),
+    Case("tiny", 6, 3, 1023, lfr.Config(), amplitude=(12000, 20000, 8000), coverage=()),
+    Case("tiny_skip", 6, 3, 1023, lfr.Config(skip=1), amplitude=(12000, 20000, 8000), coverage=SKIP_COVERAGE),
+    Case("workload_skip", 768, 10, 1001, realistic((96, 160, 128), skip=1), coverage=SKIP_COVERAGE),
 )
 
 
@@ -104,6 +113,19 @@
     return np.clip(planes, -0.95, 0.95)
 
 
+# a swell along the rows and a ramp down the columns, both under a quantizer step per pixel,
+# so that nearly every pixel is smoothed
+def swell(rng, height, width, config):
+    rows, columns = np.mgrid[0:height, 0:width].astype(np.float64)
+    targets = np.zeros((3, height, width))
+    for channel in range(3):
+        step = config.dq[channel] / 4.0
+        period = rng.uniform(160.0, 320.0)
+        targets[channel] = (rng.uniform(-2000.0, 2000.0) + 0.3 * step * rows
+                            + 0.6 * step * period / (2 * np.pi) * np.cos(2 * np.pi * (columns / period + rng.random())))
+    return targets
+
+
 def quantize(targets, config):
     # y first, so x and b can take out the chroma from luma term
     q = np.zeros(targets.shape, dtype=np.int64)
@@ -170,6 +192,9 @@
     if case.content == "stress":
         q = stress_content(rng, case.height, case.width)
         extremes = (0x7F80, 0x807F, 0xFFFF, 0x0000, 0x8080)
+    elif case.content == "swell":
+        q = quantize(swell(rng, case.height, case.width, case.config), case.config)
+        extremes = ()
     else:
         targets = scene(rng, case.height, case.width) * np.array(case.amplitude).reshape(3, 1, 1)
         q = quantize(targets, case.config)
@@ -197,8 +222,18 @@
             f"avg {stats['average_sat']} blend {stats['smooth_sat']} pv {stats['preview_sat']}")
 
 
+def kept(vectors):
+    cfl = vectors.result.cfl
+    changed = lfr.smooth(cfl, dataclasses.replace(vectors.config, skip=0))[0] != cfl
+    seams = [column for strip in lfr.strips(vectors.width)[1:] for column in (strip.first - 1, strip.first)]
+    return {"kept_x": int(changed[0].sum()), "kept_y": int(changed[1].sum()), "kept_b": int(changed[2].sum()),
+            "kept_seam": int(changed[:, :, seams].any(axis=0).sum())}
+
+
 def missing_coverage(case, vectors):
     stats = dict(vectors.stats, k_partial=vectors.stats["k_positive"] - vectors.stats["k_full"])
+    if vectors.config.skip:
+        stats.update(kept(vectors))
     return [name for name in case.coverage if stats[name] == 0]
 
 
--- a/model/lfr_model.py
+++ b/model/lfr_model.py
@@ -27,6 +27,8 @@
 RESET_INV = (0x0100, 0x0100, 0x0100)
 RESET_CFL = (0x0000, 0x4000)
 RESET_UPW = (-35, -71, -82, -60, -13, 289, 592, 6, -33, 1160, 77, -41, -64, -24, -4)
+RESET_SKIP = 0
+CONFIG_WORDS = 24
 
 # lf_in flags
 IN_ROW_FIRST = 1 << 0
@@ -90,12 +92,14 @@
     inv: tuple = RESET_INV
     cfl: tuple = RESET_CFL
     upw: tuple = RESET_UPW
+    skip: int = RESET_SKIP
 
     def __post_init__(self):
         object.__setattr__(self, "dq", tuple(int(v) for v in self.dq))
         object.__setattr__(self, "inv", tuple(int(v) for v in self.inv))
         object.__setattr__(self, "cfl", tuple(int(v) for v in self.cfl))
         object.__setattr__(self, "upw", tuple(int(v) for v in self.upw))
+        object.__setattr__(self, "skip", int(self.skip))
         if len(self.dq) != 3 or len(self.inv) != 3 or len(self.cfl) != 2 or len(self.upw) != 15:
             raise ValueError("configuration needs 3 DQ, 3 INV, 2 CFL and 15 UPW values")
         if not all(0 <= v <= 0xFFFF for v in self.dq + self.inv):
@@ -104,20 +108,23 @@
             raise ValueError("CFL is signed 16-bit")
         if not all(-2048 <= v <= 2047 for v in self.upw):
             raise ValueError("UPW is signed 12-bit")
+        if self.skip not in (0, 1):
+            raise ValueError("SKIP is one bit")
 
     def registers(self):
-        return [*self.dq, *self.inv, *(v & 0xFFFF for v in self.cfl), *(v & 0xFFF for v in self.upw)]
+        return [*self.dq, *self.inv, *(v & 0xFFFF for v in self.cfl), *(v & 0xFFF for v in self.upw), self.skip]
 
     @classmethod
     def from_registers(cls, words):
         words = list(words)
-        if len(words) != 23:
-            raise ValueError(f"expected 23 configuration words, got {len(words)}")
+        if len(words) != CONFIG_WORDS:
+            raise ValueError(f"expected {CONFIG_WORDS} configuration words, got {len(words)}")
         return cls(
             dq=tuple(w & 0xFFFF for w in words[0:3]),
             inv=tuple(w & 0xFFFF for w in words[3:6]),
             cfl=tuple(signed(w, 16) for w in words[6:8]),
             upw=tuple(signed(w, 12) for w in words[8:23]),
+            skip=words[23] & 1,
         )
 
     @classmethod
@@ -196,7 +203,8 @@
         "a_raw": np.zeros_like(image),
         "out_raw": np.zeros_like(image),
     }
-    if height < 3 or width < 3:
+    # a skipped frame passes every sample, as an image-edge pixel does
+    if config.skip or height < 3 or width < 3:
         return out, detail
 
     centre = image[:, 1:-1, 1:-1]
--- a/model/test_lfr_model.py
+++ b/model/test_lfr_model.py
@@ -1,3 +1,4 @@
+import dataclasses
 import filecmp
 import subprocess
 import sys
@@ -8,6 +9,7 @@
 
 MODEL_DIR = Path(__file__).resolve().parent
 sys.path.insert(0, str(MODEL_DIR))
+import gen_cases  # noqa: E402
 import lfr_model as lfr  # noqa: E402
 
 CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
@@ -100,11 +102,23 @@
 def test_reset_registers_match_interface():
     words = lfr.Config().registers()
     assert words[:8] == [0x4000, 0x4000, 0x4000, 0x0100, 0x0100, 0x0100, 0x0000, 0x4000]
-    assert words[8:] == [0xFDD, 0xFB9, 0xFAE, 0xFC4, 0xFF3, 0x121, 0x250, 0x006,
-                         0xFDF, 0x488, 0x04D, 0xFD7, 0xFC0, 0xFE8, 0xFFC]
+    assert words[8:23] == [0xFDD, 0xFB9, 0xFAE, 0xFC4, 0xFF3, 0x121, 0x250, 0x006,
+                           0xFDF, 0x488, 0x04D, 0xFD7, 0xFC0, 0xFE8, 0xFFC]
+    assert words[23] == 0
     assert lfr.Config.from_registers(words) == lfr.Config()
 
 
+def test_smooth_register():
+    words = lfr.Config(skip=1).registers()
+    assert len(words) == 24 and words[23] == 1
+    assert lfr.Config.from_registers(words) == lfr.Config(skip=1)
+    assert lfr.Config.from_registers(words[:23] + [0xFFFE]).skip == 0
+    with pytest.raises(ValueError):
+        lfr.Config(skip=2)
+    with pytest.raises(ValueError):
+        lfr.Config.from_registers(words[:23])
+
+
 # upsampler kernel
 def test_phase_kernels_hand_example():
     kernel = lfr.upsampler_kernel(range(15))
@@ -209,6 +223,48 @@
     assert out[:, 1, 1].tolist() == [expected] * 3
 
 
+# with SKIP set the smoothing stage is the identity on every sample, as it is at an image edge
+def test_skip_passes_every_sample():
+    p = np.random.default_rng(8).integers(-3000, 3000, size=(3, 5, 7))
+    p[:, 2, 3] = 40
+    out, detail = lfr.smooth(p, lfr.Config(skip=1))
+    assert (out == p).all()
+    assert not detail["inner"].any()
+
+    smoothed, _ = lfr.smooth(p, lfr.Config())
+    assert smoothed[:, 2, 3].tolist() != [40, 40, 40]
+    assert (smoothed[:, 1:-1, 1:-1] != p[:, 1:-1, 1:-1]).any(axis=(1, 2)).all()
+
+
+def test_skip_frame_outputs():
+    rng = np.random.default_rng(16)
+    width, height = 261, 4
+    maps = {key: rng.integers(0, 0x10000, size=1024).tolist() for key in lfr.groups(width, height)}
+    # a staircase of two columns a level, which the smoothing rounds off everywhere
+    rows, columns = np.mgrid[0:height, 0:width]
+    q = np.stack([(columns + channel) // 2 + rows for channel in range(3)])
+    config = lfr.Config.with_reciprocals((300, 500, 400), cfl=(0x0800, 0x3800))
+    skipped = lfr.reconstruct(lfr.Frame(q, dataclasses.replace(config, skip=1), maps))
+    smoothed = lfr.reconstruct(lfr.Frame(q, config, maps))
+
+    # the dequantized samples with chroma from luma go out, the strip seam included
+    assert (skipped.smoothed == skipped.cfl).all()
+    assert (skipped.cfl == smoothed.cfl).all()
+    assert (smoothed.smoothed[:, 1:-1, 255:257] != smoothed.cfl[:, 1:-1, 255:257]).all()
+    assert skipped.stats["smoothed"] == 0
+
+    preview, _ = lfr.upsample(skipped.cfl, config)
+    assert (skipped.preview == preview).all()
+    assert (skipped.tiles == smoothed.tiles).all()
+
+    case = lfr.vectors("skip", lfr.Frame(q, dataclasses.replace(config, skip=1), maps))
+    reference = lfr.vectors("smooth", lfr.Frame(q, config, maps))
+    assert case.lf_in == reference.lf_in and case.tf_in == reference.tf_in
+    assert [word >> 48 for word in case.lf_out] == [word >> 48 for word in reference.lf_out]
+    pixel = 256 + 1
+    assert case.lf_out[pixel] & ((1 << 48) - 1) == lfr.pack48(*skipped.cfl[:, 1, 1])
+
+
 @pytest.mark.parametrize("height, width", [(2, 8), (8, 2), (1, 1), (5, 1)])
 def test_smoothing_narrow_images_pass_through(height, width):
     p = np.random.default_rng(7).integers(-32768, 32768, size=(3, height, width))
@@ -459,7 +515,7 @@
     width, height = 259, 9
     maps = {key: rng.integers(0, 0x10000, size=1024).tolist() for key in lfr.groups(width, height)}
     frame = lfr.Frame(rng.integers(-400, 400, size=(3, height, width)),
-                      lfr.Config.with_reciprocals((100, 200, 150)), maps)
+                      lfr.Config.with_reciprocals((100, 200, 150), skip=1), maps)
     lfr.write_case(lfr.vectors("trip", frame), tmp_path, "// test")
 
     back = lfr.frame_from_case(tmp_path)
@@ -486,6 +542,15 @@
     assert mismatch == [] and errors == []
 
 
+def test_skip_case_coverage_fails_on_flat_content():
+    case = gen_cases.Case("flat", 259, 3, 1, lfr.Config(skip=1), coverage=gen_cases.SEAM_COVERAGE)
+    # one Y pixel off the seam, which chroma from luma also adds to B
+    q = blank(3, 259)
+    q[1, 1, 100] = 1
+    flat = lfr.vectors("flat", lfr.Frame(q, case.config))
+    assert gen_cases.missing_coverage(case, flat) == ["kept_x", "kept_seam"]
+
+
 def test_case_files_start_with_generator_line():
     for path in sorted(CASES_DIR.rglob("*.hex")):
         with path.open() as handle:
