# ----------------------------------------------------------------------------
# model.patch  Split screen of revision 1.1 in the reference model
# ----------------------------------------------------------------------------
#
# The runs registers, reset_release, split_columns and split_events are
# written by the patched generator into eco/cases, which make eco-src copies
# over the vectors of release 1.0:
#
#   make eco-src
#   python3 build/eco1/src/model/make_vectors.py --out eco/cases \
#       registers reset_release split_columns split_events
#   make eco-src
#
# Every other run of the patched generator equals its file in tests/cases.
# The run levels2 changes too (CAPABILITY reads 0x102), but it is not played
# on the copy, so its vectors are left out.
#
diff -ruN a/model/debander_model.py b/model/debander_model.py
--- a/model/debander_model.py
+++ b/model/debander_model.py
@@ -46,6 +46,9 @@
 STATUS     = 0x004
 FRAME_SIZE = 0x008
 CAPABILITY = 0x00C
+SPLIT      = 0x010
+
+CAPABILITY_SPLIT = 0x100
 
 
 def strength_address(level):
@@ -62,8 +65,8 @@
 
 def register_map(levels=LEVELS):
     """Reset values and write masks of the read-write registers."""
-    reset_values = {CONTROL: 0x00000071}
-    write_masks = {CONTROL: 0x00000071}
+    reset_values = {CONTROL: 0x00000071, SPLIT: 0x00000000}
+    write_masks = {CONTROL: 0x00000071, SPLIT: 0x00030FFF}
     for level in range(levels):
         reset_values[strength_address(level)]  = 0x00001010
         reset_values[threshold_address(level)] = 0x01000008
@@ -124,7 +127,7 @@
         if address == FRAME_SIZE:
             return frame_size
         if address == CAPABILITY:
-            return self.levels
+            return CAPABILITY_SPLIT | self.levels
         return 0
 
     def config(self):
@@ -143,12 +146,19 @@
         self.step = [8] * levels
         self.edge = [256] * levels
         self.curve = [[0, 2, 4, 8, 12, 14, 15, 15] for _ in range(levels)]
+        self.split_enable = False
+        self.split_side = False
+        self.split_column = 0
 
     @classmethod
     def from_registers(cls, values, levels=LEVELS):
         config = cls(levels)
         control = values[CONTROL]
         config.enable = bool(control & 1)
+        split = values[SPLIT]
+        config.split_column = split & 0xFFF
+        config.split_enable = bool(split >> 16 & 1)
+        config.split_side = bool(split >> 17 & 1)
         for level in range(levels):
             strength = values[strength_address(level)]
             threshold = values[threshold_address(level)]
@@ -288,6 +298,14 @@
     return planes
 
 
+def split_bypass(config, width):
+    """Columns that the split shows unprocessed."""
+    columns = np.arange(width)
+    if not config.split_enable:
+        return np.zeros(width, dtype=bool)
+    return (columns >= config.split_column) != config.split_side
+
+
 def process_frame(luma, chroma, config):
     """Frame of 10-bit Y and 4:2:2 C (Cb at even columns) to 12-bit Y and C."""
     luma = np.asarray(luma, dtype=np.int64)
@@ -296,6 +314,11 @@
     out_chroma = np.zeros(chroma.shape, dtype=np.int64)
     out_chroma[:, 0::2] = process_plane(chroma[:, 0::2], config, config.strength_c)["out"]
     out_chroma[:, 1::2] = process_plane(chroma[:, 1::2], config, config.strength_c)["out"]
+
+    # bypassed columns as with CONTROL.ENABLE = 0
+    bypass = split_bypass(config, luma.shape[1])
+    out_luma[:, bypass] = 4 * luma[:, bypass]
+    out_chroma[:, bypass] = 4 * chroma[:, bypass]
     return out_luma, out_chroma
 
 
diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -49,6 +49,14 @@
 OP_WINDOW    = 48
 READ_GUARD   = 16
 
+# An exact op is presented on the reg_clk edge of its cycle and has its
+# address handshake two reg_clk edges later. The register is written, or the
+# read data taken, on the edge after that.
+EXACT_COMPLETION = 6
+
+SPLIT_ENABLE = 1 << 16
+SPLIT_SIDE   = 1 << 17
+
 
 def period_for(width):
     return width + model.HB_MIN
@@ -237,8 +245,14 @@
         return spans
 
     def op_time(self, op):
-        """Nominal completion cycle of an op, after any reset that stalls it."""
+        """Nominal completion cycle of an op, after any reset that stalls it.
+
+        An exact op completes on its own edge, so that a write can be placed
+        on the edge that samples a frame start.
+        """
         cycle = op["cycle"]
+        if op["exact"]:
+            return cycle + EXACT_COMPLETION
         for fall, rise in self.hold_spans():
             if fall <= cycle < rise:
                 cycle = rise
@@ -254,12 +268,30 @@
         timeline.sort()
         return timeline
 
+    def staged_late(self, cycle):
+        """Writes that a frame start sampled at cycle does not see yet.
+
+        reg_clk stops for rst_n alone, so a write applied on the last reg
+        edge before it (edge 1 or 2) reaches the shadow only on the first reg
+        edge of the release, edge 3. A frame start on edge 1 misses it.
+        """
+        late = set()
+        for fall, rise in self.core_resets:
+            combined = any(axi_fall <= rise and axi_rise >= fall for axi_fall, axi_rise in self.axi_resets)
+            if combined or cycle != rise + CORE_ALONE_READY:
+                continue
+            late |= {index for time, index in self.register_timeline() if index >= 0 and fall < time <= fall + 2}
+        return late
+
     def registers_at(self, cycle):
         """Register file as the shadow copies it at the edge of cycle."""
         registers = model.RegisterFile(self.levels)
+        late = self.staged_late(cycle)
         for time, index in self.register_timeline():
             if time >= cycle:
                 break
+            if index in late:
+                continue
             if index < 0:
                 registers.reset()
             else:
@@ -443,11 +475,19 @@
           **level_values(1, 0x0E09, 0x01800006, 0xEEDCA875),
           **level_values(2, 0x1F05, 0x00A0000C, 0x8899AABB)}
 
-ALL_REGISTERS = [model.CONTROL, model.STATUS, model.FRAME_SIZE, model.CAPABILITY] + [
-    address for level in range(model.LEVELS)
-    for address in (model.strength_address(level), model.threshold_address(level), model.curve_address(level))]
+LEVEL_REGISTERS = [address for level in range(model.LEVELS)
+                   for address in (model.strength_address(level), model.threshold_address(level),
+                                   model.curve_address(level))]
+
+ALL_REGISTERS = [model.CONTROL, model.STATUS, model.FRAME_SIZE, model.CAPABILITY, model.SPLIT] + LEVEL_REGISTERS
+
+# The reset runs read these back. SPLIT is left to the split runs, which set
+# it before each reset.
+RW_REGISTERS = [model.CONTROL] + LEVEL_REGISTERS
 
-RW_REGISTERS = [model.CONTROL] + ALL_REGISTERS[4:]
+
+def split_value(column, side=False, enable=True):
+    return column | (SPLIT_SIDE if side else 0) | (SPLIT_ENABLE if enable else 0)
 
 
 # ----------------------------------------------------------------------------
@@ -636,18 +676,28 @@
     period = period_for(width)
     run = Run("registers", 120000, 15)
     cycle = run.read_all(20, ALL_REGISTERS)
-    holes = [0x010, 0x014, 0x0FC, 0x10C, 0x11C, 0x12C, 0x130, 0x13C, 0x200, 0x800, 0xFFC]
+    holes = [0x014, 0x018, 0x0FC, 0x10C, 0x11C, 0x12C, 0x130, 0x13C, 0x200, 0x800, 0xFFC]
     for address in holes[:5]:
         run.write(cycle, address, 0xFFFFFFFF)
         cycle += 32
     cycle = run.read_all(cycle, holes)
 
-    for address in (model.CONTROL, model.strength_address(0), model.threshold_address(1), model.curve_address(2)):
+    for address in (model.CONTROL, model.strength_address(0), model.threshold_address(1), model.curve_address(2),
+                    model.SPLIT):
         run.write(cycle, address, 0xFFFFFFFF)
         run.read(cycle + 32, address)
         run.write(cycle + 64, address, 0)
         run.read(cycle + 96, address)
         cycle += 128
+
+    # SPLIT byte lanes: COLUMN in lanes 0 and 1, ENABLE and SIDE in lane 2
+    for strobe, data in ((0x1, 0xFFFFFF5A), (0x2, 0xFFFFFAFF), (0x4, 0xFFFEFFFF), (0x8, 0xFFFFFFFF),
+                         (0x3, 0x00000123), (0x4, 0x00010000), (0x0, 0xFFFFFFFF)):
+        run.write(cycle, model.SPLIT, data, strobe)
+        run.read(cycle + 32, model.SPLIT + (strobe & 3))
+        cycle += 64
+    run.write(cycle, model.SPLIT, 0)
+    cycle = run.read_all(cycle + 32, [model.SPLIT])
     for strobe in (0x1, 0x4, 0xA, 0x8, 0x3):
         run.write(cycle, model.curve_address(0), 0xA5C3_5A3C ^ (strobe * 0x1111), strobe)
         run.read(cycle + 32, model.curve_address(0))
@@ -1002,6 +1052,202 @@
     return run
 
 
+# ----------------------------------------------------------------------------
+# Split screen
+# ----------------------------------------------------------------------------
+
+def split_config(split, control=0x71, base=None):
+    registers = model.RegisterFile()
+    for address, data in (base or {}).items():
+        registers.write(address, data)
+    registers.write(model.CONTROL, control)
+    registers.write(model.SPLIT, split)
+    return registers.config()
+
+
+def check_split_visible(luma, chroma, split, base=None):
+    """Both columns beside the split line must change when bypassed.
+
+    A line one column off then changes the output, in Y and in C.
+    """
+    processed = model.process_frame(luma, chroma, split_config(0, base=base))
+    column = split & 0xFFF
+    width = luma.shape[1]
+    for edge in (column - 1, column):
+        if not 0 <= edge < width:
+            continue
+        for out, plane in zip(processed, (luma, chroma)):
+            if np.all(out[:, edge] == 4 * plane[:, edge]):
+                raise ValueError(f"content hides the split line at column {column}")
+
+
+def check_split_differs(luma, chroma, first, second, base=None):
+    """Two settings that a frame start decides between must give other outputs."""
+    one = model.process_frame(luma, chroma, split_config(first, base=base))
+    other = model.process_frame(luma, chroma, split_config(second, base=base))
+    for a, b in zip(one, other):
+        if np.array_equal(a, b):
+            raise ValueError(f"SPLIT {first:05x} and {second:05x} give one output")
+
+
+def run_split_columns():
+    """The split line at the first, second, an odd, the last and past the last
+    column, on both sides, on the first frame of the workload run.
+
+    The frames keep the first rows of that frame, its width and its line
+    period, which keeps the vectors small. The second frame of the workload
+    is noise that the default registers leave almost unprocessed, so it
+    would hide the split line.
+    """
+    width, height = 960, 4
+    period = period_for(width)
+    spacing = (height + model.FLUSH_LINES) * period
+    luma, chroma = (plane[:height] for plane in banded_frame(30, width, 101))
+
+    # Neighbours differ at column 0 or at the last column, so the first and
+    # last output pixels of each frame show which setting it took.
+    settings = [(0x71, split_value(column, side)) for column, side in
+                ((1, 0), (1, 1), (517, 0), (517, 1), (959, 0), (959, 1),
+                 (0, 0), (0, 1), (960, 1), (960, 0), (4095, 1), (4095, 0))]
+    settings += [(0x70, split_value(517, 1)), (0x71, split_value(1, 0, enable=False))]
+
+    first = 1200
+    end = first + len(settings) * spacing + 64
+    run = Run("split_columns", end + 1, 24)
+    control = 0x71
+    write_at = 100
+    for index, (new_control, split) in enumerate(settings):
+        if split & SPLIT_ENABLE:
+            check_split_visible(luma, chroma, split)
+        else:
+            # SPLIT.ENABLE at 0 gives the output of release 1.0
+            plain = model.process_frame(luma, chroma, model.Config())
+            check_split_visible(luma, chroma, split | SPLIT_ENABLE)
+            if not all(np.array_equal(a, b) for a, b in
+                       zip(plain, model.process_frame(luma, chroma, split_config(split)))):
+                raise ValueError("SPLIT.ENABLE at 0 changes the output")
+        if new_control != control:
+            run.write(write_at, model.CONTROL, new_control)
+            run.read(write_at + 32, model.CONTROL)
+            write_at += 64
+            control = new_control
+        run.write(write_at, model.SPLIT, split)
+        run.read(write_at + 32, model.SPLIT)
+
+        start = first + index * spacing
+        run.frame(start, luma, chroma)
+        write_at = start + 10 * period + 100
+    run.read(end - 200, model.FRAME_SIZE)
+    run.finish(end)
+    return run
+
+
+def run_split_events():
+    """SPLIT against frame starts, a mid-frame write and each reset alone."""
+    width, height = 240, 6
+    period = period_for(width)
+    spacing = (height + model.FLUSH_LINES) * period
+    run = Run("split_events", 250000, 25)
+    content = [banded_frame(height, width, 1300 + index) for index in range(10)]
+    near = split_value(120)
+    far = split_value(120, side=True)
+
+    # writes that complete on the edge that samples a frame start, on the
+    # edge or the clock before it, and on the edge after it
+    run.write(100, model.SPLIT, near)
+    run.read(132, model.SPLIT)
+    start = 1000
+    run.frame(start, *content[0])
+    races = [(6, far, False), (8, near, True), (7, far, True), (5, near, False)]
+    previous = near
+    for index, (lead, split, applies) in enumerate(races):
+        start += spacing + 64 + (index == 2)
+        check_split_differs(*content[index + 1], previous, split)
+        run.write(start - lead, model.SPLIT, split, exact=True)
+        run.read(start + 200, model.SPLIT)
+        run.frame(start, *content[index + 1])
+        if run.registers_at(start).read(model.SPLIT) != (split if applies else previous):
+            raise ValueError(f"write {lead} clocks before frame start {start} taken wrongly")
+        previous = split
+
+    # mid-frame write, from the next frame's first output pixel on
+    start += spacing + 65
+    run.frame(start, *content[5])
+    middle = split_value(61, side=True)
+    check_split_visible(*content[6], middle)
+    run.write(start + 3 * period + 100, model.SPLIT, middle)
+    run.read(start + 3 * period + 132, model.SPLIT)
+
+    # s_axi_aresetn alone in mid-frame: the frame keeps its split, SPLIT
+    # reads 0, and the next frame has none. The write held over the fall
+    # completed before it and is lost. The accesses in the first cycle after
+    # each release have WSTRB 0, so they read SPLIT and change nothing.
+    start += spacing + 64
+    run.frame(start, *content[6])
+    fall = start + 4 * period + 100
+    rise = fall + 30
+    run.write(fall - 60, model.SPLIT, split_value(30), bready_delay=40)
+    run.axi_reset(fall, rise)
+    run.write_read(rise, model.SPLIT, 0xFFFFFFFF, strobe=0x0, first=True)
+    run.read(rise + 40, model.CONTROL)
+    start += spacing + 200
+    check_split_differs(*content[7], 0, middle)
+    run.frame(start, *content[7])
+
+    # rst_n alone with input and output pixels flowing: the output rows of
+    # the frame so far have the split, SPLIT keeps its value and the next
+    # frame start copies it again
+    kept = split_value(200)
+    tall = banded_frame(20, width, 1308)
+    check_split_visible(*tall, kept)
+    check_split_visible(*content[9], kept)
+    run.write(start + 3 * period, model.SPLIT, kept)
+    start += spacing + 64
+    run.frame(start, *tall)
+    fall = start + 15 * period + 200
+    rise = fall + 30
+    run.core_reset(fall, rise, quiet=False)
+    run.write_read(rise, model.SPLIT, 0xFFFFFFFF, strobe=0x0, first=True)
+    run.read(rise + 40, model.SPLIT)
+    start += 24 * period
+    after = run.frame(start, *content[9])
+    run.read(after - 200, model.SPLIT)
+
+    # rst_n alone after a write applied on its last reg edge, edge 2 or 1,
+    # then a frame start on edge 1 of the release, which keeps the old SPLIT,
+    # and one a frame later with the new. A frame start on edge 2 has the new.
+    cycle = after + 64
+    run.write(cycle, model.SPLIT, 0)
+    run.read(cycle + 32, model.SPLIT)
+    cycle += 200
+    reg_phase = (rise + 3) % 2
+    previous = 0
+    cases = [(2, 1, split_value(61)), (1, 1, split_value(150, side=True)), (2, 2, split_value(45))]
+    for index, (last_edge, release_edge, split) in enumerate(cases):
+        first = banded_frame(height, width, 1310 + 2 * index)
+        second = banded_frame(height, width, 1311 + 2 * index)
+        check_split_differs(*first, previous, split)
+        check_split_visible(*second, split)
+        cycle += (cycle + reg_phase) % 2
+        run.write(cycle, model.SPLIT, split, exact=True)
+        fall = cycle + EXACT_COMPLETION - last_edge
+        rise = fall + 30
+        run.core_reset(fall, rise, quiet=False)
+        run.read(rise + 40, model.SPLIT)
+        start = rise + release_edge
+        kept = previous if release_edge == CORE_ALONE_READY else split
+        if run.registers_at(start).read(model.SPLIT) != kept:
+            raise ValueError(f"write on edge {last_edge} of rst_n at {fall} taken wrongly by edge {release_edge}")
+        after = run.frame(start, *first)
+        if release_edge == CORE_ALONE_READY:
+            after = run.frame(after + 64, *second)
+        cycle = after + 64
+        reg_phase = (rise + 3) % 2
+        previous = split
+    run.finish(cycle)
+    return run
+
+
 RUNS = {
     "workload": run_workload,
     "core_reset": run_core_reset,
@@ -1016,6 +1262,8 @@
     "configs": run_configs,
     "abort_restart": run_abort_restart,
     "levels2": run_levels2,
+    "split_columns": run_split_columns,
+    "split_events": run_split_events,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -326,7 +326,7 @@
     def test_strobes_masks_and_holes(self):
         registers = model.RegisterFile()
         self.assertEqual(registers.read(model.CONTROL), 0x71)
-        self.assertEqual(registers.read(model.CAPABILITY), 3)
+        self.assertEqual(registers.read(model.CAPABILITY), 0x103)
         self.assertEqual(registers.read(model.threshold_address(2)), 0x01000008)
         registers.write(model.threshold_address(0), 0xFFFFFFFF, 0x2)
         self.assertEqual(registers.read(model.threshold_address(0)), 0x01000F08)
@@ -337,13 +337,82 @@
         registers.write(0x10C, 0x12345678)
         self.assertEqual(registers.read(0x10C), 0)
         registers.write(model.CAPABILITY, 0)
-        self.assertEqual(registers.read(model.CAPABILITY), 3)
+        self.assertEqual(registers.read(model.CAPABILITY), 0x103)
         config = registers.config()
         self.assertEqual(config.step[0], 0xF08)
         self.assertEqual(config.strength_y[1], 31)
         self.assertEqual(config.curve[2], [0, 2, 4, 8, 12, 14, 15, 15])
 
 
+class SplitRegisterTest(unittest.TestCase):
+
+    def test_fields_and_lanes(self):
+        registers = model.RegisterFile()
+        self.assertEqual(registers.read(model.SPLIT), 0)
+        self.assertFalse(registers.config().split_enable)
+        registers.write(model.SPLIT, 0xFFFFFFFF)
+        self.assertEqual(registers.read(model.SPLIT + 2), 0x00030FFF)
+        registers.write(model.SPLIT, 0xFFFEFFFF, 0x4)
+        self.assertEqual(registers.read(model.SPLIT), 0x00020FFF)
+        registers.write(model.SPLIT, 0x00000123, 0x3)
+        self.assertEqual(registers.read(model.SPLIT), 0x00020123)
+        config = registers.config()
+        self.assertEqual((config.split_column, config.split_enable, config.split_side), (0x123, False, True))
+        registers.reset()
+        self.assertEqual(registers.read(model.SPLIT), 0)
+
+
+# ----------------------------------------------------------------------------
+# Split screen
+# ----------------------------------------------------------------------------
+
+class SplitTest(unittest.TestCase):
+
+    def frame(self):
+        rows = np.arange(6)[:, None]
+        columns = np.arange(240)[None, :]
+        luma = 300 + columns // 4 + rows
+        chroma = 500 + columns // 8 - rows
+        return luma, chroma
+
+    def split(self, column, side=False, enable=True, control=True):
+        config = model.Config()
+        config.enable = control
+        config.split_column = column
+        config.split_side = side
+        config.split_enable = enable
+        return config
+
+    def test_columns_and_sides(self):
+        luma, chroma = self.frame()
+        processed = model.process_frame(luma, chroma, model.Config())
+        for column in (4, 5):
+            self.assertTrue(np.any(processed[0][:, column] != 4 * luma[:, column]))
+            self.assertTrue(np.any(processed[1][:, column] != 4 * chroma[:, column]))
+        out_luma, out_chroma = model.process_frame(luma, chroma, self.split(5))
+        self.assertTrue(np.array_equal(out_luma[:, :5], processed[0][:, :5]))
+        self.assertTrue(np.array_equal(out_luma[:, 5:], 4 * luma[:, 5:]))
+        self.assertTrue(np.array_equal(out_chroma[:, :5], processed[1][:, :5]))
+        self.assertTrue(np.array_equal(out_chroma[:, 5:], 4 * chroma[:, 5:]))
+        out_luma, out_chroma = model.process_frame(luma, chroma, self.split(5, side=True))
+        self.assertTrue(np.array_equal(out_luma[:, :5], 4 * luma[:, :5]))
+        self.assertTrue(np.array_equal(out_luma[:, 5:], processed[0][:, 5:]))
+        self.assertTrue(np.array_equal(out_chroma[:, 4], 4 * chroma[:, 4]))
+        self.assertTrue(np.array_equal(out_chroma[:, 5], processed[1][:, 5]))
+
+    def test_whole_frame(self):
+        luma, chroma = self.frame()
+        processed = model.process_frame(luma, chroma, model.Config())
+        unprocessed = (4 * luma, 4 * chroma)
+        cases = [(self.split(0), unprocessed), (self.split(0, side=True), processed),
+                 (self.split(240), processed), (self.split(4095, side=True), unprocessed),
+                 (self.split(1, enable=False), processed), (self.split(0, side=True, control=False), unprocessed)]
+        for config, expected in cases:
+            got = model.process_frame(luma, chroma, config)
+            self.assertTrue(np.array_equal(got[0], expected[0]))
+            self.assertTrue(np.array_equal(got[1], expected[1]))
+
+
 # ----------------------------------------------------------------------------
 # Two levels
 # ----------------------------------------------------------------------------
@@ -394,7 +463,7 @@
 
     def test_registers(self):
         registers = model.RegisterFile(2)
-        self.assertEqual(registers.read(model.CAPABILITY), 2)
+        self.assertEqual(registers.read(model.CAPABILITY), 0x102)
         self.assertEqual(registers.read(model.CONTROL), 0x71)
         self.assertEqual(registers.read(model.strength_address(1)), 0x1010)
         for address in (model.strength_address(2), model.threshold_address(2), model.curve_address(2)):
