#!/bin/bash
# Unit bench of the inner Chien search's records after a reset (tfec_ichien_reset_tb), on the RTL
# and on a copy with tests/mutants/ichien_v3_reset.diff applied. The RTL must pass; the copy must
# fail, since the mutant releases a record set after a reset shorter than five cycles.
# Usage: tests/unit/run_ichien_reset.sh   (build in $BUILD, default build/ichien_reset)
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/ichien_reset}
mutant=tests/mutants/ichien_v3_reset.diff
flags=(--binary --timing -j 4 -Wno-fatal --assert -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC)
mkdir -p "$build"

rm -rf "$build/mutant"
mkdir -p "$build/mutant"
cp -r rtl "$build/mutant/"
patch -p1 -s -d "$build/mutant" < "$mutant" || { echo "FAIL: $mutant does not apply"; exit 1; }

run() {  # NAME RTL_DIR
  verilator "${flags[@]}" --Mdir "$build/$1" --top-module tfec_ichien_reset_tb -o tb \
    tests/unit/tfec_ichien_reset_tb.sv "$2/tfec_ichien.sv" "$2/tfec_ichien_eval.sv" "$2/tfec_cg.sv" \
    sim/ICGx1_ASAP7_75t_R.sv > "$build/$1.build.log" 2>&1 || { echo "FAIL: $1 does not build"; return 2; }
  "$build/$1/tb" +verilator+seed+1 > "$build/$1.log" 2>&1 || true
  grep -E "^(ERROR|PASS|FAIL)" "$build/$1.log" | sed "s/^/$1: /" | head -8
  grep -q "^PASS" "$build/$1.log"
}

status=0
run design rtl || status=1
if run mutant "$build/mutant/rtl"; then
  echo "FAIL: the bench passes on $mutant"
  status=1
else
  echo "mutant: fails as expected ($mutant)"
fi
[ $status -eq 0 ] && echo "PASS run_ichien_reset: the RTL passes, the mutant fails"
exit $status
