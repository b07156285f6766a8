#!/bin/bash
# Release 1.4's slice bench on release 1.3's RTL, which it must find at fault ("Trochus-FEC
# slice: specification and plan", section "Release 1.4: intake errata"). Runs enable_start and
# drop_window, the cases that runs lock and drain add. enable_start must fail in each of its three
# cases on the block taken when the enable reaches the front end between two blocks (d = 1),
# delivered with wrong beats; drop_window must fail on a block received whole before a drop and
# not delivered, then on assertion a_first_parity of tfec_dintl.sv. Any other outcome, a failed
# build or a failed placement of a write ("stimulus:") included, fails this script.
# BEFORE_RTL: the RTL folder (default build/eco13/src/rtl); BEFORE_SRC: the patched copy of
# release 1.4 with its bench and cell models (default build/eco14/src); BEFORE_OUT: the build
# folder (default build/eco14/before). Verilator on 4 threads, C++ at -O0: the build takes about
# 50 s, the runs on release 1.3 about 15 s each; on mended RTL drop_window runs its 59 drops,
# about 50 s.
set -uo pipefail
cd "$(dirname "$0")/../.."
rtl=${BEFORE_RTL:-build/eco13/src/rtl}
src=${BEFORE_SRC:-build/eco14/src}
out=${BEFORE_OUT:-build/eco14/before}
if [ ! -f "$src/design.json" ] || [ ! -f "$rtl/tfec_slice.sv" ]; then
  echo "before: FAIL, no patched copy in $src or no RTL in $rtl"
  exit 1
fi
# the design's RTL files in order, taken from the RTL folder
rtl_files=$(python3 -c "import json, sys
files = json.load(open(sys.argv[2]))['files']
print(' '.join(sys.argv[1] + '/' + f.rsplit('/', 1)[1] for f in files))" "$rtl" "$src/design.json") || exit 1
rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module tfec_tb \
    -Mdir "$out/obj" -o bench -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$src"/sim/fakeram7_64x256.sv "$src"/sim/fakeram7_256x256.sv "$src"/sim/ICGx1_ASAP7_75t_R.sv \
    $rtl_files \
    "$src"/tb/tfec_codes_pkg.sv "$src"/tb/tfec_tb_pkg.sv "$src"/tb/tfec_tb.sv > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "before: FAIL, the bench does not build ($out/build.log)"
  exit 1
fi
for test in enable_start drop_window; do
  "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=0.93 > "$out/$test.log" 2>&1
done

status=0
expect() {
  local log=$1 pattern=$2 what=$3
  if grep -qE "$pattern" "$out/$log.log"; then
    echo "before: $log: $what: $(grep -m1 -E "$pattern" "$out/$log.log")"
  else
    echo "before: $log: no line for $what ($out/$log.log)"
    status=1
  fi
}
for log in enable_start drop_window; do
  if grep -q "BENCH PASS" "$out/$log.log"; then
    echo "before: $log passes on $rtl"
    status=1
  fi
  if grep -q "BENCH FAIL.*stimulus:" "$out/$log.log"; then
    grep -m3 "BENCH FAIL.*stimulus:" "$out/$log.log"
    status=1
  fi
done
for name in "enable at a LOCKED start" "enable at a LOCKED start without line_sob" "enable at the third start"; do
  expect enable_start \
    "^BENCH FAIL at [0-9.]+ ns: $name: block [0-9]+, taken at d = 1, delivered with [0-9]+ wrong beats" \
    "$name, block taken at d = 1"
done
expect enable_start "^BENCH FAIL: [0-9]+ errors" "run failed"
drop="drop after a block with errors in word 8[123], byte 5 [0-9]+ cycles after its last beat"
expect drop_window "^BENCH FAIL at [0-9.]+ ns: $drop: block [0-9]+, received whole before the drop, not delivered" \
  "block received whole before the drop not delivered"
expect drop_window "a_first_parity" "assertion a_first_parity"
if [ $status -eq 0 ]; then
  echo "before: PASS, the bench finds both faults on $rtl"
else
  echo "before: FAIL, the bench does not find both faults as expected on $rtl"
fi
exit $status
