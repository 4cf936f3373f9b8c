#!/usr/bin/env bash
# the candidate generator against a copy whose second chain word never makes entry 7 a new write
# candidate, by the directed trace or by the named sby tasks; anything short of PASS fails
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

if [ $# -eq 0 ]; then
    echo "usage: $0 trace|replay|replay_requests|ports|requests|reach|drop|prove ..."
    exit 1
fi

status=0
for task in "$@"; do
    if [ "$task" = trace ]; then
        rm -f build/proofs/candidate_gen_entry7_tb
        iverilog -g2012 -o build/proofs/candidate_gen_entry7_tb tests/proofs/icg_latch.v rtl/clock_gate.sv \
            rtl/candidate_gen.sv build/proofs/candidate_gen_mutant.sv tests/proofs/candidate_gen_pair.sv tests/proofs/candidate_gen_entry7_sequence.sv \
            tests/proofs/candidate_gen_entry7_tb.sv \
            2>&1 | grep -v 'sorry: constant selects' || true
        vvp -n build/proofs/candidate_gen_entry7_tb | tee build/proofs/candidate_gen_entry7_tb.log
        grep -q '^PASS' build/proofs/candidate_gen_entry7_tb.log || status=1
        continue
    fi
    # the replay tasks pass only when the miter fails on the directed trace
    expected=PASS
    if [ "$task" = replay ] || [ "$task" = replay_requests ]; then
        expected=FAIL
    fi
    sby -f tests/proofs/candidate_gen_entry7.sby "$task" -d "build/proofs/candidate_gen_entry7_$task" || true
    if ! grep -q "^$expected" "build/proofs/candidate_gen_entry7_$task/status"; then
        echo "$task: $(cat "build/proofs/candidate_gen_entry7_$task/status" 2>/dev/null || echo no status), $expected expected"
        status=1
    fi
done
exit $status
