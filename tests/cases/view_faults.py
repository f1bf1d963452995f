"""Faulty copies of the hand-off views for the views' own checks."""

import argparse
import re


def drop_command(lines, pattern):
    """Remove the first command that matches, with its continued lines."""
    for index, line in enumerate(lines):
        if re.match(pattern, line):
            end = index
            while lines[end].rstrip().endswith("\\"):
                end += 1
            return lines[:index] + lines[end + 1:], line.strip()
    raise SystemExit(f"no command matches {pattern}")


def top_metal2(lines):
    """Add an obstruction on TopMetal2, which the abstract must not have."""
    for index, line in enumerate(lines):
        if line.strip() == "OBS":
            return lines[:index + 1] + ["    LAYER TopMetal2 ;", "      RECT  0 0 10 10 ;"] + lines[index + 1:], \
                "a TopMetal2 obstruction added"
    raise SystemExit("no OBS section")


def move_supply_pin(lines):
    """Shift the first VDD pin by 20 um, off its tap."""
    in_vdd = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", "VDD"]:
            in_vdd = True
        elif in_vdd and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            lines[index] = f"        RECT  {x1 + 20:g} {y1:g} {x2 + 20:g} {y2:g} ;"
            return lines, f"VDD pin moved from x {x1:g} to {x1 + 20:g}"
    raise SystemExit("no VDD pin")


def change_load(lines):
    """Double the port load of a session's constraints, a line that both sessions must share."""
    for index, line in enumerate(lines):
        match = re.match(r"^(set_load )(-?[0-9.]+)( .*)$", line)
        if match:
            lines[index] = f"{match.group(1)}{2 * float(match.group(2)):g}{match.group(3)}"
            return lines, f"set_load {match.group(2)} doubled"
    raise SystemExit("no set_load")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["drop-output-delay", "top-metal2", "move-supply", "change-load"])
    parser.add_argument("view", help="good view")
    parser.add_argument("output", help="faulty copy, written outside the repository")
    args = parser.parse_args()
    with open(args.view) as handle:
        lines = handle.read().split("\n")
    if args.fault == "drop-output-delay":
        lines, what = drop_command(lines, r"set_output_delay .*-min")
        what = f"dropped: {what}"
    elif args.fault == "top-metal2":
        lines, what = top_metal2(lines)
    elif args.fault == "change-load":
        lines, what = change_load(lines)
    else:
        lines, what = move_supply_pin(lines)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view_faults: {args.fault}: {what}")


if __name__ == "__main__":
    main()
