#!/usr/bin/env python3
"""Write a copy of an extraction rules file with its capacitance scaled.

The sign-off reads the kit's nominal rules and takes 1.12 times their
capacitance at the slow corner and 0.88 times at the fast one.  The routed
ECO repairs against the same readings, so it extracts from copies made here
at run time (under the build folder; nothing of the kit is committed).

In every table but RESOVER, a row is: distance, coupling capacitance,
fringe capacitance, resistance.  Columns two and three are scaled; the
resistance tables and every other line are copied as they are.  A row of
any other shape stops the script.

usage: scale_rules.py RULES FACTOR OUT
"""
import sys


def scale(lines, factor):
    kind = None
    out = []
    scaled = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["Metal"] and len(fields) >= 3:
            kind = fields[2]
        elif fields and fields[0][0].isdigit():
            if len(fields) != 4 or kind is None:
                raise SystemExit(f"line {number}: unexpected row: {line.rstrip()}")
            if kind != "RESOVER":
                values = [float(f) for f in fields]
                values[1] *= factor
                values[2] *= factor
                line = " ".join([fields[0], f"{values[1]:.6g}", f"{values[2]:.6g}", fields[3]]) + "\n"
                scaled += 1
        out.append(line)
    if scaled == 0:
        raise SystemExit("no capacitance rows found")
    return out, scaled


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    rules, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(rules) as f:
        lines = f.readlines()
    out, scaled = scale(lines, factor)
    with open(target, "w") as f:
        f.writelines(out)
    print(f"scale_rules: {scaled} rows scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
