#!/usr/bin/env python3
"""Block port slacks, model against flat"""

import argparse
import re
import sys

# The model may read a port's slack better than flat timing by this much, in ns
ALLOWED_OPTIMISM = 0.010

# Checks that the integration notes drop at the top, so that neither timing may report a path
UNTIMED = {
    ("rst_n", "hold"): {
        "func": "released through the reset synchronizer",
        "mbist": "released through the reset synchronizer",
        "shift": "held still by the tester",
        "capture": "held still by the tester",
    },
}

PORT_LINE = re.compile(r"^port (\S+) (input|output|clock|static) (\S+) setup (\S+) hold (\S+)$")


class ReportError(Exception):
    pass


def slack(word, path, number):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        raise ReportError(f"{path}:{number}: slack '{word}' is not a number") from None


def read_report(path, kind, mode, corner):
    """Port slacks of one timing session: {port: (role, {'setup': slack, 'hold': slack})}."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None
    if not lines or lines[0] != f"top_timing: {kind} {mode} {corner}":
        raise ReportError(f"{path}: first line is not 'top_timing: {kind} {mode} {corner}'")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        if not line or line.startswith("top_timing: "):
            continue
        match = PORT_LINE.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        name, role, _, setup, hold = match.groups()
        if name in ports:
            raise ReportError(f"{path}:{number}: port {name} appears twice")
        ports[name] = (role, {"setup": slack(setup, path, number), "hold": slack(hold, path, number)})
    if not ports:
        raise ReportError(f"{path}: no port lines")
    return ports


def read_known(path):
    """Known misses: mode, corner, port, check, figure and cause, each of the first four a pattern."""
    known = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(None, 5)
            if len(words) < 6:
                raise ReportError(f"{path}:{number}: want mode, corner, port, check, figure and cause")
            mode, corner, port, check, figure, cause = words
            if check not in ("setup", "hold", "*"):
                raise ReportError(f"{path}:{number}: check '{check}' is not setup, hold or *")
            if figure not in ("model-only", "flat-only"):
                try:
                    figure = float(figure)
                except ValueError:
                    raise ReportError(f"{path}:{number}: figure '{figure}' is neither a number in ns, "
                                      "model-only nor flat-only") from None
            known.append({"mode": mode, "corner": corner, "port": port, "check": check, "figure": figure,
                          "cause": cause, "line": number, "used": 0})
    return known


def matches(pattern, value):
    """A pattern in which * stands for any text and every other character for itself."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), value) is not None


def excused(known, mode, corner, port, check, figure):
    for entry in known:
        if not all(matches(entry[key], value)
                   for key, value in (("mode", mode), ("corner", corner), ("port", port), ("check", check))):
            continue
        if isinstance(entry["figure"], float) and isinstance(figure, float) and figure <= entry["figure"] + 0.0005:
            entry["used"] += 1
            return entry
        if entry["figure"] == figure:
            entry["used"] += 1
            return entry
    return None


def compare(args):
    known = read_known(args.known) if args.known else []
    failures = []
    excuses = []
    rows = []
    no_paths = {}
    untimed = {}
    uncompared = set()
    for mode in args.modes:
        for corner in args.corners:
            model = read_report(f"{args.dir}/model_{mode}_{corner}.rpt", "model", mode, corner)
            flat = read_report(f"{args.dir}/flat_{mode}_{corner}.rpt", "flat", mode, corner)
            if set(model) != set(flat):
                raise ReportError(f"{mode} {corner}: the reports list different ports "
                                  f"({' '.join(sorted(set(model) ^ set(flat)))})")
            compared = 0
            worst_optimism = (None, "-")
            worst_pessimism = (None, "-")
            mode_failures = 0
            mode_known = 0
            for port in sorted(name for name in model if matches(args.ports, name)):
                if model[port][0] != flat[port][0]:
                    raise ReportError(f"{mode} {corner}: {port} is {model[port][0]} in the model's report "
                                      f"and {flat[port][0]} in the flat one")
                if model[port][0] in ("clock", "static"):
                    uncompared.add(f"{port} ({'clock pin' if model[port][0] == 'clock' else 'held by case analysis'})")
                    continue
                for check in ("setup", "hold"):
                    model_slack = model[port][1][check]
                    flat_slack = flat[port][1][check]
                    rule = UNTIMED.get((port, check), {}).get(mode)
                    if rule:
                        if model_slack is None and flat_slack is None:
                            untimed.setdefault((port, check), []).append((mode, corner, rule))
                        else:
                            failures.append(f"FAIL: {mode} {corner} {port} {check}: timed at the top (model "
                                            f"{model_slack}, flat {flat_slack}), where the integration notes "
                                            f"drop it ({rule})")
                            mode_failures += 1
                        continue
                    if model_slack is None and flat_slack is None:
                        no_paths.setdefault((port, check), []).append(f"{mode} {corner}")
                        continue
                    if model_slack is None or flat_slack is None:
                        figure = "model-only" if flat_slack is None else "flat-only"
                        text = (f"{mode} {corner} {port} {check}: a path in the "
                                f"{'model' if figure == 'model-only' else 'flat timing'} only "
                                f"(model {model_slack}, flat {flat_slack})")
                    else:
                        compared += 1
                        optimism = model_slack - flat_slack
                        if worst_optimism[0] is None or optimism > worst_optimism[0]:
                            worst_optimism = (optimism, f"{port} {check}")
                        if worst_pessimism[0] is None or -optimism > worst_pessimism[0]:
                            worst_pessimism = (-optimism, f"{port} {check}")
                        if optimism <= ALLOWED_OPTIMISM:
                            continue
                        figure = round(optimism, 4)
                        text = (f"{mode} {corner} {port} {check}: model {model_slack:.4f} ns, flat {flat_slack:.4f} ns, "
                                f"optimism {optimism * 1000:.1f} ps")
                    entry = excused(known, mode, corner, port, check, figure)
                    if entry:
                        excuses.append(f"known: {text} (known misses line {entry['line']})")
                        mode_known += 1
                    else:
                        failures.append(f"FAIL: {text}")
                        mode_failures += 1
            rows.append((mode, corner, compared, worst_optimism, worst_pessimism, mode_known, mode_failures))
            print(f"compare_ports: {mode} at {corner}: {compared} port checks compared, {mode_known} known misses, "
                  f"{mode_failures} failures", flush=True)

    def figure(value):
        return "-" if value[0] is None else f"{value[0] * 1000:+.1f} ps, {value[1]}"

    print()
    print("Mode     Corner  Compared  Worst optimism                  Worst pessimism                   Known  Failures")
    for mode, corner, compared, optimism, pessimism, known_count, count in rows:
        print(f"{mode:<8} {corner:<7} {compared:>8}  {figure(optimism):<31} {figure(pessimism):<33} "
              f"{known_count:>5}  {count:>8}")
    print()
    for port in sorted(uncompared):
        print(f"not compared: {port}")
    for (port, check), where in sorted(no_paths.items()):
        print(f"no path in either timing: {port} {check} in {len(where)} of {len(rows)} sessions"
              f"{'' if len(where) == len(rows) else ' (' + ', '.join(where) + ')'}")
    for (port, check), where in sorted(untimed.items()):
        modes = {}
        for mode, _, rule in where:
            modes.setdefault(rule, {})[mode] = None
        rules = ", ".join(f"{rule} in {' and '.join(names)}" for rule, names in modes.items())
        print(f"untimed by rule: {port} {check} in {len(where)} of {len(rows)} sessions ({rules})")
    for line in excuses:
        print(line)
    for entry in known:
        if not entry["used"]:
            print(f"compare_ports: known misses line {entry['line']} matches nothing")
    for line in failures:
        print(line)
    print(f"compare_ports: {'FAIL' if failures else 'PASS'}: {len(failures)} failures, {len(excuses)} known misses")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--known")
    parser.add_argument("--ports", default="*", help="compare only the ports that match this pattern")
    args = parser.parse_args()
    try:
        return compare(args)
    except ReportError as error:
        print(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
