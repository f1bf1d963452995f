"""Flat gate-level netlist reader."""

import os
import re
import shlex
import subprocess
import threading
from collections import defaultdict

TOKEN = re.compile(
    r"\s+"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])"
)

BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_?\w*$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\w+$")
SCAN_FLOP_CELLS = re.compile(r"sg13g2_sdf\w+$")
FLOP_CELLS = re.compile(r"sg13g2_s?df\w+$")
LATCH_CELLS = re.compile(r"sg13g2_dl[hl]\w+$")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    """Yield (kind, value, line) and refuse any character outside the netlist grammar."""
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)) if "\n" not in m.group(0)
                  else "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: cannot parse '{snippet}'")
        if match.lastgroup:
            value = match.group(match.lastgroup)
            if match.lastgroup == "escaped":
                value = value[1:]
            yield match.lastgroup, value, line
        line += match.group(0).count("\n")
        position = match.end()


class Stream:
    def __init__(self, tokens, path):
        self.tokens = list(tokens)
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            wanted = value if value is not None else "/".join(kind)
            raise NetlistError(f"{self.path}:{token[2]}: expected {wanted}, found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")


class Netlist:
    """One flat module: ports, instances and their pin nets, with assign aliases folded."""

    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.instances = {}
        self.cell_of = {}
        self.instance_line = {}
        self.aliases = {}
        self.constants = {}

    # Read
    @classmethod
    def read(cls, path):
        if not os.path.isfile(path):
            raise NetlistError(f"netlist {path} does not exist")
        with open(path) as handle:
            stream = Stream(tokenize(handle.read(), path), path)
        netlist = cls()
        netlist._parse(stream)
        netlist._fold()
        return netlist

    def _parse(self, stream):
        stream.take("module")
        self.name = stream.take(kind=("name", "escaped"))[1]
        if stream.peek()[1] == "(":
            stream.take("(")
            while stream.peek()[1] != ")":
                self.port_order.append(stream.take(kind=("name", "escaped"))[1])
                if stream.peek()[1] == ",":
                    stream.take(",")
            stream.take(")")
        stream.take(";")
        while True:
            kind, value, line = stream.peek()
            if value == "endmodule":
                stream.take("endmodule")
                break
            if kind == "end":
                stream.fail("netlist ends before endmodule")
            if value in ("input", "output", "inout", "wire"):
                self._declaration(stream)
            elif value == "assign":
                self._assign(stream)
            elif kind in ("name", "escaped"):
                self._instance(stream)
            else:
                stream.fail(f"unexpected '{value}'")
        if stream.peek()[0] != "end":
            stream.fail("text after endmodule")

    def _range(self, stream):
        if stream.peek()[1] != "[":
            return None
        stream.take("[")
        high = int(stream.take(kind=("constant",))[1])
        stream.take(":")
        low = int(stream.take(kind=("constant",))[1])
        stream.take("]")
        return high, low

    def _declaration(self, stream):
        direction = stream.take()[1]
        bits = self._range(stream)
        while True:
            name = stream.take(kind=("name", "escaped"))[1]
            if bits:
                self.buses[name] = bits
            if direction != "wire":
                self.ports[name] = (direction, bits)
            if stream.peek()[1] == ",":
                stream.take(",")
                continue
            break
        stream.take(";")

    def _reference(self, stream):
        """A net, a bit of a bus, a constant or a concatenation, as a list of bit names."""
        kind, value, _ = stream.peek()
        if value == "{":
            stream.take("{")
            bits = []
            while True:
                bits.extend(self._reference(stream))
                if stream.peek()[1] == ",":
                    stream.take(",")
                    continue
                break
            stream.take("}")
            return bits
        if kind == "constant":
            stream.take()
            return [self._constant(value, stream)]
        name = stream.take(kind=("name", "escaped"))[1]
        if stream.peek()[1] == "[":
            stream.take("[")
            high = int(stream.take(kind=("constant",))[1])
            if stream.peek()[1] == ":":
                stream.take(":")
                low = int(stream.take(kind=("constant",))[1])
                stream.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            stream.take("]")
            return [f"{name}[{high}]"]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _constant(self, value, stream):
        match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ])", value)
        if not match or match.group(1) not in ("", "1"):
            stream.fail(f"constant {value} is not a single bit")
        return "1'b" + match.group(3).lower()

    def _assign(self, stream):
        stream.take("assign")
        left = self._reference(stream)
        stream.take("=")
        right = self._reference(stream)
        stream.take(";")
        if len(left) != len(right):
            stream.fail("assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases.setdefault(target, []).append(source)

    def _instance(self, stream):
        cell = stream.take()[1]
        if stream.peek()[1] == "#":
            stream.fail(f"parameters on instance of {cell}")
        name_token = stream.take(kind=("name", "escaped"))
        name = name_token[1]
        if name in self.instances:
            stream.fail(f"instance {name} appears twice")
        stream.take("(")
        pins = {}
        while stream.peek()[1] != ")":
            stream.take(".")
            pin = stream.take(kind=("name", "escaped"))[1]
            stream.take("(")
            pins[pin] = self._reference(stream) if stream.peek()[1] != ")" else []
            stream.take(")")
            if stream.peek()[1] == ",":
                stream.take(",")
        stream.take(")")
        stream.take(";")
        self.instances[name] = pins
        self.cell_of[name] = cell
        self.instance_line[name] = name_token[2]

    def _fold(self):
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for target, sources in self.aliases.items():
            for source in sources:
                a, b = find(target), find(source)
                if a == b:
                    continue
                # A port or a constant names the joined net, so that traces end on ports
                if b.startswith("1'b") or self._is_port_bit(b):
                    parent[a] = b
                else:
                    parent[b] = a
        self.canonical = find
        for name, pins in self.instances.items():
            for pin, bits in pins.items():
                pins[pin] = [find(bit) for bit in bits]

    def _is_port_bit(self, bit):
        return bit.split("[")[0] in self.ports

    # Connectivity
    def index(self, directions):
        """Drivers and loads of every net, from the pin directions of each cell."""
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.instances.items():
            cell = self.cell_of[name]
            if cell not in directions:
                raise NetlistError(f"no model gives the pins of {cell} (instance {name})")
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    direction = directions[cell].get(pin)
                    if direction is None:
                        raise NetlistError(f"{cell} has no pin {pin} (instance {name})")
                    if direction == "output":
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers: {self.driver[bit]} and {(name, pin_bit)}")
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))
        self.ports_on = defaultdict(list)
        for port, (direction, bits) in self.ports.items():
            for bit in self.port_bits(port):
                net = self.canonical(bit)
                if direction == "input":
                    if net in self.driver and self.driver[net][0] != "<port>":
                        raise NetlistError(f"input port {bit} is also driven by {self.driver[net][0]}")
                    self.driver[net] = ("<port>", bit)
                else:
                    self.ports_on[net].append(bit)

    def port_bits(self, port):
        bits = self.ports[port][1]
        if not bits:
            return [port]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def net(self, instance, pin):
        bits = self.instances[instance].get(pin)
        return bits[0] if bits else None

    def port_net(self, bit):
        return self.canonical(bit)

    def output_ports_of(self, net):
        """Output port bits that carry a net."""
        return self.ports_on.get(net, [])


def read_directions(paths):
    """Pin directions of each cell from the kit's Verilog models."""
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"model {path} does not exist")
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(\[[^\]]*\])?([^;]*);",
                                           module.group(2)):
                for name in declaration.group(3).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = declaration.group(1)
            directions[module.group(1)] = pins
    return directions


def kit_models(pdk_root, cells):
    """The kit's model files for the standard cells and for each SRAM macro in use."""
    if not pdk_root:
        raise NetlistError("PDK_ROOT is not set")
    base = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    cell_folder = os.path.join(base, "sg13g2_stdcell", "verilog")
    sram_folder = os.path.join(base, "sg13g2_sram", "verilog")
    files = [os.path.join(cell_folder, "sg13g2_udp.v"), os.path.join(cell_folder, "sg13g2_stdcell.v")]
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13_"))
    if macros:
        files.append(os.path.join(sram_folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
        files.extend(os.path.join(sram_folder, f"{macro}.v") for macro in macros)
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"model {path} does not exist")
    return files


def load(path, pdk_root):
    """Read a netlist and index it with the kit's pin directions."""
    print(f"netlist: reading {path}", flush=True)
    netlist = Netlist.read(path)
    cells = set(netlist.cell_of.values())
    models = kit_models(pdk_root, cells)
    netlist.index(read_directions(models))
    print(f"netlist: {netlist.name}, {len(netlist.instances)} instances of {len(cells)} cells, "
          f"{len(netlist.ports)} ports", flush=True)
    return netlist, models


def trace_back(netlist, net, limit=64):
    """Follow a net back through buffers and inverters: (net, inverted, stop) where stop is the
    driver that is neither, or ("<port>", bit)."""
    inverted = False
    for _ in range(limit):
        driver = netlist.driver.get(net)
        if driver is None:
            return net, inverted, None
        instance, pin = driver
        if instance == "<port>":
            return net, inverted, driver
        cell = netlist.cell_of[instance]
        if BUFFER_CELLS.match(cell):
            net = netlist.net(instance, "A")
        elif INVERTER_CELLS.match(cell):
            net = netlist.net(instance, "A")
            inverted = not inverted
        else:
            return net, inverted, driver
        if net is None:
            return None, inverted, None
    raise NetlistError(f"more than {limit} buffers in series before net {net}")


def run_simulator(command, work, log_path, timeout, top):
    """Run the simulator, keep its log, and echo the harness's own progress lines."""
    try:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   cwd=work, text=True, errors="replace")
    except OSError as error:
        raise NetlistError(f"cannot start the simulator: {error}")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    warnings = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(f"{top}:"):
                print(f"  {line.rstrip()}", flush=True)
            elif "warning" in line.lower():
                warnings.append(line.rstrip())
    returncode = process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        raise NetlistError(f"the simulator did not finish in {timeout} s")
    if warnings:
        print(f"simulation: {len(warnings)} warnings in the log, the first:", flush=True)
        for line in warnings[:3]:
            print(f"  {line}", flush=True)
    return returncode


def main_guard(function):
    """Run a check, and turn a netlist or model error into a clear failure."""
    try:
        return function()
    except NetlistError as error:
        print(f"error: {error}", flush=True)
        return 2
