diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -651,8 +651,115 @@
     return scenario
 
 
+# amplitude steering for the limit case
+
+def burst_amplitude(stored, mark, burst, offset):
+    base = mark + model.BURST_FIRST + burst * model.BURST_LENGTH
+    x = stored[base - 1:base + model.BURST_LENGTH + 1] - offset
+    y = x[:-2] + 2 * x[1:-1] + x[2:]
+    return model.cordic_magnitude(*model.quadrature(y))
+
+
+def steer_burst(stored, mark, burst, target, offset, rng):
+    """Nudges the samples of one written burst until its amplitude equals the target.
+
+    Only samples 1 to 30 of the burst move, because the filter carries its first
+    and last sample into the neighbouring bursts. A step of one code moves the
+    amplitude by about 0.2."""
+    base = mark + model.BURST_FIRST + burst * model.BURST_LENGTH
+    error = abs(target - burst_amplitude(stored, mark, burst, offset))
+    for _ in range(4000):
+        if error == 0:
+            return True
+        position = base + rng.between(1, model.BURST_LENGTH - 2)
+        step = rng.choice((-1, 1))
+        if not -32 <= stored[position] + step <= 31:
+            continue
+        stored[position] += step
+        trial = abs(target - burst_amplitude(stored, mark, burst, offset))
+        if trial <= error:
+            error = trial
+        else:
+            stored[position] -= step
+    return False
+
+
+def limit_amplitudes(amin, perr, rng):
+    """Four burst amplitudes with the given minimum and position error, in a random arrangement."""
+    low = rng.below(4)
+    partner = low ^ 1
+    others = [burst for burst in range(4) if burst not in (low, partner)]
+    lift = rng.between(1, 3)
+    amplitudes = [0] * 4
+    amplitudes[low] = amin
+    if rng.below(2):
+        amplitudes[partner] = amin + perr
+        amplitudes[others[0]] = amplitudes[others[1]] = amin + lift
+    else:
+        amplitudes[partner] = amin + min(perr, lift)
+        amplitudes[others[0]] = amin + lift
+        amplitudes[others[1]] = amin + lift + perr
+        if rng.below(2):
+            amplitudes[others[0]], amplitudes[others[1]] = amplitudes[others[1]], amplitudes[others[0]]
+    return tuple(amplitudes)
+
+
+def grade_limits(sync_len):
+    scenario = Scenario("grade_limits", sync_len)
+    rng = Xorshift(137)
+    setup, settings = registers(sync_len, WEDGE_WORDS=40, MAP_BASE=0, ZONE_SHIFT=0, REASSIGN_LEN=1)
+    word = model.thresholds_word
+
+    # Zones 1 to 4 each put one limit in reach, with wedges one below, at and one above it, and
+    # zones 5 to 7 hold limits of 0 and 255. The samples carry amplitudes of at most 156, so
+    # perr never reaches a position limit of 255.
+    plan = [
+        (word(amp_bad=30, amp_marg=60, pes_marg=20, pes_bad=40), [(29, 2), (30, 2), (31, 2)]),
+        (word(amp_bad=20, amp_marg=45, pes_marg=20, pes_bad=40), [(44, 3), (45, 3), (46, 3)]),
+        (word(amp_bad=20, amp_marg=30, pes_marg=12, pes_bad=40), [(50, 11), (50, 12), (50, 13)]),
+        (word(amp_bad=20, amp_marg=30, pes_marg=12, pes_bad=24), [(50, 23), (50, 24), (50, 25)]),
+        (word(amp_bad=0, amp_marg=0, pes_marg=255, pes_bad=255), [(0, 5), (1, 5), (5, 130)]),
+        (word(amp_bad=0, amp_marg=0, pes_marg=0, pes_bad=255), [(40, 0), (40, 1)]),
+        (word(amp_bad=0, amp_marg=0, pes_marg=0, pes_bad=0), [(40, 0), (40, 1)]),
+    ]
+    zones = [STANDARD] * 16
+    wedges = []
+    wanted = []
+    for zone, (thresholds, points) in enumerate(plan, start=1):
+        zones[zone] = thresholds
+        for index, (amin, perr) in enumerate(points):
+            amplitudes = limit_amplitudes(amin, perr, rng)
+            bursts = tuple(round(amplitude / 4.65) for amplitude in amplitudes)
+            wedges.append(Wedge(zone, 40 * zone + index, bursts, jitter=rng.between(-4, 4)))
+            wanted.append(amplitudes)
+
+    # write, then steer every burst onto its amplitude
+    writer = model.WaveformWriter(PATTERN, sync_len, offset=settings["OFFSET"],
+                                  mark_amplitude=MARK_AMPLITUDE, noise_seed=1371)
+    words, marks_written = writer.write_scan(wedges, settings["WEDGE_WORDS"])
+    stored = model.unpack_words(words)
+    for mark, amplitudes in zip(marks_written, wanted):
+        for burst, target in enumerate(amplitudes):
+            if not steer_burst(stored, mark, burst, target, settings["OFFSET"], rng):
+                raise AssertionError("grade_limits: burst %d at %d not steered to %d" % (burst, mark, target))
+    words = model.pack_words(stored)
+    records = model.decode_scan(words, settings, PATTERN, sync_len)
+    model.check_written(wedges, marks_written, records, "grade_limits")
+    for record, amplitudes in zip(records, wanted):
+        if record.amplitudes != amplitudes:
+            raise AssertionError("grade_limits: wedge %d decoded as %s, written as %s"
+                                 % (record.sector, record.amplitudes, amplitudes))
+
+    wedge_end = 4 + len(wedges) * settings["WEDGE_WORDS"]
+    phase0 = setup + [table(zones), model.start()]
+    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))
+
+    scenario.final_packets = [model.map_dump(0, 8), model.hist_dump(), model.status()]
+    return scenario
+
+
 CASES = [workload, post_reset, mux, fab_reset_scan_b, table_rewrite, errors, errors_lists, backpressure,
-         marks, pattern_change, pattern_load, drop_count]
+         marks, pattern_change, pattern_load, drop_count, grade_limits]
 
 
 def main():
diff -ruN a/model/svs_model.py b/model/svs_model.py
--- a/model/svs_model.py
+++ b/model/svs_model.py
@@ -107,9 +107,10 @@
     a, b, c, d = amplitudes
     amin = min(amplitudes)
     perr = max(abs(a - b), abs(c - d))
-    if amin < amp_bad or perr > pes_bad:
+    # A wedge at a limit takes the worse grade. Release 1.1 passed it.
+    if amin <= amp_bad or perr >= pes_bad:
         return 2
-    if amin < amp_marg or perr > pes_marg:
+    if amin <= amp_marg or perr >= pes_marg:
         return 1
     return 0
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -54,6 +54,51 @@
     assert all(44 <= amplitude <= 48 for amplitude in records[0].amplitudes)
 
 
+def test_grade_at_limits():
+    rows = [
+        # AMP_BAD, AMP_MARG, PES_MARG, PES_BAD, amin, perr, grade
+        (20, 36, 12, 24, 19, 0, 2),
+        (20, 36, 12, 24, 20, 0, 2),
+        (20, 36, 12, 24, 21, 0, 1),
+        (20, 36, 12, 24, 35, 0, 1),
+        (20, 36, 12, 24, 36, 0, 1),
+        (20, 36, 12, 24, 37, 0, 0),
+        (20, 36, 12, 24, 50, 11, 0),
+        (20, 36, 12, 24, 50, 12, 1),
+        (20, 36, 12, 24, 50, 13, 1),
+        (20, 36, 12, 24, 50, 23, 1),
+        (20, 36, 12, 24, 50, 24, 2),
+        (20, 36, 12, 24, 50, 25, 2),
+
+        # limits of 0
+        (0, 0, 255, 255, 0, 7, 2),
+        (0, 0, 255, 255, 1, 7, 0),
+        (0, 10, 255, 255, 0, 0, 2),
+        (0, 0, 0, 255, 40, 0, 1),
+        (0, 0, 0, 255, 40, 1, 1),
+        (0, 0, 0, 0, 40, 0, 2),
+
+        # limits of 255
+        (255, 255, 255, 255, 254, 0, 2),
+        (255, 255, 255, 255, 255, 0, 2),
+        (0, 255, 255, 255, 254, 0, 1),
+        (0, 255, 255, 255, 255, 0, 1),
+        (0, 0, 254, 255, 1, 254, 1),
+        (0, 0, 255, 255, 1, 254, 0),
+        (0, 0, 254, 254, 1, 254, 2),
+
+        # perr = 255 needs a burst at 0, which AMP_BAD grades bad at any value
+        (0, 0, 255, 255, 0, 255, 2),
+    ]
+    for amp_bad, amp_marg, pes_marg, pes_bad, amin, perr, grade in rows:
+        thresholds = model.thresholds_word(amp_bad, amp_marg, pes_marg, pes_bad)
+        level = min(255, amin + 2)
+        for amplitudes in ((amin, amin + perr, level, level), (level, level, amin + perr, amin)):
+            assert max(abs(amplitudes[0] - amplitudes[1]), abs(amplitudes[2] - amplitudes[3])) == perr
+            assert min(amplitudes) == amin
+            assert model.grade_of(amplitudes, thresholds) == grade, (amplitudes, hex(thresholds))
+
+
 def test_mark_at_every_phase():
     for sync_len in (24, 32, 48):
         for phase in range(8):
diff -ruN a/rtl/svs_grade.sv b/rtl/svs_grade.sv
--- a/rtl/svs_grade.sv
+++ b/rtl/svs_grade.sv
@@ -219,8 +219,9 @@
     logic        marginal;
     logic [1:0]  grade;
 
-    assign bad = (rec_m_amin < thresholds[7:0]) || (rec_m_perr > thresholds[31:24]);
-    assign marginal = (rec_m_amin < thresholds[15:8]) || (rec_m_perr > thresholds[23:16]);
+    // A wedge exactly at a limit takes the worse grade (release 1.2).
+    assign bad = (rec_m_amin <= thresholds[7:0]) || (rec_m_perr >= thresholds[31:24]);
+    assign marginal = (rec_m_amin <= thresholds[15:8]) || (rec_m_perr >= thresholds[23:16]);
 
     always_comb begin
         if (!rec_m_matched) begin
diff -ruN a/tb/porrima_svs_tb.sv b/tb/porrima_svs_tb.sv
--- a/tb/porrima_svs_tb.sv
+++ b/tb/porrima_svs_tb.sv
@@ -1592,6 +1592,7 @@
       "table": begin
         run_case("table_rewrite", 1);
         run_case("pattern_change", 1);
+        run_case("grade_limits", 1);
         // The second scan of pattern_load must get a sample word in its first cycle, whenever it starts.
         gap_percent = 0;
         run_case("pattern_load", 1);
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -81,6 +81,8 @@
      - A scan with one pattern, then a scan under CORR_THRESHOLD with bit 13 set that finds nothing and is ended by STOP, then a one-word TABLE_WRITE of a new pattern to word 16 and a START right behind it. The new pattern negates eight fewer terms than the old one. The first word of the last scan correlates 2 to 6 below its threshold from the cleared history, and the wedges written with the old pattern at its end must not match.
    * - pattern_load
      - Two scans in one segment. A one-word TABLE_WRITE of a new pattern to word 16 and the second START wait behind the first START. The first scan's words are cut after the word that makes its last record and followed by 64 copies of one word, then the second scan's wedges, so the second scan starts on one of the copies. From a cleared history that word correlates 2 to 6 below CORR_THRESHOLD with the new pattern, and at least 16 below it once earlier copies are in the history. The old pattern negates eight more terms than the new one, so a first word summed with the old pattern's negation count passes the threshold. The second scan's last wedge is bad.
+   * - grade_limits
+     - One format A scan of 19 wedges at ZONE_SHIFT = 0, each burst steered onto an exact amplitude. Zones 1 to 4 each hold one of the four limits with wedges one below, at and one above it, and zones 5 to 7 hold limits of 0 and 255. Phase F dumps tracks 0 to 7 and the histograms and reads STATUS.
    * - drop_count
      - As errors_lists, with 1,041 bad wedges on every second sector of track 9, so 17 entries are dropped. The odd count shows a bit of the counter's increment that flips at every entry, which an even count cancels.
 
@@ -110,7 +112,7 @@
    * - table_rewrite, mux
      - The settle times let the dumps between scans finish with m_axis_tready high at least half the time. Longer holds can let a later scan count wedges into a histogram word not yet read.
 
-The runs mux and table drive gaps of random length with smp_valid low and
+The table run also drives grade_limits. The runs mux and table drive gaps of random length with smp_valid low and
 random smp_data inside every segment (``+gaps=20``), except that the table
 run drives pattern_load without them. No expected beat depends on them.
 
