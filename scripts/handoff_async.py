"""Takes the clocked arcs off the asynchronous ports of a timing model.

    python3 scripts/handoff_async.py MODEL.lib PORT [PORT ...]

The block's constraints bound these ports by a delay that leaves the clock
latency out, which no clocked arc can say, so the model keeps their pins
and capacitance and the hand-off constraints carry the bound.
"""
import re
import sys

model, ports = sys.argv[1], sys.argv[2:]
with open(model) as source:
    lines = source.read().split("\n")

kept = []
pin = None
pin_depth = 0
depth = 0
skipping_from = None
removed = {port: 0 for port in ports}
seen = set()
for line in lines:
    opening = line.count("{")
    closing = line.count("}")
    match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
    if match and pin is None:
        pin = match.group(1)
        pin_depth = depth
        seen.add(pin)
    if skipping_from is None and pin in removed and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
        skipping_from = depth
        removed[pin] += 1
    if skipping_from is None:
        kept.append(line)
    depth += opening - closing
    if skipping_from is not None and depth <= skipping_from:
        skipping_from = None
    if pin is not None and depth <= pin_depth:
        pin = None
    if re.search(r'related_pin\s*:\s*"(%s)"' % "|".join(map(re.escape, ports)), line):
        sys.exit("handoff_async: %s has an arc related to an asynchronous port: %s" % (model, line.strip()))

if depth != 0:
    sys.exit("handoff_async: unbalanced braces in %s" % model)
missing = [port for port in ports if port not in seen]
if missing:
    sys.exit("handoff_async: no pin %s in %s" % (" ".join(missing), model))
with open(model, "w") as target:
    target.write("\n".join(kept))
print("handoff: %s, clocked arcs taken off %s" % (
    model, ", ".join("%s (%d)" % (port, count) for port, count in removed.items())))
