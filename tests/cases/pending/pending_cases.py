"""Rows of signoff/pending at work on small inputs, written at run time.

The clock tree check runs with a stand-in timer (this file's 'timer' command), which writes the clock
arrivals that the case's constraints name instead of timing a layout: skewed as on r11_route (a macro
pin at 2.050 ns, the latest register at 2.842 ns) or balanced. The wrapper of the checks that name no
items (scripts/pending.py) runs on commands that fail, pass and cannot run. Every pending list holds a
sign-off row too, which the own checks skip.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))

# Clock sinks by case: pin, master, kind, late arrival in ns
ARRIVALS = {
    "skewed": [("u_bank0/A_CLK", "RM_IHPSG13_1P_512x64_c2_bm_bist", "macro", 2.050),
               ("u_first/CLK", "sg13g2_sdfrbp_1", "flop", 2.245),
               ("u_last/CLK", "sg13g2_sdfrbp_1", "flop", 2.842)],
    "balanced": [("u_bank0/A_CLK", "RM_IHPSG13_1P_512x64_c2_bm_bist", "macro", 2.400),
                 ("u_first/CLK", "sg13g2_sdfrbp_1", "flop", 2.450),
                 ("u_last/CLK", "sg13g2_sdfrbp_1", "flop", 2.700)],
}
SIGNOFF_ROW = "lapidary_fxap:drc:*  a row of the sign-off, which the own checks skip\n"
SKEW_ROW = "clock_tree_check  skew 0.792 ns at the slow corner against 0.6 ns: the macro pins arrive early\n"
WHOLE_ROW = "port_nets  a row that holds the whole check open\n"


def timer():
    """Stand in for scripts/clock_tree_check.tcl: write a session's files from the constraints' case."""
    out, mode, sdc = os.environ["CLOCK_CHECK_OUT"], os.environ["CLOCK_CHECK_MODE"], os.environ["CLOCK_CHECK_SDC"]
    text = open(sdc).read()
    case = re.search(r"^# arrivals (\w+)$", text, re.M).group(1)
    sinks = ARRIVALS[case]
    with open(os.path.join(out, "sinks.tsv"), "w") as handle:
        for pin, master, kind, late in sinks:
            handle.write(f"{pin}\t{master}\t{kind}\tclk\t{late:.4f}\t{late - 0.05:.4f}\t0.200\n")
    with open(os.path.join(out, "tree.tsv"), "w") as handle:
        handle.write("clkbuf_0/X\toutput\tsg13g2_buf_16\t0.150\n")
    open(os.path.join(out, "limits.tsv"), "w").close()
    with open(os.path.join(out, "mode.tsv"), "w") as handle:
        handle.write(f"mode\t{mode}\nclocks\tclk\ncase_0\t0\ncase_1\t0\n")
    with open(os.path.join(out, "constraints.sdc"), "w") as handle:
        handle.write("".join(line + "\n" for line in text.splitlines() if not line.startswith("#")))
    print(f"clock_tree: done, {len(sinks)} sinks on 1 nets of clk in {mode}")


def main():
    if sys.argv[1:2] == ["timer"]:
        return timer()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the written inputs and the logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def write(name, text):
        path = os.path.join(args.out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    stand_in = write("stand_in.txt", "A DEF, LEF, Liberty and SPEF that the stand-in timer does not read\n")
    sdc = {case: write(f"{case}.sdc", f"# arrivals {case}\ncreate_clock -name clk -period 7.7505 [get_ports clk]\n")
           for case in ARRIVALS}
    rows = write("rows", "# open items\n" + SIGNOFF_ROW + SKEW_ROW + WHOLE_ROW)
    none = write("none", SIGNOFF_ROW)
    unknown = write("unknown_item", SIGNOFF_ROW + SKEW_ROW.replace("skew", "skw", 1))
    garbled = write("garbled", SIGNOFF_ROW + SKEW_ROW + "port_nets\n")

    def clock(case, pending):
        return [sys.executable, os.path.join(ROOT, "scripts/clock_tree_check.py"), "--def", stand_in,
                "--lef", stand_in, "--lib", "slow", stand_in, "--spef", stand_in, "--mode", f"func={sdc[case]}",
                "--checks", "insertion", "--tool", f"{sys.executable} {os.path.abspath(__file__)} timer",
                "--out", os.path.join(args.out, f"clock_{case}"), "--pending", pending]

    def wrapped(pending, *command):
        return [sys.executable, os.path.join(ROOT, "scripts/pending.py"), "--pending", pending,
                "--check", "port_nets", *command]

    cases = [
        ("skewed tree under its row", clock("skewed", rows), 0,
         r"^clock: OPEN clock_tree_check  skew 0\.792 ns(.|\n)*^clock: open 1: func slow skew 0\.792"),
        ("balanced tree under a skew row", clock("balanced", rows), 1,
         r"^clock: skew passed, but .* still holds its row clock_tree_check  skew"),
        ("skewed tree without a row", clock("skewed", none), 1, r"^clock: FAILED 1: func slow skew 0\.792"),
        ("a row for an item the check lacks", clock("skewed", unknown), 1,
         r"^clock: .* the row clock_tree_check skw names no item of clock_tree_check \(insertion, skew\)"),
        ("an unparsed line", clock("balanced", garbled), 1, r"^clock: .*garbled:3: unparsed line 'port_nets'"),
        ("failing check under its row", wrapped(rows, "--", "sh", "-c", "echo 'FAIL: two ports'; exit 1"), 0,
         r"^pending: OPEN port_nets  a row that holds"),
        ("failing check's status under its row", wrapped(rows, "--status", "1"), 0,
         r"^pending: port_nets failed and stays open under its row"),
        ("passing check under a row", wrapped(rows, "--", "true"), 1,
         r"^pending: port_nets passed, but .* still holds its row port_nets  a row"),
        ("failing check without a row", wrapped(none, "--", "sh", "-c", "echo 'FAIL: two ports'; exit 1"), 1,
         r"\AFAIL: two ports\n\Z"),
        ("check that cannot run, under its row", wrapped(rows, "--", "sh", "-c", "exit 2"), 2,
         r"^pending: port_nets could not run \(exit 2\); no row holds that open"),
        ("an unparsed line, for the wrapper", wrapped(garbled, "--", "true"), 2,
         r"^pending: FAIL port_nets: .*garbled:3: unparsed line"),
    ]

    passed = failed = 0
    for title, command, expected, pattern in cases:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        found = re.search(pattern, result.stdout, re.M)
        ok = result.returncode == expected and found
        passed += bool(ok)
        failed += not ok
        shown = (found.group(0).splitlines() or [""])[-1] if found else (result.stdout.strip().splitlines() or [""])[-1]
        print(f"pending_cases: {'ok  ' if ok else 'MISS'} {title}: exit {result.returncode} (wanted {expected}), "
              f"{shown.strip()[:110]}", flush=True)
        if not ok:
            print("\n".join("pending_cases:   " + line for line in result.stdout.strip().splitlines()[-10:]),
                  flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
