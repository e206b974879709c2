diff --git a/model/generator.py b/model/generator.py
index 36f0194..39d31f7 100644
--- a/model/generator.py
+++ b/model/generator.py
@@ -15,6 +15,23 @@ HOLDOFF = 3
 C2_VT_STRUCTURED = 0x02
 H4_BASE = 0xFC
 
+# State report in D4 to D10, four VTs a byte with the lowest VT in bits 7:6
+REPORT_BYTES = 7
+REPORT_ROW = 5
+REPORT_CODES = {vtp.NORM: 0b01, vtp.LOP: 0b10, vtp.AIS: 0b11}
+
+
+def report_place(byte):
+    """Row and column, from 0, of report byte number byte (D4 is 0)."""
+    return REPORT_ROW + byte // 3, byte % 3
+
+
+def report_byte(states):
+    value = 0
+    for state in states:
+        value = value << 2 | REPORT_CODES[state]
+    return value
+
 
 class PointerGenerator:
     def __init__(self, region, threshold=4):
@@ -110,12 +127,16 @@ class Transmitter:
         self.previous_spe = None
         self.frame = 0
 
-    def frame_words(self, vt_ok, counters=lambda: (0, 0), advance=lambda index: None):
+    def frame_words(self, vt_ok, counters=lambda: (0, 0), advance=lambda index: None, vt_state=None):
         """One transmit frame.
 
         advance(index) is called before transmit byte number index is formed,
-        vt_ok(vt) gives the receive state and counters() the packet counts.
+        vt_ok(vt) tells whether the VT is in NORM, vt_state(vt) gives its receive
+        state for the report (NORM or LOP from vt_ok if not given) and counters()
+        the packet counts.
         """
+        if vt_state is None:
+            vt_state = lambda vt: vtp.NORM if vt_ok(vt) else vtp.LOP
         frame_number = self.frame % 4
         superframe = self.frame // 4
         spe = [0] * sts1.SPE_BYTES
@@ -138,6 +159,9 @@ class Transmitter:
                         byte = counters()[0] % 256
                     elif row == 1 and column == 2:
                         byte = counters()[1] % 256
+                    elif REPORT_ROW <= row and (row - REPORT_ROW) * 3 + column < REPORT_BYTES:
+                        first = 4 * ((row - REPORT_ROW) * 3 + column)
+                        byte = report_byte(vt_state(vt) for vt in range(first, first + 4))
                     words.append(sts1.word_value(mark, 0, byte))
                     continue
 
@@ -192,6 +216,7 @@ def simulate(rx_words, tx_frames, threshold=4, tx_ppm=0, tx_offset_cycles=0, lat
                 lambda vt: receivers[vt].state == vtp.NORM,
                 lambda: (decoder.rejected, decoder.accepted),
                 advance,
+                lambda vt: receivers[vt].state,
             )
         )
     return words, receivers, transmitter
diff --git a/tests/model/test_frames.py b/tests/model/test_frames.py
index d55169b..d3063d8 100644
--- a/tests/model/test_frames.py
+++ b/tests/model/test_frames.py
@@ -236,6 +236,38 @@ def test_generator_sends_ais_until_fresh_bytes_fill_the_centre():
     assert 0xEE not in sent
 
 
+def test_report_codes():
+    assert gen.report_byte([vtp.NORM] * 4) == 0x55
+    assert gen.report_byte([vtp.LOP] * 4) == 0xAA
+    assert gen.report_byte([vtp.AIS] * 4) == 0xFF
+    assert gen.report_byte([vtp.NORM, vtp.LOP, vtp.AIS, vtp.NORM]) == 0b01_10_11_01
+    for first in (vtp.NORM, vtp.LOP, vtp.AIS):
+        for second in (vtp.NORM, vtp.LOP, vtp.AIS):
+            value = gen.report_byte([first, second, second, second])
+            assert value >> 6 == gen.REPORT_CODES[first]
+            assert value & 0x3F == gen.report_byte([vtp.LOP, second, second, second]) & 0x3F
+            assert all(value >> shift & 0b11 for shift in (0, 2, 4, 6))
+
+
+def test_report_positions():
+    # Give each VT a state from its number, so that every byte differs
+    states = [(vtp.NORM, vtp.LOP, vtp.AIS)[(vt * 5 + vt // 4) % 3] for vt in range(28)]
+    transmitter = gen.Transmitter([Region() for _ in range(28)])
+    words = transmitter.frame_words(lambda vt: False, vt_state=lambda vt: states[vt])
+    places = {(5, 0): 0, (5, 1): 1, (5, 2): 2, (6, 0): 3, (6, 1): 4, (6, 2): 5, (7, 0): 6}
+    for row in range(9):
+        for column in range(3):
+            word = words[row * 90 + column]
+            if (row, column) in places:
+                byte = places[(row, column)]
+                assert gen.report_place(byte) == (row, column)
+                assert word == gen.report_byte(states[4 * byte:4 * byte + 4])
+                assert word >> 8 == 0
+            elif (row, column) not in ((0, 2), (1, 1), (1, 2)):
+                assert word == 0x000, f"row {row + 1} column {column + 1}"
+    print("report bytes:", " ".join(f"{words[row * 90 + column]:02x}" for row, column in places))
+
+
 def test_transmit_path_end_to_end():
     words, _ = build(frames=40)
     tx, receivers, transmitter = gen.simulate(words, 38, threshold=2, tx_ppm=8000)
@@ -248,6 +280,12 @@ def test_transmit_path_end_to_end():
         assert block[4] >> 9 == (frame % 4 == 0)
         assert block[2 * 90 + 3] & 0xFF == gen.C2_VT_STRUCTURED
         assert block[5 * 90 + 3] & 0xFF == gen.H4_BASE + frame % 4
+        report = [block[row * 90 + column] for row, column in map(gen.report_place, range(gen.REPORT_BYTES))]
+        if frame == 0:
+            assert report == [0xAA] * 7
+        if frame >= 2:
+            assert report == [0x55] * 7
+        assert block[7 * 90 + 1] == block[7 * 90 + 2] == 0x000
         if frame:
             previous = [word & 0xFF for word in tx[(frame - 1) * 810:frame * 810] if word >> 8 & 1]
             assert block[90 + 3] & 0xFF == sts1.bip8(previous)
