import math
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import release_model
from kinabalu_model import fixed, generator, width_tables
from kinabalu_model.generator import compose, straight, zigzag

CFG = fixed.package_config()
ROWS = 32
CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
LOG, FIT_Q, FIT_PHI = width_tables.load_tables()


def horizontal_samples(fwhm, centre=0.0, amplitude=800.0):
    """Width unit inputs of a noise-free horizontal line, from the fixed-point front."""
    rows, cols = 32, 64
    frame = compose([straight(16 + centre, 0, cols, amplitude, width=fwhm / generator.FWHM_PER_SIGMA)],
                    rows, cols, np.random.default_rng(0), read_noise=0.0, speckle=0.0)
    rn, lam, ny = fixed.hessian(frame, CFG)
    _, strength, pn = fixed.candidates(rn, lam, ny, CFG)
    kept = 16 + int(np.floor(centre + 0.5 - 1e-9)) if centre < 0.5 else 16
    column = cols // 2
    return dict(row=kept, strength=strength[kept, column], rn=rn[kept, column], pn=pn[kept, column],
                above_lam=lam[kept - 1, column], below_lam=lam[kept + 1, column],
                ny_abs=abs(ny[kept, column]), sat=False)


def unit(**inputs):
    values = dict(widths_on=True, rows=ROWS)
    values.update(inputs)
    return fixed.width_unit(**values, stages=True)


# tables

def test_tables_are_generated_from_the_reset_kernels():
    assert np.array_equal(LOG, width_tables.log_table())
    q, phi = width_tables.fit_table()
    assert np.array_equal(FIT_Q, q) and np.array_equal(FIT_PHI, phi)
    for path in (width_tables.LOG_PATH, width_tables.FIT_PATH):
        assert path.read_text().splitlines()[0] == width_tables.MARKER


def test_log_table_formula():
    assert LOG[0] == 0 and LOG[512] == round(4096 * math.log2(1.5))
    assert LOG.max() < 4096 and np.all(np.diff(LOG) >= 0)


def test_fit_table_follows_the_section():
    assert FIT_Q.shape == (12, 81) and FIT_Q.max() <= width_tables.Q_MAX
    assert np.all(np.diff(FIT_Q, axis=1) <= 0)                  # wider sections fall off less
    assert np.all(FIT_PHI[0] == 128)                            # a centred line falls off evenly
    assert np.all(np.diff(FIT_PHI[:, 40], axis=0) < 0)          # the near share shrinks with c


# width unit

@pytest.mark.parametrize("fwhm", [2.0, 3.0, 4.5, 6.0, 8.0])
def test_horizontal_line_reads_its_width(fwhm):
    result = unit(**horizontal_samples(fwhm))
    assert result["rule"] == 0
    assert abs(result["width"] / 16 - fwhm) <= 1.5 / 16


@pytest.mark.parametrize("centre", [0.0, 0.125, 0.25, 0.375, 0.5])
def test_width_does_not_move_with_the_centre(centre):
    result = unit(**horizontal_samples(4.0, centre))
    assert result["rule"] == 0 and abs(int(result["width"]) - 64) <= 1


def test_rule_1_border_rows():
    inputs = horizontal_samples(3.0)
    assert unit(**inputs)["rule"] == 0
    for row, rule in ((3, 1), (4, 0), (ROWS - 5, 0), (ROWS - 4, 1), (0, 1), (ROWS - 1, 1)):
        result = unit(**dict(inputs, row=row))
        assert result["rule"] == rule and (rule == 0) == (result["width"] > 0), row


def test_rule_2_saturation_of_any_sample_row():
    result = unit(**dict(horizontal_samples(3.0), sat=True, row=3))
    assert result["rule"] == 1                         # border rows come first
    result = unit(**dict(horizontal_samples(3.0), sat=True))
    assert result["rule"] == 2 and result["width"] == 0


def test_rule_3_programmed_kernels():
    result = unit(**dict(horizontal_samples(3.0), widths_on=False))
    assert result["rule"] == 3 and result["width"] == 0
    cfg = fixed.with_config(CFG, g0=(26153, 15861) + CFG.g0[2:])
    assert not fixed.LineCore(64, 16, cfg).widths_on and fixed.LineCore(64, 16).widths_on


def test_rule_4_small_falloff():
    inputs = horizontal_samples(3.0)
    falloff = unit(**inputs)["falloff"]
    assert unit(**inputs, falloff_min=falloff)["rule"] == 0
    assert unit(**inputs, falloff_min=falloff + 1)["rule"] == 4
    assert unit(**dict(inputs, strength=0))["rule"] == 4
    result = unit(**dict(inputs, above_lam=-inputs["strength"], below_lam=-inputs["strength"]))
    assert result["rule"] == 4 and result["falloff"] == 0


def test_rule_4_at_the_package_threshold():
    inputs = dict(row=10, strength=1000, rn=0, pn=-1000, ny_abs=32768, sat=False)
    low = fixed.WIDTH_FALLOFF_MIN
    below = unit(**inputs, above_lam=-1000 + low // 2, below_lam=-1000 + low // 2 - 1)
    at = unit(**inputs, above_lam=-1000 + low // 2, below_lam=-1000 + low - low // 2)
    assert below["falloff"] == low - 1 and below["rule"] == 4
    assert at["falloff"] == low and at["rule"] != 4


def test_rule_5_falloff_above_twice_the_kept_row():
    inputs = dict(row=10, strength=1000, rn=0, pn=-1000, ny_abs=32768, sat=False)
    assert unit(**inputs, above_lam=1000, below_lam=1000)["rule"] == 5          # L exactly 4096
    assert unit(**inputs, above_lam=999, below_lam=1000)["rule"] != 5


def test_rule_6_neighbours_that_fit_no_section():
    inputs = horizontal_samples(3.0)
    even = unit(**inputs)
    # the same total fall-off, all of it on one side
    lopsided = unit(**dict(inputs, above_lam=inputs["above_lam"] + inputs["below_lam"] + inputs["strength"],
                           below_lam=-inputs["strength"]))
    assert even["rule"] == 0 and lopsided["rule"] == 6 and lopsided["falloff"] == even["falloff"]


@pytest.mark.parametrize("centre", [0.1, 0.3, 0.45])
def test_rule_6_boundary_is_exact(centre):
    inputs = horizontal_samples(3.0, centre)
    result = unit(**inputs)
    misfit = abs(256 * int(result["near_falloff"]) - int(result["phi"]) * int(result["falloff"]))
    assert misfit > 0
    tol = -(-misfit // int(result["falloff"]))                     # smallest tolerance that holds
    assert unit(**inputs, misfit_tol=tol)["rule"] == 0
    assert unit(**inputs, misfit_tol=tol - 1)["rule"] == 6


def test_rule_7_beyond_the_table():
    # Fs / 2 P0 below 2^-9: a section far wider than 15.94 px
    inputs = dict(row=10, strength=40000, rn=0, pn=-40000, above_lam=-39980, below_lam=-39980,
                  ny_abs=32768, sat=False)
    result = unit(**inputs, falloff_min=1, misfit_tol=255)
    assert result["log"] < fixed.LOG_LOW and result["rule"] == 7 and result["width"] == 255


def test_rule_8_narrow_and_wide_codes():
    base = dict(row=10, rn=0, sat=False, falloff_min=1, misfit_tol=255)
    # a steep line whose s^2 comes out below 1: code 1
    thin = unit(**base, strength=1000, pn=-1000, above_lam=0, below_lam=0, ny_abs=20000)
    assert thin["s2"] <= 256 and thin["rule"] == 8 and thin["width"] == 1
    # a wide section that still fits the table: code 255
    wide = unit(**base, strength=20000, pn=-20000, above_lam=-19900, below_lam=-19900, ny_abs=32768)
    assert wide["rule"] == 9 and wide["width"] == 255


def test_interpolation_between_fit_points():
    inputs = dict(row=10, strength=1024, rn=0, pn=-1024, ny_abs=32768, sat=False)
    for above, below in ((-900, -880), (-700, -650), (-300, -100), (-1000, -1010)):
        result = unit(**inputs, above_lam=above, below_lam=below, falloff_min=1, misfit_tol=255)
        clamped = max(int(result["log"]), fixed.LOG_LOW) - fixed.LOG_LOW
        j, frac = clamped >> 9, clamped & 511
        low, high = int(FIT_Q[0, j]), int(FIT_Q[0, j + 1])
        assert result["q"] == low + (((high - low) * frac + 256) >> 9)
        assert result["phi"] == (FIT_PHI[0, j] if frac < 256 else FIT_PHI[0, j + 1])
        # L itself against log2(Fs / 2 P0), to the LOG table's rounding
        exact = 4096 * math.log2(result["falloff"] / 2048)
        assert abs(result["log"] - exact) <= 2


def test_phi_switches_at_half_a_step():
    inputs = dict(row=10, strength=2047, rn=-1000, pn=-2047, ny_abs=32768, sat=False)
    above, below = np.meshgrid(np.arange(-2000, 2000, 7), np.arange(-2046, 2047))
    result = unit(**inputs, above_lam=above.ravel(), below_lam=below.ravel(), falloff_min=1, misfit_tol=255)
    clamped = np.maximum(result["log"], fixed.LOG_LOW) - fixed.LOG_LOW
    j, frac, row = clamped >> 9, clamped & 511, result["fit_row"]
    assert np.all(row == 8) and np.all(j < 80)
    for value in (255, 256, 257):
        hits = np.nonzero(frac == value)[0]
        expected = FIT_PHI[row[hits], j[hits] + (value >= 256)]
        assert np.any(FIT_PHI[row[hits], j[hits]] != FIT_PHI[row[hits], j[hits] + 1]), value
        assert np.array_equal(result["phi"][hits], expected)


def test_fit_row_is_the_nearest_sixteenth():
    for rn, expected in ((0, 0), (-1, 0), (-31, 0), (-32, 1), (-160, 3), (-320, 5), (-704, 11), (-767, 11), (-1024, 11)):
        c6 = fixed.kept_offset(rn, -1024)
        assert min(11, (int(c6) + 2) >> 2) == expected, rn
    assert fixed.kept_offset(5, 0) == 0 and fixed.kept_offset(-2000, 1000) == 48


def test_side_of_the_centre():
    inputs = horizontal_samples(3.0, centre=0.3)
    assert inputs["rn"] != 0
    flipped = dict(inputs, rn=-inputs["rn"], above_lam=inputs["below_lam"], below_lam=inputs["above_lam"])
    assert unit(**inputs)["width"] == unit(**flipped)["width"]


def test_isqrt_rounds_half_up():
    x = np.arange(0, 70000)
    code = (fixed.isqrt(4 * x) + 1) >> 1
    expected = np.array([math.isqrt(4 * v) for v in x])
    assert np.array_equal(fixed.isqrt(4 * x), expected)
    assert np.all(np.abs(code - np.sqrt(x)) <= 0.5)
    k = np.arange(1, 256)
    assert np.array_equal((fixed.isqrt(4 * (k * k + k)) + 1) >> 1, k)
    assert np.array_equal((fixed.isqrt(4 * (k * k + k + 1)) + 1) >> 1, k + 1)


def test_msb_and_mantissa():
    values = np.array([1, 2, 3, 1023, 1024, 1025, 65535, 1 << 19])
    assert list(fixed.msb(values)) == [int(v).bit_length() - 1 for v in values]
    assert fixed.mantissa(1536, 10) == 512 and fixed.mantissa(3, 1) == 512


# saturation flag

def test_saturation_window_and_borders():
    rng = np.random.default_rng(5)
    frame = rng.integers(0, 1000, (12, 20))
    for row, column in ((0, 0), (5, 9), (11, 19), (2, 17)):
        frame[row, column] = 1023
    flag = fixed.saturation(frame)
    expected = np.zeros_like(flag)
    for r in range(12):
        for c in range(20):
            rows = np.clip(np.arange(r - 3, r + 4), 0, 11)
            cols = np.clip(np.arange(c - 3, c + 4), 0, 19)
            expected[r, c] = np.any(frame[np.ix_(rows, cols)] == 1023)
    assert np.array_equal(flag, expected)


# lists with widths

def scalar_widths(mask, strength, rn, pn, lam, ny, sat, measure):
    """Pending word and list rules with widths, one column at a time."""
    rows, cols = mask.shape
    result = []
    for c in range(cols):
        entries, pending, last_lam, last_sat = [], None, 0, False
        for r in range(rows):
            if pending is not None and pending["row"] == r - 1:
                pending["width"] = int(measure(pending["row"], pending["strength"], pending["rn"], pending["pn"],
                                               pending["above"], lam[r, c], pending["ny"],
                                               pending["sat"] or sat[r, c]))
            new = dict(row=r, strength=int(strength[r, c]), rn=int(rn[r, c]), pn=int(pn[r, c]), width=0,
                       above=last_lam, ny=abs(int(ny[r, c])), sat=bool(sat[r, c] or last_sat))
            if mask[r, c] and pending is not None:
                if new["strength"] > pending["strength"]:
                    pending = new
            elif pending is not None:
                entries.insert(sum(1 for e in entries if e["strength"] >= pending["strength"]), pending)
                entries, pending = entries[:4], None
            elif mask[r, c]:
                pending = new
            last_lam, last_sat = int(lam[r, c]), bool(sat[r, c])
            if r == rows - 1 and pending is not None:
                entries.insert(sum(1 for e in entries if e["strength"] >= pending["strength"]), pending)
                entries = entries[:4]
        result.append(entries)
    return result


def test_lists_carry_the_width_of_their_own_samples():
    rng = np.random.default_rng(8)
    shape = (16, 200)
    mask = rng.random(shape) < 0.5
    strength = rng.integers(0, 6, shape)
    rn = rng.integers(-50, 50, shape)
    pn = rng.integers(-60, 60, shape)
    lam = rng.integers(-3000, 3000, shape)
    ny = rng.integers(-32768, 32768, shape)
    sat = rng.random(shape) < 0.1

    def measure(row, strength, rn, pn, above, below, ny_abs, flag):
        # any function of every sample shows a sample taken from the wrong row
        return (np.asarray(row) * 7 + strength * 3 + rn + pn * 5 + above * 11 + below * 13 + ny_abs
                + 17 * np.asarray(flag)) & 0xFF

    lists = fixed.collect(mask, strength, rn, pn, lam, ny, sat, measure)
    expected = scalar_widths(mask, strength, rn, pn, lam, ny, sat, measure)
    for c, entries in enumerate(expected):
        assert lists.count[c] == len(entries)
        for slot, entry in enumerate(entries):
            assert lists.row[c, slot] == entry["row"] and lists.width[c, slot] == entry["width"]


def test_entry_on_the_last_row_gets_zero():
    mask = np.zeros((8, 3), dtype=bool)
    mask[7] = True
    lam = np.full((8, 3), -500)
    lists = fixed.collect(mask, np.full((8, 3), 500), np.zeros((8, 3), int), np.full((8, 3), -500),
                          lam, np.full((8, 3), 32768), None, lambda *args: np.full(3, 99))
    assert np.all(lists.count == 1) and np.all(lists.width[:, 0] == 0)


def test_profile_widths_follow_the_ranks():
    core = fixed.LineCore(256, 32)
    lines = [straight(10.3, 0, 256, 500, width=1.0), straight(21.6, 0, 256, 900, width=2.0)]
    frame = compose(lines, 32, 256, np.random.default_rng(3), read_noise=0.0, speckle=0.0)
    stages = core.process(frame, stages=True)
    lists, profile, widths = stages["lists"], stages["profile"], stages["widths"]
    position = fixed.solve(lists)
    for c in range(0, 256, 17):
        for r in range(4):
            if profile[c, r] == fixed.POSITION_EMPTY:
                assert widths[c, r] == 0
            else:
                slot = int(np.nonzero(position[c] == profile[c, r])[0][0])
                assert widths[c, r] == lists.width[c, slot]
    assert np.all(profile[:, 2] == fixed.POSITION_EMPTY)
    by_row = np.where(profile[:, 0] < profile[:, 1], widths[:, 0], widths[:, 1]), np.max(widths[:, :2], axis=1)
    assert np.all(np.abs(by_row[0] / 16 - 1.0 * generator.FWHM_PER_SIGMA) < 0.15)
    assert np.all(np.abs(by_row[1] / 16 - 2.0 * generator.FWHM_PER_SIGMA) < 0.15)


def test_steep_wide_line_gets_no_width():
    frame = compose([straight(64, 74, 512, 300, width=8 / generator.FWHM_PER_SIGMA)],
                    128, 512, np.random.default_rng(0), read_noise=0.0, speckle=0.0)
    core = fixed.LineCore(512, 128)
    profile = core.process(frame)
    assert np.any(profile[:, 0] != fixed.POSITION_EMPTY)
    assert not np.any(core.widths)


# positions and ranks against the release 1.0 model

@pytest.fixture(scope="module")
def release():
    return release_model.load()


def read_frames(folder, rows, cols, frames):
    for index in range(frames):
        words = [line for line in (folder / f"frame_{index}.hex").read_text().splitlines()
                 if not line.startswith("//")]
        yield np.array([int(word, 16) for word in words]).reshape(rows, cols)


def same_lists(new, old):
    return all(np.array_equal(getattr(new, name), getattr(old, name))
               for name in ("count", "row", "strength", "rn", "pn"))


@pytest.mark.parametrize("name", sorted(gen_cases.CASES_TABLE))
def test_cases_keep_release_positions(release, name):
    rows, cols, _, _, cfg, _ = gen_cases.CASES_TABLE[name]
    cfg = cfg or CFG
    info = dict(line.split(" ", 1) for line in (CASES / name / "case.txt").read_text().splitlines()
                if not line.startswith("#"))
    new, old = fixed.LineCore(cols, rows, cfg), release.LineCore(cols, rows, release.CoreConfig(**vars(cfg)))
    for frame in read_frames(CASES / name, rows, cols, int(info["frames"])):
        a, b = new.process(frame, stages=True), old.process(frame, stages=True)
        assert np.array_equal(a["profile"], b["profile"]) and same_lists(a["lists"], b["lists"])


def test_random_frames_keep_release_positions(release):
    rng = np.random.default_rng(2024)
    for trial in range(6):
        rows, cols = (32, 512) if trial % 2 else (128, 256)
        sigma = 1.0 if trial < 4 else 1.3
        g0, g1, g2 = fixed.quantized_kernels(sigma)
        cfg = fixed.CoreConfig(g0, g1, g2, int(rng.integers(20, 120)), 0x2000, int(rng.integers(0, 256)))
        new, old = fixed.LineCore(cols, rows, cfg), release.LineCore(cols, rows, release.CoreConfig(**vars(cfg)))
        frames = [generator.scene(rng, rows, cols, reflection=True).frame for _ in range(2)]
        frames += [scene.frame for scene in generator.width_sequence(rng, 2, rows, cols)]
        frames.append(rng.integers(0, 1024, (rows, cols)))
        for frame in frames:
            a, b = new.process(frame, stages=True), old.process(frame, stages=True)
            assert np.array_equal(a["profile"], b["profile"]) and same_lists(a["lists"], b["lists"])


# committed vectors

def read_words(path):
    return [line.split() for line in path.read_text().splitlines() if not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES_TABLE))
def test_committed_widths_match_the_model(name):
    rows, cols, _, _, cfg, _ = gen_cases.CASES_TABLE[name]
    folder = CASES / name
    frames = len(list(folder.glob("frame_*.hex")))
    core = fixed.LineCore(cols, rows, cfg or CFG)
    for index, frame in enumerate(read_frames(folder, rows, cols, frames)):
        stages = core.process(frame, stages=True)
        expected = ["".join(format(int(v), "02x") for v in column) for column in stages["widths"]]
        assert [word[0] for word in read_words(folder / f"widths_{index}.hex")] == expected
        if name.startswith("core_"):
            listed = [[int(word, 16) for word in line[5::5]] for line in read_words(folder / f"lists_{index}.hex")]
            assert listed == stages["lists"].width.tolist()


def test_top_datagrams_in_both_versions():
    from kinabalu_model import profile
    folder = CASES / "top_sequence"
    load = lambda name: bytes(int(word[0], 16) for word in read_words(folder / name))   # noqa: E731
    positions = [int(word[0], 16) for word in read_words(folder / "profile_0.hex")]
    widths = [word[0] for word in read_words(folder / "widths_0.hex")]
    first, old, width = load("dgram_0_0.hex"), load("dgram_v1_0_0.hex"), load("dgram_0_16.hex")
    assert profile.parse_payload(first).version == 2 and profile.parse_payload(old).version == 1
    assert first[:2] == old[:2] and first[3:] == old[3:]
    parsed = profile.parse_payload(width)
    assert parsed.kind == "widths" and parsed.first_column == 0
    assert ["".join(format(int(v), "02x") for v in column) for column in parsed.widths] == widths[:256]
    assert len(positions) == 2048
