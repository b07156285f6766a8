#!/bin/bash
# Builds the deinterleaver and outer syndrome bench with Verilator and runs it
# with three seeds. Arguments go to every run as plusargs. +max_rate streams the
# blocks back to back at one chunk a cycle, faster than the line allows, so the
# flag overrun assertion fires there by design.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${DINTL_BUILD:-$root/build/unit/dintl_tb}
mkdir -p "$out"
cd "$root"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tfec_dintl_tb -Mdir "$out" -o tfec_dintl_tb \
  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x256.sv \
  rtl/tfec_cg.sv rtl/tfec_sram_256x256.sv \
  rtl/tfec_dintl_wdata.sv rtl/tfec_dintl_wsplit.sv rtl/tfec_dintl_rdsel.sv rtl/tfec_dintl.sv rtl/tfec_osyn.sv \
  tests/unit/tfec_dintl_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
status=0
for seed in 1 2 3; do
  echo "seed $seed"
  "$out/tfec_dintl_tb" +verilator+seed+$seed "$@" > "$out/run_$seed.log" 2>&1 || true
  grep -E "^(ERROR|FIGURE|PASS|FAIL)|Assertion" "$out/run_$seed.log" || true
  grep -q "^PASS tfec_dintl_tb" "$out/run_$seed.log" || status=1
done
exit $status
