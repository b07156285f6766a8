#!/bin/bash
# Builds and runs the unit bench of the outer erasure unit, then runs it once more on a
# copy of the vectors with one Gamma coefficient changed, which the bench must reject.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/unit/oera
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal --top-module tfec_oera_tb -Mdir "$out" \
  tests/unit/tfec_oera_tb.sv rtl/tfec_oera.sv rtl/tfec_gf10_mul.sv rtl/tfec_cg.sv \
  sim/ICGx1_ASAP7_75t_R.sv >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/Vtfec_oera_tb" +vectors=tests/cases/outer_oera.txt | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"

awk 'BEGIN { done = 0 } /^\/\// { print; next }
     !done && $3 != "0" { $5 = substr($5, 1, length($5) - 4) sprintf("%x", (index("0123456789abcdef", substr($5, length($5) - 3, 1)) % 16)) substr($5, length($5) - 2); done = 1 }
     { print }' tests/cases/outer_oera.txt >"$out/corrupt.txt"
if cmp -s tests/cases/outer_oera.txt "$out/corrupt.txt"; then
  echo "UNIT FAIL tfec_oera: the corrupted copy equals the vectors"
  exit 1
fi
"$out/Vtfec_oera_tb" +vectors="$out/corrupt.txt" >"$out/corrupt.log" || true
if grep -q "^UNIT PASS" "$out/corrupt.log"; then
  echo "UNIT FAIL tfec_oera: the bench accepted a corrupted Gamma"
  exit 1
fi
grep -m1 "^ERROR" "$out/corrupt.log" | sed 's/^/corrupted vector rejected: /'
