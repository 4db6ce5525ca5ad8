#!/usr/bin/env python3
"""Summary of nextpnr router2 congestion heatmaps (--router2-heatmap PREFIX): the tile rows and
blocks with the most overuse, and the nets that carry it grouped by hierarchy, for one iteration.

usage: heatmap_summary.py PREFIX [--iteration N] [--depth D] [--top K]

The coordinate file holds one line per tile column x and one value per tile row y. Net names are
grouped after their bit indices and the suffixes that Yosys and nextpnr add are dropped."""
import argparse
import collections
import csv
import glob
import re
import sys


def latest_iteration(prefix):
    found = [int(m.group(1)) for m in (re.search(r"_(\d+)\.csv$", path)
                                       for path in glob.glob(prefix + "_congestion_by_coordinate_*.csv")) if m]
    if not found:
        sys.exit(f"heatmap_summary: no {prefix}_congestion_by_coordinate_*.csv")
    return max(found)


def read_grid(path):
    grid = []
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            try:
                grid.append([int(value) for value in row if value != ""])
            except ValueError:
                sys.exit(f"heatmap_summary: {path}:{number}: not a row of whole numbers")
    if not grid:
        sys.exit(f"heatmap_summary: {path} is empty")
    return grid


def read_nets(path):
    nets = []
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            if len(row) != 2 or not row[1].isdigit():
                sys.exit(f"heatmap_summary: {path}:{number}: expected 'net,count'")
            nets.append((row[0], int(row[1])))
    return nets


def group_name(net, depth):
    name = re.sub(r"\[\d+\]", "[]", net)
    name = re.sub(r"_(TRELLIS|CCU2C|LUT4|DP16KD|MULT18X18D|ALU54B|PFUMX|L6MUX21)\w*", "", name)
    return ".".join(name.split(".")[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("--iteration", type=int)
    parser.add_argument("--depth", type=int, default=5)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    iteration = args.iteration or latest_iteration(args.prefix)

    grid = read_grid(f"{args.prefix}_congestion_by_coordinate_{iteration}.csv")
    total = sum(map(sum, grid))
    by_y = collections.Counter()
    blocks = collections.Counter()
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            by_y[y] += value
            blocks[(x // 16 * 16, y // 8 * 8)] += value
    print(f"iteration {iteration}: overuse {total} over {len(grid)} x {max(map(len, grid))} tiles")
    print("tile rows y with the most overuse: "
          + ", ".join(f"{y} ({value})" for y, value in by_y.most_common(args.top)))
    print("16 x 8 tile blocks (x, y) with the most overuse: "
          + ", ".join(f"({x},{y}) {value}" for (x, y), value in blocks.most_common(args.top)))

    nets = read_nets(f"{args.prefix}_congestion_by_net_{iteration}.csv")
    groups = collections.Counter()
    for net, value in nets:
        groups[group_name(net, args.depth)] += value
    net_total = sum(groups.values())
    print(f"nets grouped to depth {args.depth}, share of {net_total}:")
    for name, value in groups.most_common(args.top):
        print(f"  {100.0 * value / net_total:5.1f}%  {name}")


if __name__ == "__main__":
    main()
