import zlib

import numpy as np
import pytest

from kinabalu_model import profile


def sample_profile(cols=2048):
    rng = np.random.default_rng(9)
    positions = rng.integers(-192, 32704, (cols, 4))
    positions[rng.random((cols, 4)) < 0.4] = -32768
    return positions


def test_payload_layout():
    header = profile.FrameHeader(seq=0x01020304, gaps=0x0506, mode=1, flags=0x11)
    data = profile.payload(sample_profile(), header, 3)
    assert len(data) == 1040
    assert data[:16] == bytes([0x4B, 0x50, 1, 1, 1, 2, 3, 4, 5, 6, 0x11, 3, 0x01, 0x80, 0x00, 0x80])
    first = sample_profile()[384]
    assert int.from_bytes(data[16:18], "big", signed=True) == first[0]


def test_ip_checksum_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert profile.ip_checksum(header) == 0xB861


def test_fcs_known_value():
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_frame_round_trip():
    cfg = profile.EthConfig()
    positions = sample_profile()
    header = profile.FrameHeader(seq=7, gaps=2, mode=3, flags=1)
    frames = [profile.ethernet_frame(p, cfg, i) for i, p in enumerate(profile.payloads(positions, header))]
    assert len(frames) == 16 and all(len(f) == 14 + 1068 + 4 for f in frames)
    datagrams = [profile.parse_frame(f, cfg) for f in frames]
    assert datagrams[5].header == header and datagrams[5].first_column == 640
    rebuilt = profile.profile_from_payloads([bytes(f[42:-4]) for f in frames], 2048)
    assert np.array_equal(rebuilt, positions)
    assert profile.wire_bytes(frames[0])[:8] == bytes([0x55] * 7 + [0xD5])


@pytest.mark.parametrize("offset,what", [(-1, "FCS"), (24, "checksum"), (42, "magic")])
def test_parser_rejects_damage(offset, what):
    cfg = profile.EthConfig()
    frame = bytearray(profile.ethernet_frame(profile.payload(sample_profile(), profile.FrameHeader(), 0), cfg, 1))
    frame[offset] ^= 0x01
    if what != "FCS":
        body = bytes(frame[:-4])
        frame[-4:] = zlib.crc32(body).to_bytes(4, "little")
    with pytest.raises(profile.FormatError):
        profile.parse_frame(bytes(frame), cfg)
