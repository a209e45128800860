"""Copy of a SPEF file with every capacitance scaled, for one corner.

    python3 scripts/corner_spef.py NOMINAL.spef SCALE CORNER OUT.spef
"""
import sys

source, scale, corner, target = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]


def scaled(line):
    fields = line.split()
    fields[-1] = "%.6g" % (float(fields[-1]) * scale)
    return " ".join(fields) + "\n"


in_header = True
section = None
nets = 0
with open(source) as nominal, open(target, "w") as out:
    for line in nominal:
        if in_header and line.startswith("*L_UNIT"):
            out.write(line)
            out.write("// %s: capacitance %.2f times the nominal extraction, "
                      "written by scripts/corner_spef.py\n" % (corner, scale))
            in_header = False
            continue
        if line.startswith("*"):
            keyword = line.split(None, 1)[0]
            if keyword == "*D_NET":
                nets += 1
                section = None
                out.write(scaled(line))
                continue
            section = keyword
        elif section == "*CAP" and line.strip():
            out.write(scaled(line))
            continue
        out.write(line)

if in_header or not nets:
    sys.exit("corner_spef: %s has no header end or no net" % source)
print("spef: %s, %d nets, capacitance x%.2f" % (target, nets, scale))
