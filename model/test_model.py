# ----------------------------------------------------------------------------
# test_model.py  Hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import debander_model as model


def plane(rows):
    return np.array(rows, dtype=np.int64)


# ----------------------------------------------------------------------------
# Expansion
# ----------------------------------------------------------------------------

class ExpandTest(unittest.TestCase):

    def test_cosited_and_means(self):
        coarse = plane([[10, 21, 40],
                        [31, 51, 60],
                        [70, 80, 90]])
        fine = model.expand(coarse, 6, 6)
        self.assertEqual(fine[0, 0], 10)
        self.assertEqual(fine[2, 2], 51)
        self.assertEqual(fine[4, 4], 90)
        self.assertEqual(fine[0, 1], 15)
        self.assertEqual(fine[1, 0], 20)
        self.assertEqual(fine[2, 3], 55)
        self.assertEqual(fine[1, 1], 28)
        self.assertEqual(fine[3, 3], 70)

    def test_last_sample_replicated(self):
        coarse = plane([[10, 21, 40],
                        [31, 51, 60],
                        [70, 80, 90]])
        fine = model.expand(coarse, 6, 6)
        self.assertEqual(fine[0, 5], 40)
        self.assertEqual(fine[2, 5], 60)
        self.assertEqual(fine[5, 0], 70)
        self.assertEqual(fine[5, 3], 85)
        self.assertEqual(fine[5, 5], 90)
        self.assertEqual(fine[3, 5], 75)


class ChromaPlaneTest(unittest.TestCase):

    def test_cb_and_cr_filtered_apart(self):
        luma = np.full((6, 240), 512, dtype=np.int64)
        chroma = np.zeros((6, 240), dtype=np.int64)
        chroma[:, 0::2] = 100
        chroma[:, 1::2] = 900
        out_luma, out_chroma = model.process_frame(luma, chroma, model.Config())
        self.assertTrue(np.all(out_luma == 2048))
        self.assertTrue(np.all(out_chroma[:, 0::2] == 400))
        self.assertTrue(np.all(out_chroma[:, 1::2] == 3600))

    def test_cb_and_cr_ramps_kept_apart(self):
        index = np.arange(120)[None, :] + np.arange(8)[:, None]
        chroma = np.zeros((8, 240), dtype=np.int64)
        chroma[:, 0::2] = 300 + index // 4
        chroma[:, 1::2] = 700 - index // 4
        _, out_chroma = model.process_frame(np.zeros((8, 240)), chroma, model.Config())
        change = out_chroma - 4 * chroma
        self.assertTrue(np.any(change != 0))
        self.assertLess(int(np.max(np.abs(change))), 16)
        cb = model.process_plane(chroma[:, 0::2], model.Config(), [16, 16, 16])["out"]
        self.assertTrue(np.array_equal(out_chroma[:, 0::2], cb))

    def test_chroma_neighbour_is_two_columns(self):
        chroma = np.zeros((6, 240), dtype=np.int64)
        chroma[:, 20] = 100
        chroma[:, 1::2] = 1000
        cb = model.process_plane(chroma[:, 0::2], model.Config(), [16, 16, 16])["g1"]
        self.assertEqual(cb.shape, (3, 60))
        self.assertEqual(list(cb[1, 3:8]), [0, 25, 150, 25, 0])
        _, out_chroma = model.process_frame(np.zeros((6, 240)), chroma, model.Config())
        self.assertTrue(np.all(out_chroma[:, 1::2] == 4000))


# ----------------------------------------------------------------------------
# Reduce
# ----------------------------------------------------------------------------

class ReduceTest(unittest.TestCase):

    def test_impulse(self):
        source = np.zeros((6, 6), dtype=np.int64)
        source[2, 2] = 1023
        coarse = model.reduce_plane(source, 6)
        self.assertEqual(coarse.shape, (3, 3))
        self.assertEqual(coarse[1, 1], 575)
        self.assertEqual(coarse[0, 1], 96)
        self.assertEqual(coarse[1, 0], 96)
        self.assertEqual(coarse[1, 2], 96)
        self.assertEqual(coarse[0, 0], 16)
        self.assertEqual(coarse[2, 2], 16)

    def test_edges_and_scale(self):
        source = np.zeros((6, 8), dtype=np.int64)
        source[0, :] = 1000
        coarse = model.reduce_plane(source, 6)
        self.assertEqual(coarse[0, 0], 2750)
        self.assertEqual(coarse[1, 3], 250)
        flat = np.full((5, 8), 1023, dtype=np.int64)
        self.assertTrue(np.all(model.reduce_plane(flat, 6) == 4092))
        self.assertEqual(model.reduce_plane(flat, 6).shape, (3, 4))
        self.assertTrue(np.all(model.reduce_plane(np.full((3, 4), 4092), 8) == 4092))


# ----------------------------------------------------------------------------
# Detector and mask
# ----------------------------------------------------------------------------

class DetectorTest(unittest.TestCase):

    def score(self, rows, step=8, at=(1, 5)):
        return int(model.band_scores(plane(rows), step)[at])

    def test_scores(self):
        ramp = [list(range(12))] * 3
        self.assertEqual(self.score(ramp), 7)
        self.assertEqual(self.score([[0] * 12] * 3), 7)
        noise = [[m % 2 for m in range(12)]] * 3
        self.assertEqual(self.score(noise), 0)
        bump = [[2 if m == 5 else 0 for m in range(12)]] * 3
        self.assertEqual(self.score(bump), 5)
        cliff = [[0] * 5 + [100] * 7] * 3
        self.assertEqual(self.score(cliff), 3)
        two_cliffs = [[0] * 3 + [100] * 3 + [0] * 6] * 3
        self.assertEqual(self.score(two_cliffs), 0)
        vertical = [[2 * r] * 12 for r in range(3)]
        self.assertEqual(self.score(vertical), 7)
        self.assertEqual(self.score(vertical, step=1), 0)
        mixed = [[0] * 12, [0] * 12, [3] * 12]
        self.assertEqual(self.score(mixed), 7)
        dip = [[0] * 12, [3] * 12, [0] * 12]
        self.assertEqual(self.score(dip), 5)

    def test_threshold_boundary(self):
        step_of_eight = [[0] * 5 + [8] * 7] * 3
        self.assertEqual(self.score(step_of_eight, step=8), 7)
        self.assertEqual(self.score(step_of_eight, step=7), 3)
        self.assertEqual(self.score(step_of_eight, step=0), 3)
        bump_of_eight = [[8 if m == 5 else 0 for m in range(12)]] * 3
        self.assertEqual(self.score(bump_of_eight, step=8), 5)
        self.assertEqual(self.score(bump_of_eight, step=7), 0)
        far = [[0] * 10 + [100] * 2] * 3
        self.assertEqual(self.score(far, at=(1, 5)), 7)
        self.assertEqual(self.score(far, at=(1, 6)), 3)


class SobelTest(unittest.TestCase):

    def test_values_and_clamp(self):
        values = plane([[1, 2, 3],
                        [4, 5, 6],
                        [7, 8, 10]])
        gx, gy = model.sobel(values)
        self.assertEqual((gx[1, 1], gy[1, 1]), (9, 25))
        self.assertEqual((gx[0, 0], gy[0, 0]), (4, 12))
        self.assertEqual((gx[2, 2], gy[2, 2]), (7, 15))
        self.assertTrue(model.edge_flags(values, 33)[1, 1])
        self.assertFalse(model.edge_flags(values, 34)[1, 1])


# ----------------------------------------------------------------------------
# Blend
# ----------------------------------------------------------------------------

class BlendTest(unittest.TestCase):

    def test_rounding(self):
        cases = [(100, 90, 15, 91), (100, 99, 1, 100), (100, 92, 3, 99),
                 (5, 0, 15, 0), (10, 0, 8, 5), (9, 0, 15, 1), (0, 4095, 15, 3839),
                 (4095, 0, 15, 256), (7, 0, 1, 7), (1000, 1001, 8, 1001), (1000, 999, 8, 1000),
                 (1000, 998, 8, 999)]
        for base, target, weight, expected in cases:
            got = int(model.blend(np.int64(base), np.int64(target), np.int64(weight)))
            self.assertEqual(got, expected, (base, target, weight))

    def test_weights(self):
        config = model.Config()
        flat = np.zeros((4, 16), dtype=np.int64)
        self.assertTrue(np.all(model.blend_weights(flat, config, 0, 16) == 15))
        self.assertTrue(np.all(model.blend_weights(flat, config, 0, 31) == 15))
        self.assertTrue(np.all(model.blend_weights(flat, config, 0, 8) == 7))
        self.assertTrue(np.all(model.blend_weights(flat, config, 0, 0) == 0))
        config.curve[1] = [1, 2, 3, 4, 5, 6, 7, 9]
        self.assertTrue(np.all(model.blend_weights(flat, config, 1, 16) == 9))
        self.assertTrue(np.all(model.blend_weights(flat, config, 1, 3) == 1))
        config.level_enable[1] = False
        self.assertTrue(np.all(model.blend_weights(flat, config, 1, 16) == 0))
        edge = np.zeros((4, 16), dtype=np.int64)
        edge[:, 8:] = 200
        weights = model.blend_weights(edge, model.Config(), 0, 16)
        self.assertEqual(weights[1, 7], 0)
        self.assertEqual(weights[1, 2], 15)

    def test_bypass(self):
        rows = np.arange(7)[:, None]
        columns = np.arange(240)[None, :]
        luma = 300 + columns // 4 + rows
        chroma = 500 + columns // 8 - rows
        enabled, _ = model.process_frame(luma, chroma, model.Config())
        self.assertTrue(np.any(enabled != 4 * luma))
        config = model.Config()
        config.enable = False
        out_luma, out_chroma = model.process_frame(luma, chroma, config)
        self.assertTrue(np.array_equal(out_luma, 4 * luma))
        self.assertTrue(np.array_equal(out_chroma, 4 * chroma))
        config = model.Config()
        config.level_enable = [False, True, True]
        out_luma, _ = model.process_frame(luma, chroma, config)
        self.assertTrue(np.array_equal(out_luma, 4 * luma))


# ----------------------------------------------------------------------------
# Raster and registers
# ----------------------------------------------------------------------------

def raster(length, frames):
    fs = np.zeros(length, dtype=bool)
    ls = np.zeros(length, dtype=bool)
    de = np.zeros(length, dtype=bool)
    for start, width, period, height in frames:
        fs[start] = True
        for row in range(height):
            begin = start + row * period
            ls[begin] = True
            de[begin:begin + width] = True
    return fs, ls, de


class RasterTest(unittest.TestCase):

    def test_normal_frame(self):
        width, period, height, start = 240, 560, 3, 100
        length = start + (height + 14) * period + 1000
        fs, ls, de = raster(length, [(start, width, period, height)])
        flow = model.RasterModel(fs, ls, de, np.zeros(length, dtype=bool)).run()
        self.assertEqual(len(flow.frames), 1)
        frame = flow.frames[0]
        self.assertEqual((frame.width, frame.period, frame.height), (240, 560, 3))
        self.assertEqual(flow.errors, [])
        self.assertEqual(flow.sizes, [(start + 3 * period, 240, 3)])
        luma = np.arange(length) % 1024
        chroma = (3 * np.arange(length)) % 1024
        out = model.expected_outputs(flow, luma, chroma, length)
        first = start + model.output_delay(period)
        self.assertEqual(first, start + 13 * period + model.HORIZONTAL_LATENCY)
        self.assertEqual(out[first - 1], 0)
        self.assertEqual(out[first] >> 24, 7)
        self.assertEqual(out[first + 1] >> 24, 1)
        self.assertEqual(out[first + period] >> 24, 3)
        self.assertEqual(out[first + width - 1] >> 24, 1)
        self.assertEqual(out[first + width], 0)
        self.assertEqual(int(np.count_nonzero(out)), width * height)

    def test_next_frame_after_flush(self):
        period = 560
        length = 40 * period
        early = 100 + 15 * period - 1
        fs, ls, de = raster(length, [(100, 240, period, 2), (early, 240, period, 2)])
        flow = model.RasterModel(fs, ls, de, np.zeros(length, dtype=bool)).run()
        self.assertEqual(len(flow.frames), 1)
        self.assertEqual(flow.errors[0], (early, model.ERROR_TIMING))
        fs, ls, de = raster(length, [(100, 240, period, 2), (early + 1, 240, period, 2)])
        flow = model.RasterModel(fs, ls, de, np.zeros(length, dtype=bool)).run()
        self.assertEqual(len(flow.frames), 2)
        self.assertEqual(flow.errors, [])

    def test_errors(self):
        period = 560
        length = 40 * period
        quiet = np.zeros(length, dtype=bool)
        fs, ls, de = raster(length, [(100, 360, 680, 20)])
        gap = 100 + 16 * 680 + 300
        de[gap:] = False
        ls[gap:] = False
        flow = model.RasterModel(fs, ls, de, quiet).run()
        self.assertEqual(flow.errors, [(gap, model.ERROR_GAP)])
        luma = np.full(length, 300)
        out = model.expected_outputs(flow, luma, luma, length)
        kill = gap + 2
        self.assertNotEqual(out[kill - 1], 0)
        self.assertEqual(int(np.count_nonzero(out[kill:])), 0)

        fs, ls, de = raster(length, [(100, 240, period, 4)])
        de[100 + 2 * period + 240] = True
        flow = model.RasterModel(fs, ls, de, quiet).run()
        self.assertEqual(flow.errors[0], (100 + 2 * period + 240, model.ERROR_LONG))
        self.assertEqual(flow.errors[1], (100 + 3 * period, model.ERROR_MISSING))

        fs, ls, de = raster(length, [(100, 250, period, 4)])
        flow = model.RasterModel(fs, ls, de, quiet).run()
        self.assertEqual(flow.errors[0], (350, model.ERROR_SIZE))

        fs, ls, de = raster(length, [(100, 240, 559, 4)])
        flow = model.RasterModel(fs, ls, de, quiet).run()
        self.assertEqual(flow.errors[0], (659, model.ERROR_TIMING))

        fs, ls, de = raster(length, [(100, 240, period, 1)])
        flow = model.RasterModel(fs, ls, de, quiet).run()
        self.assertEqual(flow.errors, [(100 + 8191, model.ERROR_SIZE)])

        fs, ls, de = raster(length, [])
        ls[500] = True
        de[500:740] = True
        de[900] = True
        flow = model.RasterModel(fs, ls, de, quiet).run()
        self.assertEqual(flow.errors[0], (500, model.ERROR_MISSING))
        self.assertEqual(flow.errors[1:], [(n, model.ERROR_FLAG) for n in range(501, 740)] + [(900, model.ERROR_FLAG)])
        self.assertEqual(flow.frames, [])


class RegisterTest(unittest.TestCase):

    def test_strobes_masks_and_holes(self):
        registers = model.RegisterFile()
        self.assertEqual(registers.read(model.CONTROL), 0x71)
        self.assertEqual(registers.read(model.CAPABILITY), 3)
        self.assertEqual(registers.read(model.threshold_address(2)), 0x01000008)
        registers.write(model.threshold_address(0), 0xFFFFFFFF, 0x2)
        self.assertEqual(registers.read(model.threshold_address(0)), 0x01000F08)
        registers.write(model.CONTROL, 0xFFFFFFFF)
        self.assertEqual(registers.read(model.CONTROL), 0x71)
        registers.write(model.strength_address(1), 0xFFFFFFFF, 0x1)
        self.assertEqual(registers.read(model.strength_address(1)), 0x101F)
        registers.write(0x10C, 0x12345678)
        self.assertEqual(registers.read(0x10C), 0)
        registers.write(model.CAPABILITY, 0)
        self.assertEqual(registers.read(model.CAPABILITY), 3)
        config = registers.config()
        self.assertEqual(config.step[0], 0xF08)
        self.assertEqual(config.strength_y[1], 31)
        self.assertEqual(config.curve[2], [0, 2, 4, 8, 12, 14, 15, 15])


# ----------------------------------------------------------------------------
# Two levels
# ----------------------------------------------------------------------------

class TwoLevelTest(unittest.TestCase):

    def frame(self):
        rows = np.arange(9)[:, None]
        columns = np.arange(240)[None, :]
        luma = 300 + columns // 5 + (rows * columns) % 3
        chroma = 520 - columns // 7 + rows
        return luma, chroma

    def test_level1_blends_towards_own_smoothing(self):
        luma, _ = self.frame()
        config = model.Config(2)
        planes = model.process_plane(luma, config, [16, 16])
        self.assertNotIn("g2", planes)
        g1 = planes["g1"]
        weights = model.blend_weights(g1, config, 1, 16)
        self.assertTrue(np.any(weights > 0))
        self.assertTrue(np.array_equal(planes["o1"], model.blend(g1, model.smooth_3x3(g1), weights)))
        flat = model.process_plane(np.full((5, 120), 700), config, [16, 16])
        self.assertTrue(np.all(flat["out"] == 2800))

    def test_level1_disabled_matches_three_levels(self):
        luma, chroma = self.frame()
        three = model.Config()
        two = model.Config(2)
        three.level_enable[1] = False
        two.level_enable[1] = False
        self.assertTrue(np.array_equal(model.process_frame(luma, chroma, three)[0],
                                       model.process_frame(luma, chroma, two)[0]))
        two.level_enable[1] = True
        self.assertFalse(np.array_equal(model.process_frame(luma, chroma, model.Config())[0],
                                        model.process_frame(luma, chroma, two)[0]))

    def test_delay_and_flush(self):
        self.assertEqual(model.output_delay(1280, 2), 5 * 1280 + 144)
        self.assertEqual(model.output_delay(1280), 13 * 1280 + 144)
        period, height = 560, 2
        length = 20 * period
        early = 100 + (height + 5) * period - 1
        for start, frames in ((early, 1), (early + 1, 2)):
            fs, ls, de = raster(length, [(100, 240, period, height), (start, 240, period, height)])
            flow = model.RasterModel(fs, ls, de, np.zeros(length, dtype=bool), levels=2).run()
            self.assertEqual(len(flow.frames), frames)

    def test_registers(self):
        registers = model.RegisterFile(2)
        self.assertEqual(registers.read(model.CAPABILITY), 2)
        self.assertEqual(registers.read(model.CONTROL), 0x71)
        self.assertEqual(registers.read(model.strength_address(1)), 0x1010)
        for address in (model.strength_address(2), model.threshold_address(2), model.curve_address(2)):
            registers.write(address, 0xFFFFFFFF)
            self.assertEqual(registers.read(address), 0)
        config = registers.config()
        self.assertEqual(config.levels, 2)
        self.assertEqual(len(config.curve), 2)


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

class CountingResult(unittest.TextTestResult):

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.passed = 0

    def addSuccess(self, test):
        super().addSuccess(test)
        self.passed += 1


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    runner = unittest.TextTestRunner(verbosity=2, resultclass=CountingResult)
    result = runner.run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.passed} passed, {failed} failed")
    return 0 if failed == 0 and result.passed == result.testsRun else 1


if __name__ == "__main__":
    sys.exit(main())
