"""Scan chain list of the hand-off netlist, traced by scripts/scan_chains.tcl.

    python3 scripts/handoff_scan.py NETLIST WORK_FOLDER OUT.txt
"""
import os
import re
import subprocess
import sys

netlist, work, target = sys.argv[1:4]
lengths = os.path.join(work, "scan_lengths.txt")
order = os.path.join(work, "scan_order.txt")
trace = subprocess.run(["tclsh", "scripts/scan_chains.tcl", netlist, lengths, order],
                       capture_output=True, text=True)
print(trace.stdout, end="")
if trace.returncode != 0 or "PASS scan chains" not in trace.stdout:
    sys.exit("handoff_scan: the chains of %s do not trace (exit %d)" % (netlist, trace.returncode))

chains = {}
for line in trace.stdout.splitlines():
    found = re.match(r"chain (\d+): (\d+) flops, (\d+) lockup latches, \d+ buffers, \d+ inverters, "
                     r"scan_in\[(\d+)\] to scan_out\[(\d+)\]$", line)
    if found:
        chain, length, latches, scan_in, scan_out = map(int, found.groups())
        chains[chain] = (length, latches, scan_in, scan_out)

# The order file holds Tcl lists of escaped Verilog names; the list gets
# the instance names as the layout has them.
flops = {}
for line in open(order):
    fields = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
    if fields:
        flops[int(fields[0])] = [name.lstrip("\\").strip() for name in fields[1:]]

if not chains or sorted(chains) != sorted(flops):
    sys.exit("handoff_scan: chain summaries and flop orders disagree")
for chain, (length, _, _, _) in chains.items():
    if len(flops[chain]) != length:
        sys.exit("handoff_scan: chain %d lists %d flops for a length of %d" % (chain, len(flops[chain]), length))

with open(target, "w") as out:
    out.write("# demod scan chains of %s, traced by scripts/scan_chains.tcl\n" % os.path.basename(netlist))
    out.write("# Shift with scan_mode and scan_en at 1, on rising edges of clk_scan. Each chain\n")
    out.write("# is listed from its scan_in on: the first flop listed takes scan_in, and the\n")
    out.write("# last drives scan_out. Chains do not invert. Names are the instances' names\n")
    out.write("# in the layout, which the netlist writes as escaped identifiers.\n\n")
    out.write("%-6s %-7s %-12s %-12s %s\n" % ("chain", "length", "scan-in", "scan-out", "lockup latches"))
    for chain in sorted(chains):
        length, latches, scan_in, scan_out = chains[chain]
        out.write("%-6d %-7d %-12s %-12s %d\n" % (chain, length, "scan_in[%d]" % scan_in,
                                                 "scan_out[%d]" % scan_out, latches))
    for chain in sorted(chains):
        out.write("\nchain %d, from scan_in[%d]\n" % (chain, chains[chain][2]))
        for position, flop in enumerate(flops[chain]):
            out.write("%5d %s\n" % (position, flop))
print("handoff: %s, %d chains" % (target, len(chains)))
