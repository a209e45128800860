#!/usr/bin/env python3
# Holds the coupled fraction of every net in the coupling table to its bound.
import argparse
import csv
import os
import sys

HEADER = ["class", "net", "driver", "loads", "wire_ground_fF", "pin_fF", "coupled_fF", "total_fF",
          "coupled_fraction", "largest_aggressor", "largest_aggressor_fF", "largest_fraction"]
CLASSES = ["reset_core", "reset_rx", "reset_port", "reset_tie", "clock", "clock_mux", "clock_select"]

# Coupled fraction as the kit's rules extract it (Clocking and resets,
# Coupling on reset and clock nets)
BOUND = 0.25


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header} is not {HEADER}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise ValueError(f"{path} line {number}: {len(fields)} fields")
            row = dict(zip(HEADER, fields))
            try:
                for key in ["wire_ground_fF", "pin_fF", "coupled_fF", "total_fF", "coupled_fraction",
                            "largest_aggressor_fF", "largest_fraction"]:
                    row[key] = float(row[key])
                row["loads"] = int(row["loads"])
            except ValueError as error:
                raise ValueError(f"{path} line {number}: {error}") from None
            if row["class"] not in CLASSES:
                raise ValueError(f"{path} line {number}: unknown class {row['class']}")
            if row["total_fF"] <= 0 or not 0 <= row["coupled_fraction"] <= 1:
                raise ValueError(f"{path} line {number}: total {row['total_fF']} fF, fraction {row['coupled_fraction']}")
            if abs(row["coupled_fF"] / row["total_fF"] - row["coupled_fraction"]) > 1e-3:
                raise ValueError(f"{path} line {number}: fraction does not match its capacitances")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="CSV written by scripts/coupling_report.tcl")
    parser.add_argument("--bound", type=float, default=BOUND)
    parser.add_argument("--nets-out", help="list of the nets over the bound, for the spacing ECO")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, ValueError, csv.Error) as error:
        print(f"FAIL coupling check: {error}")
        return 1

    failed = False
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            print(f"FAIL coupling check: no net of class {name} in {args.table}")
            failed = True
            continue
        worst = max(members, key=lambda row: row["coupled_fraction"])
        print(f"coupling {name}: {len(members)} nets, highest fraction {worst['coupled_fraction']:.3f} on {worst['net']}")

    over = sorted((row for row in rows if row["coupled_fraction"] > args.bound),
                  key=lambda row: -row["coupled_fraction"])
    for row in over:
        print(f"FAIL {row['net']} ({row['class']}, driven by {row['driver']}): coupled fraction "
              f"{row['coupled_fraction']:.3f} over {args.bound}, {row['coupled_fF']:.1f} of {row['total_fF']:.1f} fF, "
              f"largest aggressor {row['largest_aggressor']} {row['largest_aggressor_fF']:.1f} fF")

    if args.nets_out:
        with open(args.nets_out, "w") as handle:
            handle.write(f"# Written by scripts/check_coupling.py --nets-out from {os.path.basename(args.table)}: "
                         f"nets over a coupled fraction of {args.bound}\n")
            for row in over:
                handle.write(f"{row['net']}\n")

    failed = failed or bool(over)
    print(f"coupling check: {len(rows)} nets, {len(over)} over {args.bound}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
