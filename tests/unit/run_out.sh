#!/bin/bash
# Builds and runs the outer buffer and output unit bench with Verilator.
# Extra arguments go to the simulation (for example +seed=N +blocks=N).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/out}/sim
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal --assert --x-assign unique --x-initial unique \
  --top-module tfec_out_tb -Mdir "$out/obj" \
  tests/unit/tfec_out_tb.sv rtl/tfec_obuf.sv rtl/tfec_out.sv rtl/tfec_cg.sv rtl/tfec_sram_64x256.sv \
  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}
"$out/obj/Vtfec_out_tb" +verilator+rand+reset+2 "$@"
