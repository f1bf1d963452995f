"""Netlist without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"remove_ports: module {args.top} has no endmodule")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]

    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
        names.remove(port)

        # Keep the net as a plain wire, so that its drivers stay connected
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} in {args.top}, expected 1")
        print(f"remove_ports: {port} taken off {args.top}")

    ports = ",\n    ".join(names)
    result = text[:header.start()] + f"module {args.top} ({ports});" + body + text[body_end:]
    with open(args.output, "w") as target:
        target.write(result)


if __name__ == "__main__":
    main()
