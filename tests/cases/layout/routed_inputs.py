#!/usr/bin/env python3
"""Bad inputs for the routed-result check"""

import argparse
import os
import re
import sys


def stop(message):
    print(f"routed_inputs: {message}")
    sys.exit(2)


def marker_log(args):
    """Write a last-stage log whose mending left markers, as the route of a trial did."""
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"{args.stage}: 0 antenna violations left\n")
        out.write(f"{args.stage}: {args.markers} markers left after mending\n")
    print(f"routed_inputs: {args.out} reports {args.markers} markers left by {args.stage}")


def tight_sdc(args):
    """Write a mode's constraints with the clock uncertainties raised, so slack turns negative."""
    text = open(args.constraints).read()
    found = {}
    for check in ("setup", "hold"):
        match = re.findall(rf"^set_clock_uncertainty -{check} ([0-9.]+) \[all_clocks\]$", text, re.M)
        if len(match) != 1:
            stop(f"{args.constraints} sets no single {check} uncertainty for all clocks")
        found[check] = float(match[0])
    setup = found["setup"] + args.setup_ns
    hold = found["hold"] + args.hold_ns
    with open(args.out, "w") as out:
        out.write(f"# {args.mode} with {args.setup_ns} ns more setup and {args.hold_ns} ns more hold uncertainty,\n")
        out.write("# written by tests/cases/layout/routed_inputs.py\n")
        out.write(f"source {os.path.abspath(args.mode_sdc)}\n")
        out.write(f"set_clock_uncertainty -setup {setup:.3f} [all_clocks]\n")
        out.write(f"set_clock_uncertainty -hold {hold:.3f} [all_clocks]\n")
    print(f"routed_inputs: {args.out} raises the uncertainties to {setup:.3f} ns setup and {hold:.3f} ns hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    markers = commands.add_parser("markers", help="a stage log with router markers left")
    markers.add_argument("--stage", default="mend")
    markers.add_argument("--markers", type=int, default=1)
    markers.add_argument("--out", required=True)
    tight = commands.add_parser("tight", help="a mode's constraints with raised clock uncertainties")
    tight.add_argument("--mode", default="func")
    tight.add_argument("--mode-sdc", required=True, help="the mode's own constraints file")
    tight.add_argument("--constraints", required=True, help="the shared file that sets the uncertainties")
    tight.add_argument("--setup-ns", type=float, default=1.0)
    tight.add_argument("--hold-ns", type=float, default=0.3)
    tight.add_argument("--out", required=True)
    args = parser.parse_args()
    {"markers": marker_log, "tight": tight_sdc}[args.command](args)


if __name__ == "__main__":
    main()
