"""Cell count and area by unit of a flat netlist."""

import re
import sys
from collections import defaultdict


def master_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
                name = None
    return areas


def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)"
    unit = [parts[0]]
    if parts[0] in ("u_core", "u_fxap_core") and len(parts) > 2:
        unit.append(parts[1])
    return ".".join(re.sub(r"\[\d+\]", "[*]", p) for p in unit)


def main():
    netlist, lefs = sys.argv[1], sys.argv[2:]
    areas = master_areas(lefs)
    count = defaultdict(int)
    area = defaultdict(float)
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if not match:
            continue
        master, instance = match.groups()
        if master not in areas:
            sys.exit(f"unit_area: no LEF size for {master}")
        unit = unit_of(instance)
        if master.startswith("RM_"):
            unit = "(macros)"
        count[unit] += 1
        area[unit] += areas[master]
    if not count:
        sys.exit("unit_area: no cell instances found")
    print(f"{'unit':40s} {'cells':>8s} {'area um2':>12s}")
    for unit in sorted(area, key=lambda u: -area[u]):
        print(f"{unit:40s} {count[unit]:8d} {area[unit]:12.0f}")
    logic = [u for u in area if u != "(macros)"]
    print(f"{'standard cells':40s} {sum(count[u] for u in logic):8d} {sum(area[u] for u in logic):12.0f}")


main()
