#!/usr/bin/env python3
"""Spare cell groups of a routed demod DEF against their grid.

    python3 scripts/check_spares.py DEF [CHANGES]

Cell and macro sizes come from PLATFORM_DIR, SRAM_DIR and SRAM_MACROS.
CHANGES is a metal-only ECO's connection list (instance, pin, net): the
spares and tie-cell loads that it names are in use, and the rest must be
as the groups were placed.
"""
import math
import os
import re
import sys

PITCH = 200.0
MACRO_HALO = 30.0
TIE_FANOUT = 8

# kind: allowed cells and the count that a group needs; a group takes
# a21oi or and2 for its and-or cell
KINDS = {
    'nand2': ({'sg13g2_nand2_1'}, 2),
    'nor2': ({'sg13g2_nor2_1'}, 2),
    'inv': ({'sg13g2_inv_1'}, 2),
    'buf': ({'sg13g2_buf_1'}, 1),
    'mux2': ({'sg13g2_mux2_1'}, 1),
    'a21oi': ({'sg13g2_a21oi_1'}, 1),
    'and2': ({'sg13g2_and2_1'}, 1),
    'flop': ({'sg13g2_sdfrbpq_1', 'sg13g2_sdfrbp_1'}, 1),
}
EITHER = ('a21oi', 'and2')
TIES = {'tiehi': 'sg13g2_tiehi', 'tielo': 'sg13g2_tielo'}

# How far (um, along x plus y from the grid point to the cell's centre) a
# logic or tie cell and the flop may lie, by the region of the grid point.
# The west part holds the searcher, rake and deinterleaver fences, which
# were placed at 0.80, and ends at the searcher fence's east edge.
WEST_EDGE = 947.6
REACH = {'west': {'logic': 40.0, 'flop': 150.0}, 'east': {'logic': 25.0, 'flop': 60.0}}

NAME = re.compile(r'^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$')


def read_lef(path, sizes, pins):
    text = open(path).read()
    for block in text.split('\nMACRO ')[1:]:
        name = block.split()[0]
        size = re.search(r'\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)', block)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        pins[name] = dict(re.findall(r'\n\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)', block, re.S))


def read_def(path):
    rows, cells, blockages, regions, nets = [], {}, [], [], {}
    units = None
    section = None
    net = None
    connecting = False
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = float(words[3])
            elif words[0] == 'ROW':
                rows.append((float(words[3]), float(words[4]), words[5], int(words[7]), float(words[11])))
            elif words[0] in ('COMPONENTS', 'BLOCKAGES', 'REGIONS', 'NETS', 'SPECIALNETS', 'PINS'):
                section = words[0]
            elif words[0] == 'END':
                section = None
            elif section == 'COMPONENTS' and words[0] == '-':
                match = re.search(r'\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    cells[words[1]] = (words[2], float(match.group(2)), float(match.group(3)), match.group(4))
                else:
                    cells[words[1]] = (words[2], None, None, None)
            elif section == 'BLOCKAGES' and 'PLACEMENT' in words:
                numbers = [float(n) for n in re.findall(r'-?\d+', line.split('RECT', 1)[1])]
                blockages.append(tuple(numbers[:4]))
            elif section == 'REGIONS' and words[0] == '-':
                corners = [(float(x), float(y)) for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', line)]
                for lower, upper in zip(corners[0::2], corners[1::2]):
                    regions.append(lower + upper)
            elif section == 'NETS':
                if words[0] == '-':
                    net = words[1]
                    nets[net] = []
                    connecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ''
                elif words[0] in ('+', 'NEW'):
                    connecting = False
                if connecting:
                    head = line.split('+', 1)[0]
                    nets[net].extend(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
                    if '+' in line:
                        connecting = False
    if units is None:
        raise ValueError(f'{path} has no UNITS line')
    scale = 1.0 / units
    rows = [(x * scale, y * scale, orient, count, step * scale) for x, y, orient, count, step in rows]
    cells = {name: (master, None if x is None else x * scale, None if y is None else y * scale, orient)
             for name, (master, x, y, orient) in cells.items()}
    blockages = [tuple(v * scale for v in box) for box in blockages]
    regions = [tuple(v * scale for v in box) for box in regions]
    return rows, cells, blockages, regions, nets


def read_changes(path):
    """Spares that a connection list uses, and the pins that it hangs on tie nets."""
    used, tie_loads = set(), set()
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise ValueError(f'{path} line {number} is not instance, pin, net')
        inst, pin, net = words
        if NAME.match(inst) and not re.match(r'spare_\d+_\d+_(high|low)_\d+$', net):
            used.add(inst)
        if re.match(r'spare_\d+_\d+_(high|low)_\d+$', net):
            tie_loads.add((inst, pin))
    return used, tie_loads


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) not in (2, 3):
        print('FAIL spares: usage: python3 scripts/check_spares.py DEF [CHANGES]')
        return 1
    sizes, pin_directions = {}, {}
    try:
        read_lef(os.path.join(os.environ['PLATFORM_DIR'], 'lef', 'sg13g2_stdcell.lef'), sizes, pin_directions)
        for macro in os.environ['SRAM_MACROS'].split():
            read_lef(os.path.join(os.environ['SRAM_DIR'], 'lef', macro + '.lef'), sizes, pin_directions)
        rows, cells, blockages, regions, nets = read_def(sys.argv[1])
        used, tie_loads = read_changes(sys.argv[2]) if len(sys.argv) == 3 else (set(), set())
    except (KeyError, OSError, ValueError, IndexError) as error:
        print(f'FAIL spares: cannot read the layout: {error!r}')
        return 1
    if not rows:
        print('FAIL spares: the DEF has no rows')
        return 1
    problems = []

    # keep-outs: macros with their halos, placement blockages, regions
    keep_outs = blockages + regions
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            problems.append(f'{name}: cell {master} is in no LEF')
            continue
        if master.startswith('RM_'):
            if x is None:
                problems.append(f'{name}: macro not placed')
                continue
            width, height = sizes[master]
            keep_outs.append((x - MACRO_HALO, y - MACRO_HALO, x + width + MACRO_HALO, y + height + MACRO_HALO))
    row_height = sizes['sg13g2_inv_1'][1]

    # grid of equal pitches over the rows' span
    core_x0 = min(r[0] for r in rows)
    core_y0 = min(r[1] for r in rows)
    core_x1 = max(r[0] + r[3] * r[4] for r in rows)
    core_y1 = max(r[1] for r in rows) + row_height
    columns = math.ceil((core_x1 - core_x0) / PITCH - 1e-9)
    lines = math.ceil((core_y1 - core_y0) / PITCH - 1e-9)
    pitch_x = (core_x1 - core_x0) / columns
    pitch_y = (core_y1 - core_y0) / lines
    points = {}
    for line in range(lines):
        for column in range(columns):
            x = core_x0 + (column + 0.5) * pitch_x
            y = core_y0 + (line + 0.5) * pitch_y
            on_row = any(r[0] <= x < r[0] + r[3] * r[4] and r[1] <= y < r[1] + row_height for r in rows)
            if on_row and not any(inside(x, y, box) for box in keep_outs):
                points[(column, line)] = (x, y)

    for name in sorted(used):
        if name not in cells:
            problems.append(f'{name}: named in use, but not in the layout')

    # spares by group
    groups = {}
    for name, (master, x, y, orient) in cells.items():
        if not name.startswith('spare_'):
            continue
        match = NAME.match(name)
        if not match:
            problems.append(f'{name}: name is not spare_COLUMN_LINE_KIND_N')
            continue
        column, line, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        groups.setdefault((column, line), []).append((name, kind, master))

    # each cell's kind, place and distance
    farthest = {region: {'logic': 0.0, 'flop': 0.0} for region in REACH}
    complete = 0
    spare_count = tie_count = 0
    left = {}
    used_by_group = {}
    driver_of = {}
    loads_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            master = cells.get(inst, ('',))[0]
            if pin_directions.get(master, {}).get(pin) == 'OUTPUT':
                driver_of[net] = (inst, master)
            else:
                loads_of.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith('spare_'):
                net_of[(inst, pin)] = net

    for key in sorted(groups):
        members = groups[key]
        if key not in points:
            problems.append(f'group {key[0]}_{key[1]}: no usable grid point there')
            continue
        point_x, point_y = points[key]
        region = 'west' if point_x < WEST_EDGE else 'east'
        counts = {}
        for name, kind, master in members:
            if kind in TIES:
                tie_count += 1
                if master != TIES[kind]:
                    problems.append(f'{name}: {master} is no {TIES[kind]}')
            elif kind in KINDS:
                spare_count += 1
                if master not in KINDS[kind][0]:
                    pass
                elif name in used:
                    used_by_group.setdefault(key, []).append(kind)
                else:
                    counts[kind] = counts.get(kind, 0) + 1
                if master in KINDS[kind][0]:
                    left.setdefault(kind, 0)
                else:
                    problems.append(f'{name}: {master} is not of kind {kind}')
            else:
                problems.append(f'{name}: unknown kind {kind}')
                continue
            _, x, y, orient = cells[name]
            if master not in sizes:
                continue
            if x is None:
                problems.append(f'{name}: not placed')
                continue
            width, height = sizes[master]
            box = (x, y, x + width, y + height)
            if any(overlaps(box, keep) for keep in keep_outs):
                problems.append(f'{name}: in a macro halo, blockage or region')
            row = [r for r in rows if abs(r[1] - y) < 1e-3 and r[0] - 1e-3 <= x <= r[0] + r[3] * r[4] - width + 1e-3]
            if not row:
                problems.append(f'{name}: on no row at {x:.2f} {y:.2f}')
            else:
                site = (x - row[0][0]) / row[0][4]
                if abs(site - round(site)) > 1e-6 or orient != row[0][2]:
                    problems.append(f'{name}: off the row\'s sites or orientation ({orient}, row {row[0][2]})')
            distance = abs(x + width / 2 - point_x) + abs(y + height / 2 - point_y)
            role = 'flop' if kind == 'flop' else 'logic'
            farthest[region][role] = max(farthest[region][role], distance)
            if distance > REACH[region][role]:
                problems.append(f'{name}: {distance:.1f} um from its grid point, over the {region} part\'s '
                                f'{REACH[region][role]:.0f} um')

            # ties on the inputs, outputs open
            for pin, direction in pin_directions[master].items():
                if pin in ('VDD', 'VSS'):
                    continue
                net = net_of.get((name, pin))
                if kind in TIES:
                    own_loads = [load for load in loads_of.get(net, []) if load not in tie_loads]
                    if net is None:
                        problems.append(f'{name}: output open')
                    elif len(own_loads) > TIE_FANOUT:
                        problems.append(f'{name}: drives {len(own_loads)} pins, over {TIE_FANOUT}')
                    elif any(not inst.startswith(f'spare_{key[0]}_{key[1]}_') for inst, _ in own_loads):
                        problems.append(f'{name}: drives pins outside its group')
                elif name in used:
                    if direction == 'OUTPUT' and not loads_of.get(net):
                        problems.append(f'{name}: in use, but its output {pin} drives nothing')
                elif direction == 'OUTPUT':
                    if net is not None and loads_of.get(net):
                        problems.append(f'{name}: output {pin} drives {len(loads_of[net])} pins')
                else:
                    driver = driver_of.get(net, ('', ''))
                    if driver[1] not in TIES.values() or not driver[0].startswith(f'spare_{key[0]}_{key[1]}_'):
                        problems.append(f'{name}: input {pin} is not tied by its group\'s tie cells')
        missing = [f'{kind} {counts.get(kind, 0)} of {KINDS[kind][1]}' for kind in KINDS
                   if kind not in EITHER and counts.get(kind, 0) < KINDS[kind][1]]
        if not any(counts.get(kind, 0) >= KINDS[kind][1] for kind in EITHER):
            missing.append('a21oi or and2 0 of 1')
        for kind, count in counts.items():
            left[kind] = left.get(kind, 0) + count
        if key in used_by_group:
            taken = ', '.join(f'{kind} {used_by_group[key].count(kind)}' for kind in KINDS if kind in used_by_group[key])
            remaining = ', '.join(f'{kind} {counts[kind]}' for kind in KINDS if counts.get(kind))
            print(f'spares: group {key[0]}_{key[1]} in use: {taken}; left {remaining or "none"}')
        elif missing:
            problems.append(f'group {key[0]}_{key[1]}: incomplete, {", ".join(missing)}')
        else:
            complete += 1

    # every usable grid point with a complete group
    empty = sorted(key for key in points if key not in groups)
    if empty:
        examples = ', '.join(f'{c}_{r}' for c, r in empty[:8])
        problems.append(f'{len(empty)} of {len(points)} grid points have no group (such as {examples})')

    print(f'spares: grid {columns} by {lines}, pitch {pitch_x:.2f} by {pitch_y:.2f} um, {len(points)} usable points, '
          f'{complete} complete groups, {len(used_by_group)} groups in use, {spare_count} spare cells '
          f'({len(used)} in use), {tie_count} tie cells')
    print('spares: left by kind: ' + ', '.join(f'{kind} {left[kind]}' for kind in KINDS if kind in left))
    for region in REACH:
        print(f'spares: {region} part, farthest logic or tie cell {farthest[region]["logic"]:.1f} um '
              f'(limit {REACH[region]["logic"]:.0f}), farthest flop {farthest[region]["flop"]:.1f} um '
              f'(limit {REACH[region]["flop"]:.0f})')
    for problem in problems[:30]:
        print(f'FAIL spares: {problem}')
    if len(problems) > 30:
        print(f'FAIL spares: {len(problems) - 30} more faults')
    if problems:
        return 1
    print('PASS spares')
    return 0


if __name__ == '__main__':
    sys.exit(main())
