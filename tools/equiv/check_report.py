"""Equivalence report check"""

import argparse
import json
import re
import sys

# Assumptions that the job makes on purpose; a count is compared with the netlist
FIXED = {
    "inputs held at constants: scan_enable=0",
    "the golden powers up in whatever state serves",
    "golden_x: dont_care (an x in the golden may be any value)",
    "control_rule: off (glitches on clocks and resets are not looked for)",
}
COUNTED = {
    "macros": re.compile(r"boxes, compared at their pins alone: (\d+)"),
    "fillers": re.compile(r"instances dropped: 0 in the golden, (\d+) in the candidate"),
    "diodes": re.compile(r"cells of the candidate that only load a net let off: (\d+)"),
}
CELLS = {
    "macros": re.compile(r"^\s*RM_IHPSG13_\w+\s", re.M),
    "fillers": re.compile(r"^\s*sg13g2_(?:fill|decap)_\w+\s", re.M),
    "diodes": re.compile(r"^\s*sg13g2_antennanp\s", re.M),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--netlist", required=True, help="the candidate as the check read it")
    args = parser.parse_args()

    problems = []
    with open(args.report) as source:
        report = json.load(source)
    with open(args.netlist) as source:
        netlist = source.read()

    # Read the verdict
    verdict = report.get("verdict")
    print(f"check_report: verdict {verdict}, exit code {report.get('exit_code')}, end {report.get('end')}")
    if verdict != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
        problems.append(f"verdict {verdict} ({report.get('why') or 'no reason given'})")

    # Find open, one-sided or skipped points
    for design in report.get("designs", []):
        points = design["compare_points"]
        skipped = sum(points["skipped"].values())
        print(f"check_report: {design['role']}: {points['collected']} compare points, "
              f"{design['free_variables']['sequential_outputs']} stores, {points['open']} open, "
              f"{points['one_sided']} one-sided, {skipped} skipped")
        for key in ("open", "one_sided", "broken", "cell_mismatch", "pass_through"):
            if points[key]:
                problems.append(f"{design['role']}: {points[key]} compare points {key}")
        if skipped:
            problems.append(f"{design['role']}: {skipped} compare points skipped")
    if len(report.get("designs", [])) != 2:
        problems.append("the report does not list both designs")

    # Match every assumption with the job or the netlist
    expected = {kind: len(pattern.findall(netlist)) for kind, pattern in CELLS.items()}
    seen = set()
    for assumption in report.get("assumes", []):
        if assumption in FIXED:
            seen.add(assumption)
            continue
        for kind, pattern in COUNTED.items():
            match = pattern.fullmatch(assumption)
            if match:
                seen.add(kind)
                if int(match.group(1)) != expected[kind]:
                    problems.append(f"{assumption}: the netlist holds {expected[kind]} {kind}")
                break
        else:
            problems.append(f"unexpected assumption: {assumption}")
    for kind, count in expected.items():
        if count and kind not in seen:
            problems.append(f"the report does not account for the {count} {kind} of the netlist")
    if not FIXED <= seen:
        problems.append(f"assumptions of the job missing: {sorted(FIXED - seen)}")

    resources = report.get("resources", {})
    print(f"check_report: wall {resources.get('wall_s', 0):.1f} s, cpu {resources.get('cpu_s', 0):.1f} s, "
          f"peak {resources.get('peak_rss_mb')} MB, {resources.get('hardware_threads')} threads")
    for problem in problems:
        print(f"check_report: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("check_report: pass")


if __name__ == "__main__":
    main()
