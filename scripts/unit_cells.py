#!/usr/bin/env python3
"""Cells, area and flops by unit in a synthesized demod netlist.

usage: unit_cells.py [--lef LEF]... [--settings TCL] [--summary SUMMARY]...
                     [--liberty LIB]... [--csv CSV] NETLIST [NETLIST]

Areas are the LEF sizes, as the floorplan sees them. Synthesis sums the
liberty's areas, so a total that differs from its summary is broken down
by master when the liberty files are given, and still fails.
"""
import argparse
import collections
import glob
import os
import re
import sys

# finer split: floorplan unit, name pattern, label; within a floorplan
# unit the first pattern that matches wins
FINER = [
    ("drain", "u_searcher.u_drain.*", "searcher drain"),
    ("searcher", "u_searcher.g_group*", "searcher correlators"),
    ("searcher", "u_searcher.u_se_ram.*", "searcher energy memory wrapper"),
    ("searcher", "u_searcher.*", "searcher, shared"),
    ("rake", "u_rake.u_finger0.*", "finger 0"),
    ("rake", "u_rake.u_finger1.*", "finger 1"),
    ("rake", "u_rake.u_finger2.*", "finger 2"),
    ("rake", "u_rake.u_finger3.*", "finger 3"),
    ("rake", "u_rake.u_combiner.*", "combiner"),
    ("rake", "u_rake.*", "rake, other"),
    ("rake", "u_decoder.u_deint.*", "deinterleaver"),
    ("band", "u_cmd_port.*", "command port"),
    ("band", "u_reg_file.*", "register file"),
    ("band", "u_rx_fifo.*", "receive FIFO"),
    ("band", "u_timebase.*", "time base"),
    ("free", "u_res_port.*", "result port"),
    ("free", "u_pc_port.*", "power-control port"),
    ("free", "u_clk*", "clock muxes and switch"),
    ("free", "u_clock*", "clock muxes and switch"),
    ("free", "u_*reset*", "reset synchronisers"),
    ("decoder", "u_decoder.u_acs.*", "add-compare-select"),
    ("decoder", "u_decoder.u_metric.*", "metric memories"),
    ("decoder", "u_decoder.u_path.*", "path memories"),
    ("decoder", "u_decoder.*", "decoder, other"),
]
FLOPS = ("sg13g2_df", "sg13g2_sdf")
MIN_PINS = 2
MAX_PINS = 16
MAX_PASSES = 30


class Failure(Exception):
    pass


def glob_regex(pattern):
    """A Tcl string match pattern as a regular expression."""
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        elif char == "[":
            end = pattern.index("]", index)
            parts.append("[" + pattern[index + 1:end] + "]")
            index = end
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            parts.append(re.escape(pattern[index]))
        else:
            parts.append(re.escape(char))
        index += 1
    return re.compile("".join(parts) + r"\Z", re.S)


def read_unit_patterns(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set unit_patterns \{(.*?)^\}", text, re.M | re.S)
    if not match:
        raise Failure(f"no unit_patterns in {path}")
    units = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        entry = re.fullmatch(r"(\w+) \{([^{}]*)\}|(\w+) (\S+)", line)
        if not entry:
            raise Failure(f"{path}: unit_patterns line not understood: {line}")
        unit = entry.group(1) or entry.group(3)
        patterns = (entry.group(2) or entry.group(4)).split()
        units.append((unit, [glob_regex(pattern) for pattern in patterns]))
    return units


def read_lefs(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words == ["END", macro]:
                    macro = None
    if not sizes:
        raise Failure("no cell sizes in the LEFs")
    return sizes, blocks


# netlist tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{},;:.=\#])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens_of(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot parse at {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: cannot parse at {text[position:position + 20]!r}")
    return tokens


class Netlist:
    """One flat module: instances in netlist order and the pins of each net."""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.tokens = tokens_of(text, path)
        self.index = 0
        self.ranges = {}
        self.masters = {}
        self.order = []
        self.net_pins = {}
        self.parse()

    def fail(self, message):
        if self.index >= len(self.tokens):
            raise Failure(f"{self.path}: ends early, within module or instance")
        shown = " ".join(text for _, text in self.tokens[self.index:self.index + 6])
        raise Failure(f"{self.path}: {message} at '{shown}'")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, wanted=None):
        if self.index >= len(self.tokens):
            raise Failure(f"{self.path}: ends early")
        kind, text = self.tokens[self.index]
        if wanted is not None and text != wanted:
            self.fail(f"expected '{wanted}'")
        self.index += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            return text[1:]
        if kind == "name":
            return text
        self.index -= 1
        self.fail("expected a name")

    def integer(self):
        kind, text = self.take()
        if kind != "number" or not text.isdigit():
            self.index -= 1
            self.fail("expected a number")
        return int(text)

    def parse(self):
        self.take("module")
        self.identifier()
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, text = self.peek()
            if text is None:
                raise Failure(f"{self.path}: no endmodule")
            if text == "endmodule" and kind == "name":
                self.take()
                break
            if kind == "name" and text in DECLARATIONS:
                self.declaration()
            elif kind == "name" and text in ("assign", "module", "always", "initial"):
                self.fail(f"'{text}' is not supported in a flat gate-level netlist")
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail("unexpected token")
        if self.index != len(self.tokens):
            self.fail("more than one module, the netlist is not flat")

    def declaration(self):
        self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.identifier()
            if bits:
                self.ranges[name] = bits
            kind, text = self.take()
            if text == ";":
                return
            if text != ",":
                self.index -= 1
                self.fail("expected ',' or ';'")

    def expression(self):
        """The nets of a connection, most significant first."""
        kind, text = self.peek()
        if text == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                kind, text = self.take()
                if text == "}":
                    return nets
                if text != ",":
                    self.index -= 1
                    self.fail("expected ',' or '}'")
        if kind == "number":
            self.fail("constant connections are not supported")
        name = self.identifier()
        if self.peek()[1] != "[":
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]
        self.take("[")
        msb = self.integer()
        lsb = msb
        if self.peek()[1] == ":":
            self.take()
            lsb = self.integer()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def instance(self):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameters on an instance are not supported")
        name = self.identifier()
        if name in self.masters:
            self.fail(f"instance {name} twice")
        self.masters[name] = master
        self.order.append(name)
        self.take("(")
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.fail("connections by position are not supported")
                self.take(".")
                self.identifier()
                self.take("(")
                if self.peek()[1] != ")":
                    for net in self.expression():
                        self.net_pins.setdefault(net, []).append(name)
                self.take(")")
                kind, text = self.take()
                if text == ")":
                    break
                if text != ",":
                    self.index -= 1
                    self.fail("expected ',' or ')'")
        else:
            self.take(")")
        self.take(";")


def vote(order, renamed, label, net_pins, allowed=None):
    """Labels of the renamed cells by their neighbours, in place, as the
    floorplan gives them: a pin-by-pin vote over nets of 2 to 16 instance
    pins, ties to the first label in sorted order, labels updated within a
    pass. With allowed, a cell counts only the labels allowed(name) gives.
    """
    position = {name: index for index, name in enumerate(order)}
    nets_of = {}
    members_of = []
    for members in net_pins.values():
        if MIN_PINS <= len(members) <= MAX_PINS:
            indices = [position[member] for member in members]
            members_of.append(indices)
            for index in indices:
                nets_of.setdefault(index, []).append(len(members_of) - 1)
    neighbours = []
    for name in renamed:
        index = position[name]
        nearby = []
        for net in nets_of.get(index, ()):
            nearby += [member for member in members_of[net] if member != index]
        neighbours.append((index, nearby))
    labels = [label.get(name) for name in order]
    for passes in range(1, MAX_PASSES + 1):
        changed = 0
        for index, nearby in neighbours:
            if not nearby:
                continue
            permitted = allowed(order[index]) if allowed else None
            votes = {}
            for member in nearby:
                unit = labels[member]
                if unit and (permitted is None or unit in permitted):
                    votes[unit] = votes.get(unit, 0) + 1
            best, most = None, 0
            for unit in sorted(votes):
                if votes[unit] > most:
                    best, most = unit, votes[unit]
            if best is not None and labels[index] != best:
                labels[index] = best
                changed += 1
        if not changed:
            break
    for name in renamed:
        label[name] = labels[position[name]]
    return passes, changed == 0


def first_match(name, entries):
    for unit, patterns in entries:
        if any(pattern.match(name) for pattern in patterns):
            return unit
    return None


def read_summary(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^cells (\d+) area_um2 (\d+)$", text, re.M)
    if not match:
        raise Failure(f"{path}: no 'cells N area_um2 A' line")
    return int(match.group(1)), int(match.group(2))


def count_units(path, sizes, blocks, units, finer):
    netlist = Netlist(path)
    missing = {}
    for name, master in netlist.masters.items():
        if master not in sizes:
            missing.setdefault(master, []).append(name)
    if missing:
        listed = ", ".join(f"{master} ({len(names)} cells, e.g. {names[0]})"
                           for master, names in sorted(missing.items()))
        raise Failure(f"{path}: masters not in the LEFs: {listed}")

    # floorplan units, as the fences take them
    renamed = [name for name in netlist.order if name.startswith("_")]
    coarse = {name: first_match(name, units) for name in netlist.order if not name.startswith("_")}
    coarse_passes, coarse_settled = vote(netlist.order, renamed, coarse, netlist.net_pins)

    # The finer split refines the floorplan's units: a renamed cell only
    # takes the finer labels of its own floorplan unit, so the finer rows
    # add up to the floorplan's.
    finer_of = {label: unit for unit, _, label in finer}
    fine_entries = [(label, [glob_regex(pattern)]) for _, pattern, label in finer]
    fine = {}
    for name in netlist.order:
        if name.startswith("_"):
            continue
        label = first_match(name, fine_entries)
        if label and finer_of[label] != coarse[name]:
            raise Failure(f"{name} falls in {coarse[name]} but its finer unit {label} is in {finer_of[label]}")
        fine[name] = label
    within = {unit: {label for label, owner in finer_of.items() if owner == unit} for unit, _ in units}
    fine_passes, fine_settled = vote(netlist.order, renamed, fine,
                                     netlist.net_pins, lambda name: within.get(coarse[name], set()))

    rows = {"coarse": {}, "finer": {}}
    macros = []
    for name in netlist.order:
        master = netlist.masters[name]
        area = sizes[master]
        if master in blocks:
            macros.append((name, master, area, coarse[name] or "unassigned"))
            continue
        flop = master.startswith(FLOPS)
        unit = coarse[name] or "unassigned"
        if coarse[name]:
            label = fine[name] or f"{unit}, unassigned"
        else:
            label = "unassigned"
        for level, key in (("coarse", unit), ("finer", label)):
            row = rows[level].setdefault(key, [0, 0.0, 0])
            row[0] += 1
            row[1] += area
            row[2] += flop
    return {
        "rows": rows,
        "macros": macros,
        "cells": len(netlist.order),
        "area": sum(sizes[master] for master in netlist.masters.values()),
        "flops": sum(master.startswith(FLOPS) for master in netlist.masters.values()),
        "masters": collections.Counter(netlist.masters.values()),
        "renamed": len(renamed),
        "passes": (coarse_passes, coarse_settled, fine_passes, fine_settled),
    }


def row_order(units, finer, results):
    fine = []
    for unit, _ in units:
        for owner, _, label in finer:
            if owner == unit and label not in fine:
                fine.append(label)
        fine.append(f"{unit}, unassigned")
    fine.append("unassigned")
    for result in results:
        fine += [key for key in result["rows"]["finer"] if key not in fine]
    return {"coarse": [unit for unit, _ in units] + ["unassigned"], "finer": fine}


def print_table(title, result, order):
    macro_area = sum(area for _, _, area, _ in result["macros"])
    print(title)
    for level, heading in (("coarse", "floorplan unit"), ("finer", "finer unit")):
        print(f"  {heading:34s} {'cells':>7s} {'area um2':>11s} {'flops':>7s}")
        for key in order[level]:
            cells, area, flops = result["rows"][level].get(key, (0, 0.0, 0))
            if cells or not key.endswith("unassigned"):
                print(f"  {key:34s} {cells:7d} {area:11.0f} {flops:7d}")
        print(f"  {'macros':34s} {len(result['macros']):7d} {macro_area:11.0f} {0:7d}")
        print(f"  {'total':34s} {result['cells']:7d} {result['area']:11.0f} {result['flops']:7d}")
        print()
    print(f"  {'macro':40s} {'master':34s} {'area um2':>10s} unit")
    for name, master, area, unit in result["macros"]:
        print(f"  {name:40s} {master:34s} {area:10.0f} {unit}")
    print()


def print_comparison(names, results, order):
    print(f"{names[1]} against {names[0]}")
    for level, heading in (("coarse", "floorplan unit"), ("finer", "finer unit")):
        print(f"  {heading:34s} {'cells':>7s} {'area um2':>11s} {'area':>7s} {'flops':>7s}")
        for key in order[level] + ["macros", "total"]:
            values = []
            for result in results:
                if key == "macros":
                    values.append((len(result["macros"]), sum(m[2] for m in result["macros"]), 0))
                elif key == "total":
                    values.append((result["cells"], result["area"], result["flops"]))
                else:
                    values.append(tuple(result["rows"][level].get(key, (0, 0.0, 0))))
            (cells0, area0, flops0), (cells1, area1, flops1) = values
            if key.endswith("unassigned") and not cells0 and not cells1:
                continue
            ratio = f"{100 * (area1 - area0) / area0:+6.1f}%" if area0 else "      -"
            print(f"  {key:34s} {cells1 - cells0:+7d} {area1 - area0:+11.0f} {ratio:>7s} {flops1 - flops0:+7d}")
        print()


def write_csv(path, names, results, order):
    lines = ["design,level,unit,cells,area_um2,flops"]
    def values(result, level, key):
        if key == "macros":
            return len(result["macros"]), sum(m[2] for m in result["macros"]), 0
        if key == "total":
            return result["cells"], result["area"], result["flops"]
        return tuple(result["rows"][level].get(key, (0, 0.0, 0)))
    for level, label in (("coarse", "floorplan"), ("finer", "finer")):
        keys = [key for key in order[level] + ["macros", "total"]
                if not key.endswith("unassigned") or any(values(r, level, key)[0] for r in results)]
        for name, result in zip(names, results):
            for key in keys:
                cells, area, flops = values(result, level, key)
                lines.append(f'{name},{label},"{key}",{cells},{area:.3f},{flops}')
        if len(results) == 2:
            for key in keys:
                (cells0, area0, flops0), (cells1, area1, flops1) = (values(r, level, key) for r in results)
                lines.append(f'{names[1]}-{names[0]},{label},"{key}",{cells1 - cells0},'
                             f'{area1 - area0:.3f},{flops1 - flops0}')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        cell, depth, cell_depth = None, 0, 0
        pattern = r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{|\barea\s*:\s*([\d.eE+-]+)|[{}]'
        for match in re.finditer(pattern, text):
            token = match.group()
            if match.group(1):
                depth += 1
                cell, cell_depth = match.group(1), depth
            elif match.group(2):
                if cell and depth == cell_depth:
                    areas[cell] = float(match.group(2))
            elif token == "{":
                depth += 1
            else:
                if cell and depth == cell_depth:
                    cell = None
                depth -= 1
    if not areas:
        raise Failure("no cell areas in the liberty files")
    return areas


def area_against_liberty(result, sizes, liberty):
    """The masters whose LEF area is not the liberty's, and the liberty total."""
    lines = []
    total = 0.0
    for master, count in sorted(result["masters"].items()):
        if master not in liberty:
            lines.append(f"{master}: not in the liberty files")
            continue
        total += count * liberty[master]
        if abs(sizes[master] - liberty[master]) > 1e-9:
            lines.append(f"{master}: {count} cells at {sizes[master]:.4f} um2 by the LEF against"
                         f" {liberty[master]:.4f} by the liberty, {count * (sizes[master] - liberty[master]):+.1f} um2")
    return lines, total


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2"))
    sram = os.environ.get("SRAM_DIR") or (
        os.environ.get("PDK_ROOT") and os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram"))
    if not platform or not sram:
        raise Failure("no --lef given and neither PLATFORM_DIR/SRAM_DIR nor FLOW_HOME/PDK_ROOT set")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(sram, "lef", "*.lef")))
    if len(lefs) < 2:
        raise Failure(f"no SRAM LEFs in {sram}/lef")
    return lefs


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise Failure(f"{message} ({self.format_usage().strip()})")


def main():
    parser = Arguments(description="Cells, area and flops by unit in a synthesized demod netlist.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", default="flow/demod/settings.tcl")
    parser.add_argument("--summary", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--csv")
    args = parser.parse_args()
    if len(args.netlists) > 2:
        raise Failure("at most two netlists")
    if args.summary and len(args.summary) != len(args.netlists):
        raise Failure("give one --summary for each netlist, or none")

    units = read_unit_patterns(args.settings)
    sizes, blocks = read_lefs(args.lef or default_lefs())
    liberty = read_liberty_areas(args.liberty) if args.liberty else None
    names = [os.path.basename(os.path.dirname(os.path.abspath(path))) for path in args.netlists]
    if len(names) == 2 and names[0] == names[1]:
        names = list(args.netlists)
    results = [count_units(path, sizes, blocks, units, FINER) for path in args.netlists]
    order = row_order(units, FINER, results)

    problems = []
    for index, (name, path, result) in enumerate(zip(names, args.netlists, results)):
        coarse_passes, coarse_settled, fine_passes, fine_settled = result["passes"]
        settled = "settled" if coarse_settled else "still changing"
        fine_state = "settled" if fine_settled else "still changing"
        title = (f"{name} ({path}): {result['cells']} cells, {result['area']:.0f} um2, {result['flops']} flops;"
                 f" {result['renamed']} renamed cells, floorplan units {settled} after {coarse_passes} passes,"
                 f" finer units {fine_state} after {fine_passes}")
        if args.summary:
            cells, area = read_summary(args.summary[index])
            agrees = cells == result["cells"] and area == int(f"{result['area']:.0f}")
            title += f"\n  summary {args.summary[index]}: {cells} cells, {area} um2, " + ("agrees" if agrees else "DIFFERS")
            if not agrees:
                # Synthesis counts the liberty's areas, which differ from the
                # LEF for a few masters: with the liberty files given, the
                # totals must agree by those.
                by_liberty = False
                if liberty:
                    lines, total = area_against_liberty(result, sizes, liberty)
                    for line in lines:
                        title += f"\n  LEF against liberty, {line}"
                    by_liberty = int(f"{total:.0f}") == area and cells == result["cells"]
                    title += (f"\n  by the liberty's areas: {result['cells']} cells, {total:.0f} um2, "
                              + ("as in the summary" if by_liberty else "not as in the summary either"))
                if not by_liberty:
                    problems.append(f"{name}: {result['cells']} cells, {result['area']:.0f} um2 by the LEFs,"
                                    f" {cells} cells, {area} um2 in {args.summary[index]}")
        print_table(title, result, order)
    if len(results) == 2:
        print_comparison(names, results, order)
    if args.csv:
        write_csv(args.csv, names, results, order)
    for problem in problems:
        print(f"FAIL unit cells: totals differ from the summary: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL unit cells: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL unit cells: crashed: {error!r}")
        raise
