"""Faulty copies of a gate-level netlist for the gate-level checks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist as gn  # noqa: E402
import scan_shift  # noqa: E402


def escape(netlist, name):
    """A net name as Verilog text: plain for a simple name or a bit of a declared bus."""
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?", name)
    if match and (not match.group(2) or match.group(1) in netlist.buses):
        return name
    return f"\\{name} "


def statement_span(lines, instance_line):
    """First and last line index of the instance statement that starts on a line."""
    last = instance_line - 1
    while not lines[last].rstrip().endswith(";"):
        last += 1
    return instance_line - 1, last


def reconnect(lines, netlist, instance, pin, net_text):
    """Point one pin of an instance at another net, in the text."""
    first, last = statement_span(lines, netlist.instance_line[instance])
    statement = "".join(lines[first:last + 1])
    pattern = re.compile(r"\." + re.escape(pin) + r"\((\\\S+ |[^()]*)\)")
    match = pattern.search(statement)
    if not match:
        raise gn.NetlistError(f"pin {pin} of {instance} not found in the text")
    old = match.group(1)
    statement = statement[:match.start(1)] + net_text + statement[match.end(1):]
    # Keep one list entry a line, so that the line numbers of other instances stay valid
    lines[first:last + 1] = [statement] + [""] * (last - first)
    return old


def chain_order(netlist):
    """Elements of each scan chain, from scan_in to scan_out."""
    failures = scan_shift.Failures()
    chains = len(netlist.port_bits("scan_in"))
    traced, _ = scan_shift.trace_chains(netlist, chains, failures)
    if failures.items:
        raise gn.NetlistError("the input netlist's chains do not trace")
    return [chain["elements"] for chain in traced]


def cut_scan(netlist, lines, chain):
    """Tie one scan input low in the middle of a chain."""
    flops = [name for kind, name, _ in chain_order(netlist)[chain] if kind == "flop"]
    victim = flops[len(flops) // 2]
    old = reconnect(lines, netlist, victim, "SCD", "1'b0")
    return f"SCD of {victim} (flop {len(flops) // 2} of chain {chain}) cut from {old.strip()} and tied low"


def swap_scan(netlist, lines, chain):
    """Swap the scan inputs of two flops in two chains."""
    order = chain_order(netlist)
    other = (chain + 1) % len(order)
    first = [name for kind, name, _ in order[chain] if kind == "flop"][300]
    second = [name for kind, name, _ in order[other] if kind == "flop"][600]
    first_net = netlist.net(first, "SCD")
    second_net = netlist.net(second, "SCD")
    reconnect(lines, netlist, first, "SCD", escape(netlist, second_net))
    reconnect(lines, netlist, second, "SCD", escape(netlist, first_net))
    return f"SCD of {first} (chain {chain}) and of {second} (chain {other}) swapped"


def drop_lockup(netlist, lines, chain):
    """Remove the first lockup latch between two flops, from the given chain on."""
    order = chain_order(netlist)
    for step in range(len(order)):
        index = (chain + step) % len(order)
        elements = order[index]
        for position, (kind, name, _) in enumerate(elements[1:-1], 1):
            if kind == "latch" and elements[position + 1][0] == "flop":
                following = elements[position + 1][1]
                reconnect(lines, netlist, following, "SCD", escape(netlist, netlist.net(name, "D")))
                first, last = statement_span(lines, netlist.instance_line[name])
                lines[first:last + 1] = [""] * (last - first + 1)
                return f"lockup latch {name} of chain {index} removed: {following} reads its D net"
    raise gn.NetlistError("no chain has a lockup latch between two flops")


def tie_reset(netlist, lines, port):
    """Tie the reset pin of the register behind an output port high."""
    net, _, stop = gn.trace_back(netlist, netlist.port_net(port))
    if stop is None or stop[0] == "<port>" or not gn.FLOP_CELLS.match(netlist.cell_of[stop[0]]):
        raise gn.NetlistError(f"{port} is not driven by a register through buffers")
    register = stop[0]
    ties = [netlist.net(name, "L_HI") for name, cell in netlist.cell_of.items() if cell.startswith("sg13g2_tiehi")]
    ties = [tie for tie in ties if tie]
    if not ties:
        raise gn.NetlistError("the netlist has no high tie")
    old = reconnect(lines, netlist, register, "RESET_B", escape(netlist, ties[0]))
    return f"RESET_B of {register}, which drives {port}, moved from {old.strip()} to {ties[0]}"


def register_instance(netlist, register):
    """The flop that synthesis made of a named RTL register."""
    found = [name for name, cell in netlist.cell_of.items()
             if gn.FLOP_CELLS.match(cell) and (name == register or name.startswith(register + "$"))]
    if len(found) != 1:
        raise gn.NetlistError(f"{len(found)} flops hold register {register}, expected one")
    return found[0]


def tie_data(netlist, lines, register):
    """Tie the data input of a register low."""
    instance = register_instance(netlist, register)
    old = reconnect(lines, netlist, instance, "D", "1'b0")
    return f"D of {instance} cut from {old.strip()} and tied low"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut-scan", "swap-scan", "drop-lockup", "tie-reset", "tie-pass",
                                          "cut-inject"])
    parser.add_argument("netlist", help="good netlist")
    parser.add_argument("output", help="faulty copy, written outside the repository")
    parser.add_argument("--chain", type=int, default=3, help="chain for the scan faults")
    # The AXI output registers are also cleared through their data inputs during reset, so a tied
    # reset pin there leaves no unknown; the TAP's TDO register has no such path.
    parser.add_argument("--port", default="tap_tdo", help="output port for tie-reset")
    parser.add_argument("--bank", type=int, default=7, help="memory bank whose pass flag tie-pass ties low")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    args = parser.parse_args()

    netlist, _ = gn.load(args.netlist, args.pdk_root)
    with open(args.netlist) as handle:
        lines = handle.readlines()
    if args.fault == "cut-scan":
        change = cut_scan(netlist, lines, args.chain)
    elif args.fault == "swap-scan":
        change = swap_scan(netlist, lines, args.chain)
    elif args.fault == "drop-lockup":
        change = drop_lockup(netlist, lines, args.chain)
    elif args.fault == "tie-reset":
        change = tie_reset(netlist, lines, args.port)
    elif args.fault == "tie-pass":
        change = tie_data(netlist, lines, f"u_mbist_ctrl.pass[{args.bank}]")
    else:
        # The first flop of the FAIL_INJECT synchronizer, so the comparators never invert
        change = tie_data(netlist, lines, "u_mbist_ctrl.u_fail_sync.first")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(f"// Faulty copy made by tests/cases/netlist_faults.py: {change}\n")
        handle.writelines(lines)
    print(f"netlist_faults: {change}", flush=True)
    print(f"netlist_faults: written to {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(gn.main_guard(main))
