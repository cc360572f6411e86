#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : SPEF with every capacitance scaled by one factor
# ============================================================================
# Usage: scale_spef.py IN.spef FACTOR OUT.spef
#
# The kit's extraction rules are nominal only, and sign-off times its slow
# corner with their capacitance times 1.12 and its fast corner with 0.88.
# The repair on the routed database (eco.tcl) reads the flow's nominal SPEF
# scaled in the same way for each corner. Each net's total and every ground
# and coupling capacitance are scaled; resistances stay as extracted.
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py IN.spef FACTOR OUT.spef")
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    section = None
    nets = 0
    caps = 0
    with open(source) as lines, open(target, "w") as out:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"{source}:{number}: unparsed *D_NET line")
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                    section = keyword
            elif fields and section == "*CAP":
                if len(fields) not in (3, 4):
                    sys.exit(f"{source}:{number}: unparsed capacitance line")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                caps += 1
            out.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"{source}: no nets or no capacitances found")
    print(f"scale_spef: {nets} nets, {caps} capacitances scaled by {factor}")


if __name__ == "__main__":
    main()
