# ----------------------------------------------------------------------------
# model.patch  Output clamp of revision 1.5 in the reference model
# ----------------------------------------------------------------------------
#
# The runs clamp_workload, clamp_codes and clamp_events, and the runs
# registers and reset_release, whose reads of CAPABILITY give 0x303 and
# whose write of all ones to CONTROL sets CLAMP, are written by the patched
# generator into eco/clamp/cases, which make clamp-src copies over the
# vectors of the grade:
#
#   make clamp-src
#   python3 build/clamp/src/model/make_vectors.py --out eco/clamp/cases \
#       registers reset_release clamp_workload clamp_codes clamp_events
#   make clamp-src
#
# Every other run of the patched generator equals the file that the grade
# plays. The run levels2 is not played on the copy, so its vectors are left
# out, and the model keeps the register map of revision 1.1 at 2 levels.
#
diff -ruN a/model/debander_model.py b/model/debander_model.py
--- a/model/debander_model.py
+++ b/model/debander_model.py
@@ -49,6 +49,13 @@
 SPLIT      = 0x010
 
 CAPABILITY_SPLIT = 0x100
+CAPABILITY_CLAMP = 0x200
+
+CONTROL_CLAMP = 0x100
+
+# Narrow video range of the output clamp, on the 12-bit output scale
+CLAMP_LUMA   = (256, 3760)
+CLAMP_CHROMA = (256, 3840)
 
 
 def strength_address(level):
@@ -63,10 +70,20 @@
     return 0x108 + 0x10 * level
 
 
+def has_clamp(levels=LEVELS):
+    """The clamp is part of the 3-level speed grade alone. The two-level
+    derivative keeps the register map of revision 1.1."""
+    return levels == LEVELS
+
+
+def capability(levels=LEVELS):
+    return CAPABILITY_SPLIT | (CAPABILITY_CLAMP if has_clamp(levels) else 0) | levels
+
+
 def register_map(levels=LEVELS):
     """Reset values and write masks of the read-write registers."""
     reset_values = {CONTROL: 0x00000071, SPLIT: 0x00000000}
-    write_masks = {CONTROL: 0x00000071, SPLIT: 0x00030FFF}
+    write_masks = {CONTROL: 0x00000071 | (CONTROL_CLAMP if has_clamp(levels) else 0), SPLIT: 0x00030FFF}
     for level in range(levels):
         reset_values[strength_address(level)]  = 0x00001010
         reset_values[threshold_address(level)] = 0x01000008
@@ -127,7 +144,7 @@
         if address == FRAME_SIZE:
             return frame_size
         if address == CAPABILITY:
-            return CAPABILITY_SPLIT | self.levels
+            return capability(self.levels)
         return 0
 
     def config(self):
@@ -149,12 +166,14 @@
         self.split_enable = False
         self.split_side = False
         self.split_column = 0
+        self.clamp = False
 
     @classmethod
     def from_registers(cls, values, levels=LEVELS):
         config = cls(levels)
         control = values[CONTROL]
         config.enable = bool(control & 1)
+        config.clamp = bool(control & CONTROL_CLAMP)
         split = values[SPLIT]
         config.split_column = split & 0xFFF
         config.split_enable = bool(split >> 16 & 1)
@@ -319,6 +338,11 @@
     bypass = split_bypass(config, luma.shape[1])
     out_luma[:, bypass] = 4 * luma[:, bypass]
     out_chroma[:, bypass] = 4 * chroma[:, bypass]
+
+    # narrow range, after the split selection
+    if config.clamp:
+        out_luma = np.clip(out_luma, *CLAMP_LUMA)
+        out_chroma = np.clip(out_chroma, *CLAMP_CHROMA)
     return out_luma, out_chroma
 
 
diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -57,6 +57,9 @@
 SPLIT_ENABLE = 1 << 16
 SPLIT_SIDE   = 1 << 17
 
+CONTROL_PLAIN = 0x071
+CONTROL_CLAMP = CONTROL_PLAIN | model.CONTROL_CLAMP
+
 
 def period_for(width):
     return width + model.HB_MIN
@@ -1248,6 +1251,264 @@
     return run
 
 
+# ----------------------------------------------------------------------------
+# Output clamp
+# ----------------------------------------------------------------------------
+
+# Output codes around each limit that the processed content must reach in
+# Y, Cb and Cr before the clamp. 4092 (input 1023) is the highest code that
+# the blend can give, so 4095 never reaches the clamp.
+CLAMP_CODES = (0, 255, 256, 257, 3759, 3760, 3761, 3839, 3840, 3841, 4092)
+
+
+def limit_frame(height, width, seed):
+    """Five zones: black, shallow ramps across input codes 64, 940 and 960,
+    and white. Each plane has its own phase."""
+    generator = np.random.default_rng(seed)
+    x = np.arange(width)[None, :]
+    y = np.arange(height)[:, None]
+    zone = (x * 5) // width
+    position = (x - zone * (width // 5)) / (width / 5)
+
+    def plane(phase):
+        out = np.where(zone == 0, 0, 1023) + np.zeros((height, width), dtype=np.int64)
+        for index, centre in ((1, 64), (2, 940), (3, 960)):
+            ramp = centre - 5 + np.floor(position * 10 + (y + phase) * 0.37).astype(np.int64) % 11
+            out = np.where(zone == index, ramp, out)
+        return out + generator.integers(0, 2, (height, width)) * ((zone > 0) & (zone < 4))
+
+    luma = plane(0)
+    chroma = np.where(x % 2 == 0, plane(1), plane(2))
+    return np.clip(luma, 0, 1023), np.clip(chroma, 0, 1023)
+
+
+def clamp_config(control, split=0):
+    return split_config(split, control=control)
+
+
+def output_planes(luma, chroma, config):
+    out_luma, out_chroma = model.process_frame(luma, chroma, config)
+    return {"Y": out_luma, "Cb": out_chroma[:, 0::2], "Cr": out_chroma[:, 1::2]}
+
+
+def check_clamp_codes(luma, chroma):
+    """The processed frame must reach every code of CLAMP_CODES in each plane."""
+    for name, plane in output_planes(luma, chroma, clamp_config(CONTROL_PLAIN)).items():
+        missing = [code for code in CLAMP_CODES if not np.any(plane == code)]
+        if missing:
+            raise ValueError(f"content misses codes {missing} in {name}")
+
+
+def check_clamp_visible(luma, chroma, control, split=0):
+    """Each limit must act on every plane, and on the first and last pixels,
+    so that a clamp taken from the wrong frame or limit shows."""
+    plain = output_planes(luma, chroma, clamp_config(control & ~model.CONTROL_CLAMP, split))
+    clamped = output_planes(luma, chroma, clamp_config(control | model.CONTROL_CLAMP, split))
+    for name in plain:
+        low, high = model.CLAMP_LUMA if name == "Y" else model.CLAMP_CHROMA
+        if not (np.any(plain[name] < low) and np.any(plain[name] > high)):
+            raise ValueError(f"content leaves a limit of {name} unused")
+    for name in ("Y", "Cb"):
+        if plain[name][0, 0] == clamped[name][0, 0]:
+            raise ValueError(f"first pixel of {name} is not clamped")
+    for name in ("Y", "Cr"):
+        if plain[name][-1, -1] == clamped[name][-1, -1]:
+            raise ValueError(f"last pixel of {name} is not clamped")
+
+
+def run_clamp_workload():
+    """The workload frames with CLAMP at 1, written before the first frame."""
+    run = run_workload()
+    run.name = "clamp_workload"
+    run.write(20, model.CONTROL, model.CONTROL_CLAMP, strobe=0x2)
+    run.read(52, model.CONTROL)
+    return run
+
+
+def run_clamp_codes():
+    """Every code around the limits, off and on, on both sides of a split,
+    with CONTROL.ENABLE at 0, and with junk on the pixel inputs in blanking."""
+    width, height = 480, 4
+    period = period_for(width)
+    spacing = (height + model.FLUSH_LINES) * period
+    luma, chroma = limit_frame(height, width, 1400)
+    check_clamp_codes(luma, chroma)
+
+    # Split lines inside the ramps of codes 64 and 960, so that each side
+    # holds codes below and above the limits.
+    settings = [(CONTROL_PLAIN, 0), (CONTROL_CLAMP, 0),
+                (CONTROL_CLAMP, split_value(144)), (CONTROL_CLAMP, split_value(144, side=True)),
+                (CONTROL_CLAMP, split_value(336)), (CONTROL_CLAMP, split_value(336, side=True)),
+                (CONTROL_CLAMP & ~1, 0), (CONTROL_CLAMP & ~1, split_value(144, side=True))]
+    first = 1200
+    end = first + len(settings) * spacing + 64
+    run = Run("clamp_codes", end + 1, 26)
+    control, split = CONTROL_PLAIN, 0
+    write_at = 100
+    for index, (new_control, new_split) in enumerate(settings):
+        check_clamp_visible(luma, chroma, new_control, new_split)
+        if new_control != control:
+            run.write(write_at, model.CONTROL, new_control)
+            run.read(write_at + 32, model.CONTROL)
+            write_at += 64
+            control = new_control
+        if new_split != split:
+            run.write(write_at, model.SPLIT, new_split)
+            run.read(write_at + 32, model.SPLIT)
+            split = new_split
+        run.frame(first + index * spacing, luma, chroma, junk=index > 0)
+        write_at = first + index * spacing + 10 * period + 100
+    run.read(end - 200, model.CAPABILITY)
+    run.finish(end)
+    return run
+
+
+def run_clamp_events():
+    """CLAMP through byte lane 1, against frame starts, in mid-frame and
+    across each reset alone, with an access in the first cycle after each
+    release."""
+    width, height = 240, 6
+    period = period_for(width)
+    spacing = (height + model.FLUSH_LINES) * period
+    run = Run("clamp_events", 300000, 27)
+    content = [limit_frame(height, width, 1500 + index) for index in range(24)]
+    for luma, chroma in content:
+        check_clamp_visible(luma, chroma, CONTROL_PLAIN)
+
+    # byte lanes of CONTROL: CLAMP alone in lane 1, and kept by every
+    # write with WSTRB[1] low
+    cycle = 20
+    for data, strobe in ((0xFFFFFFFF, 0x2), (0x00000000, 0xD), (0xFFFFFEFF, 0x1), (0xFFFFFFFF, 0x0),
+                         (0x0000FE71, 0x3), (0x00000100, 0xF), (0xFFFFFF71, 0xB)):
+        run.write(cycle, model.CONTROL, data, strobe)
+        run.read(cycle + 32, model.CONTROL)
+        cycle += 64
+    run.read(cycle, model.CAPABILITY)
+
+    # writes that complete on the edge that samples a frame start, on the
+    # edge or the clock before it, and on the edge after it
+    start = 1000
+    run.frame(start, *content[0])
+    races = [(6, CONTROL_PLAIN, False), (8, CONTROL_PLAIN, True), (7, CONTROL_CLAMP, True),
+             (5, CONTROL_PLAIN, False)]
+    previous = CONTROL_CLAMP
+    for index, (lead, control, applies) in enumerate(races):
+        start += spacing + 64 + (index == 2)
+        run.write(start - lead, model.CONTROL, control, strobe=0x2, exact=True)
+        run.read(start + 200, model.CONTROL)
+        run.frame(start, *content[index + 1])
+        if run.registers_at(start).read(model.CONTROL) != (control if applies else previous):
+            raise ValueError(f"write {lead} clocks before frame start {start} taken wrongly")
+        previous = control
+
+    # mid-frame writes, from the next frame's first output pixel on: CLAMP
+    # set through lane 1, then ENABLE cleared through lane 0 alone. A level-1
+    # strength written beside the first must also wait for the next frame.
+    for data, strobe, index, strength in ((0x0000FF00, 0x2, 5, 0x0404), (0x0000FE70, 0x1, 6, None)):
+        start += spacing + 65
+        run.frame(start, *content[index])
+        run.write(start + 3 * period + 100, model.CONTROL, data, strobe)
+        run.read(start + 3 * period + 132, model.CONTROL)
+        if strength is not None:
+            old_config = run.registers_at(start).config()
+            registers = run.registers_at(start)
+            registers.write(model.strength_address(1), strength)
+            if np.array_equal(model.process_frame(*content[index], old_config)[0],
+                              model.process_frame(*content[index], registers.config())[0]):
+                raise ValueError("level-1 strength leaves the output unchanged")
+            run.write(start + 3 * period + 164, model.strength_address(1), strength)
+            run.read(start + 3 * period + 196, model.strength_address(1))
+        control = run.registers_at(start + spacing).read(model.CONTROL)
+        if not control & model.CONTROL_CLAMP:
+            raise ValueError(f"mid-frame write of {data:08x} under strobe {strobe:x} leaves CLAMP at 0")
+        check_clamp_visible(*content[index + 1], control)
+    start += spacing + 65
+    run.frame(start, *content[7])
+    run.write(start + 2 * period, model.CONTROL, CONTROL_CLAMP)
+
+    # s_axi_aresetn alone in mid-frame: the frame keeps its clamp, CONTROL
+    # reads its reset value, and the next frame is not clamped. The write
+    # held over the fall completed before it and is lost. The access in the
+    # first cycle after the release has WSTRB 0.
+    start += spacing + 64
+    run.frame(start, *content[8])
+    fall = start + 4 * period + 100
+    rise = fall + 30
+    run.write(fall - 60, model.CONTROL, CONTROL_CLAMP & ~0x20, bready_delay=40)
+    run.axi_reset(fall, rise)
+    run.write_read(rise, model.CONTROL, 0xFFFFFFFF, strobe=0x0, first=True)
+    run.read(rise + 40, model.CONTROL)
+    start += spacing + 200
+    run.frame(start, *content[9])
+
+    # s_axi_aresetn alone while idle after CLAMP is cleared and a level
+    # disabled: CLAMP written in the first cycle after the release lands on
+    # the reset values
+    cycle = start + spacing + 64
+    run.write(cycle, model.CONTROL, 0x51)
+    fall = cycle + 200
+    rise = fall + 30
+    run.axi_reset(fall, rise)
+    run.write_read(rise, model.CONTROL, model.CONTROL_CLAMP, strobe=0x2, first=True)
+    run.read(rise + 40, model.CONTROL)
+    start = rise + 200
+    run.frame(start, *content[10])
+
+    # rst_n alone with input and output pixels flowing: the output rows so
+    # far are clamped, every output is 0 and not 256 in the reset, CLAMP
+    # keeps its value and the next frame start copies it again
+    tall = limit_frame(20, width, 1530)
+    check_clamp_visible(*tall, CONTROL_CLAMP)
+    start += spacing + 64
+    run.frame(start, *tall)
+    fall = start + 15 * period + 200
+    rise = fall + 30
+    run.core_reset(fall, rise, quiet=False)
+    run.write_read(rise, model.CONTROL, 0xFFFFFFFF, strobe=0x0, first=True)
+    run.read(rise + 40, model.CONTROL)
+    start += 24 * period
+    after = run.frame(start, *content[11])
+
+    # rst_n alone while idle: CLAMP cleared in the first cycle after the
+    # release, and the next frame is not clamped
+    fall = after + 100
+    rise = fall + 30
+    run.core_reset(fall, rise)
+    run.write_read(rise, model.CONTROL, 0x0000FE00, strobe=0x2, first=True)
+    run.read(rise + 40, model.CONTROL)
+    after = run.frame(rise + 200, *content[12])
+
+    # rst_n alone after a write applied on its last reg edge, edge 2 or 1,
+    # then a frame start on edge 1 of the release, which keeps the old
+    # CLAMP, and one a frame later with the new. A frame start on edge 2
+    # has the new.
+    cycle = after + 64
+    reg_phase = (rise + 3) % 2
+    previous = CONTROL_PLAIN
+    cases = [(2, 1, CONTROL_CLAMP), (1, 1, CONTROL_PLAIN), (2, 2, CONTROL_CLAMP)]
+    for index, (last_edge, release_edge, control) in enumerate(cases):
+        first = content[13 + 2 * index]
+        second = content[14 + 2 * index]
+        cycle += (cycle + reg_phase) % 2
+        run.write(cycle, model.CONTROL, control, strobe=0x2, exact=True)
+        fall = cycle + EXACT_COMPLETION - last_edge
+        rise = fall + 30
+        run.core_reset(fall, rise, quiet=False)
+        run.read(rise + 40, model.CONTROL)
+        start = rise + release_edge
+        kept = previous if release_edge == CORE_ALONE_READY else control
+        if run.registers_at(start).read(model.CONTROL) != kept:
+            raise ValueError(f"write on edge {last_edge} of rst_n at {fall} taken wrongly by edge {release_edge}")
+        after = run.frame(start, *first)
+        if release_edge == CORE_ALONE_READY:
+            after = run.frame(after + 64, *second)
+        cycle = after + 64
+        reg_phase = (rise + 3) % 2
+        previous = control
+    run.finish(cycle)
+    return run
+
+
 RUNS = {
     "workload": run_workload,
     "core_reset": run_core_reset,
@@ -1264,6 +1525,9 @@
     "levels2": run_levels2,
     "split_columns": run_split_columns,
     "split_events": run_split_events,
+    "clamp_workload": run_clamp_workload,
+    "clamp_codes": run_clamp_codes,
+    "clamp_events": run_clamp_events,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -326,18 +326,18 @@
     def test_strobes_masks_and_holes(self):
         registers = model.RegisterFile()
         self.assertEqual(registers.read(model.CONTROL), 0x71)
-        self.assertEqual(registers.read(model.CAPABILITY), 0x103)
+        self.assertEqual(registers.read(model.CAPABILITY), 0x303)
         self.assertEqual(registers.read(model.threshold_address(2)), 0x01000008)
         registers.write(model.threshold_address(0), 0xFFFFFFFF, 0x2)
         self.assertEqual(registers.read(model.threshold_address(0)), 0x01000F08)
         registers.write(model.CONTROL, 0xFFFFFFFF)
-        self.assertEqual(registers.read(model.CONTROL), 0x71)
+        self.assertEqual(registers.read(model.CONTROL), 0x171)
         registers.write(model.strength_address(1), 0xFFFFFFFF, 0x1)
         self.assertEqual(registers.read(model.strength_address(1)), 0x101F)
         registers.write(0x10C, 0x12345678)
         self.assertEqual(registers.read(0x10C), 0)
         registers.write(model.CAPABILITY, 0)
-        self.assertEqual(registers.read(model.CAPABILITY), 0x103)
+        self.assertEqual(registers.read(model.CAPABILITY), 0x303)
         config = registers.config()
         self.assertEqual(config.step[0], 0xF08)
         self.assertEqual(config.strength_y[1], 31)
@@ -414,6 +414,122 @@
 
 
 # ----------------------------------------------------------------------------
+# Output clamp
+# ----------------------------------------------------------------------------
+
+class ClampRegisterTest(unittest.TestCase):
+
+    def test_lane_one_and_reset(self):
+        registers = model.RegisterFile()
+        self.assertEqual(registers.read(model.CONTROL), 0x71)
+        self.assertFalse(registers.config().clamp)
+        registers.write(model.CONTROL, 0xFFFFFFFF, 0x2)
+        self.assertEqual(registers.read(model.CONTROL), 0x171)
+        self.assertTrue(registers.config().clamp)
+        registers.write(model.CONTROL, 0x00000000, 0xD)
+        self.assertEqual(registers.read(model.CONTROL), 0x100)
+        config = registers.config()
+        self.assertTrue(config.clamp)
+        self.assertFalse(config.enable)
+        registers.write(model.CONTROL, 0x0000FE71, 0x3)
+        self.assertEqual(registers.read(model.CONTROL), 0x71)
+        registers.write(model.CONTROL, 0x100)
+        registers.reset()
+        self.assertEqual(registers.read(model.CONTROL), 0x71)
+        self.assertFalse(registers.config().clamp)
+
+    def test_two_levels_have_no_clamp(self):
+        registers = model.RegisterFile(2)
+        registers.write(model.CONTROL, 0xFFFFFFFF)
+        self.assertEqual(registers.read(model.CONTROL), 0x71)
+        self.assertFalse(registers.config().clamp)
+
+
+class ClampTest(unittest.TestCase):
+
+    def unprocessed(self, luma, chroma, clamp=True, split=None):
+        config = model.Config()
+        config.enable = split is not None
+        config.clamp = clamp
+        if split is not None:
+            config.split_enable = True
+            config.split_column = split
+        return model.process_frame(np.asarray(luma), np.asarray(chroma), config)
+
+    def test_codes_at_the_limits(self):
+        codes = [0, 63, 64, 65, 939, 940, 941, 959, 960, 961, 1023]
+        row = np.repeat(codes, 24)[None, :240].repeat(2, axis=0)
+        out_luma, out_chroma = self.unprocessed(row, row)
+        self.assertEqual([int(out_luma[0, 24 * k]) for k in range(10)],
+                         [256, 256, 256, 260, 3756, 3760, 3760, 3760, 3760, 3760])
+        self.assertEqual([int(out_chroma[0, 24 * k + 1]) for k in range(10)],
+                         [256, 256, 256, 260, 3756, 3760, 3764, 3836, 3840, 3840])
+        self.assertEqual([int(out_chroma[0, 24 * k]) for k in range(10)],
+                         [256, 256, 256, 260, 3756, 3760, 3764, 3836, 3840, 3840])
+        plain_luma, plain_chroma = self.unprocessed(row, row, clamp=False)
+        self.assertTrue(np.array_equal(plain_luma, 4 * row))
+        self.assertTrue(np.array_equal(plain_chroma, 4 * row))
+
+    def test_cb_and_cr_alike(self):
+        luma = np.full((4, 240), 1023)
+        chroma = np.zeros((4, 240), dtype=np.int64)
+        chroma[:, 1::2] = 1023
+        _, out_chroma = self.unprocessed(luma, chroma)
+        self.assertTrue(np.all(out_chroma[:, 0::2] == 256))
+        self.assertTrue(np.all(out_chroma[:, 1::2] == 3840))
+        _, out_chroma = self.unprocessed(luma, 1023 - chroma)
+        self.assertTrue(np.all(out_chroma[:, 0::2] == 3840))
+        self.assertTrue(np.all(out_chroma[:, 1::2] == 256))
+
+    def test_processed_codes_and_split_sides(self):
+        rows = np.arange(6)[:, None]
+        columns = np.arange(240)[None, :]
+        luma = np.where(columns < 120, 54 + (columns // 8 + rows) % 15, 930 + (columns // 8 + rows) % 40)
+        chroma = 1023 - luma
+        config = model.Config()
+        plain = model.process_frame(luma, chroma, config)
+        config.clamp = True
+        clamped = model.process_frame(luma, chroma, config)
+        for low, high, before, after in ((256, 3760, plain[0], clamped[0]), (256, 3840, plain[1], clamped[1])):
+            inside = (before >= low) & (before <= high)
+            self.assertTrue(np.any(before < low) and np.any(before > high) and np.any(inside))
+            self.assertTrue(np.array_equal(after[inside], before[inside]))
+            self.assertTrue(np.all(after[before < low] == low))
+            self.assertTrue(np.all(after[before > high] == high))
+            self.assertTrue(np.any(before % 4 != 0))
+        for side in (False, True):
+            config.split_enable, config.split_side, config.split_column = True, side, 100
+            out_luma, out_chroma = model.process_frame(luma, chroma, config)
+            bypass = (columns[0] >= 100) != side
+            self.assertTrue(np.array_equal(out_luma[:, bypass], np.clip(4 * luma[:, bypass], 256, 3760)))
+            self.assertTrue(np.array_equal(out_chroma[:, bypass], np.clip(4 * chroma[:, bypass], 256, 3840)))
+            self.assertTrue(np.array_equal(out_luma[:, ~bypass], clamped[0][:, ~bypass]))
+
+    def test_flags_and_blanking_unchanged(self):
+        width, period, height, start = 240, 560, 3, 100
+        length = start + (height + 14) * period
+        fs, ls, de = raster(length, [(start, width, period, height)])
+        luma = np.zeros(length, dtype=np.int64)
+        chroma = np.zeros(length, dtype=np.int64)
+        configs = []
+        for clamp in (False, True):
+            config = model.Config()
+            config.clamp = clamp
+            configs.append(config)
+        outputs = []
+        for config in configs:
+            flow = model.RasterModel(fs, ls, de, np.zeros(length, dtype=bool), config_at=lambda n, c=config: c).run()
+            outputs.append(model.expected_outputs(flow, luma, chroma, length))
+        flags = model.OUT_FS | model.OUT_LS | model.OUT_DE
+        self.assertTrue(np.array_equal(outputs[0] & flags, outputs[1] & flags))
+        blank = (outputs[1] & model.OUT_DE) == 0
+        self.assertTrue(np.all(outputs[1][blank] == 0))
+        pixels = outputs[1][~blank]
+        self.assertTrue(np.all(pixels & 0xFFF == 256) and np.all(pixels >> 12 & 0xFFF == 256))
+        self.assertTrue(np.all(outputs[0][~blank] & 0xFFFFFF == 0))
+
+
+# ----------------------------------------------------------------------------
 # Two levels
 # ----------------------------------------------------------------------------
 
