#!/usr/bin/env python3
"""Check the LPF against the pin, bank and clock tables, the package database and the top-level ports."""
import argparse
import csv
import json
import os
import re
import sys

IO_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}


def read_csv(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def parse_lpf(path):
    locate, io_type, frequency, attributes = {}, {}, {}, {}
    problems = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
            if match:
                if match[1] in locate:
                    problems.append(f"{match[1]} located twice")
                locate[match[1]] = match[2]
                continue
            match = re.fullmatch(r'IOBUF PORT "([^"]+)" (.*);', line)
            if match:
                fields = dict(item.split("=", 1) for item in match[2].split())
                if "IO_TYPE" not in fields:
                    problems.append(f"line {number}: IOBUF without IO_TYPE")
                io_type[match[1]] = fields.get("IO_TYPE")
                attributes[match[1]] = fields
                continue
            match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz;', line)
            if match:
                frequency[match[2]] = (match[1].lower(), float(match[3]))
                continue
            if line in ("BLOCK RESETPATHS;", "BLOCK ASYNCPATHS;"):
                continue
            problems.append(f"line {number}: unparsed: {line}")
    return locate, io_type, frequency, attributes, problems


def termination_problems(attributes):
    """Every LVDS port is a sensor-head input and needs the on-chip 100 ohm across its pair."""
    return [f"{port}: LVDS input without DIFFRESISTOR=100"
            for port, fields in attributes.items()
            if fields.get("IO_TYPE") == "LVDS" and fields.get("DIFFRESISTOR") != "100"]


def top_ports(netlist, top):
    with open(netlist) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        sys.exit(f"FAIL check_lpf: {top} not in {netlist}")
    ports = []
    for name, port in design["modules"][top]["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports.append(name)
        else:
            offset = port.get("offset", 0)
            ports.extend(f"{name}[{offset + i}]" for i in range(width))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/kinabalu.lpf")
    parser.add_argument("--pins", default="constraints/pins.csv")
    parser.add_argument("--banks", default="constraints/banks.csv")
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--netlist", default="build/synth/kinabalu_top.json")
    parser.add_argument("--top", default="kinabalu_top")
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    args = parser.parse_args()

    for path in (args.lpf, args.pins, args.banks, args.clocks, args.netlist):
        if not os.path.exists(path):
            sys.exit(f"FAIL check_lpf: missing {path}")
    iodb_path = os.path.join(args.db, "ECP5", "LFE5U-85F", "iodb.json")
    if not os.path.exists(iodb_path):
        sys.exit(f"FAIL check_lpf: missing package database {iodb_path}")
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    package = iodb["packages"]["CABGA756"]

    locate, io_type, frequency, attributes, problems = parse_lpf(args.lpf)
    problems += termination_problems(attributes)
    pins = {row["port"]: row for row in read_csv(args.pins)}
    banks = {int(row["bank"]): row for row in read_csv(args.banks)}
    clocks = {row["name"]: row for row in read_csv(args.clocks)}
    ports = top_ports(args.netlist, args.top)

    # every port located with its I/O standard, nothing else located
    for port in ports:
        if port not in locate:
            problems.append(f"{port}: no LOCATE")
        if port not in io_type:
            problems.append(f"{port}: no IO_TYPE")
        if port not in pins:
            problems.append(f"{port}: not in the pin table")
    for port in locate:
        if port not in ports:
            problems.append(f"{port}: located but not a top-level port")

    # pin table agreement, package and bank checks
    used = {}
    bank_count = {}
    for port, ball in locate.items():
        row = pins.get(port)
        if row is None:
            continue
        if ball != row["ball"]:
            problems.append(f"{port}: LPF ball {ball} but pin table {row['ball']}")
        if io_type.get(port) != row["io_type"]:
            problems.append(f"{port}: LPF IO_TYPE {io_type.get(port)} but pin table {row['io_type']}")
        if ball not in package:
            problems.append(f"{port}: ball {ball} not in CABGA756")
            continue
        site = package[ball]
        info = meta[(site["row"], site["col"], site["pio"])]
        bank = info["bank"]
        bank_count[bank] = bank_count.get(bank, 0) + 1
        if str(bank) != row["bank"]:
            problems.append(f"{port}: ball {ball} is in bank {bank}, pin table says {row['bank']}")
        if bank not in banks:
            problems.append(f"{port}: bank {bank} not in the bank table")
            continue
        allowed = banks[bank]["interfaces"].split()
        if not any(port.startswith(prefix) for prefix in allowed):
            problems.append(f"{port}: bank {bank} is not planned for it ({banks[bank]['use']})")
        standard = io_type.get(port)
        if standard not in IO_VCCIO:
            problems.append(f"{port}: unknown IO_TYPE {standard}")
        elif IO_VCCIO[standard] != float(banks[bank]["vccio"]):
            problems.append(f"{port}: {standard} in a {banks[bank]['vccio']} V bank")
        claimed = [ball]
        if standard == "LVDS":
            if site["pio"] not in ("A", "C"):
                problems.append(f"{port}: LVDS on pio {site['pio']}, needs A or C")
            else:
                mate = {"A": "B", "C": "D"}[site["pio"]]
                claimed += [b for b, s in package.items()
                            if (s["row"], s["col"], s["pio"]) == (site["row"], site["col"], mate)]
        for taken in claimed:
            if taken in used:
                problems.append(f"{port}: ball {taken} already used by {used[taken]}")
            used[taken] = port
        note = row.get("note", "")
        if note.startswith("PCLK") and not info.get("function", "").startswith("PCLKT"):
            problems.append(f"{port}: clock input not on a PCLK pin")
        if note == "PLL input" and "GPLL" not in info.get("function", ""):
            problems.append(f"{port}: reference not on a PLL input pin")
    for bank, count in bank_count.items():
        if bank in banks and count > int(banks[bank]["pins"]):
            problems.append(f"bank {bank}: {count} ports for {banks[bank]['pins']} pins")

    # clocks
    for name, row in clocks.items():
        if name not in frequency:
            problems.append(f"clock {name}: no FREQUENCY")
            continue
        kind, mhz = frequency[name]
        if kind != row["kind"]:
            problems.append(f"clock {name}: FREQUENCY {kind.upper()}, table says {row['kind']}")
        if abs(mhz - float(row["mhz"])) > 1e-3:
            problems.append(f"clock {name}: {mhz} MHz in the LPF, {row['mhz']} MHz in the table")
    for name in frequency:
        if name not in clocks:
            problems.append(f"clock {name}: FREQUENCY not in the clock table")

    if problems:
        for problem in problems:
            print("check_lpf:", problem)
        sys.exit(f"FAIL check_lpf: {len(problems)} problems")
    print(f"PASS check_lpf: {len(ports)} ports, {len(clocks)} clocks")


if __name__ == "__main__":
    main()
