"""Spare cell list of the hand-off layout.

    python3 scripts/handoff_spares.py DEF OUT.txt [CHANGES]

CHANGES is a metal-only ECO's connection list; each spare that it uses is
marked with the function that the list's comment gives and its nets.
"""
import collections
import os
import re
import sys

source, target = sys.argv[1:3]

# spares in use: function from the comment above their lines, nets by pin
use = {}
if len(sys.argv) > 3:
    function = ''
    fresh = True
    for line in open(sys.argv[3]):
        text = line.strip()
        if text.startswith('#'):
            function = (function + ' ' if not fresh else '') + text.lstrip('# ')
            fresh = False
            continue
        fresh = True
        words = text.split()
        if len(words) == 3 and re.match(r"^spare_\d+_\d+_[a-z0-9]+_\d+$", words[0]):
            entry = use.setdefault(words[0], {'function': function, 'nets': {}, 'logic': False})
            entry['nets'][words[1]] = words[2]
            if not re.match(r"^spare_\d+_\d+_(high|low)_\d+$", words[2]):
                entry['logic'] = True
    use = {name: entry for name, entry in use.items() if entry['logic']}
name_pattern = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
component = re.compile(r"^\s*- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)")

units = None
spares = []
section = None
for line in open(source):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "COMPONENTS":
        section = "COMPONENTS"
    elif words[0] == "END" and section:
        section = None
    elif section and words[0] == "-" and words[1].startswith("spare_"):
        found = component.match(line)
        if not found:
            sys.exit("handoff_spares: %s is not placed, or its line is not understood: %s" % (words[1], line.strip()))
        name, cell, x, y, orient = found.groups()
        named = name_pattern.match(name)
        if not named:
            sys.exit("handoff_spares: %s is not named spare_COLUMN_LINE_KIND_N" % name)
        spares.append((int(named.group(2)), int(named.group(1)), named.group(3), int(named.group(4)), name, cell,
                       int(x), int(y), orient))
if units is None:
    sys.exit("handoff_spares: %s has no UNITS line" % source)
if not spares:
    sys.exit("handoff_spares: %s has no spare cells" % source)

kinds = collections.Counter(spare[2] for spare in spares)
groups = len({(spare[0], spare[1]) for spare in spares})
with open(target, "w") as out:
    out.write("# demod spare cells of %s\n" % os.path.basename(source))
    out.write("# Groups are named spare_COLUMN_LINE after their grid point, counted from the south-west.\n")
    out.write("# Inputs are tied through the group's tie cells (tiehi, tielo), outputs are open, and the\n")
    out.write("# flop's clock, scan enable, scan data and data are held low with its reset released.\n")
    out.write("# x and y are the cell's origin in um, in the DEF's orientation names.\n\n")
    out.write("%d groups, %s\n\n" % (groups, ", ".join("%s %d" % (kind, count) for kind, count in sorted(kinds.items()))))
    if use:
        out.write("%d spares are in use (marked 'used'), each with its function and its nets by pin.\n\n" % len(use))
    out.write("%-6s %-26s %-18s %10s %10s %s\n" % ("kind", "name", "cell", "x", "y", "orientation"))
    for line, column, kind, number, name, cell, x, y, orient in sorted(spares):
        out.write("%-6s %-26s %-18s %10.2f %10.2f %s\n" % (kind, name, cell, x / units, y / units, orient))
        if name in use:
            nets = " ".join("%s=%s" % pin for pin in sorted(use[name]['nets'].items()))
            out.write("       used: %s\n       nets: %s\n" % (use[name]['function'], nets))
    missing = sorted(set(use) - {spare[4] for spare in spares})
    if missing:
        sys.exit("handoff_spares: %s named in use, but not in %s" % (", ".join(missing), source))
print("handoff: %s, %d spare and tie cells in %d groups" % (target, len(spares), groups))
