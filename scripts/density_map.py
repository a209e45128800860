#!/usr/bin/env python3
"""Cell density of a placed or routed DEF in square bins: standard-cell
area (fill and decap left out) over each bin's area outside the macros.
Bins that macros cover by more than 70% are marked M and left out of the
figures. usage: density_map.py LAYOUT.def [BIN_UM]"""
import math
import os
import re
import statistics
import sys


def lef_sizes():
    paths = [os.path.join(os.environ["PLATFORM_DIR"], "lef", "sg13g2_stdcell.lef")]
    sram = os.environ["SRAM_DIR"]
    paths += [os.path.join(sram, "lef", name) for name in sorted(os.listdir(os.path.join(sram, "lef")))]
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    step = float(sys.argv[2]) if len(sys.argv) == 3 else 200.0
    sizes = lef_sizes()
    text = open(sys.argv[1]).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    columns, lines = math.ceil(width / step), math.ceil(height / step)
    cells = [[0.0] * columns for _ in range(lines)]
    macros = [[0.0] * columns for _ in range(lines)]
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    placed = 0
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end]):
        master, x, y, orient = match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5)
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            sys.exit(f"FAIL density map: no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        grid = macros if master.startswith("RM_") else cells
        for line in range(max(0, int(y // step)), min(lines, int((y + h) // step) + 1)):
            for column in range(max(0, int(x // step)), min(columns, int((x + w) // step) + 1)):
                overlap_x = min(x + w, (column + 1) * step) - max(x, column * step)
                overlap_y = min(y + h, (line + 1) * step) - max(y, line * step)
                if overlap_x > 0 and overlap_y > 0:
                    grid[line][column] += overlap_x * overlap_y
        placed += 1
    if not placed:
        sys.exit("FAIL density map: no placed component")
    values = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            area = min(step, width - column * step) * min(step, height - line * step)
            free = area - macros[line][column]
            if free < 0.3 * area or area < 0.5 * step * step:
                row.append("   M" if free < 0.3 * area else "   .")
                continue
            density = cells[line][column] / free
            values.append(density)
            row.append(f"{100 * density:4.0f}")
        print(" ".join(row))
    print(f"density: {len(values)} bins of {step:.0f} um, mean {statistics.mean(values):.2f}, "
          f"standard deviation {statistics.pstdev(values):.2f}, least {min(values):.2f}, most {max(values):.2f}, "
          f"bins under 0.10: {sum(value < 0.10 for value in values)}")


main()
