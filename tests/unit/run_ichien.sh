#!/bin/bash
# Unit benches of the inner key equation and the inner Chien search.
# Usage: tests/unit/run_ichien.sh [CHIEN_P...]   (default 42 48 64; build in $BUILD)
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/ichien/sim}
widths=("${@:-42 48 64}")
widths=(${widths[@]})
vectors=tests/cases/inner_vectors.txt
mkdir -p "$build"

# the committed vectors must be what the generator writes
python3 tests/unit/gen_inner_vectors.py --out "$build/inner_vectors.txt"
if ! cmp -s "$build/inner_vectors.txt" "$vectors"; then
  echo "FAIL: $vectors differs from tests/unit/gen_inner_vectors.py's output"
  exit 1
fi

models="sim/ICGx1_ASAP7_75t_R.sv"
flags=(--binary --timing -j 4 -Wno-fatal --assert -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC)
status=0

verilator "${flags[@]}" --Mdir "$build/ikes" --top-module tfec_ikes_tb -o tb \
  tests/unit/tfec_ikes_tb.sv rtl/tfec_ikes.sv rtl/tfec_gf11_mul.sv rtl/tfec_cg.sv $models \
  > "$build/ikes.build.log" 2>&1 || { echo "FAIL: tfec_ikes_tb does not build"; exit 1; }
"$build/ikes/tb" +vectors=$vectors +verilator+seed+1 | tee "$build/ikes.log" | grep -E "PASS|FAIL|ERROR|Error|^  " | head -20 || true
grep -q "^PASS" "$build/ikes.log" || status=1

for width in "${widths[@]}"; do
  verilator "${flags[@]}" --Mdir "$build/ichien_$width" --top-module tfec_ichien_tb -o tb \
    -GCHIEN_P=$width tests/unit/tfec_ichien_tb.sv rtl/tfec_ichien.sv rtl/tfec_ichien_eval.sv \
    rtl/tfec_ikes.sv rtl/tfec_gf11_mul.sv rtl/tfec_cg.sv $models \
    > "$build/ichien_$width.build.log" 2>&1 || { echo "FAIL: tfec_ichien_tb CHIEN_P=$width does not build"; exit 1; }
  "$build/ichien_$width/tb" +vectors=$vectors +verilator+seed+$width | tee "$build/ichien_$width.log" \
    | grep -E "PASS|FAIL|ERROR|Error|^  " | head -20 || true
  grep -q "^PASS" "$build/ichien_$width.log" || status=1
done

exit $status
