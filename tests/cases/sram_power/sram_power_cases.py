"""Bad and good inputs for the SRAM access power script, and a run of it on each."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "sram_power.py")
CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
INSTANCE = "lapidary_fxap_tb.dut.u_memory_banks.g_bank[0].u_bank.g_512x64.u_macro"
READ_WHEN = "A_MEN  & !A_WEN & A_REN"

# Kit's typical access energies in pJ, as the good case expects them
READ_PJ = 68.8967
WRITE_PJ = 80.0160


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the generated inputs and logs")
    parser.add_argument("--liberty", required=True, help=f"the kit's typical Liberty of {CELL}")
    return parser.parse_args()


def counts_text(from_ns=1000, to_ns=101000, figures=None, reads=1000, writes=500, unknown=0, window=None):
    figures = figures or (from_ns, to_ns)
    lines = [f"FIGURE update_start_ns {figures[0]}", f"FIGURE update_end_ns {figures[1]}",
             f"sram_count macro {INSTANCE} {CELL}",
             f"sram_count edge {INSTANCE} A_CLK A_MEN=1 A_WEN=0 A_REN=1 {reads}",
             f"sram_count edge {INSTANCE} A_CLK A_MEN=1 A_WEN=1 A_REN=0 {writes}",
             f"sram_count unknown {INSTANCE} A_CLK {unknown}",
             f"sram_count edge {INSTANCE} A_BIST_CLK A_BIST_MEN=0 A_BIST_WEN=0 A_BIST_REN=0 {reads + writes}",
             f"sram_count unknown {INSTANCE} A_BIST_CLK 0",
             window or f"sram_count window {from_ns:.3f} {to_ns:.3f}",
             "sram_count clk 12903"]
    return "\n".join(lines) + "\n"


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def without_read_group(text):
    """The Liberty text with the read group of pin A_CLK taken out."""
    start = text.index("pin(A_CLK)")
    when = text.index(f'when : "{READ_WHEN}"', start)
    group = text.rindex("internal_power()", start, when)
    depth, index = 0, text.index("{", group)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:group] + text[index + 1:]
        index += 1


def with_read_table(text):
    """The Liberty text with the read energy of pin A_CLK as a table over the clock slew."""
    start = text.index(f'when : "{READ_WHEN}"', text.index("pin(A_CLK)"))
    scalar = re.compile(r'rise_power\("scalar"\)\{\s*values \(([0-9.]+)\);')
    match = scalar.search(text, start)
    table = f'rise_power("CLKTRAN_constraint_template"){{ index_1("0.010, 0.050, 0.200, 0.400, 1.000"); ' \
            f'values ("{match.group(1)}, {match.group(1)}, {match.group(1)}, {match.group(1)}, {match.group(1)}");'
    return text[:match.start()] + table + text[match.end():]


def run(name, out, counts, liberty, expect, macros=None):
    """Run the script on one case; expect is the failure's text, or None for a pass."""
    command = [sys.executable, SCRIPT, "--counts", counts, "--liberty", liberty,
               "--out", os.path.join(out, f"{name}.tsv")]
    if macros is not None:
        command += ["--macros", str(macros)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    write(os.path.join(out, f"{name}.log"), log)
    failure = [line for line in log.splitlines() if line.startswith("FAIL")]
    if expect is None:
        passed = result.returncode == 0
        print(f"sram_power_cases: {name}: exit {result.returncode}", flush=True)
    else:
        passed = result.returncode == 1 and any(re.search(expect, line) for line in failure)
        print(f"sram_power_cases: {name}: exit {result.returncode}, {failure[0] if failure else 'no FAIL line'}",
              flush=True)
    return passed, log


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.liberty):
        sys.exit(f"sram_power_cases: missing {args.liberty}")
    kit_text = open(args.liberty).read()
    out = args.out
    results = []

    # Check the sums on counts made by hand
    good = write(os.path.join(out, "good_counts.txt"), counts_text())
    passed, _ = run("good", out, good, args.liberty, None, macros=1)
    expected_mw = (1000 * READ_PJ + 500 * WRITE_PJ) * 1e-12 / 100000e-9 * 1e3
    if passed:
        rows = [line.split("\t") for line in open(os.path.join(out, "good.tsv")).read().splitlines()[1:]]
        passed = len(rows) == 1 and rows[0][2:5] == ["1000", "500", "0"] \
            and abs(float(rows[0][7]) - expected_mw) < 1e-6
        print(f"sram_power_cases: good: expected {expected_mw:.6f} mW, table gives "
              f"{rows[0][7] if rows else 'no row'}", flush=True)
    results.append(("good", passed))

    # Write the bad Liberty files
    no_read = write(os.path.join(out, "no_read_group.lib"), without_read_group(kit_text))
    table = write(os.path.join(out, "read_table.lib"), with_read_table(kit_text))
    cut = write(os.path.join(out, "cut.lib"), kit_text[:len(kit_text) // 2])

    # Write the bad counts
    bad_line = write(os.path.join(out, "bad_line.txt"), counts_text() + "sram_count edge bank0 A_CLK 12\n")
    empty_window = write(os.path.join(out, "empty_window.txt"), counts_text(from_ns=1000, to_ns=1000))
    other_window = write(os.path.join(out, "other_window.txt"), counts_text(figures=(1000, 99000)))
    unknown = write(os.path.join(out, "unknown.txt"), counts_text(unknown=3))
    whole = write(os.path.join(out, "whole.txt"), counts_text(window="sram_count window whole 3209017.020"))

    cases = [
        ("no_read_group", good, no_read, r"no when-condition of A_CLK covers A_MEN=1 A_WEN=0 A_REN=1", None),
        ("read_table", good, table, r"rise_power of pin A_CLK when .* is not a scalar table", None),
        ("cut_liberty", good, cut, r"(has no end|without end)$", None),
        ("missing_liberty", good, os.path.join(out, "absent.lib"), r"missing Liberty file", None),
        ("missing_counts", os.path.join(out, "absent.txt"), args.liberty, r"missing counts file", None),
        ("bad_line", bad_line, args.liberty, r"bad_line.txt:11: cannot read", None),
        ("empty_window", empty_window, args.liberty, r"has no length", None),
        ("other_window", other_window, args.liberty, r"but the bench printed", None),
        ("unknown_enable", unknown, args.liberty, r"3 edges of A_CLK .* at X or Z", None),
        ("whole_run", whole, args.liberty, r"cover the whole run", None),
        ("macro_count", good, args.liberty, r"1 macros counted, expected 19", 19),
    ]
    for name, counts, liberty, expect, macros in cases:
        passed, _ = run(name, out, counts, liberty, expect, macros)
        results.append((name, passed))

    failed = [name for name, passed in results if not passed]
    for name in failed:
        print(f"sram_power_cases: {name} did not end as expected (log in {out}/{name}.log)", flush=True)
    print(f"sram_power_cases: {len(results) - len(failed)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
