# ----------------------------------------------------------------------------
# drop_map.py
# Drop map and worst instances from a voltage file
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltage_file", help="voltage file of analyze_power_grid")
parser.add_argument("png")
parser.add_argument("--supply", type=float, required=True, help="source voltage of the net (V)")
parser.add_argument("--scale", type=float, help="drop at the top of the colour scale (mV)")
parser.add_argument("--bin", type=float, default=5.0, help="bin size (um)")
parser.add_argument("--pixels", type=int, default=2, help="pixels a bin")
parser.add_argument("--worst", type=int, default=15)
arguments = parser.parse_args()

# Drop of every instance terminal
points = []
with open(arguments.voltage_file) as stream:
    reader = csv.DictReader(stream)
    for row in reader:
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(float(row["Voltage"]) - arguments.supply) * 1000.0
        except (KeyError, TypeError, ValueError):
            sys.exit(f"drop_map: unparsed row {reader.line_num} of {arguments.voltage_file}")
        points.append((drop, x, y, row["Instance"]))
if not points:
    sys.exit(f"drop_map: no rows in {arguments.voltage_file}")

points.sort(reverse=True)
drops = sorted(point[0] for point in points)
print(f"drop_map: {len(points)} terminals, worst {points[0][0]:.2f} mV, "
      f"median {drops[len(drops) // 2]:.3f} mV, 99th percentile {drops[int(0.99 * (len(drops) - 1))]:.2f} mV")
for drop, x, y, name in points[:arguments.worst]:
    print(f"  {drop:8.2f} mV  {x:8.1f} {y:8.1f}  {name}")

# Worst drop of each bin, coloured from blue through green and yellow to red
width = int(max(point[1] for point in points) / arguments.bin) + 2
height = int(max(point[2] for point in points) / arguments.bin) + 2
grid = [[None] * width for _ in range(height)]
for drop, x, y, name in points:
    column, row = int(x / arguments.bin), int(y / arguments.bin)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop
scale = arguments.scale or points[0][0]

STOPS = [(0.0, (40, 40, 160)), (0.33, (40, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(drop):
    if drop is None:
        return (255, 255, 255)
    level = min(1.0, drop / scale)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


# North up
size = arguments.pixels
rows = []
for row in reversed(range(height)):
    line = bytearray()
    for column in range(width):
        line += bytes(colour(grid[row][column])) * size
    rows.append(bytes(line))
raw = b"".join(b"\x00" + line for line in rows for _ in range(size))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.png, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size * width, size * height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"drop_map: {arguments.png}, {arguments.bin:g} um bins, colour scale 0 to {scale:.2f} mV")
