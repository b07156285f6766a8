#!/bin/bash
# Runs the power-up bench (tests/eco13/run_powerup.sh) on copies of the patched RTL of release 1.3,
# each with one deliberate fault of tests/eco13/faults/*.diff applied (or those named as arguments).
# A fault passes only when its copy builds, the bench fails, and a failing check is the one that
# the diff's first line names after "Caught by check:"; a build error or a bench that passes is a
# failure. The diffs name the files of the patched copy (build/eco13/src/rtl/...), as the sign-off
# faults do; the script applies them to its own copy. POWERUP_RTL: the RTL folder (default
# build/eco13/src/rtl); POWERUP_MODELS passes through.
# Exit 0 only when every fault passes. Each fault takes one build and 1152 runs (about 1 minute).
set -uo pipefail
cd "$(dirname "$0")/../.."
src=${POWERUP_RTL:-build/eco13/src/rtl}
base=${POWERUP_FAULT_OUT:-build/eco13/powerup_fault}
if [ ! -f "$src/tfec_degrade.sv" ]; then
  echo "powerup fault: FAIL, no patched RTL in $src"
  exit 1
fi
if [ $# -gt 0 ]; then
  faults=("$@")
else
  faults=(tests/eco13/faults/*.diff)
fi
status=0
for fault in "${faults[@]}"; do
  name=$(basename "$fault" .diff)
  copy=$base/$name
  expect=$(head -1 "$fault" | sed -n 's/.*Caught by check: \([a-z-]*\).*/\1/p')
  if [ -z "$expect" ]; then
    echo "powerup fault $name: FAIL, the first line of $fault names no check"
    status=1
    continue
  fi
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$src" "$copy/rtl"
  if ! patch -d "$copy" -p4 -s --no-backup-if-mismatch < "$fault" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "powerup fault $name: FAIL, $fault does not apply to $src"
    status=1
    continue
  fi
  POWERUP_RTL=$copy/rtl POWERUP_OUT=$copy/run bash tests/eco13/run_powerup.sh > "$copy/bench.log" 2>&1
  rc=$?
  if [ $rc -eq 2 ] || grep -q 'build failed' "$copy/bench.log"; then
    echo "powerup fault $name: FAIL, the fault copy does not build ($copy/bench.log)"
    status=1
    continue
  fi
  if [ $rc -eq 0 ]; then
    echo "powerup fault $name: FAIL, the bench passes on $fault"
    status=1
    continue
  fi
  # the failing checks, with the number of failing rows (check and sub-case) in both runs
  cat "$copy"/run/run_init0.log.rows "$copy"/run/run_init2.log.rows 2>/dev/null \
    | sed -n 's/^\[\([a-z-]*\)\].*/\1/p' | sort | uniq -c | awk '{printf "%s %s rows; ", $2, $1}' \
    | sed 's/; $//' > "$copy/checks"
  grep -h '^powerup: flops' "$copy/bench.log"
  if ! grep -q "^\[$expect\] " "$copy"/run/run_init0.log.rows "$copy"/run/run_init2.log.rows; then
    echo "powerup fault $name: FAIL, the bench fails but not in check $expect (fails: $(cat "$copy/checks"))"
    status=1
    continue
  fi
  echo "powerup fault $name: PASS, the bench fails on $fault in check $expect (fails: $(cat "$copy/checks"))"
done
exit $status
