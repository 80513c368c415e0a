#!/usr/bin/env python3
"""IR drop map"""

import csv
import struct
import sys
import zlib

# Read the voltages
# Usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS OUT_PNG [GROUND]
# For VDD the drop is the supply less the voltage, and for a ground net it is the voltage itself.
path, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
ground = len(sys.argv) > 4 and sys.argv[4] == "ground"
points = []
with open(path) as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        drop = volts if ground else supply - volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    sys.exit(f"ir_map: no points in {path}")
print(f"ir_map: {len(points)} points from {path}")

# Bin the worst drop per micron
scale = 3
width = int(max(x for x, _, _ in points)) + 2
height = int(max(y for _, y, _ in points)) + 2
worst = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column, row = int(x), height - 1 - int(y)
    if worst[row][column] is None or drop > worst[row][column]:
        worst[row][column] = drop
peak = max(drop for _, _, drop in points)
print(f"ir_map: worst drop {1000 * peak:.1f} mV ({100 * peak / supply:.2f}% of {supply} V)")

# Colour from blue (no drop) through green and yellow to red (3% of the supply)
def colour(drop):
    if drop is None:
        return (0, 0, 0)
    level = min(drop / (0.03 * supply), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            t = (level - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]

# Write the PNG
rows = []
for line in worst:
    pixels = b"".join(bytes(colour(drop)) * scale for drop in line)
    rows.extend([b"\x00" + pixels] * scale)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9))
                 + chunk(b"IEND", b""))
print(f"ir_map: wrote {out}")
