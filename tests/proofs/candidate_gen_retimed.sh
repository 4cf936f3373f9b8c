#!/usr/bin/env bash
# the retimed candidate generator against the module as of 70ba41a, output for output in every
# cycle after reset; anything short of PASS fails, and broken passes only on a counterexample
# FROZEN_REPOSITORY names the git checkout to take 70ba41a from, for a copy of the tree without .git
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/proofs

frozen_commit=70ba41a
repository=${FROZEN_REPOSITORY:-.}
if ! git -C "$repository" rev-parse --verify --quiet "$frozen_commit^{commit}" > /dev/null; then
    echo "no commit $frozen_commit in $repository; set FROZEN_REPOSITORY to a checkout of the project"
    exit 1
fi

# the frozen copy must differ from the committed module in the module name alone
git -C "$repository" show "$frozen_commit:rtl/candidate_gen.sv" > build/proofs/candidate_gen_committed.sv
sed 's/^module candidate_gen (/module candidate_gen_frozen (/' \
    build/proofs/candidate_gen_committed.sv > build/proofs/candidate_gen_frozen.sv
changed=$(diff build/proofs/candidate_gen_committed.sv build/proofs/candidate_gen_frozen.sv || true)
expected="1c1
< module candidate_gen (
---
> module candidate_gen_frozen ("
if [ "$changed" != "$expected" ]; then
    echo "the frozen copy was not made"
    exit 1
fi

# the broken copy leaves out confidences equal to the l2 threshold, for the broken task
sed "s/l2_level\[value\] = 4'(value) >= cfg_l2_threshold;/l2_level[value] = 4'(value) > cfg_l2_threshold;/" \
    rtl/candidate_gen.sv > build/proofs/candidate_gen_broken.sv
if [ "$(diff rtl/candidate_gen.sv build/proofs/candidate_gen_broken.sv | grep -c '^[<>]')" -ne 2 ]; then
    echo "the broken copy was not made"
    exit 1
fi

if [ $# -eq 0 ]; then
    echo "usage: $0 bmc|bmc_interface|prove|prove_interface|search|broken ..."
    exit 1
fi

status=0
for task in "$@"; do
    expected=PASS
    if [ "$task" = broken ]; then
        expected=FAIL
    fi
    sby -f tests/proofs/candidate_gen_retimed.sby "$task" -d "build/proofs/candidate_gen_retimed_$task" || true
    if ! grep -q "^$expected" "build/proofs/candidate_gen_retimed_$task/status"; then
        echo "$task: $(cat "build/proofs/candidate_gen_retimed_$task/status" 2>/dev/null || echo no status), $expected expected"
        status=1
    fi
done
exit $status
