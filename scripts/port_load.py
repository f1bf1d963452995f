#!/usr/bin/env python3
"""Port net capacitance"""

import argparse
import re
import sys
import traceback
from collections import defaultdict

CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
POWER_USES = ("POWER", "GROUND")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def error(message):
    print(f"error: {message}")
    sys.exit(2)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_pins(path):
    """Return name, net, direction and use of every pin of the DEF's PINS section."""
    pins = []
    declared = None
    statement = []
    try:
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if declared is None:
                    if words[0] == "PINS":
                        if len(words) < 2 or not words[1].isdigit():
                            error(f"unread PINS line: {line.strip()}")
                        declared = int(words[1])
                    continue
                if words[0] == "END" and words[1:2] == ["PINS"]:
                    if statement:
                        error("PINS ends inside a statement")
                    break
                statement.extend(words)
                if words[-1] == ";":
                    pins.append(read_pin(" ".join(statement)))
                    statement = []
            else:
                if declared is not None:
                    error(f"{path} ends inside PINS")
    except OSError as exc:
        error(f"cannot read {path}: {exc}")
    if declared is None:
        error(f"no PINS section in {path}")
    if len(pins) != declared:
        error(f"PINS declares {declared} entries and holds {len(pins)}")
    return pins


def read_pin(statement):
    match = re.match(r"- (\S+) \+ NET (\S+) ", statement)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    if not match or not direction:
        error(f"unread pin statement: {statement[:100]}")
    use = re.search(r"\+ USE (\S+)", statement)
    return {
        "port": unescape(match.group(1)),
        "net": unescape(match.group(2)),
        "direction": direction.group(1),
        "power": "+ SPECIAL" in statement or (use is not None and use.group(1) in POWER_USES),
    }


def read_net_statements(path, wanted):
    """Return the statement of each wanted net of the DEF's NETS section."""
    statements = {}
    inside = False
    statement = None
    try:
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if not inside:
                    inside = words[0] == "NETS"
                    continue
                if words[0] == "END" and words[1:2] == ["NETS"]:
                    return statements
                if words[0] == "-" and len(words) > 1:
                    name = unescape(words[1])
                    statement = [] if name in wanted else None
                if statement is not None:
                    statement.extend(words)
                    if words[-1] == ";":
                        statements[name] = " ".join(statement)
                        statement = None
    except OSError as exc:
        error(f"cannot read {path}: {exc}")
    error(f"no complete NETS section in {path}")


def read_spef(path, wanted):
    """Return the capacitance unit in pF, and the total and ports of each wanted *D_NET."""
    unit = None
    name_map = {}
    nets = {}
    net_count = 0
    in_map = False
    current = None
    in_conn = False
    try:
        with open(path) as spef:
            for number, line in enumerate(spef, 1):
                if not line.startswith("*"):
                    continue
                words = line.split()

                # Read the unit and the name map
                if words[0] == "*C_UNIT":
                    # The multiplier must be applied, because corner scaling is written into it
                    # (the sign-off's slow extraction has *C_UNIT 1.12 PF).
                    try:
                        unit = float(words[1]) * CAP_UNITS[words[2].upper()]
                    except (IndexError, KeyError, ValueError):
                        error(f"{path}:{number}: unread capacitance unit: {line.strip()}")
                    continue
                if words[0] == "*NAME_MAP":
                    in_map = True
                    continue
                if in_map and words[0][1:].isdigit():
                    if len(words) != 2:
                        error(f"{path}:{number}: unread name map line: {line.strip()}")
                    name = unescape(words[1])
                    if name in wanted:
                        name_map[words[0]] = name
                    continue
                in_map = False

                # Keep the nets of the ports
                if words[0] == "*D_NET":
                    net_count += 1
                    if len(words) != 3:
                        error(f"{path}:{number}: unread net line: {line.strip()}")
                    name = name_map.get(words[1]) or unescape(words[1])
                    current = None
                    if name not in wanted:
                        continue
                    if name in nets:
                        error(f"{path}:{number}: second *D_NET for {name}")
                    try:
                        total = float(words[2])
                    except ValueError:
                        error(f"{path}:{number}: unread net total: {line.strip()}")
                    current = nets[name] = {"total": total, "ports": set()}
                    continue
                if current is None:
                    continue
                if words[0] == "*CONN":
                    in_conn = True
                elif words[0] == "*P" and in_conn:
                    if len(words) < 3:
                        error(f"{path}:{number}: unread port line: {line.strip()}")
                    current["ports"].add(name_map.get(words[1]) or unescape(words[1]))
                elif words[0] != "*I":
                    in_conn = False
                    if words[0] in ("*CAP", "*RES", "*END"):
                        current = None
    except OSError as exc:
        error(f"cannot read {path}: {exc}")
    if unit is None:
        error(f"no *C_UNIT line in {path}")
    if net_count == 0:
        error(f"no *D_NET in {path}")
    print(f"port_load: {net_count} nets in the SPEF, 1 unit = {unit:g} pF")
    return unit, nets


def main():
    parser = argparse.ArgumentParser(description="Fail where a signal port's net carries more than the limit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--limit-pf", type=float, default=0.030)
    parser.add_argument("--skip", nargs="*", default=[], metavar="PORT", help="clock ports, left out")
    args = parser.parse_args()

    print(f"port_load: reading {args.def_file}")
    pins = read_pins(args.def_file)
    def_ports = {pin["port"]: pin for pin in pins}

    # Sort the ports by use
    unknown = sorted(set(args.skip) - set(def_ports))
    if unknown:
        error(f"skipped ports not in the DEF: {' '.join(unknown)}")
    for port in args.skip:
        print(f"port_load: {port} skipped (clock)")
    power = [pin["port"] for pin in pins if pin["power"]]
    if power:
        print(f"port_load: {' '.join(power)} left out (power)")
    signals = [pin for pin in pins if not pin["power"] and pin["port"] not in args.skip]
    if not signals:
        error(f"no signal ports in {args.def_file}")
    print(f"port_load: {len(signals)} signal ports of {len(pins)} pins")

    print(f"port_load: reading {args.spef}")
    wanted = {pin["net"] for pin in signals} | set(def_ports)
    unit, nets = read_spef(args.spef, wanted)

    # Find each port's net
    # The DEF's net name comes first. A net that the SPEF writes under the port's name is taken next.
    missing = []
    users = defaultdict(list)
    for pin in signals:
        for name in (pin["net"], pin["port"]):
            if name in nets:
                pin["spef_net"] = name
                pin["pf"] = nets[name]["total"] * unit
                users[name].append(pin)
                break
        else:
            missing.append(pin)

    # Sort out unconnected ports
    # The extraction writes no *D_NET for a net without wires, so a port whose DEF net holds its pin
    # alone and no wiring is listed as unconnected. Any other missing net stops the check.
    unconnected = []
    if missing:
        statements = read_net_statements(args.def_file, {pin["net"] for pin in missing})
        absent = []
        for pin in missing:
            statement = statements.get(pin["net"], "")
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
            wired = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement)
            if connections == [("PIN", pin["port"])] and not wired:
                unconnected.append(pin)
            else:
                absent.append(pin)
                print(f"port_load: no *D_NET for {pin['port']} (net {pin['net']})")
        if absent:
            error(f"{len(absent)} signal ports have no *D_NET in {args.spef}")
        print(f"port_load: {len(unconnected)} unconnected ports (each net holds the pin alone, without wires)")
        signals = [pin for pin in signals if pin not in unconnected]
        if not signals:
            error("no signal port has an extracted net")

    # Match the SPEF's ports to the DEF's
    # A SPEF of another layout can name every net of this one, so each net must join the ports that the DEF joins.
    mismatched = 0
    for name, pins_here in sorted(users.items()):
        spef_ports = nets[name]["ports"]
        def_nets = {def_ports[port]["net"] if port in def_ports else None for port in spef_ports}
        def_nets |= {pin["net"] for pin in pins_here}
        absent = [pin["port"] for pin in pins_here if pin["port"] not in spef_ports]
        if len(def_nets) > 1 or absent:
            mismatched += 1
            print(f"port_load: SPEF net {name} joins ports {' '.join(sorted(spef_ports)) or 'none'}, "
                  f"the DEF has {' '.join(sorted(pin['port'] for pin in pins_here))} on net {pins_here[0]['net']}")
    if mismatched:
        error(f"{mismatched} port nets join other ports in the SPEF than in the DEF, so it was not extracted from it")

    # Report worst first
    signals.sort(key=lambda pin: (-pin["pf"], pin["port"]))
    over = [pin for pin in signals if pin["pf"] > args.limit_pf]
    port_width = max(len(pin["port"]) for pin in signals + unconnected)
    net_width = max(len(pin.get("spef_net", pin["net"])) for pin in signals + unconnected)
    print(f"{'port':<{port_width}}  direction  {'net':<{net_width}}  total pF")
    for pin in signals:
        mark = "  over" if pin in over else ""
        print(f"{pin['port']:<{port_width}}  {pin['direction']:<9}  {pin['spef_net']:<{net_width}}  {pin['pf']:8.4f}{mark}")
    for pin in unconnected:
        print(f"{pin['port']:<{port_width}}  {pin['direction']:<9}  {pin['net']:<{net_width}}  unconnected")

    worst = signals[0]
    aside = f", {len(unconnected)} unconnected" if unconnected else ""
    if over:
        fail(f"{len(over)} of {len(signals)} extracted signal ports have nets above {args.limit_pf:.3f} pF{aside}, "
             f"worst {worst['port']} {worst['pf']:.4f} pF")
    print(f"PASS: {len(signals)} extracted signal ports within {args.limit_pf:.3f} pF{aside}, "
          f"worst {worst['port']} {worst['pf']:.4f} pF")


if __name__ == "__main__":
    # Report a crash with exit code 2, so that it never reads as a failed limit
    try:
        main()
    except Exception:
        traceback.print_exc()
        sys.exit(2)
