"""Placement, wiring and slack by unit of a routed layout."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

import numpy

TEST_PINS = {"RESET_B", "SCE"}
SCAN_DATA_PIN = "SCD"
TRANSPARENT = re.compile(r"^sg13g2_(buf|inv|dlygate|dlygate4sd\d?|dly)")
SWAPPED = {"E", "W", "FE", "FW"}
REGIONS = ["band 1", "band 2", "band 3", "west strip", "east strip", "channels", "other"]


def fail(message):
    sys.exit(f"unit_report: FAIL {message}")


def progress(message):
    print(f"unit_report: {message}", flush=True)


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        name = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, blocks


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_fxap_core":
        return "u_fxap_core." + parts[1] if len(parts) > 2 else "u_fxap_core"
    return parts[0]


def flow_kind(name, master):
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("tree_"):
        return "reset and scan-enable trees"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("scan_lockup") or name.startswith("stitch_tie"):
        return "lockup latches and ties"
    if name.startswith("remap"):
        return "restructured logic"
    if "antenna" in master:
        return "antenna diodes"
    return "repair buffers"


def point_list(text):
    points = []
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        points.append(match.groups())
    return points


def wire_length(text):
    text = re.sub(r"RECT\s*\([^)]*\)", "", text)
    points = point_list(text)
    length = 0
    last = None
    for x, y in points:
        if last is None:
            x, y = int(x), int(y)
        else:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            length += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)
    return length


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    dbu = None
    die = None
    rows = []
    blockages = []
    components = {}
    nets = []
    declared = {}
    section = None
    net = None
    routed = False
    component = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for number, line in enumerate(handle, 1):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", stripped)]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"^(COMPONENTS|NETS|BLOCKAGES) \d+ ;", stripped):
                section = stripped.split()[0]
                declared[section] = int(stripped.split()[1])
                progress(f"reading {section} ({declared[section]} declared)")
            continue
        if stripped == f"END {section}":
            section = None
            continue
        if section == "BLOCKAGES":
            if stripped.startswith("- PLACEMENT"):
                blockages.append([int(v) for v in re.findall(r"-?\d+", stripped)])
        elif section == "COMPONENTS":
            match = component.match(stripped)
            if not match:
                fail(f"{path}:{number}: component without a placement: {stripped[:80]}")
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif section == "NETS":
            if stripped.startswith("- "):
                net = {"name": stripped.split()[1], "pins": [], "clock": False, "length": 0}
                nets.append(net)
                routed = False
                stripped = stripped[2 + len(net["name"]):]
            if net is None:
                fail(f"{path}:{number}: net text before the first net")
            if "+ USE CLOCK" in stripped:
                net["clock"] = True
            head, _, route = stripped.partition("+ ROUTED")
            if not routed:
                if route:
                    routed = True
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+\s", head)[0]):
                    net["pins"].append((inst.replace("\\", ""), pin))
            if routed:
                body = route.strip() if route else stripped
                if body.startswith("NEW "):
                    body = body[4:]
                body = re.sub(r"\s(TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+)(?=\s)", "", body.rstrip(";")).strip()
                if body and not re.match(r"^\w+\s+(\(|$)", body):
                    if not body.startswith("+"):
                        fail(f"{path}:{number}: routing not understood: {stripped[:80]}")
                net["length"] += wire_length(body)
    handle.close()
    if dbu is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not rows:
        fail(f"{path}: no ROW statements")
    if section is not None:
        fail(f"{path}: section {section} is not closed")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in declared:
            fail(f"{path}: no {needed} section")
    if len(components) != declared["COMPONENTS"]:
        fail(f"{path}: {len(components)} components read, {declared['COMPONENTS']} declared")
    if len(nets) != declared["NETS"]:
        fail(f"{path}: {len(nets)} nets read, {declared['NETS']} declared")
    if not any(n["length"] for n in nets):
        fail(f"{path}: no routed wires")
    return dbu, die, rows, blockages, components, nets


def find_regions(dbu, rows, components, sizes, blocks):
    heights = sorted({r[1] for r in rows})
    if len(heights) < 2:
        fail("fewer than two rows")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
    macros = []
    for name, (master, x, y, orient) in components.items():
        if master in blocks:
            width, height = sizes[master]
            if orient in SWAPPED:
                width, height = height, width
            macros.append((name, x, y, x + round(width * dbu), y + round(height * dbu)))
    by_x = defaultdict(list)
    for macro in macros:
        by_x[macro[1]].append(macro)
    columns = sorted((x for x in by_x if len(by_x[x]) >= 3))
    if len(columns) != 3 or any(len(by_x[x]) != 6 for x in columns):
        fail(f"expected 3 macro columns of 6 tiers, found {[len(by_x[x]) for x in sorted(by_x)]}")
    regions = {name: [] for name in REGIONS}
    spans = []
    for x in columns:
        tiers = sorted(by_x[x], key=lambda m: m[2])
        left, right = x, max(m[3] for m in tiers)
        spans.append((left, right))
        for band in (1, 2, 3):
            low, high = tiers[2 * band - 2][4], tiers[2 * band - 1][2]
            regions[f"band {band}"].append((left, low, right, high))
    regions["west strip"].append((core[0], core[1], spans[0][0], core[3]))
    regions["east strip"].append((spans[2][1], core[1], core[2], core[3]))
    for (_, right), (left, _) in zip(spans, spans[1:]):
        regions["channels"].append((right, core[1], left, core[3]))
    return core, row_height, macros, regions


def region_of(x, y, regions):
    for name in REGIONS[:-1]:
        for x1, y1, x2, y2 in regions[name]:
            if x1 <= x < x2 and y1 <= y < y2:
                return name
    return "other"


def region_capacity(dbu, rows, row_height, blockages, macros, core, regions, site):
    columns = int(round((core[2] - core[0]) / site))
    lines = int(round((core[3] - core[1]) / row_height))
    free = numpy.zeros((lines, columns), dtype=bool)
    for x, y, count, step in rows:
        line = (y - core[1]) // row_height
        start = (x - core[0]) // site
        free[line, start:start + count * step // site] = True

    def clear(x1, y1, x2, y2):
        c1, c2 = max(0, (x1 - core[0]) // site), max(0, -(-(x2 - core[0]) // site))
        l1, l2 = max(0, (y1 - core[1]) // row_height), max(0, -(-(y2 - core[1]) // row_height))
        free[l1:l2, c1:c2] = False

    for box in blockages:
        clear(*box[:4])
    for _, x1, y1, x2, y2 in macros:
        clear(x1, y1, x2, y2)
    site_area = site * row_height / dbu / dbu
    capacity = {}
    for name in REGIONS[:-1]:
        total = 0
        for x1, y1, x2, y2 in regions[name]:
            c1, c2 = (x1 - core[0]) // site, (x2 - core[0]) // site
            l1, l2 = (y1 - core[1]) // row_height, (y2 - core[1]) // row_height
            total += int(free[l1:l2, c1:c2].sum())
        capacity[name] = total * site_area
    capacity["other"] = float(free.sum()) * site_area - sum(capacity.values())
    return capacity


def planned_region(name, plan, slots, history):
    for region, patterns in plan:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return region
    match = re.match(r"^(.*?[^0-9x])([0-9]+)([^0-9x]|$)", name)
    if name.startswith("u_memory_banks.") and match:
        bank = int(match.group(2))
        if bank == history:
            return "west strip"
        if bank in slots:
            return f"band {(slots[bank] + 1) // 2}"
    return None


def read_plan():
    plan = []
    for region, variable in (("band 1", "BAND1_UNITS"), ("band 2", "BAND2_UNITS"), ("band 3", "BAND3_UNITS"),
                             ("west strip", "WEST_UNITS"), ("east strip", "EAST_UNITS")):
        if not os.environ.get(variable):
            fail(f"{variable} is not set (the band table's units, from flow/config.mk)")
        plan.append((region, os.environ[variable].split()))
    if not os.environ.get("MACRO_SLOTS") or not os.environ.get("HISTORY_BANK"):
        fail("MACRO_SLOTS or HISTORY_BANK is not set (flow/config.mk)")
    slots = {}
    for slot in os.environ["MACRO_SLOTS"].split():
        bank, place = slot.split(":")
        slots[int(bank)] = int(place[1:])
    return plan, slots, int(os.environ["HISTORY_BANK"])


class Union:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--timing", required=True, help="endpoint slacks of flow/unit_timing.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--site", type=float, default=0.48)
    args = parser.parse_args()

    plan, slots, history = read_plan()
    sizes, blocks = read_lefs(args.lef)
    progress(f"{len(sizes)} cell and macro sizes from {len(args.lef)} LEF files")
    dbu, die, rows, blockages, components, nets = read_def(args.def_path)
    progress(f"{len(components)} components, {len(nets)} nets, {len(blockages)} placement blockages")
    core, row_height, macros, regions = find_regions(dbu, rows, components, sizes, blocks)
    site = round(args.site * dbu)
    capacity = region_capacity(dbu, rows, row_height, blockages, macros, core, regions, site)
    for name in REGIONS[:-1]:
        boxes = ", ".join(f"({x1 / dbu:.1f} {y1 / dbu:.1f} {x2 / dbu:.1f} {y2 / dbu:.1f})"
                          for x1, y1, x2, y2 in regions[name])
        progress(f"{name}: {boxes}")
    middle = (core[0] + core[2]) / 2

    # Place every cell in a unit and a region
    unit = {}
    kind = {}
    cells = defaultdict(lambda: {"count": 0, "area": 0.0, "x": 0.0, "y": 0.0, "west": 0.0,
                                 "box": [float("inf"), float("inf"), float("-inf"), float("-inf")],
                                 "regions": defaultdict(float)})
    region_used = defaultdict(float)
    region_planned = defaultdict(float)
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        if master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        owner = unit_of(name)
        unit[name] = owner
        if master in blocks:
            row = "(macros)"
        elif owner is None:
            kind[name] = flow_kind(name, master)
            row = "flow: " + kind[name]
        else:
            row = owner
        area = width * height
        centre_x, centre_y = x + width * dbu / 2, y + height * dbu / 2
        record = cells[row]
        record["count"] += 1
        record["area"] += area
        record["x"] += area * centre_x
        record["y"] += area * centre_y
        if centre_x < middle:
            record["west"] += area
        box = record["box"]
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width * dbu), max(box[3], y + height * dbu)
        if master not in blocks:
            planned = planned_region(name, plan, slots, history) if owner else None
            if planned:
                region_planned[planned] += area
            region = region_of(centre_x, centre_y, regions)
            record["regions"][region] += area
            region_used[region] += area
    progress(f"{len(cells)} rows of cells, {len(kind)} cells inserted by the flow")

    # Join nets through the flow's buffers and inverters
    index = {}
    union = Union(len(nets))
    by_inst = defaultdict(list)
    for number, net in enumerate(nets):
        index[net["name"]] = number
        for inst, pin in net["pins"]:
            if inst != "PIN":
                by_inst[inst].append(number)
    transparent = {name for name in kind if TRANSPARENT.match(components[name][0])}
    for name in transparent:
        members = by_inst.get(name, [])
        for other in members[1:]:
            union.join(members[0], other)
    groups = defaultdict(list)
    for number in range(len(nets)):
        groups[union.find(number)].append(number)
    progress(f"{len(nets)} nets joined into {len(groups)} logical nets through {len(transparent)} buffers")

    # Give the flow's other cells the unit of most of their neighbours
    logic = [name for name in kind if name not in transparent]
    for _ in range(4):
        changed = 0
        for name in logic:
            votes = defaultdict(int)
            for number in by_inst.get(name, []):
                for member in groups[union.find(number)]:
                    for inst, pin in nets[member]["pins"]:
                        owner = unit.get(inst)
                        if owner and inst != name:
                            votes[owner] += 1
            if votes:
                best = max(votes, key=votes.get)
                if unit.get(name) != best:
                    unit[name] = best
                    changed += 1
        if not changed:
            break
    progress(f"{sum(1 for name in logic if unit.get(name))} of {len(logic)} other flow cells given a unit")

    # Sort the logical nets
    classes = defaultdict(lambda: [0, 0.0])
    internal = defaultdict(lambda: [0, 0.0])
    crossing = defaultdict(lambda: [0, 0.0])
    pairs = defaultdict(lambda: [0, 0.0])
    for root, members in groups.items():
        length = sum(nets[m]["length"] for m in members) / dbu
        owners = set()
        test = False
        clock = any(nets[m]["clock"] for m in members)
        for member in members:
            for inst, pin in nets[member]["pins"]:
                if inst == "PIN":
                    owners.add("(ports)")
                elif inst in transparent:
                    continue
                elif pin in TEST_PINS:
                    test = True
                elif pin != SCAN_DATA_PIN and unit.get(inst):
                    owners.add(unit[inst])
        if clock:
            label = "clock"
        elif test:
            label = "reset and scan enable"
        elif len(owners) == 1 and "(ports)" not in owners:
            label = "inside one unit"
            owner = next(iter(owners))
            internal[owner][0] += 1
            internal[owner][1] += length
        elif len(owners) >= 2:
            label = "between units"
            for owner in owners:
                crossing[owner][0] += 1
                crossing[owner][1] += length
            key = " + ".join(sorted(owners))
            pairs[key][0] += 1
            pairs[key][1] += length
        else:
            label = "other"
        classes[label][0] += 1
        classes[label][1] += length
    progress("logical nets sorted: " + ", ".join(f"{k} {v[0]}" for k, v in sorted(classes.items())))

    # Read the endpoint slacks
    try:
        lines = open(args.timing).read().splitlines()
    except OSError as error:
        fail(f"cannot read timing {args.timing}: {error}")
    if not lines or lines[0] != "slack\tendpoint\tstartpoint":
        fail(f"{args.timing}: no header")
    if len(lines) < 2:
        fail(f"{args.timing}: no endpoints")

    def timing_unit(pin):
        inst = pin.rsplit("/", 1)[0] if "/" in pin else None
        if inst is None:
            return "(ports)"
        if inst not in components:
            fail(f"{args.timing}: {inst} is not in the DEF")
        return unit.get(inst) or "(flow)"

    worst = {}
    worst_other = {}
    recovery = {}
    near = defaultdict(int)
    endpoints = defaultdict(int)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{args.timing}:{number}: not understood: {line[:80]}")
        slack, endpoint, startpoint = float(fields[0]), fields[1], fields[2]
        end_unit, start_unit = timing_unit(endpoint), timing_unit(startpoint)
        if endpoint.endswith("/RESET_B"):
            if end_unit not in recovery or slack < recovery[end_unit][0]:
                recovery[end_unit] = (slack, endpoint, start_unit)
            continue
        endpoints[end_unit] += 1
        if slack < 0.5:
            near[end_unit] += 1
        if end_unit not in worst or slack < worst[end_unit][0]:
            worst[end_unit] = (slack, endpoint, start_unit)
        if start_unit != end_unit and (end_unit not in worst_other or slack < worst_other[end_unit][0]):
            worst_other[end_unit] = (slack, endpoint, start_unit)
    progress(f"{len(lines) - 1} endpoint slacks read")

    # Write the report
    out = []
    out.append(f"Design {args.def_path}")
    out.append(f"Core ({core[0] / dbu:.2f} {core[1] / dbu:.2f}) ({core[2] / dbu:.2f} {core[3] / dbu:.2f}), "
               f"west half below x = {middle / dbu:.2f}")
    out.append("")
    out.append("Regions")
    out.append("(planned: the band table's units and the bank wrappers facing the band, own cells only)")
    out.append(f"{'region':12s} {'free um2':>10s} {'cells um2':>10s} {'density':>8s} {'planned um2':>11s} "
               f"{'load':>7s}  boxes (um)")
    for name in REGIONS:
        boxes = " ".join(f"({x1 / dbu:.0f},{y1 / dbu:.0f})-({x2 / dbu:.0f},{y2 / dbu:.0f})"
                         for x1, y1, x2, y2 in regions.get(name, []))
        density = region_used[name] / capacity[name] if capacity[name] > 0 else 0.0
        load = region_planned[name] / capacity[name] if capacity[name] > 0 else 0.0
        out.append(f"{name:12s} {capacity[name]:10.0f} {region_used[name]:10.0f} {100 * density:7.1f}% "
                   f"{region_planned[name]:11.0f} {100 * load:6.1f}%  {boxes}")
    out.append("")
    out.append("Cells by unit (area fractions by region of the cell centres)")
    header = f"{'unit':36s} {'cells':>7s} {'area um2':>9s} {'centroid um':>13s} {'bounding box um':>23s} {'west':>5s}"
    header += "".join(f" {name.split()[0][:4] + (name.split()[1] if name.startswith('band') else ''):>6s}"
                      for name in REGIONS)
    out.append(header)
    for row in sorted(cells, key=lambda r: -cells[r]["area"]):
        record = cells[row]
        area = record["area"]
        box = record["box"]
        line = (f"{row:36s} {record['count']:7d} {area:9.0f} "
                f"{record['x'] / area / dbu:6.0f},{record['y'] / area / dbu:<6.0f} "
                f"{box[0] / dbu:5.0f},{box[1] / dbu:<5.0f}-{box[2] / dbu:5.0f},{box[3] / dbu:<5.0f} "
                f"{100 * record['west'] / area:4.0f}%")
        if row != "(macros)":
            line += "".join(f" {100 * record['regions'][name] / area:5.0f}%" for name in REGIONS)
        out.append(line)
    out.append("")
    out.append("Routed wire by class of logical net (nets joined through the flow's buffers)")
    out.append(f"{'class':24s} {'nets':>8s} {'length mm':>10s}")
    for label, (count, length) in sorted(classes.items(), key=lambda item: -item[1][1]):
        out.append(f"{label:24s} {count:8d} {length / 1000:10.1f}")
    out.append("")
    out.append("Wire and setup slack by unit (slow reading; a net between units counts for each of them)")
    out.append(f"{'unit':28s} {'inside mm':>9s} {'nets':>6s} {'between mm':>10s} {'nets':>6s} {'ends':>6s} "
               f"{'<0.5ns':>6s} {'WNS':>7s} {'from':28s} {'WNS other':>9s} {'from':28s} {'recovery':>8s}")
    names = sorted(set(internal) | set(crossing) | set(worst) | set(recovery),
                   key=lambda u: -(internal[u][1] + crossing[u][1]))
    for name in names:
        slack = worst.get(name)
        other = worst_other.get(name)
        reset = recovery.get(name)
        out.append(f"{name:28s} {internal[name][1] / 1000:9.1f} {internal[name][0]:6d} "
                   f"{crossing[name][1] / 1000:10.1f} {crossing[name][0]:6d} {endpoints[name]:6d} {near[name]:6d} "
                   + (f"{slack[0]:7.3f} {slack[2]:28s} " if slack else f"{'-':>7s} {'':28s} ")
                   + (f"{other[0]:9.3f} {other[2]:28s} " if other else f"{'-':>9s} {'':28s} ")
                   + (f"{reset[0]:8.3f}" if reset else f"{'-':>8s}"))
    out.append("")
    out.append("Worst endpoint by unit")
    for name in names:
        if name in worst:
            out.append(f"{name:28s} {worst[name][0]:7.3f} {worst[name][1]}")
    out.append("")
    out.append("Wire between units by unit set (first 20)")
    out.append(f"{'units':80s} {'nets':>6s} {'length mm':>10s}")
    for key, (count, length) in sorted(pairs.items(), key=lambda item: -item[1][1])[:20]:
        out.append(f"{key:80s} {count:6d} {length / 1000:10.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    progress(f"written to {args.out}")


main()
