"""Clock insertion, skew and clock slew by mode and corner."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import pending

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_check.tcl")


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--lib", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"),
                        help="a corner's name and its Liberty files")
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--spef-dir", help="folder with one SPEF a corner, named after the corner")
    parasitics.add_argument("--spef", help="one SPEF for every corner")
    parasitics.add_argument("--estimate", metavar="RC_TCL",
                            help="development shortcut: placement estimates with these wire settings")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-insertion", type=float, default=3.0, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.6, help="ns")
    parser.add_argument("--checks", default="insertion,slew", help="insertion, slew or both")
    parser.add_argument("--no-slew-limit", action="store_true",
                        help="the constraints set no clock slew limit on purpose")
    parser.add_argument("--tool", default="openroad -no_init -exit", help="command that runs a Tcl file")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", help="list of open items (signoff/pending) whose rows keep failed items open")
    parser.add_argument("--pending-key", default="clock_tree_check",
                        help="the check's name in a row, its make target; the reason starts with the item")
    return parser.parse_args()


def find_spef(folder, corner):
    """The corner's SPEF: CORNER.spef, or the one file whose name holds the corner's."""
    exact = os.path.join(folder, f"{corner}.spef")
    if os.path.exists(exact):
        return exact
    found = sorted(glob.glob(os.path.join(folder, f"*{corner}*.spef")))
    if len(found) != 1:
        raise CheckError(f"{folder} holds {len(found)} SPEF files for corner {corner}, not one")
    return found[0]


def run_session(args, mode, sdc, corner, libs, spef):
    out = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    for name in ("sinks.tsv", "tree.tsv", "limits.tsv", "mode.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    env = dict(os.environ)
    env.update({
        "CLOCK_CHECK_DEF": args.def_path,
        "CLOCK_CHECK_LEFS": " ".join(args.lef),
        "CLOCK_CHECK_LIBS": " ".join(libs),
        "CLOCK_CHECK_SDC": sdc,
        "CLOCK_CHECK_MODE": mode,
        "CLOCK_CHECK_CLOCK": args.clock,
        "CLOCK_CHECK_SPEF": spef or "",
        "CLOCK_CHECK_RC": args.estimate or "",
        "CLOCK_CHECK_OUT": out,
        "CLOCK_CHECK_THREADS": "1",
    })
    log = os.path.join(out, "session.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.tool) + [TCL], env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    done = re.search(r"^clock_tree: done, (\d+) sinks", text, re.M)
    if result.returncode != 0 or not done:
        tail = "\n".join(text.splitlines()[-8:])
        raise CheckError(f"{mode} {corner}: the timer stopped (exit {result.returncode}), see {log}\n{tail}")
    return out, int(done.group(1))


def read_sinks(path):
    sinks = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
        name, master, kind, clocks, late, early, slew = fields
        try:
            late = None if late == "-" else float(late)
            early = None if early == "-" else float(early)
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed arrival in {line.strip()!r}")
        sinks.append({"pin": name, "master": master, "kind": kind, "clocks": clocks, "late": late, "early": early})
    return sinks


def read_tree(path):
    pins = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
        name, direction, master, slew = fields
        try:
            pins.append((name, master, None if slew == "-" else float(slew)))
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed slew in {line.strip()!r}")
    return pins


def read_mode(path):
    """The mode that a session timed, its clocks and its case analysis."""
    fields = {}
    for number, line in enumerate(open(path), 1):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 2 or parts[0] not in ("mode", "clocks", "case_0", "case_1"):
            raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
        fields[parts[0]] = parts[1]
    if len(fields) != 4 or not fields["case_0"].isdigit() or not fields["case_1"].isdigit():
        raise CheckError(f"{path}: incomplete mode summary")
    return fields


def constraint_lines(path):
    """The constraints as the timer wrote them, without comments, which name the corner."""
    return [line for line in open(path) if not line.startswith("#")]


def read_limits(path, clock):
    """Slew limits that reach clock pins: -clock_path on this clock, or a design-wide limit."""
    limits = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        values = [w for w in words[1:] if re.fullmatch(r"[0-9.]+(e-?\d+)?", w)]
        if words[:1] != ["set_max_transition"] or len(values) != 1:
            raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
        value = float(values[0])
        if "-data_path" in words:
            continue
        if "-clock_path" in words:
            if re.search(r"get_clocks \{?%s\}?\]" % re.escape(clock), line):
                limits.append((value, line.strip()))
        elif "[current_design]" in line:
            limits.append((value, line.strip()))
    return limits


def main():
    args = parse_args()
    checks = set(args.checks.split(","))
    if not checks or checks - {"insertion", "slew"}:
        sys.exit(f"clock: unknown checks {args.checks}")
    modes = []
    for item in args.mode:
        if "=" not in item:
            sys.exit(f"clock: --mode wants NAME=SDC, not {item}")
        modes.append(tuple(item.split("=", 1)))
    corners = []
    for item in args.lib:
        if len(item) < 2:
            sys.exit(f"clock: --lib wants a corner and at least one Liberty file, not {item}")
        corners.append((item[0], item[1:]))
    # Items that a row may hold open; a timer that stopped or an output that can't be read is "run"
    items = ((["insertion", "skew"] if "insertion" in checks else []) +
             (["slew", "slew_limit"] if "slew" in checks else []))
    try:
        pending.rows(args.pending, args.pending_key)
    except pending.PendingError as error:
        sys.exit(f"clock: {error}")

    # Find every input before the first session
    missing = [p for p in [args.def_path] + args.lef + [s for _, s in modes] + [l for _, ls in corners for l in ls]
               if not os.path.isfile(p)]
    if args.spef and not os.path.isfile(args.spef):
        missing.append(args.spef)
    if args.estimate and not os.path.isfile(args.estimate):
        missing.append(args.estimate)
    if args.spef_dir and not os.path.isdir(args.spef_dir):
        missing.append(args.spef_dir)
    if missing:
        sys.exit(f"clock: missing input {', '.join(missing)}")
    try:
        spefs = {}
        for corner, _ in corners:
            spefs[corner] = find_spef(args.spef_dir, corner) if args.spef_dir else args.spef
    except CheckError as error:
        sys.exit(f"clock: {error}")
    if args.estimate:
        print("clock: DEVELOPMENT SHORTCUT: wires estimated from placement, nothing extracted; "
              "no result here stands for the routed layout", flush=True)
    elif args.spef:
        print(f"clock: one SPEF for every corner ({args.spef}); RC does not follow the corner", flush=True)
    for corner, _ in corners:
        print(f"clock: corner {corner} parasitics {spefs[corner] or 'estimated'}", flush=True)

    # Time each mode and corner in a session of its own
    # Several corners in one session mix the generated clock's latencies, so every session loads one.
    jobs = [(mode, sdc, corner, libs) for mode, sdc in modes for corner, libs in corners]
    results = {}
    failures = []

    def run(job):
        mode, sdc, corner, libs = job
        print(f"clock: timing {mode} at {corner}", flush=True)
        return job, run_session(args, mode, sdc, corner, libs, spefs[corner])

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run, job) for job in jobs]
        for future in futures:
            try:
                job, result = future.result()
                results[(job[0], job[2])] = result
            except CheckError as error:
                print(f"clock: FAIL {error}", flush=True)
                failures.append(("run", str(error).splitlines()[0]))

    # Confirm that every session timed its own mode
    # Two modes with the same constraints would report the same figures under two names.
    timed_as = {}
    for mode, sdc in modes:
        for corner, _ in corners:
            if (mode, corner) not in results:
                continue
            out = results[(mode, corner)][0]
            try:
                summary = read_mode(os.path.join(out, "mode.tsv"))
                lines = constraint_lines(os.path.join(out, "constraints.sdc"))
            except (CheckError, OSError) as error:
                print(f"clock: FAIL {error}", flush=True)
                failures.append(("run", f"{mode} {corner} mode"))
                del results[(mode, corner)]
                continue
            if summary["mode"] != mode:
                print(f"clock: FAIL {mode} {corner}: {sdc} timed mode {summary['mode']}", flush=True)
                failures.append(("run", f"{mode} {corner} mode"))
                del results[(mode, corner)]
                continue
            if corner == corners[0][0]:
                print(f"clock: mode {mode} from {sdc}: clocks {summary['clocks']}, case analysis on "
                      f"{summary['case_0']} pins at 0 and {summary['case_1']} at 1", flush=True)
            for other, other_lines in timed_as.get(corner, []):
                if other_lines == lines:
                    print(f"clock: FAIL {mode} {corner}: the timer holds the same constraints as in {other}",
                          flush=True)
                    failures.append(("run", f"{mode} {corner} same as {other}"))
            timed_as.setdefault(corner, []).append((mode, lines))

    # Judge insertion and skew
    if "insertion" in checks:
        print(f"clock: insertion and skew of {args.clock} over flip-flop, latch and macro clock pins, "
              f"late arrivals with the constraints' derates; limits {args.max_insertion:.3f} ns and "
              f"{args.max_skew:.3f} ns", flush=True)
        print(f"clock: {'mode':8s} {'corner':8s} {'sinks':>6s} {'unclocked':>9s} {'insertion':>9s} "
              f"{'earliest':>8s} {'skew':>6s}  result  latest sink", flush=True)
    worst = {}
    for mode, _ in modes:
        for corner, _ in corners:
            if (mode, corner) not in results:
                continue
            out, count = results[(mode, corner)]
            try:
                sinks = read_sinks(os.path.join(out, "sinks.tsv"))
                if len(sinks) != count:
                    raise CheckError(f"{out}/sinks.tsv holds {len(sinks)} sinks, the session found {count}")
                tree = read_tree(os.path.join(out, "tree.tsv"))
                limits = read_limits(os.path.join(out, "limits.tsv"), args.clock)
            except (CheckError, OSError) as error:
                print(f"clock: FAIL {error}", flush=True)
                failures.append(("run", f"{mode} {corner} output"))
                continue

            if "insertion" in checks:
                timed = [s for s in sinks if s["late"] is not None]
                unclocked = len(sinks) - len(timed)
                if not timed:
                    print(f"clock: FAIL {mode} {corner}: no sink of {args.clock} has an arrival", flush=True)
                    failures.append(("run", f"{mode} {corner} insertion"))
                    continue
                latest = max(timed, key=lambda s: s["late"])
                earliest = min(timed, key=lambda s: s["late"])
                skew = round(latest["late"] - earliest["late"], 3)
                long_tree = round(latest["late"], 3) > args.max_insertion
                over = long_tree or skew > args.max_skew
                print(f"clock: {mode:8s} {corner:8s} {len(timed):6d} {unclocked:9d} {latest['late']:9.3f} "
                      f"{earliest['late']:8.3f} {skew:6.3f}  {'FAIL' if over else 'ok  '}    {latest['pin']}",
                      flush=True)
                by_clock = {}
                for sink in timed:
                    entry = by_clock.setdefault(sink["clocks"], [0, 1e9, -1e9])
                    entry[0] += 1
                    entry[1] = min(entry[1], sink["late"])
                    entry[2] = max(entry[2], sink["late"])
                for name, (count, low, high) in sorted(by_clock.items()):
                    print(f"clock:   {name:12s} {count:6d} sinks from {low:.3f} to {high:.3f} ns", flush=True)
                if unclocked:
                    kinds = {}
                    for sink in sinks:
                        if sink["late"] is None:
                            kinds[sink["master"]] = kinds.get(sink["master"], 0) + 1
                    print(f"clock:   {unclocked} sinks get no clock in {mode}: " +
                          ", ".join(f"{count} on {master}" for master, count in sorted(kinds.items())), flush=True)
                if long_tree:
                    failures.append(("insertion", f"{mode} {corner} insertion {latest['late']:.3f}"))
                if skew > args.max_skew:
                    failures.append(("skew", f"{mode} {corner} skew {skew:.3f}"))
                with open(os.path.join(out, "arrivals.rpt"), "w") as report:
                    for sink in sorted(timed, key=lambda s: s["late"]):
                        report.write(f"{sink['late']:8.4f} {sink['early']:8.4f}  {sink['kind']:8s} "
                                     f"{sink['clocks']:10s} {sink['pin']}\n")

            if "slew" in checks:
                slews = [(slew, name, master) for name, master, slew in tree if slew is not None]
                if not slews:
                    print(f"clock: FAIL {mode} {corner}: no slew on the tree of {args.clock}", flush=True)
                    failures.append(("run", f"{mode} {corner} slew"))
                    continue
                worst_slew = max(slews)
                if not limits:
                    worst[(mode, corner)] = (worst_slew, None)
                    continue
                limit = min(value for value, _ in limits)
                over = [s for s in slews if s[0] > limit]
                worst[(mode, corner)] = (worst_slew, limit)
                print(f"clock: slew {mode:8s} {corner:8s} {len(slews):6d} pins, worst {worst_slew[0]:.3f} ns at "
                      f"{worst_slew[1]}, limit {limit:.3f} ns, {len(over)} over  {'FAIL' if over else 'ok'}",
                      flush=True)
                for slew, name, master in sorted(over, reverse=True)[:5]:
                    print(f"clock:   {slew:.3f} ns at {name} ({master})", flush=True)
                if over:
                    failures.append(("slew", f"{mode} {corner} slew {len(over)} pins over {limit:.3f}"))

    # Say plainly where no slew limit applies
    unlimited = sorted(key for key, (_, limit) in worst.items() if limit is None)
    if unlimited:
        print(f"clock: the constraints set no slew limit on the clock path of {args.clock} in "
              f"{', '.join(sorted({m for m, _ in unlimited}))}; clock slew is not judged there", flush=True)
        for mode, corner in unlimited:
            slew, name, master = worst[(mode, corner)][0]
            print(f"clock: slew {mode:8s} {corner:8s} worst {slew:.3f} ns at {name} ({master}), no limit", flush=True)
        if not args.no_slew_limit:
            failures.append(("slew_limit", "no clock slew limit in the constraints"))

    # Keep a failed item open where the pending list holds a row for it
    try:
        left = pending.settle(args.pending, args.pending_key, [item for item, _ in failures], items, say="clock:")
    except pending.PendingError as error:
        sys.exit(f"clock: {error}")
    failed = [text for item, text in failures if item in left]
    failed += [f"the row for {item} stands under nothing" for item in left if item not in {i for i, _ in failures}]
    opened = [text for item, text in failures if item not in left]
    if failed:
        print(f"clock: FAILED {len(failed)}: {'; '.join(failed)}")
        sys.exit(1)
    sessions = f"{len(results)} sessions" + (" on placement estimates" if args.estimate else "")
    if opened:
        print(f"clock: open {len(opened)}: {'; '.join(opened)}; everything else passed, {sessions}")
        return
    print(f"clock: passed, {sessions}")


if __name__ == "__main__":
    main()
