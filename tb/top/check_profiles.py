#!/usr/bin/env python3
"""Check profiles dumped by tb_top against the NumPy model.

Each received profile must equal the model's profile of one case frame, given the
previous received profile's rank-0 positions as yprev. Where the testbench noted that
profiles may have been dropped behind the core, up to two unseen profiles may lie in
between, also before the first one. After a noted core reset, yprev starts empty.
"""

import argparse
import itertools
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from kinabalu_model import fixed   # noqa: E402

EMPTY = fixed.POSITION_EMPTY if hasattr(fixed, "POSITION_EMPTY") else 0x8000


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def read_profile(path):
    rows = read_hex(path)
    return np.array([[signed16((word >> (48 - 16 * r)) & 0xFFFF) for r in range(4)] for word in rows],
                    dtype=np.int64)


def read_config(case):
    fields = {}
    for line in (case / "case.txt").read_text().splitlines():
        name, _, value = line.partition(" ")
        fields[name] = value
    numbers = lambda name: tuple(int(v) for v in fields[name].split())   # noqa: E731
    cfg = fixed.CoreConfig(numbers("g0"), numbers("g1"), numbers("g2"), int(fields["thresh"]),
                           int(fields["nymin"]), int(fields["rank_weight"]))
    return cfg, int(fields["rows"]), int(fields["cols"]), int(fields["frames"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--received", required=True)
    parser.add_argument("--min-profiles", type=int, default=1)
    args = parser.parse_args()

    case = Path(args.case)
    cfg, rows, cols, count = read_config(case)
    frames = [np.array(read_hex(case / f"frame_{k}.hex"), dtype=np.int64).reshape(rows, cols) & 0x3FF
              for k in range(count)]
    received_dir = Path(args.received)
    received = sorted(received_dir.glob("received_*.hex"), key=lambda p: int(re.findall(r"\d+", p.name)[-1]))
    events = (received_dir / "events.txt").read_text().split("\n") if (received_dir / "events.txt").exists() else []
    resets = {int(e.split()[1]) for e in events if e.startswith("core_reset")}
    drops = {int(e.split()[1]) for e in events if e.startswith("drops")}

    def model(frame, yprev):
        core = fixed.LineCore(cols, rows, cfg)
        core.yprev = np.array(yprev, dtype=np.int64)
        return core.process(frame)

    empty = np.full(cols, EMPTY, dtype=np.int64)
    previous = None
    matched = []
    for n, path in enumerate(received):
        profile = read_profile(path)
        base = empty if previous is None or n in resets else previous[:, 0]
        starts = [base]
        if n in drops:
            for depth in (1, 2):
                for chain in itertools.product(range(count), repeat=depth):
                    yprev = base
                    for j in chain:
                        yprev = model(frames[j], yprev)[:, 0]
                    starts.append(yprev)
        found = None
        best = None
        for yprev in starts:
            for k in range(count):
                wrong = int(np.count_nonzero(model(frames[k], yprev) != profile))
                if wrong == 0:
                    found = k
                    break
                best = wrong if best is None else min(best, wrong)
            if found is not None:
                break
        if found is None:
            print(f"received {n}: matches no case frame ({best} positions off the closest)")
            return 1
        matched.append(found)
        previous = profile

    if len(received) < args.min_profiles:
        print(f"only {len(received)} profiles received")
        return 1
    print(f"{len(received)} profiles match the model, case frames {matched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
