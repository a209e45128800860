#!/usr/bin/env python3
"""Where each unit of a demod layout sits, from its DEF.

usage: unit_extents.py LAYOUT.def LEF...

Units are found by the hierarchical names that registers, clock gates and
ties keep through synthesis (the combinational cells are renamed). For each
unit it prints the cell count, centroid, bounding box and the 10-90%
extent in x and y, in um. It then gives the macros, the searcher's
distance from its energy memory, and the wiring between that memory and
the searcher's registers.
"""
import math
import re
import sys

# prefix, label; the first prefix that matches a name wins
UNITS = [
    ("u_searcher.u_se_ram.", "searcher energy memory wrapper"),
    ("u_searcher.g_group", "searcher correlators"),
    ("u_searcher.", "searcher, shared"),
    ("u_rake.u_finger0.", "finger 0"),
    ("u_rake.u_finger1.", "finger 1"),
    ("u_rake.u_finger2.", "finger 2"),
    ("u_rake.u_finger3.", "finger 3"),
    ("u_rake.u_combiner.", "combiner"),
    ("u_rake.", "rake registers"),
    ("u_decoder.u_deint.", "deinterleaver"),
    ("u_decoder.u_metric.", "decoder metric memories"),
    ("u_decoder.u_path.", "decoder path memories"),
    ("u_decoder.", "decoder, other"),
    ("u_rx_fifo.", "receive FIFO"),
    ("u_timebase.", "time base"),
    ("u_cmd_port.", "command side"),
    ("u_reg_file.", "command side"),
    ("u_res_port.", "result side"),
    ("u_pc_port.", "result side"),
]
# units that the summary lines join
SEARCHER = ("u_searcher.",)
SEARCHER_MEMORY_WRAPPER = "u_searcher.u_se_ram."
SEARCHER_MEMORY = "u_searcher.u_se_ram.u_macro"


def unit_of(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return None


def read_lefs(paths):
    sizes, pins, directions, blocks = {}, {}, {}, set()
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1]
                elif macro and pin and words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] == "RECT" and (macro, pin) not in pins:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pins[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif in_port and words[0] == "END":
                    in_port = False
                elif pin and words == ["END", pin]:
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, pins, directions, blocks


def statements(handle, section):
    """The statements of one DEF section, each as one string."""
    inside = False
    parts = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []


def routed_length(text):
    """Length in DEF units of the wires of one net's routing."""
    total = 0
    for chunk in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD", text)[1:]:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if previous is None:
                    point = (int(values[0]), int(values[1]))
                else:
                    point = (previous[0] if values[0] == "*" else int(values[0]),
                             previous[1] if values[1] == "*" else int(values[1]))
                if previous is not None:
                    total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
                index = end + 1
                continue
            index += 1
    return total


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    def_path = sys.argv[1]
    sizes, macro_pins, directions, blocks = read_lefs(sys.argv[2:])

    units_per_micron = 1000.0
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units_per_micron = float(match.group(1))
                break

    # components: master, lower-left corner, size and orientation, in um
    components = {}
    with open(def_path) as handle:
        for text in statements(handle, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            name = name.replace("\\", "")
            width, height = sizes.get(master, (0.0, 0.0))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            components[name] = (master, int(x) / units_per_micron, int(y) / units_per_micron,
                                width, height, orientation)
    if not components:
        sys.exit(f"no placed components in {def_path}")

    def centre(name):
        _, x, y, width, height, _ = components[name]
        return x + width / 2, y + height / 2

    # units by name
    members = {}
    for name, (master, *_rest) in components.items():
        if master in blocks:
            continue
        label = unit_of(name)
        if label:
            members.setdefault(label, []).append(name)

    def extent(names):
        xs = [centre(name)[0] for name in names]
        ys = [centre(name)[1] for name in names]
        return (sum(xs) / len(xs), sum(ys) / len(ys), min(xs), max(xs), min(ys), max(ys),
                percentile(xs, 0.1), percentile(xs, 0.9), percentile(ys, 0.1), percentile(ys, 0.9))

    print(f"{'unit':32s} {'cells':>6s} {'centroid x, y':>16s} {'box x':>14s} {'box y':>14s}"
          f" {'10-90% x':>14s} {'10-90% y':>14s}")
    labels = []
    for _, label in UNITS:
        if label not in labels:
            labels.append(label)
    for label in labels:
        names = members.get(label, [])
        if not names:
            print(f"{label:32s} {0:6d}")
            continue
        cx, cy, x0, x1, y0, y1, p10x, p90x, p10y, p90y = extent(names)
        print(f"{label:32s} {len(names):6d} {cx:7.0f},{cy:7.0f}  {x0:6.0f}-{x1:6.0f} {y0:6.0f}-{y1:6.0f}"
              f" {p10x:6.0f}-{p90x:6.0f} {p10y:6.0f}-{p90y:6.0f}")

    print()
    print(f"{'macro':40s} {'lower left':>16s} {'size':>16s} orientation")
    for name, (master, x, y, width, height, orientation) in sorted(components.items()):
        if master in blocks:
            print(f"{name:40s} {x:7.1f},{y:7.1f}  {width:7.2f} x {height:6.2f} {orientation}")

    # the searcher's logic against its memory, the wrapper's capture
    # registers left out since they sit at the memory's pins
    if SEARCHER_MEMORY not in components:
        sys.exit(f"no {SEARCHER_MEMORY} in {def_path}")
    logic = [name for name in components
             if name.startswith(SEARCHER) and not name.startswith(SEARCHER_MEMORY_WRAPPER)
             and components[name][0] not in blocks]
    if not logic:
        sys.exit(f"no searcher registers in {def_path}")
    cx, cy, *_ = extent(logic)
    memory_master, mx, my, mwidth, mheight, morientation = components[SEARCHER_MEMORY]
    memory_pins = [pin for (master, pin) in macro_pins if master == memory_master]
    # the pin edge faces the logic: its middle, after the orientation
    pin_ys = {macro_pins[(memory_master, pin)][1] for pin in memory_pins}
    edge_y = min(pin_ys) if morientation in ("N", "FN") else mheight - min(pin_ys)
    edge = (mx + mwidth / 2, my + edge_y)
    print()
    print(f"searcher registers (wrapper left out): {len(logic)}, centroid {cx:.0f}, {cy:.0f} um")
    print(f"searcher energy memory: pin edge middle {edge[0]:.0f}, {edge[1]:.0f} um; distance from the"
          f" centroid {math.hypot(cx - edge[0], cy - edge[1]):.0f} um straight,"
          f" {abs(cx - edge[0]) + abs(cy - edge[1]):.0f} um in x plus y")

    # nets: the cells on each, and the routed length
    net_pins = {}
    net_length = {}
    with open(def_path) as handle:
        for text in statements(handle, "NETS"):
            head, _, routing = text.partition("+")
            match = re.match(r"- (\S+)", head)
            if not match:
                continue
            net = match.group(1)
            net_pins[net] = [(component.replace("\\", ""), pin)
                             for component, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            net_length[net] = routed_length("+" + routing) / units_per_micron

    def position(component, pin):
        if component == "PIN" or component not in components:
            return None
        master, x, y, width, height, orientation = components[component]
        if master in blocks and (master, pin) in macro_pins:
            px, py = macro_pins[(master, pin)]
            if orientation in ("FS", "S"):
                py = height - py
            if orientation in ("FN", "S"):
                px = width - px
            return x + px, y + py
        return centre(component)

    def half_perimeter(net):
        points = [p for p in (position(c, pin) for c, pin in net_pins[net]) if p]
        if len(points) < 2:
            return 0.0
        xs, ys = zip(*points)
        return max(xs) - min(xs) + max(ys) - min(ys)

    # The memory's interface: its input pins back to the registers that
    # drive them, and its capture registers' outputs on to the registers
    # that take them, through any buffers or gates that synthesis and
    # repair put on the way. Tie and clock nets are left out.
    def sequential(master):
        return master in blocks or (master, "CLK") in directions or (master, "GATE") in directions

    def direction(component, pin):
        return directions.get((components[component][0], pin), "")

    pins_of = {}
    for net, pins in net_pins.items():
        for component, pin in pins:
            pins_of.setdefault(component, []).append((pin, net))
    backward, forward = [], []
    for component, pins in pins_of.items():
        if component == SEARCHER_MEMORY:
            backward += [net for pin, net in pins if pin != "A_CLK" and direction(component, pin) == "INPUT"]
        elif component.startswith(SEARCHER_MEMORY_WRAPPER) and component in components \
                and sequential(components[component][0]):
            forward += [net for pin, net in pins if direction(component, pin) == "OUTPUT"]
    following = {}
    ends_of = {}
    tied = set()
    for queue, wanted, onward in ((backward, "OUTPUT", "INPUT"), (forward, "INPUT", "OUTPUT")):
        while queue:
            net = queue.pop()
            if net in following or net.startswith("clock_"):
                continue
            following[net], ends_of[net] = [], set()
            for component, pin in net_pins.get(net, []):
                if component == "PIN" or component not in components or direction(component, pin) != wanted:
                    continue
                master = components[component][0]
                if master.startswith("sg13g2_tie"):
                    following[net], ends_of[net] = [], set()
                    tied.add(net)
                    break
                if sequential(master):
                    if not component.startswith(SEARCHER_MEMORY_WRAPPER):
                        ends_of[net].add(component)
                    continue
                onward_nets = [other for other_pin, other in pins_of[component]
                               if direction(component, other_pin) == onward]
                following[net] += onward_nets
                queue += onward_nets

    # the registers that each net leads to, and the nets that lead to any
    # of the searcher's
    reached = {}
    def registers(net):
        if net not in reached:
            reached[net] = set()
            found = set(ends_of.get(net, ()))
            for other in following.get(net, ()):
                found |= registers(other)
            reached[net] = found
        return reached[net]
    sys.setrecursionlimit(100000)

    def summary(label, nets, ends):
        nets = [net for net in nets if net not in tied and len(net_pins.get(net, [])) > 1]
        routed = sum(net_length.get(net, 0.0) for net in nets)
        half = sum(half_perimeter(net) for net in nets)
        long_nets = [net for net in nets if half_perimeter(net) > 500]
        print(f"{label}: {len(nets)} nets to {len(ends)} registers, {routed / 1000:.2f} mm routed,"
              f" {half / 1000:.2f} mm half-perimeter; {len(long_nets)} nets over 500 um half-perimeter,"
              f" {sum(net_length.get(net, 0.0) for net in long_nets) / 1000:.2f} mm routed")

    all_ends = set().union(*(registers(net) for net in following))
    searcher_ends = {name for name in all_ends if name.startswith(SEARCHER)}
    searcher_nets = [net for net in following if registers(net) & searcher_ends]
    by_unit = {}
    for name in all_ends:
        label = unit_of(name) or name.split(".")[0]
        by_unit[label] = by_unit.get(label, 0) + 1
    print()
    summary("memory and the searcher's registers", searcher_nets, searcher_ends)
    summary("memory and every register on its paths", list(following), all_ends)
    print("registers on its paths by unit: " + ", ".join(f"{label} {count}" for label, count in sorted(by_unit.items())))
    distance = [math.hypot(centre(name)[0] - edge[0], centre(name)[1] - edge[1]) for name in searcher_ends]
    if distance:
        print(f"the searcher's registers on its paths: {percentile(distance, 0.1):.0f} to"
              f" {percentile(distance, 0.9):.0f} um from the memory's pin edge (10-90%)")

if __name__ == "__main__":
    main()
