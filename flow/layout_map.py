"""Placement and congestion maps of a DEF."""

import argparse
import re
import struct
import sys
import zlib

import numpy

UNIT_COLOURS = [
    ("u_fxap_core.u_lane_array", (60, 140, 255)),
    ("u_fxap_core.u_gram_solve", (255, 150, 40)),
    ("u_fxap_core.u_sequencer", (240, 60, 200)),
    ("u_fxap_core.u_crossbar", (180, 100, 255)),
    ("u_fxap_core.u_sample_input", (60, 220, 120)),
    ("u_fxap_core.u_antinoise_output", (255, 240, 60)),
    ("u_memory_banks", (0, 210, 210)),
    ("u_axi_slave", (255, 90, 90)),
    ("u_mbist_ctrl", (200, 200, 120)),
    ("u_tap_ctrl", (200, 200, 120)),
]
OTHER_COLOUR = (150, 150, 150)
BUFFER_COLOUR = (110, 110, 110)
MACRO_COLOUR = (70, 70, 90)
BACKGROUND = (15, 15, 20)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_components(path):
    dbu = 1000
    die = None
    components = []
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.search(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    if die is None:
        sys.exit(f"layout_map: no DIEAREA in {path}")
    return [v / dbu for v in die], components


def colour_of(name, master):
    if master.startswith("sg13g2_buf") or name.startswith("tree_"):
        return BUFFER_COLOUR
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER_COLOUR


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--placed", required=True, help="PNG of the cells by unit")
    parser.add_argument("--congestion-png", help="PNG of the congestion")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_components(args.def_path)
    print(f"layout_map: {len(components)} placed components in {args.def_path}", flush=True)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1

    def box(x1, y1, x2, y2):
        """Pixel rows and columns of a box, north up."""
        c1 = int((x1 - die[0]) * scale)
        c2 = max(c1 + 1, int((x2 - die[0]) * scale))
        r1 = height - max(int((y2 - die[1]) * scale), 1)
        r2 = height - int((y1 - die[1]) * scale)
        return slice(max(r1, 0), max(r2, r1 + 1)), slice(c1, c2)

    # Draw the cells by unit
    image = numpy.zeros((height, args.width, 3), dtype=numpy.float64)
    cover = numpy.zeros((height, args.width), dtype=numpy.float64)
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, tall = tall, width
        if master.startswith("RM_"):
            macros.append((x, y, x + width, y + tall))
            continue
        rows, cols = box(x, y, x + width, y + tall)
        image[rows, cols] += colour_of(name, master)
        cover[rows, cols] += 1
    placed = numpy.where(cover[..., None] > 0, image / numpy.maximum(cover, 1)[..., None], BACKGROUND)
    for x1, y1, x2, y2 in macros:
        placed[box(x1, y1, x2, y2)] = MACRO_COLOUR
    write_png(args.placed, placed)
    print(f"layout_map: {args.placed} written, {args.width} x {height} pixels", flush=True)

    # Draw the congestion over the macros
    if args.congestion and args.congestion_png:
        heat = numpy.zeros((height, args.width), dtype=numpy.float64)
        capacity = usage = None
        boxes = 0
        for line in open(args.congestion):
            match = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and capacity:
                x1, y1, x2, y2 = (float(v) for v in match.groups())
                cell = box(x1, y1, x2, y2)
                heat[cell] = numpy.maximum(heat[cell], usage / capacity)
                boxes += 1
        if boxes == 0:
            sys.exit(f"layout_map: no congested gcell found in {args.congestion}")
        # Map 100% of capacity to dark red and 200% or more to yellow.
        level = numpy.clip(heat - 1.0, 0.0, 1.0)
        picture = numpy.zeros((height, args.width, 3))
        picture[:] = BACKGROUND
        for x1, y1, x2, y2 in macros:
            picture[box(x1, y1, x2, y2)] = MACRO_COLOUR
        hot = heat > 1.0
        picture[hot, 0] = 140 + 115 * numpy.minimum(level[hot] * 2, 1)
        picture[hot, 1] = 255 * numpy.clip(level[hot] * 2 - 1, 0, 1)
        picture[hot, 2] = 0
        write_png(args.congestion_png, picture)
        print(f"layout_map: {args.congestion_png} written from {boxes} congested gcell edges", flush=True)


main()
