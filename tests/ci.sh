#!/usr/bin/env bash
# every check that runs on a landing; ends with the pass and fail count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (log: build/ci/$name.log)"
        tail -20 "build/ci/$name.log"
    fi
}

run() {
    local name=$1
    shift
    "$@" > "build/ci/$name.log" 2>&1
    record "$name" $?
}

# sign-off verdicts: OPEN and PARTIAL pass, FAIL and ERROR do not
signoff_run() {
    local name=$1
    shift
    signoff run signoff/l2pf.toml "$@" > "build/ci/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && ! grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "build/ci/$name.log"; then
        status=1
    fi
    record "$name" $status
}

# the flow runs beside the function checks, through placement without its timing repair and the spares
make ci-flow PLACE_REPAIR_TIMING=0 > build/ci/flow.log 2>&1 &
flow_job=$!

run model_self_test python3 model/test_model.py
run four_state_reset bash tests/checks/four_state_reset/run.sh
run counter_reset bash tests/checks/counter_reset/run.sh
run cases_current python3 model/make_cases.py --check
signoff_run function --only lock,design,bench,coverage,mutants --out build/signoff/ci

wait $flow_job
record flow $?
if [ -f build/flow/spares.odb ]; then
    signoff_run early --early build/flow/spares.odb --out build/signoff/early
else
    echo "FAIL early (no placed database with its spares)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
