#!/bin/sh
# usage: tests/probes/mutant108/run.sh [build folder]; run from the repository root
set -u
out=${1:-build/probes/mutant108}
probe=tests/probes/mutant108

fail() {
  echo "mutant 108 probe: FAIL: $*"
  exit 1
}

[ -f design.json ] && [ -f tools/sim.mk ] || fail "not in the repository root"
mkdir -p "$out" || fail "cannot make $out"

# simulator command as tools/sim.mk gives it to the check benches
tool=$(sed -n 's/^SIM_TOOL := //p' tools/sim.mk)
simulator=$(sed -n 's/^CHECK_SIM = //p' tools/sim.mk \
  | sed "s/\$(SIM_TOOL)/$tool/; s/\$(SIM_SEED)/1/; s/\$(CHECK_THREADS)/1/")
case "$simulator" in
  ''|*'$('*) fail "cannot read the simulator command from tools/sim.mk" ;;
esac
command -v "$tool" > /dev/null || fail "simulator $tool not found"

# kit models and sources
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
for file in $models $sources $probe/counter_read_busy_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# mutated copy: bank 0 keeps a read request for its first cycle only, as the
# sign-off's mutant 108 does with the hold term of read_pending stuck at 0
rm -rf "$out/mutated"
mkdir -p "$out/mutated" || fail "cannot make $out/mutated"
for file in $sources; do
  cp "$file" "$out/mutated/" || fail "cannot copy $file"
done
sed "/^      if (cnt_rd_req) begin\$/i\\      if (SECTOR == 2'd0) read_pending <= 1'b0;" \
  rtl/counter_bank.sv > "$out/mutated/counter_bank.sv"
changed=$(diff rtl/counter_bank.sv "$out/mutated/counter_bank.sv" | grep -c '^>')
[ "$changed" = 1 ] || fail "the mutation changed $changed lines of counter_bank.sv, expected 1"

# one run each on the good and the mutated sources
run() {
  name=$1
  folder=$2
  { printf '%s\n' $models
    for file in $sources; do echo "$folder/$(basename "$file")"; done
    echo $probe/counter_read_busy_tb.sv
  } > "$out/$name.f"
  timeout 600 $simulator -f "$out/$name.f" --top counter_read_busy_tb > "$out/$name.log" 2>&1
  status=$?
  verdict=$(grep -E '^PROBE (PASS|FAIL)' "$out/$name.log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    tail -8 "$out/$name.log"
    fail "$name run ended with status $status and no verdict, see $out/$name.log"
  fi
  grep '^probe:' "$out/$name.log" | sed "s/^/$name: /"
  echo "$name: $verdict"
}

run good rtl
good=$verdict
run mutated "$out/mutated"
mutated=$verdict

case "$good" in
  "PROBE PASS"*) ;;
  *) fail "the probe fails on the good sources" ;;
esac
case "$mutated" in
  "PROBE FAIL"*) ;;
  *) fail "the probe passes on the mutated sources" ;;
esac
echo "mutant 108 probe: PASS, counter reads of bank 0 during traffic complete on the good sources and not on the mutated ones"
