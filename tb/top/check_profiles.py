#!/usr/bin/env python3
"""Check profiles dumped by tb_top against the NumPy model.

Each received profile must equal the model's profile of one case frame, given the
previous received profile's rank-0 positions as yprev: the positions always, and the
widths too in a version 2 profile. Its version and datagram count must be those of the
format in force. Where the testbench noted that profiles may have been dropped behind
the core, up to two unseen profiles may lie in between, also before the first one.
After a noted core reset, yprev starts empty.
"""

import argparse
import itertools
import re
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from kinabalu_model import fixed   # noqa: E402

EMPTY = fixed.POSITION_EMPTY if hasattr(fixed, "POSITION_EMPTY") else 0x8000
VERSION_POSITIONS = 1
VERSION_WIDTHS = 2


class CheckError(Exception):
    pass


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def read_received(path, cols):
    """Header fields, positions (cols, 4) and widths (cols, 4) or None of one dumped profile."""
    lines = Path(path).read_text().splitlines()
    header = dict(zip(*[iter(lines[0].lstrip("/ ").split())] * 2))
    for name in ("version", "datagrams"):
        if name not in header:
            raise CheckError(f"{path.name}: no {name} in the header line '{lines[0]}'")
    body = [line.split() for line in lines[1:] if line.strip()]
    if len(body) != cols:
        raise CheckError(f"{path.name}: {len(body)} columns, expected {cols}")
    positions = np.array([[signed16((int(words[0], 16) >> (48 - 16 * r)) & 0xFFFF) for r in range(4)]
                          for words in body], dtype=np.int64)
    widths = None
    if any(len(words) > 1 for words in body):
        if any(len(words) != 2 for words in body):
            raise CheckError(f"{path.name}: widths missing on some columns")
        widths = np.array([[(int(words[1], 16) >> (24 - 8 * r)) & 0xFF for r in range(4)] for words in body],
                          dtype=np.int64)
    return {name: int(value) for name, value in header.items()}, positions, widths


def read_config(case):
    fields = {}
    for line in (case / "case.txt").read_text().splitlines():
        name, _, value = line.partition(" ")
        fields[name] = value
    numbers = lambda name: tuple(int(v) for v in fields[name].split())   # noqa: E731
    cfg = fixed.CoreConfig(numbers("g0"), numbers("g1"), numbers("g2"), int(fields["thresh"]),
                           int(fields["nymin"]), int(fields["rank_weight"]))
    return cfg, int(fields["rows"]), int(fields["cols"]), int(fields["frames"])


def read_events(folder):
    """(name, arguments, profile number) for each line of events.txt, the number last."""
    path = folder / "events.txt"
    events = []
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words:
                events.append((words[0], [int(w) for w in words[1:-1]], int(words[-1])))
    return events


def in_force(events, name, number, default):
    """Value of the last event of that name at or before profile number."""
    value = default
    for event, arguments, start in events:
        if event == name and number >= start:
            value = arguments
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--received", required=True)
    parser.add_argument("--min-profiles", type=int, default=1)
    args = parser.parse_args()

    case = Path(args.case)
    base_cfg, rows, cols, count = read_config(case)
    frames = [np.array(read_hex(case / f"frame_{k}.hex"), dtype=np.int64).reshape(rows, cols) & 0x3FF
              for k in range(count)]
    received_dir = Path(args.received)
    received = sorted(received_dir.glob("received_*.hex"), key=lambda p: int(re.findall(r"\d+", p.name)[-1]))
    events = read_events(received_dir)
    resets = {n for name, _, n in events if name == "core_reset"}
    drops = {n for name, _, n in events if name == "drops"}
    position_datagrams = cols // 128
    width_datagrams = cols // 256

    cache = {}

    def model(k, yprev, cfg):
        key = (k, cfg, yprev.tobytes())
        if key not in cache:
            core = fixed.LineCore(cols, rows, cfg)
            core.yprev = np.array(yprev, dtype=np.int64)
            positions = core.process(frames[k])
            widths = getattr(core, "widths", None)
            cache[key] = (positions, None if widths is None else np.asarray(widths, dtype=np.int64))
        return cache[key]

    def config_at(n):
        taps = in_force(events, "kernels", n, None)
        if taps is None:
            return base_cfg
        if len(taps) != 10:
            raise CheckError(f"kernels event with {len(taps)} taps")
        return replace(base_cfg, g0=tuple(taps[0:4]), g1=tuple(taps[4:7]), g2=tuple(taps[7:10]))

    empty = np.full(cols, EMPTY, dtype=np.int64)
    previous = None
    matched = []
    versions = []
    try:
        for n, path in enumerate(received):
            header, profile, widths = read_received(path, cols)
            version = header["version"]
            expected_version = in_force(events, "format", n, [VERSION_WIDTHS])[0]
            expected_count = position_datagrams + (width_datagrams if version == VERSION_WIDTHS else 0)
            if version != expected_version:
                print(f"received {n}: version {version}, expected {expected_version}")
                return 1
            if header["datagrams"] != expected_count:
                print(f"received {n}: {header['datagrams']} datagrams in version {version}, expected {expected_count}")
                return 1
            if (widths is not None) != (version == VERSION_WIDTHS):
                print(f"received {n}: version {version} profile " + ("with" if widths is not None else "without")
                      + " widths")
                return 1
            cfg = config_at(n)
            base = empty if previous is None or n in resets else previous[:, 0]
            starts = [base]
            if n in drops:
                for depth in (1, 2):
                    for chain in itertools.product(range(count), repeat=depth):
                        yprev = base
                        for j in chain:
                            yprev = model(j, yprev, cfg)[0][:, 0]
                        starts.append(yprev)
            found = None
            best = None
            for yprev in starts:
                for k in range(count):
                    positions, model_widths = model(k, yprev, cfg)
                    if widths is not None and model_widths is None:
                        raise CheckError("the model gives no widths to check a version 2 profile against")
                    wrong = (int(np.count_nonzero(positions != profile)),
                             0 if widths is None else int(np.count_nonzero(model_widths != widths)))
                    if wrong == (0, 0):
                        found = k
                        break
                    best = wrong if best is None or sum(wrong) < sum(best) else best
                if found is not None:
                    break
            if found is None:
                print(f"received {n}: matches no case frame ({best[0]} positions and {best[1]} widths off the closest)")
                return 1
            matched.append(found)
            versions.append(version)
            previous = profile
    except CheckError as error:
        print(f"profile check cannot run: {error}")
        return 1

    if len(received) < args.min_profiles:
        print(f"only {len(received)} profiles received")
        return 1
    with_widths = versions.count(VERSION_WIDTHS)
    print(f"{len(received)} profiles match the model ({with_widths} with widths, "
          f"{len(received) - with_widths} of positions only), case frames {matched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
