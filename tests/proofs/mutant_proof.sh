#!/usr/bin/env bash
# usage: mutant_proof.sh WORK [CONDITION]
# Proves the list builder with CONDITION in place of the SCALE test that loads the setup
# registers (1'b1 by default, mutant 107) equal to the list builder as written.
set -uo pipefail

work=$1
condition=${2:-1\'b1}
here=$(cd "$(dirname "$0")" && pwd)
rtl=rtl/bds_reg_order.sv
line=380
original='if (state_q == SCALE) begin'
limit=1800

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || { echo "mutant_proof: $tool is missing"; exit 1; }
done
[ -f "$rtl" ] || { echo "mutant_proof: $rtl is missing"; exit 1; }
[ "$(sed -n "${line}p" "$rtl" | sed 's/^ *//')" = "$original" ] \
  || { echo "mutant_proof: line $line of $rtl no longer reads '$original'"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# both copies under their own names, the mutant changed in its own line alone
sed 's/^module bds_reg_order (/module reg_order_gold (/' "$rtl" > "$work/gold.sv"
sed -e 's/^module bds_reg_order (/module reg_order_mutant (/' \
  -e "${line}s|if (state_q == SCALE) begin|if ($condition) begin|" "$rtl" > "$work/mutant.sv"
changed=$(diff "$work/gold.sv" "$work/mutant.sv" | grep -c '^>')
[ "$changed" -eq 2 ] || { echo "mutant_proof: the mutant differs in $changed lines, not in the module name and line $line"; exit 1; }
echo "mutant_proof: line $line of the mutant: $(sed -n "${line}p" "$work/mutant.sv" | sed 's/^ *//')"

cp "$here/reg_order_miter.sv" "$here/reg_order_miter.ys" "$here/reg_order_miter.sby" "$work/"

start=$(date +%s)
(cd "$work" && timeout "$limit" sby -f reg_order_miter.sby > sby.log 2>&1)
status=$?
grep -E 'summary:|DONE' "$work/sby.log"
echo "mutant_proof: sby ended with $status after $(( $(date +%s) - start )) s"

# only a k-induction pass is a proof
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$work/reg_order_miter/status" 2> /dev/null \
  || ! grep -q 'successful proof by k-induction' "$work/sby.log"; then
  echo "mutant_proof: FAIL, the mutant is not proved equivalent"
  exit 1
fi
echo "mutant_proof: PASS, the mutant is proved equivalent"
