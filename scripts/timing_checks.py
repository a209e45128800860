#!/usr/bin/env python3
# Classifies the timing-check reports of a simulation with the layout's delays.
import argparse
import re
import sys
from collections import Counter

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]

# First stages of the synchronisers, whose inputs change at any time
FIRST_STAGES = [
    r"u_clock_switch\.u_sel_sync\.meta",
    r"u_clock_switch\.u_ack_sync\.meta",
    r"u_clk_mux\.u_pll_stage\.meta",
    r"u_clk_mux\.u_ref_stage\.meta",
    r"u_clk_mux\.u_ack_sync\.meta",
    r"u_core_reset_sync\.u_release\.meta",
    r"u_rx_reset_sync\.u_release\.meta",
    r"u_rx_fifo\.u_rd_ready_sync\.meta",
    r"u_rx_fifo\.g_rd_ptr_sync\[\d+\]\.u_sync\.meta",
    r"u_rx_fifo\.g_wr_ptr_sync\[\d+\]\.u_sync\.meta",
    r"u_rx_fifo\.g_wr_state_sync\[\d+\]\.u_sync\.meta",
    r"u_rx_fifo\.g_lost_sync\[\d+\]\.u_sync\.meta",
]
FIRST_STAGE_NAME = re.compile(r"(?:^|\.)(?:" + "|".join(FIRST_STAGES) + r")(?:\$\w+)?$")
SECOND_STAGE_NAME = re.compile(r"(?:^|\.)(?:" + "|".join(stage[:-len("meta")] + "q" for stage in FIRST_STAGES)
                               + r")(?:\$\w+)?$")
SYNCHRONISER_CHECKS = {"$setup", "$hold", "$setuphold", "$recovery", "$removal", "$recrem"}

# The mux's counted clears take rst_n, gated by the select, with no
# synchroniser. A release of their clear near an edge of the counting clock
# starts the shift of ones a cycle early or late, and an assertion clears
# every bit whatever its data. The clear pin moves within the gates' and
# the reset tree's delay after an rst_n edge (as rst_n falls the core reset
# sets the select's bypass), and the check follows within its limit.
COUNTED_CLEARS = re.compile(r"(?:^|\.)u_clk_mux\.(?:pll|ref)_clear_count\[\d+\](?:\$\w+)?$")
COUNTED_CLEAR_NS = 20.0
PIN_CHECKS = {"$recovery", "$removal", "$recrem"}

# A register that the core reset tree clears leaves each core reset in its
# reset state, whatever it captured after rst_n fell, so its data checks
# there are expected. The tree holds it until the second core edge after
# rst_n rises. A data check belongs to the edge of its reference event,
# which reaches a register within the clock tree's skew of the bench's
# probe, and core edges lie at least a clk_pll period apart, so half of
# one tells the second edge from the third.
RESET_CHECKS = {"$setup", "$hold", "$setuphold"}
EDGE_TOLERANCE_NS = 8.4771 / 2
CORE_RESET_SOURCE = "u_core_reset_sync.u_release.q"
NEVER_HELD = re.compile(r"^(?:u_clk_mux|u_core_reset_sync|u_rx_reset_sync)\.")

# kit cells' pins
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
RESET_PINS = {"RESET_B", "SET_B"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "supply0", "supply1"}


def base_name(instance):
    return instance.split("$", 1)[0]


def read_log(path):
    # "core reset ASSERT:RELEASE" at each rise of rst_n, and the core clock's
    # first two rising edges after it
    releases = {}
    edges = {}
    faults = []
    with open(path, errors="replace") as log_file:
        for number, line in enumerate(log_file, start=1):
            line = line.rstrip("\n")
            if line.startswith("core reset "):
                match = re.fullmatch(r"core reset ([0-9]+\.[0-9]+):([0-9]+\.[0-9]+)", line)
                if not match or float(match.group(1)) >= float(match.group(2)) or match.group(2) in releases:
                    faults.append(f"log line {number} cannot be parsed: {line}")
                    continue
                releases[match.group(2)] = float(match.group(1))
            elif line.startswith("core edges "):
                match = re.fullmatch(r"core edges after the release at ([0-9]+\.[0-9]+): ([0-9]+\.[0-9]+), "
                                     r"([0-9]+\.[0-9]+)", line)
                if (not match or match.group(1) in edges
                        or not float(match.group(1)) <= float(match.group(2)) < float(match.group(3))):
                    faults.append(f"log line {number} cannot be parsed: {line}")
                    continue
                edges[match.group(1)] = float(match.group(3))

    windows = []
    for release, start in releases.items():
        if release not in edges:
            faults.append(f"no core edges after the release at {release} ns in {path}")
            continue
        windows.append((start, float(release), edges[release]))
    for release in edges.keys() - releases.keys():
        faults.append(f"core edges after {release} ns in {path}, where rst_n was not released")
    if not releases:
        faults.append(f"no core reset in {path}")
    return sorted(windows), faults


def read_netlist(path):
    instances = {}
    driver = {}
    faults = []
    with open(path) as netlist_file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist_file.read(), flags=re.S)
    if not re.search(r"\bendmodule\s*$", text):
        faults.append(f"{path} does not end with endmodule")
    for statement in re.sub(r"\bendmodule\b", ";", text).split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
        if match:
            cell, name, connections = match.groups()
            pins = {pin: net.strip().lstrip("\\").strip()
                    for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
            name = name.lstrip("\\")
            instances[name] = (cell, pins)
            if cell.startswith("sg13g2_"):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        driver[net] = name
            continue
        match = re.fullmatch(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*", statement)
        if match:
            target, source = (net.lstrip("\\") for net in match.groups())
            instances[f"assign {target}"] = ("assign", {"A": source, "X": target})
            driver[target] = f"assign {target}"
            continue
        faults.append(f"cannot parse {' '.join(statement.split())[:80]} in {path}")
    return instances, driver, faults


def is_register(cell, pins):
    if cell.startswith("sg13g2_"):
        return bool(CLOCK_PINS & pins.keys()) and "Q" in pins
    return cell != "assign"


def sources(net, instances, driver, memo, through_clock_gates):
    # nets that reach this one through logic alone: ports, ties, register
    # and macro outputs
    if net not in memo:
        found = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            name = driver.get(current)
            if name is None or is_register(*instances[name]):
                found.add(current)
                continue
            cell, pins = instances[name]
            if "GCLK" in pins:
                inputs = [pins["CLK"]] if through_clock_gates and "CLK" in pins else []
            else:
                inputs = [net_in for pin, net_in in pins.items() if pin not in OUTPUT_PINS]
            for net_in in inputs:
                if net_in not in seen:
                    seen.add(net_in)
                    stack.append(net_in)
        memo[net] = frozenset(found)
    return memo[net]


def core_registers(path):
    # Registers whose reset pin the core reset synchroniser's output reaches
    # through logic and whose clock comes from clk_pll's side of the mux and
    # not from clk_rx, less the synchronisers' second stages.
    instances, driver, faults = read_netlist(path)
    registers = {name: (cell, pins) for name, (cell, pins) in instances.items() if is_register(cell, pins)}
    source = [name for name in registers if base_name(name) == CORE_RESET_SOURCE]
    if len(source) != 1 or "Q" not in registers[source[0]][1]:
        return {}, set(), faults + [f"no single register {CORE_RESET_SOURCE} in {path}"]
    source_net = registers[source[0]][1]["Q"]

    reset_memo = {}
    clock_memo = {}
    cleared = set()
    held = set()
    for name, (cell, pins) in registers.items():
        resets = [net for pin, net in pins.items() if pin in RESET_PINS]
        if not any(source_net in sources(net, instances, driver, reset_memo, False) for net in resets):
            continue
        cleared.add(name)
        clocks = [net for pin, net in pins.items() if pin in CLOCK_PINS]
        clock_sources = set().union(*(sources(net, instances, driver, clock_memo, True) for net in clocks))
        if "clk_pll" in clock_sources and "clk_rx" not in clock_sources:
            held.add(name)
    bases = {base_name(name) for name in registers}
    second_stages = {name for name in registers
                     if base_name(name).endswith(".q") and base_name(name)[:-len("q")] + "meta" in bases}
    held -= second_stages

    if not held:
        faults.append(f"no register of {path} is cleared by {CORE_RESET_SOURCE}")
    for name in sorted(name for name in held if NEVER_HELD.search(name)):
        faults.append(f"{name} is cleared by {CORE_RESET_SOURCE} in {path}, which the rule does not expect")
    print(f"netlist {path}: {len(registers)} registers, latches and macros, {len(cleared)} cleared by the core "
          f"reset tree, of which {len(held)} on clk_core and no synchroniser's second stage")

    lookup = {}
    for name in registers:
        lookup[name] = name
        lookup.setdefault(base_name(name), name)
    return lookup, held, faults


def netlist_name(instance, lookup):
    # the report's hierarchical name less the bench's scopes
    parts = instance.split(".")
    for start in range(len(parts)):
        name = ".".join(parts[start:])
        if name in lookup:
            return lookup[name]
        if base_name(name) in lookup:
            return lookup[base_name(name)]
    return None


def read_reports(path):
    reports = []
    faults = []
    with open(path) as report_file:
        lines = report_file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        faults.append(f"line 1 is not the header {' '.join(HEADER)}")
        return reports, faults
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if (len(fields) != len(HEADER) or not fields[1] or not fields[2] or not re.fullmatch(r"\$\w+", fields[3])
                or not all(re.fullmatch(r"\d+", field) for field in fields[4:6] + [fields[0]])
                or not all(re.fullmatch(r"-?\d+", field) for field in fields[6:])):
            faults.append(f"line {number} cannot be parsed: {line}")
            continue
        reports.append({
            "line": line,
            "time": int(fields[0]),
            "instance": fields[1],
            "check": fields[3],
            "reference": int(fields[4]),
            "event": int(fields[5]),
            "short_by": int(fields[7]),
        })
    return reports, faults


def group(name):
    path = re.sub(r"^(?:tb_demod_clock_switch\.)?(?:dut\.)?", "", base_name(name)).split(".")[:-1]
    return ".".join(path[:2]) if path else "top"


def main():
    parser = argparse.ArgumentParser(description="Classify the timing-check reports of a simulation run.")
    parser.add_argument("report", help="tab-separated report, times in steps of the simulation precision")
    parser.add_argument("--unit-fs", type=float, required=True, help="simulation precision in fs")
    parser.add_argument("--log", required=True, help="the run's log, with its core resets and core edges")
    parser.add_argument("--netlist", required=True, help="the simulated netlist")
    arguments = parser.parse_args()

    try:
        windows, log_faults = read_log(arguments.log)
        lookup, held, netlist_faults = core_registers(arguments.netlist)
        reports, report_faults = read_reports(arguments.report)
    except OSError as error:
        print(f"FAIL timing checks: cannot read {error.filename}: {error.strerror}")
        return 1
    faults = log_faults + netlist_faults + report_faults
    if not windows:
        for fault in faults:
            print(f"FAIL timing checks: {fault}")
        print("FAIL timing checks: no reset window")
        return 1

    steps_per_ns = 1.0e6 / arguments.unit_fs
    first_release = min(release for _, release, _ in windows) * steps_per_ns
    rst_n_edges = sorted(edge * steps_per_ns for start, release, _ in windows for edge in (start, release))
    held_windows = [(start * steps_per_ns, (end + EDGE_TOLERANCE_NS) * steps_per_ns) for start, _, end in windows]
    tails = [end - release for _, release, end in windows]
    print(f"core resets: {len(windows)}, each held from rst_n falling to the second core edge after it rises, "
          f"{min(tails):.3f} to {max(tails):.3f} ns after the release")

    classes = {"before release": [], "synchroniser": [], "counted clear": [], "in reset": [], "other": []}
    near_edge = COUNTED_CLEAR_NS * steps_per_ns
    for report in reports:
        earliest = min(report["time"], report["reference"], report["event"])
        latest = max(report["time"], report["reference"], report["event"])
        name = report["instance"]
        register = netlist_name(name, lookup)
        report["group"] = group(register or name)
        moved = report["reference"] if report["check"] in PIN_CHECKS else report["event"]
        if latest < first_release:
            classes["before release"].append(report)
        elif FIRST_STAGE_NAME.search(name) and report["check"] in SYNCHRONISER_CHECKS:
            classes["synchroniser"].append(report)
        elif (COUNTED_CLEARS.search(name) and report["check"] in SYNCHRONISER_CHECKS
              and any(0 <= moved - edge <= near_edge for edge in rst_n_edges)):
            classes["counted clear"].append(report)
        elif (report["check"] in RESET_CHECKS and register in held and not SECOND_STAGE_NAME.search(name)
              and any(start <= earliest and report["reference"] <= end for start, end in held_windows)):
            classes["in reset"].append(report)
        else:
            classes["other"].append(report)

    print(f"timing checks of {arguments.report}: {len(reports)} reports, "
          f"{len(classes['before release'])} before the first reset release at {first_release / steps_per_ns:g} ns, "
          f"{len(classes['synchroniser'])} on synchroniser first stages, "
          f"{len(classes['counted clear'])} on the mux's counted clears by an rst_n edge, "
          f"{len(classes['in reset'])} held in a core reset, {len(classes['other'])} other")

    # counts of each class by check and by unit, for the run's record
    for kind, members in classes.items():
        if members:
            checks = sorted(Counter(report["check"] for report in members).items())
            groups = Counter(report["group"] for report in members).most_common()
            print(f"class {kind}: {len(members)} (" + ", ".join(f"{check} {count}" for check, count in checks)
                  + "), by group: " + ", ".join(f"{unit} {count}" for unit, count in groups))
    for kind in ("synchroniser", "counted clear", "in reset"):
        for report in classes[kind]:
            print(f"{kind}: {report['time'] / steps_per_ns:.5f} ns {report['instance']} {report['check']}, "
                  f"short by {report['short_by'] * arguments.unit_fs / 1000.0:.2f} ps")
    for report in classes["other"]:
        print(f"other: {report['line']}")
    for fault in faults:
        print(f"FAIL timing checks: {fault}")

    if classes["other"] or faults:
        print(f"FAIL timing checks: {len(classes['other'])} other reports, {len(faults)} faults")
        return 1
    print("PASS timing checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
