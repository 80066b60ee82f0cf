#!/bin/sh
# usage: UNIT_SIM="command" UNIT_MODELS="cell models" tests/unit/run.sh [build folder]
# run from the repository root; make unit sets both variables
set -u
out=${1:-build/unit}
sources=${UNIT_RTL:-rtl}
benches=${UNIT_BENCHES:-merge_window_tb counter_bank_tb lane_tb}
passed=0
failed=0

fail() {
  echo "unit testbenches: FAIL: $*"
  exit 1
}

[ -n "${UNIT_SIM:-}" ] || fail "no simulator command in UNIT_SIM"
[ -n "${UNIT_MODELS:-}" ] || fail "no cell models in UNIT_MODELS"
tool=${UNIT_SIM%% *}
command -v "$tool" > /dev/null || fail "simulator $tool not found"
mkdir -p "$out" || fail "cannot make $out"

run() {
  name=$1
  files=$2
  shift 2
  list="$out/$name.f"
  printf '%s\n' $UNIT_MODELS > "$list"
  for file in $files; do
    case "$file" in
      tests/*) path=$file ;;
      *) path=$sources/$file ;;
    esac
    [ -f "$path" ] || fail "missing $path"
    echo "$path" >> "$list"
  done
  for file in $UNIT_MODELS; do
    [ -f "$file" ] || fail "missing $file"
  done

  log="$out/$name.$(echo "$*" | tr ' +=' '___').log"
  timeout 300 $UNIT_SIM -f "$list" --top "$name" "$@" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "PASS" ]; then
    passed=$((passed + 1))
    echo "$name $*: PASS"
    return
  fi

  failed=$((failed + 1))
  if [ $status -eq 124 ]; then
    echo "$name $*: FAIL: time-out after 300 s, see $log"
  elif [ -z "$verdict" ]; then
    echo "$name $*: FAIL: exit status $status and no verdict, see $log"
    tail -n 5 "$log"
  else
    echo "$name $*: $verdict (exit status $status), see $log"
  fi
}

for bench in $benches; do
  case $bench in
    merge_window_tb)
      files="ascolite_pkg.sv clock_gate.sv merge.sv window.sv pair_gen.sv tests/unit/merge_window_tb.sv"
      run $bench "$files" +seed=1
      run $bench "$files" +seed=2 +gap=300
      run $bench "$files" +seed=3 +gap=1500 +short_delay
      ;;
    counter_bank_tb)
      files="clock_gate.sv counter_bank.sv tests/unit/counter_bank_tb.sv"
      run $bench "$files" +seed=1
      run $bench "$files" +seed=2 +few
      ;;
    lane_tb)
      files="ascolite_pkg.sv clock_gate.sv sync_2ff.sv lane_rx.sv lane_fifo.sv tests/unit/lane_tb.sv"
      run $bench "$files" +seed=1
      run $bench "$files" +seed=2 +fast_link
      ;;
    *)
      fail "no testbench named $bench"
      ;;
  esac
done

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
