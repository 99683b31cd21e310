# ----------------------------------------------------------------------------
# debander_model.py  Bit-exact reference model of the debander
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

HORIZONTAL_LATENCY = 144

# Every output is 0 from the RESET_KILL-th clock edge after the one that
# first samples rst_n low, and continues the frame before it.
RESET_KILL      = 3
ABORT_KILL      = 2
LINE_DELAY      = 13
FLUSH_LINES     = 13
HB_MIN          = 320
WIDTH_STEP      = 120
WIDTH_MIN       = 240
WIDTH_MAX       = 3840
LINE_PERIOD_MAX = 8191
HEIGHT_MAX      = 2160
LEVELS          = 3

# Line delay by the value of PYRAMID_LEVELS. The 2-level flush is taken to
# end with the last output row, as the 3-level one does, so it equals the
# line delay.
LINE_DELAYS = {3: LINE_DELAY, 2: 5}


def output_delay(line_period, levels=LEVELS):
    return LINE_DELAYS[levels] * line_period + HORIZONTAL_LATENCY


def flush_lines(levels=LEVELS):
    return LINE_DELAYS[levels]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

CONTROL    = 0x000
STATUS     = 0x004
FRAME_SIZE = 0x008
CAPABILITY = 0x00C


def strength_address(level):
    return 0x100 + 0x10 * level


def threshold_address(level):
    return 0x104 + 0x10 * level


def curve_address(level):
    return 0x108 + 0x10 * level


def register_map(levels=LEVELS):
    """Reset values and write masks of the read-write registers."""
    reset_values = {CONTROL: 0x00000071}
    write_masks = {CONTROL: 0x00000071}
    for level in range(levels):
        reset_values[strength_address(level)]  = 0x00001010
        reset_values[threshold_address(level)] = 0x01000008
        reset_values[curve_address(level)]     = 0xFFEC8420
        write_masks[strength_address(level)]   = 0x00001F1F
        write_masks[threshold_address(level)]  = 0xFFFF0FFF
        write_masks[curve_address(level)]      = 0xFFFFFFFF
    return reset_values, write_masks


RESET_VALUES, WRITE_MASKS = register_map()

STATUS_RASTER_ERROR = 0x01
STATUS_FRAME_ACTIVE = 0x02
STATUS_CODE_SHIFT   = 4
STATUS_CODE_MASK    = 0x70

ERROR_FLAG    = 1
ERROR_TIMING  = 2
ERROR_GAP     = 3
ERROR_LONG    = 4
ERROR_SIZE    = 5
ERROR_MISSING = 6


def merge_bytes(old, data, strobe):
    value = old
    for byte in range(4):
        if strobe >> byte & 1:
            lane = 0xFF << (8 * byte)
            value = (value & ~lane) | (data & lane)
    return value & 0xFFFFFFFF


class RegisterFile:
    """Read-write registers of the reg_clk domain."""

    def __init__(self, levels=LEVELS):
        self.levels = levels
        self.reset_values, self.write_masks = register_map(levels)
        self.values = dict(self.reset_values)

    def reset(self):
        self.values = dict(self.reset_values)

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address in self.values:
            merged = merge_bytes(self.values[address], data, strobe)
            self.values[address] = merged & self.write_masks[address]

    def read(self, address, status=0, frame_size=0):
        address &= 0xFFC
        if address in self.values:
            return self.values[address]
        if address == STATUS:
            return status
        if address == FRAME_SIZE:
            return frame_size
        if address == CAPABILITY:
            return self.levels
        return 0

    def config(self):
        return Config.from_registers(self.values, self.levels)


class Config:
    """Per-frame settings as the configuration shadow holds them."""

    def __init__(self, levels=LEVELS):
        self.levels = levels
        self.enable = True
        self.level_enable = [True] * levels
        self.strength_y = [16] * levels
        self.strength_c = [16] * levels
        self.step = [8] * levels
        self.edge = [256] * levels
        self.curve = [[0, 2, 4, 8, 12, 14, 15, 15] for _ in range(levels)]

    @classmethod
    def from_registers(cls, values, levels=LEVELS):
        config = cls(levels)
        control = values[CONTROL]
        config.enable = bool(control & 1)
        for level in range(levels):
            strength = values[strength_address(level)]
            threshold = values[threshold_address(level)]
            curve = values[curve_address(level)]
            config.level_enable[level] = bool(control >> (4 + level) & 1)
            config.strength_y[level] = strength & 0x1F
            config.strength_c[level] = strength >> 8 & 0x1F
            config.step[level] = threshold & 0xFFF
            config.edge[level] = threshold >> 16 & 0xFFFF
            config.curve[level] = [curve >> (4 * s) & 0xF for s in range(8)]
        return config


# ----------------------------------------------------------------------------
# Plane operations
# ----------------------------------------------------------------------------

BINOMIAL5 = (1, 4, 6, 4, 1)
BINOMIAL3 = (1, 2, 1)


def shifted(plane, row_offset, column_offset):
    """Plane sampled at (r + row_offset, m + column_offset), edges replicated."""
    height, width = plane.shape
    rows = np.clip(np.arange(height) + row_offset, 0, height - 1)
    columns = np.clip(np.arange(width) + column_offset, 0, width - 1)
    return plane[rows][:, columns]


def reduce_plane(plane, shift):
    height, width = plane.shape
    rows = 2 * np.arange((height + 1) // 2)
    columns = 2 * np.arange(width // 2)
    total = np.zeros((rows.size, columns.size), dtype=np.int64)
    for a, row_weight in zip(range(-2, 3), BINOMIAL5):
        picked_rows = np.clip(rows + a, 0, height - 1)
        for b, column_weight in zip(range(-2, 3), BINOMIAL5):
            picked_columns = np.clip(columns + b, 0, width - 1)
            total += row_weight * column_weight * plane[np.ix_(picked_rows, picked_columns)]
    return (total + (1 << (shift - 1))) >> shift


def band_scores(plane, step):
    steps = [shifted(plane, 0, k - 3) - shifted(plane, 0, k - 4) for k in range(8)]
    steps.append(plane - shifted(plane, -1, 0))
    steps.append(shifted(plane, 1, 0) - plane)
    large = np.zeros(plane.shape, dtype=np.int64)
    positive = np.zeros(plane.shape, dtype=np.int64)
    negative = np.zeros(plane.shape, dtype=np.int64)
    for difference in steps:
        magnitude = np.abs(difference)
        small = (magnitude >= 1) & (magnitude <= step)
        large += magnitude > step
        positive += small & (difference > 0)
        negative += small & (difference < 0)
    return np.maximum(0, 7 - 4 * large - 2 * np.minimum(positive, negative))


def sobel(plane):
    gx = (shifted(plane, -1, 1) + 2 * shifted(plane, 0, 1) + shifted(plane, 1, 1)
          - shifted(plane, -1, -1) - 2 * shifted(plane, 0, -1) - shifted(plane, 1, -1))
    gy = (shifted(plane, 1, -1) + 2 * shifted(plane, 1, 0) + shifted(plane, 1, 1)
          - shifted(plane, -1, -1) - 2 * shifted(plane, -1, 0) - shifted(plane, -1, 1))
    return gx, gy


def edge_flags(plane, threshold):
    gx, gy = sobel(plane)
    return np.abs(gx) + np.abs(gy) > threshold


def blend_weights(plane, config, level, strength):
    scores = band_scores(plane, config.step[level])
    curve = np.array(config.curve[level], dtype=np.int64)
    weights = (curve[scores] * min(strength, 16)) >> 4
    if not (config.enable and config.level_enable[level]):
        return np.zeros(plane.shape, dtype=np.int64)
    return np.where(edge_flags(plane, config.edge[level]), 0, weights)


def blend(base, target, weight):
    return (16 * base + weight * (target - base) + 8) >> 4


def smooth_3x3(plane):
    total = np.zeros(plane.shape, dtype=np.int64)
    for a, row_weight in zip(range(-1, 2), BINOMIAL3):
        for b, column_weight in zip(range(-1, 2), BINOMIAL3):
            total += row_weight * column_weight * shifted(plane, a, b)
    return (total + 8) >> 4


def smooth_horizontal(plane):
    return (shifted(plane, 0, -1) + 2 * plane + shifted(plane, 0, 1) + 2) >> 2


def expand(coarse, height, width):
    """2:1 bilinear expansion, indices counted from 0, last sample replicated."""
    coarse_height, coarse_width = coarse.shape
    rows = np.arange(height)
    columns = np.arange(width)
    row0 = np.clip(rows >> 1, 0, coarse_height - 1)
    row1 = np.clip((rows >> 1) + (rows & 1), 0, coarse_height - 1)
    column0 = np.clip(columns >> 1, 0, coarse_width - 1)
    column1 = np.clip((columns >> 1) + (columns & 1), 0, coarse_width - 1)
    total = (coarse[np.ix_(row0, column0)] + coarse[np.ix_(row0, column1)]
             + coarse[np.ix_(row1, column0)] + coarse[np.ix_(row1, column1)])
    return total >> 2


# ----------------------------------------------------------------------------
# Pyramid
# ----------------------------------------------------------------------------

def process_plane(input_plane, config, strengths):
    """One plane (Y, Cb or Cr) of 10-bit samples to 12-bit output."""
    g0 = np.asarray(input_plane, dtype=np.int64)
    g1 = reduce_plane(g0, 6)
    level0 = 4 * g0
    planes = {"g1": g1}

    # With 2 levels, level 1 is the top and blends towards its own smoothing
    if config.levels == 3:
        g2 = reduce_plane(g1, 8)
        o2 = blend(g2, smooth_3x3(g2), blend_weights(g2, config, 2, strengths[2]))
        t1 = expand(o2, *g1.shape)
        planes.update(g2=g2, o2=o2)
    else:
        t1 = smooth_3x3(g1)

    o1 = blend(g1, t1, blend_weights(g1, config, 1, strengths[1]))
    s1 = smooth_horizontal(o1)

    t0 = expand(s1, *g0.shape)
    o0 = blend(level0, t0, blend_weights(level0, config, 0, strengths[0]))
    planes.update(o1=o1, s1=s1, out=o0)
    return planes


def process_frame(luma, chroma, config):
    """Frame of 10-bit Y and 4:2:2 C (Cb at even columns) to 12-bit Y and C."""
    luma = np.asarray(luma, dtype=np.int64)
    chroma = np.asarray(chroma, dtype=np.int64)
    out_luma = process_plane(luma, config, config.strength_y)["out"]
    out_chroma = np.zeros(chroma.shape, dtype=np.int64)
    out_chroma[:, 0::2] = process_plane(chroma[:, 0::2], config, config.strength_c)["out"]
    out_chroma[:, 1::2] = process_plane(chroma[:, 1::2], config, config.strength_c)["out"]
    return out_luma, out_chroma


# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------

IDLE, ACTIVE, FLUSH = range(3)


class Frame:
    def __init__(self, start, config, optional=False):
        self.start = start
        self.config = config
        self.optional = optional
        self.width = None
        self.period = None
        self.height = None
        self.lines = 1
        self.abort = None
        self.abort_code = None
        self.reset_abort = False
        self.end = None


class RasterModel:
    """Frame acceptance, raster checks and aborts over a cycle stream.

    not_ready is a boolean array, True where the block ignores every input
    (core reset, AXI reset hold). optional marks cycles in which a frame
    start may or may not be accepted; such a frame is taken as accepted and
    flagged optional.
    """

    def __init__(self, frame_start, line_start, data_enable, not_ready, optional=None,
                 config_at=None, core_resets=(), levels=LEVELS):
        self.fs = np.asarray(frame_start, dtype=bool)
        self.ls = np.asarray(line_start, dtype=bool)
        self.de = np.asarray(data_enable, dtype=bool)
        self.not_ready = np.asarray(not_ready, dtype=bool)
        self.optional = (np.zeros(self.fs.size, dtype=bool) if optional is None
                         else np.asarray(optional, dtype=bool))
        self.config_at = config_at
        self.core_resets = sorted(core_resets)
        self.levels = levels
        self.flush = flush_lines(levels)
        self.frames = []
        self.errors = []
        self.sizes = []
        self.active_spans = []

    def idle_step(self, n, fs, ls, de):
        """One clock while idle and ready: a new frame, or an error that aborts nothing.

        A line without frame start gives code 6 at its line start, and each of
        its later pixels code 1, because no line is in progress.
        """
        if not (fs or ls or de):
            return None
        if fs and ls and de:
            frame = Frame(n, self.config_at(n) if self.config_at else Config(self.levels), bool(self.optional[n]))
            self.frames.append(frame)
            return frame
        self.errors.append((n, ERROR_MISSING if ls and de else ERROR_FLAG))
        return None

    def run(self):
        state = IDLE
        frame = None
        line_begin = 0
        reset_marks = {cycle for cycle in self.core_resets}
        for n in range(self.fs.size):
            fs, ls, de = self.fs[n], self.ls[n], self.de[n]

            if n in reset_marks:
                if frame is not None:
                    frame.abort = n
                    frame.reset_abort = True
                    self.active_spans.append((frame.start, n))
                state = IDLE
                frame = None
            if self.not_ready[n]:
                if state == IDLE:
                    continue

            if state == IDLE:
                frame = self.idle_step(n, fs, ls, de)
                if frame is not None:
                    state = ACTIVE
                    line_begin = n
                continue

            offset = n - frame.start
            code = None
            if state == ACTIVE and frame.width is None:
                # line 0: width measurement and line 1 search
                if fs or ls:
                    code = ERROR_TIMING
                elif de:
                    if offset >= WIDTH_MAX:
                        code = ERROR_LONG
                else:
                    width = offset
                    if width % WIDTH_STEP or width < WIDTH_MIN:
                        code = ERROR_SIZE
                    else:
                        frame.width = width
            elif state == ACTIVE and frame.period is None:
                if ls and not fs:
                    period = offset
                    if period < frame.width + HB_MIN:
                        code = ERROR_TIMING
                    elif not de:
                        code = ERROR_FLAG
                    else:
                        frame.period = period
                        frame.lines = 2
                        line_begin = n
                elif fs or ls:
                    code = ERROR_TIMING
                elif de:
                    code = ERROR_FLAG
                elif offset >= LINE_PERIOD_MAX:
                    code = ERROR_SIZE
            elif state == ACTIVE:
                position = n - line_begin
                if position == frame.period:
                    if ls and not fs:
                        if not de:
                            code = ERROR_FLAG
                        elif frame.lines == HEIGHT_MAX:
                            code = ERROR_LONG
                        else:
                            frame.lines += 1
                            line_begin = n
                    elif fs:
                        code = ERROR_TIMING
                    else:
                        frame.height = frame.lines
                        frame.end = n
                        self.sizes.append((n, frame.width, frame.height))
                        state = FLUSH
                        if de:
                            code = ERROR_FLAG
                elif fs or ls:
                    code = ERROR_TIMING
                elif position < frame.width:
                    if not de:
                        code = ERROR_GAP
                elif de:
                    code = ERROR_LONG if position == frame.width else ERROR_FLAG
            else:
                if n >= frame.start + (frame.height + self.flush) * frame.period:
                    state = IDLE
                    self.active_spans.append((frame.start, n))
                    frame = None
                    if self.not_ready[n]:
                        continue
                    frame = self.idle_step(n, fs, ls, de)
                    if frame is not None:
                        state = ACTIVE
                        line_begin = n
                    continue
                if fs or ls:
                    code = ERROR_TIMING
                elif de:
                    code = ERROR_FLAG

            if code is not None:
                self.errors.append((n, code))
                frame.abort = n
                frame.abort_code = code
                self.active_spans.append((frame.start, n + 1))
                state = IDLE
                frame = None
        return self


# ----------------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------------

OUT_DONT_CARE = 1 << 31
OUT_OPTIONAL  = 1 << 30
OUT_FS        = 1 << 26
OUT_LS        = 1 << 25
OUT_DE        = 1 << 24


def frame_image(frame, luma, chroma):
    """Input rows of an accepted frame as sampled, up to its last line."""
    rows = frame.height if frame.height is not None else frame.lines
    starts = frame.start + frame.period * np.arange(rows)
    columns = np.arange(frame.width)
    index = starts[:, None] + columns[None, :]
    return luma[index], chroma[index]


def expected_outputs(model, luma, chroma, length, dont_care_spans=()):
    """Expected pix_out_* stream, one 32-bit word per cycle."""
    out = np.zeros(length, dtype=np.uint32)
    kills = []
    starts = []
    for frame in model.frames:
        kill = None
        if frame.abort is not None:
            kill = frame.abort + (RESET_KILL if frame.reset_abort else ABORT_KILL)
            kills.append(kill)
        if frame.width is None or frame.period is None:
            continue
        delay = output_delay(frame.period, frame.config.levels)
        first = frame.start + delay
        if kill is not None and kill <= first:
            continue
        starts.append(first)
        stream_end = length if kill is None else min(kill, length)
        frame_luma, frame_chroma = frame_image(frame, luma, chroma)
        out_luma, out_chroma = process_frame(frame_luma, frame_chroma, frame.config)
        rows, width = out_luma.shape
        words = (out_chroma.astype(np.uint32) << 12) | out_luma.astype(np.uint32) | OUT_DE
        words[:, 0] |= OUT_LS
        words[0, 0] |= OUT_FS
        if frame.optional:
            words |= OUT_OPTIONAL
        for row in range(rows):
            begin = first + row * frame.period
            if begin >= stream_end:
                break
            end = min(begin + width, stream_end)
            out[begin:end] = words[row, :end - begin]
        if frame.optional:
            last = min(first + (rows - 1) * frame.period + width, stream_end)
            out[first:last] |= OUT_OPTIONAL
    starts.sort()
    for kill in kills:
        later = [start for start in starts if start >= kill]
        stop = later[0] if later else length
        out[kill:stop] &= OUT_OPTIONAL
    for begin, end in dont_care_spans:
        out[begin:end] |= OUT_DONT_CARE
    return out


def run_length(words):
    """(cycle, value) pairs at every change, starting at cycle 0."""
    words = np.asarray(words, dtype=np.uint32)
    change = np.flatnonzero(np.concatenate(([True], words[1:] != words[:-1])))
    return [(int(cycle), int(words[cycle])) for cycle in change]
