"""Width run and conditioning study: the width unit against float64 and the true section."""

import time
from multiprocessing import Pool

import numpy as np

from kinabalu_model import fixed, generator, reference
from kinabalu_model.generator import FWHM_PER_SIGMA, compose, straight

HIT = 1.0
WIDTH_BANDS = tuple((low, low + 1) for low in range(2, 8))
ANGLE_BANDS = ((0, 15), (15, 30), (30, 45), (45, 60), (60, 75))
FALLOFF_BANDS = ((8, 16), (16, 24), (24, 32), (32, 48), (48, 64), (64, 128), (128, 256), (256, 1 << 20))
NO_LIMIT = dict(falloff_min=1, misfit_tol=1 << 16)


def nearest_slot(position, count, truth):
    """Per column the list slot nearest the true row, and whether it lies within HIT."""
    valid = np.arange(fixed.LIST_DEPTH)[None, :] < count[:, None]
    gap = np.where(valid, np.abs(position - truth[:, None]), np.inf)
    gap = np.where(np.isnan(gap), np.inf, gap)
    slot = np.argmin(gap, axis=1)
    return slot, gap[np.arange(len(slot)), slot] < HIT


def entry_inputs(lists, slot, samples, rows):
    """Width unit inputs of one entry a column, rebuilt from the per-pixel samples."""
    column = np.arange(len(slot))
    pick = lambda field: field[column, slot]
    row = pick(lists.row)
    above, below = np.clip(row - 1, 0, rows - 1), np.clip(row + 1, 0, rows - 1)
    lam, ny, flag = samples["lam"], samples["ny"], samples["sat"]
    return dict(row=row, strength=pick(lists.strength), rn=pick(lists.rn), pn=pick(lists.pn),
                above_lam=lam[above, column], below_lam=lam[below, column],
                ny_abs=np.abs(ny[row, column]),
                sat=flag[above, column] | flag[row, column] | flag[below, column]), pick(lists.width)


def run_width_sequence(job):
    index, frames, rows, cols, seed, speckle, limits = job
    rng = np.random.default_rng([seed, index])
    core = fixed.LineCore(cols, rows, **limits)
    ref = reference.ReferenceCore(cols, rows, **limits)
    parts = []
    for scene in generator.width_sequence(rng, frames, rows, cols, speckle=speckle):
        stages = core.process(scene.frame, stages=True)
        lists = stages["lists"]
        ref_stages = ref.process(scene.frame, stages=True)
        ref_lists = ref_stages["lists"]
        with np.errstate(divide="ignore", invalid="ignore"):
            ref_offset = np.where(ref_lists.pn == 0, 0.0, -ref_lists.rn / ref_lists.pn)
        ref_position = ref_lists.row + np.clip(ref_offset, -reference.WINDOW, reference.WINDOW)

        use = ~np.isnan(scene.truth) & ~scene.corner
        slot, found = nearest_slot(fixed.solve(lists) / 256.0, lists.count, scene.truth)
        ref_slot, ref_found = nearest_slot(ref_position, ref_lists.count, scene.truth)
        inputs, code = entry_inputs(lists, slot, stages, rows)
        ref_inputs, ref_width = entry_inputs(ref_lists, ref_slot, ref.samples, rows)
        keep = use
        part = dict(fwhm=np.full(keep.sum(), scene.fwhm), angle=np.full(keep.sum(), scene.angle),
                    saturated=np.full(keep.sum(), scene.saturated), found=found[keep],
                    ref_found=ref_found[keep], code=code[keep], ref_width=ref_width[keep])
        part.update({"in_" + key: value[keep] for key, value in inputs.items()})
        part.update({"ref_" + key: value[keep] for key, value in ref_inputs.items()})
        parts.append(part)
    return {key: np.concatenate([part[key] for part in parts]) for key in parts[0]}


def limits(args):
    return dict(falloff_min=args.falloff_min, misfit_tol=args.misfit_tol)


def collect_runs(args):
    jobs = [(index, args.frames, args.rows, args.cols, args.seed, args.speckle, limits(args))
            for index in range(args.sequences)]
    with Pool(args.workers) as pool:
        parts = pool.map(run_width_sequence, jobs)
    return {key: np.concatenate([part[key] for part in parts]) for key in parts[0]}


def fixed_codes(data, rows, stages=False, **limits):
    inputs = {key[3:]: value for key, value in data.items() if key.startswith("in_")}
    return fixed.width_unit(widths_on=True, rows=rows, stages=stages, **inputs, **limits)


def float_widths(data, rows, **limits):
    inputs = {key[4:]: value for key, value in data.items() if key.startswith("ref_") and key != "ref_found"
              and key != "ref_width"}
    return reference.width(widths_on=True, rows=rows, **inputs, **limits)


def rms(values):
    return float(np.sqrt(np.mean(values ** 2))) if len(values) else float("nan")


def pair_figures(data, code, width):
    """Fixed against float over the true-line columns where both give a width."""
    fixed_px = code / 16.0
    both = data["found"] & data["ref_found"] & (code > 0) & (width > 0)
    return rms(fixed_px[both] - width[both]), int(both.sum())


def band_rows(data, code, width, select, label):
    fixed_px = code / 16.0
    line = select & data["found"]
    given = line & (code > 0)
    both = given & data["ref_found"] & (width > 0)
    error = fixed_px[given] - data["fwhm"][given]
    ref_given = select & data["ref_found"] & (width > 0)
    ref_error = width[ref_given] - data["fwhm"][ref_given]
    return (f"| {label} | {int(select.sum())} | {given.sum() / max(select.sum(), 1):.1%} | "
            f"{rms(error):.3f} | {np.mean(error) if len(error) else float('nan'):+.3f} | "
            f"{rms(ref_error):.3f} | {np.mean(ref_error) if len(ref_error) else float('nan'):+.3f} | "
            f"{rms(fixed_px[both] - width[both]):.3f} |")


def print_bands(data, code, width):
    print("| Lines | True-line columns | Given a width | Fixed RMS against true (px) | Fixed mean | "
          "Float RMS against true (px) | Float mean | Fixed against float RMS (px) |")
    print("|---|---|---|---|---|---|---|---|")
    clear = ~data["saturated"]
    print(band_rows(data, code, width, clear, "not saturated, all"))
    for low, high in WIDTH_BANDS:
        select = clear & (data["fwhm"] >= low) & (data["fwhm"] < high)
        print(band_rows(data, code, width, select, f"FWHM {low} to {high} px"))
    for low, high in ANGLE_BANDS:
        select = clear & (data["angle"] >= low) & (data["angle"] < high)
        print(band_rows(data, code, width, select, f"angle {low} to {high} deg"))
    print(band_rows(data, code, width, data["saturated"], "saturated"))


def slide_sweep(rows=128, cols=1024, noisy=False, limits=None):
    """Width spread as the line centre slides over one row, noise-free unless noisy."""
    print("| FWHM (px) | Angle (deg) | Columns | Given a width | Mean (px) | Lowest (px) | Highest (px) | "
          "Spread (codes) | Float spread (codes) |")
    print("|---|---|---|---|---|---|---|---|---|")
    centre = np.abs(np.arange(cols) - cols / 2) < cols / 4
    for fwhm in (2.0, 3.0, 4.0, 6.0, 8.0):
        for angle in (0, 30, 60, 70):
            codes, floats, columns = [], [], 0
            # A slanted line crosses every phase of the row along its columns, so it needs one frame.
            offsets = np.arange(8) / 8 if angle == 0 else (0.0,)
            for offset in offsets:
                rng = np.random.default_rng(11)
                line = straight(rows / 2 + offset, angle, cols, 600, width=fwhm / FWHM_PER_SIGMA)
                frame = compose([line], rows, cols, rng, read_noise=2.0 if noisy else 0.0,
                                speckle=0.2 if noisy else 0.0)
                core = fixed.LineCore(cols, rows, **(limits or {}))
                profile = core.process(frame)
                ref = reference.ReferenceCore(cols, rows, **(limits or {}))
                ref_profile = ref.process(frame)
                truth = line.row_at(np.arange(cols))
                near = np.abs(profile / 256.0 - truth[:, None]) < HIT
                inside = centre & (truth > 8) & (truth < rows - 9)
                rank = np.argmax(near, axis=1)
                hit = inside & near.any(axis=1)
                columns += int(hit.sum())
                codes.append(core.widths[np.arange(cols), rank][hit])
                ref_near = np.abs(ref_profile - truth[:, None]) < HIT
                ref_hit = inside & ref_near.any(axis=1)
                floats.append(16 * ref.widths[np.arange(cols), np.argmax(ref_near, axis=1)][ref_hit])
            codes, floats = np.concatenate(codes), np.concatenate(floats)
            given, float_given = codes[codes > 0], floats[floats > 0]
            float_spread = f"{np.ptp(float_given):.1f}" if len(float_given) else ""
            if len(given):
                print(f"| {fwhm:g} | {angle} | {columns} | {len(given) / max(columns, 1):.1%} | "
                      f"{given.mean() / 16:.3f} | {given.min() / 16:.3f} | {given.max() / 16:.3f} | "
                      f"{int(given.max() - given.min())} | {float_spread} |")
            else:
                print(f"| {fwhm:g} | {angle} | {columns} | 0.0% | | | | | {float_spread} |")


def reflection_case(rows=128, cols=1024, gap=3, ratio=1.5):
    """Every list entry of a sigma 1 line with a brighter reflection gap rows below (design review W4)."""
    rng = np.random.default_rng(12)
    lines = [straight(60.3, 0, cols, 500, width=1.0), straight(60.3 + gap, 0, cols, 500 * ratio, width=1.0)]
    frame = compose(lines, rows, cols, rng, read_noise=2.0, speckle=0.0)
    stages = fixed.LineCore(cols, rows).process(frame, stages=True)
    lists = stages["lists"]
    parts = [entry_inputs(lists, np.full(cols, slot), stages, rows)[0]
             for slot in range(fixed.LIST_DEPTH)]
    valid = np.concatenate([lists.count > slot for slot in range(fixed.LIST_DEPTH)])
    inputs = {key: np.concatenate([part[key] for part in parts])[valid] for key in parts[0]}
    return inputs


def study(args):
    start = time.time()
    data = collect_runs(args)
    rows = args.rows
    print(f"study: {len(np.unique(data['fwhm']))} parts, {len(data['fwhm'])} true-line columns, "
          f"seed {args.seed}, speckle {args.speckle}\n")

    # conditioning by fall-off, rules 4 and 6 off
    raw = fixed_codes(data, rows, stages=True, **NO_LIMIT)
    raw_width = float_widths(data, rows, **NO_LIMIT)
    both = data["found"] & data["ref_found"] & (raw["width"] > 0) & (raw_width > 0) & ~data["saturated"]
    difference = raw["width"] / 16.0 - raw_width
    print("| Fall-off Fs (LSB) | Columns | Fixed against float RMS (px) | Fixed against true RMS (px) |")
    print("|---|---|---|---|")
    for low, high in FALLOFF_BANDS:
        band = both & (raw["falloff"] >= low) & (raw["falloff"] < high)
        truth_error = raw["width"][band] / 16.0 - data["fwhm"][band]
        print(f"| {low} to {high if high < 1 << 20 else 'up'} | {int(band.sum())} | {rms(difference[band]):.3f} | "
              f"{rms(truth_error):.3f} |")

    # table coarseness: the same integer samples through the exact fine inversion
    scaled = {key: value for key, value in data.items()}
    for key in ("strength", "rn", "pn", "above_lam", "below_lam"):
        scaled["ref_" + key] = data["in_" + key] / 16.0
    scaled["ref_ny_abs"] = data["in_ny_abs"] / 32768.0
    scaled["ref_row"], scaled["ref_sat"] = data["in_row"], data["in_sat"]
    exact = float_widths(scaled, rows, **NO_LIMIT)
    usable = data["found"] & (raw["width"] > 0) & (exact > 0) & (raw["falloff"] >= 32) & ~data["saturated"]
    table_error = raw["width"][usable] - 16 * exact[usable]
    print(f"\ntable and integer arithmetic against the exact inversion on the same samples, Fs >= 32: "
          f"RMS {rms(table_error):.3f} codes, mean {np.mean(table_error):+.3f}, "
          f"largest {np.max(np.abs(table_error)):.2f}, {int(usable.sum())} columns\n")

    # thresholds
    cases = [reflection_case(gap=gap) for gap in (3, 4)]
    print("| WIDTH_FALLOFF_MIN | WIDTH_MISFIT_TOL | Fixed against float RMS (px) | Pairs | Given a width | "
          "Fixed against true RMS (px) | Median error against true (px) | "
          "Reflection 3 rows below, given a width | Reflection 4 rows below |")
    print("|---|---|---|---|---|---|---|---|---|")
    clear = ~data["saturated"] & data["found"]
    for falloff_min in (16, 24, 32, 48, 64):
        for misfit_tol in (12, 16, 24, 32, 48):
            limits = dict(falloff_min=falloff_min, misfit_tol=misfit_tol)
            code = fixed_codes(data, rows, **limits)
            width = float_widths(data, rows, **limits)
            pair_rms, pairs = pair_figures(data, code, width)
            given = clear & (code > 0)
            truth_error = code[given] / 16.0 - data["fwhm"][given]
            reflected = [fixed.width_unit(widths_on=True, rows=rows, **case, **limits) for case in cases]
            print(f"| {falloff_min} | {misfit_tol} | {pair_rms:.4f} | {pairs} | "
                  f"{given.sum() / max(clear.sum(), 1):.1%} | {rms(truth_error):.3f} | "
                  f"{np.median(truth_error):+.3f} | "
                  + " | ".join(f"{np.mean(codes > 0):.1%} ({np.median(codes[codes > 0]) / 16 if np.any(codes > 0) else 0:.2f} px)"
                               for codes in reflected) + " |")
    print(f"\nstudy time {time.time() - start:.0f} s")
    return False


def width_run(args):
    start = time.time()
    data = collect_runs(args)
    rows = args.rows
    code, width = fixed_codes(data, rows, **limits(args)), float_widths(data, rows, **limits(args))
    same = np.array_equal(code[data["found"]], data["code"][data["found"]])
    print(f"widths: {args.sequences} parts of {args.frames} frames, {args.rows} x {args.cols}, seed {args.seed}, "
          f"speckle {args.speckle}, WIDTH_FALLOFF_MIN {args.falloff_min}, WIDTH_MISFIT_TOL {args.misfit_tol}")
    print(f"list widths equal to the width unit on the rebuilt samples: {'PASS' if same else 'FAIL'}")
    pair_rms, pairs = pair_figures(data, code, width)
    verdict = "PASS" if pair_rms <= 0.125 else "FAIL"
    print(f"fixed against float64 width, FWHM 2 to 8 px, both given a width: RMS {pair_rms:.4f} px over "
          f"{pairs} columns (target 0.125 px) {verdict}")
    line = data["found"]
    print(f"true-line columns with the line found: {int(line.sum())} of {len(line)}, given a width "
          f"{np.mean(code[line] > 0):.1%} (fixed), {np.mean(width[data['ref_found']] > 0):.1%} (float)\n")
    print_bands(data, code, width)
    print("\nline centre sliding over one row, noise-free")
    slide_sweep(rows, limits=limits(args))
    print("\nthe same with speckle and read noise")
    slide_sweep(rows, noisy=True, limits=limits(args))
    print(f"\nwidth run time {time.time() - start:.0f} s")
    return verdict == "FAIL" or not same


def main(args):
    return study(args) if args.run == "study" else width_run(args)
