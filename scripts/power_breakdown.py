"""Power by unit and by class from a per-instance power table.

    python3 scripts/power_breakdown.py INSTANCES.tsv --def LAYOUT.def --lib CELLS.lib
        [--expect-mw TOTAL] [--top N]

The table has the columns instance, cell, internal_w, switching_w,
leakage_w and total_w. The layout gives the connectivity: clock cells are
found by tracing the clock ports through every combinational cell down to
the register, latch and memory pins, and each unnamed cell is charged to
the unit whose registers its output feeds.
"""
import argparse
import collections
import math
import re
import sys

CLOCK_PORTS = ("clk_pll", "clk_ref", "clk_rx", "clk_scan")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock tree buffers", "clock gates", "clock mux", "register clock pins", "SRAM", "other logic"]


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail("%s: header is %r, expected %r" % (path, header, COLUMNS))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: %d columns, expected 6" % (path, number, len(fields)))
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail("%s:%d: a power column is not a number: %r" % (path, number, line.strip()))
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail("%s:%d: a power column is not finite" % (path, number))
            parts = internal + switching + leakage
            if abs(parts - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
                fail("%s:%d: total %.6g W is not internal + switching + leakage (%.6g W)"
                     % (path, number, total, parts))
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail("%s: no instances" % path)
    return rows


def read_liberty(path):
    """Pin directions and sequential cells of a Liberty file."""
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    sequential = set()
    gates = set()
    cell = pin = None
    with open(path) as library:
        for line in library:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin:
                (outputs if found.group(1) == "output" else inputs)[cell].add(pin)
                continue
            if cell and re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line):
                sequential.add(cell)
            if cell and re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                gates.add(cell)
    if not outputs:
        fail("%s: no cell pins found" % path)
    if not gates:
        fail("%s: no integrated clock gate cells found" % path)
    return outputs, sequential - gates


def read_def(path):
    """Components and the pin connections of every net."""
    cells = {}
    net_pins = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    cells[found.group(1).replace("\\", "")] = found.group(2)
            else:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    net = found.group(1).replace("\\", "")
                    net_pins[net] = []
                    line = line[found.end():]
                if net is None:
                    continue
                body = line.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                    net_pins[net].append((instance.replace("\\", ""), pin))
                if "+" in line or line.rstrip().endswith(";"):
                    net = None
    if not cells or not net_pins:
        fail("%s: no components or nets found" % path)
    return cells, net_pins


def unit_of(name):
    """First two instance levels of a hierarchical name, or None."""
    parts = name.split(".")
    levels = []
    for part in parts[:-1]:
        if not re.match(r"(u|g)_\w+(\[\d+\])?$", part):
            break
        levels.append(part)
        if len(levels) == 2:
            break
    if not levels:
        return None
    return ".".join(levels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--expect-mw", type=float, help="total that the table must add up to")
    parser.add_argument("--top", type=int, default=15)
    options = parser.parse_args()

    rows = read_table(options.table)
    outputs, sequential = read_liberty(options.lib)
    cells, net_pins = read_def(options.layout)

    total = sum(row[5] for row in rows)
    if options.expect_mw is not None and abs(total * 1e3 - options.expect_mw) > 1e-3 * options.expect_mw:
        fail("table total %.3f mW does not match the expected %.3f mW" % (total * 1e3, options.expect_mw))
    missing = [row[0] for row in rows if row[0] not in cells]
    if missing:
        fail("%d instances of the table are not in the layout, such as %s" % (len(missing), missing[0]))
    listed = set(row[0] for row in rows)
    absent = [instance for instance in cells if instance not in listed]
    if absent:
        fail("%d instances of the layout are not in the table, such as %s" % (len(absent), absent[0]))
    wrong = [row[0] for row in rows if cells[row[0]] != row[1]]
    if wrong:
        fail("%d instances have another cell in the layout, such as %s" % (len(wrong), wrong[0]))

    # net of every pin, and the output net of every cell
    pin_net = {}
    output_nets = collections.defaultdict(list)
    for net, pins in net_pins.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and pin in outputs.get(cells.get(instance), ()):
                output_nets[instance].append(net)

    def is_storage(cell):
        return cell in sequential or cell not in outputs

    # clock network: combinational cells reached from the clock ports
    clock_cells = set()
    clock_nets = set()
    pending = [net for net, pins in net_pins.items()
               if any(instance == "PIN" and pin in CLOCK_PORTS for instance, pin in pins)]
    if len(pending) != len(CLOCK_PORTS):
        fail("found %d of the %d clock port nets" % (len(pending), len(CLOCK_PORTS)))
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in net_pins[net]:
            if instance == "PIN":
                continue
            cell = cells[instance]
            if is_storage(cell) or pin in outputs[cell]:
                continue
            clock_cells.add(instance)
            pending.extend(output_nets[instance])

    # class of every instance
    def class_of(instance, cell):
        if cell.startswith("RM_"):
            return "SRAM"
        if instance in clock_cells:
            if "slgcp" in cell:
                return "clock gates"
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                return "clock tree buffers"
            return "clock mux"
        return "other logic"

    # Unnamed cells take the unit of the cells that their outputs drive,
    # found by repeated passes from the named registers backwards.
    unit = {}
    for instance in cells:
        named = unit_of(instance)
        if named:
            unit[instance] = named
    for _ in range(64):
        changed = 0
        for instance in cells:
            if instance in unit:
                continue
            votes = collections.Counter()
            for net in output_nets.get(instance, ()):
                for sink, pin in net_pins[net]:
                    if sink != instance and sink in unit:
                        votes[unit[sink]] += 1
            if votes:
                best = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                unit[instance] = best
                changed += 1
        if not changed:
            break
    # what is left drives only ports or unnamed cells: charge it to its inputs
    by_instance_inputs = collections.defaultdict(list)
    for (instance, pin), net in pin_net.items():
        if instance != "PIN" and pin not in outputs.get(cells.get(instance), ()):
            by_instance_inputs[instance].append(net)
    for instance in cells:
        if instance in unit:
            continue
        votes = collections.Counter()
        for net in by_instance_inputs.get(instance, ()):
            for driver, pin in net_pins[net]:
                if driver in unit and pin in outputs.get(cells.get(driver), ()):
                    votes[unit[driver]] += 1
        if votes:
            unit[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]

    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for instance, cell, internal, switching, leakage, power in rows:
        owner = unit.get(instance, "(top level)")
        if cell in sequential and not cell.startswith("RM_") and instance not in clock_cells:
            shares = {"register clock pins": internal, "other logic": switching + leakage}
            counts["registers"] += 1
        else:
            shares = {class_of(instance, cell): power}
        for name, value in shares.items():
            by_class[name] += value
            by_unit[owner][name] += value
        counts[class_of(instance, cell)] += 1

    if abs(sum(by_class.values()) - total) > 1e-9 * abs(total) + 1e-12:
        fail("classes add up to %.6f mW, the table to %.6f mW" % (sum(by_class.values()) * 1e3, total * 1e3))

    def share(value):
        return "%9.3f %6.1f%%" % (value * 1e3, 100.0 * value / total)

    print("Power of %s: %.3f mW in %d instances" % (options.table, total * 1e3, len(rows)))
    print("Clock cells traced from %s: %d tree buffers, %d gates, %d mux cells on %d nets"
          % (", ".join(CLOCK_PORTS), counts["clock tree buffers"], counts["clock gates"],
             counts["clock mux"], len(clock_nets)))
    print("Register clock pins are the internal power of %d registers and latches;" % counts["registers"])
    print("their switching and leakage power is counted as other logic.")
    print()
    print("%-24s %9s %7s" % ("class", "mW", "share"))
    for name in CLASSES:
        print("%-24s %s" % (name, share(by_class[name])))
    print("%-24s %s" % ("total", share(total)))
    print()
    header = "%-32s %9s %7s" % ("unit", "mW", "share")
    short = ["tree", "gates", "mux", "regs", "SRAM", "logic"]
    print(header + "".join("%8s" % name for name in short))
    ranked = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
    for owner, classes in ranked[:options.top]:
        print("%-32s %s" % (owner, share(sum(classes.values())))
              + "".join("%8.3f" % (classes[name] * 1e3) for name in CLASSES))
    rest = ranked[options.top:]
    if rest:
        print("%-32s %s" % ("%d other units" % len(rest), share(sum(sum(c.values()) for _, c in rest))))


if __name__ == "__main__":
    main()
