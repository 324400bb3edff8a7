--- a/model/ransac.py
+++ b/model/ransac.py
@@ -201,6 +201,7 @@
     log_rows: dict            # hypothesis row -> 64-bit word
     ram: dict                 # rows written by the job, table rows included
     stride: int = 0
+    frame_size: int = 0       # N as taken, also for a malformed frame
 
 
 def packet(pose_words, inliers, iterations, error, stop_reason):
@@ -263,7 +264,7 @@
             ram[ROW_TABLE + entry // 2] = (table[entry] & 0xFFFFFFFF) | ((table[entry + 1] & 0xFFFFFFFF) << 32)
     if error != OK:
         return JobResult(packet([0] * 12, 0, 0, error, STOP_NONE), 0, 0, error, STOP_NONE,
-                         [0] * 12, [], {}, ram)
+                         [0] * 12, [], {}, ram, frame_size=len(correspondences))
 
     n = len(correspondences)
     table_loaded = bool(settings["table_loaded"])
@@ -365,6 +366,7 @@
     result = JobResult(packet(best_pose, best_inliers, t, error, stop_reason), t, best_inliers,
                        error, stop_reason, best_pose, details, log_rows, ram)
     result.stride = step
+    result.frame_size = n
     return result
 
 
--- a/tests/model/test_ransac.py
+++ b/tests/model/test_ransac.py
@@ -298,3 +298,31 @@
     assert len(frames) == 1
     assert frames[0].error == ransac.OK
     assert frames[0].correspondences == [tuple(c) for c in scene.correspondences]
+
+
+# FRAME_SIZE
+
+def test_frame_size_of_a_good_frame():
+    scene = ransac.make_scene(11, 12)
+    assert ransac.run_job(scene.beats).frame_size == 12
+
+
+@pytest.mark.parametrize("kind", ["too_few", "bad_tlast", "too_many", "tuser", "one_beat"])
+def test_frame_size_of_malformed_frames(kind):
+    if kind == "too_few":
+        beats, size = ransac.make_scene(14, 2).beats, 2
+    elif kind == "bad_tlast":
+        beats = ransac.make_scene(14, 5).beats[:13]
+        beats[-1] = (beats[-1][0], False, True)
+        size = 4
+    elif kind == "too_many":
+        beats, size = ransac.make_scene(15, 1030).beats, 1024
+    elif kind == "tuser":
+        first = ransac.make_scene(16, 6).beats
+        beats = [(data, user, False) for data, user, _ in first[:7]] + ransac.make_scene(17, 4).beats
+        size = 2
+    else:
+        beats, size = [(0x1234, True, True)], 0
+    result = ransac.run_job(beats)
+    assert result.error != ransac.OK
+    assert result.frame_size == size
