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


def obstruct_pin(lines, pin, gap):
    """Add an obstruction as wide as a signal pin on its layer, over the pin's inner half or a gap beyond its
    inner end."""
    width = height = None
    layer = box = None
    in_pin = False
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
        elif words[:2] == ["PIN", pin]:
            in_pin = True
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            box = [float(word) for word in words[1:5]]
            break
    if box is None or width is None:
        raise SystemExit(f"no pin {pin} or no SIZE in the abstract")
    x1, y1, x2, y2 = box
    if y1 <= 0 or y2 >= height:
        depth = (y2 - y1) / 2
        low = y1 if y2 >= height else y2 - depth
        if gap:
            low = y1 - gap - depth if y2 >= height else y2 + gap
        band = (x1, low, x2, low + depth)
    else:
        depth = (x2 - x1) / 2
        low = x1 if x2 >= width else x2 - depth
        if gap:
            low = x1 - gap - depth if x2 >= width else x2 + gap
        band = (low, y1, low + depth, y2)
    for index, line in enumerate(lines):
        if line.strip() == "OBS":
            rect = " ".join(f"{value:.3f}" for value in band)
            return lines[:index + 1] + [f"    LAYER {layer} ;", f"      RECT  {rect} ;"] + lines[index + 1:], \
                f"a {layer} obstruction {rect} added {f'{gap:g} um from' if gap else 'over'} pin {pin}"
    raise SystemExit("no OBS section")


def move_pin(lines, pin, onto):
    """Draw a signal pin where another one is, over the other net's wire."""
    boxes = {}
    owner = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            owner = words[1]
        elif words[:1] == ["RECT"] and owner in (pin, onto) and owner not in boxes:
            boxes[owner] = index
    if set(boxes) != {pin, onto}:
        raise SystemExit(f"no pin {pin} or {onto} in the abstract")
    lines[boxes[pin]] = lines[boxes[onto]]
    return lines, f"pin {pin} drawn at {lines[boxes[onto]].split(None, 1)[1].rstrip(' ;')}, where {onto} is"


def change_load(lines):
    """Double the port load of a session's constraints, a line that both sessions must share."""
    for index, line in enumerate(lines):
        match = re.match(r"^(set_load )(-?[0-9.]+)( .*)$", line)
        if match:
            lines[index] = f"{match.group(1)}{2 * float(match.group(2)):g}{match.group(3)}"
            return lines, f"set_load {match.group(2)} doubled"
    raise SystemExit("no set_load")


def removal_arc(lines, pin):
    """Give an input of the timing model a hold arc of clk."""
    for index, line in enumerate(lines):
        if line.strip() == f'pin("{pin}") {{':
            indent = line[:len(line) - len(line.lstrip())] + "  "
            arc = [f"{indent}timing() {{", f'{indent}  related_pin : "clk";', f"{indent}  timing_type : hold_rising;",
                   f"{indent}  rise_constraint(scalar) {{", f'{indent}    values("0.1");', f"{indent}  }}",
                   f"{indent}}}"]
            return lines[:index + 1] + arc + lines[index + 1:], f"a hold_rising arc of clk added to {pin}"
    raise SystemExit(f"no pin {pin} in the model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["drop-output-delay", "top-metal2", "move-supply", "change-load",
                                          "obstruct-pin", "move-pin", "removal-arc"])
    parser.add_argument("view", help="good view")
    parser.add_argument("output", help="faulty copy, written outside the repository")
    parser.add_argument("--pin", default="axi_rresp[1]", help="signal pin of obstruct-pin, move-pin and removal-arc")
    parser.add_argument("--gap", type=float, default=0, help="um between the pin and the band of obstruct-pin")
    parser.add_argument("--onto", default="axi_awready", help="pin whose place move-pin takes")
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
    elif args.fault == "obstruct-pin":
        lines, what = obstruct_pin(lines, args.pin, args.gap)
    elif args.fault == "move-pin":
        lines, what = move_pin(lines, args.pin, args.onto)
    elif args.fault == "removal-arc":
        lines, what = removal_arc(lines, args.pin)
    else:
        lines, what = move_supply_pin(lines)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view_faults: {args.fault}: {what}")


if __name__ == "__main__":
    main()
