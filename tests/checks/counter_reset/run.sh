#!/usr/bin/env bash
# usage: tests/checks/counter_reset/run.sh [RTL_FOLDER]
set -u
cd "$(dirname "$0")/../../.."

here=tests/checks/counter_reset
rtl=${1:-rtl}
out=${OUT:-build/checks/counter_reset}
read -r -a phases <<< "${PHASES:-0 370 740}"

fail() {
    echo "COUNTER-RESET FAIL $*"
    exit 1
}

mkdir -p "$out" || fail "cannot create $out"

# design.json lists the sources under rtl/, a run on a changed copy swaps the folder
sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
files=()
for source in $sources; do
    file="$rtl/${source#rtl/}"
    [ -f "$file" ] || fail "missing $file"
    files+=("$file")
done

iverilog -g2012 -o "$out/sim.vvp" -s counter_reset_tb "$here/counter_reset_tb.sv" "$here/icg_model.sv" \
    tb/macros/*.sv "${files[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v 'constant selects in always_\* processes are not fully supported' "$out/compile.log" \
    > "$out/compile_other.log"
if [ $status -ne 0 ] || grep -qiE 'error|sorry' "$out/compile_other.log"; then
    cat "$out/compile_other.log"
    fail "Icarus cannot compile the bench and RTL (log: $out/compile.log)"
fi

# each phase moves the apb_clk edges against clk, in picoseconds, so that the reset falls at three
# points of every core cycle
failed=0
for phase in "${phases[@]}"; do
    log="$out/phase_$phase.log"
    timeout 1200 vvp -n "$out/sim.vvp" "+apb_phase_ps=$phase" > "$log" 2>&1
    status=$?
    grep '^counter-reset' "$log"
    result=$(grep -E '^COUNTER-RESET (PASS|FAIL)' "$log")
    if [ $status -eq 124 ]; then
        echo "phase $phase ps: simulation timed out (log: $log)"
        failed=$((failed + 1))
    elif [ $status -ne 0 ]; then
        echo "phase $phase ps: vvp exited with $status (log: $log)"
        failed=$((failed + 1))
    elif [ "$result" != "COUNTER-RESET PASS" ]; then
        echo "phase $phase ps: ${result:-no result line} (log: $log)"
        failed=$((failed + 1))
    fi
done

[ $failed -eq 0 ] || fail "$failed of ${#phases[@]} phases"
echo "COUNTER-RESET PASS"
