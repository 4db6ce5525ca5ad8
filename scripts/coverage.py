#!/usr/bin/env python3
"""Line coverage of rtl/ over the simulated checks of the CI manifest, per unit and per file."""
import argparse
import collections
import glob
import os
import re
import shutil
import subprocess
import sys
import time

import run_checks

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET = 90.0

# Checks that simulate no RTL: lint, model tests, synthesis and place and route, constraint
# checks, and the planted faults, which simulate mutated copies of the RTL.
NOT_SIMULATED = {"lint", "model_pytest", "synth_pack", "crossings_check", "io_registers_check", "kernel_copies", "kept_copies",
                 "kept_copies_test",
                 "lpf_check", "planted_faults"}

MANIFESTS = ["tests/checks.txt", "tests/coverage_checks.txt"]
EXCLUSIONS = "tests/coverage_exclusions.txt"
UNITS = ["sensor", "bridge", "sdram", "core", "eth", "host", "cells", "top", "pkg"]


def missing_data(data):
    """Failures for the runs that the launcher lists in missing.txt as ending without their data.
    Every such run fails the report, including runs that are meant to fail."""
    path = os.path.join(data, "missing.txt")
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        runs = [line for line in handle.read().splitlines() if line.strip()]
    if not runs:
        return [f"{path} exists but lists no run"]
    return [f"{len(runs)} simulation runs wrote no coverage data:\n    " + "\n    ".join(runs)]


def copy_tree(tree):
    """The working tree's tracked and new files, so each build starts clean and CI builds stay apart."""
    if os.path.exists(tree):
        shutil.rmtree(tree)
    listing = subprocess.run(["git", "-C", ROOT, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             check=True, capture_output=True).stdout.decode().split("\0")
    for path in listing:
        source = os.path.join(ROOT, path)
        if not path or not os.path.isfile(source):
            continue
        os.makedirs(os.path.dirname(os.path.join(tree, path)), exist_ok=True)
        shutil.copy2(source, os.path.join(tree, path))
    os.makedirs(os.path.join(tree, "build"), exist_ok=True)


def select_checks(only, base):
    """Simulated checks of every manifest under base; a later manifest's stages follow the earlier ones."""
    checks = []
    stage_base = 0
    for manifest in MANIFESTS:
        path = os.path.join(base, manifest)
        if not os.path.exists(path):
            if manifest == MANIFESTS[0]:
                sys.exit(f"coverage: {manifest} not found")
            continue
        listed = run_checks.read_manifest(path)
        for name, timeout, command, stage in listed:
            if name in NOT_SIMULATED:
                continue
            checks.append((name, timeout, command, stage + stage_base))
        stage_base += max(check[3] for check in listed) + 1
    names = [check[0] for check in checks]
    if len(names) != len(set(names)):
        sys.exit("coverage: a check name appears twice in the manifests")
    if only:
        unknown = set(only) - set(names)
        if unknown:
            sys.exit(f"coverage: unknown checks: {' '.join(sorted(unknown))}")
        checks = [check for check in checks if check[0] in only]
    return checks


def build_only(name, checks):
    """Top-level build steps (run.sh --build) simulate nothing, their tests run in the next stage."""
    return any(check[0] == name and "--build" in check[2].split() for check in checks)


def write_manifest(checks, path, scale):
    """Each command names its check for the launchers; top-level builds start first in their stage.
    Time-outs are scaled because coverage slows every build and run, and CI has more cores."""
    with open(path, "w") as handle:
        stages = sorted({check[3] for check in checks})
        for index, stage in enumerate(stages):
            if index:
                handle.write("---\n")
            members = [check for check in checks if check[3] == stage]
            members.sort(key=lambda check: "--build" not in check[2])
            for name, timeout, command, _ in members:
                handle.write(f"{name} | {int(timeout * scale)} | export COVERAGE_CHECK={name}; {command}\n")


def read_points(path, tree):
    """Line and branch points of rtl/ files, summed over instances and parameter sets."""
    points = collections.Counter()
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            if fields.get("t") not in ("line", "branch"):
                continue
            name = fields["f"]
            if os.path.isabs(name):
                name = os.path.relpath(os.path.realpath(name), os.path.realpath(tree))
            name = os.path.normpath(name)
            if name.startswith("..") and "/rtl/" in name:
                sys.exit(f"coverage: {fields['f']} lies outside the copy of the tree")
            if not name.startswith("rtl/"):
                continue
            key = (name, fields["l"], fields.get("n", ""), fields["t"], fields.get("o", ""), fields.get("S", ""))
            points[key] += int(match.group(2))
    return points


def expand_lines(span):
    lines = []
    for part in span.split(","):
        if "-" in part:
            first, last = part.split("-")
            lines.extend(range(int(first), int(last) + 1))
        elif part:
            lines.append(int(part))
    return lines


def line_status(points):
    """A line is covered when a point that lists it was reached. The point that Verilator adds
    for the untaken side of an if without else lists no line and is left out."""
    status = {}
    for (name, _, _, _, _, span), count in points.items():
        for number in expand_lines(span):
            key = (name, number)
            status[key] = status.get(key, False) or count > 0
    return status


def point_figures(points):
    """Points reached per unit, branch sides included, as a second figure beside the lines."""
    figures = collections.defaultdict(lambda: [0, 0])
    for key, count in points.items():
        figures[unit_of(key[0])][0] += count > 0
        figures[unit_of(key[0])][1] += 1
    return figures


def read_exclusions(tree):
    """Lines left out of the second figure: 'path:first[-last] | text of the first line | reason'.
    The text must still match, so an exclusion cannot drift onto other code when the RTL changes."""
    excluded = set()
    path = os.path.join(tree, EXCLUSIONS)
    if not os.path.exists(path):
        return excluded
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = [part.strip() for part in line.split("|")]
            match = re.fullmatch(r"(rtl/\S+):(\d+)(?:-(\d+))?", parts[0])
            if len(parts) != 3 or not match or not parts[2]:
                sys.exit(f"coverage: {EXCLUSIONS}:{number}: expected 'path:first[-last] | text | reason'")
            name, first = match.group(1), int(match.group(2))
            last = int(match.group(3) or first)
            with open(os.path.join(tree, name), errors="replace") as source:
                lines = source.read().splitlines()
            if first > len(lines) or lines[first - 1].strip() != parts[1]:
                sys.exit(f"coverage: {EXCLUSIONS}:{number}: {name}:{first} no longer reads '{parts[1]}'")
            excluded.update((name, line_number) for line_number in range(first, last + 1))
    return excluded


def unit_of(name):
    parts = name.split("/")
    return parts[1] if len(parts) > 2 else "other"


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def report(status, points, rtl_files, tree, out, header):
    excluded = read_exclusions(tree)
    by_file = collections.defaultdict(lambda: [0, 0])
    for (name, _), covered in status.items():
        by_file[name][1] += 1
        by_file[name][0] += covered
    by_unit = collections.defaultdict(lambda: [0, 0])
    for name, (hit, total) in by_file.items():
        by_unit[unit_of(name)][0] += hit
        by_unit[unit_of(name)][1] += total
    hit_all = sum(hit for hit, _ in by_file.values())
    total_all = sum(total for _, total in by_file.values())
    unreached = sorted(set(rtl_files) - set(by_file))

    figures = point_figures(points)
    rows = ["| Unit | Lines | Covered | Line coverage | Points reached |", "|---|---|---|---|---|"]
    for unit in UNITS + sorted(set(by_unit) - set(UNITS)):
        if unit in by_unit:
            hit, total = by_unit[unit]
            reached, count = figures[unit]
            rows.append(f"| {unit} | {total} | {hit} | {percent(hit, total):.1f}% | {percent(reached, count):.1f}% |")
    verdict = "meets" if percent(hit_all, total_all) >= TARGET else "below"
    reached = sum(figure[0] for figure in figures.values())
    count = sum(figure[1] for figure in figures.values())
    rows.append(f"| total | {total_all} | {hit_all} | {percent(hit_all, total_all):.1f}%, {verdict} the "
                f"{TARGET:.0f}% target | {percent(reached, count):.1f}% |")
    kept = {key: covered for key, covered in status.items() if key not in excluded}
    hit_kept = sum(kept.values())
    rows.append(f"| total without the {len(status) - len(kept)} excluded lines | {len(kept)} | {hit_kept} | "
                f"{percent(hit_kept, len(kept)):.1f}% | |")
    files = ["| File | Lines | Covered | Line coverage |", "|---|---|---|---|"]
    for name in sorted(by_file):
        hit, total = by_file[name]
        files.append(f"| `{name}` | {total} | {hit} | {percent(hit, total):.1f}% |")
    for name in unreached:
        files.append(f"| `{name}` | no points | | no line points: no procedural code, or not built by any simulated check |")

    summary = "\n".join([header, "", *rows, "", *files, ""])
    with open(os.path.join(out, "summary.md"), "w") as handle:
        handle.write(summary)
    print("\n".join(rows))
    if unreached:
        print("files with no coverage points: " + " ".join(unreached))

    with open(os.path.join(out, "uncovered.txt"), "w") as handle:
        sources = {}
        for (name, number), covered in sorted(status.items()):
            if covered:
                continue
            mark = " (excluded)" if (name, number) in excluded else ""
            if name not in sources:
                with open(os.path.join(tree, name), errors="replace") as source:
                    sources[name] = source.read().splitlines()
            text = sources[name][number - 1].strip() if number <= len(sources[name]) else ""
            handle.write(f"{name}:{number}:{mark} {text}\n")
    print(f"coverage: {total_all - hit_all} uncovered lines in {os.path.join(out, 'uncovered.txt')}, "
          f"tables in {os.path.join(out, 'summary.md')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3, help="checks run side by side")
    parser.add_argument("--timeout-scale", type=float, default=4.0, help="factor on the manifest time-outs")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--only", nargs="*", help="a subset of the checks; the figures are then marked partial")
    parser.add_argument("--report-only", action="store_true", help="merge and report the data of the last run again")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    tree = os.path.join(out, "tree")
    data = os.path.join(out, "data")
    # a report of an earlier run takes the manifests of that run's copy of the tree
    checks = select_checks(args.only, tree if args.report_only else ROOT)
    names = [check[0] for check in checks]
    commit_file = os.path.join(out, "commit.txt")
    if args.report_only and os.path.exists(commit_file):
        with open(commit_file) as handle:
            commit = handle.read().strip()
    else:
        commit = subprocess.run(["git", "-C", ROOT, "describe", "--always", "--dirty"],
                                capture_output=True, text=True).stdout.strip() or "unknown"

    failures = []
    if not args.report_only:
        start = time.time()
        copy_tree(tree)
        with open(commit_file, "w") as handle:
            handle.write(commit + "\n")
        if os.path.exists(data):
            shutil.rmtree(data)
        os.makedirs(data)
        manifest = os.path.join(tree, "build", "coverage_manifest.txt")
        write_manifest(checks, manifest, args.timeout_scale)
        verilator = shutil.which("verilator")
        if not verilator or not shutil.which("verilator_coverage"):
            sys.exit("coverage: verilator or verilator_coverage not on PATH")
        environment = dict(os.environ,
                           PATH=os.path.join(tree, "scripts", "coverage_bin") + os.pathsep + os.environ["PATH"],
                           COVERAGE_VERILATOR=verilator, COVERAGE_DATA=data,
                           PYTHON=os.environ.get("PYTHON", sys.executable))
        result = subprocess.run([sys.executable, "scripts/run_checks.py", manifest, "--jobs", str(args.jobs),
                                 "--logs", os.path.join(tree, "build", "checks")], cwd=tree, env=environment)
        if result.returncode != 0:
            failures.append("a check failed (run_checks.py above)")
        print(f"coverage: checks took {time.time() - start:.0f} s")

    failures.extend(missing_data(data))
    files = {}
    for name in names:
        folder = os.path.join(data, name)
        found = sorted(os.path.join(folder, entry) for entry in os.listdir(folder)
                       if entry.endswith(".dat")) if os.path.isdir(folder) else []
        if not found and not build_only(name, checks):
            failures.append(f"{name}: no coverage data (a check that simulates nothing belongs in NOT_SIMULATED)")
        files[name] = found

    merged = os.path.join(out, "merged.dat")
    every = [path for name in names for path in files[name]]
    if not every:
        failures.append("no coverage data at all")
    else:
        subprocess.run(["verilator_coverage", "--write", merged, *every], check=True, stdout=subprocess.DEVNULL)
        points = read_points(merged, tree)
        status = line_status(points)
        rtl_files = [os.path.relpath(path, tree) for path in glob.glob(os.path.join(tree, "rtl", "**", "*.sv"),
                                                                      recursive=True)]
        scope = "all" if not args.only else f"PARTIAL, {len(names)} checks ({' '.join(names)})"
        header = (f"Line coverage of rtl/ at {commit}, `scripts/coverage.py`, {scope} simulated checks, "
                  f"{len(every)} runs")
        report(status, points, rtl_files, tree, out, header)

    if failures:
        print("coverage: FAIL, the figures above are not the whole design's")
        for failure in failures:
            print("  " + failure)
        sys.exit(1)
    if args.only:
        print("coverage: partial run, the figures cover the named checks only")


if __name__ == "__main__":
    main()
