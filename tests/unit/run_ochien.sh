#!/bin/bash
# Builds and runs the outer Chien and Forney unit bench with Verilator.
# Extra arguments go to the simulation (for example +vectors=FILE).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/ochien}/sim
mkdir -p "$out"
cd "$root"
python3 tests/unit/gen_ochien_vectors.py "$out/ochien_vectors.hex" > /dev/null
cmp -s "$out/ochien_vectors.hex" tests/cases/ochien_vectors.hex || {
  echo "tests/cases/ochien_vectors.hex differs from its generator's output"
  exit 1
}
verilator --binary --timing -j 4 -Wno-fatal --assert --top-module tfec_ochien_tb -Mdir "$out/obj" \
  tests/unit/tfec_ochien_tb.sv rtl/tfec_ochien.sv rtl/tfec_cg.sv sim/ICGx1_ASAP7_75t_R.sv > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}
"$out/obj/Vtfec_ochien_tb" "$@"
