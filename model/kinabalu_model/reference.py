"""The core algorithm in float64, for judging the fixed-point rounding."""

from functools import lru_cache

import numpy as np

from . import fixed, width_tables

WINDOW = 0.75
FWHM_PER_SIGMA = 2.0 * np.sqrt(2.0 * np.log(2.0))
WIDTH_MAX = 255 / 16

# Fine grid of the exact section fit, against which the core's 12 x 81 table is judged
FINE_OFFSETS = np.arange(97) / 128
FINE_LOGS = width_tables.FIT_LOW + np.arange(641) / 64
FINE_SIGMAS = 2000


def kernels(sigma=1.0):
    """Seven-tap kernels: G0 taps 0..3, G1 and G2 taps 1..3, normalized as in the core."""
    k = np.arange(4, dtype=float)
    gauss = np.exp(-0.5 * (k / sigma) ** 2)
    g0 = gauss / (gauss[0] + 2 * gauss[1:].sum())
    first = k[1:] * gauss[1:]
    g1 = first / (2 * (k[1:] * first).sum())
    second = (k[1:] ** 2 - sigma ** 2) * gauss[1:]
    g2 = second / (k[1:] ** 2 * second).sum()
    return g0, g1, g2


def derivatives(frame, sigma=1.0):
    g0, g1, g2 = kernels(sigma)
    pixel = np.asarray(frame, dtype=float)
    shift = fixed._shifted

    v0 = g0[0] * pixel
    v1 = np.zeros_like(pixel)
    v2 = np.zeros_like(pixel)
    for k in range(1, 4):
        above, below = shift(pixel, -k, 0), shift(pixel, k, 0)
        v0 += g0[k] * (above + below)
        v1 += g1[k - 1] * (below - above)
        v2 += g2[k - 1] * (above + below - 2 * pixel)

    rx = np.zeros_like(pixel)
    rxx = np.zeros_like(pixel)
    rxy = np.zeros_like(pixel)
    ry = g0[0] * v1
    ryy = g0[0] * v2
    for k in range(1, 4):
        rx += g1[k - 1] * (shift(v0, k, 1) - shift(v0, -k, 1))
        ry += g0[k] * (shift(v1, -k, 1) + shift(v1, k, 1))
        rxx += g2[k - 1] * (shift(v0, -k, 1) + shift(v0, k, 1) - 2 * v0)
        rxy += g1[k - 1] * (shift(v1, k, 1) - shift(v1, -k, 1))
        ryy += g0[k] * (shift(v2, -k, 1) + shift(v2, k, 1))
    return rx, ry, rxx, rxy, ryy


def eigen(rx, ry, rxx, rxy, ryy):
    """Eigenvalue of larger magnitude, its unit eigenvector's n_y, and r_n."""
    s = rxx + ryy
    radius = np.hypot(rxx - ryy, 2 * rxy)
    negative = s < 0
    lam = 0.5 * (s + np.where(negative, -radius, radius))
    angle = 0.5 * np.arctan2(2 * rxy, rxx - ryy) + np.where(negative, 0.5 * np.pi, 0.0)
    nx, ny = np.cos(angle), np.sin(angle)
    return rx * nx + ry * ny, lam, ny


@lru_cache(maxsize=None)
def fine_fit(sigma=1.0):
    """S^2 and near share of the section fit on the fine grid, for this sigma's own kernels."""
    _, g1, g2 = kernels(sigma)
    s2, share = width_tables.invert(FINE_OFFSETS, FINE_LOGS, g1, g2, FINE_SIGMAS)
    return np.log(s2), share


def bilinear(table, offset, log):
    """table (offsets, logs) read at offset and log, both clamped to the grid."""
    a = np.clip(offset / (FINE_OFFSETS[1] - FINE_OFFSETS[0]), 0, len(FINE_OFFSETS) - 1)
    b = np.clip((log - FINE_LOGS[0]) / (FINE_LOGS[1] - FINE_LOGS[0]), 0, len(FINE_LOGS) - 1)
    i = np.minimum(np.floor(a).astype(int), len(FINE_OFFSETS) - 2)
    j = np.minimum(np.floor(b).astype(int), len(FINE_LOGS) - 2)
    u, v = a - i, b - j
    return ((1 - u) * (1 - v) * table[i, j] + u * (1 - v) * table[i + 1, j]
            + (1 - u) * v * table[i, j + 1] + u * v * table[i + 1, j + 1])


def width(row, strength, rn, pn, above_lam, below_lam, ny_abs, sat, widths_on, rows, sigma=1.0,
          falloff_min=None, misfit_tol=None):
    """FWHM in pixels by the core's rules from float64 samples, 0 where none is measured."""
    falloff_min = (fixed.WIDTH_FALLOFF_MIN if falloff_min is None else falloff_min) / 16.0
    misfit_tol = (fixed.WIDTH_MISFIT_TOL if misfit_tol is None else misfit_tol) / 256.0
    row, strength, rn, pn, above_lam, below_lam, ny_abs = np.broadcast_arrays(
        *(np.asarray(v, dtype=float) for v in (row, strength, rn, pn, above_lam, below_lam, ny_abs)))
    log_s2, share = fine_fit(sigma)

    below = (rn != 0) & ((rn < 0) != (pn < 0))
    near = np.where(below, below_lam, above_lam)
    far = np.where(below, above_lam, below_lam)
    with np.errstate(divide="ignore", invalid="ignore"):
        offset = np.where(pn == 0, 0.0, np.minimum(np.abs(rn / pn), WINDOW))
        falloff = 2 * strength + near + far
        log = np.log2(falloff / (2 * strength))
        log = np.where(np.isfinite(log), log, 0.0)
        section = np.exp(bilinear(log_s2, offset, log))
        predicted = bilinear(share, offset, log)
        w2 = section * ny_abs ** 2 - 1
        fwhm = FWHM_PER_SIGMA * np.sqrt(np.maximum(w2, 0))
        misfit = np.abs((strength + near) - predicted * falloff) > misfit_tol * falloff

    rules = [
        (row < fixed.WIDTH_EDGE_ROWS) | (row > rows - 1 - fixed.WIDTH_EDGE_ROWS),
        np.broadcast_to(np.asarray(sat, dtype=bool), row.shape),
        np.broadcast_to(~np.asarray(widths_on, dtype=bool), row.shape),
        (strength <= 0) | (falloff < falloff_min),
        log >= 1,
        misfit,
        (log < width_tables.FIT_LOW) | (section >= width_tables.Q_MAX / 256),
        w2 <= 0,
        fwhm > WIDTH_MAX,
    ]
    return np.select(rules, [0, 0, 0, 0, 0, 0, WIDTH_MAX, 1 / 16, WIDTH_MAX], fwhm)


class ReferenceCore:
    """Float64 core with the same candidate window, duplicate rule and ranking."""

    def __init__(self, cols=2048, rows=128, sigma=1.0, cfg=None, **limits):
        self.cols, self.rows, self.sigma = cols, rows, sigma
        self.limits = limits
        self.cfg = cfg if cfg is not None else fixed.package_config()
        self.thresh = self.cfg.thresh / 16.0
        self.nymin = self.cfg.nymin / 32768.0
        self.weight = self.cfg.rank_weight / 16.0
        self.reset()

    def reset(self):
        self.yprev = np.full(self.cols, np.nan)
        self.widths = np.zeros((self.cols, fixed.LIST_DEPTH))

    def lists(self, frame):
        limits = self.limits
        rn, lam, ny = eigen(*derivatives(frame, self.sigma))
        pn = lam * ny
        mask = (lam <= -self.thresh) & (np.abs(ny) >= self.nymin) & (np.abs(rn) <= WINDOW * np.abs(pn))
        rows = self.rows
        widths_on = fixed.reset_kernels(self.cfg)
        flag = fixed.saturation(frame)
        self.samples = dict(rn=rn, lam=lam, ny=ny, sat=flag)

        def measure(row, strength, rn, pn, above, below, ny_abs, flag):
            return width(row, strength, rn, pn, above, below, ny_abs, flag, widths_on, rows, self.sigma,
                         **limits)

        return fixed.collect(mask, -lam, rn, pn, lam, ny, flag, measure)

    def process(self, frame, stages=False):
        lists = self.lists(frame)
        with np.errstate(divide="ignore", invalid="ignore"):
            offset = np.where(lists.pn == 0, 0.0, -lists.rn / lists.pn)
        position = lists.row + np.clip(offset, -WINDOW, WINDOW)
        previous = self.yprev[:, None]
        score = np.where(np.isnan(previous), lists.strength,
                         lists.strength - self.weight * np.abs(position - previous))
        order, filled = fixed.score_order(score, lists.count)
        profile = np.where(filled, np.take_along_axis(position, order, axis=1), np.nan)
        self.widths = np.where(filled, np.take_along_axis(lists.width, order, axis=1), 0.0)
        self.yprev = profile[:, 0].copy()
        if stages:
            return dict(lists=lists, profile=profile, widths=self.widths)
        return profile
