#!/usr/bin/env python3
"""Bad inputs for the port checks"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from port_load import read_pins, unescape  # noqa: E402


def stop(message):
    print(f"port_inputs: {message}")
    sys.exit(2)


def net_of(def_file, port):
    for pin in read_pins(def_file):
        if pin["port"] == port:
            return pin["net"]
    stop(f"no port {port} in {def_file}")


def spoil_spef(args):
    """Copy the SPEF with one port's *D_NET set to a new total or left out."""
    net = net_of(args.def_file, args.port)
    names = {net, args.port}
    keys = set()
    unit = None
    done = None
    dropping = False
    with open(args.spef) as spef, open(args.out, "w") as out:
        for line in spef:
            if dropping:
                dropping = not line.startswith("*END")
                continue
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2 and unescape(words[1]) in names:
                    keys.add(words[0])
            elif line.startswith("*D_NET") and done is None:
                words = line.split()
                if words[1] in keys or unescape(words[1]) in names:
                    done = unescape(words[1])
                    if args.drop:
                        dropping = True
                        continue
                    line = f"*D_NET {words[1]} {args.total_pf / unit:.6g}\n"
            out.write(line)
    if done is None:
        stop(f"no *D_NET for {args.port} (net {net}) in {args.spef}")
    action = "left out" if args.drop else f"set to {args.total_pf} pF"
    print(f"port_inputs: {args.port} on net {net}, its *D_NET {done} {action} in {args.out}")


def join_ports(args):
    """Copy the DEF with the second port on the first port's net, in PINS and in NETS."""
    first, second = args.ports
    first_net = net_of(args.def_file, first)
    second_net = net_of(args.def_file, second)
    section = None
    edits = 0
    with open(args.def_file) as def_file, open(args.out, "w") as out:
        for line in def_file:
            words = line.split(None, 2)
            if words and words[0] in ("PINS", "NETS", "END"):
                section = words[0] if words[0] != "END" else None
            elif section and words[:1] == ["-"]:
                name = unescape(words[1])
                if section == "PINS" and name == second:
                    line = line.replace(f"+ NET {words[1]} ", f"+ NET {first_net} ", 1)
                    edits += 1
                elif section == "NETS" and name == second_net:
                    line = line.replace(f" ( PIN {second} )", "", 1)
                    edits += 1
                elif section == "NETS" and name == first_net:
                    line = line.replace(f"( PIN {first} )", f"( PIN {first} ) ( PIN {second} )", 1)
                    edits += 1
            out.write(line)
    if edits != 3:
        stop(f"made {edits} of 3 edits joining {second} to net {first_net}")
    print(f"port_inputs: {second} moved from net {second_net} to net {first_net} in {args.out}")


SMALL_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out_buf + DIRECTION OUTPUT + USE SIGNAL ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( r0 CLK ) + USE CLOCK ;
    - scan_in[8] ( PIN scan_in[8] ) ( r0 D ) + USE SIGNAL ;
    - scan_out_buf ( PIN scan_out[0] ) ( r0 Q ) + USE SIGNAL ;
    - spare_in ( PIN spare_in ) + USE SIGNAL ;
END NETS
END DESIGN
"""

SMALL_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "small"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 FF
*R_UNIT 1 OHM

*NAME_MAP
*1 clk
*2 scan_in\\[8\\]
*3 r0

*PORTS
*1 I
*2 I
scan_out\\[0\\] O
spare_in I

*D_NET *1 45.0
*CONN
*P *1 I
*I *3:CLK I
*END

*D_NET *2 29.0
*CONN
*P *2 I
*I *3:D I
*CAP
1 *2 12.0
2 *3:D 17.0
*END

*D_NET scan_out_buf 3.5
*CONN
*P scan_out\\[0\\] O
*I *3:Q O
*END
"""


def write_small(args):
    """Write a DEF and a SPEF of four ports, in fF and with escaped names."""
    os.makedirs(args.out, exist_ok=True)
    for name, text in (("small.def", SMALL_DEF), ("small.spef", SMALL_SPEF)):
        with open(os.path.join(args.out, name), "w") as out:
            out.write(text)
    print(f"port_inputs: small.def and small.spef written in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Write bad inputs for the port checks.")
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef", help="spoil one port's net in a SPEF")
    spef.add_argument("--def", dest="def_file", required=True)
    spef.add_argument("--spef", required=True)
    spef.add_argument("--port", required=True)
    change = spef.add_mutually_exclusive_group(required=True)
    change.add_argument("--total-pf", type=float)
    change.add_argument("--drop", action="store_true")
    spef.add_argument("--out", required=True)
    join = commands.add_parser("join", help="put two ports of a DEF on one net")
    join.add_argument("--def", dest="def_file", required=True)
    join.add_argument("--ports", nargs=2, required=True)
    join.add_argument("--out", required=True)
    small = commands.add_parser("small", help="write a small DEF and SPEF")
    small.add_argument("--out", required=True)
    args = parser.parse_args()

    {"spef": spoil_spef, "join": join_ports, "small": write_small}[args.command](args)


if __name__ == "__main__":
    main()
