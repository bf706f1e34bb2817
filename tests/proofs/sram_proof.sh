#!/usr/bin/env bash
# usage: sram_proof.sh WORK MUTANT [REPLACEMENT]
# Proves the CCE store with REPLACEMENT in the mutated part of the line of MUTANT (8 or 95)
# equal to the store as written in every read that the row assembler uses, and that the
# assembler uses no other read. REPLACEMENT defaults to the mutation itself.
set -uo pipefail

work=${1:-}
mutant=${2:-}
usage='usage: sram_proof.sh WORK MUTANT [REPLACEMENT], with MUTANT 8 or 95'
[ -n "$work" ] || { echo "$usage"; exit 1; }
limit=600

# the line of each mutant, split around its mutated part
case $mutant in
  8)
    # The command names the line of the macro instance. Its pin ce_in is on line 16,
    # and the mutant holds it at 1 in bank 0 alone.
    rtl=rtl/bds_sram.sv
    copy=sram_mutant.sv
    line=16
    before='.ce_in   ('
    part='enable'
    after=')'
    mutation="1'b1"
    ;;
  95)
    # the loop over n unrolls to six enables, and the mutant changes that of bank 1
    rtl=rtl/bds_cce_store.sv
    copy=cce_store_mutant.sv
    line=24
    before='enable[n] = '
    part='write[n]'
    after=' || rd_en[n];'
    mutation="(n == 1 ? 1'b1 : write[n])"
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
  command -v "$tool" > /dev/null || { echo "sram_proof: $tool is missing"; exit 1; }
done
sources="rtl/bds_cce_store.sv rtl/bds_sram.sv rtl/bds_assembler.sv rtl/bds_reg_order.sv rtl/bds_lane.sv
  rtl/bds_gold.sv rtl/bds_clock_gate.sv tests/cells/ICGx1_ASAP7_75t_L.v
  tests/cells/DFFASRHQNx1_ASAP7_75t_L.v tb/models/fakeram_256x128.sv"
for file in $sources; do
  [ -f "$file" ] || { echo "sram_proof: $file is missing"; exit 1; }
done
[ "$(sed -n "${line}p" "$rtl" | sed 's/^ *//')" = "$original" ] \
  || { echo "sram_proof: line $line of $rtl no longer reads '$original'"; exit 1; }
[ "$replacement" != "$part" ] || { echo "sram_proof: the replacement is the original text"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# both stores under their own names, bank 0 of the mutant on its own wrapper
sed 's/^module bds_cce_store (/module cce_store_gold (/' rtl/bds_cce_store.sv > "$work/cce_store_gold.sv"
sed -e 's/^module bds_cce_store (/module cce_store_mutant (/' -e 's/^  bds_sram u_bank0 (/  sram_mutant u_bank0 (/' \
  rtl/bds_cce_store.sv > "$work/cce_store_mutant.sv"
sed 's/^module bds_sram (/module sram_mutant (/' rtl/bds_sram.sv > "$work/sram_mutant.sv"
[ "$(grep -c '^  sram_mutant u_bank0 (' "$work/cce_store_mutant.sv")" -eq 1 ] \
  || { echo "sram_proof: bank 0 of the mutant store was not found"; exit 1; }

# the mutated line alone
indent=$(sed -n "${line}p" "$rtl" | sed 's/[^ ].*//')
LINE=$line TEXT="$indent$before$replacement$after" \
  awk 'NR == ENVIRON["LINE"] + 0 { print ENVIRON["TEXT"]; next } { print }' "$work/$copy" > "$work/$copy.new"
changed=$(diff "$work/$copy" "$work/$copy.new" | grep -c '^>')
[ "$changed" -eq 1 ] || { echo "sram_proof: the mutant differs in $changed lines, not in line $line"; exit 1; }
mv "$work/$copy.new" "$work/$copy"
echo "sram_proof: mutant $mutant, line $line of $copy: $(sed -n "${line}p" "$work/$copy" | sed 's/^ *//')"

for file in $sources; do
  cp "$file" "$work/"
done
cp "$here/cce_store_miter.sv" "$here/cce_store_miter.ys" "$here/cce_store_miter.sby" \
  "$here/fakeram_read_model.sv" "$here/read_fanout.ys" "$work/"
ls "$PWD"/rtl/*.sv > "$work/design.f"
echo "ICGx1_ASAP7_75t_L.v DFFASRHQNx1_ASAP7_75t_L.v fakeram_256x128.sv" >> "$work/design.f"

# where the read data of the design as written go
start=$(date +%s)
(cd "$work" && timeout "$limit" yosys -q -l fanout.log read_fanout.ys > /dev/null 2>&1)
fanout_status=$?
grep -E '^ERROR' "$work/fanout.log"
echo "sram_proof: the fan-out check ended with $fanout_status after $(( $(date +%s) - start )) s"

# the miter, by k-induction
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -f cce_store_miter.sby > sby.log 2>&1)
status=$?
grep -E 'summary:|DONE' "$work/sby.log"
echo "sram_proof: sby ended with $status after $(( $(date +%s) - start )) s"

if [ "$fanout_status" -ne 0 ]; then
  echo "sram_proof: FAIL, the read data reach more than the ring's capture"
  exit 1
fi
# only a k-induction pass is a proof
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$work/cce_store_miter/status" 2> /dev/null \
  || ! grep -q 'successful proof by k-induction' "$work/sby.log"; then
  echo "sram_proof: FAIL, mutant $mutant is not proved equivalent"
  exit 1
fi
echo "sram_proof: PASS, mutant $mutant is proved equivalent"
