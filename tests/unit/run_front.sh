#!/bin/bash
# Builds and runs the front-end, inner-syndrome and inner-buffer unit benches with Verilator.
# Every run must print its PASS line; a bench that fails to build or run fails the script.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/front}
mkdir -p "$out"
cd "$root"

# the committed vectors must be the generator's output
python3 tests/unit/gen_front_vectors.py --out "$out/cases" || exit 1
for f in "$out"/cases/front_*.hex; do
  cmp -s "$f" "tests/cases/$(basename "$f")" || { echo "FAIL: tests/cases/$(basename "$f") differs from the generator's output"; exit 1; }
done

models="rtl/tfec_cg.sv rtl/tfec_sram_64x256.sv sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-INITIALDLY --assert"
status=0

build() {
  local top=$1; shift
  verilator $flags --top-module "$top" -Mdir "$out/$top" "$@" $models > "$out/$top.build.log" 2>&1 \
    || { echo "FAIL: $top does not build (see $out/$top.build.log)"; status=1; return 1; }
}

run() {
  local top=$1; shift
  local log="$out/$top.$(echo "$*" | tr -c 'a-z0-9=' '_').log"
  timeout 900 "$out/$top/V$top" "$@" > "$log" 2>&1
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL\|^ERROR\|%Error" "$log"; then
    grep "^PASS\|^FIGURE" "$log"
  else
    echo "FAIL: $top $* (see $log)"
    grep "^FAIL\|^ERROR\|%Error" "$log" | head -5
    status=1
  fi
}

if build tfec_front_tb tests/unit/tfec_front_tb.sv rtl/tfec_front.sv; then
  run tfec_front_tb
fi

if build tfec_isyn_ibuf_tb tests/unit/tfec_isyn_ibuf_tb.sv rtl/tfec_front.sv rtl/tfec_isyn.sv rtl/tfec_ibuf.sv; then
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=normal +gaps=0
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=normal +gaps=10 +seed=2
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=normal +gaps=30 +seed=5
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=normal +rec_min=71 +rec_max=71
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=normal +rec_min=2 +rec_max=5 +gaps=3 +seed=7
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=drop +drop_beat=2500
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=drop +drop_beat=60
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=drop +drop_beat=300 +gaps=5 +seed=3
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=drop +drop_beat=4299 +off=1
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=gap +drop_beat=3000
  run tfec_isyn_ibuf_tb +cases=tests/cases +mode=gap +drop_beat=10 +gaps=5 +seed=6
fi

exit $status
