#!/usr/bin/env python3
"""Checks that every netlist net the netlist top reads has a driver: check_probes.py JSON NETLIST_TOP_SV"""
import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_probes.py NETLIST_JSON NETLIST_TOP_SV")
    design = json.load(open(sys.argv[1]))
    top = design["modules"].get("kinabalu_top")
    if top is None:
        sys.exit("FAIL check_probes: no module kinabalu_top in the netlist")

    # probes are the netlist.<name>[<bits>] references of the netlist top, escaped names included
    text = open(sys.argv[2]).read()
    pattern = r"\bnetlist\.(?:\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*))(?:\[(\d+)(?::(\d+))?\])?"
    probes = sorted(set(re.findall(pattern, text)))
    if not probes:
        sys.exit("FAIL check_probes: no netlist.<name> reference found")

    # Flattening can leave a signal's name on a net whose driver was merged into a copy, and
    # such a net reads zero in simulation
    driven = set()
    for cell in top["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) in ("output", "inout"):
                driven.update(bit for bit in bits if isinstance(bit, int))
    for port in top["ports"].values():
        if port["direction"] in ("input", "inout"):
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))

    failed = False
    for escaped, plain, high, low in probes:
        name = escaped or plain
        label = name + (f"[{high}:{low}]" if low else f"[{high}]" if high else "")
        net = top["netnames"].get(name)
        if net is None:
            print(f"probe {label}: not in the netlist")
            failed = True
            continue
        offset = net.get("offset", 0)
        if high:
            indexes = range(int(low or high) - offset, int(high) - offset + 1)
        else:
            indexes = range(len(net["bits"]))
        if not indexes or indexes[0] < 0 or indexes[-1] >= len(net["bits"]):
            print(f"probe {label}: outside the net's {len(net['bits'])} bits")
            failed = True
            continue
        bits = [net["bits"][index] for index in indexes]
        loose = [index for index, bit in zip(indexes, bits) if not (isinstance(bit, int) and bit in driven)
                 and bit not in ("0", "1")]
        if loose:
            print(f"probe {label}: bits {loose[:8]} of {len(net['bits'])} have no driver")
            failed = True
        else:
            print(f"probe {label}: driven, {len(bits)} of {len(net['bits'])} bits taken")
    if failed:
        sys.exit("FAIL check_probes: a probe of the netlist top reads an undriven net")


if __name__ == "__main__":
    main()
