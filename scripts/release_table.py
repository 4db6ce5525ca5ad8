#!/usr/bin/env python3
"""Gather the routed seeds of a release run into one table and apply the release rule."""
import argparse
import os
import re
import sys

CLOCK_ROW = re.compile(r"^\| (\S+) \| `[^`]*` \| ([0-9.]+) \| ([0-9.]+) \| (-?[0-9.]+) \| (met|MISSED) \|$")
PNR_LINE = re.compile(r"^pnr: (\d+) of (\d+) clocks met, (\d+) hold violations(, FAILED)?$")
CROSSINGS_LINE = re.compile(r"^crossings: (\d+) passed, (\d+) failed$")
IO_LINE = re.compile(r"^io_registers: (\d+) of (\d+) budgeted pins have every register in the I/O cell$")


def last_match(path, pattern):
    if not os.path.exists(path):
        return None
    found = None
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                found = match
    return found


def read_seed(folder):
    """Clock rows, the pnr line, crossings and I/O registers of one seed, with its faults."""
    seed = {"clocks": {}, "faults": []}
    summary = os.path.join(folder, "summary.md")
    if not os.path.exists(summary):
        seed["faults"].append("no summary.md")
        return seed
    with open(summary) as handle:
        for line in handle:
            match = CLOCK_ROW.match(line.rstrip("\n"))
            if match:
                name, target, achieved, slack, result = match.groups()
                seed["clocks"][name] = (float(target), float(achieved), float(slack), result)
    if not seed["clocks"]:
        seed["faults"].append("summary.md has no clock rows")

    pnr = last_match(summary, PNR_LINE)
    if pnr is None:
        seed["faults"].append("summary.md has no 'pnr:' line")
    else:
        met, total, hold = (int(value) for value in pnr.groups()[:3])
        seed["met"] = met == total and total == len(seed["clocks"]) and total > 0
        seed["hold"] = hold
        if hold:
            seed["faults"].append("%d hold violations" % hold)
        if met != total:
            seed["faults"].append("%d of %d clocks met" % (met, total))

    crossings = last_match(os.path.join(folder, "crossings.txt"), CROSSINGS_LINE)
    if crossings is None:
        seed["faults"].append("no crossings result")
    else:
        seed["crossings"] = "%s of %d" % (crossings.group(1), int(crossings.group(1)) + int(crossings.group(2)))
        if int(crossings.group(2)):
            seed["faults"].append("%s crossings failed" % crossings.group(2))

    io = last_match(os.path.join(folder, "io_registers.txt"), IO_LINE)
    if io is None:
        seed["faults"].append("no I/O register result")
    else:
        seed["io"] = "%s of %s" % io.groups()
        if io.group(1) != io.group(2):
            seed["faults"].append("I/O registers %s of %s" % io.groups())
    return seed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/pnr")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--out", default="build/release/seeds.md")
    args = parser.parse_args()

    if args.committed not in args.seeds:
        sys.exit("release_table: the committed seed %d is not among %s" % (args.committed, args.seeds))

    seeds = {number: read_seed(os.path.join(args.runs, "seed%d" % number)) for number in args.seeds}
    clocks = sorted({name for seed in seeds.values() for name in seed["clocks"]})

    lines = ["| Clock | Target (MHz) | " + " | ".join("Seed %d%s" % (n, " (committed)" if n == args.committed else "")
                                                  for n in args.seeds) + " |",
             "|---|---|" + "---|" * len(args.seeds)]
    for name in clocks:
        targets = {seed["clocks"][name][0] for seed in seeds.values() if name in seed["clocks"]}
        cells = []
        for number in args.seeds:
            row = seeds[number]["clocks"].get(name)
            if row is None:
                cells.append("absent")
                seeds[number]["faults"].append("no row for %s" % name)
            else:
                margin = 100.0 * (row[1] / row[0] - 1.0)
                cells.append("%.2f (%+.1f%%)%s" % (row[1], margin, "" if row[3] == "met" else " missed"))
        lines.append("| %s | %s | %s |" % (name, "/".join("%.2f" % t for t in sorted(targets)), " | ".join(cells)))
    for label, key in (("Hold violations", "hold"), ("Crossings", "crossings"), ("I/O registers", "io")):
        lines.append("| %s | | %s |" % (label, " | ".join(str(seeds[n].get(key, "absent")) for n in args.seeds)))

    clean = [n for n in args.seeds if not seeds[n]["faults"] and seeds[n].get("met")]
    verdict = args.committed in clean and len(clean) >= 2
    lines.append("")
    for number in args.seeds:
        faults = seeds[number]["faults"]
        lines.append("- seed %d: %s" % (number, "every clock met, hold clean" if not faults else "; ".join(faults)))
    lines.append("")
    lines.append("release: %s (committed seed %d %s, %d of %d seeds clean)"
                 % ("pass" if verdict else "FAIL", args.committed,
                    "clean" if args.committed in clean else "not clean", len(clean), len(args.seeds)))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
