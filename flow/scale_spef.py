"""Scale every capacitance of a SPEF file by one factor.

The kit's extraction rules are nominal only. Sign-off takes the slow corner's capacitance 12% above nominal and the
fast corner's 12% below, so the ECO stage times each corner on a copy scaled the same way.

Usage: scale_spef.py INPUT OUTPUT FACTOR
"""

import sys


def scale(source, target, factor):
    section = None
    nets = 0
    values = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        raise ValueError(f"unparsed *D_NET line: {line.strip()}")
                    fields[2] = repr(float(fields[2]) * factor)
                    line = " ".join(fields) + "\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                    section = keyword
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    raise ValueError(f"unparsed capacitance line: {line.strip()}")
                fields[-1] = repr(float(fields[-1]) * factor)
                line = " ".join(fields) + "\n"
                values += 1
            out.write(line)
    if nets == 0 or values == 0:
        raise ValueError(f"{source}: no net or no capacitance found")
    return nets, values


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    nets, values = scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
    print(f"scale_spef: {nets} nets, {values} capacitances times {sys.argv[3]}")


if __name__ == "__main__":
    main()
