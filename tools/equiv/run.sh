#!/usr/bin/env bash
# Equivalence check of a netlist with the RTL

set -euo pipefail

usage() {
    echo "usage: $0 --top T --netlist FILE --stages DIR --work DIR --lanes N --threads N --budget S" \
         "--lib FILE.. [--expect-difference] -- RTL.." >&2
    exit 2
}

top=""
netlist=""
stages=""
work=""
lanes=""
threads=""
budget=""
libs=()
expect_difference=0
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --lanes) lanes=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --lib) libs+=("$2"); shift 2 ;;
        --expect-difference) expect_difference=1; shift ;;
        --) shift; break ;;
        *) usage ;;
    esac
done
rtl=("$@")
for value in "$top" "$netlist" "$stages" "$work" "$lanes" "$threads" "$budget"; do
    [ -n "$value" ] || usage
done
[ ${#libs[@]} -gt 0 ] && [ ${#rtl[@]} -gt 0 ] || usage
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "equiv: FAIL $*"
    exit 1
}

# Check the inputs
for tool in gatesyn eqcheck python3 timeout; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$stages/ladder.txt" ] && [ -s "$stages/hints.lec" ] \
    || fail "no synthesis stages at $stages (synthesize again with tools/synth.tcl)"
for file in "${libs[@]}" "${rtl[@]}"; do
    [ -s "$file" ] || fail "missing input $file"
done

# Clear the work folder
# The checker refuses paths through symbolic links and inputs beside its job, so it runs in
# the real folder with every input copied one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
echo "equiv: netlist $netlist, work folder $work"

# Write the reference without the scan outputs
# In the RTL scan_out passes scan_in in scan mode, while in layout the stitched chains drive it.
lib_options=()
for file in "${libs[@]}"; do
    lib_options+=(--lib "$(realpath "$file")")
done
gatesyn ref --top "$top" "${lib_options[@]}" -G "LANES=$lanes" --threads "$threads" \
    --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "the reference was not written"; }
[ -s "$work/in/ref.v" ] && [ -f "$work/in/findings.txt" ] || fail "the reference or its findings are missing"

# Accept only findings that the job is set for
# Reads past the end of an array give x in the RTL, which golden_x: dont_care lets take any value.
# An undriven net, latch, three-state or start value would need another job, so it stops the check.
echo "equiv: reference findings: $(cut -d' ' -f1 "$work/in/findings.txt" | sort | uniq -c | xargs)"
unknown=$(cut -d' ' -f1 "$work/in/findings.txt" | grep -vxE 'wire|memory|module|file|box|x|warning' || true)
[ -z "$unknown" ] || fail "reference findings of kinds $(echo $unknown | tr ' ' '\n' | sort -u | xargs)"

# Copy the netlist without the scan outputs
python3 "$here/remove_ports.py" --top "$top" --port scan_out "$netlist" "$work/in/net.v"

# Copy the synthesis stages as hints
cp -r "$stages" "$work/in/stages"

# Write the job
liberty=""
for file in "${libs[@]}"; do
    liberty="$liberty${liberty:+, }'$(realpath "$file")'"
done
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# Prove
# The outer time-out only catches a checker that overruns its own budget.
echo "equiv: proving with $threads threads, budget $budget s"
start=$(date +%s)
set +e
(cd "$work" && timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml) 2>&1 | tee "$work/eqcheck.out"
status=${PIPESTATUS[0]}
set -e
elapsed=$(( $(date +%s) - start ))
verdict=$(grep -h 'Verdict:' "$work/eqcheck.out" | tail -1 | sed 's/.*Verdict: //')
echo "equiv: exit $status after $elapsed s: ${verdict:-no verdict}"

# Judge a bad netlist
# A changed gate must end as a difference (1) or as no answer (2), never as a pass or a refusal.
if [ $expect_difference = 1 ]; then
    case $status in
        1|2) echo "equiv: the changed netlist fails as it must"; exit 0 ;;
        0) fail "the changed netlist passed" ;;
        *) fail "the check did not run on the changed netlist (exit $status)" ;;
    esac
fi

# Judge the proof
[ $status = 0 ] || fail "no proof (exit $status)"
[ -s "$work/report.json" ] || fail "no report"
python3 "$here/check_report.py" "$work/report.json" --netlist "$work/in/net.v" || fail "the report does not hold"
echo "equiv: pass in $elapsed s"
