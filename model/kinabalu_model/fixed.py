"""Bit-exact model of the line-extraction core, one function per stage, all in int64."""

import re
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

from . import width_tables

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_KINV = 39797
CORDIC_UNIT = 19898
LIST_DEPTH = 4
POSITION_EMPTY = -32768
OFFSET_LIMIT = 192

PIXEL_MAX = 1023
KERNEL_REACH = 3

PACKAGE_PATH = Path(__file__).resolve().parents[2] / "rtl" / "pkg" / "kinabalu_pkg.sv"


@dataclass(frozen=True)
class CoreConfig:
    g0: tuple      # taps 0..3
    g1: tuple      # taps 1..3
    g2: tuple      # taps 1..3
    thresh: int
    nymin: int
    rank_weight: int

    def packed(self):
        """core_cfg_t as one integer, MSB first as in the package."""
        fields = [(tap, 18) for tap in reversed(self.g0)]
        fields += [(tap, 18) for tap in reversed(self.g1)]
        fields += [(tap, 18) for tap in reversed(self.g2)]
        fields += [(self.thresh, 16), (self.nymin, 16), (self.rank_weight, 8)]
        value = 0
        for field, width in fields:
            value = (value << width) | (field & ((1 << width) - 1))
        return value

    PACKED_BITS = 4 * 18 + 3 * 18 + 3 * 18 + 16 + 16 + 8


def _sv_number(text):
    text = text.strip()
    match = re.fullmatch(r"(\d+)?'([sS]?)([dhbDHB])([0-9a-fA-F_]+)", text)
    if not match:
        return int(text, 0)
    width, signed, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"d": 10, "h": 16, "b": 2}[base.lower()])
    if signed and width and value >= 1 << (int(width) - 1):
        value -= 1 << int(width)
    return value


def package_value(name, path=PACKAGE_PATH):
    """A scalar localparam of the package."""
    found = re.search(r"localparam\b[^;=]*\b" + name + r"\s*=\s*([^;/]+);", Path(path).read_text())
    if not found:
        raise ValueError(f"{name} not found in {path}")
    return _sv_number(found.group(1))


def _to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def package_config(path=PACKAGE_PATH):
    """CORE_CFG_RESET as written in the package."""
    text = Path(path).read_text()
    block = re.search(r"CORE_CFG_RESET\s*=\s*'\{(.*?)\};", text, re.S)
    if not block:
        raise ValueError(f"CORE_CFG_RESET not found in {path}")
    body = block.group(1)

    def taps(name):
        found = re.search(name + r"\s*:\s*\{([^}]*)\}", body)
        values = [_to_signed(_sv_number(item), 18) for item in found.group(1).split(",")]
        return tuple(reversed(values))

    def scalar(name):
        return _sv_number(re.search(name + r"\s*:\s*([0-9'a-fA-FdhbsS_]+)", body).group(1))

    return CoreConfig(g0=taps("g0"), g1=taps("g1"), g2=taps("g2"),
                      thresh=scalar("thresh"), nymin=scalar("nymin"),
                      rank_weight=scalar("rank_weight"))


# integer helpers

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def satu(value, bits):
    return np.clip(value, 0, (1 << bits) - 1)


def trunc_div(numerator, denominator):
    numerator = np.asarray(numerator, dtype=np.int64)
    denominator = np.asarray(denominator, dtype=np.int64)
    safe = np.where(denominator == 0, 1, denominator)
    quotient = np.abs(numerator) // np.abs(safe)
    return np.where((numerator < 0) != (safe < 0), -quotient, quotient)


def _shifted(array, offset, axis):
    """Array read at index + offset along axis, with the index clamped."""
    size = array.shape[axis]
    index = np.clip(np.arange(size) + offset, 0, size - 1)
    return np.take(array, index, axis=axis)


# derivative passes

def vertical(frame, cfg):
    pixel = np.asarray(frame, dtype=np.int64)
    g0, g1, g2 = cfg.g0, cfg.g1, cfg.g2
    centre = pixel
    s0 = g0[0] * centre
    s1 = np.zeros_like(centre)
    s2 = np.zeros_like(centre)
    for k in range(1, 4):
        above = _shifted(pixel, -k, 0)
        below = _shifted(pixel, k, 0)
        s0 = s0 + g0[k] * (above + below)
        s1 = s1 + g1[k - 1] * (below - above)
        s2 = s2 + g2[k - 1] * (above + below - 2 * centre)
    return tuple(sat(round_shift(s, 12), 16) for s in (s0, s1, s2))


def horizontal(v0, v1, v2, cfg):
    g0, g1, g2 = cfg.g0, cfg.g1, cfg.g2
    rx = np.zeros_like(v0)
    rxx = np.zeros_like(v0)
    rxy = np.zeros_like(v0)
    ry = g0[0] * v1
    ryy = g0[0] * v2
    for k in range(1, 4):
        v0_left, v0_right = _shifted(v0, -k, 1), _shifted(v0, k, 1)
        v1_left, v1_right = _shifted(v1, -k, 1), _shifted(v1, k, 1)
        v2_left, v2_right = _shifted(v2, -k, 1), _shifted(v2, k, 1)
        rx = rx + g1[k - 1] * (v0_right - v0_left)
        ry = ry + g0[k] * (v1_left + v1_right)
        rxx = rxx + g2[k - 1] * (v0_left + v0_right - 2 * v0)
        rxy = rxy + g1[k - 1] * (v1_right - v1_left)
        ryy = ryy + g0[k] * (v2_left + v2_right)
    return tuple(sat(round_shift(s, 16), 18) for s in (rx, ry, rxx, rxy, ryy))


# eigen lane

def cordic_vector(x_in, y_in):
    """Vectoring CORDIC: returns the scaled magnitude and the angle (16-bit turn)."""
    x = np.asarray(x_in, dtype=np.int64) << 2
    y = np.asarray(y_in, dtype=np.int64) << 2
    upper = (x < 0) & (y >= 0)
    lower = (x < 0) & (y < 0)
    x, y = np.where(upper, y, np.where(lower, -y, x)), np.where(upper, -x, np.where(lower, x, y))
    z = np.where(upper, 0x4000, np.where(lower, 0xC000, 0)).astype(np.int64)
    for i, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x, y = np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + angle, z - angle)
    return x, z & 0xFFFF


def cordic_rotate(angle, px, py):
    """Rotation CORDIC: unit vector at angle, and (px, py) turned by -angle."""
    a = np.asarray(angle, dtype=np.int64).copy()
    cx = np.full_like(a, CORDIC_UNIT)
    cy = np.zeros_like(a)
    px = np.asarray(px, dtype=np.int64) << 2
    py = np.asarray(py, dtype=np.int64) << 2
    for i, step in enumerate(CORDIC_ANGLES):
        d = np.where(a >= 0, 1, -1)
        cx, cy = cx - d * (cy >> i), cy + d * (cx >> i)
        px, py = px + d * (py >> i), py - d * (px >> i)
        a = a - d * step
    return cx, cy, px, py


def eigen(rx, ry, rxx, rxy, ryy):
    rx, ry, rxx, rxy, ryy = (np.asarray(v, dtype=np.int64) for v in (rx, ry, rxx, rxy, ryy))
    magnitude, z = cordic_vector(rxx - ryy, 2 * rxy)
    r2 = (magnitude * CORDIC_KINV) >> 16
    s = rxx + ryy
    negative = s < 0
    lam = sat(((s << 2) + np.where(negative, -r2, r2)) >> 3, 18)

    theta = ((z >> 1) + np.where(negative, 0x4000, 0)) & 0xFFFF
    t = np.where(theta >= 0x8000, theta - 0x10000, theta)
    t = np.where(t > 16384, t - 32768, t)
    t = np.where(t < -16384, t + 32768, t)

    _, cy, px, _ = cordic_rotate(t, rx, ry)
    ny = sat(cy, 17)
    rn = sat((px * CORDIC_KINV) >> 18, 18)
    return rn, lam, ny


def hessian(frame, cfg):
    """rn, lam, ny per pixel, as hessian_front outputs them."""
    v = vertical(frame, cfg)
    return eigen(*horizontal(*v, cfg))


def saturation(frame):
    """Per pixel, a code 1023 inside its 7x7 kernel window, borders replicated."""
    flag = np.asarray(frame) == PIXEL_MAX
    rows = flag.copy()
    for k in range(1, KERNEL_REACH + 1):
        rows |= _shifted(flag, -k, 0) | _shifted(flag, k, 0)
    window = rows.copy()
    for k in range(1, KERNEL_REACH + 1):
        window |= _shifted(rows, -k, 1) | _shifted(rows, k, 1)
    return window


# peak lane

def candidates(rn, lam, ny, cfg):
    rn, lam, ny = (np.asarray(v, dtype=np.int64) for v in (rn, lam, ny))
    product = lam * ny
    mask = ((lam <= -cfg.thresh) & (np.abs(ny) >= cfg.nymin)
            & ((np.abs(rn) << 17) <= 3 * np.abs(product)))
    strength = satu(-lam, 16)
    pn = sat(product >> 15, 18)
    return mask, strength, pn


# width unit

WIDTH_EDGE_ROWS = package_value("WIDTH_EDGE_ROWS")
WIDTH_FALLOFF_MIN = package_value("WIDTH_FALLOFF_MIN")
WIDTH_MISFIT_TOL = package_value("WIDTH_MISFIT_TOL")
WIDTH_OFFSET_MAX = 48          # c6 at 0.75 row
WIDTH_SQUARE_MAX = 12000       # w^2 at LSB 2^-8, past code 255
FWHM_SCALE = 5679              # (16 x 2.35482)^2 / 256 at LSB 2^-10
LOG_LOW = -9 * 4096


def msb(value):
    """floor(log2 v) for v >= 1, and 0 below."""
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(1, 40):
        result += value >= (1 << bit)
    return result


def mantissa(value, top):
    return ((np.asarray(value, dtype=np.int64) << 10) >> top) & 1023


def isqrt(value):
    value = np.maximum(np.asarray(value, dtype=np.int64), 0)
    root = np.floor(np.sqrt(value.astype(float))).astype(np.int64)
    root = np.where(root * root > value, root - 1, root)
    return np.where((root + 1) * (root + 1) <= value, root + 1, root)


def kept_offset(rn, pn):
    """c6, the kept row's distance from the centre in 1/64 row, clamped at 0.75."""
    magnitude, divisor = np.abs(rn), np.abs(pn)
    quotient = (64 * magnitude) // np.maximum(divisor, 1)
    return np.where(divisor == 0, 0,
                    np.where(magnitude >= divisor, WIDTH_OFFSET_MAX, np.minimum(WIDTH_OFFSET_MAX, quotient)))


def width_unit(row, strength, rn, pn, above_lam, below_lam, ny_abs, sat, widths_on, rows,
               falloff_min=None, misfit_tol=None, stages=False):
    """Width codes of entries from their three lam samples, as peak_width computes them."""
    falloff_min = WIDTH_FALLOFF_MIN if falloff_min is None else falloff_min
    misfit_tol = WIDTH_MISFIT_TOL if misfit_tol is None else misfit_tol
    row, strength, rn, pn, above_lam, below_lam, ny_abs = np.broadcast_arrays(
        *(np.asarray(v, dtype=np.int64) for v in (row, strength, rn, pn, above_lam, below_lam, ny_abs)))
    log_table, fit_q, fit_phi = width_tables.load_tables()

    # samples
    below = (rn != 0) & ((rn < 0) != (pn < 0))
    near = np.where(below, below_lam, above_lam)
    far = np.where(below, above_lam, below_lam)
    c6 = kept_offset(rn, pn)
    falloff = 2 * strength + near + far
    near_falloff = strength + near

    # log2(Fs / 2 P0)
    falloff_top = msb(np.maximum(falloff, 1))
    strength_top = msb(np.maximum(strength, 1))
    log = (4096 * (falloff_top - strength_top - 1)
           + log_table[mantissa(np.maximum(falloff, 1), falloff_top)]
           - log_table[mantissa(np.maximum(strength, 1), strength_top)])

    # fit table
    clamped = np.maximum(log, LOG_LOW) - LOG_LOW
    point = np.minimum(clamped >> 9, width_tables.FIT_POINTS - 2)
    frac = clamped & 511
    fit_row = np.minimum(width_tables.FIT_ROWS - 1, (c6 + 2) >> 2)
    q_low, q_high = fit_q[fit_row, point], fit_q[fit_row, point + 1]
    q = q_low + (((q_high - q_low) * frac + 256) >> 9)
    phi = np.where(frac < 256, fit_phi[fit_row, point], fit_phi[fit_row, point + 1])

    # width
    a2 = (ny_abs * ny_abs) >> 14
    s2 = (q * a2) >> 16
    w2 = np.minimum(s2 - 256, WIDTH_SQUARE_MAX)
    x = (w2 * FWHM_SCALE) >> 10
    code = (isqrt(4 * x) + 1) >> 1

    rules = [
        (row < WIDTH_EDGE_ROWS) | (row > rows - 1 - WIDTH_EDGE_ROWS),
        np.broadcast_to(np.asarray(sat, dtype=bool), row.shape),
        np.broadcast_to(~np.asarray(widths_on, dtype=bool), row.shape),
        (strength == 0) | (falloff < falloff_min),
        log >= 4096,
        np.abs(256 * near_falloff - phi * falloff) > misfit_tol * falloff,
        (log < LOG_LOW) | (q == width_tables.Q_MAX),
        s2 <= 256,
        code > 255,
    ]
    width = np.select(rules, [0, 0, 0, 0, 0, 0, 255, 1, 255], code)
    if not stages:
        return width
    rule = np.select(rules, np.arange(1, len(rules) + 1), 0)
    return dict(width=width, rule=rule, c6=c6, falloff=falloff, near_falloff=near_falloff, log=log,
                fit_row=fit_row, q=q, phi=phi, s2=s2, x=x)


@dataclass
class PeakLists:
    count: np.ndarray      # (cols,)
    row: np.ndarray        # (cols, 4), strength order
    strength: np.ndarray
    rn: np.ndarray
    pn: np.ndarray
    width: np.ndarray = None

    def __post_init__(self):
        if self.width is None:
            self.width = np.zeros_like(self.strength)

    @classmethod
    def empty(cls, cols, dtype=np.int64):
        zeros = lambda kind: np.zeros((cols, LIST_DEPTH), dtype=kind)
        return cls(np.zeros(cols, dtype=np.int64), zeros(np.int64), zeros(dtype), zeros(dtype), zeros(dtype),
                   zeros(dtype))

    def fields(self):
        return (self.row, self.strength, self.rn, self.pn, self.width)

    def insert(self, mask, entry):
        valid = np.arange(LIST_DEPTH)[None, :] < self.count[:, None]
        position = np.sum(valid & (self.strength >= entry[1][:, None]), axis=1)
        for slot in range(LIST_DEPTH - 1, 0, -1):
            move = mask & (position < slot)
            for field in self.fields():
                field[move, slot] = field[move, slot - 1]
        for field, value in zip(self.fields(), entry):
            for slot in range(LIST_DEPTH):
                place = mask & (position == slot)
                field[place, slot] = value[place]
        self.count = np.minimum(self.count + mask, LIST_DEPTH)


def collect(mask, strength, rn, pn, lam=None, ny=None, sat=None, measure=None):
    """Per-column sorted lists from candidate flags and entry fields (rows, cols).

    measure(row, strength, rn, pn, above_lam, below_lam, ny_abs, sat) gives the widths of the
    pending entries. Without lam or measure every width is 0.
    """
    rows, cols = np.shape(mask)
    kind = np.asarray(strength).dtype
    lists = PeakLists.empty(cols, kind)
    pending = np.zeros(cols, dtype=bool)
    held = [np.zeros(cols, dtype=np.int64)] + [np.zeros(cols, dtype=kind) for _ in range(4)]
    measured = lam is not None and measure is not None
    if measured:
        lam = np.asarray(lam)
        ny_abs = np.minimum(np.abs(np.asarray(ny)), 65535)
        sat = np.zeros(np.shape(mask), dtype=bool) if sat is None else np.asarray(sat, dtype=bool)
        held_above = np.zeros(cols, dtype=lam.dtype)
        held_ny = np.zeros(cols, dtype=ny_abs.dtype)
        held_sat = np.zeros(cols, dtype=bool)
        last_lam = np.zeros(cols, dtype=lam.dtype)
        last_sat = np.zeros(cols, dtype=bool)

    for r in range(rows):
        new = (np.full(cols, r, dtype=np.int64), strength[r], rn[r], pn[r], np.zeros(cols, dtype=kind))
        cand = mask[r]

        # width of an entry formed on the row above
        if measured:
            due = pending & (held[0] == r - 1)
            if due.any():
                width = measure(held[0], held[1], held[2], held[3], held_above, lam[r], held_ny,
                                held_sat | sat[r])
                held[4][due] = width[due]

        stronger = cand & pending & (new[1] > held[1])
        closing = ~cand & pending
        opening = cand & ~pending
        lists.insert(closing, held)
        take = stronger | opening
        for field, value in zip(held, new):
            field[take] = value[take]
        pending = (pending & cand) | opening

        if measured:
            held_above[take] = last_lam[take]
            held_ny[take] = ny_abs[r][take]
            held_sat[take] = sat[r][take] | last_sat[take]
            last_lam = lam[r].copy()
            last_sat = sat[r].copy()

        if r == rows - 1:
            lists.insert(pending, held)
            pending[:] = False
    return lists


def peak_lists(rn, lam, ny, cfg, sat=None, widths_on=True, **limits):
    """Per-column sorted lists after the last row of a frame, with widths."""
    mask, strength, pn = candidates(rn, lam, ny, cfg)
    rows = np.shape(mask)[0]

    def measure(row, strength, rn, pn, above, below, ny_abs, flag):
        return width_unit(row, strength, rn, pn, above, below, ny_abs, flag, widths_on, rows, **limits)

    return collect(mask, strength, np.asarray(rn, dtype=np.int64), pn, np.asarray(lam, dtype=np.int64),
                   np.asarray(ny, dtype=np.int64), sat, measure)


# solver and ranking

def solve(lists):
    """Positions of the list entries in strength order (s16, LSB 2^-8)."""
    offset = np.where(lists.pn == 0, 0, trunc_div(-lists.rn * 256, lists.pn))
    offset = np.clip(offset, -OFFSET_LIMIT, OFFSET_LIMIT)
    return lists.row * 256 + offset


def score_order(score, count):
    """Per column, list slots by score, ties in list order, and which ranks hold an entry."""
    valid = np.arange(LIST_DEPTH)[None, :] < count[:, None]
    score = np.where(valid, score, -np.inf if np.issubdtype(score.dtype, np.floating) else -(1 << 40))
    order = np.argsort(-score, axis=1, kind="stable")
    return order, np.take_along_axis(valid, order, axis=1)


def order_by_score(position, score, count, empty):
    """Entries in score order, ties by list order, missing ones set to empty."""
    order, filled = score_order(score, count)
    return np.where(filled, np.take_along_axis(position, order, axis=1), empty)


def rank_widths(lists, yprev, cfg):
    """Profile positions and widths (cols, 4) in rank order, and the next yprev."""
    position = solve(lists)
    previous = np.asarray(yprev, dtype=np.int64)[:, None]
    distance = np.minimum(np.abs(position - previous), 65535)
    penalty = (cfg.rank_weight * distance) >> 8
    score = np.where(previous == POSITION_EMPTY, lists.strength, lists.strength - penalty)
    order, filled = score_order(score, lists.count)
    ranked = np.where(filled, np.take_along_axis(position, order, axis=1), POSITION_EMPTY)
    widths = np.where(filled, np.take_along_axis(lists.width, order, axis=1), 0)
    return ranked, widths, ranked[:, 0].copy()


def rank(lists, yprev, cfg):
    """Profile (cols, 4) in rank order and the next yprev."""
    ranked, _, following = rank_widths(lists, yprev, cfg)
    return ranked, following


def reset_kernels(cfg, reset=None):
    """True when cfg holds the package's reset kernels, so widths are measured."""
    reset = package_config() if reset is None else reset
    return (tuple(cfg.g0), tuple(cfg.g1), tuple(cfg.g2)) == (tuple(reset.g0), tuple(reset.g1), tuple(reset.g2))


class LineCore:
    """Frame-by-frame core with the ranking state carried across frames."""

    def __init__(self, cols=2048, rows=128, cfg=None, **limits):
        self.cols = cols
        self.rows = rows
        self.cfg = cfg if cfg is not None else package_config()
        self.widths_on = reset_kernels(self.cfg)
        self.limits = limits       # falloff_min, misfit_tol in place of the package values
        self.reset()

    def reset(self):
        self.yprev = np.full(self.cols, POSITION_EMPTY, dtype=np.int64)
        self.widths = np.zeros((self.cols, LIST_DEPTH), dtype=np.int64)

    def process(self, frame, stages=False):
        frame = np.asarray(frame, dtype=np.int64)
        if frame.shape != (self.rows, self.cols):
            raise ValueError(f"frame shape {frame.shape}, expected {(self.rows, self.cols)}")
        if frame.min() < 0 or frame.max() > 1023:
            raise ValueError("pixels must be 10-bit unsigned")
        v = vertical(frame, self.cfg)
        h = horizontal(*v, self.cfg)
        rn, lam, ny = eigen(*h)
        flag = saturation(frame)
        lists = peak_lists(rn, lam, ny, self.cfg, flag, self.widths_on, **self.limits)
        profile, self.widths, self.yprev = rank_widths(lists, self.yprev, self.cfg)
        if not stages:
            return profile
        return dict(vertical=v, horizontal=h, rn=rn, lam=lam, ny=ny, sat=flag, lists=lists,
                    profile=profile, widths=self.widths)


def with_config(cfg, **changes):
    return replace(cfg, **changes)


def quantized_kernels(sigma):
    """Kernel taps for sigma in the core format (LSB 2^-16), sums held exact."""
    k = np.arange(4, dtype=float)
    gauss = np.exp(-0.5 * (k / sigma) ** 2)
    g0 = np.rint(gauss / (gauss[0] + 2 * gauss[1:].sum()) * 65536).astype(int)
    g0[0] = 65536 - 2 * g0[1:].sum()

    first = k[1:] * gauss[1:]
    g1 = np.rint(first / (2 * (k[1:] * first).sum()) * 65536).astype(int)
    g1[0] += (32768 - int((k[1:] * g1).sum()))

    second = (k[1:] ** 2 - sigma ** 2) * gauss[1:]
    g2 = np.rint(second / (k[1:] ** 2 * second).sum() * 65536).astype(int)
    return tuple(int(v) for v in g0), tuple(int(v) for v in g1), tuple(int(v) for v in g2)
