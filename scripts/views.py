"""Finish and check the hand-off views of the routed block."""

import argparse
import re
import sys
import tomllib

STAMP = None


class ViewError(Exception):
    pass


def read_body(path):
    """A written view without the writer's own stamp line."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    return [line for line in lines if not (STAMP and STAMP.match(line))]


# LEF abstract
def parse_lef(lines):
    """Size, pins with their layer and rectangles, and obstructions by layer."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "shapes": []}
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 6 or words[-1] != ";":
                raise ViewError(f"LEF line {number}: unparsed rectangle: {line.strip()}")
            box = tuple(float(word) for word in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pins[pin]["shapes"].append((layer, box))
            else:
                raise ViewError(f"LEF line {number}: rectangle outside a pin or OBS")
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None:
        raise ViewError("the LEF has no SIZE")
    return size, pins, obstructions


def subtract(box, hole):
    """Pieces of a rectangle outside another one."""
    x1, y1, x2, y2 = box
    h1, h2, h3, h4 = hole
    if h1 >= x2 or h3 <= x1 or h2 >= y2 or h4 <= y1:
        return [box]
    pieces = []
    if h2 > y1:
        pieces.append((x1, y1, x2, h2))
    if h4 < y2:
        pieces.append((x1, h4, x2, y2))
    low, high = max(y1, h2), min(y2, h4)
    if h1 > x1:
        pieces.append((x1, low, h1, high))
    if h3 < x2:
        pieces.append((h3, low, x2, high))
    return pieces


def cut_obstructions(lines, holes):
    """Take rectangles out of the obstructions on their layers."""
    out = []
    in_obs = False
    layer = None
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words == ["END"] and in_obs:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer in holes:
            box = tuple(float(word) for word in words[1:5])
            pieces = [box]
            for hole in holes[layer]:
                pieces = [piece for part in pieces for piece in subtract(part, hole)]
            if pieces != [box]:
                cut += 1
            indent = line[:len(line) - len(line.lstrip())]
            out.extend(f"{indent}RECT  {' '.join(micron(value) for value in piece)} ;" for piece in pieces)
            continue
        out.append(line)
    return out, cut


def micron(value):
    """A coordinate on the database grid of 0.001 um."""
    return f"{value:.3f}".rstrip("0").rstrip(".")


def supply_holes(pins):
    """The supply pins, so that the top can land on them."""
    holes = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, box in pin["shapes"]:
                holes.setdefault(layer, []).append(box)
    return holes


def signal_holes(pins, size, spacing):
    """Each signal pin grown by its layer's spacing and kept inside the outline.

    The abstract's writer merges the wires near the edge into bands that cover the pins, so the
    top's router would land on an obstruction or too close to one.
    """
    holes = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            if layer not in spacing:
                raise ViewError(f"no spacing rule for {layer}, the layer of pin {name}")
            room = spacing[layer](max(box[2] - box[0], box[3] - box[1]))
            grown = (max(box[0] - room, 0), max(box[1] - room, 0),
                     min(box[2] + room, size[0]), min(box[3] + room, size[1]))
            holes.setdefault(layer, []).append((name, grown))
    return holes


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    sides = [name for name, touch in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                      ("north", y2 >= height)) if touch]
    return sides[0] if len(sides) == 1 else None


def gap(a, b):
    """Distance between two rectangles, 0 where they touch, negative where they overlap."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx < 0 and dy < 0:
        return max(dx, dy)
    return (max(dx, 0) ** 2 + max(dy, 0) ** 2) ** 0.5


def check_lef(size, pins, obstructions, settings, spacing):
    """The abstract's rules: signal pins on an edge and clear of the obstructions, supply pins at the taps,
    obstructions where drawn."""
    faults = []
    summary = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"signal pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            faults.append(f"signal pin {name} is not on one edge of the outline")
            continue
        key = (edge, layer)
        summary[key] = summary.get(key, 0) + 1

        # Keep the pin's layer clear round the pin
        if layer not in spacing:
            faults.append(f"no spacing rule for {layer}, the layer of pin {name}")
            continue
        room = spacing[layer](max(box[2] - box[0], box[3] - box[1]))
        for obstruction in obstructions.get(layer, []):
            distance = gap(box, obstruction)
            if distance < 0:
                faults.append(f"signal pin {name} overlaps the {layer} obstruction "
                              f"{' '.join(micron(value) for value in obstruction)}")
            elif distance < room - 0.0005:
                faults.append(f"signal pin {name} is {distance:.3f} um from the {layer} obstruction "
                              f"{' '.join(micron(value) for value in obstruction)}, less than {room:g} um")

    # Supply pins at the sign-off's taps
    sources = settings.get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        faults.append("the sign-off settings name no VDD and VSS taps")
    for net, taps in sources.items():
        shapes = pins.get(net, {"shapes": []})["shapes"]
        centres = sorted((layer, round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3))
                         for layer, box in shapes)
        wanted = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in taps)
        if centres != wanted:
            faults.append(f"{net} pins at {centres}, but the taps are at {wanted}")

    # Obstructions
    layers = set(obstructions)
    wanted = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    if layers != wanted:
        faults.append(f"obstructions on {sorted(layers)}, not on {sorted(wanted)}")
    on_top = [name for name, pin in pins.items() for layer, _ in pin["shapes"] if layer == "TopMetal2"]
    if on_top or "TopMetal2" in layers:
        faults.append("the abstract draws on TopMetal2")
    return faults, summary


def read_settings(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def report_lef_faults(faults):
    for fault in faults:
        print(f"FAIL: {fault}", flush=True)
    if faults:
        raise ViewError(f"{len(faults)} faults in the abstract")


def finish_lef(args):
    lines = read_body(args.input)
    size, pins, obstructions = parse_lef(lines)
    technology = read_technology(args.lef)
    lines, supply_cuts = cut_obstructions(lines, supply_holes(pins))

    # Cut the signal pins free, but uncover no other net's metal
    holes = signal_holes(pins, size, technology["spacing"])
    report_lef_faults(uncovered_metal(args.def_file, holes, technology))
    lines, signal_cuts = cut_obstructions(lines, {layer: [box for _, box in entries]
                                                  for layer, entries in holes.items()})
    size, pins, obstructions = parse_lef(lines)
    faults, summary = check_lef(size, pins, obstructions, read_settings(args.settings), technology["spacing"])
    report_lef_faults(faults)

    # Report
    signals = sum(summary.values())
    print(f"views_lef: outline {size[0]:g} x {size[1]:g} um, {signals} signal pins", flush=True)
    for (edge, layer), count in sorted(summary.items()):
        print(f"views_lef: {edge} edge, {layer}: {count} pins", flush=True)
    for name in ("VDD", "VSS"):
        print(f"views_lef: {name}: {len(pins[name]['shapes'])} pins on "
              f"{', '.join(sorted({layer for layer, _ in pins[name]['shapes']}))}", flush=True)
    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(obstructions.items()))
    print(f"views_lef: obstruction rectangles: {counts}; {supply_cuts} cut round the supply pins, "
          f"{signal_cuts} round the signal pins", flush=True)
    write(args.output, ["# Generated by make views (flow/views_lef.tcl, scripts/views.py) from the final layout"]
          + lines)


def check_finished_lef(args):
    """Check an abstract as it stands."""
    size, pins, obstructions = parse_lef(read_body(args.input))
    technology = read_technology(args.lef)
    faults, summary = check_lef(size, pins, obstructions, read_settings(args.settings), technology["spacing"])
    report_lef_faults(faults)
    print(f"views_lef: {args.input}: {sum(summary.values())} signal pins clear of the obstructions, "
          "supply pins at the taps", flush=True)


# Technology
def read_technology(paths):
    """Routing layers' widths and spacing rules, via shapes, and cell sizes from LEF files."""
    widths = {}
    spacing = {}
    vias = {}
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                continue
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = float(width.group(1))
            spacing[name] = spacing_rule(name, body)
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            name, body = match.groups()
            shapes = []
            layer = None
            for line in body.split("\n"):
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, tuple(float(word) for word in words[1:5])))
            vias[name] = shapes
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not spacing:
        raise ViewError(f"no routing layers in {' '.join(paths)}")
    return {"widths": widths, "spacing": spacing, "vias": vias, "sizes": sizes}


def spacing_rule(layer, body):
    """The spacing that a wire needs from metal of any width, by the length over which they run side by side."""
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^\n]*)\n(.*?);", body, re.S)
    if table:
        runs = [float(word) for word in table.group(1).split()]
        values = [[float(word) for word in row.split()[1:]] for row in re.findall(r"WIDTH\s+([^\n;]*)", table.group(2))]
        if not values or any(len(row) != len(runs) for row in values):
            raise ViewError(f"unparsed spacing table of {layer}")

        def rule(run):
            column = max(index for index, least in enumerate(runs) if index == 0 or run > least)
            return max(row[column] for row in values)
        return rule
    simple = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
    if not simple:
        raise ViewError(f"no spacing rule for {layer}")
    return lambda run: max(simple)


# Metal of the block's layout
DEF_ROUTE = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)(.*)$")


def generated_via(body):
    """Metal shapes of a via that the DEF generates from a via rule."""
    words = body.replace(";", " ").split()

    def values(key, count):
        index = words.index(key)
        return [int(word) for word in words[index + 1:index + 1 + count]]

    if "LAYERS" not in words:
        shapes = []
        for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            shapes.append((layer, tuple(int(value) / 1000 for value in corners)))
        return shapes
    bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    cut_x, cut_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, grow_x, grow_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
        half_x = (width / 2 + grow_x) / 1000
        half_y = (height / 2 + grow_y) / 1000
        shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
    return shapes


def uncovered_metal(path, holes, technology):
    """Other nets' metal, and any cell, in the holes that the signal pins' cuts would open, from the DEF."""
    sizes = technology["sizes"]
    layers = set(holes)
    reach = max(max(box[2] - box[0], box[3] - box[1]) for entries in holes.values() for _, box in entries)
    vias = {name: [(layer, box) for layer, box in shapes if layer in layers]
            for name, shapes in technology["vias"].items()}
    pin_nets = {}
    faults = []
    outline = None
    section = None
    net = None
    special = False
    statement = ""
    metal = 0

    def near_edge(box):
        return (box[0] < reach or box[1] < reach or box[2] > outline[0] - reach or box[3] > outline[1] - reach)

    def against(owner, layer, box):
        nonlocal metal
        if layer not in holes or not near_edge(box):
            return
        metal += 1
        for pin, hole in holes[layer]:
            if owner != pin_nets.get(pin) and gap(box, hole) < 0:
                faults.append(f"the cut round signal pin {pin} would uncover {layer} of {owner} at "
                              f"{' '.join(micron(value) for value in box)}")

    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DIEAREA"):
                    numbers = [int(word) / 1000 for word in re.findall(r"-?\d+", line)]
                    outline = (max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith(("VIAS ", "COMPONENTS ", "PINS ", "SPECIALNETS ", "NETS ")):
                    section = line.split()[0]
                    special = section == "SPECIALNETS"
                    statement = ""
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section in ("VIAS", "COMPONENTS", "PINS"):
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                head = text.split()
                if section == "VIAS":
                    vias[head[1]] = [(layer, box) for layer, box in generated_via(text)
                                     if layer in layers]
                elif section == "PINS":
                    found = re.search(r"\+\s*NET\s+(\S+)", text)
                    if found:
                        pin_nets[head[1]] = found.group(1)
                else:
                    placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                    if not placed:
                        continue
                    if head[2] not in sizes:
                        raise ViewError(f"no size for cell {head[2]} of {head[1]}")
                    width, height = sizes[head[2]]
                    if placed.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(placed.group(1)) / 1000, int(placed.group(2)) / 1000
                    box = (x, y, x + width, y + height)
                    for layer in layers:
                        if near_edge(box):
                            for pin, hole in holes[layer]:
                                if gap(box, hole) < 0:
                                    faults.append(f"the cut round signal pin {pin} would uncover cell {head[1]} "
                                                  f"({head[2]})")
                continue

            # Routes of the nets
            if line.lstrip().startswith("- "):
                net = line.split()[1]
                continue
            found = DEF_ROUTE.match(line)
            if not found:
                continue
            layer, rest = found.groups()
            words = rest.replace("(", " ( ").replace(")", " ) ").split()
            width = technology["widths"].get(layer, 0)
            if special and words and re.fullmatch(r"\d+", words[0]):
                width = int(words[0]) / 1000
            points = []
            last = None
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0]) / 1000
                    y = last[1] if values[1] == "*" else int(values[1]) / 1000
                    extension = int(values[2]) / 1000 if len(values) > 2 else width / 2
                    last = (x, y)
                    points.append((x, y, extension))
                    index = close + 1
                elif word == "RECT" and last:
                    close = words.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) / 1000 for value in words[index + 2:close])
                    against(net, layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    index = close + 1
                elif word in vias and last:
                    for via_layer, (x1, y1, x2, y2) in vias[word]:
                        against(net, via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                    index += 1
                else:
                    index += 1
            half = width / 2
            for (x1, y1, end1), (x2, y2, end2) in zip(points, points[1:]):
                if x1 == x2:
                    low, high = sorted(((y1, end1), (y2, end2)))
                    against(net, layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
                else:
                    low, high = sorted(((x1, end1), (x2, end2)))
                    against(net, layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
    if outline is None or not pin_nets:
        raise ViewError(f"{path} has no outline or no pins")
    print(f"views_lef: {metal} pieces of metal near the edges read from {path}", flush=True)
    return faults


# Liberty
def liberty_summary(text):
    """Pins, arcs by related pin and type, and the range of each type's first table entry."""
    pins = re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M)
    arcs = {}
    ranges = {}
    for block in re.finditer(r'timing\(\)\s*\{(.*?)\n\s*\}\n\s*\}', text, re.S):
        body = block.group(1)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        key = (related.group(1) if related else "-", kind.group(1) if kind else "combinational")
        arcs[key] = arcs.get(key, 0) + 1
        for table in re.finditer(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*'
                                 r'values\s*\(\s*"([^",]+)', body):
            value = float(table.group(2))
            low, high = ranges.get(key, (value, value))
            ranges[key] = (min(low, value), max(high, value))
    return pins, arcs, ranges


def pin_arc_types(text, pin):
    """Timing types of the arcs in one pin's group."""
    start = re.search(rf'^(\s*)pin\("{re.escape(pin)}"\)\s*\{{', text, re.M)
    if not start:
        raise ViewError(f"the model has no pin {pin}")
    end = re.compile(rf"^{start.group(1)}\}}", re.M).search(text, start.end())
    if not end:
        raise ViewError(f"the group of pin {pin} is not closed")
    return re.findall(r"timing_type\s*:\s*(\w+)", text[start.end():end.start()])


def finish_liberty(args):
    lines = read_body(args.input)
    text = "\n".join(lines)
    if not re.search(r"^library\s*\(", text, re.M):
        raise ViewError(f"{args.input} holds no library")
    pins, arcs, ranges = liberty_summary(text)
    if not arcs:
        raise ViewError(f"{args.input} holds no timing arcs")
    # In shift and capture scan_mode takes rst_n straight to every register's reset, so an output
    # whose register is cleared or set follows rst_n through the reset arc.
    known = {"clk", "tap_tck", "-"} | ({"rst_n"} if args.mode in ("shift", "capture") else set())
    strangers = sorted({related for related, _ in arcs} - known)
    if strangers:
        raise ViewError(f"arcs refer to {strangers}, not only to {', '.join(sorted(known - {'-'}))}")
    # The integration notes drop rst_n's removal check in every mode, so the model must not carry one.
    removal = sorted({kind for kind in pin_arc_types(text, "rst_n") if kind.startswith(("hold_", "removal_"))})
    if removal:
        raise ViewError(f"rst_n has {' and '.join(removal)} arcs, but its removal check is dropped in every mode")
    print(f"views_liberty: {len(pins)} pins, {sum(arcs.values())} arcs", flush=True)
    for (related, kind), count in sorted(arcs.items()):
        span = ranges.get((related, kind))
        values = f", {span[0]:.3f} to {span[1]:.3f} ns at the least slew and load" if span else ""
        print(f"views_liberty: {count} {kind} arcs of {related}{values}", flush=True)
    write(args.output, [f"/* Generated by make views (flow/views_liberty.tcl, scripts/views.py) from the {args.mode} "
                        f"constraints at the {args.corner} corner of the final layout */"] + lines)


# Constraints for the timing model
def model_sdc(args):
    """Copy an SDC without its set_driving_cell commands, which would count into every arc."""
    out = []
    skipping = False
    dropped = 0
    with open(args.input) as handle:
        for line in handle.read().split("\n"):
            if line.startswith("set_driving_cell"):
                skipping = True
                dropped += 1
            if not skipping:
                out.append(line)
            elif not line.endswith("\\"):
                skipping = False
    if not dropped:
        raise ViewError(f"{args.input} has no set_driving_cell to drop")
    write(args.output, out)
    print(f"views_sdc: {dropped} set_driving_cell commands dropped for the timing model", flush=True)


# Parasitics
def scale_spef(args):
    """Copy a SPEF with its capacitance unit scaled, as the sign-off reads a corner."""
    scaled = False
    with open(args.input) as source, open(args.output, "w") as target:
        for number, line in enumerate(source, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3:
                    raise ViewError(f"{args.input} line {number}: unparsed unit: {line.strip()}")
                line = f"*C_UNIT {float(words[1]) * args.factor:g} {words[2]}\n"
                scaled = True
            elif not scaled and line.startswith("*NAME_MAP"):
                break
            target.write(line)
    if not scaled:
        raise ViewError(f"{args.input} has no *C_UNIT line in its header")
    print(f"views_spef: {args.output}: capacitance unit scaled by {args.factor:g}", flush=True)


def spef_totals(args):
    for path in args.input:
        nets = 0
        total = 0.0
        unit = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = (float(words[1]), words[2])
                elif line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) != 3:
                        raise ViewError(f"{path}: unparsed line: {line.strip()}")
                    nets += 1
                    total += float(words[2])
        if not nets or unit is None:
            raise ViewError(f"{path} has no nets or no capacitance unit")
        print(f"views_spef: {path}: {nets} nets, {total * unit[0]:.1f} {unit[1]} in all", flush=True)


# Constraint checks
# The view's port delays stand for the source's reference-pin delays at the corner where each binds:
# setup at slow, hold at fast. There its worst port slacks must agree within this margin, in ns.
PORT_SLACK_MARGIN = 0.02
BINDING = {"slow": ("setup_in", "setup_out"), "fast": ("hold_in", "hold_out")}


def port_slacks(summary):
    for line in summary:
        match = re.match(r"views_check: port slack at (\w+): (.*)$", line)
        if match:
            pairs = [item.split() for item in match.group(2).split(", ")]
            return match.group(1), {name: None if value == "none" else float(value) for name, value in pairs}
    raise ViewError("no port slack line")


def warning_sections(lines):
    """The timer's warnings as {text without the count: (count, items)}."""
    sections = {}
    current = None
    for line in lines:
        if line.startswith("Warning:"):
            match = re.match(r"Warning: There (?:is|are) (\d+) (.*)$", line)
            if not match:
                raise ViewError(f"unparsed warning: {line}")
            # Singular and plural read alike
            current = " ".join(word.rstrip("s") for word in match.group(2).rstrip(".").split())
            sections[current] = (int(match.group(1)), [])
        elif line.startswith(" ") and current is not None:
            sections[current][1].append(line.strip())
        else:
            raise ViewError(f"unparsed line: {line}")
    return sections


def compare_checks(args):
    """The view must leave the timer's constraint warnings as the source does.

    An input that no cell reads is an unconstrained endpoint to the timer only while its input
    delay has a reference pin; the view's delays have none, so such inputs may drop out of that list.
    """
    reports = []
    for path in (args.source, args.view):
        with open(path) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        summary = [line for line in lines if line.startswith("views_check:")]
        if not any("WNS" in line for line in summary):
            raise ViewError(f"{path} has no summary line of the check session")
        for line in summary:
            if "WNS" in line:
                print(f"{line} ({path})", flush=True)
        unread = {line.split()[-1] for line in summary if line.startswith("views_check: unread input")}
        reports.append((warning_sections([line for line in lines if not line.startswith("views_check:")]), unread,
                        port_slacks(summary)))
    (source, unread, (corner, source_slacks)), (view, _, (view_corner, view_slacks)) = reports
    faults = []
    if corner != view_corner:
        faults.append(f"the source was timed at {corner} and the view at {view_corner}")
    for name in BINDING.get(corner, ()):
        if source_slacks[name] is None or view_slacks[name] is None:
            faults.append(f"no {name} port path at {corner}")
            continue
        gap = view_slacks[name] - source_slacks[name]
        print(f"views_check: {args.view_name}: worst {name} port slack {source_slacks[name]:.3f} ns with the source, "
              f"{view_slacks[name]:.3f} with the view", flush=True)
        if abs(gap) > PORT_SLACK_MARGIN:
            faults.append(f"worst {name} port slack differs by {gap:.3f} ns, more than {PORT_SLACK_MARGIN}")
    tolerated = 0
    for key in sorted(set(source) | set(view)):
        count, items = source.get(key, (0, []))
        view_count, view_items = view.get(key, (0, []))
        dropped = [item for item in items if item not in view_items]
        added = [item for item in view_items if item not in items]
        if key.startswith("unconstrained endpoint"):
            tolerated += len([item for item in dropped if item in unread])
            dropped = [item for item in dropped if item not in unread]
        if dropped or added or count - view_count != len(items) - len(view_items):
            faults.append(f"{key}: {count} with the source, {view_count} with the view"
                          + (f", only with the source: {', '.join(dropped[:5])}" if dropped else "")
                          + (f", only with the view: {', '.join(added[:5])}" if added else ""))
    for fault in faults:
        print(f"FAIL: {args.view_name}: {fault}", flush=True)
    if faults:
        raise ViewError(f"{args.view_name}: the constraint checks differ")
    counts = ", ".join(f"{count} {key}" for key, (count, _) in sorted(source.items()))
    print(f"views_check: {args.view_name}: the source gives {counts or 'no warnings'}; the view the same"
          + (f", less {tolerated} unread inputs" if tolerated else ""), flush=True)


# Mode constraints from two sessions
# Each corner's session resolves every reference pin at its own corner, since the register nearest
# the mean depends on the corners loaded. The -max delays come from the slow session and the -min
# delays from the fast one; every other line must be the same in both.
DELAY_LINE = re.compile(r"^(set_(?:input|output)_delay .*-(max|min) )(-?[0-9.]+)( .*)$")


def merge_sdc(args):
    with open(args.slow) as handle:
        slow = handle.read().splitlines()
    with open(args.fast) as handle:
        fast = handle.read().splitlines()
    if len(slow) != len(fast):
        raise ViewError(f"{args.slow} has {len(slow)} lines and {args.fast} {len(fast)}")
    merged = []
    taken = {"max": 0, "min": 0}
    for number, (slow_line, fast_line) in enumerate(zip(slow, fast), 1):
        slow_match = DELAY_LINE.match(slow_line)
        fast_match = DELAY_LINE.match(fast_line)
        if slow_match and fast_match:
            if (slow_match.group(1), slow_match.group(4)) != (fast_match.group(1), fast_match.group(4)):
                raise ViewError(f"line {number} differs beyond its delay: {slow_line}")
            side = slow_match.group(2)
            merged.append(slow_line if side == "max" else fast_line)
            taken[side] += 1
        elif slow_line == fast_line:
            merged.append(slow_line)
        else:
            raise ViewError(f"line {number} differs: {slow_line}")
    write(args.output, merged)
    print(f"views_sdc: {args.output}: {taken['max']} -max delays from the slow session, "
          f"{taken['min']} -min delays from the fast one", flush=True)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    global STAMP
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drop", help="start of the comment with which the writer stamps its files")
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("input")
    lef.add_argument("output")
    lef.add_argument("--def", dest="def_file", required=True, help="the layout that the abstract was written from")
    check = commands.add_parser("check-lef")
    check.add_argument("input")
    for command in (lef, check):
        command.add_argument("--settings", required=True, help="sign-off settings with the supply taps")
        command.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    lef.set_defaults(run=finish_lef)
    check.set_defaults(run=check_finished_lef)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("input")
    liberty.add_argument("output")
    liberty.add_argument("--mode", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.set_defaults(run=finish_liberty)
    sdc = commands.add_parser("model-sdc")
    sdc.add_argument("input")
    sdc.add_argument("output")
    sdc.set_defaults(run=model_sdc)
    scale = commands.add_parser("scale-spef")
    scale.add_argument("input")
    scale.add_argument("output")
    scale.add_argument("--factor", type=float, required=True)
    scale.set_defaults(run=scale_spef)
    spef = commands.add_parser("spef")
    spef.add_argument("input", nargs="+")
    spef.set_defaults(run=spef_totals)
    merge = commands.add_parser("merge-sdc")
    merge.add_argument("slow")
    merge.add_argument("fast")
    merge.add_argument("output")
    merge.set_defaults(run=merge_sdc)
    compare = commands.add_parser("compare")
    compare.add_argument("source")
    compare.add_argument("view")
    compare.add_argument("--view-name", required=True)
    compare.set_defaults(run=compare_checks)
    args = parser.parse_args()
    if args.drop:
        STAMP = re.compile(r"^\s*(#|/\*)\s*" + re.escape(args.drop))
    try:
        args.run(args)
    except (ViewError, OSError, ValueError) as error:
        print(f"error: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
