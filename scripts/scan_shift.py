"""Scan chain trace and shift simulation on a gate-level netlist."""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn  # noqa: E402

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "gate", "scan_shift_tb.sv")
TOP = "scan_shift_tb"
SEED = 20240611
MARGIN_CYCLES = 64


class Failures:
    def __init__(self):
        self.items = []

    def add(self, message):
        print(f"FAIL: {message}", flush=True)
        self.items.append(message)

    def add_list(self, messages, summary, shown=10):
        for message in messages[:shown]:
            self.add(message)
        if len(messages) > shown:
            self.add(f"{len(messages) - shown} more {summary}")


def branch(netlist, net):
    """Clock branch of a clock pin: the clock gate or port behind its buffers, and the polarity."""
    source, inverted, stop = gn.trace_back(netlist, net)
    if stop is None:
        return ("open", source, inverted)
    instance, pin = stop
    if instance == "<port>":
        return ("port", pin, inverted)
    if gn.CLOCK_GATE_CELLS.match(netlist.cell_of[instance]):
        return ("gate", instance, inverted)
    return ("logic", instance, inverted)


def branch_name(key):
    kind, name, inverted = key
    text = name if kind in ("port", "gate") else f"{kind} {name}"
    return f"{text} (inverted)" if inverted else text


def and_gate_port(netlist, instance, pin, scan_mode_net):
    """Output port that an AND gate passes a scan path to when its other input is scan_mode."""
    cell = netlist.cell_of[instance]
    if not cell.startswith("sg13g2_and2_"):
        return None
    other = "B" if pin == "A" else "A"
    source, inverted, _ = gn.trace_back(netlist, netlist.net(instance, other))
    if source != scan_mode_net or inverted:
        return None
    net = netlist.net(instance, "X")
    for _ in range(64):
        ports = netlist.output_ports_of(net)
        if ports:
            return ports[0]
        loads = netlist.loads.get(net, [])
        if len(loads) != 1 or not gn.BUFFER_CELLS.match(netlist.cell_of[loads[0][0]]):
            return None
        net = netlist.net(loads[0][0], "X")
    return None


def scan_sinks(netlist, start, scan_mode_net):
    """Scan inputs, lockup latches and scan output ports that a net reaches through buffers."""
    sinks = []
    frontier = [(start, False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.output_ports_of(net):
            if port.startswith("scan_out["):
                sinks.append(("port", port, inverted))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell_of[instance]
            if gn.SCAN_FLOP_CELLS.match(cell) and pin == "SCD":
                sinks.append(("flop", instance, inverted))
            elif gn.LATCH_CELLS.match(cell) and pin == "D":
                sinks.append(("latch", instance, inverted))
            elif gn.BUFFER_CELLS.match(cell):
                frontier.append((netlist.net(instance, "X"), inverted))
            elif gn.INVERTER_CELLS.match(cell):
                frontier.append((netlist.net(instance, "Y"), not inverted))
            else:
                port = and_gate_port(netlist, instance, pin, scan_mode_net)
                if port:
                    sinks.append(("port", port, inverted))
    return sinks


def trace_chains(netlist, chains, failures):
    """Follow each scan input to its scan output: a list of (kind, instance, polarity) a chain."""
    scan_mode_net = netlist.port_net("scan_mode")
    traced = []
    owner = {}
    for index in range(chains):
        elements = []
        polarity = False
        nets = [(netlist.port_net(f"scan_in[{index}]"), False)]
        where = f"scan_in[{index}]"
        ended = False
        while not ended:
            sinks = []
            for net, inverted in nets:
                if net is not None:
                    sinks += [(kind, name, sink_inverted ^ inverted)
                              for kind, name, sink_inverted in scan_sinks(netlist, net, scan_mode_net)]
            if not sinks:
                failures.add(f"chain {index} is cut after {where}: its output reaches no scan input "
                             f"and not scan_out[{index}]")
                break
            if len(sinks) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _ in sinks[:4])
                failures.add(f"chain {index} forks after {where} into {names}")
                break
            kind, name, inverted = sinks[0]
            polarity ^= inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    failures.add(f"chain {index} ends on {name}, not scan_out[{index}]")
                ended = True
                break
            if name in owner:
                failures.add(f"chain {index} runs into {name}, which chain {owner[name]} already holds")
                break
            owner[name] = index
            elements.append((kind, name, polarity))
            where = name
            if kind == "flop":
                nets = [(netlist.net(name, "Q"), False), (netlist.net(name, "Q_N"), True)]
            else:
                nets = [(netlist.net(name, "Q"), False)]
        traced.append({"elements": elements, "complete": ended, "polarity": polarity})
        if not ended:
            tail = trace_tail(netlist, index, owner)
            for instance in tail:
                owner.setdefault(instance, index)
            tail_flops = sum(1 for instance in tail if gn.SCAN_FLOP_CELLS.match(netlist.cell_of[instance]))
            if tail:
                failures.add(f"chain {index}: {tail_flops} flops from {tail[-1]} to scan_out[{index}] "
                             f"are behind the break")
        flops = sum(1 for element in elements if element[0] == "flop")
        latches = len(elements) - flops
        state = "ends on scan_out" if ended else "broken"
        print(f"trace: chain {index:2d}: {flops} flops, {latches} lockup latches, {state}"
              f"{', inverting' if polarity else ''}", flush=True)
    return traced, owner


def trace_tail(netlist, index, owner):
    """Walk back from scan_out of a broken chain: the flops and latches behind the break."""
    scan_mode_net = netlist.port_net("scan_mode")
    _, _, stop = gn.trace_back(netlist, netlist.port_net(f"scan_out[{index}]"))
    if stop is None or stop[0] == "<port>":
        return []
    gate = stop[0]
    inputs = [pin for pin in ("A", "B") if netlist.net(gate, pin) is not None]
    data = [pin for pin in inputs if gn.trace_back(netlist, netlist.net(gate, pin))[0] != scan_mode_net]
    if len(data) != 1:
        return []
    tail = []
    net = netlist.net(gate, data[0])
    while True:
        _, _, stop = gn.trace_back(netlist, net)
        if stop is None or stop[0] == "<port>":
            break
        instance = stop[0]
        cell = netlist.cell_of[instance]
        if instance in owner or instance in tail:
            break
        if gn.SCAN_FLOP_CELLS.match(cell):
            net = netlist.net(instance, "SCD")
        elif gn.LATCH_CELLS.match(cell):
            net = netlist.net(instance, "D")
        else:
            break
        tail.append(instance)
        if net is None:
            break
    return tail


def check_lockups(netlist, traced, failures):
    """Every change of clock branch inside a chain passes a lockup latch clocked by the launching branch."""
    changes = 0
    latches = 0
    for index, chain in enumerate(traced):
        previous = None
        latch_between = []
        position = 0
        for kind, name, _ in chain["elements"]:
            if kind == "latch":
                latch_between.append(name)
                latches += 1
                continue
            key = branch(netlist, netlist.net(name, "CLK"))
            if previous is not None:
                previous_name, previous_key = previous
                if key != previous_key:
                    changes += 1
                    if not latch_between:
                        failures.add(f"chain {index} flop {position}: no lockup latch between {previous_name} "
                                     f"({branch_name(previous_key)}) and {name} ({branch_name(key)})")
                for latch in latch_between:
                    latch_key = branch(netlist, netlist.net(latch, "GATE_N"))
                    if latch_key != previous_key:
                        failures.add(f"chain {index}: lockup latch {latch} is clocked from "
                                     f"{branch_name(latch_key)}, not from the launching flop's "
                                     f"{branch_name(previous_key)}")
            elif latch_between:
                print(f"note: chain {index} starts with a latch ({latch_between[0]})", flush=True)
            previous = (name, key)
            latch_between = []
            position += 1
    print(f"lockup: {changes} changes of clock branch inside chains, {latches} lockup latches", flush=True)


def check_flops(netlist, owner, unscanned_clocks, failures):
    """Every flop is on one chain, except those of the clocks that scan leaves out."""
    scan_flops = [name for name, cell in netlist.cell_of.items() if gn.SCAN_FLOP_CELLS.match(cell)]
    plain_flops = [name for name, cell in netlist.cell_of.items()
                   if gn.FLOP_CELLS.match(cell) and not gn.SCAN_FLOP_CELLS.match(cell)]
    left_out = [name for name in scan_flops if name not in owner]
    failures.add_list([f"scan flop {name} is on no chain" for name in left_out], "scan flops are on no chain")

    # Flops outside scan must belong to an exempt clock
    exempt = 0
    unscanned = []
    for name in plain_flops:
        key = branch(netlist, netlist.net(name, "CLK"))
        if key[0] == "port" and key[1] in unscanned_clocks:
            exempt += 1
        else:
            unscanned.append(f"flop {name} ({netlist.cell_of[name]}, clocked from {branch_name(key)}) "
                             f"is not a scan flop")
    failures.add_list(unscanned, "flops are not scan flops")

    # Scan and test enables come from the port
    scan_enable = netlist.port_net("scan_enable")
    enables = []
    for name, cell in netlist.cell_of.items():
        if gn.SCAN_FLOP_CELLS.match(cell) or gn.CLOCK_GATE_CELLS.match(cell):
            source, inverted, _ = gn.trace_back(netlist, netlist.net(name, "SCE"))
            if source != scan_enable or inverted:
                enables.append(f"{name} ({cell}) takes SCE from {'inverted ' if inverted else ''}{source}, "
                               f"not scan_enable")
    failures.add_list(enables, "cells take SCE from elsewhere")
    print(f"flops: {len(scan_flops)} scan flops, {len(scan_flops) - len(left_out)} on chains; "
          f"{exempt} flops of {', '.join(unscanned_clocks) or 'no clock'} left out of scan as planned",
          flush=True)
    return len(scan_flops)


def simulate(args, models, chains, cycles, work):
    """Shift a random pattern through every chain; return the recorded scan outputs."""
    rng = random.Random(SEED)
    pattern = [rng.getrandbits(chains) for _ in range(cycles)]
    pattern_file = os.path.join(work, "pattern.hex")
    result_file = os.path.join(work, "scan_out.txt")
    with open(pattern_file, "w") as handle:
        handle.writelines(f"{word:04x}\n" for word in pattern)
    package = os.path.join(work, "scan_shift_params.sv")
    with open(package, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n"
                     "package scan_shift_params;\n"
                     f"  localparam int CYCLES = {cycles};\n"
                     f"  localparam string PATTERN_FILE = \"{os.path.abspath(pattern_file)}\";\n"
                     f"  localparam string RESULT_FILE = \"{os.path.abspath(result_file)}\";\n"
                     "endpackage\n")
    file_list = os.path.abspath(os.path.join(work, "files.txt"))
    with open(file_list, "w") as handle:
        handle.writelines(f"{os.path.abspath(path)}\n" for path in
                          [*models, os.path.abspath(args.netlist), package, os.path.abspath(HARNESS)])
    if os.path.exists(result_file):
        os.remove(result_file)
    command = args.simulator.replace("{top}", TOP).replace("{files}", file_list)
    log_path = os.path.join(work, "simulation.log")
    print(f"simulation: {cycles} shift cycles on {chains} chains, log in {log_path}", flush=True)
    start = time.time()
    returncode = gn.run_simulator(command, work, log_path, args.timeout, TOP)
    print(f"simulation: finished in {time.time() - start:.1f} s, exit code {returncode}", flush=True)
    if returncode != 0:
        tail = open(log_path).read().splitlines()[-15:]
        print("\n".join(tail), flush=True)
        raise gn.NetlistError(f"the simulator exited with {returncode}")
    if not os.path.exists(result_file):
        raise gn.NetlistError("the harness wrote no result file")
    shift, func, done = parse_result(result_file, chains, cycles)
    if not done:
        raise gn.NetlistError("the result file has no closing line: the harness did not finish")
    return pattern, shift, func


def parse_result(path, chains, cycles):
    shift = [None] * cycles
    func = []
    done = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and words[0] == "done":
            done = True
        elif len(words) == 3 and words[0] in ("shift", "func") and len(words[2]) == chains \
                and set(words[2].lower()) <= set("01xz"):
            bits = words[2].lower()[::-1]
            if words[0] == "shift":
                shift[int(words[1])] = bits
            else:
                func.append(bits)
        else:
            raise gn.NetlistError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if any(value is None for value in shift):
        raise gn.NetlistError(f"{path}: {shift.count(None)} shift cycles are missing")
    return shift, func, done


def judge(pattern, shift, func, traced, chains, failures):
    """Compare each scan output with the pattern delayed by the traced chain length."""
    cycles = len(shift)
    inputs = ["".join(str((word >> chain) & 1) for word in pattern) for chain in range(chains)]
    for chain in range(chains):
        output = "".join(bits[chain] for bits in shift)
        flops = sum(1 for element in traced[chain]["elements"] if element[0] == "flop")
        polarity = traced[chain]["polarity"]
        expected = flip(inputs[chain]) if polarity else inputs[chain]
        if traced[chain]["complete"] and output[flops:] == expected[:cycles - flops]:
            print(f"shift: chain {chain:2d}: scan_out[{chain}] repeats scan_in[{chain}] after {flops} "
                  f"cycles, {cycles - flops} bits compared", flush=True)
            continue
        found = find_delay(output, inputs, chain)
        known = next((t for t, bit in enumerate(output) if bit in "01"), None)
        if found:
            source, delay, inverted = found
            failures.add(f"chain {chain}: scan_out[{chain}] repeats scan_in[{source}]"
                         f"{' inverted' if inverted else ''} after {delay} cycles; the netlist trace gives "
                         f"scan_in[{chain}] after {flops} flops")
        elif known is None:
            failures.add(f"chain {chain}: scan_out[{chain}] stays unknown for all {cycles} cycles")
        elif len(set(output[known:])) == 1:
            failures.add(f"chain {chain}: scan_out[{chain}] is stuck at {output[known]} from cycle {known} on "
                         f"(traced length {flops})")
        else:
            unknown = sum(1 for bit in output[known:] if bit not in "01")
            failures.add(f"chain {chain}: scan_out[{chain}] follows no scan input (first known at cycle "
                         f"{known}, {unknown} unknown bits after it, traced length {flops})")
    bad = [chain for chain in range(chains) if any(bits[chain] != "0" for bits in func)]
    if not func:
        failures.add("no cycles with scan_mode low were recorded")
    elif bad:
        failures.add(f"scan_out not low with scan_mode low on bits {bad}")
    else:
        print(f"shift: scan_out low on every bit for {len(func)} cycles with scan_mode low", flush=True)


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def find_delay(output, inputs, chain):
    """The input and delay that an output repeats, own chain first, over at least 64 bits."""
    cycles = len(output)
    order = [chain] + [other for other in range(len(inputs)) if other != chain]
    for source in order:
        for inverted in (False, True):
            reference = flip(inputs[source]) if inverted else inputs[source]
            for delay in range(cycles - 63):
                if output[delay:] == reference[:cycles - delay]:
                    return source, delay, inverted
    return None


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIM"),
                        help="simulator command with {top} and {files} (default: $GATE_SIM)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spread", type=int, default=8, help="largest difference of chain lengths")
    parser.add_argument("--unscanned-clock", action="append", default=[],
                        help="clock port whose flops stay out of scan")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    args = parser.parse_args()
    if not args.simulator or "{files}" not in args.simulator or "{top}" not in args.simulator:
        raise gn.NetlistError("no simulator command with {top} and {files} (set GATE_SIM or --simulator)")
    if not os.path.isfile(HARNESS):
        raise gn.NetlistError(f"harness {HARNESS} does not exist")
    os.makedirs(args.work, exist_ok=True)
    failures = Failures()

    # Read the netlist
    netlist, models = gn.load(args.netlist, args.pdk_root)
    for port in ("scan_in", "scan_out", "scan_mode", "scan_enable", "clk"):
        if port not in netlist.ports:
            raise gn.NetlistError(f"netlist has no port {port}")
    widths = [len(netlist.port_bits(port)) for port in ("scan_in", "scan_out")]
    if widths != [args.chains, args.chains]:
        failures.add(f"scan_in and scan_out are {widths[0]} and {widths[1]} bits wide, not {args.chains}")
        return 1

    # Trace the chains
    traced, owner = trace_chains(netlist, args.chains, failures)
    lengths = [sum(1 for element in chain["elements"] if element[0] == "flop") for chain in traced]
    spread = max(lengths) - min(lengths)
    message = f"chain lengths {min(lengths)} to {max(lengths)} flops, spread {spread} (at most {args.spread})"
    if spread > args.spread:
        failures.add(message)
    else:
        print(f"trace: {message}", flush=True)
    check_lockups(netlist, traced, failures)
    scan_flops = check_flops(netlist, owner, args.unscanned_clock, failures)

    # Shift
    # The run loads each chain and unloads it whole, so every bit that leaves has passed every flop.
    cycles = 2 * max(max(lengths), -(-scan_flops // args.chains)) + MARGIN_CYCLES
    pattern, shift, func = simulate(args, models, args.chains, cycles, args.work)
    judge(pattern, shift, func, traced, args.chains, failures)

    if failures.items:
        print(f"scan_shift: FAIL, {len(failures.items)} failures", flush=True)
        return 1
    print(f"scan_shift: PASS, {args.chains} chains of {min(lengths)} to {max(lengths)} flops shift", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(gn.main_guard(run))
