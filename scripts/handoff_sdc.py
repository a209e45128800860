"""Stand-alone hand-off SDC of one mode and corner, from the layout session's write_sdc.

    python3 scripts/handoff_sdc.py RAW.sdc MODE CORNER CLOCK REFERENCE EARLY LATE MEAN OUT.sdc
"""
import re
import sys

raw, mode, corner, clock, reference_pin, early, late, mean, target = sys.argv[1:10]
early, late, mean = float(early), float(late), float(mean)

# logical commands, with continued lines joined
commands = []
provenance = []
pending = ""
for line in open(raw):
    line = line.rstrip("\n")
    if line.startswith("# generated-by"):
        provenance.append(line)
    if not pending and (not line.strip() or line.startswith("#")):
        continue
    if line.endswith("\\"):
        pending += line[:-1].strip() + " "
        continue
    commands.append(pending + line.strip())
    pending = ""
if pending:
    sys.exit("handoff_sdc: %s ends inside a command" % raw)

# Port delays that count from the reference register's clock pin become
# plain numbers from the clock port, moved by that pin's arrival: the late
# one for input -max and output -min, the early one for the others.
reference = re.compile(r"^(set_(input|output)_delay) (-?[\d.]+) (-clock \[get_clocks \{(\S+)\}\] .*?)"
                       r"-reference_pin \[get_pins \{[^}]*\}\] (.*)$")
moved = 0
plain = []
for command in commands:
    found = reference.match(command)
    if found:
        name, direction, value, middle, source, rest = found.groups()
        if source != clock or reference_pin not in command:
            sys.exit("handoff_sdc: %s counts from another clock or register" % command)
        side = re.search(r" -(min|max) ", command)
        if not side:
            sys.exit("handoff_sdc: %s has neither -min nor -max" % command)
        arrival = late if (direction == "input") == (side.group(1) == "max") else early
        value = float(value) + (arrival if direction == "input" else -arrival)
        command = "%s %.4f %s%s" % (name, value, middle, rest)
        moved += 1
    if "-reference_pin" in command:
        sys.exit("handoff_sdc: reference pin left in: " + command)
    plain.append(command)

# per-port commands that differ only in their port, joined
single_port = re.compile(r"^(.*) \[get_ports \{([^}\s]+)\}\]$")
joined = []
ports_of = {}
for command in plain:
    found = single_port.match(command)
    if found:
        head, port = found.groups()
        if head not in ports_of:
            ports_of[head] = []
            joined.append(head)
        ports_of[head].append(port)
    else:
        joined.append(command)


def text(command):
    if command in ports_of:
        return "%s [get_ports {%s}]" % (command, " ".join(ports_of[command]))
    return command


sections = [
    ("clocks", ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "create_generated_clock",
                "set_clock_latency", "set_clock_groups")),
    ("case", ("set_case_analysis",)),
    ("variation", ("set_timing_derate",)),
    ("environment", ("set_driving_cell", "set_load", "set_input_transition", "set_drive")),
    ("inputs", ("set_input_delay",)),
    ("outputs", ("set_output_delay",)),
    ("exceptions", ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                    "set_disable_timing")),
    ("rules", ("set_max_fanout", "set_max_transition", "set_max_capacitance")),
]
placed = {name: [] for name, _ in sections}
for command in joined:
    word = command.split()[0]
    if word == "current_design":
        continue
    section = next((name for name, words in sections if word in words), None)
    if section is None:
        sys.exit("handoff_sdc: no section for " + command)
    placed[section].append(text(command))

stages = {}
for line in placed["case"]:
    found = re.match(r"set_case_analysis (\d) \[get_pins \{u_clk_mux\.u_(pll|ref)_stage\.", line)
    if found:
        stages[found.group(2)] = found.group(1)
if stages.get("pll") == "1" and stages.get("ref") == "0":
    mux = ["The glitch-free mux's PLL stage is held on and its reference stage off, so",
           "clk_core is clk_pll. The test muxes pass the functional clocks."]
elif stages.get("pll") == "0" and stages.get("ref") == "1":
    mux = ["The glitch-free mux's reference stage is held on and its PLL stage off, so",
           "clk_core is clk_ref. The test muxes pass the functional clocks."]
elif not stages:
    mux = ["The glitch-free mux's stages are free, since both sources may run, and",
           "the test muxes pass clk_scan to every other register."]
else:
    sys.exit("handoff_sdc: mux stages held at %s" % stages)

comments = {
    "clocks": ["clocks, propagated through the block's own trees"],
    "case": ["case analysis"] + mux,
    "variation": ["on-chip variation"],
    "environment": ["drivers and loads outside the block"],
    "inputs": ["Port delays count from the clock edge at the block's clock port. The budgets",
               "of the %s ports count from the clock at a register nearest the mean" % clock,
               "arrival of %s at the block's registers (%.4f ns at %s on this layout)," % (clock, mean, corner),
               reference_pin + ",",
               "which %s reaches %.4f ns (early) to %.4f ns (late) after the port edge. The" % (clock, early, late),
               "late arrival is added to input -max and taken off output -min, the early one",
               "added to input -min and taken off output -max. Ports of other clocks are",
               "timed at the pins."],
    "outputs": ["outputs"],
    "exceptions": ["crossings and asynchronous ports, bounded by one clk_pll period"],
    "rules": ["design rules"],
}

with open(target, "w") as out:
    out.write("# demod hand-off constraints, %s mode at %s. Written by flow/demod/handoff.tcl\n" % (mode, corner))
    out.write("# and scripts/handoff_sdc.py from the final layout; nothing is sourced.\n")
    for line in provenance:
        out.write(line + "\n")
    for name, _ in sections:
        if not placed[name]:
            continue
        out.write("\n")
        for line in comments[name]:
            out.write("# " + line + "\n")
        for line in placed[name]:
            out.write(line + "\n")
print("handoff: %s, %d port delays moved by %.4f or %.4f ns" % (target, moved, early, late))
