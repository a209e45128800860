"""Hand-off views against the sign-off, mode by mode and corner by corner.

    python3 scripts/handoff_compare.py REPORT.json CLOCK_REPORT.log TOLERANCE_NS TIMING.txt...

TIMING files hold the lines of scripts/handoff_timing.tcl. Worst setup and
hold slack and the mean clock arrival at the registers are compared with
the sign-off run's figures, and the latest arrival of the core clock with
the clock report, which extracts the layout as the sign-off does. Exits 1
on any difference over the tolerance, and on any figure or line missing.
"""
import json
import re
import sys

report_path, clock_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
timing_paths = sys.argv[4:]
modes = ("traffic", "idle", "shift", "capture")
corners = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
failures = []

with open(report_path) as source:
    figures = json.load(source)["figures"]

latest_reported = {}
with open(clock_path) as source:
    for line in source:
        match = re.match(r"(PASS|FAIL) (\w+) insertion: clk_core ([\d.]+) ns at (\S+) ", line)
        if match:
            latest_reported[(match.group(2), match.group(4))] = float(match.group(3))

pattern = re.compile(r"handoff timing (\w+) (\S+) setup (\S+) hold (\S+) clock (\w+) mean (\S+) "
                     r"latest (\S+) registers (\d+)$")
views = {}
for path in timing_paths:
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line.startswith("handoff timing"):
                continue
            match = pattern.match(line)
            if not match:
                failures.append("unreadable line in %s: %s" % (path, line))
                continue
            mode, corner, setup, hold, clock, mean, latest, _ = match.groups()
            views[(mode, corner)] = (clock, float(setup), float(hold), float(mean), float(latest))

print("%-8s %-16s %-8s %10s %10s %9s" % ("mode", "corner", "figure", "views", "sign-off", "diff"))
for mode in modes:
    for corner in corners:
        if (mode, corner) not in views:
            failures.append("no timing of the views in %s at %s" % (mode, corner))
            continue
        clock, setup, hold, mean, latest = views[(mode, corner)]
        pairs = (
            ("setup", setup, figures.get("setup_slack_%s_%s_ns" % (mode, corner))),
            ("hold", hold, figures.get("hold_slack_%s_%s_ns" % (mode, corner))),
            ("mean", mean, figures.get("clock_arrival_%s_%s_%s_ns" % (clock, mode, corner))),
            ("latest", latest, latest_reported.get((mode, corner))),
        )
        for name, value, reference in pairs:
            if reference is None:
                failures.append("no sign-off figure for %s in %s at %s" % (name, mode, corner))
                print("%-8s %-16s %-8s %10.4f %10s %9s  MISS" % (mode, corner, name, value, "none", ""))
                continue
            difference = value - reference
            verdict = "ok" if abs(difference) <= tolerance else "MISS"
            if verdict == "MISS":
                failures.append("%s in %s at %s off by %+.4f ns" % (name, mode, corner, difference))
            print("%-8s %-16s %-8s %10.4f %10.4f %+9.4f  %s" % (mode, corner, name, value, reference,
                                                                difference, verdict))

if failures:
    for failure in failures:
        print("FAIL compare: %s" % failure)
    sys.exit(1)
print("PASS compare: the hand-off views agree with the sign-off within %.3f ns in every mode and corner"
      % tolerance)
