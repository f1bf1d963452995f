"""Router markers and slack of the routed layout, by mode and corner of the flow's readings.

The routed layout keeps the markers that the last routing stage reports ('STAGE: N markers left after
mending' in its log). Setup and hold are timed in every mode given, at every corner given, each in a
session of its own on the SPEF of that corner's reading. Items: markers, and MODE_CORNER_setup and
MODE_CORNER_hold. A failed item passes only where signoff/pending holds a row for it (routed_result
ITEM reason). Exit status 1 is a failure; 2 means that the check could not run.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import pending

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "routed_slack.tcl")
RESULT = re.compile(r"^routed: (\S+) setup WNS (-?\d+\.\d+) ns, hold WNS (-?\d+\.\d+) ns, (\d+) endpoints$", re.M)
UNANNOTATED = re.compile(r"^Found (\d+) (partially )?unannotated drivers\.$", re.M)

# A slack this large means that the timer found no path
NO_PATH = 1.0e6


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stage-log", required=True, metavar="STAGE=LOG",
                        help="log of the stage that routed last, whose marker count the layout keeps")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--lib", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"),
                        help="a corner's name and its Liberty files")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=SPEF",
                        help="the flow's reading of a corner")
    parser.add_argument("--tool", default="openroad -no_init -exit", help="command that runs a Tcl file")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", help="list of open items (signoff/pending)")
    parser.add_argument("--pending-key", default="routed_result", help="the check's name in a row")
    return parser.parse_args()


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item or not item.split("=", 1)[0] or not item.split("=", 1)[1]:
            raise CheckError(f"{what} wants NAME=FILE, not {item}")
        name, path = item.split("=", 1)
        if name in found:
            raise CheckError(f"{what} {name} given twice")
        found[name] = path
    return found


def read_markers(stage, log):
    """The marker count that the stage's last line of it reports."""
    if not os.path.isfile(log):
        raise CheckError(f"no log {log} of stage {stage}")
    pattern = re.compile(rf"^{re.escape(stage)}: (\S+) markers left after mending$", re.M)
    found = pattern.findall(open(log, errors="replace").read())
    if not found:
        raise CheckError(f"{log} holds no line '{stage}: N markers left after mending'")
    if not found[-1].isdigit():
        raise CheckError(f"{log}: unparsed marker count {found[-1]!r}")
    return int(found[-1]), len(found)


def run_session(args, mode, sdc, corner, libs, spef):
    out = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    for name in ("mode.txt", "unannotated.rpt", "setup.rpt", "hold.rpt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    env = dict(os.environ)
    env.update({
        "ROUTED_DEF": args.def_path,
        "ROUTED_LEFS": " ".join(args.lef),
        "ROUTED_LIBS": " ".join(libs),
        "ROUTED_SDC": sdc,
        "ROUTED_MODE": mode,
        "ROUTED_SPEF": spef,
        "ROUTED_OUT": out,
    })
    log = os.path.join(out, "session.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.tool) + [TCL], env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log, errors="replace").read()
    found = RESULT.findall(text)
    if result.returncode != 0 or len(found) != 1:
        tail = "\n".join(text.splitlines()[-8:])
        raise CheckError(f"{mode} {corner}: the timer stopped (exit {result.returncode}), see {log}\n{tail}")
    timed_mode, setup, hold, endpoints = found[0]
    recorded = open(os.path.join(out, "mode.txt")).read().strip()
    if timed_mode != mode or recorded != mode:
        raise CheckError(f"{mode} {corner}: the constraints set mode {recorded}")
    counts = UNANNOTATED.findall(open(os.path.join(out, "unannotated.rpt")).read())
    if len(counts) != 2:
        raise CheckError(f"{mode} {corner}: unparsed annotation report {out}/unannotated.rpt")
    missing = sum(int(count) for count, _ in counts)
    if missing:
        raise CheckError(f"{mode} {corner}: {missing} drivers lack parasitics in {spef}")
    setup, hold = float(setup), float(hold)
    if int(endpoints) == 0 or abs(setup) >= NO_PATH or abs(hold) >= NO_PATH:
        raise CheckError(f"{mode} {corner}: no path timed ({endpoints} endpoints)")
    return setup, hold, int(endpoints)


def main():
    args = parse_args()
    try:
        stage_logs = pairs([args.stage_log], "--stage-log")
        modes = pairs(args.mode, "--mode")
        spefs = pairs(args.spef, "--spef")
        corners = {}
        for item in args.lib:
            if len(item) < 2:
                raise CheckError(f"--lib wants a corner and at least one Liberty file, not {item}")
            corners[item[0]] = item[1:]
        if set(corners) != set(spefs):
            raise CheckError(f"corners with Liberty ({', '.join(corners)}) differ from corners with a SPEF "
                             f"({', '.join(spefs)})")
        missing = [p for p in [args.def_path] + args.lef + list(modes.values()) + list(spefs.values())
                   + [lib for libs in corners.values() for lib in libs] if not os.path.isfile(p)]
        if missing:
            raise CheckError(f"missing input {', '.join(missing)}")
        pending.rows(args.pending, args.pending_key)
    except (CheckError, pending.PendingError) as error:
        print(f"routed: error: {error}", flush=True)
        sys.exit(2)
    os.makedirs(args.out, exist_ok=True)

    # Count the markers that the layout keeps
    items = ["markers"] + [f"{mode}_{corner}_{check}" for mode in modes for corner in corners
                           for check in ("setup", "hold")]
    failures = []
    (stage, log), = stage_logs.items()
    try:
        markers, lines = read_markers(stage, log)
    except (CheckError, OSError) as error:
        print(f"routed: error: {error}", flush=True)
        sys.exit(2)
    print(f"routed: {stage} leaves {markers} router markers ({log}, line {lines} of its kind)", flush=True)
    if markers:
        failures.append(("markers", f"{markers} router markers left by {stage}"))

    # Time each mode and corner in a session of its own
    jobs = [(mode, sdc, corner) for mode, sdc in modes.items() for corner in corners]

    def run(job):
        mode, sdc, corner = job
        print(f"routed: timing {mode} at {corner}", flush=True)
        return job, run_session(args, mode, sdc, corner, corners[corner], spefs[corner])

    results = {}
    errors = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run, job) for job in jobs]
        for future in futures:
            try:
                (mode, _, corner), figures = future.result()
                results[(mode, corner)] = figures
            except (CheckError, OSError) as error:
                errors.append(str(error))
    if errors:
        for error in errors:
            print(f"routed: error: {error}", flush=True)
        sys.exit(2)

    # Judge every reading
    print(f"routed: {'mode':8s} {'corner':6s} {'setup WNS':>10s} {'hold WNS':>10s} {'endpoints':>9s}", flush=True)
    for mode in modes:
        for corner in corners:
            setup, hold, endpoints = results[(mode, corner)]
            print(f"routed: {mode:8s} {corner:6s} {setup:10.4f} {hold:10.4f} {endpoints:9d}", flush=True)
            if setup < 0:
                failures.append((f"{mode}_{corner}_setup", f"{mode} {corner} setup {setup:.4f} ns"))
            if hold < 0:
                failures.append((f"{mode}_{corner}_hold", f"{mode} {corner} hold {hold:.4f} ns"))

    # Keep a failed item open where the pending list holds a row for it
    try:
        left = pending.settle(args.pending, args.pending_key, [item for item, _ in failures], items, say="routed:")
    except pending.PendingError as error:
        print(f"routed: error: {error}", flush=True)
        sys.exit(2)
    failed = [text for item, text in failures if item in left]
    failed += [f"the row for {item} stands under nothing" for item in left if item not in {i for i, _ in failures}]
    opened = [text for item, text in failures if item not in left]
    if failed:
        print(f"routed: FAILED {len(failed)}: {'; '.join(failed)}", flush=True)
        sys.exit(1)
    if opened:
        print(f"routed: open {len(opened)}: {'; '.join(opened)}; everything else passed, {len(results)} sessions")
        return
    print(f"routed: passed, no router marker and no negative slack in {len(results)} sessions")


if __name__ == "__main__":
    # A crash means that the check could not run, never a failure that a row may hold open
    try:
        main()
    except Exception as error:  # noqa: BLE001
        print(f"routed: error: the check stopped: {error!r}", flush=True)
        sys.exit(2)
