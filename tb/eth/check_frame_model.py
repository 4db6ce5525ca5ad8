#!/usr/bin/env python3
"""Compare the first frame from profile_tx_tb with the datagram encoder of the NumPy model."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from kinabalu_model import profile  # noqa: E402

# Same stimulus as profile_tx_tb: profile seq 0, datagram 0, identification 0, reset addresses.
SEQ = 0
COLS = 2048


def position(seq, column, rank):
    h = (seq * 0x9E3779B1 + column * 0x85EBCA6B + rank * 0xC2B2AE35) & 0xFFFFFFFF
    value = (h >> 16) ^ (h & 0xFFFF)
    return value - 0x10000 if value & 0x8000 else value


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else "profile_tx_frame0.hex")
    frame = bytes(int(line, 16) for line in path.read_text().split())
    positions = np.array([[position(SEQ, c, k) for k in range(4)] for c in range(COLS)])
    header = profile.FrameHeader(seq=0xA0000000 + SEQ, gaps=SEQ * 3, mode=SEQ & 3, flags=(SEQ * 7) & 31)
    expected = profile.ethernet_frame(profile.payload(positions, header, 0), profile.EthConfig(), 0)
    if frame != expected:
        first = next(i for i in range(min(len(frame), len(expected))) if frame[i] != expected[i])
        print(f"FAIL check_frame_model: {len(frame)} bytes, first difference at byte {first}")
        return 1
    profile.parse_frame(frame, profile.EthConfig())
    print("PASS check_frame_model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
