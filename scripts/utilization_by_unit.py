#!/usr/bin/env python3
"""Cells of the synthesized or the packed and routed design, counted per unit of the top level."""
import argparse
import collections
import json
import re
import sys

# row label and top-level instances, generate indices dropped ("" is the top module's own cells)
UNITS = [
    ("Sensor receiver", ["sensor"]),
    ("Link monitor, sensor FIFO guard", ["sensor_monitor", "sensor_guard"]),
    ("Sensor FIFO", ["sensor_fifo"]),
    ("Frame bridge", ["bridge"]),
    ("SDRAM channel a", ["channel_a"]),
    ("SDRAM channel b", ["channel_b"]),
    ("SDRAM channel c", ["channel_c"]),
    ("SDRAM channel d", ["channel_d"]),
    ("Core FIFO", ["core_fifo"]),
    ("Hessian front", ["core.u_front"]),
    ("Peak lanes and solver", ["core.u_back"]),
    ("Line core, own logic", ["core"]),
    ("Trace", ["core_trace"]),
    ("Profile output", ["profile_out"]),
    ("PHY receive status", ["eth_receive", "rx_link_sync"]),
    ("Host bridge, USB pads", ["host", "host_alive_sync", "usb_pad"]),
    ("Register file", ["registers"]),
    ("Domain links", ["mem_link", "sensor_link", "eth_link", "link_up_sync"]),
    ("Clocks, resets, top level", ["plls", "ref_reset", "mem_reset", "core_reset", "eth_reset",
                                   "sensor_reset", "host_reset", "eth_rx_reset", "sensor_stat_reset",
                                   "host_toggler", "host_monitor", "eth_rx_monitor", "phy_start",
                                   "button_sync", ""]),
]
UNIT_OF = {instance: label for label, instances in UNITS for instance in instances}

COLUMNS = [("lut", "LUT4"), ("carry", "CCU2C"), ("ram", "DPR16X4"), ("sites", "LUT sites"),
           ("flop", "Flops"), ("ebr", "DP16KD"), ("dsp", "MULT18X18D")]

# cells that hold no LUT, flop, block RAM or multiplier
OTHER_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "IDDRX1F", "IDDRX2F", "ODDRX1F", "DELAYF", "DELAYG",
               "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "DCCA"}
# Yosys scope records, not device cells
IGNORED_TYPES = {"$scopeinfo"}

NEXTPNR_CARRY = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")


class InputError(Exception):
    pass


def classify(cell):
    """Counts one cell adds, by column, with the hidden columns used in the checks."""
    kind = cell["type"]
    if kind == "LUT4":
        return {"lut": 1, "sites": 1}
    if kind == "CCU2C":
        return {"carry_half": 2, "sites": 2}
    if kind == "TRELLIS_DPR16X4":
        return {"ram": 1, "sites": 6}
    if kind == "TRELLIS_COMB":
        # a packed LUT site: a LUT4, one half of a CCU2C, or part of a DPR16X4
        mode = cell.get("parameters", {}).get("MODE", "LOGIC")
        if mode == "LOGIC":
            return {"lut": 1, "sites": 1}
        if mode == "CCU2":
            return {"carry_half": 1, "sites": 1}
        if mode == "DPRAM":
            return {"ram_read": 1, "sites": 1}
        if mode == "RAMW_BLOCK":
            return {"ram_write": 1, "sites": 1}
        raise InputError("TRELLIS_COMB in mode %s" % mode)
    if kind == "TRELLIS_RAMW":
        return {"ram": 1}
    if kind == "TRELLIS_FF":
        return {"flop": 1}
    if kind == "DP16KD":
        return {"ebr": 1}
    if kind == "MULT18X18D":
        return {"dsp": 1}
    if kind in OTHER_TYPES:
        return {"other": 1}
    if kind in IGNORED_TYPES:
        return {}
    raise InputError("unknown cell type %s" % kind)


def instance_of(name):
    """Top-level instance of a cell name, or "" for a cell of the top module itself."""
    parts = name.split("$")[0].split(".")
    if len(parts) == 1:
        return ""
    first = re.sub(r"\[\d+\]$", "", parts[0])
    second = first + "." + parts[1]
    return second if second in UNIT_OF else first


def nearest_named(start, neighbours):
    seen, frontier = {start}, [start]
    while frontier:
        step = []
        for current in frontier:
            for other in sorted(neighbours[current] - seen):
                if not NEXTPNR_CARRY.match(other):
                    return other
                seen.add(other)
                step.append(other)
        frontier = step
    return None


def carry_owners(cells):
    """Instance of each carry cell nextpnr inserted, taken from the nearest named cell of its chain."""
    links = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB":
            for port in ("FCI", "FCO"):
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        links[bit].append(name)
    neighbours = collections.defaultdict(set)
    for names in links.values():
        for name in names:
            neighbours[name].update(other for other in names if other != name)

    owners = {}
    for name in cells:
        if NEXTPNR_CARRY.match(name):
            named = nearest_named(name, neighbours)
            if named is None:
                raise InputError("carry cell %s has no named cell in its chain" % name)
            owners[name] = instance_of(named)
    return owners


def design_totals(cells):
    """Whole-design counts by column, from the cell types alone."""
    kinds = collections.Counter(cell["type"] for cell in cells.values())
    modes = collections.Counter(cell.get("parameters", {}).get("MODE", "LOGIC")
                                for cell in cells.values() if cell["type"] == "TRELLIS_COMB")
    if modes["CCU2"] % 2:
        raise InputError("the design has %d carry halves, not whole CCU2C" % modes["CCU2"])
    return {
        "lut": kinds["LUT4"] + modes["LOGIC"],
        "carry": kinds["CCU2C"] + modes["CCU2"] // 2,
        "ram": kinds["TRELLIS_DPR16X4"] + kinds["TRELLIS_RAMW"],
        "sites": kinds["LUT4"] + 2 * kinds["CCU2C"] + 6 * kinds["TRELLIS_DPR16X4"] + kinds["TRELLIS_COMB"],
        "flop": kinds["TRELLIS_FF"],
        "ebr": kinds["DP16KD"],
        "dsp": kinds["MULT18X18D"],
        "other": sum(kinds[kind] for kind in OTHER_TYPES),
    }


def read_log(path):
    """Whole-design counts by column from a nextpnr log or a Yosys statistics report."""
    with open(path) as handle:
        text = handle.read()
    if "Device utilisation:" in text:
        section = text.split("Device utilisation:")[-1].split("\n\n")[0]
        found = dict(re.findall(r"^Info:\s+(\w+):\s+(\d+)/", section, re.M))
        names = {"sites": "TRELLIS_COMB", "flop": "TRELLIS_FF", "ebr": "DP16KD", "dsp": "MULT18X18D"}
    elif "=== kinabalu_top ===" in text:
        section = re.split(r"\n(?:===|End of)", text.split("=== kinabalu_top ===")[-1])[0]
        found = {kind: count for count, kind in re.findall(r"^\s+(\d+)\s+([\w$]+)\s*$", section, re.M)}
        names = {"lut": "LUT4", "carry": "CCU2C", "ram": "TRELLIS_DPR16X4", "flop": "TRELLIS_FF",
                 "ebr": "DP16KD", "dsp": "MULT18X18D"}
    else:
        raise InputError("%s has neither nextpnr's device utilisation nor Yosys statistics of kinabalu_top"
                         % path)
    missing = [kind for kind in names.values() if kind not in found]
    if missing:
        raise InputError("%s does not list %s" % (path, ", ".join(missing)))
    return {column: int(found[kind]) for column, kind in names.items()}


def unit_counts(counts, label, packed):
    """Folds a unit's hidden columns into the table's, checking that they fit together."""
    if counts["carry_half"] % 2:
        raise InputError("%s has %d carry halves, not whole CCU2C" % (label, counts["carry_half"]))
    counts["carry"] = counts["carry_half"] // 2
    if packed and (counts["ram_read"] != 4 * counts["ram"] or counts["ram_write"] != 2 * counts["ram"]):
        raise InputError("%s has %d RAM read and %d RAM write LUT sites for %d DPR16X4"
                         % (label, counts["ram_read"], counts["ram_write"], counts["ram"]))
    return counts


def count(path, log):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name in ("kinabalu_top", "top") if name in modules]
    if len(tops) != 1:
        raise InputError("%s has %s of the modules kinabalu_top and top" % (path, "both" if tops else "neither"))
    cells = modules[tops[0]]["cells"]
    if not any(cell["type"] in ("LUT4", "TRELLIS_COMB") for cell in cells.values()) \
            or not any(cell["type"] == "TRELLIS_FF" for cell in cells.values()):
        raise InputError("%s has no LUT or no flop in %s" % (path, tops[0]))
    packed = any(cell["type"] == "TRELLIS_COMB" for cell in cells.values())

    # per unit
    owners = carry_owners(cells) if packed else {}
    units = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    for name, cell in cells.items():
        instance = owners.get(name, instance_of(name))
        if instance in UNIT_OF:
            units[UNIT_OF[instance]].update(classify(cell))
        else:
            unknown[instance.split(".")[0]] += 1
    if unknown:
        raise InputError("cells of instances in no unit: %s"
                         % ", ".join("%s (%d)" % item for item in sorted(unknown.items())))
    for label, _ in UNITS:
        unit_counts(units[label], label, packed)

    # totals
    design = design_totals(cells)
    faults = []
    for column, heading in COLUMNS + [("other", "other cells")]:
        summed = sum(units[label][column] for label, _ in UNITS)
        if summed != design[column]:
            faults.append("%s: units sum to %d, the design has %d" % (heading, summed, design[column]))
    if log:
        for column, value in read_log(log).items():
            if value != design[column]:
                faults.append("%s: %s says %d, the netlist has %d"
                              % (dict(COLUMNS)[column], log, value, design[column]))
    if faults:
        raise InputError("totals do not match: " + "; ".join(faults))
    return packed, len(cells), len(owners), units, design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="build/synth/kinabalu_top.json or a routed.json")
    parser.add_argument("--log", help="nextpnr.log or Yosys statistics whose totals must match")
    parser.add_argument("--caption", help="run named in the table's caption (default: the netlist path)")
    args = parser.parse_args()

    try:
        packed, cell_count, inserted, units, design = count(args.netlist, args.log)
    except (InputError, OSError, ValueError, KeyError) as error:
        print("utilization_by_unit: FAIL %s" % error, file=sys.stderr)
        return 1

    print(".. list-table:: Cells per unit, %s (generated by scripts/utilization_by_unit.py)"
          % (args.caption or args.netlist))
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    for _, heading in COLUMNS:
        print("     - %s" % heading)
    for label, instances in UNITS + [("Total", [])]:
        counts = units[label] if instances else design
        names = [name for name in instances if name]
        shown = " (%s)" % ", ".join("``%s``" % name for name in names) if 0 < len(names) <= 4 else ""
        print("   * - %s%s" % (label, shown))
        for column, _ in COLUMNS:
            print("     - {:,}".format(counts[column]))

    print("utilization_by_unit: %s, %s netlist of %d cells, unit sums equal the design totals%s"
          % (args.netlist, "packed" if packed else "synthesized", cell_count,
             " and those of %s" % args.log if args.log else ""), file=sys.stderr)
    if packed:
        print("utilization_by_unit: %d carry halves inserted by nextpnr counted with their chains" % inserted,
              file=sys.stderr)
    print("utilization_by_unit: %d I/O and clock cells not in the table" % design["other"], file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
