--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -30,6 +30,7 @@
 REG_TRIM = 0x008
 REG_CODE = 0x010
 STATUS_SMP_RESET = 1 << 3
+STATUS_SMP_GAP = 1 << 5
 FLOOR_RESET = 1
 END_OF_WRITES = 0xFFF00000000
 END_OF_REPORTS = 0xFFFFFFFFFFFFFFFF
@@ -321,6 +322,48 @@
     return words
 
 
+# ID AND SAMPLE GAP
+
+ID_BLOCK = 0xDA0A
+ID_REVISION = 0x02
+SINGLE_STOP_EDGES = 4  # RUN falls at this edge after a SINGLE run's last sample
+
+
+def id_value(lanes):
+    return ID_BLOCK << 16 | ID_REVISION << 8 | lanes
+
+
+def single_run_levels(write_edge, last_sample_edge, edges):
+    """RUN after each clk_smp edge for one SINGLE run whose CTRL write is performed at write_edge."""
+    fall = last_sample_edge + SINGLE_STOP_EDGES
+    return [int(write_edge <= k < fall) for k in range(edges)]
+
+
+def smp_gap_trace(run_levels, valid, clears=(), resets=()):
+    """STATUS.SMP_GAP after each clk_smp edge.
+
+    run_levels[k] is RUN after edge k and valid[k] is smp_valid at edge k. clears holds the edges at which a
+    STATUS write with bit 5 = 1 is performed, resets the edges at which the clk_smp domain is in reset. A gap
+    at edge k with RUN = 1 sets the flag at edge k + 1, and a set wins over a clear at the same edge. A clk_reg
+    reset does not act on the flag, so it has no input here.
+    """
+    assert len(run_levels) == len(valid)
+    clears = set(clears)
+    resets = set(resets)
+    flag = 0
+    gap = 0
+    trace = []
+    for k, (level, sample) in enumerate(zip(run_levels, valid)):
+        if k in resets:
+            flag = 0
+            gap = 0
+        else:
+            flag = int(gap or (flag and k not in clears))
+            gap = int(level and not sample)
+        trace.append(flag)
+    return trace
+
+
 # RUN
 
 @dataclass
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -343,6 +343,12 @@
     assert model.floor_file(9330) == "expect_reports_floor_9330.hex"
 
 
+def test_id_revision():
+    assert model.id_value(10) == 0xDA0A020A
+    assert model.id_value(16) == 0xDA0A0210
+    assert model.id_value(12) >> 8 & 0xFF == 0x02
+
+
 def test_case_files():
     directories = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
     assert directories, "no case files"
@@ -353,6 +359,72 @@
         assert not errors, f"{directory.name}: {errors}"
 
 
+# SAMPLE GAP
+
+def gaps_at(edges, *gap_edges):
+    valid = [1] * edges
+    for edge in gap_edges:
+        valid[edge] = 0
+    return valid
+
+
+def test_gap_latency():
+    trace = model.smp_gap_trace([1] * 20, gaps_at(20, 7))
+    assert trace.index(1) == 8 and all(trace[8:])
+    assert model.smp_gap_trace([1] * 20, [1] * 20) == [0] * 20
+
+
+def test_gap_needs_run():
+    # No gap counts while RUN is 0, whatever BUSY is.
+    assert model.smp_gap_trace([0] * 20, [0] * 20) == [0] * 20
+    # RUN as the edge leaves it: set by a write at edge 5, cleared at edge 15.
+    run = [0] * 5 + [1] * 10 + [0] * 5
+    assert model.smp_gap_trace(run, gaps_at(20, 5)).index(1) == 6
+    assert not any(model.smp_gap_trace(run, gaps_at(20, 4)))
+    assert model.smp_gap_trace(run, gaps_at(20, 14)).index(1) == 15
+    assert not any(model.smp_gap_trace(run, gaps_at(20, 15)))
+    assert not any(model.smp_gap_trace(run, [0] * 5 + [1] * 10 + [0] * 5))
+
+
+def test_gap_after_single_run():
+    last = 100
+    edges = 120
+    run = model.single_run_levels(10, last, edges)
+    assert run[last + 3] == 1 and run[last + 4] == 0 and run[9] == 0 and run[10] == 1
+    for offset, expected in ((1, 1), (2, 1), (3, 1), (4, 0), (5, 0), (19, 0)):
+        trace = model.smp_gap_trace(run, gaps_at(edges, last + offset))
+        assert trace[-1] == expected, offset
+        if expected:
+            assert trace.index(1) == last + offset + 1
+    assert not any(model.smp_gap_trace(run, [1] * (last + 4) + [0] * (edges - last - 4)))
+    assert model.smp_gap_trace(run, gaps_at(edges, last - 1))[-1] == 1
+    # Before the CTRL write the front end may be idle.
+    assert not any(model.smp_gap_trace(run, [0] * 10 + [1] * (edges - 10)))
+
+
+def test_gap_clear():
+    run = [1] * 30
+    valid = gaps_at(30, 5)
+    trace = model.smp_gap_trace(run, valid, clears=[10])
+    assert trace[6:10] == [1] * 4 and not any(trace[10:])
+    # A set and a clear at one edge leave the flag set.
+    assert all(model.smp_gap_trace(run, valid, clears=[6])[6:])
+    assert model.smp_gap_trace(run, valid, clears=[7])[6:8] == [1, 0]
+    assert all(model.smp_gap_trace(run, valid, clears=[5])[6:])
+    # While gaps go on, a clear holds for no edge.
+    assert all(model.smp_gap_trace(run, [0] * 30, clears=[10, 11])[1:])
+
+
+def test_gap_reset():
+    # A clk_smp reset at edges 10 to 13 clears RUN, which a write sets again at edge 16.
+    run = [1] * 10 + [0] * 6 + [1] * 14
+    trace = model.smp_gap_trace(run, gaps_at(30, 3), resets=range(10, 14))
+    assert trace[4:10] == [1] * 6 and not any(trace[10:])
+    assert not any(model.smp_gap_trace(run, gaps_at(30, 9, 10, 11, 12, 13, 14, 15), resets=range(10, 14))[10:])
+    assert model.smp_gap_trace(run, gaps_at(30, 16), resets=range(10, 14)).index(1) == 17
+    assert model.STATUS_SMP_GAP == 0x20 and not model.STATUS_SMP_RESET & model.STATUS_SMP_GAP
+
+
 def main():
     tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
     failed = 0
