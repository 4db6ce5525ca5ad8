#!/usr/bin/env python3
"""Compare frames from profile_tx_tb with the datagram encoder of the NumPy model."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from kinabalu_model import profile  # noqa: E402

# Same stimulus as profile_tx_tb, at the reset addresses.
COLS = 2048
SEQ_BASE = 0xA0000000


def position(seq, column, rank):
    h = (seq * 0x9E3779B1 + column * 0x85EBCA6B + rank * 0xC2B2AE35) & 0xFFFFFFFF
    value = (h >> 16) ^ (h & 0xFFFF)
    return value - 0x10000 if value & 0x8000 else value


def width(seq, column, rank):
    h = (seq * 0x27D4EB2F + column * 0x165667B1 + rank * 0x61C88647) & 0xFFFFFFFF
    return (h >> 24) ^ (h & 0xFF)


def check(path):
    frame = bytes(int(line, 16) for line in path.read_text().split())
    try:
        datagram = profile.parse_frame(frame, profile.EthConfig())
    except profile.FormatError as error:
        return f"{path.name}: {error}"
    seq = datagram.header.seq - SEQ_BASE
    header = profile.FrameHeader(seq=SEQ_BASE + seq, gaps=seq * 3, mode=seq & 3, flags=(seq * 7) & 31)
    positions = np.array([[position(seq, c, k) for k in range(4)] for c in range(COLS)])
    widths = None
    if datagram.version == profile.VERSION_WIDTHS:
        widths = np.array([[width(seq, c, k) for k in range(4)] for c in range(COLS)])

    # The identification is taken from the frame, because the testbench checks its sequence.
    identification = int.from_bytes(frame[18:20], "big")
    data = profile.payload(positions, header, datagram.index, widths)
    expected = profile.ethernet_frame(data, profile.EthConfig(), identification)
    if frame != expected:
        first = next((i for i in range(min(len(frame), len(expected))) if frame[i] != expected[i]),
                     min(len(frame), len(expected)))
        return f"{path.name}: {len(frame)} bytes, first difference at byte {first}"
    print(f"{path.name}: profile {seq}, version {datagram.version}, {datagram.kind} datagram {datagram.index}")
    return None


def main():
    paths = [Path(name) for name in sys.argv[1:]]
    if not paths:
        print("FAIL check_frame_model: no frame files given")
        return 1
    failures = []
    for path in paths:
        if not path.is_file():
            failures.append(f"{path}: missing")
            continue
        result = check(path)
        if result:
            failures.append(result)
    if failures:
        print("FAIL check_frame_model: " + "; ".join(failures))
        return 1
    print(f"PASS check_frame_model ({len(paths)} frames)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
