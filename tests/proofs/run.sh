#!/usr/bin/env bash
# the trainer's pushed_recent mutant changes no output; anything short of a proof fails
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/proofs

# the stuck copy must differ from the design in exactly the one line
sed -e 's/^module region_trainer (/module region_trainer_stuck (/' \
    -e "s/pushed_recent <= push;/pushed_recent <= 1'b1;/" \
    rtl/region_trainer.sv > build/proofs/region_trainer_stuck.sv
if [ "$(diff rtl/region_trainer.sv build/proofs/region_trainer_stuck.sv | grep -c '^>')" -ne 2 ]; then
    echo "the stuck copy was not made"
    exit 1
fi

sby -f tests/proofs/trainer_pushed_recent.sby -d build/proofs/trainer_pushed_recent
