Release 1.1 model and cases: flags at or above the threshold, and the threshold frames of the frames run
--- a/model/rrc_model.py
+++ b/model/rrc_model.py
@@ -151,8 +151,10 @@
 
 def compare(gray, prediction, bright_threshold, dark_threshold):
     difference = np.asarray(gray, dtype=np.int64) - prediction
-    bright = difference > bright_threshold
-    dark = -difference > dark_threshold
+    # A difference at its threshold is a defect. Release 1.0 flagged only
+    # differences strictly above it.
+    bright = difference >= bright_threshold
+    dark = -difference >= dark_threshold
     return difference, bright, dark
 
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -633,7 +633,7 @@
 
 
 def case_frames():
-    """Back-to-back frames, late configuration, blank region, odd heights."""
+    """Back-to-back frames, late configuration, blank region, odd heights, then the threshold frames."""
     case = Case("frames", 4)
     layout = Layout(case.rng)
     first = realistic_config()
@@ -652,9 +652,10 @@
     # Configuration three rows before the boundary, in a lighter slot
     heights = (13, 8, 11)
     configs = (first, second, third)
+    thresholds = threshold_configs(realistic_config())
     cameras = []
     for index, height in enumerate(heights):
-        next_config = configs[index + 1] if index + 1 < len(configs) else None
+        next_config = configs[index + 1] if index + 1 < len(configs) else thresholds[0][0]
         coverage = coverage_with_blank(height)
         slots = coverage_frame_slots(coverage, next_config, config_slot=height - 1, rng=case.rng)
         reference = case.add_reference(ReferenceFrame(height, slots))
@@ -664,9 +665,76 @@
     case.add_camera(CameraFrame(setup, setup_gray), anchor=(setup, 2))
     for camera in cameras:
         case.add_camera(camera)
+    threshold_frames(case, thresholds)
     return case
 
 
+# ============================================================================
+# Threshold frames
+# ============================================================================
+
+# Threshold and prediction of each frame. A frame without spans blurs to 0
+# everywhere and keeps its initial pair through every refresh, so each
+# pixel is predicted as the initial offset in gray levels. The middle
+# threshold 341 sets every other bit.
+THRESHOLD_POINTS = ((0, 512), (1, 512), (341, 512), (1023, 0), (1023, 1023))
+THRESHOLD_HEIGHT = 8
+
+
+def threshold_differences(threshold, prediction):
+    """Differences one below, at and one above the threshold, for both flags, that gray can reach.
+
+    At a threshold of 1023 a difference of 1024 or -1024 cannot be reached,
+    because gray and the prediction both lie in 0 to 1023. The frame
+    predicted 0 carries the bright points 1022 and 1023 and no dark point,
+    and the frame predicted 1023 the dark points -1022 and -1023 and no
+    bright point.
+    """
+    differences = set()
+    for step in (-1, 0, 1):
+        differences.update((threshold + step, -threshold - step))
+    return sorted(value for value in differences if 0 <= prediction + value <= model.GRAY_MAX)
+
+
+def threshold_configs(base):
+    """Configuration of each threshold frame, both thresholds equal, with its differences."""
+    result = []
+    for threshold, prediction in THRESHOLD_POINTS:
+        config = base.copy()
+        config.bright = threshold
+        config.dark = threshold
+        config.initial_offset = 16 * prediction
+        result.append((config, prediction, threshold_differences(threshold, prediction)))
+    return result
+
+
+def threshold_frames(case, thresholds):
+    """Every difference of a frame on every lane of every tile, rotated by one lane a beat and a row.
+
+    Pixel 8k+i of a row is lane i mod 2 of tile i // 2. Each frame carries
+    the next one's configuration in row slot 4, and the last frame of the
+    case before them carries the first one's.
+    """
+    columns = np.arange(model.ROW_PIXELS)
+    for index, (config, prediction, differences) in enumerate(thresholds):
+        following = thresholds[index + 1][0] if index + 1 < len(thresholds) else None
+        slots = build_slots(THRESHOLD_HEIGHT, [[] for _ in range(THRESHOLD_HEIGHT)], following)
+        reference = case.add_reference(ReferenceFrame(THRESHOLD_HEIGHT, slots))
+        gray = np.zeros((THRESHOLD_HEIGHT, model.ROW_PIXELS), dtype=np.int64)
+        for row in range(THRESHOLD_HEIGHT):
+            choice = (columns // model.PIXELS + columns % model.PIXELS + row) % len(differences)
+            gray[row] = prediction + np.array(differences)[choice]
+
+        # Every pixel of a beat sees every difference in each row, at the stated prediction
+        result = model.run_frame(config, np.zeros(gray.shape, dtype=np.int64), gray)
+        assert (result.prediction == prediction).all()
+        for row in range(THRESHOLD_HEIGHT):
+            seen = {(int(column) % model.PIXELS, int(value))
+                    for column, value in zip(columns, result.difference[row])}
+            assert seen == {(lane, value) for lane in range(model.PIXELS) for value in differences}
+        case.add_camera(CameraFrame(reference, gray))
+
+
 def case_reset():
     case = Case("reset", 5)
     layout = Layout(case.rng)
