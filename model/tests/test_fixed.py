import numpy as np
import pytest

from kinabalu_model import fixed, reference
from kinabalu_model.generator import compose, straight, zigzag

CFG = fixed.package_config()


def test_reset_kernels_are_sigma_one():
    assert fixed.quantized_kernels(1.0) == (CFG.g0, CFG.g1, CFG.g2)
    assert CFG.g0[0] + 2 * sum(CFG.g0[1:]) == 65536
    assert 2 * sum(k * tap for k, tap in zip((1, 2, 3), CFG.g1)) == 65536
    assert abs(sum(k * k * tap for k, tap in zip((1, 2, 3), CFG.g2)) - 65536) <= 2


def test_packed_config_width():
    assert CFG.packed() >> CFG.PACKED_BITS == 0
    assert CFG.packed() & 0xFF == CFG.rank_weight


@pytest.mark.parametrize("value,shift,expected", [(5, 1, 3), (-5, 1, -2), (-6, 2, -1), (2047, 12, 0), (2048, 12, 1)])
def test_round_half_up(value, shift, expected):
    assert fixed.round_shift(np.int64(value), shift) == expected


def test_trunc_div_matches_c():
    for a, b in [(7, 2), (-7, 2), (7, -2), (-7, -2), (0, 5), (-1, 3)]:
        assert fixed.trunc_div(a, b) == int(a / b)


def test_flat_frame_has_no_derivatives():
    frame = np.full((16, 128), 700)
    v0, v1, v2 = fixed.vertical(frame, CFG)
    assert np.all(v0 == 700 * 16) and not v1.any() and not v2.any()
    assert not any(np.any(h) for h in fixed.horizontal(v0, v1, v2, CFG))


def test_ramp_gives_unit_gradient():
    column = np.arange(128)[None, :]
    frame = np.repeat(4 * column + 100, 16, axis=0)
    rx, ry, rxx, rxy, ryy = fixed.horizontal(*fixed.vertical(frame, CFG), CFG)
    inner = rx[:, 3:-3]
    assert np.all(inner == 4 * 16) and not ry.any() and not rxx[:, 3:-3].any()


def test_eigen_matches_float():
    rng = np.random.default_rng(1)
    shape = (4000,)
    rx, ry, rxx, rxy, ryy = (rng.integers(-30000, 30000, shape) for _ in range(5))
    rn, lam, ny = fixed.eigen(rx, ry, rxx, rxy, ryy)
    frn, flam, fny = reference.eigen(*(v / 16.0 for v in (rx, ry, rxx, rxy, ryy)))
    # the eigenvector sign is free, so compare n_y and r_n up to a common sign
    sign = np.where(fny * ny >= 0, 1, -1)
    sign = np.where(np.abs(fny) < 1e-3, np.sign(frn * rn + 1e-9), sign)
    assert np.max(np.abs(lam / 16.0 - flam)) < 0.1 + 2e-3 * np.max(np.abs(flam))
    assert np.max(np.abs(ny / 32768.0 - sign * fny)) < 2e-3
    assert np.max(np.abs(rn / 16.0 - sign * frn)) < 0.15 + 2e-3 * np.max(np.abs(frn))


def scalar_lists(mask, strength, rn, pn):
    """The list rules written out one column at a time."""
    rows, cols = mask.shape
    result = []
    for c in range(cols):
        entries, pending = [], None
        for r in range(rows):
            new = (r, int(strength[r, c]), int(rn[r, c]), int(pn[r, c]))
            if mask[r, c] and pending is not None:
                if new[1] > pending[1]:
                    pending = new
            elif pending is not None:
                position = sum(1 for e in entries if e[1] >= pending[1])
                entries.insert(position, pending)
                entries = entries[:4]
                pending = None
            elif mask[r, c]:
                pending = new
            if r == rows - 1 and pending is not None:
                position = sum(1 for e in entries if e[1] >= pending[1])
                entries.insert(position, pending)
                entries = entries[:4]
        result.append(entries)
    return result


def test_lists_follow_the_rules():
    rng = np.random.default_rng(2)
    shape = (16, 300)
    mask = rng.random(shape) < 0.45
    strength = rng.integers(0, 6, shape)          # many equal strengths
    rn = rng.integers(-500, 500, shape)
    pn = rng.integers(-500, 500, shape)
    lists = fixed.collect(mask, strength, rn, pn)
    expected = scalar_lists(mask, strength, rn, pn)
    for c, entries in enumerate(expected):
        assert lists.count[c] == len(entries)
        for slot, entry in enumerate(entries):
            assert (lists.row[c, slot], lists.strength[c, slot], lists.rn[c, slot], lists.pn[c, slot]) == entry


def test_rank_follows_the_rules():
    rng = np.random.default_rng(3)
    cols = 400
    lists = fixed.PeakLists.empty(cols)
    lists.count = rng.integers(0, 5, cols)
    lists.row = rng.integers(0, 128, (cols, 4))
    lists.strength = rng.integers(100, 110, (cols, 4))
    lists.rn = rng.integers(-3000, 3000, (cols, 4))
    lists.pn = rng.integers(-3000, 3000, (cols, 4))
    yprev = np.where(rng.random(cols) < 0.3, fixed.POSITION_EMPTY, rng.integers(-192, 32704, cols))
    cfg = fixed.with_config(CFG, rank_weight=37)
    profile, following = fixed.rank(lists, yprev, cfg)
    for c in range(cols):
        items = []
        for k in range(lists.count[c]):
            rn, pn = int(lists.rn[c, k]), int(lists.pn[c, k])
            off = 0 if pn == 0 else int(-rn * 256 / pn)
            y = int(lists.row[c, k]) * 256 + max(-192, min(192, off))
            score = int(lists.strength[c, k])
            if yprev[c] != fixed.POSITION_EMPTY:
                score -= (37 * min(abs(y - int(yprev[c])), 65535)) >> 8
            items.append((-score, k, y))
        ranked = [y for _, _, y in sorted(items)] + [fixed.POSITION_EMPTY] * (4 - len(items))
        assert list(profile[c]) == ranked
        assert following[c] == ranked[0]


def test_half_row_line_gives_one_candidate():
    frame = compose([straight(60.5, 0, 2048, 800, width=1.0)], 128, 2048,
                    np.random.default_rng(0), read_noise=0.0, speckle=0.0)
    stages = fixed.LineCore(2048, 128).process(frame, stages=True)
    assert np.all(stages["lists"].count == 1)
    assert np.all(np.abs(stages["profile"][:, 0] - 60.5 * 256) < 0.1 * 256)


def test_slanted_line_gives_one_candidate():
    frame = compose([zigzag(45, 128, 512, 800, low=20, high=107, width=1.2)], 128, 512,
                    np.random.default_rng(0), read_noise=0.0, speckle=0.0)
    counts = fixed.LineCore(512, 128).process(frame, stages=True)["lists"].count
    assert np.mean(counts == 1) > 0.97


def test_yprev_survives_frames_and_reset():
    core = fixed.LineCore(128, 16)
    frame = compose([straight(5.2, 0, 128, 600)], 16, 128, np.random.default_rng(4))
    first = core.process(frame)
    assert np.array_equal(core.yprev, first[:, 0])
    core.reset()
    assert np.all(core.yprev == fixed.POSITION_EMPTY)


def test_rejects_bad_frames():
    core = fixed.LineCore(128, 16)
    with pytest.raises(ValueError):
        core.process(np.full((16, 128), 1024))
    with pytest.raises(ValueError):
        core.process(np.zeros((15, 128)))
