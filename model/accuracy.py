#!/usr/bin/env python3
"""Accuracy of the fixed-point core against float64 and against the true line."""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from kinabalu_model import fixed, generator, reference   # noqa: E402
from kinabalu_model.generator import compose, straight    # noqa: E402
import release_model                                       # noqa: E402

ANGLES = tuple(range(0, 61, 10))
MATCH = 0.25        # a fixed and a float candidate closer than this are the same peak
HIT = 1.0           # a candidate closer than this to the true row finds the line
NEAR = 1.5          # candidates closer than this to the true row belong to the line


def run_sequence(job):
    index, angle, frames, rows, cols, seed, revision = job
    rng = np.random.default_rng([seed, index])
    cfg = fixed.package_config()
    core = fixed.LineCore(cols, rows, cfg)
    ref = reference.ReferenceCore(cols, rows, cfg=cfg)
    release = release_model.load(revision).LineCore(cols, rows) if revision else None
    records = []
    for number, scene in enumerate(generator.sequence(rng, frames, rows, cols, angle=angle)):
        stages = core.process(scene.frame, stages=True)
        lists = stages["lists"]
        same = None
        if release is not None:
            old = release.process(scene.frame, stages=True)
            same = np.array_equal(old["profile"], stages["profile"]) and all(
                np.array_equal(getattr(old["lists"], name), getattr(lists, name))
                for name in ("count", "row", "strength", "rn", "pn"))
        records.append(dict(same=same,
            sequence=index, frame=number, angle=angle, truth=scene.truth,
            reflection=scene.reflection, corner=scene.corner,
            fixed=stages["profile"] / 256.0, float=ref.process(scene.frame),
            list_position=fixed.solve(lists), list_strength=lists.strength, list_count=lists.count,
        ))
    return records


def positions(profile):
    return np.where(profile == fixed.POSITION_EMPTY / 256.0, np.nan, profile)


def matched_offsets(records):
    """Fixed minus float position over candidates found by both."""
    diffs, unmatched, total = [], 0, 0
    for record in records:
        fixed_pos, float_pos = positions(record["fixed"]), record["float"]
        for rank in range(4):
            value = fixed_pos[:, rank:rank + 1]
            gap = np.abs(value - float_pos)
            gap = np.where(np.isnan(gap), np.inf, gap)
            best = np.argmin(gap, axis=1)
            nearest = float_pos[np.arange(len(best)), best]
            ok = ~np.isnan(value[:, 0]) & (gap.min(axis=1) < MATCH)
            diffs.append((value[:, 0] - nearest)[ok])
            total += np.sum(~np.isnan(value[:, 0]))
            unmatched += np.sum(~np.isnan(value[:, 0]) & ~ok)
    diffs = np.concatenate(diffs)
    return np.sqrt(np.mean(diffs ** 2)), len(diffs), unmatched, total


def line_columns(record):
    return ~np.isnan(record["truth"]) & ~record["corner"]


def ranked_first(records, key):
    hits = total = absent = 0
    for record in records:
        use = record["reflection"] & ~record["corner"]
        profile = positions(record[key]) if key == "fixed" else record[key]
        near = np.abs(profile - record["truth"][:, None]) < HIT
        hits += np.sum(use & near[:, 0])
        absent += np.sum(use & ~near.any(axis=1))
        total += np.sum(use)
    return hits / max(total, 1), total, absent


def reranked_first(records, weight):
    """Reflection share for another rank_weight, ranking the stored fixed-point lists again."""
    hits = total = 0
    by_sequence = {}
    for record in records:
        by_sequence.setdefault(record["sequence"], []).append(record)
    cfg = fixed.package_config()
    trial = fixed.with_config(cfg, rank_weight=weight)
    for group in by_sequence.values():
        yprev = np.full(len(group[0]["truth"]), fixed.POSITION_EMPTY, dtype=np.int64)
        for record in sorted(group, key=lambda item: item["frame"]):
            lists = fixed.PeakLists.empty(len(yprev))
            lists.count = record["list_count"]
            lists.strength = record["list_strength"]
            # rank() solves the positions itself, so hand it lists whose solve gives the stored ones
            lists.row = (record["list_position"] + 128) // 256
            lists.rn = -(record["list_position"] - 256 * lists.row)
            lists.pn = np.full_like(lists.rn, 256)
            profile, yprev = fixed.rank(lists, yprev, trial)
            use = record["reflection"] & ~record["corner"]
            first = np.where(profile[:, 0] == fixed.POSITION_EMPTY, np.nan, profile[:, 0] / 256.0)
            hits += np.sum(use & (np.abs(first - record["truth"]) < HIT))
            total += np.sum(use)
    return hits / max(total, 1)


def truth_errors(records, key, angle):
    errors, found, columns, single = [], 0, 0, 0
    for record in records:
        if record["angle"] != angle:
            continue
        use = line_columns(record)
        profile = positions(record[key]) if key == "fixed" else record[key]
        gap = profile - record["truth"][:, None]
        near = np.abs(np.where(np.isnan(gap), np.inf, gap))
        best = np.argmin(near, axis=1)
        error = gap[np.arange(len(best)), best]
        hit = use & (near.min(axis=1) < HIT)
        errors.append(error[hit])
        found += np.sum(hit)
        columns += np.sum(use)
        single += np.sum(use & (np.sum(near < NEAR, axis=1) == 1))
    errors = np.concatenate(errors)
    return dict(rms=np.sqrt(np.mean(errors ** 2)), mean=np.mean(errors),
                found=found / columns, single=single / columns, columns=columns)


def directed_half_row(rows, cols, noisy):
    """Horizontal line with a section of sigma 1 at row 60.5 (scaled to the frame)."""
    rng = np.random.default_rng(5)
    centre = 60.5 * rows / 128 if rows != 128 else 60.5
    line = straight(centre, 0, cols, 800, width=1.0)
    frame = compose([line], rows, cols, rng, read_noise=2.0 if noisy else 0.0, speckle=0.2 if noisy else 0.0)
    core = fixed.LineCore(cols, rows)
    stages = core.process(frame, stages=True)
    ref = reference.ReferenceCore(cols, rows)
    ref_lists = ref.lists(frame)
    return (np.bincount(stages["lists"].count, minlength=5), np.bincount(ref_lists.count, minlength=5),
            np.mean(np.abs(stages["profile"][:, 0] / 256.0 - centre)))


def summary(records, label):
    rms, matched, unmatched, total = matched_offsets(records)
    share_fixed, columns, absent = ranked_first(records, "fixed")
    share_float, _, _ = ranked_first(records, "float")
    frames = len(records)
    print(f"| {label} | {frames} | {rms:.4f} | {matched} | {unmatched / total:.4%} | "
          f"{share_fixed:.2%} | {share_float:.2%} | {columns} | {absent / max(columns, 1):.2%} |")


def release_run(args):
    revision = None if args.release == "none" else args.release
    jobs = [(index, ANGLES[index % len(ANGLES)], args.frames, args.rows, args.cols, args.seed, revision)
            for index in range(args.sequences * len(ANGLES))]
    with Pool(args.workers) as pool:
        records = [record for batch in pool.map(run_sequence, jobs) for record in batch]
    cfg = fixed.package_config()
    print(f"config: thresh {cfg.thresh}, nymin {cfg.nymin:#06x}, rank_weight {cfg.rank_weight}")
    print(f"frames: {len(records)} of {args.rows} x {args.cols}, "
          f"{len(jobs)} sequences of {args.frames}, seed {args.seed}\n")
    same = sum(record["same"] for record in records) if revision else 0
    if revision:
        print(f"positions, ranks and list entries equal to the model of {revision}: "
              f"{same} of {len(records)} frames {'PASS' if same == len(records) else 'FAIL'}\n")
    failed = bool(revision) and same != len(records)

    print("| Set | Frames | RMS fixed - float (px) | Matched | Unmatched | "
          "Reflection first, fixed | Reflection first, float | Reflection columns | Line not found, fixed |")
    print("|---|---|---|---|---|---|---|---|---|")
    summary(records, "all")
    summary([r for r in records if r["sequence"] % 2 == 0], "even sequences")
    summary([r for r in records if r["sequence"] % 2 == 1], "odd sequences")

    print("\n| Angle (deg) | Columns | Fixed RMS (px) | Fixed mean | Float RMS (px) | Float mean | "
          "Found, fixed | One candidate, fixed | One candidate, float |")
    print("|---|---|---|---|---|---|---|---|---|")
    for angle in ANGLES:
        f = truth_errors(records, "fixed", angle)
        r = truth_errors(records, "float", angle)
        print(f"| {angle} | {f['columns']} | {f['rms']:.4f} | {f['mean']:+.4f} | {r['rms']:.4f} | "
              f"{r['mean']:+.4f} | {f['found']:.2%} | {f['single']:.2%} | {r['single']:.2%} |")

    print("\n| rank_weight | Reflection first, fixed |")
    print("|---|---|")
    for weight in args.sweep:
        print(f"| {weight} | {reranked_first(records, weight):.2%} |")

    print("\n| Row 60.5 line | List counts 0..4, fixed | List counts 0..4, float | Mean abs error, fixed (px) |")
    print("|---|---|---|---|")
    for noisy in (False, True):
        counts_fixed, counts_float, error = directed_half_row(args.rows, args.cols, noisy)
        print(f"| {'speckle and noise' if noisy else 'noise-free'} | {counts_fixed.tolist()} | "
              f"{counts_float.tolist()} | {error:.4f} |")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", choices=("release", "widths", "study"), default="release",
                        help="release 1.0 offset and ranking run, width run, or conditioning study")
    parser.add_argument("--sequences", type=int, default=8, help="sequences per angle (release) or in all")
    parser.add_argument("--frames", type=int, default=6, help="frames per sequence")
    parser.add_argument("--rows", type=int, default=128)
    parser.add_argument("--cols", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=2600)
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--sweep", type=int, nargs="*", default=[16, 32, 64, 96, 128, 192, 255],
                        help="rank_weight values to rank again for the reflection share")
    parser.add_argument("--speckle", type=float, default=0.2, help="speckle contrast of the width scenes")
    parser.add_argument("--falloff-min", type=int, default=fixed.WIDTH_FALLOFF_MIN,
                        help="WIDTH_FALLOFF_MIN in place of the package value")
    parser.add_argument("--misfit-tol", type=int, default=fixed.WIDTH_MISFIT_TOL,
                        help="WIDTH_MISFIT_TOL in place of the package value")
    parser.add_argument("--release", default=release_model.RELEASE,
                        help="git revision of the release 1.0 model to compare with, or none")
    args = parser.parse_args()
    if args.run == "release":
        failed = release_run(args)
    else:
        import width_accuracy
        failed = width_accuracy.main(args)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
