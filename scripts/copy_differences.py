#!/usr/bin/env python3
"""demod24's source copy against the locked folders, line by line.

    python3 scripts/copy_differences.py COPY FOLDER...

Each FOLDER (tb, model) of the project is compared with COPY/FOLDER. Every
file must stand on both sides, and the only lines that may differ are
those listed below, each changed exactly once. Prints every difference
and exits 1 on one that is not listed, on a listed one that is missing,
and on a folder or file that can't be read.
"""
import difflib
import os
import sys

# file: (line in the locked folder, line in the copy)
LISTED = {
    "tb/demod_tb_tests.sv": [
        ("localparam int NUM_CORRELATORS = 16;\n",
         "localparam int NUM_CORRELATORS = 24;\n"),
    ],
    "model/demod_model_pkg.sv": [
        ("  localparam bit [30:0] ID_VALUE = 31'h0DE70001;\n",
         "  localparam bit [30:0] ID_VALUE = 31'h0DE71801;\n"),
    ],
}


def files_below(root):
    found = set()
    for folder, _, names in os.walk(root):
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def read_lines(path):
    with open(path, "rb") as source:
        return source.read().decode("utf-8", "surrogateescape").splitlines(keepends=True)


def shown(lines):
    return " | ".join(repr(line.rstrip("\n")) for line in lines) or "(nothing)"


copy_root, folders = sys.argv[1], sys.argv[2:]
if not folders:
    print("FAIL copy differences: no folder named to compare")
    sys.exit(1)

listed_seen = []
unlisted = 0
compared = 0

for folder in folders:
    locked_folder = folder.rstrip("/")
    copy_folder = os.path.join(copy_root, locked_folder)
    for side in (locked_folder, copy_folder):
        if not os.path.isdir(side):
            print("FAIL copy differences: folder %s is missing" % side)
            sys.exit(1)

    locked_files = files_below(locked_folder)
    copy_files = files_below(copy_folder)
    for name in sorted(locked_files - copy_files):
        print("missing in the copy: %s" % os.path.join(copy_folder, name))
        unlisted += 1
    for name in sorted(copy_files - locked_files):
        print("extra in the copy: %s" % os.path.join(copy_folder, name))
        unlisted += 1

    for name in sorted(locked_files & copy_files):
        key = os.path.join(locked_folder, name)
        locked_lines = read_lines(os.path.join(locked_folder, name))
        copy_lines = read_lines(os.path.join(copy_folder, name))
        compared += 1
        matcher = difflib.SequenceMatcher(None, locked_lines, copy_lines, autojunk=False)
        for tag, first, last, copy_first, copy_last in matcher.get_opcodes():
            if tag == "equal":
                continue
            old, new = locked_lines[first:last], copy_lines[copy_first:copy_last]
            change = (old[0], new[0]) if len(old) == 1 and len(new) == 1 else None
            where = "%s:%d" % (key, first + 1)
            if change in LISTED.get(key, []) and (key, change) not in listed_seen:
                listed_seen.append((key, change))
                print("listed %s: %s -> %s" % (where, shown(old), shown(new)))
            else:
                print("not listed %s: %s -> %s" % (where, shown(old), shown(new)))
                unlisted += 1

missing_listed = 0
for key, changes in LISTED.items():
    if key.split("/")[0] not in [folder.rstrip("/") for folder in folders]:
        continue
    for change in changes:
        if (key, change) not in listed_seen:
            print("listed difference absent from the copy: %s: %s -> %s" % (key, shown([change[0]]), shown([change[1]])))
            missing_listed += 1

summary = "%s against %s, %d files compared: %d listed differences, %d others, %d listed ones absent" % (
    copy_root, " ".join(folders), compared, len(listed_seen), unlisted, missing_listed)
if unlisted or missing_listed:
    print("FAIL copy differences: " + summary)
    sys.exit(1)
print("PASS copy differences: " + summary)
