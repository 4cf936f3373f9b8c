#!/usr/bin/env bash
# usage: tests/mutants/apb_ready.sh [MUTANT ...]
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/mutants/apb_ready}
gate='    assign apb_ready = ready & ~apb_reset;'
decide='    assign decide = apb_sel & ~ready;'
commit='    assign write_commit = apb_sel & apb_enable & apb_write & ready & config_hit;'

# name, line of rtl/apb_regs.sv, its replacement; decide_port and commit_port differ from the
# design only in the cycle that begins at the assert edge, whose decision and commit the reset
# discards at the next edge, so they are expected to survive
mutants=(
    "none|$gate|$gate"
    "ungated|$gate|    assign apb_ready = ready;"
    "inverted|$gate|    assign apb_ready = ready & apb_reset;"
    "decide_port|$decide|    assign decide = apb_sel & ~apb_ready;"
    "commit_port|$commit|    assign write_commit = apb_sel & apb_enable & apb_write & apb_ready & config_hit;"
    "core_gate|$gate|    assign apb_ready = ready & ~core_in_reset;"
)
chosen=" ${*:-none ungated inverted decide_port commit_port core_gate} "

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
runs=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))') || exit 1
status=0

for entry in "${mutants[@]}"; do
    IFS='|' read -r name line replacement <<< "$entry"
    [[ "$chosen" == *" $name "* ]] || continue
    folder="$out/$name"
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp rtl/*.sv "$folder/rtl/"

    # the line must stand exactly once, or the mutant is not the one named
    LINE=$line REPLACEMENT=$replacement python3 - "$folder/rtl/apb_regs.sv" <<'PYTHON' || exit 1
import os, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
if lines.count(os.environ["LINE"]) != 1:
    sys.exit("%s: the line to change is not there once" % path)
lines[lines.index(os.environ["LINE"])] = os.environ["REPLACEMENT"]
open(path, "w").write("\n".join(lines))
PYTHON

    files=()
    for source in $sources; do
        files+=("$folder/rtl/${source#rtl/}")
    done
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$folder/obj" --top-module l2pf_tb -o bench \
            tb/macros/*.sv tests/checks/counter_reset/icg_model.sv "${files[@]}" tb/l2pf_tb.sv \
            > "$folder/build.log" 2>&1; then
        echo "$name: build failed (log: $folder/build.log)"
        status=1
        continue
    fi

    caught=()
    for run in $runs; do
        log="$folder/${run#+}.log"
        timeout 120 "$folder/obj/bench" +verilator+seed+1 "$run" +period_ns=1.111 > "$log" 2>&1
        if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
            caught+=("${run#+test=}")
        fi
    done
    if [ "$name" = none ]; then
        echo "none: ${#caught[@]} runs fail${caught:+ (${caught[*]})}"
        [ ${#caught[@]} -eq 0 ] || status=1
    else
        echo "$name: ${caught[*]:-SURVIVES}"
    fi
done
exit $status
