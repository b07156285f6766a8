#!/bin/bash
# Runs the ring stop bench (tests/eco/run_ring_stop.sh) on a copy of the patched RTL with the
# deliberate fault tests/eco/faults/ring_stop_keep.diff applied. Passes only when the copy builds,
# the bench fails, and a failing check is the one that the diff's first line names after
# "Caught by check:"; a build error or a bench that passes is a failure. RING_STOP_RTL names the
# patched RTL (default build/eco/src/rtl), RING_STOP_FAULT_OUT the copy's folder (default
# build/eco/ring_stop_fault); RING_STOP_MODELS passes through to the bench.
set -uo pipefail
cd "$(dirname "$0")/../.."
fault=tests/eco/faults/ring_stop_keep.diff
src=${RING_STOP_RTL:-build/eco/src/rtl}
copy=${RING_STOP_FAULT_OUT:-build/eco/ring_stop_fault}
if [ ! -f "$src/tfec_degrade.sv" ]; then
  echo "ring stop fault: FAIL, no patched RTL in $src (make eco-src)"
  exit 1
fi
expect=$(head -1 "$fault" | sed -n 's/.*Caught by check: \([a-z-]*\).*/\1/p')
if [ -z "$expect" ]; then
  echo "ring stop fault: FAIL, the first line of $fault names no check"
  exit 1
fi
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$src" "$copy/rtl"
if ! patch -d "$copy" -p1 -s --no-backup-if-mismatch < "$fault" > "$copy/patch.log" 2>&1; then
  cat "$copy/patch.log"
  echo "ring stop fault: FAIL, $fault does not apply to $src"
  exit 1
fi
RING_STOP_RTL=$copy/rtl RING_STOP_OUT=$copy/run bash tests/eco/run_ring_stop.sh > "$copy/bench.log" 2>&1
rc=$?
grep -E '^ERROR' "$copy/bench.log" | sort -u | head -20
if [ $rc -eq 2 ] || grep -q 'build failed' "$copy/bench.log"; then
  echo "ring stop fault: FAIL, the fault copy does not build ($copy/bench.log)"
  exit 1
fi
if [ $rc -eq 0 ]; then
  echo "ring stop fault: FAIL, the bench passes on $fault"
  exit 1
fi
if ! grep -q "^ERROR: \[$expect\]" "$copy/bench.log"; then
  echo "ring stop fault: FAIL, the bench fails but not in check $expect ($copy/bench.log)"
  exit 1
fi
echo "ring stop fault: PASS, the bench fails on $fault in check $expect"
