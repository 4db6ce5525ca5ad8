#!/usr/bin/env python3
"""Check in a synthesized netlist that every kept copy flop of the listed sources still has its twin."""
import argparse
import collections
import json
import sys

# Sources whose kept flops are copies placed apart on purpose. A copy has the same clock, data,
# enable and reset inputs as its original, so after synthesis each must share them with at least
# one other flop. A copy without a twin means synthesis merged the original into it.
SOURCES = [
    "rtl/bridge/bridge_reader.sv",
    "rtl/bridge/frame_bridge.sv",
    "rtl/core/hessian_front.sv",
    "rtl/sensor/sensor_aligner.sv",
    "rtl/sensor/sensor_link.sv",
]
PINS = ("CLK", "DI", "M", "CE", "LSR")


def top_module(netlist):
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"check_kept_copies: expected one top module, found {len(tops)}")
    return tops[0]


def from_source(path, name):
    """True when path names the source file name, relative or under any folder."""
    return path == name or path.endswith("/" + name)


def inputs(cell):
    return tuple(tuple(cell["connections"].get(pin, [])) for pin in PINS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/synth/kinabalu_top.json")
    parser.add_argument("--sources", nargs="+", default=SOURCES)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = top_module(json.load(handle))

    flops = [cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF"]
    sharing = collections.Counter(inputs(cell) for cell in flops)

    kept = collections.Counter()
    alone = collections.Counter()
    for cell in flops:
        attributes = cell.get("attributes", {})
        source = attributes.get("src", "").split("|")[0]
        path = source.split(":")[0]
        if "keep" not in attributes or not any(from_source(path, name) for name in args.sources):
            continue
        kept[source] += 1
        if sharing[inputs(cell)] < 2:
            alone[source] += 1

    status = 0
    for source in sorted(kept):
        verdict = "FAIL" if alone[source] else "ok"
        print(f"{verdict} {source}: {kept[source]} kept flops, {alone[source]} without a twin")
        if alone[source]:
            status = 1
    for name in args.sources:
        if not any(from_source(source.split(":")[0], name) for source in kept):
            print(f"FAIL {name}: no kept flops found")
            status = 1
    print(f"kept copies: {sum(kept.values())} kept flops, {sum(alone.values())} without a twin")
    return status


if __name__ == "__main__":
    sys.exit(main())
