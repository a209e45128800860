#!/usr/bin/env python3
"""Nets between the units, memories and pin edges of demod's netlist.

usage: unit_nets.py NETLIST.v LEF... [--json OUT.json]

Registers, clock gates and memories keep their hierarchical names through
synthesis, the other cells do not. Each unnamed cell is given the unit that
most of its neighbours (through nets of up to 16 pins) belong to, repeated
until nothing changes. The script prints each unit's cells and area, and
the nets that join each pair of units, memories and pin edges. Clock and
reset pins are left out, since the clock and reset trees are built later.
"""
import collections
import json
import re
import sys

# prefix, unit; the first prefix that matches wins
UNITS = [
    ("u_searcher.u_se_ram.u_macro", "SE"),
    ("u_searcher.", "searcher"),
    ("u_rake.u_finger", "fingers"),
    ("u_rake.", "combiner"),
    ("u_decoder.u_deint.u_di_ram.u_macro", "DI"),
    ("u_decoder.u_deint.", "deinterleaver"),
    ("u_decoder.u_metric.u_sm0.u_macro", "SM0"),
    ("u_decoder.u_metric.u_sm1.u_macro", "SM1"),
    ("u_decoder.u_metric.u_sm2.u_macro", "SM2"),
    ("u_decoder.u_path.u_pm0.u_macro", "PM0"),
    ("u_decoder.u_path.u_pm1.u_macro", "PM1"),
    ("u_decoder.u_branch.", "branch metrics"),
    ("u_decoder.u_acs.", "ACS"),
    ("u_decoder.u_metric.", "ACS"),
    ("u_decoder.u_best.", "ACS"),
    ("u_decoder.u_path.", "traceback"),
    ("u_decoder.u_traceback.", "traceback"),
    ("u_decoder.u_bits.", "traceback"),
    ("u_decoder.u_regroup.", "regroup"),
    ("u_decoder.", "decoder control"),
    ("u_rx_fifo.", "receive FIFO"),
    ("u_cmd_port.", "command port"),
    ("u_res_port.", "result port"),
    ("u_pc_port.", "power-control port"),
    ("u_reg_file.", "register file"),
    ("u_timebase.", "time base"),
    ("u_clk", "clocks"),
    ("u_clock", "clocks"),
    ("u_core_reset", "clocks"),
    ("u_rx_reset", "clocks"),
]

# pin edges as the specification places them
EDGES = {
    "west pins": ["rx_i", "rx_q", "cmd_valid", "cmd_data", "cmd_ready", "rx_rst_n"],
    "east pins": ["res_valid", "res_data", "res_ready", "pc_strobe", "pc_bit"],
    "south pins": ["rst_n", "pll_sel", "pll_ack", "scan_mode", "scan_en", "scan_in", "scan_out"],
}
# a memory's neighbours join the unit that owns it
OWNER = {"SE": "searcher", "DI": "deinterleaver", "SM0": "ACS", "SM1": "ACS", "SM2": "ACS",
         "PM0": "traceback", "PM1": "traceback"}
SKIPPED_PINS = {"CLK", "A_CLK", "B_CLK", "GATE", "RESET_B", "SET_B"}
NEIGHBOUR_PINS = 16


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def edge_of(port):
    for edge, names in EDGES.items():
        if port in names:
            return edge
    return None


def read_lef_areas(paths):
    areas = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas


def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    cells = {}
    nets = collections.defaultdict(list)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            ports[name.strip()] = match.group(1)
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    count = 0
    for match in instance.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        count += 1
        cells[name] = master
        for pin in re.finditer(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", pins, re.S):
            if pin.group(1) in SKIPPED_PINS:
                continue
            value = pin.group(2)
            bits = value[1:-1].split(",") if value.startswith("{") else [value]
            for bit in bits:
                bit = bit.strip()
                if not bit or bit.startswith("1'") or bit.startswith("'"):
                    continue
                nets[bit.lstrip("\\").strip()].append(name)
    if count == 0:
        sys.exit("FAIL unit_nets: no cell instances in %s" % path)
    return cells, nets, ports


def main():
    args = sys.argv[1:]
    json_out = None
    if "--json" in args:
        index = args.index("--json")
        json_out = args[index + 1]
        del args[index:index + 2]
    if len(args) < 2:
        sys.exit(__doc__)
    cells, nets, ports = read_netlist(args[0])
    areas = read_lef_areas(args[1:])
    missing = sorted({m for m in cells.values() if m not in areas})
    if missing:
        sys.exit("FAIL unit_nets: no LEF size for %s" % ", ".join(missing[:5]))

    label = {name: unit_of(name) for name in cells}
    named = sum(1 for unit in label.values() if unit)
    if named == 0:
        sys.exit("FAIL unit_nets: no cell carries a unit's name")
    neighbours = collections.defaultdict(list)
    for net, members in nets.items():
        if 1 < len(members) <= NEIGHBOUR_PINS:
            for member in members:
                neighbours[member].append(members)
    free = [name for name, unit in label.items() if unit is None]
    for _ in range(50):
        changed = 0
        for name in free:
            votes = collections.Counter()
            for members in neighbours[name]:
                for other in members:
                    if other != name and label[other]:
                        votes[OWNER.get(label[other], label[other])] += 1
            if votes:
                best = max(sorted(votes), key=lambda unit: votes[unit])
                if best != label[name]:
                    label[name] = best
                    changed += 1
        if changed == 0:
            break
    unplaced = [name for name in free if label[name] is None]

    count = collections.Counter()
    area = collections.Counter()
    for name, master in cells.items():
        unit = label[name] or "unassigned"
        count[unit] += 1
        area[unit] += areas[master]

    pairs = collections.Counter()
    for net, members in nets.items():
        units = {label[m] or "unassigned" for m in members}
        base = re.sub(r"\[\d+\]$", "", net)
        if base in ports:
            units.add(edge_of(base) or "other pins")
        for a in units:
            for b in units:
                if a < b:
                    pairs[(a, b)] += 1

    print("unit                 cells    area um2")
    for unit, cells_in in sorted(count.items(), key=lambda item: -area[item[0]]):
        print("%-18s %7d %11.0f" % (unit, cells_in, area[unit]))
    print("cells named %d, assigned by neighbours %d, left unassigned %d"
          % (named, len(free) - len(unplaced), len(unplaced)))
    print()
    print("nets between units (clock and reset pins left out)")
    for (a, b), nets_between in pairs.most_common():
        if nets_between >= 8:
            print("%-18s %-18s %6d" % (a, b, nets_between))
    if json_out:
        with open(json_out, "w") as out:
            json.dump({"area": area, "cells": count,
                       "pairs": [[a, b, n] for (a, b), n in pairs.most_common()]}, out, indent=1)


if __name__ == "__main__":
    main()
