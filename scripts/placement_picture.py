# Placement picture of a routed design, run inside nextpnr:
#   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json RUN/routed.json --run scripts/placement_picture.py
# with PICTURE_OUT=RUN/placement.png in the environment. Each tile is coloured by the unit
# that owns most of the cells placed in it.
import collections
import os
import struct
import zlib

SCALE = 5

# top-level instance prefix, colour
UNITS = [
    ("sensor", (230, 159, 0)),
    ("bridge", (0, 114, 178)),
    ("channel_a", (86, 180, 233)),
    ("channel_b", (86, 180, 233)),
    ("channel_c", (86, 180, 233)),
    ("channel_d", (86, 180, 233)),
    ("core.front", (213, 94, 0)),
    ("core.u_back", (204, 121, 167)),
    ("core", (213, 94, 0)),
    ("profile_out", (0, 158, 115)),
    ("core_trace", (240, 228, 66)),
    ("registers", (120, 120, 120)),
    ("host", (120, 120, 120)),
]
OTHER = (170, 170, 170)
EMPTY = (255, 255, 255)


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "_") or name == prefix:
            return prefix, colour
    return "other", OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


tiles = collections.defaultdict(collections.Counter)
colours = {}
# tile grid of the LFE5U-85F, as the placer reports it
width, height = 127, 96
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    unit, colour = unit_of(name)
    colours[unit] = colour
    tiles[(location.x, location.y)][unit] += 1

pixels = []
for y in range(height):
    row = []
    for x in range(width):
        counts = tiles.get((x, y))
        colour = colours[counts.most_common(1)[0][0]] if counts else EMPTY
        row.extend([colour] * SCALE)
    pixels.extend([row] * SCALE)

out = os.environ.get("PICTURE_OUT", "placement.png")
write_png(out, width * SCALE, height * SCALE, pixels)
print(f"placement_picture: {out}, {width} x {height} tiles")
for unit, colour in UNITS + [("other", OTHER)]:
    print(f"placement_picture: {unit} rgb{colour}")
