#!/usr/bin/env python3
"""SRAM access power from counted clock edges and the kit's Liberty."""

import argparse
import math
import os
import re
import sys

UNITS_F = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "uf": 1e-6}
UNITS_V = {"1v": 1.0, "1mv": 1e-3}
UNITS_W = {"1pw": 1e-12, "1nw": 1e-9, "1uw": 1e-6, "1mw": 1e-3, "1w": 1.0}
READ = {"A_MEN": True, "A_WEN": False, "A_REN": True}
WRITE = {"A_MEN": True, "A_WEN": True, "A_REN": False}


class PowerError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="counts written by the access-counting simulation")
    parser.add_argument("--liberty", nargs="+", required=True, help="one Liberty file a macro type")
    parser.add_argument("--macros", type=int, help="number of macro instances the counts must hold")
    parser.add_argument("--pins", nargs="+", default=["A_CLK", "A_BIST_CLK"],
                        help="clock pins that every macro's counter must report")
    parser.add_argument("--from-figure", default="update_start_ns", help="bench figure that opens the window")
    parser.add_argument("--to-figure", default="update_end_ns", help="bench figure that closes the window")
    parser.add_argument("--out", help="table of the instances, tab-separated")
    return parser.parse_args()


# Liberty reader
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def strip_comments(text):
    out = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                end = len(text) - 1
            out.append(text[index:end + 1])
            index = end + 1
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise PowerError("comment without end")
            out.append("\n" * text.count("\n", index, end))
            index = end + 2
        elif text.startswith("//", index):
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        else:
            out.append(char)
            index += 1
    return "".join(out).replace("\\\n", " \n")


class LibertyParser:
    NAME = re.compile(r"[A-Za-z0-9_.\-+\[\]]+")

    def __init__(self, text, path):
        self.text = strip_comments(text)
        self.path = path
        self.pos = 0

    def line(self):
        return self.text.count("\n", 0, self.pos) + 1

    def fail(self, message):
        raise PowerError(f"{self.path}:{self.line()}: {message}")

    def skip_space(self):
        while self.pos < len(self.text) and self.text[self.pos].isspace():
            self.pos += 1

    def skip_blanks(self):
        while self.pos < len(self.text) and self.text[self.pos] in " \t\r":
            self.pos += 1

    def parse(self):
        self.skip_space()
        statement = self.statement()
        if not isinstance(statement, Group):
            self.fail("the file does not start with a group")
        self.skip_space()
        if self.pos != len(self.text):
            self.fail("text after the library group")
        return statement

    def arguments(self):
        depth, quoted, start = 0, False, self.pos
        items, current = [], []
        while self.pos < len(self.text):
            char = self.text[self.pos]
            self.pos += 1
            if quoted:
                current.append(char)
                quoted = char != '"'
                continue
            if char == '"':
                quoted = True
                current.append(char)
            elif char == "(":
                depth += 1
                current.append(char)
            elif char == ")":
                if depth == 0:
                    items.append("".join(current))
                    return [item.strip().strip('"').strip() for item in items if item.strip()]
                depth -= 1
                current.append(char)
            elif char == "," and depth == 0:
                items.append("".join(current))
                current = []
            else:
                current.append(char)
        self.pos = start
        self.fail("parenthesis without end")

    def simple_value(self):
        self.skip_blanks()
        if self.pos < len(self.text) and self.text[self.pos] == '"':
            end = self.text.find('"', self.pos + 1)
            if end < 0:
                self.fail("string without end")
            value = self.text[self.pos + 1:end]
            self.pos = end + 1
        else:
            match = re.compile(r"[^;\n}]*").match(self.text, self.pos)
            value = match.group(0).strip()
            self.pos = match.end()
            if not value:
                self.fail("attribute without value")
        self.skip_blanks()
        if self.pos < len(self.text) and self.text[self.pos] == ";":
            self.pos += 1
        return value

    def statement(self):
        line = self.line()
        match = self.NAME.match(self.text, self.pos)
        if not match:
            self.fail(f"cannot read {self.text[self.pos:self.pos + 20]!r}")
        name = match.group(0)
        self.pos = match.end()
        self.skip_blanks()
        char = self.text[self.pos] if self.pos < len(self.text) else ""
        if char == ":":
            self.pos += 1
            return ("simple", name, self.simple_value())
        if char != "(":
            self.fail(f"{name} is neither an attribute nor a group")
        self.pos += 1
        args = self.arguments()
        self.skip_space()
        if self.pos < len(self.text) and self.text[self.pos] == "{":
            self.pos += 1
            group = Group(name, args, line)
            while True:
                self.skip_space()
                if self.pos >= len(self.text):
                    self.fail(f"group {name} opened on line {line} has no end")
                if self.text[self.pos] == "}":
                    self.pos += 1
                    return group
                if self.text[self.pos] == ";":
                    self.pos += 1
                    continue
                child = self.statement()
                if isinstance(child, Group):
                    group.groups.append(child)
                elif child[0] == "complex":
                    group.complex.setdefault(child[1], []).append(child[2])
                else:
                    group.simple[child[1]] = child[2]
        if self.pos < len(self.text) and self.text[self.pos] == ";":
            self.pos += 1
        return ("complex", name, args)


def read_liberty(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing Liberty file {path}")
    library = LibertyParser(open(path, errors="replace").read(), path).parse()
    if library.kind != "library":
        raise PowerError(f"{path}: the top group is {library.kind}, not library")
    return library


# Liberty boolean expressions
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            result = not primary()
        elif token == "(":
            result = either()
            closing = take() if peek() is not None else None
            if closing != ")":
                raise PowerError(f"when-string {expression!r}: unbalanced parenthesis")
        elif token in ("0", "1"):
            result = token == "1"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise PowerError(f"when-string {expression!r} names {token}, which the counts do not give")
            result = values[token]
        else:
            raise PowerError(f"when-string {expression!r}: cannot read {token!r}")
        while peek() == "'":
            take()
            result = not result
        return result

    def both():
        result = primary()
        while peek() in ("&", "*"):
            take()
            result = primary() and result
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = result != both()
        return result

    def either():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = exclusive() or result
        return result

    result = either()
    if peek() is not None:
        raise PowerError(f"when-string {expression!r}: cannot read {peek()!r}")
    return result


# Energy of one clock pin by state
def unit_scale(library, path):
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load[0]) != 2:
        raise PowerError(f"{path}: no capacitive_load_unit")
    number, unit = load[0]
    if unit.lower() not in UNITS_F:
        raise PowerError(f"{path}: capacitive_load_unit in {unit}")
    farad = float(number) * UNITS_F[unit.lower()]
    volt_text = library.simple.get("voltage_unit", "").lower()
    if volt_text not in UNITS_V:
        raise PowerError(f"{path}: voltage_unit {volt_text or 'missing'}")
    leak_text = library.simple.get("leakage_power_unit", "").lower()
    if leak_text not in UNITS_W:
        raise PowerError(f"{path}: leakage_power_unit {leak_text or 'missing'}")
    if library.simple.get("time_unit", "").lower() != "1ns":
        raise PowerError(f"{path}: time_unit {library.simple.get('time_unit', 'missing')}, not 1ns")
    return farad * UNITS_V[volt_text] ** 2, UNITS_W[leak_text]


def scalar_energy(group, kind, pin, when, path):
    tables = group.find(kind)
    if len(tables) != 1:
        raise PowerError(f"{path}: pin {pin} when {when!r} has {len(tables)} {kind} groups")
    table = tables[0]
    values = table.complex.get("values")
    # Only scalar tables are read, because the clock pin's slew and load would pick the point otherwise
    if table.args != ["scalar"] or not values or len(values[0]) != 1:
        raise PowerError(f"{path}:{table.line}: {kind} of pin {pin} when {when!r} is not a scalar table")
    try:
        return float(values[0][0])
    except ValueError:
        raise PowerError(f"{path}:{table.line}: {kind} value {values[0][0]!r} is not a number")


class MacroView:
    def __init__(self, path):
        library = read_liberty(path)
        cells = library.find("cell")
        if len(cells) != 1:
            raise PowerError(f"{path}: {len(cells)} cells, expected one")
        self.path = path
        self.library = library.args[0] if library.args else "?"
        self.cell = cells[0].args[0]
        self.joule, leak_watt = unit_scale(library, path)
        leakage = cells[0].simple.get("cell_leakage_power")
        if leakage is None:
            raise PowerError(f"{path}: cell {self.cell} has no cell_leakage_power")
        self.leakage_w = float(leakage) * leak_watt
        self.cell_group = cells[0]
        self.pins = {}

    def when_groups(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        found = [group for group in self.cell_group.find("pin") if pin in group.args]
        if len(found) != 1:
            raise PowerError(f"{self.path}: cell {self.cell} has {len(found)} pins named {pin}")
        groups = []
        for power in found[0].find("internal_power"):
            if "related_pin" in power.simple:
                continue
            when = power.simple.get("when")
            if when is None:
                raise PowerError(f"{self.path}:{power.line}: internal_power of {pin} without a when-string")
            rise = scalar_energy(power, "rise_power", pin, when, self.path)
            fall = scalar_energy(power, "fall_power", pin, when, self.path)
            groups.append((when, rise, fall))
        if not groups:
            raise PowerError(f"{self.path}: pin {pin} of {self.cell} has no internal_power group")
        self.pins[pin] = groups
        return groups

    def edge_energy(self, pin, state):
        """Energy in J of one pulse of pin with the enables in state, and the when-string it took."""
        matches = [(when, rise, fall) for when, rise, fall in self.when_groups(pin) if evaluate(when, state)]
        described = " ".join(f"{name}={int(value)}" for name, value in state.items())
        if not matches:
            raise PowerError(f"{self.path}: no when-condition of {pin} covers {described}")
        if len(matches) > 1:
            raise PowerError(f"{self.path}: {len(matches)} when-conditions of {pin} cover {described}: "
                             + ", ".join(repr(when) for when, _, _ in matches))
        when, rise, fall = matches[0]
        return (rise + fall) * self.joule, when, rise + fall


# Counts from the simulation
class Counts:
    def __init__(self):
        self.figures = {}
        self.window = None
        self.clk_rises = None
        self.macros = {}
        self.edges = {}
        self.unknown = {}


def read_counts(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing counts file {path}")
    counts = Counts()
    number = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
    for index, raw in enumerate(open(path), 1):
        line = raw.strip()
        where = f"{path}:{index}"
        if not line:
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
        if match:
            counts.figures[match.group(1)] = int(match.group(2))
            continue
        match = re.fullmatch(rf"sram_count window {number} {number}", line)
        if match:
            counts.window = (float(match.group(1)), float(match.group(2)))
            continue
        if re.fullmatch(rf"sram_count window whole {number}", line):
            raise PowerError(f"{where}: the counts cover the whole run, not a window (no window plusargs)")
        match = re.fullmatch(r"sram_count clk (\d+)", line)
        if match:
            counts.clk_rises = int(match.group(1))
            continue
        match = re.fullmatch(r"sram_count macro (\S+) (\w+)", line)
        if match:
            if match.group(1) in counts.macros:
                raise PowerError(f"{where}: macro {match.group(1)} reported twice")
            counts.macros[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"sram_count edge (\S+) (\w+) ((?:\w+=[01] ?)+) (\d+)", line)
        if match:
            state = {}
            for item in match.group(3).split():
                name, value = item.split("=")
                state[name] = value == "1"
            key = (match.group(1), match.group(2), tuple(state.items()))
            if key in counts.edges:
                raise PowerError(f"{where}: the same edge state reported twice")
            counts.edges[key] = int(match.group(4))
            continue
        match = re.fullmatch(r"sram_count unknown (\S+) (\w+) (\d+)", line)
        if match:
            counts.unknown[(match.group(1), match.group(2))] = int(match.group(3))
            continue
        raise PowerError(f"{where}: cannot read {line!r}")
    return counts


def check_counts(counts, args, path):
    if counts.window is None:
        raise PowerError(f"{path}: no window line")
    if counts.clk_rises is None:
        raise PowerError(f"{path}: no clk line")
    from_ns, to_ns = counts.window
    if to_ns <= from_ns:
        raise PowerError(f"{path}: window from {from_ns} to {to_ns} ns has no length")
    if counts.clk_rises == 0:
        raise PowerError(f"{path}: no clk edge in the window")
    for name in (args.from_figure, args.to_figure):
        if name not in counts.figures:
            raise PowerError(f"{path}: no FIGURE {name}")
    expected = (counts.figures[args.from_figure], counts.figures[args.to_figure])
    if (from_ns, to_ns) != tuple(float(value) for value in expected):
        raise PowerError(f"{path}: counted from {from_ns} to {to_ns} ns, but the bench printed "
                         f"{args.from_figure} {expected[0]} and {args.to_figure} {expected[1]}")
    if not counts.macros:
        raise PowerError(f"{path}: no macro line")
    if args.macros is not None and len(counts.macros) != args.macros:
        raise PowerError(f"{path}: {len(counts.macros)} macros counted, expected {args.macros}")
    for instance, pin in list(counts.unknown) + [(key[0], key[1]) for key in counts.edges]:
        if instance not in counts.macros:
            raise PowerError(f"{path}: counts for {instance}, which has no macro line")
    for (instance, pin), number in counts.unknown.items():
        if number:
            raise PowerError(f"{path}: {number} edges of {pin} at {instance} with an enable at X or Z")
    for instance in counts.macros:
        for pin in sorted({key[1] for key in counts.edges if key[0] == instance} | set(args.pins)):
            if (instance, pin) not in counts.unknown:
                raise PowerError(f"{path}: no unknown-count line for {pin} at {instance}")


def bank_name(instance):
    match = re.search(r"g_bank\[(\d+)\]", instance)
    return f"bank {match.group(1)}" if match else instance


def bank_order(instance):
    match = re.search(r"g_bank\[(\d+)\]", instance)
    return (0, int(match.group(1)), "") if match else (1, 0, instance)


def main():
    args = parse_args()
    try:
        print(f"sram_power: reading {args.counts}", flush=True)
        counts = read_counts(args.counts)
        check_counts(counts, args, args.counts)
        views = {}
        for path in args.liberty:
            print(f"sram_power: reading {path}", flush=True)
            view = MacroView(path)
            views[view.cell] = view
        for instance, cell in counts.macros.items():
            if cell not in views:
                raise PowerError(f"no Liberty file for {cell} ({instance})")

        from_ns, to_ns = counts.window
        window_ns = to_ns - from_ns
        print(f"sram_power: window {from_ns:.0f} to {to_ns:.0f} ns ({args.from_figure} to {args.to_figure}), "
              f"{window_ns:.0f} ns, {counts.clk_rises} clk rises", flush=True)

        # Price every counted state once
        used = {}
        rows = []
        for instance in sorted(counts.macros, key=bank_order):
            view = views[counts.macros[instance]]
            energy = reads = writes = other = 0
            for (name, pin, state), number in counts.edges.items():
                if name != instance:
                    continue
                joule, when, value = view.edge_energy(pin, dict(state))
                used[(view.cell, pin, when)] = (value, dict(state))
                energy += number * joule
                if pin == "A_CLK" and dict(state) == READ:
                    reads += number
                elif pin == "A_CLK" and dict(state) == WRITE:
                    writes += number
                elif value != 0:
                    other += number
            milliwatt = energy / (window_ns * 1e-9) * 1e3
            rows.append((instance, view.cell, reads, writes, other, energy, milliwatt, view.leakage_w * 1e3))

        # Report the when-strings taken
        for (cell, pin, when), (value, state) in sorted(used.items()):
            described = " ".join(f"{name}={int(bit)}" for name, bit in state.items())
            print(f"sram_power: {cell} {pin} when {when!r}: {value} pJ a pulse ({described})", flush=True)

        print(f"\n{'instance':<10} {'cell':<33} {'reads':>7} {'writes':>7} {'other':>6} {'window_ns':>10} "
              f"{'mW':>8}")
        for instance, cell, reads, writes, other, energy, milliwatt, _ in rows:
            print(f"{bank_name(instance):<10} {cell:<33} {reads:>7} {writes:>7} {other:>6} {window_ns:>10.0f} "
                  f"{milliwatt:>8.4f}")
        total = sum(row[6] for row in rows)
        print(f"{'total':<10} {'':<33} {sum(r[2] for r in rows):>7} {sum(r[3] for r in rows):>7} "
              f"{sum(r[4] for r in rows):>6} {window_ns:>10.0f} {total:>8.4f}\n")

        # Take the worst instance of each type
        worst = {}
        for row in rows:
            if row[1] not in worst or row[6] > worst[row[1]][6]:
                worst[row[1]] = row
        covered = 0.0
        for cell in sorted(worst):
            instance, _, _, _, _, _, milliwatt, _ = worst[cell]
            instances = sum(1 for row in rows if row[1] == cell)
            covered += instances * math.ceil(milliwatt * 1000) / 1000
            print(f"sram_power: worst {cell}: {bank_name(instance)}, {milliwatt:.4f} mW "
                  f"({instances} {'instance' if instances == 1 else 'instances'})", flush=True)
        print(f"sram_power: access power {total:.3f} mW over all instances, {covered:.3f} mW with each "
              f"instance at its type's worst", flush=True)
        print("\n[power]")
        for cell in sorted(worst):
            print(f"macro_mw.{cell} = {math.ceil(worst[cell][6] * 1000) / 1000:.3f}")

        if args.out:
            with open(args.out, "w") as handle:
                handle.write("instance\tcell\treads\twrites\tother_edges\twindow_ns\tenergy_pj\tmw\tleakage_mw\n")
                for instance, cell, reads, writes, other, energy, milliwatt, leakage in rows:
                    handle.write(f"{instance}\t{cell}\t{reads}\t{writes}\t{other}\t{window_ns:.0f}\t"
                                 f"{energy * 1e12:.1f}\t{milliwatt:.6f}\t{leakage:.6f}\n")
            print(f"sram_power: wrote {args.out}", flush=True)
    except PowerError as error:
        print(f"FAIL: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
