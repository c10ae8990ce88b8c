--- a/model/cesme_stc.py
+++ b/model/cesme_stc.py
@@ -16,6 +16,7 @@
 WIDTH_MAX = 1024
 ACTIVE_PASS = 0x40
 STRIP_WIDTH = 0x41
+CONFIG_LOCK = 0x42
 IDENTITY = (0, 0, 256, 0, 0)
 
 
@@ -126,6 +127,7 @@
 
     def reset(self):
         self.registers.reset()
+        self.locked = False
         self.in_packet = False
         self.row = []
         self.rows_in = 0
@@ -137,7 +139,12 @@
         """Apply one accepted beat; return a list of (tdata, tlast) output beats."""
         if self.in_packet or (user and self.at_row_boundary()):
             word = data & 0xFFFFFFFF
-            self.registers.write(word >> 16, word)
+            address = (word >> 16) & 0xFF
+            # the parser holds the lock, and the locking write still reaches the tiles
+            if not self.locked:
+                self.registers.write(address, word)
+                if address == CONFIG_LOCK and word & 1:
+                    self.locked = True
             self.in_packet = not last
             return []
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,13 +16,15 @@
 OUT_DIGITS = (OUT_BITS + 8) // 4
 
 # Input word tag above the pixel bits: bit 0 TLAST, bit 1 TUSER, bit 2 last
-# pixel beat of a row, bit 3 configuration beat, bits 15..8 the mark. The bench
-# reads a mark of 1 to 199 as that many idle cycles before the beat and a mark
-# of 200 and up as the start of test phase (mark - 200).
+# pixel beat of a row, bit 3 configuration beat, bit 4 configuration beat
+# taken while the lock is set, bits 15..8 the mark. The bench reads a mark of
+# 1 to 199 as that many idle cycles before the beat and a mark of 200 and up
+# as the start of test phase (mark - 200).
 TAG_LAST = 1
 TAG_USER = 2
 TAG_ROW_LAST = 4
 TAG_CONFIG = 8
+TAG_LOCKED = 16
 PHASE = 200
 
 REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
@@ -50,10 +52,11 @@
 
     def beat(self, data, user=0, last=0, mark=0):
         config = self.cluster.in_packet or (user and self.cluster.at_row_boundary())
+        locked = config and self.cluster.locked
         results = self.cluster.accept(data, user, last)
         row_last = not config and self.cluster.at_row_boundary()
         tag = (last * TAG_LAST) | (user * TAG_USER) | (row_last * TAG_ROW_LAST)
-        tag |= (config * TAG_CONFIG) | (mark << 8)
+        tag |= (config * TAG_CONFIG) | (locked * TAG_LOCKED) | (mark << 8)
         self.inputs.append(data | (tag << IN_BITS))
         for word, tlast in results:
             self.outputs.append(word | (tlast << OUT_BITS))
@@ -248,6 +251,9 @@
 
     ignored = [(16 * p + offset, rng.randrange(1, 0x10000)) for p in range(4) for offset in (5, 6, 7, 13, 14, 15)]
     ignored += [(address, rng.randrange(1, 0x10000)) for address in (0x42, 0x43, 0x4F, 0x50, 0x7F, 0x80, 0x81, 0xC0, 0xC1, 0xFF)]
+    # A CONFIG_LOCK write with bit 0 set would lock the rest of the case, so
+    # its bit 0 is cleared after the draw, which keeps every later number.
+    ignored = [(address, data & ~1 if address == stc.CONFIG_LOCK else data) for address, data in ignored]
     ignored += [(0x32, 0xFC00 | coefficient(rng.randint(100, 300))), (stc.STRIP_WIDTH, 0xF800 | 16)]
     rng.shuffle(ignored)
     case.packet(ignored, junk_top=True)
@@ -357,6 +363,115 @@
     return case
 
 
+def lock():
+    case = Case("lock", "configuration lock: the locking packet, locked packets, resets", 13)
+    rng = case.rng
+
+    def setup(width=16):
+        case.packet([(stc.STRIP_WIDTH, width)] + pass_writes(0, kernel(rng), kernel(rng)))
+        case.rows(2)
+
+    # unlocked packets, CONFIG_LOCK with bit 0 clear, then the lock in mid-packet
+    case.packet([(stc.STRIP_WIDTH, 16)] + all_passes(rng), mark=PHASE)
+    case.rows(2)
+    case.packet([(stc.CONFIG_LOCK, 0xFFFE), (stc.ACTIVE_PASS, 1)])
+    case.rows(2)
+    case.packet([(stc.CONFIG_LOCK, 0)])
+    case.packet([(stc.STRIP_WIDTH, 24), (0x12, coefficient(rng.randint(-100, 100)))])
+    case.rows(2)
+    case.packet([(stc.STRIP_WIDTH, 16)] + pass_writes(2, kernel(rng), [])
+                + [(stc.ACTIVE_PASS, 2), (stc.CONFIG_LOCK, 1), (stc.ACTIVE_PASS, 0), (stc.STRIP_WIDTH, 8)]
+                + pass_writes(2, [], kernel(rng)))
+    case.rows(2)
+
+    # every register of the tiles ignored under the lock
+    case.packet(pass_writes(2, kernel(rng), kernel(rng)))
+    case.rows(2)
+    case.packet([(stc.ACTIVE_PASS, 1)])
+    case.rows(2)
+    case.packet([(stc.STRIP_WIDTH, 8)])
+    case.rows(2)
+    case.packet([(stc.STRIP_WIDTH, 32), (0x2A, coefficient(rng.randint(-100, 100)))])
+    case.rows(2)
+    case.packet([(stc.CONFIG_LOCK, 0), (stc.CONFIG_LOCK, 1), (0x22, coefficient(rng.randint(-100, 100)))])
+    case.rows(2, PHASE + 1)
+
+    # back-to-back packets under the lock, directly after a row and before one
+    case.packet([(stc.ACTIVE_PASS, 3)])
+    case.packet([(0x22, coefficient(rng.randint(-100, 100))), (stc.STRIP_WIDTH, 8)])
+    case.packet(all_passes(rng) + [(stc.ACTIVE_PASS, 1)])
+    case.packet([(stc.STRIP_WIDTH, 20)])
+    case.rows(2)
+    case.packet([(stc.ACTIVE_PASS, 0)], mark=PHASE + 2)
+    case.packet([(stc.ACTIVE_PASS, 1)])
+    case.rows(3)
+
+    # the locking write as the first, held beat
+    case.segment()
+    setup()
+    case.packet([(stc.CONFIG_LOCK, 1), (stc.STRIP_WIDTH, 8), (0x02, coefficient(rng.randint(-100, 100))),
+                 (stc.ACTIVE_PASS, 1), (0x0A, coefficient(rng.randint(-100, 100)))])
+    case.rows(2)
+    case.packet([(0x02, coefficient(rng.randint(-100, 100)))])
+    case.rows(1)
+
+    # the locking write as the second beat, which waits in the port register
+    case.segment()
+    setup()
+    case.packet([(0x0A, coefficient(rng.randint(-100, 100))), (stc.CONFIG_LOCK, 1),
+                 (0x0B, coefficient(rng.randint(-100, 100))), (stc.STRIP_WIDTH, 8)])
+    case.rows(2)
+    case.packet([(0x0A, coefficient(rng.randint(-100, 100))), (stc.ACTIVE_PASS, 2)])
+    case.rows(1)
+
+    # the locking write as the TLAST beat
+    case.segment()
+    setup()
+    case.packet([(0x01, coefficient(rng.randint(-100, 100))), (0x09, coefficient(rng.randint(-100, 100))),
+                 (stc.STRIP_WIDTH, 24), (stc.CONFIG_LOCK, 0x8001)])
+    case.rows(2)
+    case.packet([(stc.STRIP_WIDTH, 16), (0x09, coefficient(rng.randint(-100, 100)))])
+    case.rows(1)
+
+    # a locking packet of two beats, the lock on the waiting TLAST beat
+    case.segment()
+    setup()
+    case.packet([(0x0B, coefficient(rng.randint(-100, 100))), (stc.CONFIG_LOCK, 1)])
+    case.rows(2)
+    case.packet([(stc.STRIP_WIDTH, 8)])
+    case.rows(1)
+
+    # a locking packet of one beat, directly followed by pixels
+    case.segment()
+    setup()
+    case.packet([(stc.CONFIG_LOCK, 0x0003)])
+    case.rows(2)
+    case.packet([(0x0C, coefficient(rng.randint(-100, 100)))])
+    case.rows(1)
+
+    # locked, then cut by a reset in mid-packet
+    case.segment()
+    setup()
+    case.packet([(stc.CONFIG_LOCK, 1)])
+    case.rows(1)
+    case.packet(all_passes(rng) + [(stc.STRIP_WIDTH, 8)])
+    case.rows(2)
+
+    # after the reset the first packet applies, and a new lock holds
+    case.segment()
+    case.packet([(stc.STRIP_WIDTH, 8)] + pass_writes(0, kernel(rng), kernel(rng)) + [(stc.CONFIG_LOCK, 1)])
+    case.rows(2)
+    case.packet([(stc.STRIP_WIDTH, 16), (0x0C, coefficient(rng.randint(-100, 100)))])
+    case.rows(1)
+
+    # a locking packet of one beat directly after reset, at W = 512
+    case.segment()
+    case.packet([(stc.CONFIG_LOCK, 1)])
+    case.packet([(stc.STRIP_WIDTH, 8), (0x02, coefficient(rng.randint(-100, 100)))])
+    case.row()
+    return case
+
+
 def random_writes(rng, count, width_needed):
     writes = []
     for _ in range(count):
@@ -403,7 +518,7 @@
 
 def cases():
     return [workload(), stalls(), drops(), wait_valid(), bubbles(), configuration(), widths(), reset(),
-            random_case("random", 11), random_case("random2", 12)]
+            random_case("random", 11), random_case("random2", 12), lock()]
 
 
 def main():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -181,3 +181,67 @@
     generator = Path(__file__).with_name("gen_cases.py")
     done = subprocess.run([sys.executable, str(generator), "--check"], capture_output=True, text=True)
     assert done.returncode == 0, done.stdout + done.stderr
+
+
+def test_lock_holds_every_register():
+    cluster = stc.Cluster()
+    configure(cluster, [(stc.STRIP_WIDTH, 8), (2, 128), (stc.CONFIG_LOCK, 1),
+                        (3, 256), (stc.ACTIVE_PASS, 1), (stc.STRIP_WIDTH, 16)])
+    assert cluster.locked
+    assert cluster.registers.width == 8
+    assert cluster.registers.vertical[0] == [0, 0, 128, 0, 0]
+    assert cluster.registers.active_pass == 0
+
+    configure(cluster, [(8, 100), (0x12, 50), (stc.ACTIVE_PASS, 2), (stc.STRIP_WIDTH, 24)])
+    assert cluster.registers.horizontal[0] == list(stc.IDENTITY)
+    assert cluster.registers.vertical[1] == list(stc.IDENTITY)
+    assert cluster.registers.active_pass == 0
+    columns = flat_columns(8, cluster.num_tiles, lambda x, j: x + 100 * j)
+    outputs = run_row(cluster, columns, 8)
+    assert [lane(word, 0) for word, _ in outputs] == [(128 * (200 + c) + 128) >> 8 for c in range(8)]
+
+
+def test_lock_bit_zero_clear_does_nothing():
+    cluster = stc.Cluster()
+    configure(cluster, [(stc.CONFIG_LOCK, 0xFFFE), (stc.STRIP_WIDTH, 8)])
+    assert not cluster.locked
+    assert cluster.registers.width == 8
+    configure(cluster, [(stc.CONFIG_LOCK, 0)])
+    configure(cluster, [(stc.STRIP_WIDTH, 16)])
+    assert not cluster.locked
+    assert cluster.registers.width == 16
+
+
+def test_lock_on_first_last_and_only_beat():
+    for writes, width in (([(stc.CONFIG_LOCK, 1), (stc.STRIP_WIDTH, 8)], 512),
+                          ([(stc.STRIP_WIDTH, 8), (stc.CONFIG_LOCK, 0x8001)], 8),
+                          ([(stc.CONFIG_LOCK, 3)], 512)):
+        cluster = stc.Cluster()
+        configure(cluster, writes)
+        assert cluster.locked
+        assert cluster.registers.width == width
+        configure(cluster, [(stc.STRIP_WIDTH, 16)])
+        assert cluster.registers.width == width
+
+
+def test_only_reset_clears_the_lock():
+    cluster = stc.Cluster()
+    configure(cluster, [(stc.STRIP_WIDTH, 8), (stc.CONFIG_LOCK, 1)])
+    configure(cluster, [(stc.CONFIG_LOCK, 0)])
+    assert cluster.locked
+    cluster.reset()
+    assert not cluster.locked
+    assert cluster.registers.width == stc.RESET_WIDTH
+    configure(cluster, [(stc.STRIP_WIDTH, 16)])
+    assert cluster.registers.width == 16
+
+
+def test_pixel_tuser_does_not_start_a_locked_packet():
+    cluster = stc.Cluster()
+    configure(cluster, [(stc.STRIP_WIDTH, 8), (stc.CONFIG_LOCK, 1)])
+    columns = flat_columns(8, cluster.num_tiles, lambda x, j: x + 100 * j)
+    beats = stc.row_beats(columns, 8, cluster.num_tiles)
+    outputs = []
+    for index, beat in enumerate(beats):
+        outputs.extend(cluster.accept(beat, user=int(index == 2)))
+    assert [lane(word, 0) for word, _ in outputs] == [200 + c for c in range(8)]
