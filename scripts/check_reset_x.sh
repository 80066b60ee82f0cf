#!/bin/sh
# usage: scripts/check_reset_x.sh NETLIST OUT_DIR, with CHECK_SIM and CELL_MODELS set
set -u
netlist=$1
out=$2

fail() {
  echo "reset x: FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"
[ -n "${CHECK_SIM:-}" ] || fail "no simulator command"
[ -n "${CELL_MODELS:-}" ] || fail "no cell models"
for file in "$netlist" $CELL_MODELS; do
  [ -f "$file" ] || fail "missing $file"
done

printf '%s\n' $CELL_MODELS "$netlist" scripts/reset_x_tb.sv > "$out/files.f"
$CHECK_SIM -f "$out/files.f" --top reset_x_tb > "$out/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^RESET X PASS$" "$out/sim.log"; then
  tail -8 "$out/sim.log"
  fail "see $out/sim.log"
fi
grep "samples" "$out/sim.log"
echo "reset x: PASS on $netlist"
