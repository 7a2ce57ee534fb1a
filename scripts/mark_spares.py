#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mark_spares.py      Spare group markers on a layout picture
# ----------------------------------------------------------------------
# Usage: scripts/mark_spares.py PICTURE.png GROUPS.txt OUT.png
import os
import re
import struct
import sys
import zlib

if len(sys.argv) != 4:
    sys.exit("usage: mark_spares.py PICTURE.png GROUPS.txt OUT.png")
source, listing, target = sys.argv[1:]


def fail(message):
    sys.exit("mark_spares: FAIL " + message)


# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

area = None
resolution = None
groups = []
try:
    with open(listing) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"cannot read {listing}: {error}")
number = r"(-?[0-9]+(?:\.[0-9]+)?)"
for count, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if re.fullmatch(r"area( +" + number + "){4}", " ".join(fields)):
        area = tuple(float(value) for value in fields[1:])
    elif re.fullmatch(r"resolution +" + number, " ".join(fields)):
        resolution = float(fields[1])
    elif re.fullmatch(r"g[0-9]+( +" + number + "){4}", " ".join(fields)):
        groups.append((fields[0], tuple(float(value) for value in fields[1:])))
    else:
        fail(f"{listing} line {count} not understood: {line}")
if area is None or resolution is None:
    fail(f"{listing} gives no area or no resolution")
if resolution <= 0 or area[2] <= area[0] or area[3] <= area[1]:
    fail(f"{listing} gives an empty area or resolution")
if not groups:
    fail(f"{listing} lists no spare group")
for name, (x0, y0, x1, y1) in groups:
    if x0 > x1 or y0 > y1 or x0 < area[0] or y0 < area[1] or x1 > area[2] or y1 > area[3]:
        fail(f"group {name} box {x0} {y0} {x1} {y1} is not inside the picture area")

# ----------------------------------------------------------------------
# PNG decoding
# ----------------------------------------------------------------------

try:
    with open(source, "rb") as handle:
        data = handle.read()
except OSError as error:
    fail(f"cannot read {source}: {error}")
if data[:8] != b"\x89PNG\r\n\x1a\n":
    fail(f"{source} is not a PNG file")

header = None
extras = []
compressed = bytearray()
position = 8
ended = False
while position + 12 <= len(data):
    (length,) = struct.unpack(">I", data[position:position + 4])
    kind = data[position + 4:position + 8]
    if position + 12 + length > len(data):
        fail(f"{source}: chunk {kind!r} is cut short")
    body = data[position + 8:position + 8 + length]
    (crc,) = struct.unpack(">I", data[position + 8 + length:position + 12 + length])
    if zlib.crc32(kind + body) != crc:
        fail(f"{source}: chunk {kind!r} fails its CRC")
    position += 12 + length
    if kind == b"IHDR":
        header = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        compressed.extend(body)
    elif kind == b"IEND":
        ended = True
        break
    elif kind in (b"pHYs", b"sRGB", b"gAMA"):
        extras.append((kind, body))
if header is None or not compressed or not ended:
    fail(f"{source}: IHDR, IDAT or IEND missing")
width, height, depth, colour_type, method, filtering, interlace = header
if depth != 8 or colour_type not in (2, 6) or method or filtering or interlace:
    fail(f"{source}: only 8 bit RGB or RGBA without interlace is read, not {header}")
channels = 4 if colour_type == 6 else 3
stride = width * channels

try:
    raw = zlib.decompress(bytes(compressed))
except zlib.error as error:
    fail(f"{source}: image data does not decompress: {error}")
if len(raw) != height * (stride + 1):
    fail(f"{source}: {len(raw)} bytes of image data for {width} x {height}")

rows = []
previous = bytearray(stride)
for row in range(height):
    start = row * (stride + 1)
    kind = raw[start]
    line = bytearray(raw[start + 1:start + 1 + stride])
    if kind == 1:
        for i in range(channels, stride):
            line[i] = (line[i] + line[i - channels]) & 255
    elif kind == 2:
        for i in range(stride):
            line[i] = (line[i] + previous[i]) & 255
    elif kind == 3:
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            line[i] = (line[i] + ((left + previous[i]) >> 1)) & 255
    elif kind == 4:
        for i in range(stride):
            if i >= channels:
                left = line[i - channels]
                corner = previous[i - channels]
            else:
                left = corner = 0
            up = previous[i]
            guess = left + up - corner
            near_left, near_up, near_corner = abs(guess - left), abs(guess - up), abs(guess - corner)
            if near_left <= near_up and near_left <= near_corner:
                line[i] = (line[i] + left) & 255
            elif near_up <= near_corner:
                line[i] = (line[i] + up) & 255
            else:
                line[i] = (line[i] + corner) & 255
    elif kind != 0:
        fail(f"{source}: row {row} has filter type {kind}")
    rows.append(line)
    previous = line

# The picture is the area at the resolution, cut by Qt to whole pixels.
expected = (int((area[2] - area[0]) / resolution), int((area[3] - area[1]) / resolution))
if abs(width - expected[0]) > 1 or abs(height - expected[1]) > 1:
    fail(f"{source} is {width} x {height} pixels, the area at {resolution} um gives {expected[0]} x {expected[1]}")

# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

# Qt cuts the area to whole pixels, so a box can land up to one pixel
# off. The margin keeps every outline clear of its group's cells.
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
margin = 3
scale = 2

DIGITS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
}


def put(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        offset = x * channels
        rows[y][offset:offset + 3] = bytes(colour)
        if channels == 4:
            rows[y][offset + 3] = 255


def fill(left, top, right, bottom, colour):
    for y in range(max(0, top), min(height - 1, bottom) + 1):
        for x in range(max(0, left), min(width - 1, right) + 1):
            put(x, y, colour)


def outline(left, top, right, bottom, thickness, colour):
    fill(left, top, right, top + thickness - 1, colour)
    fill(left, bottom - thickness + 1, right, bottom, colour)
    fill(left, top, left + thickness - 1, bottom, colour)
    fill(right - thickness + 1, top, right, bottom, colour)


def pixel_box(box):
    x0, y0, x1, y1 = box
    left = int((x0 - area[0]) / resolution)
    right = int((x1 - area[0]) / resolution)
    top = int((area[3] - y1) / resolution)
    bottom = int((area[3] - y0) / resolution)
    return left - margin, top - margin, right + margin, bottom + margin


def overlaps(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


# Outlines first, so no label is drawn over by a later group's outline.
# Each outline is white in a black rim to stand out on every layer colour.
marks = [(name, pixel_box(box)) for name, box in groups]
for name, (left, top, right, bottom) in marks:
    outline(left - 1, top - 1, right + 1, bottom + 1, 4, BLACK)
    outline(left, top, right, bottom, 2, WHITE)

# Group numbers
taken = []
for name, (left, top, right, bottom) in marks:
    text = name[1:]
    label_width = len(text) * 4 * scale - scale + 2
    label_height = 5 * scale + 2
    places = [
        (left, top - label_height - 1),
        (right + 2, top),
        (left, bottom + 2),
        (left - label_width - 2, top),
    ]
    chosen = None
    for x, y in places:
        box = (x, y, x + label_width - 1, y + label_height - 1)
        inside = box[0] >= 0 and box[1] >= 0 and box[2] < width and box[3] < height
        if inside and not any(overlaps(box, other) for other in taken):
            chosen = box
            break
    if chosen is None:
        x = min(max(0, left), width - label_width)
        y = min(max(0, top - label_height - 1), height - label_height)
        chosen = (x, y, x + label_width - 1, y + label_height - 1)
    taken.append(chosen)
    fill(*chosen, BLACK)
    for index, digit in enumerate(text):
        for row, bits in enumerate(DIGITS[digit]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    fill(chosen[0] + 1 + (index * 4 + column) * scale, chosen[1] + 1 + row * scale,
                         chosen[0] + (index * 4 + column + 1) * scale, chosen[1] + (row + 1) * scale, WHITE)

# ----------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


packed = bytearray()
for line in rows:
    packed.append(0)
    packed.extend(line)

# The picture is written under a temporary name and then renamed, so a
# failed run leaves no partial picture under the target name.
partial = target + ".partial"
with open(partial, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour_type, 0, 0, 0)))
    for kind, body in extras:
        handle.write(chunk(kind, body))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
    handle.write(chunk(b"IEND", b""))
os.replace(partial, target)
print(f"mark_spares: {len(groups)} spare groups marked on {width} x {height} pixels at {resolution} um, {target}")
