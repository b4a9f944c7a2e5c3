"""Scale every capacitance of a SPEF file by one factor.

Sign-off takes the slow corner's wires at 1.12 times the nominal
capacitance of the kit's extraction rules and the fast corner's at 0.88,
so the flow reads its own extraction the same way.
"""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            if fields[0] == "*D_NET" and len(fields) == 3:
                fields[2] = "%.6g" % (float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
            section = fields[0]
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        out.write(line)
