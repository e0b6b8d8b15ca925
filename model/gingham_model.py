from dataclasses import dataclass, field
import math

import numpy as np

ROWS = 32
COLS = 128
STRIP_LINES = 16
FRAME_LINES = 128

SH_THRESHOLD_1 = 13573
SH_THRESHOLD_2 = 27146

STRIP_ROWS = tuple(range(8, 24))
INVERSE_ROWS = tuple(range(0, 10)) + tuple(range(23, 32))
SEARCH_DX = 33
SEARCH_DY = 9


# SCALAR HELPERS

def sat16(x):
    """Clamp to -32768..32767 (numpy arrays or Python ints)."""
    if isinstance(x, np.ndarray):
        return np.clip(x, -32768, 32767)
    return max(-32768, min(32767, x))


def tdiv(a, b):
    """trunc(a / b) for Python ints, rounding toward zero."""
    q = abs(a) // abs(b)
    return q if (a >= 0) == (b >= 0) else -q


def bit_length(m):
    return int(m).bit_length()


def bitrev(x, n):
    r = 0
    for i in range(n):
        r |= ((x >> i) & 1) << (n - 1 - i)
    return r


def shift_for(m):
    """Block-floating-point shift of the pass that reads data of maximum m."""
    if m > SH_THRESHOLD_2:
        return 2
    if m > SH_THRESHOLD_1:
        return 1
    return 0


def _round(x):
    return math.floor(x + 0.5)


def to_signed16(v):
    v = int(v) & 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


# ROMS

WINDOW_H = np.array([_round(255 * (0.5 - 0.5 * math.cos(2 * math.pi * (c + 0.5) / 128)))
                     for c in range(COLS)], dtype=np.int64)
WINDOW_V = np.array([_round(255 * (0.5 - 0.5 * math.cos(2 * math.pi * (r + 0.5) / 16)))
                     for r in range(STRIP_LINES)], dtype=np.int64)

# Only for the recovery study: a tapered band, which the specification rejects
WINDOW_BAND_HANN = np.array([_round(255 * (0.5 - 0.5 * math.cos(2 * math.pi * (r + 0.5) / 32)))
                             for r in range(ROWS)], dtype=np.int64)

TWIDDLE = np.array([(_round(16384 * math.cos(2 * math.pi * e / 128)),
                     _round(-16384 * math.sin(2 * math.pi * e / 128))) for e in range(64)],
                   dtype=np.int64)


# BUTTERFLY

def butterfly(ar, ai, br, bi, wr, wi):
    """Radix-2 butterfly on shifted inputs; returns (lower re, lower im, upper re, upper im, saturations)."""
    tr = (br * wr - bi * wi + 8192) >> 14
    ti = (br * wi + bi * wr + 8192) >> 14
    raw = (ar + tr, ai + ti, ar - tr, ai - ti)
    saturations = sum(int(np.count_nonzero((v > 32767) | (v < -32768))) for v in raw)
    return tuple(sat16(v) for v in raw) + (saturations,)


def max_magnitude(re, im):
    """M of a pass: the largest |component| written (32768 for -32768)."""
    if re.size == 0:
        return 0
    return int(max(np.abs(re).max(), np.abs(im).max()))


# STAGE TABLES

def _stage_table(points, stage, inverse):
    """Pairing bit, lower indices, upper indices and twiddle exponents of one stage."""
    levels = points.bit_length() - 1
    step = 128 // points
    bit = stage if inverse else levels - 1 - stage
    lower = np.array([i for i in range(points) if not i & (1 << bit)], dtype=np.int64)
    if inverse:
        exps = [((i % (1 << stage)) << (levels - 1 - stage)) * step for i in lower]
    else:
        exps = [bitrev(i >> (levels - stage), levels - 1) * step for i in lower]
    return bit, lower, lower | (1 << bit), np.array(exps, dtype=np.int64)


_TABLES = {(n, t, inv): _stage_table(n, t, inv)
           for n, levels in ((COLS, 7), (ROWS, 5)) for t in range(levels) for inv in (False, True)}


# PASSES

@dataclass
class PassRecord:
    """One pass: what it read and wrote, its shift and M, and the written data."""
    name: str
    source: str
    dest: str
    sh: int
    m: int
    rows: tuple             # rows written (all columns of each)
    re: np.ndarray          # 32 x 128, rows not written are zero
    im: np.ndarray
    saturations: int = 0


def run_pass(re, im, axis, stage, inverse, sh, rows):
    """One radix-2 pass over the 32 x 128 array.

    axis 'row' pairs column bits (128-point transform of each row in rows),
    axis 'col' pairs row bits (32-point transform of every column; rows must be all 32).
    Returns new (re, im, saturations); rows outside `rows` are zero.
    """
    rows = np.asarray(rows, dtype=np.int64)
    out_re = np.zeros((ROWS, COLS), dtype=np.int64)
    out_im = np.zeros((ROWS, COLS), dtype=np.int64)
    src_re = re >> sh
    src_im = im >> sh
    if axis == 'row':
        _, lower, upper, exps = _TABLES[(COLS, stage, inverse)]
        wr = TWIDDLE[exps, 0][None, :]
        wi = TWIDDLE[exps, 1][None, :]
        if inverse:
            wi = -wi
        sel = rows[:, None]
        ar, ai = src_re[sel, lower[None, :]], src_im[sel, lower[None, :]]
        br, bi = src_re[sel, upper[None, :]], src_im[sel, upper[None, :]]
        lr, li, ur, ui, saturations = butterfly(ar, ai, br, bi, wr, wi)
        out_re[sel, lower[None, :]], out_im[sel, lower[None, :]] = lr, li
        out_re[sel, upper[None, :]], out_im[sel, upper[None, :]] = ur, ui
    else:
        _, lower, upper, exps = _TABLES[(ROWS, stage, inverse)]
        wr = TWIDDLE[exps, 0][:, None]
        wi = TWIDDLE[exps, 1][:, None]
        if inverse:
            wi = -wi
        lr, li, ur, ui, saturations = butterfly(src_re[lower], src_im[lower],
                                                src_re[upper], src_im[upper], wr, wi)
        out_re[lower], out_im[lower] = lr, li
        out_re[upper], out_im[upper] = ur, ui
    return out_re, out_im, saturations


def _pass_max(re, im, rows):
    rows = list(rows)
    return max_magnitude(re[rows], im[rows])


@dataclass
class Spectrum:
    """A transform result: bit-reversed 32 x 128 spectrum, the M of its last pass and its passes."""
    re: np.ndarray
    im: np.ndarray
    m: int
    passes: list = field(default_factory=list)

    @property
    def exponent(self):
        """Sum of the shifts applied; the data equal the exact transform divided by 2**exponent."""
        return sum(p.sh for p in self.passes)


def forward_transform(samples, rows=tuple(range(ROWS)), buffers=('S0', 'S1'), source=None, label='strip'):
    """Seven row passes over `rows`, then five column passes; rows outside `rows` read as zero.

    `samples` is the windowed real input (32 x 128). The first pass reads `source`
    (the pixel store) and writes buffers[1]; passes alternate so the last one
    writes buffers[0] for the strip (S0 -> S1 -> ... -> S0).
    """
    rows = tuple(rows)
    re = np.asarray(samples, dtype=np.int64).copy()
    im = np.zeros_like(re)
    passes = []
    prev_m = None
    src_name = source if source is not None else buffers[0]
    dst_index = 1
    for stage in range(7):
        sh = 0 if prev_m is None else shift_for(prev_m)
        re, im, saturations = run_pass(re, im, 'row', stage, False, sh, rows)
        prev_m = _pass_max(re, im, rows)
        dest = buffers[dst_index]
        passes.append(PassRecord(f'{label} row {stage}', src_name, dest, sh, prev_m, rows,
                                 re.copy(), im.copy(), saturations))
        src_name, dst_index = dest, 1 - dst_index
    for stage in range(5):
        sh = shift_for(prev_m)
        re, im, saturations = run_pass(re, im, 'col', stage, False, sh, range(ROWS))
        prev_m = max_magnitude(re, im)
        dest = buffers[dst_index]
        passes.append(PassRecord(f'{label} col {stage}', src_name, dest, sh, prev_m, tuple(range(ROWS)),
                                 re.copy(), im.copy(), saturations))
        src_name, dst_index = dest, 1 - dst_index
    return Spectrum(re, im, prev_m, passes)


def product_shift(ms, mb):
    """Right shift of the cross-power product from the two spectra's M."""
    return max(0, bit_length(ms) + bit_length(mb) + 1 - 15)


def cross_power(strip, band):
    """P = S * conj(B) at every address, shifted by its own k and clamped. Returns (Spectrum, k)."""
    sr, si, br, bi = strip.re, strip.im, band.re, band.im
    pr = sr * br + si * bi
    pi = si * br - sr * bi
    k = product_shift(strip.m, band.m)
    raw_re, raw_im = pr >> k, pi >> k
    saturations = int(np.count_nonzero((raw_re > 32767) | (raw_re < -32768) |
                                       (raw_im > 32767) | (raw_im < -32768)))
    re, im = sat16(raw_re), sat16(raw_im)
    m = max_magnitude(re, im)
    record = PassRecord('product', 'S0+B1', 'S1', k, m, tuple(range(ROWS)), re.copy(), im.copy(), saturations)
    return Spectrum(re, im, m, [record]), k


def inverse_transform(product, rows=INVERSE_ROWS):
    """Five inverse column passes over all rows, then seven inverse row passes over `rows`.

    The first pass reads S1 (the product) and the passes alternate so the last writes S1.
    """
    re, im = product.re.copy(), product.im.copy()
    prev_m = product.m
    passes = []
    names = ('S1', 'S0')
    dst_index = 1
    for stage in range(5):
        sh = shift_for(prev_m)
        re, im, saturations = run_pass(re, im, 'col', stage, True, sh, range(ROWS))
        prev_m = max_magnitude(re, im)
        passes.append(PassRecord(f'inverse col {stage}', names[1 - dst_index], names[dst_index], sh, prev_m,
                                 tuple(range(ROWS)), re.copy(), im.copy(), saturations))
        dst_index = 1 - dst_index
    rows = tuple(rows)
    for stage in range(7):
        sh = shift_for(prev_m)
        re, im, saturations = run_pass(re, im, 'row', stage, True, sh, rows)
        prev_m = _pass_max(re, im, rows)
        passes.append(PassRecord(f'inverse row {stage}', names[1 - dst_index], names[dst_index], sh, prev_m,
                                 rows, re.copy(), im.copy(), saturations))
        dst_index = 1 - dst_index
    return Spectrum(re, im, prev_m, passes)


# WINDOW AND MEAN

def strip_mean(frame, k):
    lines = np.asarray(frame, dtype=np.int64)[16 * k:16 * k + 16]
    return int(lines.sum()) >> 11


def band_lines(k):
    """Frame lines of band rows 0..31 for strip k (may lie outside 0..127)."""
    return np.arange(16 * k - 8, 16 * k + 24)


def band_mean(ref, k):
    """Mean over the band lines inside the frame."""
    lines = band_lines(k)
    inside = lines[(lines >= 0) & (lines < FRAME_LINES)]
    total = int(np.asarray(ref, dtype=np.int64)[inside].sum())
    if len(inside) == 32:
        return total >> 12
    return (total * 87382) >> 28


def strip_samples(frame, k):
    """First-pass input of strip k: rows 8..23 hold (pixel - mean) * wc * wr >>> 10, other rows zero."""
    pixels = np.asarray(frame, dtype=np.int64)[16 * k:16 * k + 16]
    d = pixels - strip_mean(frame, k)
    out = np.zeros((ROWS, COLS), dtype=np.int64)
    out[8:24] = (d * WINDOW_H[None, :] * WINDOW_V[:, None]) >> 10
    return out


def band_samples(ref, k, taper=False):
    """First-pass input of band k: in-frame lines weighted 255 (or a Hann taper), lines outside zero."""
    lines = band_lines(k)
    inside = (lines >= 0) & (lines < FRAME_LINES)
    pixels = np.zeros((ROWS, COLS), dtype=np.int64)
    pixels[inside] = np.asarray(ref, dtype=np.int64)[lines[inside]]
    vertical = WINDOW_BAND_HANN.copy() if taper else np.full(ROWS, 255, dtype=np.int64)
    vertical[~inside] = 0
    d = pixels - band_mean(ref, k)
    return (d * WINDOW_H[None, :] * vertical[:, None]) >> 10


def band_spectrum(ref, k, taper=False):
    """Band transform of strip k: reference SRAMs -> B0 -> ... -> B1 (12 passes)."""
    return forward_transform(band_samples(ref, k, taper), range(ROWS), ('B1', 'B0'), 'u_ref', 'band')


def strip_spectrum(frame, k):
    """Strip transform: S0 pixels -> S1 -> ... -> S0, row passes on rows 8..23 only."""
    return forward_transform(strip_samples(frame, k), STRIP_ROWS, ('S0', 'S1'), 'S0', 'strip')


# PEAK SEARCH AND REFINEMENT

def row_dy(r):
    return r if r <= 9 else r - 32


def col_dx(c):
    return c if c <= 63 else c - 128


def _search_order():
    order = []
    for r in INVERSE_ROWS:
        for c in range(0, 64, 2):
            for col in (c, c + 1, c + 64, c + 65):
                if abs(col_dx(col)) <= SEARCH_DX and abs(row_dy(r)) <= SEARCH_DY:
                    order.append((r, col))
    return np.array(order, dtype=np.int64)


SEARCH_ORDER = _search_order()


def magnitude(re, im):
    return re * re + im * im


def peak_search(re, im):
    """First largest magnitude in the hardware search order. Returns (row, col, magnitude)."""
    mags = magnitude(re[SEARCH_ORDER[:, 0], SEARCH_ORDER[:, 1]], im[SEARCH_ORDER[:, 0], SEARCH_ORDER[:, 1]])
    index = int(np.argmax(mags))
    return int(SEARCH_ORDER[index, 0]), int(SEARCH_ORDER[index, 1]), int(mags[index])


def parabola_offset(left, centre, right):
    """Q8 offset of the parabola vertex, clamped to +-128, 0 for a non-positive denominator."""
    den = 2 * centre - left - right
    if den <= 0:
        return 0
    return max(-128, min(128, tdiv(128 * (right - left), den)))


def neighbourhood(re, im, row, col):
    """3 x 3 magnitudes m[i+1][j+1] for row offset i and column offset j, wrapping the array."""
    rows = [(row + i) % ROWS for i in (-1, 0, 1)]
    cols = [(col + j) % COLS for j in (-1, 0, 1)]
    block_re = re[np.ix_(rows, cols)]
    block_im = im[np.ix_(rows, cols)]
    return magnitude(block_re, block_im)


def refine(m):
    """(fx, fy) from a 3 x 3 magnitude block."""
    cols = [int(v) for v in m.sum(axis=0)]
    rows = [int(v) for v in m.sum(axis=1)]
    return parabola_offset(*cols), parabola_offset(*rows)


# STRIP

@dataclass
class StripResult:
    """Outcome of one strip. sx, sy are Q8; a rejected strip has fx = fy = 0."""
    ok: bool
    sx: int
    sy: int
    mag: int
    dx: int
    dy: int
    fx: int
    fy: int
    reason: str             # '', 'edge' or 'weak'
    row: int
    col: int
    product_k: int
    passes: list            # PassRecord of every pass, band first
    neighbourhood: np.ndarray = None
    correlation: Spectrum = None

    @property
    def pass_summary(self):
        """(name, sh, M) of every pass."""
        return [(p.name, p.sh, p.m) for p in self.passes]


def search(corr, peak_min=0):
    """Peak search, rejection and refinement on the inverse result."""
    row, col, mag = peak_search(corr.re, corr.im)
    dy, dx = row_dy(row), col_dx(col)
    reason = ''
    if abs(dy) == SEARCH_DY or abs(dx) == SEARCH_DX:
        reason = 'edge'
    elif mag < peak_min:
        reason = 'weak'
    block = None
    fx = fy = 0
    if not reason:
        block = neighbourhood(corr.re, corr.im, row, col)
        fx, fy = refine(block)
    return dict(ok=not reason, sx=256 * dx + fx, sy=256 * dy + fy, mag=mag, dx=dx, dy=dy, fx=fx, fy=fy,
                reason=reason, row=row, col=col, neighbourhood=block)


def check_frame(frame):
    pixels = np.asarray(frame)
    if pixels.shape != (FRAME_LINES, COLS) or pixels.min() < 0 or pixels.max() > 255:
        raise ValueError('a frame is 128 x 128 pixels of 0 to 255')
    return pixels


def process_strip(frame, ref, k, peak_min=0, band=None, taper=False):
    """Whole strip k of `frame` against reference `ref` (both 128 x 128 pixels).

    `band` may be a Spectrum from band_spectrum(ref, k) to avoid recomputing it.
    `taper` selects a Hann band window, for the recovery study only.
    """
    check_frame(frame)
    check_frame(ref)
    if not 0 <= k <= 7:
        raise ValueError('strip index is 0 to 7')
    if band is None:
        band = band_spectrum(ref, k, taper)
    strip = strip_spectrum(frame, k)
    product, k_shift = cross_power(strip, band)
    corr = inverse_transform(product)
    found = search(corr, peak_min)
    passes = band.passes + strip.passes + product.passes + corr.passes
    return StripResult(passes=passes, product_k=k_shift, correlation=corr, **found)


# MOTION FIT

@dataclass
class HistoryEntry:
    valid: bool
    k: int
    sx: int
    sy: int


@dataclass
class Fit:
    """Least-squares fit over the valid entries; tt is None when torsion is held."""
    n: int
    tx: int
    ty: int
    tt: int = None


def fit(history):
    """Fit of a history list (newest first). Returns Fit with n = 0 when nothing is valid."""
    valid = [e for e in history if e.valid]
    n = len(valid)
    if n == 0:
        return Fit(0, 0, 0, None)
    sum_x = sum(e.sx for e in valid)
    sum_y = sum(e.sy for e in valid)
    tx, ty = tdiv(sum_x, n), tdiv(sum_y, n)
    tt = None
    if len({e.k for e in valid}) >= 2:
        sum_k = sum(e.k for e in valid)
        num = n * sum(e.k * e.sx for e in valid) - sum_k * sum_x
        den = n * sum(e.k * e.k for e in valid) - sum_k * sum_k
        tt = sat16(tdiv(num, den))
    return Fit(n, tx, ty, tt)


def correct(plan_in, c):
    """plan_out fields: sat16(plan_in + C) for x, y and torsion."""
    return tuple(sat16(p + q) for p, q in zip(plan_in, c))


def pack_offsets(x, y, t):
    return (x & 0xFFFF) | ((y & 0xFFFF) << 16) | ((t & 0xFFFF) << 32)


def unpack_offsets(data):
    return tuple(to_signed16(data >> s) for s in (0, 16, 32))


class MotionFit:
    """Eight-entry history, base and correction in force."""

    def __init__(self):
        self.clear(zero=True)

    def clear(self, zero=False):
        self.history = []
        if zero:
            self.base = (0, 0, 0)
            self.correction = (0, 0, 0)

    def rebase(self):
        self.history = []
        self.base = self.correction

    def push(self, entry, gains):
        """Push one strip result and update the correction; returns the correction in force."""
        self.history = [entry] + self.history[:7]
        result = fit(self.history)
        if result.n == 0:
            return self.correction
        gx, gy, gt = (to_signed16(g) for g in gains)
        bx, by, bt = self.base
        cx = sat16(bx + ((result.tx * gx) >> 8))
        cy = sat16(by + ((result.ty * gy) >> 8))
        ct = self.correction[2] if result.tt is None else sat16(bt + ((result.tt * gt) >> 8))
        self.correction = (cx, cy, ct)
        return self.correction


# CONTROL LEVEL

class Tracker:
    """Control-level model of the block, one event at a time.

    Register writes (enable, gains, PEAK_MIN) are copied by the core at the next
    strip start, which is the start of the next frame given to frame(). Each call
    appends records to self.log:

        ('history', HistoryEntry, StripResult)   a strip completed
        ('correction', (cx, cy, ct))             correction after that strip
        ('capture_done',)                        reference valid, history cleared, base = C
        ('plan_out', (x, y, t))                  one plan transfer
    """

    GAIN_RESET = 0x0100

    def __init__(self):
        self.log = []
        self.fit = MotionFit()
        self.reset_registers()
        self.reset_core()

    # register domain
    def reset_registers(self):
        self.reg_enable = False
        self.reg_gains = (self.GAIN_RESET,) * 3
        self.reg_peak_min = 0
        self.capture_request = False

    def set_enable(self, value):
        self.reg_enable = bool(value)

    def set_gains(self, gx, gy, gt):
        self.reg_gains = (gx & 0xFFFF, gy & 0xFFFF, gt & 0xFFFF)

    def set_peak_min(self, value):
        self.reg_peak_min = value & 0xFFFFFFFF

    def capture(self):
        self.capture_request = True

    # core domain
    def reset_core(self):
        self.ref = None
        self.bands = {}
        self.enable = False
        self.gains = (self.GAIN_RESET,) * 3
        self.peak_min = 0
        self.capture_restart = False
        self.fit.clear(zero=True)

    def mbist(self):
        """BIST entry and exit: reference, bands and history invalid, correction kept."""
        self.ref = None
        self.bands = {}
        self.capture_restart = False
        self.fit.clear()

    def _strip_start(self):
        if self.reg_enable and not self.enable:
            self.fit.clear(zero=True)
        elif self.enable and not self.reg_enable:
            self.fit.clear()
        self.enable = self.reg_enable
        self.gains = self.reg_gains
        self.peak_min = self.reg_peak_min

    def frame(self, pixels, cut=None):
        """One frame of 128 x 128 pixels. `cut` = k: a pixel reset, start of frame or broken
        line inside strip k, so strips from k on are dropped (nothing enters the history)."""
        pixels = np.asarray(pixels)
        self._strip_start()
        if self.capture_request or self.capture_restart:
            self.capture_request = False
            self.ref = None
            self.bands = {}
            if cut is not None:
                self.capture_restart = True
                return
            self.capture_restart = False
            self.ref = pixels.copy()
            self.fit.rebase()
            self.log.append(('capture_done',))
            return
        last = 8 if cut is None else cut
        for k in range(last):
            if k:
                self._strip_start()
            if not (self.enable and self.ref is not None):
                continue
            if k not in self.bands:
                self.bands[k] = band_spectrum(self.ref, k)
            result = process_strip(pixels, self.ref, k, self.peak_min, band=self.bands[k])
            entry = HistoryEntry(result.ok, k, result.sx, result.sy)
            correction = self.fit.push(entry, self.gains)
            self.log.append(('history', entry, result))
            self.log.append(('correction', correction))

    def plan(self, x, y, t):
        """One plan_in transfer; returns and logs the plan_out fields."""
        out = correct((x, y, t), self.fit.correction) if self.enable else (x, y, t)
        self.log.append(('plan_out', out))
        return out

    def run(self, events):
        """Apply a list of events (method name, args...) and return the log."""
        for name, *args in events:
            getattr(self, name)(*args)
        return self.log


# SRAM LAYOUT

def pack_word(re0, im0, re1, im1):
    return ((re0 & 0xFFFF) | ((im0 & 0xFFFF) << 16) | ((re1 & 0xFFFF) << 32) | ((im1 & 0xFFFF) << 48))


def address_bank(a):
    """(bank, SRAM address) of spectrum sample address a."""
    return bin(a >> 1).count('1') & 1, a >> 2


BUFFER_INDEX = {'S0': 0, 'S1': 1, 'B0': 2, 'B1': 3}


def spectrum_words(dest, re, im, rows):
    """(instance, bank, SRAM address, word) for every word of the written rows."""
    words = []
    x = BUFFER_INDEX[dest]
    for r in rows:
        for c in range(0, COLS, 2):
            a = r * COLS + c
            bank, addr = address_bank(a)
            word = pack_word(int(re[r, c]), int(im[r, c]), int(re[r, c + 1]), int(im[r, c + 1]))
            words.append((f'u_spec[{2 * x + bank}]', bank, addr, word))
    return words


def sram_dump(result):
    """Pass-by-pass SRAM writes of a strip: list of (pass name, instance, bank, address, word)."""
    out = []
    for p in result.passes:
        for instance, bank, addr, word in spectrum_words(p.dest, p.re, p.im, p.rows):
            out.append((p.name, instance, bank, addr, word))
    return out


def write_dump(path, result):
    with open(path, 'w') as f:
        for name, instance, bank, addr, word in sram_dump(result):
            f.write(f'{name:16s} {instance:11s} {bank} {addr:03x} {word:016x}\n')


def strip_pixel_words(frame, k):
    """S0 pixel words of strip k: (instance, SRAM address, word)."""
    pixels = np.asarray(frame, dtype=np.int64)[16 * k:16 * k + 16]
    words = []
    for r in range(STRIP_LINES):
        for c in range(0, COLS, 8):
            word = sum(int(pixels[r, c + j]) << (8 * j) for j in range(8))
            words.append((f'u_spec[{(c >> 6) & 1}]', (r << 3) | ((c >> 3) & 7), word))
    return words


def reference_words(ref):
    """Reference SRAM words: (instance, SRAM address, word)."""
    pixels = np.asarray(ref, dtype=np.int64)
    words = []
    for line in range(FRAME_LINES):
        for c in range(0, COLS, 8):
            word = sum(int(pixels[line, c + j]) << (8 * j) for j in range(8))
            words.append((f'u_ref[{line & 3}]', ((line >> 2) << 4) | (c >> 3), word))
    return words
