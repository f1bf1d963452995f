"""Faulty copies of the test top's inputs for its own checks."""

import argparse
import re


def optimistic_model(text, pin, shift):
    """Add shift, in ns, to every value of one input's setup constraint tables."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"no pin {pin} in the model")
    end = text.find("\n    }\n", start)
    body = text[start:end]
    setups = [match for match in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S)
              if re.search(r"timing_type\s*:\s*setup_rising", match.group(1))]
    if not setups:
        raise SystemExit(f"pin {pin} has no setup_rising arc")
    changed = 0

    def move(values):
        nonlocal changed
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                         lambda number: f"{float(number.group(0)) + shift:.6g}", values.group(2))
        changed += 1
        return values.group(1) + numbers + values.group(3)

    pieces = []
    last = 0
    for setup in setups:
        pieces.append(body[last:setup.start()])
        pieces.append(re.sub(r"(values\s*\()([^)]*)(\))", move, setup.group(0)))
        last = setup.end()
    pieces.append(body[last:])
    return text[:start] + "".join(pieces) + text[end:], f"{changed} setup tables of {pin} moved by {shift * 1000:+g} ps"


def garble_report(text):
    """Cut the slack words off the first port line."""
    lines = text.split("\n")
    for index, line in enumerate(lines):
        if line.startswith("port "):
            lines[index] = line.split(" setup ")[0] + " setup"
            return "\n".join(lines), f"slacks cut from line {index + 1}"
    raise SystemExit("no port line")


def drop_false_path(text, pin):
    """Remove every false path through one pin from the top's constraints."""
    lines = text.split("\n")
    kept = [line for line in lines if not (line.startswith("set_false_path") and f"get_pins {pin}]" in line)]
    if len(kept) == len(lines):
        raise SystemExit(f"no false path through {pin}")
    return "\n".join(kept), f"{len(lines) - len(kept)} false paths through {pin} dropped"


def cut_route(text, inst, pin):
    """Drop every route segment but the first of the net at one instance pin."""
    match = re.search(rf"^    - (\S+) [^;]*?\( {re.escape(inst)} {re.escape(pin)} \).*?;\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no net at {inst} {pin} in the DEF")
    net = match.group(1)
    lines = match.group(0).split("\n")
    kept = [line for line in lines if "NEW " not in line]
    if len(kept) == len(lines):
        raise SystemExit(f"net {net} has a single route segment")
    if not kept[-1].rstrip().endswith(";"):
        kept[-1] = kept[-1].rstrip() + " ;"
    return text[:match.start()] + "\n".join(kept) + text[match.end():], \
        f"{len(lines) - len(kept)} route segments of {net} dropped"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    model = commands.add_parser("optimistic-model")
    model.add_argument("--pin", required=True)
    model.add_argument("--setup", type=float, required=True)
    commands.add_parser("garble-report")
    false_path = commands.add_parser("drop-false-path")
    false_path.add_argument("--pin", required=True)
    route = commands.add_parser("cut-route")
    route.add_argument("--inst", required=True)
    route.add_argument("--pin", required=True)
    for command in commands.choices.values():
        command.add_argument("input")
        command.add_argument("output")
    args = parser.parse_args()
    with open(args.input) as handle:
        text = handle.read()
    if args.command == "optimistic-model":
        text, change = optimistic_model(text, args.pin, args.setup)
    elif args.command == "garble-report":
        text, change = garble_report(text)
    elif args.command == "drop-false-path":
        text, change = drop_false_path(text, args.pin)
    else:
        text, change = cut_route(text, args.inst, args.pin)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"top_faults: {args.output}: {change}")


if __name__ == "__main__":
    main()
