#!/usr/bin/env bash
# The partition's equivalence check must fail on a single swapped gate: the buffer that drives the
# port res_moved in the routed netlist becomes an inverter of the same drive.
# Run from the top of the checkout: tests/cases/equivalence_bad/swap_gate.sh
set -euo pipefail

build=${BUILD:-build}
results=$build/bank/flow/results/asap7/ecmp_bank/base
folder=$build/eq/bank_bad
mkdir -p "$folder"

# netlist with one gate swapped
netlist=$folder/6_final_swapped.v
awk '{ line[NR] = $0 }
     /\.Y\(res_moved\)\);/ && line[NR - 1] ~ /^ BUFx/ { sub(/^ BUFx/, " INVx", line[NR - 1]); swapped = 1 }
     END { for (i = 1; i <= NR; i++) print line[i]; exit !swapped }' \
  "$results/6_final.v" > "$netlist" || { echo "no buffer drives res_moved" >&2; exit 1; }
diff "$results/6_final.v" "$netlist" || true

# the check must fail on a difference, not on a refused input, a broken run or a timeout
status=0
make --no-print-directory bank-eq BANK_EQ="$folder/check" BANK_EQ_LAYOUT="$netlist" || status=$?
verdict=$(cat "$folder/check/verdict" 2>/dev/null || echo none)
if [[ $status -ne 0 && $verdict == different ]]; then
  echo "bank-eq failed on the swapped gate as it should"
else
  echo "bank-eq gave '$verdict' (exit $status) on the swapped gate, expected different" >&2
  exit 1
fi
