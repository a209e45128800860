#!/usr/bin/env python3
"""IR drop map of a supply net from the sign-off voltage file, as a small PNG
with its colour scale beside it.

usage: ir_map.py NET.voltage.csv NET SUPPLY_VOLTS OUT.png [WIDTH]
"""
import csv
import os
import struct
import sys
import zlib

LEGEND_WIDTH = 170
BIN = 3
TEXT_SCALE = 2
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
NO_PIN = (190, 190, 190)

# 5 x 7 glyphs, one string of five columns per row; any other character
# is left blank
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    " ": ["00000"] * 7,
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10011", "01101"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
}


# dark blue at the smallest drop measured, red at the largest
def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.33, (0, 160, 220)), (0.66, (250, 220, 0)), (1.0, (220, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(image, left, top, text):
    for index, character in enumerate(text):
        glyph = GLYPHS.get(character, GLYPHS[" "])
        x0 = left + index * 6 * TEXT_SCALE
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(TEXT_SCALE):
                        for dx in range(TEXT_SCALE):
                            image[top + row * TEXT_SCALE + dy][x0 + column * TEXT_SCALE + dx] = BLACK


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    voltage_file, net, supply, png = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 800
    if not os.path.exists(voltage_file):
        sys.exit(f"no voltage file {voltage_file}")
    map_width = width - LEGEND_WIDTH
    if map_width < 100:
        sys.exit(f"a picture {width} pixels wide leaves no room for the map")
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

    # worst drop in each bin of BIN x BIN pixels
    columns = map_width // BIN
    lines = max(1, round(columns * y_max / x_max))
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in points:
        column = min(columns - 1, int(x / x_max * columns))
        line = min(lines - 1, int((1.0 - y / y_max) * lines))
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    smallest = min(p[2] for p in points)
    largest = max(p[2] for p in points)
    span = largest - smallest if largest > smallest else 1.0

    height = max(lines * BIN, 200)
    image = [[WHITE] * width for _ in range(height)]
    for line in range(lines):
        for column in range(columns):
            drop = worst[line][column]
            pixel = NO_PIN if drop is None else colour((drop - smallest) / span)
            for dy in range(BIN):
                image[line * BIN + dy][column * BIN:(column + 1) * BIN] = [pixel] * BIN

    # legend: the bar from the smallest drop (bottom) to the largest (top)
    text_height = 7 * TEXT_SCALE
    bar_left = columns * BIN + 14
    bar_top = 2 * text_height + 12
    bar_bottom = height - 3 * text_height - 12
    draw_text(image, bar_left, 4, f"{net} drop")
    for y in range(bar_top, bar_bottom + 1):
        shade = colour((bar_bottom - y) / (bar_bottom - bar_top))
        image[y][bar_left:bar_left + 22] = [shade] * 22
    label_left = bar_left + 30
    for value, top in ((largest, bar_top), (smallest, bar_bottom - 2 * text_height - 4)):
        draw_text(image, label_left, top, f"{value * 1000:.3f} mV")
        draw_text(image, label_left, top + text_height + 4, f"{100 * value / supply:.3f}%")
    swatch_top = height - text_height - 4
    for y in range(swatch_top, swatch_top + text_height):
        image[y][bar_left:bar_left + 22] = [NO_PIN] * 22
    draw_text(image, label_left, swatch_top, "no pin")

    write_png(png, width, height, image)
    print(f"ir map: {net} drop {smallest * 1000:.3f} to {largest * 1000:.3f} mV "
          f"({100 * smallest / supply:.3f}% to {100 * largest / supply:.3f}% of {supply:g} V) over {len(points)} pins, "
          f"{width} x {height} pixels in {png}")


if __name__ == "__main__":
    main()
