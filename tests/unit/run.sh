#!/bin/sh
# usage: tests/unit/run.sh [build folder]; run from the repository root
set -u
out=${1:-build/unit}
jobs=${JOBS:-2}
status=0
mkdir -p "$out" || exit 1

build() {
  name=$1
  shift
  if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
      -Mdir "$out/$name" -o sim --top-module "$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    status=1
    return 1
  fi
}

run() {
  name=$1
  shift
  log="$out/$name.$(echo "$*" | tr ' +=' '___').log"
  "$out/$name/sim" "$@" > "$log" 2>&1
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  echo "$name $*: ${verdict:-no verdict}"
  [ "$verdict" = "PASS" ] || status=1
}

if build merge_window_tb rtl/ascolite_pkg.sv rtl/merge.sv rtl/window.sv rtl/pair_gen.sv tests/unit/merge_window_tb.sv; then
  run merge_window_tb +seed=1
  run merge_window_tb +seed=2 +gap=300
  run merge_window_tb +seed=3 +gap=1500 +short_delay
fi

if build counter_bank_tb rtl/counter_bank.sv tests/unit/counter_bank_tb.sv; then
  run counter_bank_tb +seed=1
  run counter_bank_tb +seed=2 +few
fi

if build lane_tb rtl/ascolite_pkg.sv rtl/sync_2ff.sv rtl/lane_rx.sv rtl/lane_fifo.sv tests/unit/lane_tb.sv; then
  run lane_tb +seed=1
  run lane_tb +seed=2 +fast_link
fi

exit $status
