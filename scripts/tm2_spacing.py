"""TopMetal2 spacing of wide lines (TM2.bR) on a GDS."""

import argparse
import json
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("tm2: this Python has no klayout module; run it with the kit's Python (PYTHON_EXE)")

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                    "rule_decks")
REPORT_REACH_UM = 50.0


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--deck", default=DECK, help="the kit's KLayout rule-deck folder")
    parser.add_argument("--report", help="file for the violating edge pairs")
    return parser.parse_args()


def deck_values(deck):
    """The rule values and layer numbers as the kit's deck reads them."""
    rules_path = os.path.join(deck, "sg13g2_tech_default.json")
    layers_path = os.path.join(deck, "layers_def.drc")
    for path in (rules_path, layers_path):
        if not os.path.isfile(path):
            sys.exit(f"tm2: missing {path}")
    rules = json.load(open(rules_path)).get("drc_rules", {})
    values = {}
    for key in ("TM2_b", "TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        if key not in rules:
            sys.exit(f"tm2: {rules_path} has no {key}")
        values[key] = float(rules[key])
    layers = {}
    text = open(layers_path).read()
    for name in ("topmetal2_drw", "ind_drw", "metal1_drw"):
        match = re.search(rf"^{name} = get_polygons\((\d+), (\d+)\)", text, re.M)
        if not match:
            sys.exit(f"tm2: {layers_path} defines no {name}")
        layers[name] = (int(match.group(1)), int(match.group(2)))
    return values, layers, rules_path


def region(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    args = parse_args()
    values, layers, rules_path = deck_values(args.deck)
    space_um, rule_um, width_um, run_um = values["TM2_b"], values["TM2_bR"], values["TM2_bR_w"], values["TM2_bR_cr"]
    print(f"tm2: TM2.bR from {rules_path}: {rule_um} um between TopMetal2 lines where one is wider than "
          f"{width_um} um and they run parallel for more than {run_um} um (TM2.b: {space_um} um)", flush=True)
    if not os.path.isfile(args.gds):
        sys.exit(f"tm2: missing {args.gds}")

    # Read the layout
    print(f"tm2: reading {args.gds}", flush=True)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"tm2: cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"tm2: {args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"tm2: {args.gds} has {len(tops)} top cells {[c.name for c in tops][:5]}; name one with --top")
        top = tops[0]
    dbu = layout.dbu
    box = top.dbbox()
    print(f"tm2: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, "
          f"{layout.cells()} cells", flush=True)

    # Refuse an empty or foreign layout
    # A GDS without Metal1 is not this kit's layout, and its lack of TopMetal2 would prove nothing.
    metal1 = layout.find_layer(*layers["metal1_drw"])
    if metal1 is None or top.begin_shapes_rec(metal1).at_end():
        sys.exit(f"tm2: {top.name} has no Metal1 {layers['metal1_drw']}; not a layout of this kit")

    # Collect TopMetal2 outside inductors
    metal = region(layout, top, layers["topmetal2_drw"])
    metal.merge()
    if metal.is_empty():
        print(f"tm2: result: {top.name} has no TopMetal2 shapes on layer {layers['topmetal2_drw']}; "
              f"TM2.bR has nothing to measure", flush=True)
        return
    inductors = region(layout, top, layers["ind_drw"])
    lines = metal - inductors
    area = metal.area() * dbu * dbu
    extent = metal.bbox()
    print(f"tm2: {metal.count()} TopMetal2 shapes of {area:.1f} um2 within "
          f"({extent.left * dbu:.2f}, {extent.bottom * dbu:.2f}) to ({extent.right * dbu:.2f}, "
          f"{extent.top * dbu:.2f}) um", flush=True)
    for polygon in list(metal.each())[:10]:
        bounds = polygon.bbox()
        print(f"tm2:   {bounds.width() * dbu:9.2f} x {bounds.height() * dbu:9.2f} um at "
              f"({bounds.left * dbu:.2f}, {bounds.bottom * dbu:.2f})", flush=True)

    # Measure the closest spacing of any two edges
    reach = round(REPORT_REACH_UM / dbu)
    near = metal.space_check(reach)
    if near.is_empty():
        print(f"tm2: minimum spacing over {REPORT_REACH_UM:.0f} um", flush=True)
    else:
        closest = min(near.each(), key=lambda pair: pair.distance())
        print(f"tm2: minimum spacing {closest.distance() * dbu:.3f} um at "
              f"({closest.bbox().center().x * dbu:.2f}, {closest.bbox().center().y * dbu:.2f})", flush=True)

    # Check the lines beside the wide parts
    # Sizing down and up by half the width leaves only the parts wider than it. The check runs
    # without shielding: with it, as the kit's deck runs it, a wide line's own edge hides the
    # neighbouring line, and two wide lines never report.
    half = round(width_um / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    print(f"tm2: {wide.count()} parts wider than {width_um} um", flush=True)
    pairs = lines.separation_check(wide, round(rule_um / dbu), False, db.Region.Euclidian, None,
                                   round(run_um / dbu) + 1, None, False)
    if args.report:
        with open(args.report, "w") as report:
            for pair in pairs.each():
                report.write(f"{pair.distance() * dbu:.3f} {pair.first} {pair.second}\n")
    if pairs.is_empty():
        print(f"tm2: ok no wide TopMetal2 line is closer than {rule_um} um over a run of {run_um} um", flush=True)
        return
    closest = min(pairs.each(), key=lambda pair: pair.distance())
    places = pairs.polygons().merged().count()
    print(f"tm2: FAIL TM2.bR broken at {places} place{'s' if places != 1 else ''} ({pairs.count()} edge pairs), closest "
          f"{closest.distance() * dbu:.3f} um at "
          f"({closest.bbox().center().x * dbu:.2f}, {closest.bbox().center().y * dbu:.2f}) um, rule {rule_um} um")
    sys.exit(1)


if __name__ == "__main__":
    main()
