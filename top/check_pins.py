#!/usr/bin/env python3
"""Block pin connections of the routed test top"""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def parse_lef(paths):
    widths = {}
    via_layers = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\S+)\n(.*?)^\s*END \1", text, re.M | re.S):
            width = re.search(r"^\s+WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width and re.search(r"TYPE\s+ROUTING", match.group(2)):
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", text, re.M | re.S | re.I):
            shapes = []
            layer = None
            for line in match.group(2).split("\n"):
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
                if rect and layer:
                    shapes.append((layer, *map(float, rect.groups())))
            via_layers[match.group(1)] = shapes
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
                shapes = []
                layer = None
                for line in pin.group(2).split("\n"):
                    found = re.match(r"\s+LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
                    if rect and layer:
                        shapes.append((layer, *map(float, rect.groups())))
                pins[pin.group(1)] = shapes
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return widths, via_layers, macros


def place(rect, x, y, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise CheckError(f"orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def parse_def(path, via_layers):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(via_layers)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for via in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", via.group(2))
            if layers:
                size = 0.1
                vias[via.group(1)] = [(layers.group(1), -size, -size, size, size),
                                      (layers.group(3), -size, -size, size, size)]
            else:
                vias[via.group(1)] = [(layer, *(int(value) / scale for value in rect))
                                      for layer, *rect in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) "
                                                                     r"\( (-?\d+) (-?\d+) \)", via.group(2))]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for comp in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", comp.group(3))
        if placed:
            components[comp.group(1)] = (comp.group(2), int(placed.group(1)) / scale,
                                         int(placed.group(2)) / scale, placed.group(3))
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for pin in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.M | re.S):
        body = pin.group(3)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if layer and placed:
            dx1, dy1, dx2, dy2 = (int(value) / scale for value in layer.groups()[1:])
            x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
            if placed.group(3) not in ("N", "S", "E", "W"):
                raise CheckError(f"port {pin.group(1)} has orientation {placed.group(3)}")
            if placed.group(3) in ("E", "W"):
                dx1, dy1, dx2, dy2 = dy1, dx1, dy2, dx2
            ports[pin.group(1)] = (layer.group(1), x + min(dx1, dx2), y + min(dy1, dy2),
                                   x + max(dx1, dx2), y + max(dy1, dy2))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        body = net.group(2)
        head = body.split("+")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        routes = []
        routed = re.search(r"\+ ROUTED(.*)", body, re.S)
        if routed:
            for element in re.split(r"\bNEW\b", routed.group(1)):
                routes.append(element.split())
        nets[net.group(1)] = (pins, routes)
    return scale, vias, components, ports, nets


def route_shapes(routes, widths, vias, scale):
    """Rectangles of a net's routes, as (layer, x1, y1, x2, y2) in microns, and the index ranges of vias."""
    shapes = []
    via_groups = []
    for words in routes:
        if not words:
            continue
        layer = words[0]
        half = widths.get(layer, 0.2) / 2
        points = []
        index = 1
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                x_word, y_word = words[index + 1], words[index + 2]
                close = words.index(")", index)
                x = last[0] if x_word == "*" else int(x_word) / scale
                y = last[1] if y_word == "*" else int(y_word) / scale
                last = (x, y)
                points.append(last)
                index = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) / scale for value in words[index + 2:index + 6])
                shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                index += 1 if word in ("TAPER", "VIRTUAL") else 2
            elif word in vias:
                via_groups.append((len(shapes), len(shapes) + sum(layer in widths for layer, *_ in vias[word])))
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    if via_layer in widths:
                        shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                index += 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        if len(points) == 1 and not any(word in vias for word in words):
            x, y = points[0]
            shapes.append((layer, x - half, y - half, x + half, y + half))
    return shapes, via_groups


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def pieces(shapes, groups):
    """Connected pieces of the shapes; each group of indexes is joined already (one pin's shapes)."""
    parent = list(range(len(shapes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if touches(shapes[i], shapes[j]):
                parent[find(i)] = find(j)
    for start, end in groups:
        for index in range(start + 1, end):
            parent[find(index)] = find(start)
    return [find(i) for i in range(len(shapes))]


def check(args):
    """Each net at a block pin must join all its pins in one piece of wire, judged from the DEF's
    routes with the LEF's wire widths, via shapes and pin shapes."""
    widths, via_layers, macros = parse_lef(args.lef)
    scale, vias, components, ports, nets = parse_def(args.def_file, via_layers)
    if args.block not in components:
        raise CheckError(f"no instance {args.block} in {args.def_file}")
    block_master = components[args.block][0]
    block_pins = {name: shapes for name, shapes in macros[block_master][2].items()
                  if not any(layer.startswith("Top") for layer, *_ in shapes)}
    print(f"check_pins: {len(block_pins)} signal pins in the abstract of {block_master}", flush=True)

    connected = []
    faults = []
    seen = set()
    for net_name, (pins, routes) in nets.items():
        block_here = [f"{args.block}/{pin}" for inst, pin in pins if inst == args.block]
        if not block_here:
            continue
        shapes, via_groups = route_shapes(routes, widths, vias, scale)
        wire_count = len(shapes)
        terminals = []
        for inst, pin in pins:
            if inst == "PIN":
                terminals.append((f"port {pin}", [ports[pin]]))
                continue
            master, x, y, orient = components[inst]
            width, height, macro_pins = macros[master]
            if pin not in macro_pins:
                raise CheckError(f"{master} has no pin {pin}")
            terminals.append((f"{inst}/{pin}", [(layer, *place(rect, x, y, orient, width, height))
                                                for layer, *rect in macro_pins[pin]]))
        if wire_count == 0:
            faults.append(f"net {net_name} at {' '.join(block_here)}: no wires")
            seen.update(pin.split("/", 1)[1] for pin in block_here)
            continue
        offsets = []
        for name, terminal in terminals:
            offsets.append((name, len(shapes), len(shapes) + len(terminal)))
            shapes.extend(terminal)
        roots = pieces(shapes, via_groups + [(start, end) for _, start, end in offsets])
        wire_roots = set(roots[:wire_count])
        net_faults = []
        for name, start, end in offsets:
            if not {roots[index] for index in range(start, end)} & wire_roots:
                net_faults.append(f"{name} on net {net_name} of {', '.join(block_here)}: no wire reaches it")
        if len(set(roots)) > 1:
            net_faults.append(f"net {net_name} of {', '.join(block_here)}: wires and pins fall into "
                              f"{len(set(roots))} pieces")
        faults.extend(net_faults)
        for pin in block_here:
            seen.add(pin.split("/", 1)[1])
            if not net_faults:
                connected.append(pin)

    unconnected = sorted(set(block_pins) - seen)
    for pin in unconnected:
        print(f"check_pins: {args.block}/{pin} is on no net")
    for fault in faults:
        print(f"FAIL: {fault}")

    markers = 0
    if args.drc:
        with open(args.drc) as handle:
            for line in handle:
                if line.startswith("violation type:"):
                    markers += 1
                    print(f"check_pins: router marker: {line.split(':', 1)[1].strip()}", end="")
                elif line.strip().startswith(("srcs:", "bbox")):
                    print(f", {line.strip()}", end="")
                if line.strip().startswith("bbox"):
                    print()
    print(f"check_pins: {len(connected)} of {len(block_pins)} block signal pins connected, "
          f"{len(unconnected)} on no net, {len(faults)} faults, {markers} router markers")
    return 1 if faults or unconnected else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--drc")
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"error: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
