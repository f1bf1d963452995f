"""Netlist with one gate of another function"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--within", default="u_fxap_core.u_lane_array.g_lane[0].u_lane.",
                        help="start of the instance name")
    parser.add_argument("--cell", default="sg13g2_and2_1")
    parser.add_argument("--into", default="sg13g2_or2_1")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the first such gate, by name or escaped name
    instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\\?" + re.escape(args.within) + r"\S*)",
                          re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"swap_gate: no {args.cell} named {args.within}* in {args.netlist}")
    name = match.group(3).lstrip("\\")

    # Give it the other cell, whose pins have the same names
    text = text[:match.start()] + match.group(1) + args.into + match.group(2) + match.group(3) + text[match.end():]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"swap_gate: {name} changed from {args.cell} to {args.into} in {args.output}")


if __name__ == "__main__":
    main()
