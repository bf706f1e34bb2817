#!/usr/bin/env bash
# usage: mutant_proof.sh WORK MUTANT [REPLACEMENT]
# Proves the list builder with REPLACEMENT in the mutated part of the line of MUTANT (107 or 28)
# equal to the list builder as written. REPLACEMENT defaults to the mutation itself.
set -uo pipefail

work=${1:-}
mutant=${2:-}
usage='usage: mutant_proof.sh WORK MUTANT [REPLACEMENT], with MUTANT 107 or 28'
[ -n "$work" ] || { echo "$usage"; exit 1; }
rtl=rtl/bds_reg_order.sv
limit=1800

# the line of each mutant, split around its mutated part
case $mutant in
  107)
    line=387
    before='if ('
    part='state_q == SCALE'
    after=') begin'
    mutation="1'b1"
    ;;
  28)
    # The mutant changes one of the six compares that the loop over g unrolls to, the one
    # of bundle_cce[1], so the label 2'd0 is added for g == 1 alone.
    line=526
    before=''
    part="2'd2"
    after=": bundle_cce[g] = first_cce_offset + 4'(ahead >> 1);"
    mutation="2'd2, (g == 1 ? 2'd0 : 2'd2)"
    ;;
  *)
    echo "$usage"
    exit 1
    ;;
esac
replacement=${3:-$mutation}
original=$before$part$after
here=$(cd "$(dirname "$0")" && pwd)

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || { echo "mutant_proof: $tool is missing"; exit 1; }
done
[ -f "$rtl" ] || { echo "mutant_proof: $rtl is missing"; exit 1; }
[ "$(sed -n "${line}p" "$rtl" | sed 's/^ *//')" = "$original" ] \
  || { echo "mutant_proof: line $line of $rtl no longer reads '$original'"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# both copies under their own names, the mutant changed in its own line alone
indent=$(sed -n "${line}p" "$rtl" | sed 's/[^ ].*//')
sed 's/^module bds_reg_order (/module reg_order_gold (/' "$rtl" > "$work/gold.sv"
sed 's/^module bds_reg_order (/module reg_order_mutant (/' "$rtl" \
  | LINE=$line TEXT="$indent$before$replacement$after" awk 'NR == ENVIRON["LINE"] + 0 { print ENVIRON["TEXT"]; next } { print }' \
  > "$work/mutant.sv"
changed=$(diff "$work/gold.sv" "$work/mutant.sv" | grep -c '^>')
[ "$changed" -eq 2 ] || { echo "mutant_proof: the mutant differs in $changed lines, not in the module name and line $line"; exit 1; }
echo "mutant_proof: mutant $mutant, line $line of the mutant: $(sed -n "${line}p" "$work/mutant.sv" | sed 's/^ *//')"

cp "$here/reg_order_miter.sv" "$here/reg_order_miter.ys" "$here/reg_order_miter.sby" "$work/"

start=$(date +%s)
(cd "$work" && timeout "$limit" sby -f reg_order_miter.sby > sby.log 2>&1)
status=$?
grep -E 'summary:|DONE' "$work/sby.log"
echo "mutant_proof: sby ended with $status after $(( $(date +%s) - start )) s"

# only a k-induction pass is a proof
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$work/reg_order_miter/status" 2> /dev/null \
  || ! grep -q 'successful proof by k-induction' "$work/sby.log"; then
  echo "mutant_proof: FAIL, mutant $mutant is not proved equivalent"
  exit 1
fi
echo "mutant_proof: PASS, mutant $mutant is proved equivalent"
