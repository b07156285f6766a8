#!/bin/bash
# Builds and runs the unit bench of the ring node and the core registers.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/unit/ring
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal --top-module tfec_ring_tb -Mdir "$out" \
  tests/unit/tfec_ring_tb.sv rtl/tfec_ring.sv rtl/tfec_regs.sv rtl/tfec_sync2.sv rtl/tfec_cg.sv \
  sim/ICGx1_ASAP7_75t_R.sv >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/Vtfec_ring_tb" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
