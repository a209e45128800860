#!/usr/bin/env python3
"""Rewrite a layout picture as a 16-colour PNG, small enough to commit.

usage: png_small.py IN.png OUT.png
"""
import struct
import sys
import zlib
from collections import Counter


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path} is not a PNG")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour_type, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    channels = {2: 3, 6: 4}.get(colour_type)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for line in range(height):
        start = line * (stride + 1)
        kind = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = row[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                row[i] = (row[i] + left) & 255
            elif kind == 2:
                row[i] = (row[i] + up) & 255
            elif kind == 3:
                row[i] = (row[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                row[i] = (row[i] + (left, up, corner)[distances.index(min(distances))]) & 255
        rows.append([tuple(row[i:i + 3]) for i in range(0, stride, channels)])
        previous = row
    return width, height, rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    width, height, rows = read_png(sys.argv[1])
    counts = Counter(pixel for row in rows for pixel in row)
    # the commonest colours that differ clearly from those already taken
    palette = []
    for colour, _ in counts.most_common():
        if all(sum((a - b) ** 2 for a, b in zip(colour, taken)) > 3 * 48 ** 2 for taken in palette):
            palette.append(colour)
            if len(palette) == 16:
                break
    nearest = {}
    indexed = []
    for row in rows:
        line = bytearray()
        for pixel in row:
            if pixel not in nearest:
                nearest[pixel] = min(range(len(palette)),
                                     key=lambda k: sum((a - b) ** 2 for a, b in zip(pixel, palette[k])))
            line.append(nearest[pixel])
        packed = bytearray(b"\x00")
        for i in range(0, width, 2):
            high = line[i]
            low = line[i + 1] if i + 1 < width else 0
            packed.append(high << 4 | low)
        indexed.append(bytes(packed))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(sys.argv[2], "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 4, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        out.write(chunk(b"IDAT", zlib.compress(b"".join(indexed), 9)))
        out.write(chunk(b"IEND", b""))
    print(f"png: {width} x {height}, {len(counts)} colours to {len(palette)}, {sys.argv[2]}")


if __name__ == "__main__":
    main()
