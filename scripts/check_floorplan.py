"""Check a placed or routed layout against the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

import pending

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
PIN_SIDES = [
    ("sample_*", {"west"}),
    ("antinoise_*", {"east"}),
    ("axi_*", {"north"}),
    ("tap_*", {"south"}),
    ("scan_*", {"south"}),
]
CORNER_PINS = ("clk", "rst_n", "clock_phase")
CORNER_REACH = 150.0
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# instance names that the tree builder, hold repair and antenna repair give their cells
ADDED_CELLS = [("clkbuf", "clock tree"), ("clkload", "clock tree"), ("clock_band_", "clock tree"), ("hold", "hold buffers"),
               ("ANTENNA", "antenna diodes")]
SUPPLY_NETS = {"VDD", "VSS"}


class Failures:
    def __init__(self):
        self.items = []
        self.names = []

    def check(self, name, ok, detail):
        print(f"check: {name:12s} {'ok  ' if ok else 'FAIL'} {detail}", flush=True)
        self.names.append(name)
        if not ok:
            self.items.append(name)


def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lefs(paths):
    """Size, pin directions and signal pin boxes of each master."""
    masters = {}
    for path in paths:
        name = pin = None
        in_port = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "dirs": {}, "pins": [], "use": {}, "class": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["dirs"][pin] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["use"][pin] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port and pin:
                if masters[name]["use"].get(pin, "SIGNAL") == "SIGNAL":
                    masters[name]["pins"].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                    in_port = False
                elif words[1] == name:
                    name = None
    return masters


# Statements read at the top level of a DEF, and sections whose contents no check needs
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                  "TECHNOLOGY", "HISTORY", "END"}
DEF_SKIPPED = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
               "PINPROPERTIES", "STYLES"}
DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")


def def_row(statement):
    """Origin, site counts and step of a ROW statement."""
    words = statement.split()
    return int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "routed": set(), "blockages": [], "rows": [],
              "wire_layers": set(), "special_layers": set()}
    section = None
    skipped = None
    parts = []
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if skipped:
            if stripped.startswith("END " + skipped):
                skipped = None
            continue
        if section is None:
            keyword = stripped.split()[0]
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif keyword == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif keyword == "ROW":
                design["rows"].append(def_row(stripped))
            elif keyword in DEF_SECTIONS:
                section = keyword
                parts = []
            elif keyword in DEF_SKIPPED:
                skipped = keyword
            elif keyword not in DEF_STATEMENTS:
                sys.exit(f"check: {path}:{number}: unparsed line {stripped[:80]!r}")
            continue
        if stripped.startswith("END " + section):
            if parts:
                sys.exit(f"check: {path}:{number}: statement without ';' before END {section}")
            section = None
            continue
        parts.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(parts)
        parts = []
        if not text.startswith("- "):
            sys.exit(f"check: {path}:{number}: unparsed {section} statement {text[:80]!r}")
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name] = (master, int(x), int(y), orient)
            else:
                name, master = text.split()[1:3]
                design["components"][name] = (master, None, None, None)
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            special = "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text
            if layer and place:
                design["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)), special)
            else:
                design["pins"][name] = (None, None, None, special)
        elif section == "NETS":
            name = text.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["nets"][name] = connections
            layers = re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (\w+)", text)
            if layers:
                design["routed"].add(name)
                design["wire_layers"].update(layers)
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|\+ LAYER) (\w+)", text))
        elif section == "BLOCKAGES":
            if "PLACEMENT" in text:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    design["blockages"].append(tuple(int(v) for v in box))
    return design


def transformed_box(width, height, x, y, orient, box):
    """A box of a master in the design's coordinates, for the DEF orientations in use."""
    x1, y1, x2, y2 = box
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
        origin = (x, y)
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
        origin = (x, y)
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
        origin = (x, y)
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
        origin = (x, y)
    elif orient == "W":
        points = [(height - y1, x1), (height - y2, x2)]
        origin = (x, y)
    elif orient == "E":
        points = [(y1, width - x1), (y2, width - x2)]
        origin = (x, y)
    else:
        raise ValueError(f"orientation {orient} not handled")
    xs = [p[0] + origin[0] for p in points]
    ys = [p[1] + origin[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def pin_edge(master, x, y, orient, dbu):
    """The edge of the placed macro that its signal pins lie on."""
    width, height = master["size"]
    boxes = [transformed_box(width, height, x / dbu, y / dbu, orient, box) for box in master["pins"]]
    if orient in ("W", "E"):
        width, height = height, width
    left, bottom = x / dbu, y / dbu
    right, top = left + width, bottom + height
    distance = {"south": 0.0, "north": 0.0, "west": 0.0, "east": 0.0}
    for bx1, by1, bx2, by2 in boxes:
        distance["south"] += by1 - bottom
        distance["north"] += top - by2
        distance["west"] += bx1 - left
        distance["east"] += right - bx2
    return min(distance, key=distance.get)


def bank_index(name):
    match = re.match(r"^(.*?[^0-9x])([0-9]+)([^0-9x]|$)", name.replace("\\", ""))
    return int(match.group(2)) if match else None


def footprint(component, masters, dbu):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def core_outline(design, masters):
    """The core box, from the rows up to the top row or the highest macro, and the macros."""
    rows = design["rows"]
    if not rows:
        sys.exit("check: the DEF has no rows")
    dbu = design["dbu"]
    macros = {name: c for name, c in design["components"].items()
              if c[0] in masters and c[0].startswith("RM_")}
    if not macros:
        sys.exit("check: the DEF has no macros")
    row_height = masters[next(c[0] for c in design["components"].values()
                              if c[0].startswith("sg13g2_"))]["size"][1]
    core_top = max(r[1] for r in rows) + round(row_height * dbu)
    for macro in macros.values():
        core_top = max(core_top, footprint(macro, masters, dbu)[3])
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] * r[4] for r in rows), core_top)
    return core, macros


def area_beside_macros(design, masters):
    """Core area beside the macros in um2, the area that the utilization refers to."""
    core, macros = core_outline(design, masters)
    dbu = design["dbu"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    return core_area - sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in macros.values())


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def netlist_cells(path):
    """Master and instance name of each standard cell of a flat netlist, the name unescaped."""
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            yield match.group(1), match.group(2).lstrip("\\")


def netlist_area(path, masters):
    area = 0.0
    cells = 0
    for master, _ in netlist_cells(path):
        width, height = masters[master]["size"]
        area += width * height
        cells += 1
    return cells, area


def family(master):
    """A cell's name without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def trace_chains(design, masters, chains, scan_flop, latch):
    """Follow each chain from scan_in through SCD and latch D pins to the gate in front of scan_out."""
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    drivers[net] = ("PIN", pin)
                continue
            master = design["components"][inst][0]
            direction = masters[master]["dirs"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    out_cone = {}
    for index in range(chains):
        net = pin_net.get(("PIN", f"scan_out[{index}]"))
        cone = set()
        frontier = [net]
        for _ in range(4):
            next_nets = []
            for item in frontier:
                driver = drivers.get(item)
                if driver and driver[0] != "PIN":
                    cone.add(driver[0])
                    master = design["components"][driver[0]][0]
                    for pin, direction in masters[master]["dirs"].items():
                        if direction == "INPUT" and (driver[0], pin) in pin_net:
                            next_nets.append(pin_net[(driver[0], pin)])
            frontier = next_nets
        out_cone[index] = cone
    def reached(net):
        """Loads of a net, also behind the buffers and inverters that repair put on it, with the
        number of inversions on the way."""
        found = []
        frontier = [(net, 0)]
        # A chain may run through a functional net's whole buffer tree and the repairs on it.
        for _ in range(64):
            next_nets = []
            for item, parity in frontier:
                for inst, pin in loads[item]:
                    master = design["components"][inst][0]
                    if re.match(r"sg13g2_(buf|dlygate)", master) and (inst, "X") in pin_net:
                        next_nets.append((pin_net[(inst, "X")], parity))
                    elif master.startswith("sg13g2_inv") and (inst, "Y") in pin_net:
                        next_nets.append((pin_net[(inst, "Y")], parity ^ 1))
                    else:
                        found.append((inst, pin, parity))
            if not next_nets:
                break
            frontier = next_nets
        return found

    results = []
    inverted = 0
    for index in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        ended = False
        seen = set()
        while net and net not in seen:
            seen.add(net)
            step = None
            targets = sorted(reached(net), key=lambda target: target[2])
            for inst, pin, parity in targets:
                master = design["components"][inst][0]
                if (family(master) == family(scan_flop) and pin == "SCD") or \
                        (family(master) == family(latch) and pin == "D"):
                    step = (inst, master)
                    inverted += parity
                    break
            if step is None:
                ended = any(inst in out_cone[index] for inst, _, _ in targets)
                break
            members.append(step)
            net = pin_net.get((step[0], "Q"))
        results.append((members, ended))
    return results, pin_net, drivers, inverted


def clock_branch(inst, pin_net, drivers, design, depth=0):
    net = pin_net.get((inst, "CLK")) if depth == 0 else pin_net.get((inst, "A"))
    inverted = False
    for _ in range(32):
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return net, inverted
        master = design["components"][driver[0]][0]
        if master.startswith("sg13g2_slgcp"):
            return net, inverted
        if master.startswith("sg13g2_inv"):
            inverted = not inverted
        elif not master.startswith("sg13g2_buf"):
            return net, inverted
        net = pin_net.get((driver[0], "A"))
    return net, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the core")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="list of open items (signoff/pending) whose rows keep failed items open")
    parser.add_argument("--pending-key", default="outline_check",
                        help="the check's name in a row, its make target; the reason starts with the item")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="placed: after detailed placement; final: the routed layout with its fill")
    args = parser.parse_args()
    try:
        pending.rows(args.pending, args.pending_key)
    except pending.PendingError as error:
        sys.exit(f"check: {error}")

    settings = read_settings(args.config)
    for key in ("CORE_UTILIZATION", "CELL_GROWTH", "CORE_ASPECT", "MACRO_HALO", "MACRO_SLOTS", "HISTORY_BANK", "SCAN_CHAINS",
                "CHAIN_SPREAD", "SIGNAL_LAYERS", "SCAN_FLOP", "LOCKUP_LATCH"):
        if key not in settings:
            sys.exit(f"check: {args.config} sets no {key}")
    masters = read_lefs(args.lef)
    print(f"check: reading {args.def_path}", flush=True)
    design = read_def(args.def_path)
    if "dbu" not in design or "die" not in design:
        sys.exit(f"check: {args.def_path} gives no UNITS or DIEAREA")
    unknown = sorted({c[0] for c in design["components"].values() if c[0] not in masters})
    if unknown:
        sys.exit(f"check: no LEF for {unknown[:5]}")
    dbu = design["dbu"]
    failures = Failures()
    print(f"check: {args.stage} layout, {len(design['components'])} instances, {len(design['nets'])} nets",
          flush=True)

    # Placement
    unplaced = [name for name, c in design["components"].items() if c[1] is None]
    failures.check("placement", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")

    # Outline
    x1, y1, x2, y2 = design["die"]
    die_width, die_height = (x2 - x1) / dbu, (y2 - y1) / dbu
    aspect = float(settings["CORE_ASPECT"])
    failures.check("outline", abs(die_width / die_height / aspect - 1) <= ASPECT_TOLERANCE,
                   f"die {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.4f} for {aspect}")
    core, macros = core_outline(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    failures.check("outline", abs(core_aspect / aspect - 1) <= ASPECT_TOLERANCE,
                   f"core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, aspect {core_aspect:.4f}")

    # Utilization
    # The target is the routed cell area, after scan flops, stitching, lockup latches, the clock tree
    # and every repair. Before routing only the floorplan's sizing can be held to it: the
    # synthesized area times the growth that the floorplan assumed.
    free_area = area_beside_macros(design, masters)
    cells, synthesized = netlist_area(args.netlist, masters)
    target = float(settings["CORE_UTILIZATION"])
    growth = float(settings["CELL_GROWTH"])
    # Fill and decap cells (CORE SPACER) take no part in the utilization.
    placed_cells = [c for c in design["components"].values()
                    if c[0].startswith("sg13g2_") and masters[c[0]]["class"] != "CORE SPACER"]
    placed = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in placed_cells)
    if args.stage == "final":
        added = defaultdict(float)
        for name, c in design["components"].items():
            if c[0].startswith("sg13g2_") and masters[c[0]]["class"] != "CORE SPACER":
                kind = next((label for prefix, label in ADDED_CELLS if name.startswith(prefix)), "logic and repair")
                added[kind] += masters[c[0]]["size"][0] * masters[c[0]]["size"][1]
        print("check: cell area by origin " + ", ".join(f"{kind} {area:.0f} um2 ({100 * area / free_area:.1f}%)"
                                                          for kind, area in sorted(added.items())), flush=True)
    print(f"check: {cells} synthesized cells of {synthesized:.0f} um2 fill {100 * synthesized / free_area:.1f}% "
          f"of the {free_area:.0f} um2 beside the macros; placed over synthesized {placed / synthesized:.3f}, "
          f"floorplan assumed {growth:.3f}", flush=True)
    print(f"check: {len(placed_cells)} placed cells of {placed:.0f} um2 fill {100 * placed / free_area:.1f}% "
          f"of that area", flush=True)
    measured = placed if args.stage == "final" else synthesized * growth
    measured_name = "routed cells" if args.stage == "final" else "synthesized cells times the growth"
    failures.check("utilization", abs(measured / free_area - target) <= UTILIZATION_TOLERANCE,
                   f"{measured_name}, {measured:.0f} um2, fill {100 * measured / free_area:.1f}% "
                   f"of that area, target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")

    # Keep-outs
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    missing = []
    fenced = []
    for name, macro in macros.items():
        box = footprint(macro, masters, dbu)
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if not any(b[0] <= ring[0] and b[1] <= ring[1] and b[2] >= ring[2] and b[3] >= ring[3]
                   for b in design["blockages"]):
            missing.append(name)
        fenced.append((name, ring))
    intruders = []
    for name, component in design["components"].items():
        if not component[0].startswith("sg13g2_") or component[1] is None:
            continue
        box = footprint(component, masters, dbu)
        for macro_name, ring in fenced:
            if overlap(box, ring):
                intruders.append(f"{name} in the halo of {macro_name}")
                break
    failures.check("keep-outs", not missing and not intruders,
                   f"{len(macros)} macros with {halo / dbu:.1f} um halos, {len(missing)} without a blockage, "
                   f"{len(intruders)} cells inside {intruders[:3]}")

    # Macro orientation
    slots = {}
    for entry in settings["MACRO_SLOTS"].split():
        index, place = entry.split(":")
        slots[int(index)] = (place[0], int(place[1]))
    history = int(settings["HISTORY_BANK"])
    wrong = []
    seen = set()
    for name, macro in macros.items():
        index = bank_index(name)
        seen.add(index)
        edge = pin_edge(masters[macro[0]], macro[1], macro[2], macro[3], dbu)
        if index == history:
            expected = "east"
        elif index in slots:
            expected = "north" if slots[index][1] % 2 else "south"
        else:
            wrong.append(f"{name} has no slot")
            continue
        if edge != expected:
            wrong.append(f"bank {index} ({macro[3]}) faces {edge}, not {expected}")
    missing_banks = sorted((set(slots) | {history}) - seen)
    failures.check("macros", not wrong and not missing_banks,
                   f"{len(macros)} macros, pins facing their bands; {wrong[:4]} {missing_banks}")
    tiers = defaultdict(list)
    for name, macro in macros.items():
        index = bank_index(name)
        if index in slots:
            tiers[slots[index][1]].append(footprint(macro, masters, dbu)[1])
    order = [min(tiers[t]) for t in sorted(tiers)]
    failures.check("macros", order == sorted(order) and len(tiers) == 6,
                   f"six tiers from the south at y {[round(v / dbu, 1) for v in order]}")

    # Pins
    misplaced = []
    for name, (layer, x, y, special) in design["pins"].items():
        if special:
            continue
        if layer is None:
            misplaced.append(f"{name} unplaced")
            continue
        sides = set()
        if x <= x1:
            sides.add("west")
        if x >= x2:
            sides.add("east")
        if y <= y1:
            sides.add("south")
        if y >= y2:
            sides.add("north")
        if not sides:
            sides.add(min((x - x1, "west"), (x2 - x, "east"), (y - y1, "south"), (y2 - y, "north"))[1])
        base = re.sub(r"\[\d+\]$", "", name)
        if base in CORNER_PINS:
            near = (x - x1) / dbu <= CORNER_REACH and (y - y1) / dbu <= CORNER_REACH
            if not near:
                misplaced.append(f"{name} at ({x / dbu:.0f}, {y / dbu:.0f}) not at the southwest corner")
            continue
        for pattern, allowed in PIN_SIDES:
            if re.fullmatch(pattern.replace("*", ".*"), base):
                if not sides & allowed:
                    misplaced.append(f"{name} on the {'/'.join(sorted(sides))} edge")
                break
        else:
            misplaced.append(f"{name} has no side")
    signal_pins = sum(1 for p in design["pins"].values() if not p[3])
    failures.check("pins", not misplaced, f"{signal_pins} signal pins on their edges; {misplaced[:4]}")

    # Routing layers
    low, high = settings["SIGNAL_LAYERS"].split("-")
    allowed = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
    failures.check("layers", (low, high) == ("Metal1", "Metal5"),
                   f"the flow routes signals on {settings['SIGNAL_LAYERS']}")
    bad_pins = sorted({p[0] for p in design["pins"].values() if not p[3] and p[0] and p[0] not in allowed})
    bad_wires = sorted(design["wire_layers"] - set(allowed) - {"RECT", "VIRTUAL"})
    failures.check("layers", not bad_pins and not bad_wires and "TopMetal2" not in design["special_layers"],
                   f"signal pins and wires on {allowed[0]}..{allowed[-1]}; outside: {bad_pins + bad_wires}; "
                   f"supply layers {sorted(design['special_layers'] & set(LAYER_ORDER))}")

    # Routing
    if args.stage == "final":
        bare = [name for name, connections in design["nets"].items()
                if len(connections) > 1 and name not in design["routed"] and name not in SUPPLY_NETS]
        failures.check("routing", not bare, f"{len(design['routed'])} nets carry wires, {len(bare)} nets of two "
                                            f"or more pins carry none {bare[:3]}")

    # Scan chains
    # Repair may resize a scan flop or a latch, and hold repair puts delay cells on the chain.
    chains = int(settings["SCAN_CHAINS"])
    scan_flop, latch = settings["SCAN_FLOP"], settings["LOCKUP_LATCH"]
    traced, pin_net, drivers, inverted = trace_chains(design, masters, chains, scan_flop, latch)
    lengths = [sum(1 for _, master in members if family(master) == family(scan_flop)) for members, _ in traced]
    unended = [index for index, (_, ended) in enumerate(traced) if not ended]
    spread = max(lengths) - min(lengths)
    failures.check("chains", len(traced) == chains and not unended and spread <= int(settings["CHAIN_SPREAD"])
                   and min(lengths) > 0,
                   f"{chains} chains of {min(lengths)} to {max(lengths)} flops, "
                   f"{len(unended)} not ending at their scan_out gate {unended[:4]}, "
                   f"{inverted} hops through an odd number of inverters")
    stitched = {inst for members, _ in traced for inst, master in members if family(master) == family(scan_flop)}
    all_flops = {name for name, c in design["components"].items() if family(c[0]) == family(scan_flop)}
    failures.check("chains", stitched == all_flops,
                   f"{len(stitched)} of {len(all_flops)} scan flops on a chain")
    unlocked = []
    latches = 0
    for index, (members, _) in enumerate(traced):
        previous = None
        pending_latch = False
        for inst, master in members:
            if family(master) == family(latch):
                latches += 1
                pending_latch = True
                continue
            branch = clock_branch(inst, pin_net, drivers, design)
            if previous is not None and branch != previous and not pending_latch:
                unlocked.append(f"chain {index} at {inst}")
            previous = branch
            pending_latch = False
    failures.check("lockups", not unlocked,
                   f"{latches} lockup latches, {len(unlocked)} branch changes without one {unlocked[:3]}")

    # Keep a failed item open where the pending list holds a row for it
    items = list(dict.fromkeys(failures.names))
    try:
        failed = pending.settle(args.pending, args.pending_key, failures.items, items, say="check:")
    except pending.PendingError as error:
        sys.exit(f"check: {error}")
    opened = [name for name in dict.fromkeys(failures.items) if name not in failed]
    if failed:
        print(f"check: FAILED {len(failed)}: {', '.join(failed)}")
        sys.exit(1)
    if opened:
        print(f"check: open {len(opened)} ({', '.join(opened)}), every other floorplan and scan check passed")
        return
    print("check: all floorplan and scan checks passed")


if __name__ == "__main__":
    main()
