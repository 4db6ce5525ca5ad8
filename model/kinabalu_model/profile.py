"""Profile datagrams: UDP payload, Ethernet II frame and parser."""

import struct
import zlib
from dataclasses import dataclass

import numpy as np

MAGIC = 0x4B50
VERSION = 1
VERSION_WIDTHS = 2
COLUMNS_PER_DATAGRAM = 128
WIDTH_COLUMNS_PER_DATAGRAM = 256
HEADER_BYTES = 16
PAYLOAD_BYTES = HEADER_BYTES + COLUMNS_PER_DATAGRAM * 8
UDP_LENGTH = PAYLOAD_BYTES + 8
IP_LENGTH = UDP_LENGTH + 20
PREAMBLE = bytes([0x55] * 7 + [0xD5])


@dataclass(frozen=True)
class FrameHeader:
    seq: int = 0
    gaps: int = 0
    mode: int = 1
    flags: int = 0
    slot: int = 0


@dataclass(frozen=True)
class EthConfig:
    mac_src: int = 0x024B50000001
    mac_dst: int = 0xFFFFFFFFFFFF
    ip_src: int = 0xC0A8010A
    ip_dst: int = 0xC0A80101
    port_src: int = 5005
    port_dst: int = 5005


@dataclass
class Datagram:
    header: FrameHeader
    index: int
    first_column: int
    version: int
    kind: str                  # 'positions' or 'widths'
    positions: np.ndarray      # (128, 4) signed, rank order, or None
    widths: np.ndarray         # (256, 4) unsigned, rank order, or None


def _head(header, version, index, first, count):
    return struct.pack(">HBBIHBBHH", MAGIC, version, header.mode & 0xFF, header.seq & 0xFFFFFFFF,
                       header.gaps & 0xFFFF, header.flags & 0xFF, index, first, count)


def payload(positions, header, index, widths=None):
    """UDP payload of datagram index for one profile (cols, 4).

    Without widths this is the version 1 format. With widths (cols, 4) the index runs on past
    the position datagrams into the width datagrams of version 2.
    """
    positions = np.asarray(positions, dtype=np.int64)
    version = VERSION if widths is None else VERSION_WIDTHS
    position_count = len(positions) // COLUMNS_PER_DATAGRAM
    if index < position_count:
        first = index * COLUMNS_PER_DATAGRAM
        block = positions[first:first + COLUMNS_PER_DATAGRAM]
        if block.shape != (COLUMNS_PER_DATAGRAM, 4):
            raise ValueError(f"datagram {index} has no full block of columns")
        if block.min() < -32768 or block.max() > 32767:
            raise ValueError("position outside s16")
        return _head(header, version, index, first, COLUMNS_PER_DATAGRAM) + block.astype(">i2").tobytes()
    if widths is None:
        raise ValueError(f"datagram {index} is past the positions of a version 1 profile")
    widths = np.asarray(widths, dtype=np.int64)
    if widths.shape != positions.shape:
        raise ValueError(f"widths {widths.shape} for positions {positions.shape}")
    first = (index - position_count) * WIDTH_COLUMNS_PER_DATAGRAM
    block = widths[first:first + WIDTH_COLUMNS_PER_DATAGRAM]
    if block.shape != (WIDTH_COLUMNS_PER_DATAGRAM, 4):
        raise ValueError(f"datagram {index} has no full block of columns")
    if block.min() < 0 or block.max() > 255:
        raise ValueError("width outside u8")
    return _head(header, version, index, first, WIDTH_COLUMNS_PER_DATAGRAM) + block.astype(np.uint8).tobytes()


def payloads(positions, header, widths=None):
    """All datagrams of one profile, version 1 without widths and version 2 with them."""
    count = len(positions) // COLUMNS_PER_DATAGRAM
    if widths is not None:
        if len(positions) % WIDTH_COLUMNS_PER_DATAGRAM:
            raise ValueError(f"version 2 needs a multiple of {WIDTH_COLUMNS_PER_DATAGRAM} columns")
        count += len(positions) // WIDTH_COLUMNS_PER_DATAGRAM
    return [payload(positions, header, index, widths) for index in range(count)]


def ip_checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet_frame(data, cfg, identification):
    """Ethernet II frame from destination MAC to FCS, for one UDP payload."""
    if len(data) != PAYLOAD_BYTES:
        raise ValueError(f"payload of {len(data)} bytes, expected {PAYLOAD_BYTES}")
    ip = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, IP_LENGTH, identification & 0xFFFF, 0x4000,
                               64, 17, 0, cfg.ip_src, cfg.ip_dst))
    ip[10:12] = struct.pack(">H", ip_checksum(bytes(ip)))
    udp = struct.pack(">HHHH", cfg.port_src, cfg.port_dst, UDP_LENGTH, 0)
    body = (cfg.mac_dst.to_bytes(6, "big") + cfg.mac_src.to_bytes(6, "big")
            + b"\x08\x00" + bytes(ip) + udp + data)
    return body + zlib.crc32(body).to_bytes(4, "little")


def wire_bytes(frame):
    """Bytes on RGMII: preamble, start delimiter, frame."""
    return PREAMBLE + frame


class FormatError(ValueError):
    pass


def parse_payload(data):
    if len(data) != PAYLOAD_BYTES:
        raise FormatError(f"payload length {len(data)}")
    magic, version, mode, seq, gaps, flags, index, first, count = struct.unpack(
        ">HBBIHBBHH", data[:HEADER_BYTES])
    if magic != MAGIC or version not in (VERSION, VERSION_WIDTHS):
        raise FormatError(f"magic {magic:#06x} version {version}")
    header = FrameHeader(seq, gaps, mode, flags)
    body = data[HEADER_BYTES:]
    if count == COLUMNS_PER_DATAGRAM and first == index * COLUMNS_PER_DATAGRAM:
        positions = np.frombuffer(body, dtype=">i2").astype(np.int64).reshape(-1, 4)
        return Datagram(header, index, first, version, "positions", positions, None)

    # A width datagram follows the position datagrams of its profile, which hold twice as many
    # columns as there are width datagrams, so the index and first column give the profile width.
    position_count = index - first // WIDTH_COLUMNS_PER_DATAGRAM
    if (version != VERSION_WIDTHS or count != WIDTH_COLUMNS_PER_DATAGRAM
            or first % WIDTH_COLUMNS_PER_DATAGRAM or position_count < 2 or position_count % 2
            or first + count > position_count * COLUMNS_PER_DATAGRAM):
        raise FormatError(f"columns {first}+{count} for datagram {index} of version {version}")
    widths = np.frombuffer(body, dtype=np.uint8).astype(np.int64).reshape(-1, 4)
    return Datagram(header, index, first, version, "widths", None, widths)


def parse_frame(frame, cfg=None):
    """Check an Ethernet frame (destination MAC to FCS) and return its datagram."""
    if len(frame) < 14 + IP_LENGTH + 4:
        raise FormatError(f"frame of {len(frame)} bytes")
    body, fcs = frame[:-4], frame[-4:]
    if zlib.crc32(body).to_bytes(4, "little") != fcs:
        raise FormatError("FCS mismatch")
    if body[12:14] != b"\x08\x00":
        raise FormatError("ethertype")
    ip = body[14:34]
    if ip_checksum(ip) != 0:
        raise FormatError("IPv4 header checksum")
    version_ihl, _, length, _, flags, ttl, protocol = struct.unpack(">BBHHHBB", ip[:10])
    if version_ihl != 0x45 or length != IP_LENGTH or protocol != 17 or flags != 0x4000:
        raise FormatError("IPv4 header fields")
    src_port, dst_port, udp_length, _ = struct.unpack(">HHHH", body[34:42])
    if udp_length != UDP_LENGTH:
        raise FormatError("UDP length")
    if cfg is not None:
        expected = (cfg.mac_dst.to_bytes(6, "big") + cfg.mac_src.to_bytes(6, "big"))
        if body[:12] != expected or (src_port, dst_port) != (cfg.port_src, cfg.port_dst):
            raise FormatError("addresses or ports")
    return parse_payload(bytes(body[42:]))


def profile_from_payloads(data, cols):
    """Positions and widths (cols, 4) of one profile, widths None if it was sent in version 1.

    Columns whose datagram is missing read as empty (position 0x8000, width 0).
    """
    positions = np.full((cols, 4), -32768, dtype=np.int64)
    widths = np.zeros((cols, 4), dtype=np.int64)
    position_count = cols // COLUMNS_PER_DATAGRAM
    versions = set()
    for item in data:
        datagram = parse_payload(item)
        versions.add(datagram.version)
        first = datagram.first_column
        if datagram.kind == "positions":
            if datagram.index >= position_count:
                raise FormatError(f"position datagram {datagram.index} in a profile of {cols} columns")
            positions[first:first + COLUMNS_PER_DATAGRAM] = datagram.positions
        else:
            if datagram.index - first // WIDTH_COLUMNS_PER_DATAGRAM != position_count:
                raise FormatError(f"width datagram {datagram.index} in a profile of {cols} columns")
            widths[first:first + WIDTH_COLUMNS_PER_DATAGRAM] = datagram.widths
    if len(versions) > 1:
        raise FormatError("version 1 and version 2 datagrams in one profile")
    return positions, (widths if VERSION_WIDTHS in versions else None)
