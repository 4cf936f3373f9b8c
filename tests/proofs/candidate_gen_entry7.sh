#!/usr/bin/env bash
# the candidate generator against a copy whose second chain word never makes entry 7 a new write
# candidate; tasks are ports, requests and prove, all three by default, and anything short of PASS fails
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/proofs

# the mutant copy must differ from the design in exactly the module name and line 252
sed -e 's/^module candidate_gen (/module candidate_gen_mutant (/' \
    -e "s/new_candidate\[staged_row\[word\]\[1\]\]\[entry\] = !staged_killed\[word\];/new_candidate[staged_row[word][1]][entry] = (word == 2 \&\& entry == 7) ? 1'b0 : !staged_killed[word];/" \
    rtl/candidate_gen.sv > build/proofs/candidate_gen_mutant.sv
changed=$(diff rtl/candidate_gen.sv build/proofs/candidate_gen_mutant.sv | grep '^[<>]' | cut -c3- || true)
expected="module candidate_gen (
module candidate_gen_mutant (
                    new_candidate[staged_row[word][1]][entry] = !staged_killed[word];
                    new_candidate[staged_row[word][1]][entry] = (word == 2 && entry == 7) ? 1'b0 : !staged_killed[word];"
if [ "$changed" != "$expected" ] || [ "$(diff rtl/candidate_gen.sv build/proofs/candidate_gen_mutant.sv | grep -c '^[0-9]')" -ne 2 ]; then
    echo "the mutant copy was not made"
    exit 1
fi

# the loops around it must still be entry, macro and word, or the mutant names another term
loops=$(grep -B8 'new_candidate\[staged_row\[word\]\[1\]\]\[entry\] = ' rtl/candidate_gen.sv | grep -o 'for (int [a-z]*' | tr '\n' ' ')
if [ "$loops" != "for (int entry for (int macro for (int word " ]; then
    echo "the loops around the mutated line have changed"
    exit 1
fi

tasks=("$@")
if [ ${#tasks[@]} -eq 0 ]; then
    tasks=(ports requests prove)
fi

status=0
for task in "${tasks[@]}"; do
    sby -f tests/proofs/candidate_gen_entry7.sby "$task" -d "build/proofs/candidate_gen_entry7_$task" || status=1
    grep -q '^PASS' "build/proofs/candidate_gen_entry7_$task/status" || status=1
done
exit $status
