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


def sample_widths(cols=2048):
    rng = np.random.default_rng(11)
    widths = rng.integers(0, 256, (cols, 4))
    widths[sample_profile(cols) == -32768] = 0
    return widths


def test_version_2_layout():
    # the two examples of the interface description, datagrams 2 and 17 of live frame 7
    header = profile.FrameHeader(seq=7, gaps=0, mode=1, flags=0)
    positions, widths = sample_profile(), sample_widths()
    data = profile.payloads(positions, header, widths)
    assert len(data) == 24 and all(len(d) == 1040 for d in data)
    assert data[2][:16] == bytes.fromhex("4b50 0201 00000007 0000 00 02 0100 0080")
    assert data[17][:16] == bytes.fromhex("4b50 0201 00000007 0000 00 11 0100 0100")
    assert data[2][16:] == profile.payload(positions, header, 2)[16:]
    for column, rank in [(256, 0), (300, 3), (511, 1)]:
        assert data[17][16 + 4 * (column - 256) + rank] == widths[column, rank]
    assert [d[2] for d in profile.payloads(positions, header)] == [1] * 16


def test_version_2_round_trip():
    cfg = profile.EthConfig()
    positions, widths = sample_profile(), sample_widths()
    header = profile.FrameHeader(seq=9, gaps=1, mode=3, flags=1)
    frames = [profile.ethernet_frame(p, cfg, i) for i, p in enumerate(profile.payloads(positions, header, widths))]
    datagrams = [profile.parse_frame(f, cfg) for f in frames]
    assert [d.kind for d in datagrams] == ["positions"] * 16 + ["widths"] * 8
    assert all(d.version == 2 and d.header == header for d in datagrams)
    assert [d.first_column for d in datagrams[16:]] == list(range(0, 2048, 256))
    assert datagrams[16].positions is None and datagrams[0].widths is None
    rebuilt, rebuilt_widths = profile.profile_from_payloads([bytes(f[42:-4]) for f in frames], 2048)
    assert np.array_equal(rebuilt, positions) and np.array_equal(rebuilt_widths, widths)


def test_version_2_small_profile():
    positions, widths = sample_profile(256), sample_widths(256)
    data = profile.payloads(positions, profile.FrameHeader(), widths)
    assert [profile.parse_payload(d).index for d in data] == [0, 1, 2]
    rebuilt, rebuilt_widths = profile.profile_from_payloads(data, 256)
    assert np.array_equal(rebuilt, positions) and np.array_equal(rebuilt_widths, widths)
    with pytest.raises(profile.FormatError):
        profile.profile_from_payloads(data, 512)


def test_parser_rejects_mixed_or_inconsistent_versions():
    header = profile.FrameHeader()
    version_1 = profile.payloads(sample_profile(), header)
    version_2 = profile.payloads(sample_profile(), header, sample_widths())
    with pytest.raises(profile.FormatError):
        profile.profile_from_payloads(version_1[:8] + version_2[8:], 2048)
    damaged = bytearray(version_2[20])
    damaged[2] = 1
    with pytest.raises(profile.FormatError):
        profile.parse_payload(bytes(damaged))
    damaged = bytearray(version_2[20])
    damaged[11] = 21
    with pytest.raises(profile.FormatError):
        profile.parse_payload(bytes(damaged))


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
    rebuilt, widths = profile.profile_from_payloads([bytes(f[42:-4]) for f in frames], 2048)
    assert np.array_equal(rebuilt, positions) and widths is None
    assert all(d.version == 1 and d.kind == "positions" and d.widths is None for d in datagrams)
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
