"""Bad and good inputs for the layout checks, and a run of each check on them."""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
TINY_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the generated inputs and logs")
    parser.add_argument("--platform", required=True, help="the flow's IHP platform folder")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl file")
    parser.add_argument("--python", default=sys.executable, help="Python with the klayout module")
    parser.add_argument("--def", dest="def_path", required=True, help="a layout of the design to spoil")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of that layout")
    return parser.parse_args()


# Tiny DEF writer
class Def:
    def __init__(self, name, width_um, height_um):
        self.name = name
        self.size = (width_um, height_um)
        self.components = []
        self.pins = []
        self.nets = {}

    def place(self, name, master, x_um, y_um, orient="N"):
        self.components.append(f"- {name} {master} + PLACED ( {round(x_um * 1000)} {round(y_um * 1000)} ) {orient} ;")

    def port(self, name, direction, x_um, y_um):
        self.pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) "
                         f"+ PLACED ( {round(x_um * 1000)} {round(y_um * 1000)} ) N ;")
        self.connect(name, "PIN", name)

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def write(self, path):
        width, height = self.size
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width * 1000:.0f} {height * 1000:.0f} ) ;",
                 f"COMPONENTS {len(self.components)} ;", *self.components, "END COMPONENTS",
                 f"PINS {len(self.pins)} ;", *self.pins, "END PINS", f"NETS {len(self.nets)} ;"]
        for net, connections in self.nets.items():
            lines.append(f"- {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " ;")
        lines += ["END NETS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def write_spef(design, path, nets):
    """A SPEF with a lumped capacitance and a short resistor to each load of the named nets."""
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design.name}"', '*DATE "0"', '*VENDOR "layout cases"',
             '*PROGRAM "layout_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY",
             "", "*PORTS"]
    lines += [f"{name} I" for name in design.nets if any(inst == "PIN" for inst, _ in design.nets[name])]
    for net in nets:
        connections = design.nets[net]
        nodes = [pin if inst == "PIN" else f"{inst}:{pin}" for inst, pin in connections]
        lines += ["", f"*D_NET {net} {0.002 * len(nodes):.4f}", "*CONN"]
        for (inst, pin), node in zip(connections, nodes):
            if inst == "PIN":
                lines.append(f"*P {node} I")
            else:
                lines.append(f"*I {node} {'O' if pin in ('X', 'Q') else 'I'}")
        lines.append("*CAP")
        lines += [f"{index} {node} 0.002" for index, node in enumerate(nodes, 1)]
        lines.append("*RES")
        lines += [f"{index} {nodes[0]} {node} 10" for index, node in enumerate(nodes[1:], 1)]
        lines.append("*END")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Clock cases
def clock_case(out, name, stages):
    """clk to one flop directly and to another through a chain of delay cells."""
    design = Def(name, 200, 100)
    design.port("clk", "INPUT", 0, 50)
    net = "clk"
    design.place("early", "sg13g2_sdfrbp_1", 10, 60)
    design.connect("clk", "early", "CLK")
    for index in range(stages):
        design.place(f"stage{index}", "sg13g2_dlygate4sd3_1", 20 + 10 * index, 50)
        design.connect(net, f"stage{index}", "A")
        net = f"clock_{index}"
        design.connect(net, f"stage{index}", "X")
    design.place("late", "sg13g2_sdfrbp_1", 30 + 10 * stages, 60)
    design.connect(net, "late", "CLK")
    design.connect("data", "early", "Q")
    design.connect("data", "late", "D")
    path = os.path.join(out, f"{name}.def")
    design.write(path)
    return design, path


def write_sdc(out, name, clock_slew=None, mode=None):
    path = os.path.join(out, f"{name}.sdc")
    with open(path, "w") as handle:
        if mode is not None:
            handle.write(f"set mode {mode}\n")
        handle.write("create_clock -name clk -period 10.0 [get_ports clk]\n"
                     "if {[info exists ::clock_tree_built] && $::clock_tree_built} {\n"
                     "    set_propagated_clock [all_clocks]\n"
                     "}\n")
        if clock_slew is not None:
            handle.write(f"set_max_transition -clock_path {clock_slew} [get_clocks clk]\n")
    return path


# Hold cases
def hold_case(out, name, flops, holds, prefix="hold"):
    """Flops in front of one SRAM, the first two reaching A_DIN[0] and A_ADDR[0] through delay cells."""
    design = Def(name, 800, 300)
    design.place("sram", TINY_MACRO, 100, 150)
    for index in range(flops):
        design.place(f"flop{index}", "sg13g2_sdfrbp_1", 20 * (index % 30), 20 + 4 * (index // 30))
    for target, flop in (("A_DIN[0]", 0), ("A_ADDR[0]", 1)):
        net = f"q{flop}"
        design.connect(net, f"flop{flop}", "Q")
        for index in range(holds // 2):
            buffer = f"{prefix}{flop * 100 + index}"
            design.place(buffer, "sg13g2_dlygate4sd3_1", 100 + 10 * index, 140 - 4 * flop)
            design.connect(net, buffer, "A")
            net = f"{buffer}_out"
            design.connect(net, buffer, "X")
        design.connect(net, "sram", target)
    path = os.path.join(out, f"{name}.def")
    design.write(path)
    return path


# TopMetal2 cases
def gds_case(python, out, name, gap_um, run_um, topmetal=True, metal1=True, second_um=8.0):
    """An 8 um TopMetal2 line and a second line beside it, gap_um apart over run_um."""
    path = os.path.join(out, f"{name}.gds")
    script = f"""
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tiny")
if {metal1}:
    top.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 10, 10))
if {topmetal}:
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(db.DBox(0, 20, {run_um}, 28))
    top.shapes(layer).insert(db.DBox(0, {28 + gap_um}, {run_um}, {28 + gap_um + second_um}))
layout.write({path!r})
"""
    subprocess.run([python, "-c", script], check=True)
    return path


# Spoiled copies of a real layout
def spoil(source, target, kind):
    """Write a copy of source with one fault of the given kind."""
    text = open(source).read()
    if kind == "outline":
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
        x1, y1, x2, y2 = (int(v) for v in match.groups())
        wider = x1 + round((x2 - x1) * 1.1)
        text = text.replace(match.group(0), f"DIEAREA ( {x1} {y1} ) ( {wider} {y2} ) ;", 1)
    elif kind == "macro":
        match = re.search(r"(- \S+g_bank\\\[0\\\]\S+ RM_IHPSG13_\S+ .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\w+)",
                          text)
        flipped = {"FS": "N", "N": "FS", "S": "FN", "FN": "S"}[match.group(2)]
        text = text.replace(match.group(0), match.group(1) + flipped, 1)
    elif kind == "pin":
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
        east = int(die.group(3))
        match = re.search(r"(- sample_data\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.S)
        text = text.replace(match.group(0), f"{match.group(1)}{east} {match.group(3)}{match.group(4)}", 1)
    elif kind == "unparsed":
        text = text.replace("\nCOMPONENTS ", "\nSTRAY STATEMENT ;\nCOMPONENTS ", 1)
    with open(target, "w") as handle:
        handle.write(text)
    return target


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in (args.def_path, args.netlist, args.platform):
        if not os.path.exists(path):
            sys.exit(f"cases: missing {path}")
    lef = os.path.join(args.platform, "lef")
    lib = os.path.join(args.platform, "lib")
    lefs = [os.path.join(lef, "sg13g2_tech.lef"), os.path.join(lef, "sg13g2_stdcell.lef")] + \
        [os.path.join(lef, f"{m}.lef") for m in MACROS]
    slow = [os.path.join(lib, "sg13g2_stdcell_slow_1p08V_125C.lib")] + \
        [os.path.join(lib, f"{m}_slow_1p08V_125C.lib") for m in MACROS]
    scripts = os.path.join(ROOT, "scripts")

    # Write the inputs
    print(f"cases: writing inputs to {args.out}", flush=True)
    sdc = write_sdc(args.out, "tiny")
    tight_sdc = write_sdc(args.out, "tiny_tight", 0.01)
    loose_sdc = write_sdc(args.out, "tiny_loose", 1.0)
    other_sdc = write_sdc(args.out, "tiny_other", mode="other")
    late_design, late_def = clock_case(args.out, "clock_late", 8)
    short_design, short_def = clock_case(args.out, "clock_short", 1)
    full_spef = os.path.join(args.out, "clock_short_full.spef")
    write_spef(short_design, full_spef, list(short_design.nets))
    bare_spef = os.path.join(args.out, "clock_short_bare.spef")
    write_spef(short_design, bare_spef, ["data"])
    hold_over = hold_case(args.out, "hold_over", 2, 6)
    hold_small = hold_case(args.out, "hold_small", 60, 2)
    hold_renamed = hold_case(args.out, "hold_renamed", 60, 2, prefix="delay")
    gds_close = gds_case(args.python, args.out, "tm2_close", 3.0, 100)
    gds_clear = gds_case(args.python, args.out, "tm2_clear", 6.0, 100)
    gds_short = gds_case(args.python, args.out, "tm2_short_run", 3.0, 40)
    gds_narrow = gds_case(args.python, args.out, "tm2_narrow_beside_wide", 3.0, 100, second_um=3.0)
    gds_none = gds_case(args.python, args.out, "tm2_none", 3.0, 100, topmetal=False)
    gds_empty = gds_case(args.python, args.out, "tm2_empty", 3.0, 100, topmetal=False, metal1=False)
    spoiled = {kind: spoil(args.def_path, os.path.join(args.out, f"floorplan_{kind}.def"), kind)
               for kind in ("outline", "macro", "pin", "unparsed")}

    # Commands of the checks
    tool = shlex.split(args.tool)

    def clock(def_path, *extra, checks="insertion", constraints=sdc, modes=None):
        modes = modes or {"tiny": constraints}
        return [sys.executable, os.path.join(scripts, "clock_tree_check.py"), "--def", def_path, "--lef", *lefs,
                *[word for name, path in modes.items() for word in ("--mode", f"{name}={path}")],
                "--lib", "slow", *slow, "--checks", checks, "--tool", args.tool,
                "--out", os.path.join(args.out, "clock_" + os.path.basename(def_path)[:-4]), *extra]

    def hold(def_path):
        return {"HOLD_DEF": def_path, "HOLD_LEFS": " ".join(lefs)}, tool + [os.path.join(scripts, "hold_buffers.tcl")]

    def tm2(gds):
        return [args.python, os.path.join(scripts, "tm2_spacing.py"), "--gds", gds]

    def floorplan(def_path, stage="placed"):
        return [sys.executable, os.path.join(scripts, "check_floorplan.py"), "--def", def_path, "--stage", stage,
                "--netlist", args.netlist, "--config", os.path.join(ROOT, "flow", "config.mk"),
                "--lef", *lefs[1:]]

    estimate = ["--estimate", os.path.join(args.platform, "setRC.tcl")]
    cases = [
        ("clock insertion and skew over the limits", clock(late_def, *estimate), 1,
         r"clock: tiny +slow .* FAIL "),
        ("clock within the limits", clock(short_def, *estimate), 0, r"clock: passed"),
        ("clock on a full SPEF", clock(short_def, "--spef", full_spef), 0, r"clock: passed"),
        ("clock net missing from the SPEF", clock(short_def, "--spef", bare_spef), 1,
         r"the SPEF has no parasitics for the clock net"),
        ("clock slew over a 0.01 ns limit", clock(short_def, *estimate, checks="slew", constraints=tight_sdc), 1,
         r"clock: slew tiny +slow .* limit 0.010 ns, \d+ over  FAIL"),
        ("clock slew under a 1 ns limit", clock(short_def, *estimate, checks="slew", constraints=loose_sdc), 0,
         r"clock: slew tiny +slow .* limit 1.000 ns, 0 over  ok"),
        ("clock slew with no limit set", clock(short_def, *estimate, checks="slew"), 1,
         r"clock: FAILED 1: no clock slew limit in the constraints"),
        ("clock slew with no limit, as intended", clock(short_def, *estimate, "--no-slew-limit", checks="slew"), 0,
         r"clock: slew tiny +slow +worst .* no limit"),
        ("clock constraints that set another mode", clock(short_def, *estimate, constraints=other_sdc), 1,
         r"clock: FAIL tiny slow: .*tiny_other.sdc timed mode other"),
        ("two modes with the same constraints", clock(short_def, *estimate, modes={"tiny": sdc, "copy": sdc}), 1,
         r"clock: FAIL copy slow: the timer holds the same constraints as in tiny"),
        ("two modes with their own constraints", clock(short_def, *estimate, modes={"tiny": sdc, "loose": loose_sdc}),
         0, r"clock: passed, 2 sessions"),
        ("clock with a missing SPEF folder", clock(short_def, "--spef-dir", os.path.join(args.out, "none")), 1,
         r"clock: missing input"),
        ("clock with a missing DEF", clock(os.path.join(args.out, "none.def"), *estimate), 1, r"clock: missing input"),
        ("hold buffers over 2%", hold(hold_over), 1, r"hold: FAIL hold buffers take"),
        ("hold buffers under 2%", hold(hold_small), 0, r"hold: passed"),
        ("delay cells without the hold prefix", hold(hold_renamed), 1, r"cannot be told apart"),
        ("hold with a missing DEF", hold(os.path.join(args.out, "none.def")), 1, r"cannot read"),
        ("TopMetal2 lines 3 um apart over 100 um", tm2(gds_close), 1, r"tm2: FAIL TM2.bR broken at 1 place \(2 edge pairs\), closest 3.000"),
        ("a 3 um line 3 um from an 8 um line over 100 um", tm2(gds_narrow), 1, r"tm2: FAIL TM2.bR broken at 1 place"),
        ("TopMetal2 lines 6 um apart", tm2(gds_clear), 0, r"tm2: ok"),
        ("TopMetal2 lines 3 um apart over 40 um", tm2(gds_short), 0, r"tm2: ok"),
        ("no TopMetal2", tm2(gds_none), 0, r"tm2: result: tiny has no TopMetal2 shapes"),
        ("a GDS without Metal1", tm2(gds_empty), 1, r"not a layout of this kit"),
        ("a missing GDS", tm2(os.path.join(args.out, "none.gds")), 1, r"tm2: missing"),
        ("die 10% wider", floorplan(spoiled["outline"]), 1, r"check: outline +FAIL die"),
        ("bank 0 turned over", floorplan(spoiled["macro"]), 1, r"check: macros +FAIL .*bank 0"),
        ("sample_data[0] on the east edge", floorplan(spoiled["pin"]), 1, r"check: pins +FAIL .*sample_data\[0\]"),
        ("a stray DEF statement", floorplan(spoiled["unparsed"]), 1, r"unparsed line 'STRAY STATEMENT"),
        ("an unrouted layout taken for the final one", floorplan(args.def_path, "final"), 1,
         r"check: routing +FAIL \d+ nets carry wires, [1-9]\d* nets of two or more pins carry none"),
    ]

    # Run each check and compare
    passed = failed = 0
    for title, command, expected, pattern in cases:
        env = dict(os.environ)
        if isinstance(command, tuple):
            extra, command = command
            env.update(extra)
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        found = re.search(pattern, result.stdout, re.M)
        ok = result.returncode == expected and found
        passed += bool(ok)
        failed += not ok
        shown = found.group(0) if found else (result.stdout.strip().splitlines() or [""])[-1]
        print(f"cases: {'ok  ' if ok else 'MISS'} {title}: exit {result.returncode} (wanted {expected}), "
              f"{shown.strip()[:110]}", flush=True)
        if not ok:
            print("\n".join("cases:   " + line for line in result.stdout.strip().splitlines()[-10:]), flush=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
