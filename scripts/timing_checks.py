#!/usr/bin/env python3
# Classifies the timing-check reports of a simulation with the layout's delays.
import argparse
import re
import sys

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
SYNCHRONISER_CHECKS = {"$setup", "$hold", "$setuphold", "$recovery", "$removal", "$recrem"}

# The mux's counted clears take rst_n, gated by the select, with no
# synchroniser: a release near an edge of the counting clock starts the
# count a cycle later, and an assertion clears it whatever its data. Their
# checks near an rst_n edge, within two clk_pll periods and the gate's
# delay, are expected.
COUNTED_CLEARS = re.compile(r"(?:^|\.)u_clk_mux\.(?:pll|ref)_clear_count\[\d+\](?:\$\w+)?$")
COUNTED_CLEAR_NS = 20.0

# A register whose data moves because a reset was asserted at any time is
# itself held in that reset, so only data checks count as expected there.
# The core stays in reset until the second core edge after rst_n rises,
# so a window lasts three clk_ref periods past the pin's release.
RESET_CHECKS = {"$setup", "$hold", "$setuphold"}
RELEASE_TAIL_NS = 3 * 50.8626


def reset_window(text):
    match = re.fullmatch(r"([0-9.]+):([0-9.]+)", text)
    if not match or float(match.group(1)) >= float(match.group(2)):
        raise argparse.ArgumentTypeError(f"reset window {text} is not ASSERT:RELEASE in ns")
    return float(match.group(1)), float(match.group(2))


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


def main():
    parser = argparse.ArgumentParser(description="Classify the timing-check reports of a simulation run.")
    parser.add_argument("report", help="tab-separated report, times in steps of the simulation precision")
    parser.add_argument("--unit-fs", type=float, required=True, help="simulation precision in fs")
    parser.add_argument("--reset", type=reset_window, action="append", required=True,
                        help="assertion and release of a reset in the run, ASSERT:RELEASE in ns")
    arguments = parser.parse_args()

    steps_per_ns = 1.0e6 / arguments.unit_fs
    edges = sorted(edge * steps_per_ns for window in arguments.reset for edge in window)
    windows = sorted((start * steps_per_ns, (end + RELEASE_TAIL_NS) * steps_per_ns) for start, end in arguments.reset)
    first_release = min(end for _, end in arguments.reset) * steps_per_ns
    try:
        reports, faults = read_reports(arguments.report)
    except OSError as error:
        print(f"FAIL timing checks: cannot read {arguments.report}: {error.strerror}")
        return 1

    classes = {"before release": [], "synchroniser": [], "counted clear": [], "in reset": [], "other": []}
    near_edge = COUNTED_CLEAR_NS * steps_per_ns
    for report in reports:
        earliest = min(report["time"], report["reference"], report["event"])
        latest = max(report["time"], report["reference"], report["event"])
        name = report["instance"]
        if latest < first_release:
            classes["before release"].append(report)
        elif FIRST_STAGE_NAME.search(name) and report["check"] in SYNCHRONISER_CHECKS:
            classes["synchroniser"].append(report)
        elif (COUNTED_CLEARS.search(name) and report["check"] in SYNCHRONISER_CHECKS
              and any(abs(report["time"] - edge) <= near_edge for edge in edges)):
            classes["counted clear"].append(report)
        elif report["check"] in RESET_CHECKS and any(start <= earliest and latest < end for start, end in windows):
            classes["in reset"].append(report)
        else:
            classes["other"].append(report)

    print(f"timing checks of {arguments.report}: {len(reports)} reports, "
          f"{len(classes['before release'])} before the first reset release at {first_release / steps_per_ns:g} ns, "
          f"{len(classes['synchroniser'])} on synchroniser first stages, "
          f"{len(classes['counted clear'])} on the mux's counted clears by an rst_n edge, "
          f"{len(classes['in reset'])} inside a later reset, {len(classes['other'])} other")
    for kind in ("synchroniser", "counted clear", "in reset"):
        for report in classes[kind]:
            print(f"{kind}: {report['time'] / steps_per_ns:.5f} ns {report['instance']} {report['check']}, "
                  f"short by {report['short_by'] * arguments.unit_fs / 1000.0:.2f} ps")
    for report in classes["other"]:
        print(f"other: {report['line']}")
    for fault in faults:
        print(f"FAIL timing checks: {fault}")

    if classes["other"] or faults:
        print(f"FAIL timing checks: {len(classes['other'])} other reports, {len(faults)} lines not read")
        return 1
    print("PASS timing checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
