#!/bin/bash
# Builds and runs the directed bench of the reset case "ring_clk stops after one or two edges with
# rst_n low" (tests/eco/tfec_ring_stop_tb.sv) on the patched slice of release 1.2 (make eco-src).
# RING_STOP_RTL: the RTL folder (default build/eco/src/rtl); RING_STOP_MODELS: the models folder
# (default build/eco/src/sim); RING_STOP_OUT: the build folder (default build/eco/ring_stop). Verilator on 2 threads, C++ at -O0: the build takes about 18 s,
# against 44 s optimised, and the run well under 1 s either way. The bench runs twice, with every flop
# started at 0 and at a random value (seed 1), since Verilator is two-state.
# Exit 0 only when both runs print "UNIT PASS"; 2 when the bench does not build.
set -uo pipefail
cd "$(dirname "$0")/../.."
rtl=${RING_STOP_RTL:-build/eco/src/rtl}
out=${RING_STOP_OUT:-build/eco/ring_stop}
models=${RING_STOP_MODELS:-build/eco/src/sim}
# the reset synchronisers, the ring node, the core registers and the degrade unit
units=(tfec_sync2.sv tfec_rstsync.sv tfec_cg.sv tfec_regs.sv tfec_ring.sv tfec_degrade.sv)
if [ ! -f "$rtl/tfec_degrade.sv" ]; then
  echo "ring stop: no patched RTL in $rtl (make eco-src)"
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s%N)
if ! verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module tfec_ring_stop_tb -Mdir "$out/obj" -o tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tests/eco/tfec_ring_stop_tb.sv "${units[@]/#/$rtl/}" "$models/ICGx1_ASAP7_75t_R.sv" > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "ring stop: build failed ($out/build.log)"
  exit 2
fi
echo "ring stop: build $(( ($(date +%s%N) - start) / 1000000 )) ms"

status=0
for init in 0 2; do
  log=$out/run_init$init.log
  start=$(date +%s%N)
  "$out/obj/tb" +verilator+rand+reset+$init +verilator+seed+1 > "$log" 2>&1
  rc=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  grep -E '^(ERROR|check |trace)' "$log" | head -80
  last=$(grep -E '^UNIT (PASS|FAIL)' "$log" | tail -1)
  echo "ring stop: flops started at $([ $init = 0 ] && echo 0 || echo random): exit $rc, $ms ms, ${last:-no verdict} ($log)"
  if [ $rc -ne 0 ] || [ "$last" != "UNIT PASS" ]; then
    status=1
  fi
done
[ $status -eq 0 ] && echo "UNIT PASS"
exit $status
