#!/usr/bin/env python3
"""IR drop map of a supply net from the sign-off voltage file, as a small PNG.

usage: ir_map.py NET.voltage.csv NET SUPPLY_VOLTS OUT.png [WIDTH]
"""
import csv
import struct
import sys
import zlib


# dark blue at no drop, red at 3% of the supply; black where no pin is
def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.33, (0, 160, 220)), (0.66, (250, 220, 0)), (1.0, (220, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    voltage_file, net, supply, png = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 400
    points = []
    with open(voltage_file) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net != "VSS" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"no pins in {voltage_file}")
    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    height = max(1, round(width * y_max / x_max))
    worst = [[-1.0] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, int(x / x_max * width))
        line = min(height - 1, int((1.0 - y / y_max) * height))
        worst[line][column] = max(worst[line][column], drop)
    full_scale = 0.03 * supply
    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend((0, 0, 0) if drop < 0 else colour(drop / full_scale))
        rows.append(pixels)
    write_png(png, width, height, rows)
    largest = max(p[2] for p in points)
    print(f"ir map: {net} largest drop {largest * 1000:.2f} mV ({100 * largest / supply:.3f}%), "
          f"full red at {full_scale * 1000:.0f} mV, {width} x {height} pixels in {png}")


if __name__ == "__main__":
    main()
