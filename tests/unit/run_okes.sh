#!/bin/bash
# Builds and runs the unit bench of the outer key equation, then runs it once more on a
# copy of the vectors with one Psi coefficient changed, which the bench must reject.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/unit/okes
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal --top-module tfec_okes_tb -Mdir "$out" \
  tests/unit/tfec_okes_tb.sv rtl/tfec_okes.sv rtl/tfec_gf10_mul.sv rtl/tfec_cg.sv \
  sim/ICGx1_ASAP7_75t_R.sv >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/Vtfec_okes_tb" +vectors=tests/cases/outer_okes.txt | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"

awk 'BEGIN { done = 0 } /^\/\// { print; next }
     !done && $10 == "0" && $2 == "0" { $7 = substr($7, 1, length($7) - 1) sprintf("%x", (index("0123456789abcdef", substr($7, length($7))) % 16)); done = 1 }
     { print }' tests/cases/outer_okes.txt >"$out/corrupt.txt"
if cmp -s tests/cases/outer_okes.txt "$out/corrupt.txt"; then
  echo "UNIT FAIL tfec_okes: the corrupted copy equals the vectors"
  exit 1
fi
"$out/Vtfec_okes_tb" +vectors="$out/corrupt.txt" >"$out/corrupt.log" || true
if grep -q "^UNIT PASS" "$out/corrupt.log"; then
  echo "UNIT FAIL tfec_okes: the bench accepted a corrupted Psi"
  exit 1
fi
grep -m1 "^ERROR" "$out/corrupt.log" | sed 's/^/corrupted vector rejected: /'
