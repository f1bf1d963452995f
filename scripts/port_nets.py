#!/usr/bin/env python3
"""Ports that share a net in a DEF"""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def error(message):
    print(f"error: {message}")
    sys.exit(2)


def read_sections(path):
    """Return the statements of the PINS, NETS and SPECIALNETS sections, one string each."""
    sections = {}
    current = None
    statement = []
    try:
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[0] in ("PINS", "NETS", "SPECIALNETS"):
                        current = words[0]
                        sections[current] = {"count": int(words[1]), "statements": []}
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    if statement:
                        error(f"{current} ends inside a statement")
                    current = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    sections[current]["statements"].append(" ".join(statement))
                    statement = []
    except OSError as exc:
        error(f"cannot read {path}: {exc}")
    if current is not None:
        error(f"{path} ends inside {current}")
    return sections


def main():
    parser = argparse.ArgumentParser(description="Fail where two ports of a DEF share a net.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    print(f"port_nets: reading {args.def_file}")
    sections = read_sections(args.def_file)
    for name in ("PINS", "NETS"):
        if name not in sections:
            error(f"no {name} section in {args.def_file}")
        found = len(sections[name]["statements"])
        if found != sections[name]["count"]:
            error(f"{name} declares {sections[name]['count']} entries and holds {found}")

    # Each pin names its net
    pins_of_net = defaultdict(list)
    for statement in sections["PINS"]["statements"]:
        match = re.match(r"- (\S+) \+ NET (\S+) ", statement)
        if not match:
            error(f"unread pin statement: {statement[:100]}")
        pins_of_net[match.group(2)].append(match.group(1))

    # Each net lists its pins
    pins_in_nets = defaultdict(list)
    for section in ("NETS", "SPECIALNETS"):
        for statement in sections.get(section, {"statements": []})["statements"]:
            match = re.match(r"- (\S+) ", statement)
            if not match:
                error(f"unread {section} statement: {statement[:100]}")
            for pin in re.findall(r"\( PIN (\S+) \)", statement):
                pins_in_nets[match.group(1)].append(pin)

    shared = {net: pins for net, pins in pins_of_net.items() if len(pins) > 1}
    for net, pins in pins_in_nets.items():
        if len(pins) > 1:
            shared.setdefault(net, pins)
    print(f"port_nets: {len(sections['PINS']['statements'])} pins on {len(pins_of_net)} nets")
    if shared:
        for net, pins in sorted(shared.items()):
            print(f"port_nets: net {net} joins {len(pins)} pins: {' '.join(sorted(pins))}")
        fail(f"{len(shared)} nets join more than one port")
    print("port_nets: PASS, every port has a net of its own")


if __name__ == "__main__":
    main()
