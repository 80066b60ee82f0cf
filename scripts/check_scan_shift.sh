#!/bin/sh
# usage: scripts/check_scan_shift.sh NETLIST SCAN_REPORT OUT_DIR, with CHECK_SIM and CELL_MODELS set
set -u
netlist=$1
report=$2
out=$3

fail() {
  echo "scan shift: FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"
[ -n "${CHECK_SIM:-}" ] || fail "no simulator command"
[ -n "${CELL_MODELS:-}" ] || fail "no cell models"
for file in "$netlist" "$report" $CELL_MODELS; do
  [ -f "$file" ] || fail "missing $file"
done

# chain lengths from the stitching report
lengths=$(sed -n 's/^scan: chain \([0-9]*\) from .*, \([0-9]*\) flops$/+chain\1=\2/p' "$report")
chains=$(echo "$lengths" | grep -c chain)
[ "$chains" -eq 8 ] || fail "$report lists $chains chains, not 8"
listed=$(( $(echo "$lengths" | sed "s/.*=//" | paste -sd+) ))
# spare flops keep their SCD on their group's tie net and belong to no chain
spares=$(grep -c '\.SCD(spare_' "$netlist")
found=$(( $(grep -c '\.SCD(' "$netlist") - spares ))
[ "$listed" -eq "$found" ] || fail "$report lists $listed scan flops, $netlist has $found besides $spares spare flops"

printf '%s\n' $CELL_MODELS "$netlist" scripts/scan_shift_tb.sv > "$out/files.f"
$CHECK_SIM -f "$out/files.f" --top scan_shift_tb $lengths > "$out/sim.log" 2>&1
status=$?
grep "^chain " "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS$" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  fail "see $out/sim.log"
fi
echo "scan shift: PASS on $netlist"
