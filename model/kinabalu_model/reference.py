"""The core algorithm in float64, for judging the fixed-point rounding."""

import numpy as np

from . import fixed

WINDOW = 0.75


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


class ReferenceCore:
    """Float64 core with the same candidate window, duplicate rule and ranking."""

    def __init__(self, cols=2048, rows=128, sigma=1.0, cfg=None):
        self.cols, self.rows, self.sigma = cols, rows, sigma
        self.cfg = cfg if cfg is not None else fixed.package_config()
        self.thresh = self.cfg.thresh / 16.0
        self.nymin = self.cfg.nymin / 32768.0
        self.weight = self.cfg.rank_weight / 16.0
        self.reset()

    def reset(self):
        self.yprev = np.full(self.cols, np.nan)

    def lists(self, frame):
        rn, lam, ny = eigen(*derivatives(frame, self.sigma))
        pn = lam * ny
        mask = (lam <= -self.thresh) & (np.abs(ny) >= self.nymin) & (np.abs(rn) <= WINDOW * np.abs(pn))
        return fixed.collect(mask, -lam, rn, pn)

    def process(self, frame, stages=False):
        lists = self.lists(frame)
        with np.errstate(divide="ignore", invalid="ignore"):
            offset = np.where(lists.pn == 0, 0.0, -lists.rn / lists.pn)
        position = lists.row + np.clip(offset, -WINDOW, WINDOW)
        previous = self.yprev[:, None]
        score = np.where(np.isnan(previous), lists.strength,
                         lists.strength - self.weight * np.abs(position - previous))
        profile = fixed.order_by_score(position, score, lists.count, np.nan)
        self.yprev = profile[:, 0].copy()
        if stages:
            return dict(lists=lists, profile=profile)
        return profile
