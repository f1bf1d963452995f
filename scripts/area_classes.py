"""Cell area by class and stage"""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict

from check_floorplan import (DEF_SKIPPED, DEF_STATEMENTS, area_beside_macros, def_row, family, netlist_cells,
                             read_lefs, read_settings)

# Cells that the flow adds, by the prefix of their instance names, and the stages that add them
ADDED_CLASSES = [
    ("port cells", r"pin_buffer_|pin_tie_|port_buffer|(input|output)\d+$"),  # place, dplace
    ("scan", r"scan_lockup_|scan_tie|stitch_tie"),  # scan, stitch, dplace
    ("fanout trees", r"tree_\d+_"),  # stitch
    ("slew repair", r"load_slew\d"),  # stitch to eco
    ("fanout repair", r"fanout\d"),
    ("cap repair", r"max_cap\d"),
    ("wire repair", r"(max_length|wire)\d"),  # dplace to eco
    ("rebuffer", r"rebuffer\d"),  # dplace to eco
    ("rebuilt logic", r"remap\d"),
    ("split and clone", r"(split|clone)\d"),
    ("hold", r"hold\d"),  # dplace, cts, eco
    ("clock tree", r"clkbuf|clkload|clock_band_"),  # cts, eco
]
CLASSES = ["logic", "flops", "clock gates", "upsizing", "downsizing", "tie cells", *[name for name, _ in ADDED_CLASSES],
           "antenna diodes", "other"]
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|s?dfbbpq?|dl[hl]r?q?)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
DESIGN_SECTIONS = {"PINS", "SPECIALNETS", "BLOCKAGES"}


def stop(message):
    print(f"area_classes: error: {message}", flush=True)
    sys.exit(2)


def say(message):
    print(f"area_classes: {message}", flush=True)


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        stop(f"cannot read {what} {path}")


def cell_area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def synthesized_class(master):
    if SEQUENTIAL.match(master):
        return "flops"
    if CLOCK_GATE.match(master):
        return "clock gates"
    return "logic"


def read_layout(path, masters, with_nets):
    """Rows, components and, where asked, the pin lists of the nets of a DEF, read in one pass."""
    design = {"rows": [], "components": {}, "nets": []}
    section = skipped = None
    declared = None
    parts = []
    head = re.compile(r"- (\S+) (\S+)(?: (.*))?;$")
    place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    pin = re.compile(r"\( (\S+) (\S+) \)")
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if skipped:
                if line.startswith("END " + skipped):
                    skipped = None
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Top-level statements
            if section is None:
                keyword = stripped.split()[0]
                if keyword == "UNITS":
                    design["dbu"] = int(stripped.split()[3])
                elif keyword == "ROW":
                    try:
                        design["rows"].append(def_row(stripped))
                    except (IndexError, ValueError):
                        stop(f"{path}:{number}: unparsed line {stripped[:80]!r}")
                elif keyword == "COMPONENTS" or (keyword == "NETS" and with_nets):
                    section = keyword
                    declared = int(stripped.split()[1])
                    parts = []
                    design["sections"] = design.get("sections", set()) | {keyword}
                elif keyword in DEF_SKIPPED or keyword in DESIGN_SECTIONS or keyword == "NETS":
                    skipped = keyword
                elif keyword not in DEF_STATEMENTS:
                    stop(f"{path}:{number}: unparsed line {stripped[:80]!r}")
                continue

            # Components, one statement over one or more lines
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    if parts:
                        stop(f"{path}:{number}: statement without ';' before END COMPONENTS")
                    if len(design["components"]) != declared:
                        stop(f"{path}: COMPONENTS declares {declared} instances and holds "
                             f"{len(design['components'])}")
                    section = None
                    continue
                parts.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(parts)
                parts = []
                match = head.match(text)
                if not match:
                    stop(f"{path}:{number}: unparsed component {text[:80]!r}")
                name, master, rest = match.groups()
                if master not in masters:
                    design["components"][name] = (master, None, None, None)
                    continue
                if masters[master]["class"] and masters[master]["class"].startswith("BLOCK"):
                    found = place.search(rest or "")
                    if not found:
                        stop(f"{path}:{number}: block {name} is not placed")
                    design["components"][name] = (master, int(found.group(1)), int(found.group(2)), found.group(3))
                else:
                    design["components"][name] = (master, None, None, None)
                continue

            # Nets: the pins of each net, its wiring passed over
            if stripped.startswith("END NETS"):
                if net is not None:
                    design["nets"].append(net)
                if len(design["nets"]) != declared:
                    stop(f"{path}: NETS declares {declared} nets and holds {len(design['nets'])}")
                section = None
                continue
            first = stripped[0]
            if first == "-":
                if net is not None:
                    design["nets"].append(net)
                net = pin.findall(stripped)
                wiring = stripped.endswith(";")
            elif first == "(" and net is not None and not wiring:
                net.extend(pin.findall(stripped))
                wiring = stripped.endswith(";")
            elif first == "+" or stripped.startswith("NEW ") or first == ";":
                wiring = True
            else:
                stop(f"{path}:{number}: unparsed line in NETS {stripped[:80]!r}")
    if section or skipped:
        stop(f"{path} ends inside {section or skipped}")
    if "COMPONENTS" not in design.get("sections", ()):
        stop(f"{path} has no COMPONENTS section")
    if "dbu" not in design:
        stop(f"{path} gives no UNITS")
    unknown = sorted({c[0] for c in design["components"].values() if c[0] not in masters})
    if unknown:
        stop(f"{path}: no LEF for {len(unknown)} masters, such as {', '.join(unknown[:5])}")
    return design


def classify(design, masters, synthesized, scan_flop):
    """Area of each class in um2, with the fill and the synthesized cells gone from the layout."""
    added = [(label, re.compile(pattern)) for label, pattern in ADDED_CLASSES]
    areas = defaultdict(float)
    counts = Counter()
    others = Counter()
    fill = 0.0
    kept = set()
    for name, component in design["components"].items():
        master = component[0]
        kind = masters[master]["class"] or ""
        if master.startswith("RM_") or kind.startswith("BLOCK"):
            continue
        area = cell_area(masters, master)
        if kind == "CORE SPACER":
            fill += area
            continue
        if kind == "CORE ANTENNACELL":
            areas["antenna diodes"] += area
            counts["antenna diodes"] += 1
            continue
        plain = name.replace("\\", "")
        label = next((label for label, pattern in added if pattern.match(plain)), None)
        if label:
            areas[label] += area
            counts[label] += 1
            continue

        # Synthesized cells at their synthesized size, with the growth that followed
        if synthesized is None:
            label = "tie cells" if master.startswith("sg13g2_tie") else synthesized_class(master)
            areas[label] += area
            counts[label] += 1
            continue
        original = synthesized.get(plain)
        if original is None:
            label = "tie cells" if master.startswith("sg13g2_tie") else "other"
            if label == "other":
                others[re.sub(r"\d+", "N", plain)[:40] + " " + master] += 1
            areas[label] += area
            counts[label] += 1
            continue
        kept.add(plain)
        label = synthesized_class(original)
        base = cell_area(masters, original)
        areas[label] += base
        counts[label] += 1
        # A flop that the scan step swapped grows by the scan flop, and any step after it is resizing.
        if label == "flops" and family(master) == family(scan_flop) and family(original) != family(scan_flop):
            areas["scan"] += cell_area(masters, scan_flop) - base
            base = cell_area(masters, scan_flop)
        if area != base:
            areas["upsizing" if area > base else "downsizing"] += area - base
    gone = 0.0 if synthesized is None else sum(cell_area(masters, master) for name, master in synthesized.items()
                                               if name not in kept)
    return areas, counts, fill, gone, others


def hold_chains(design, masters):
    """Hold cells by master, and the groups of hold cells that drive one another."""
    hold = re.compile(dict(ADDED_CLASSES)["hold"])
    cells = {name: c[0] for name, c in design["components"].items() if hold.match(name.replace("\\", ""))}
    by_master = Counter(cells.values())
    drives = defaultdict(set)
    driven = defaultdict(set)
    for pins in design["nets"]:
        drivers = [inst for inst, pin in pins if inst in cells and masters[cells[inst]]["dirs"].get(pin) == "OUTPUT"]
        if not drivers:
            continue
        loads = [inst for inst, pin in pins if inst in cells and masters[cells[inst]]["dirs"].get(pin) == "INPUT"]
        for source in drivers:
            for load in loads:
                drives[source].add(load)
                driven[load].add(source)

    # Follow each chain from a hold cell that no hold cell drives
    lengths = Counter()
    kinds = Counter()
    chained = set(drives) | set(driven)
    reached = set()
    for head in (name for name in chained if not driven[name]):
        depth = {head: 1}
        frontier = [head]
        while frontier:
            following = []
            for name in frontier:
                for load in drives[name]:
                    if load not in depth:
                        depth[load] = depth[name] + 1
                        following.append(load)
            frontier = following
        lengths[max(depth.values())] += 1
        kinds[" > ".join(cells[name].replace("sg13g2_", "") for name in sorted(depth, key=depth.get))] += 1
        reached.update(depth)
    looped = len(chained - reached)
    return cells, by_master, chained, lengths, kinds, looped


def print_row(label, texts, stages):
    width = max(11, *(len(stage) + 2 for stage in stages))
    print(f"{label:<16}" + "".join(text.rjust(width) for text in texts))


def print_table(title, stages, values, unit, classes):
    print(f"\n{title}")
    print_row("class", stages, stages)
    for label in classes:
        print_row(label, [unit(values[stage].get(label, 0.0)) for stage in stages], stages)


def save_table(path, name, stages, areas, free):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["layout", name])
        writer.writerow(["class", *stages])
        for label in CLASSES + ["total"]:
            writer.writerow([label, *(f"{areas[stage].get(label, 0.0):.2f}" for stage in stages)])
        writer.writerow(["beside macros", *(f"{free[stage]:.2f}" for stage in stages)])


def load_table(path):
    readable(path, "saved table")
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if len(rows) < 3 or rows[0][0] != "layout" or rows[1][0] != "class":
        stop(f"{path} is not a table that --save wrote")
    stages = rows[1][1:]
    table = {stage: {} for stage in stages}
    try:
        for row in rows[2:]:
            for stage, value in zip(stages, row[1:]):
                table[stage][row[0]] = float(value)
    except ValueError:
        stop(f"{path}: unparsed row {row}")
    return rows[0][1], stages, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="STAGE=DEF",
                        help="one DEF a stage, in flow order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="flow settings that name the scan flop")
    parser.add_argument("--netlist", help="synthesized netlist, to tell resizing from the synthesized size")
    parser.add_argument("--hold-chains", action="store_true", help="report the hold cells of the last DEF")
    parser.add_argument("--name", default="layout", help="name of the layout in the saved table")
    parser.add_argument("--save", help="write the area table here, for --compare")
    parser.add_argument("--compare", help="a table that --save wrote for another layout")
    args = parser.parse_args()

    for path in args.lef:
        readable(path, "LEF")
    readable(args.config, "settings")
    inputs = []
    for item in args.defs:
        if "=" not in item:
            stop(f"--def {item} is not STAGE=DEF")
        stage, path = item.split("=", 1)
        readable(path, "DEF")
        inputs.append((stage, path))
    stages = [stage for stage, _ in inputs]
    if len(set(stages)) != len(stages):
        stop(f"a stage is given twice in {' '.join(stages)}")
    settings = read_settings(args.config)
    if "SCAN_FLOP" not in settings:
        stop(f"{args.config} sets no SCAN_FLOP")
    scan_flop = settings["SCAN_FLOP"]
    if args.compare:
        base_name, base_stages, base = load_table(args.compare)
    masters = read_lefs(args.lef)
    sizeless = sorted(name for name, master in masters.items() if master["size"] is None)
    if sizeless:
        stop(f"no SIZE for {', '.join(sizeless[:5])} in the LEFs")
    if scan_flop not in masters:
        stop(f"no LEF for the scan flop {scan_flop}")

    # Synthesized cells by instance name
    synthesized = None
    columns = list(stages)
    areas = {}
    counts = {}
    free = {}
    if args.netlist:
        readable(args.netlist, "netlist")
        synthesized = {}
        for master, name in netlist_cells(args.netlist):
            if master not in masters:
                stop(f"{args.netlist}: no LEF for {master}")
            synthesized[name] = master
        if not synthesized:
            stop(f"{args.netlist} holds no standard cells")
        columns.insert(0, "synth")
        areas["synth"] = defaultdict(float)
        counts["synth"] = Counter()
        for master in synthesized.values():
            areas["synth"][synthesized_class(master)] += cell_area(masters, master)
            counts["synth"][synthesized_class(master)] += 1
        say(f"{args.netlist}: {len(synthesized)} synthesized cells of {sum(areas['synth'].values()):.0f} um2")

    # Classify each stage
    fills = {}
    gone = {}
    last = None
    for index, (stage, path) in enumerate(inputs):
        start = time.time()
        with_nets = args.hold_chains and index == len(inputs) - 1
        design = read_layout(path, masters, with_nets)
        free[stage] = area_beside_macros(design, masters)
        areas[stage], counts[stage], fills[stage], gone[stage], others = classify(design, masters, synthesized,
                                                                                  scan_flop)
        say(f"{stage}: {len(design['components'])} instances, {sum(counts[stage].values())} counted cells of "
            f"{sum(areas[stage].values()):.0f} um2 in {free[stage]:.0f} um2 beside the macros, read in "
            f"{time.time() - start:.1f} s")
        for pattern, number in others.most_common(5):
            say(f"{stage}: {number} cells of no class, such as {pattern}")
        if with_nets:
            last = design
    if synthesized is not None:
        free["synth"] = free[stages[0]]
    for column in columns:
        areas[column]["total"] = sum(areas[column].values())
        counts[column]["total"] = sum(counts[column].values())

    # Tables
    shown = [label for label in CLASSES if any(counts[column].get(label) or areas[column].get(label)
                                                 for column in columns)]
    print_table("Cell area by class, um2", columns, areas, lambda value: f"{value:,.0f}", shown + ["total"])
    percent = {column: {label: 100 * value / free[column] for label, value in areas[column].items()}
               for column in columns}
    print_table("Cell area by class, % of the area beside the macros", columns, percent,
                lambda value: f"{value:.2f}", shown + ["total"])
    print_table("Cells by class", columns, counts, lambda value: f"{int(value):,}",
                [label for label in shown if label not in ("upsizing", "downsizing")] + ["total"])
    print()
    print_row("beside macros", [f"{free[column]:,.0f}" for column in columns], columns)
    print_row("fill, not cells", [f"{fills.get(column, 0.0):,.0f}" for column in columns], columns)
    if synthesized is not None:
        print_row("synth removed", [f"{gone.get(column, 0.0):,.0f}" for column in columns], columns)
        print("\nSynthesized cells count at their synthesized size under logic, flops and clock gates, and the "
              "change of size that repair made under upsizing and downsizing. The swap of a flop for the scan "
              "flop counts under scan. 'synth removed' is the synthesized area that is no longer in the layout.")
    else:
        print("\nWithout the synthesized netlist, synthesized cells count at their present size, and resizing "
              "is not separated.")

    # Hold cells of the last stage
    if last is not None:
        cells, by_master, chained, lengths, kinds, looped = hold_chains(last, masters)
        print(f"\nHold cells of {stages[-1]}")
        print(f"{'master':<24}{'cells':>8}{'um2':>11}")
        for master, number in sorted(by_master.items()):
            print(f"{master:<24}{number:>8,}{number * cell_area(masters, master):>11,.0f}")
        print(f"{'total':<24}{len(cells):>8,}{sum(cell_area(masters, m) for m in cells.values()):>11,.0f}")
        chained_area = sum(cell_area(masters, cells[name]) for name in chained)
        print(f"\nhold cells in chains (a hold cell driving another): {len(chained):,} cells, "
              f"{chained_area:,.0f} um2, {sum(lengths.values()):,} chains")
        print(f"{'cells in chain':<16}{'chains':>8}")
        for length, number in sorted(lengths.items()):
            print(f"{length:<16}{number:>8,}")
        chained_masters = Counter(cells[name] for name in chained)
        print("masters in chains: " + ", ".join(f"{master} {number}" for master, number in
                                                 sorted(chained_masters.items())))
        print(f"{'commonest chains':<56}{'chains':>8}")
        for kind, number in kinds.most_common(8):
            print(f"{kind:<56}{number:>8,}")
        if looped:
            print(f"{looped} chained hold cells lie on loops without a first cell")

    if args.save:
        save_table(args.save, args.name, columns, areas, free)
        say(f"table saved to {args.save}")

    # Difference from another layout at each stage that both hold
    if args.compare:
        common = [stage for stage in columns if stage in base_stages]
        if not common:
            stop(f"{args.compare} shares no stage with {' '.join(columns)}")
        difference = {stage: {label: areas[stage].get(label, 0.0) - base[stage].get(label, 0.0)
                              for label in CLASSES + ["total"]} for stage in common}
        labels = [label for label in CLASSES if any(abs(difference[stage][label]) >= 0.5 for stage in common)]
        print_table(f"{args.name} minus {base_name}, um2", common, difference, lambda value: f"{value:+,.0f}",
                    labels + ["total"])
        points = {stage: {label: 100 * value / free[stage] for label, value in difference[stage].items()}
                  for stage in common}
        print_table(f"{args.name} minus {base_name}, % points of the area beside the macros", common, points,
                    lambda value: f"{value:+.2f}", labels + ["total"])


if __name__ == "__main__":
    main()
