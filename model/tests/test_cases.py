from pathlib import Path

import numpy as np
import pytest

import gen_cases
from kinabalu_model import fixed, profile

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def read_hex(path):
    return [line.split() for line in path.read_text().splitlines() if not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES_TABLE))
def test_committed_vectors_match_the_model(name):
    folder = CASES / name
    info = dict(line.split(" ", 1) for line in (folder / "case.txt").read_text().splitlines()
                if not line.startswith("#"))
    rows, cols, frames = int(info["rows"]), int(info["cols"]), int(info["frames"])
    cfg_word = int(info["cfg"], 16)
    table_cfg = gen_cases.CASES_TABLE[name][4] or fixed.package_config()
    assert cfg_word == table_cfg.packed(), "case config differs from the generator, run model/gen_cases.py"
    core = fixed.LineCore(cols, rows, table_cfg)
    for index in range(frames):
        pixels = np.array([int(word[0], 16) for word in read_hex(folder / f"frame_{index}.hex")])
        result = core.process(pixels.reshape(rows, cols))
        expected = ["".join(format(int(v) & 0xFFFF, "04x") for v in column) for column in result]
        assert [word[0] for word in read_hex(folder / f"profile_{index}.hex")] == expected


def test_top_datagram_matches_profile():
    folder = CASES / "top_sequence"
    payload = bytes(int(word[0], 16) for word in read_hex(folder / "dgram_0_0.hex"))
    datagram = profile.parse_payload(payload)
    assert (datagram.header.seq, datagram.header.mode, datagram.index) == (0, 1, 0)
    first = [word[0] for word in read_hex(folder / "profile_0.hex")][:128]
    packed = ["".join(format(int(v) & 0xFFFF, "04x") for v in column) for column in datagram.positions]
    assert packed == first
