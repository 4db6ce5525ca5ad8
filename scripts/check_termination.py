#!/usr/bin/env python3
"""Check in a routed bitstream config that every LVDS pair of the pin table has its 100 ohm on chip."""
import argparse
import csv
import re
import sys


def lvds_sites(pins_path):
    """Port by (row, col, pio) of each LVDS port in the pin table."""
    sites = {}
    with open(pins_path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row["io_type"] != "LVDS":
                continue
            match = re.fullmatch(r"R(\d+)C(\d+)([A-D])", row["site"])
            if not match:
                raise ValueError(f"{row['port']}: site {row['site']} not understood")
            sites[(int(match[1]), int(match[2]), match[3])] = row["port"]
    return sites


def resistors(config_path):
    """DIFFRESISTOR value by (row, col, pio). A left or right pio's setting sits in the PIC tile one row below it."""
    found = {}
    tile = None
    with open(config_path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("."):
                match = re.fullmatch(r"\.tile \S*R(\d+)C(\d+):PIC[LR]1\S*", line)
                tile = (int(match[1]) - 1, int(match[2])) if match else None
                continue
            match = re.fullmatch(r"enum: PIO([A-D])\.DIFFRESISTOR (\S+)", line)
            if match:
                if tile is None:
                    raise ValueError(f"DIFFRESISTOR outside a left or right PIC tile: {line}")
                found[(tile[0], tile[1], match[1])] = match[2]
    return found


def problems(sites, found):
    return [f"{port}: DIFFRESISTOR {found.get(site, 'OFF')} at R{site[0]}C{site[1]}{site[2]}"
            for site, port in sorted(sites.items(), key=lambda item: item[1])
            if found.get(site) != "100"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--pins", default="constraints/pins.csv")
    args = parser.parse_args()
    try:
        sites = lvds_sites(args.pins)
        found = resistors(args.config)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL check_termination: {error}")
    if not sites:
        sys.exit("FAIL check_termination: no LVDS port in the pin table")
    missing = problems(sites, found)
    for problem in missing:
        print("check_termination:", problem)
    if missing:
        sys.exit(f"FAIL check_termination: {len(missing)} of {len(sites)} LVDS pairs unterminated")
    print(f"PASS check_termination: {len(sites)} LVDS pairs with DIFFRESISTOR 100")


if __name__ == "__main__":
    main()
