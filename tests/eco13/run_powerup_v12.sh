#!/bin/bash
# Runs the power-up bench (tests/eco13/run_powerup.sh) on the patched RTL of release 1.2, which has
# the fault of design review DR-19, and holds it to the failures that the fault gives. Passes only
# when the bench builds and fails, and in each of its two runs (flops started at 0 and at random)
# the failing runs and the failing checks are exactly the expected ones below; a bench that passes,
# an expected failure that does not come, or a failure not expected fails this script.
# POWERUP_RTL: the RTL folder (default build/eco/src/rtl); POWERUP_MODELS: the cell models (default
# build/eco/src/sim); POWERUP_OUT: the build folder (default build/eco13/powerup_v12).
#
# Expected, from the RTL of release 1.2 (core up rises on the acknowledgement's level; the ring
# drives it low in each clearing cycle and high otherwise):
# - A run fails if and only if the echo (acknowledgement) starts at 0 and ring_clk starts after the
#   core has left reset (starts soon, soon-s1, late, late-s1), with each of the six first packets:
#   8 states x 4 starts x 6 = 192 runs. With the echo at 1, or with ring_clk running in reset, the
#   ring's clear precedes core up and release 1.2 behaves as release 1.3.
# - In those runs, by check and sub-case without the first packet (rows "[check] start S, echo 0
#   ctrl C snap N deg D"):
#     core-up       always: core up rises in the core's first cycle after reset
#     port-off      CTRL at 1: the port enables itself (alarm_lol high) before any CTRL write
#     snap-ignored  SNAP at 1: the core takes a snapshot (done toggle 1)
#     snapshot      SNAP at 1: the later requested snapshot shows done parity 0 and a LOCK_LOSS
#                   count less the lock losses before the taken snapshot
#     clear, read-zero  SNAP at 1: the ring takes the core's done toggle as done (done_seen 1,
#                   SNAP reads 0x2 and LOCK_LOSS a count without a request); with starts soon-s1
#                   and late-s1 in every state: the ring sees core up high from its first edge and
#                   never clears, so DEG_THRESH keeps its power-up value 0x5a3c (and CTRL its 1)
#   and no other row. copy-zero passes in every run: the DEG_THRESH load toggle at 1 does not load
#   the core copy in release 1.2, because the copy's edge reference follows the synchroniser in the
#   core's first cycle after reset, while core up is still low.
# - With starts soon and late, the ring's reset synchroniser starts as Verilator sets it; with
#   flops started at 0, and at random with seed 1 on Verilator 5.046, it starts in reset, so the
#   ring clears at its first two edges and CTRL and DEG_THRESH read 0 after the start.
set -uo pipefail
cd "$(dirname "$0")/../.."
export POWERUP_RTL=${POWERUP_RTL:-build/eco/src/rtl}
export POWERUP_MODELS=${POWERUP_MODELS:-build/eco/src/sim}
export POWERUP_OUT=${POWERUP_OUT:-build/eco13/powerup_v12}
out=$POWERUP_OUT
bash tests/eco13/run_powerup.sh
rc=$?
if [ $rc -eq 0 ]; then
  echo "powerup 1.2: FAIL, the bench passes on $POWERUP_RTL"
  exit 1
fi
if [ $rc -ne 1 ]; then
  echo "powerup 1.2: FAIL, the bench did not run (exit $rc)"
  exit 1
fi

# the expected failing runs and rows
: > "$out/expected.runs"
: > "$out/expected.rows"
for s in both in-reset soon soon-s1 late late-s1; do
  for n in $(seq 0 15); do
    echo_=$(( (n >> 3) & 1 )); ctrl=$(( (n >> 2) & 1 )); snap=$(( (n >> 1) & 1 )); deg=$(( n & 1 ))
    case $s in both|in-reset) continue ;; esac
    [ $echo_ -eq 0 ] || continue
    for f in rd-ctrl rd-snap rd-deg wr-ctrl wr-snap wr-deg; do echo "$s.$n.$f" >> "$out/expected.runs"; done
    sc="start $s, echo 0 ctrl $ctrl snap $snap deg $deg"
    echo "[core-up] $sc" >> "$out/expected.rows"
    [ $ctrl -eq 1 ] && echo "[port-off] $sc" >> "$out/expected.rows"
    if [ $snap -eq 1 ]; then
      echo "[snap-ignored] $sc" >> "$out/expected.rows"
      echo "[snapshot] $sc" >> "$out/expected.rows"
    fi
    if [ $snap -eq 1 ] || [ "${s%-s1}" != "$s" ]; then
      echo "[clear] $sc" >> "$out/expected.rows"
      echo "[read-zero] $sc" >> "$out/expected.rows"
    fi
  done
done
sort -u -o "$out/expected.runs" "$out/expected.runs"
sort -u -o "$out/expected.rows" "$out/expected.rows"

status=0
for init in 0 2; do
  dir=$out/runs/init$init
  log=$out/run_init$init.log
  if [ ! -d "$dir" ] || [ ! -f "$log" ]; then
    echo "powerup 1.2: FAIL, no runs in $dir"
    status=1
    continue
  fi
  # the runs that failed, by their verdict
  grep -l '^UNIT FAIL' "$dir"/*.log | sed 's|.*/||; s|\.log$||' | sort -u > "$log.failed"
  if grep -q '^ERROR: \[verdict\]' "$log"; then
    echo "powerup 1.2: FAIL, $log has runs without a verdict"
    status=1
  fi
  if ! diff "$out/expected.runs" "$log.failed" > "$log.runs.diff"; then
    echo "powerup 1.2: FAIL, failing runs of $log differ from the expected (< expected and passing, > failing and not expected):"
    head -20 "$log.runs.diff"
    status=1
  fi
  sed -n 's/^ERROR: \(\[[a-z-]*\] start [a-z0-9-]*, echo [01] ctrl [01] snap [01] deg [01]\), first [a-z-]*:.*/\1/p' "$log" \
    | sort -u > "$log.rows.bystate"
  if [ "$(grep -c '^ERROR' "$log")" -ne "$(grep -c '^ERROR: \[[a-z-]*\] start [a-z0-9-]*, echo [01] ctrl [01] snap [01] deg [01], first [a-z-]*:' "$log")" ]; then
    echo "powerup 1.2: FAIL, $log has an error line that is not one row of a check and sub-case"
    status=1
  fi
  if ! diff "$out/expected.rows" "$log.rows.bystate" > "$log.rows.diff"; then
    echo "powerup 1.2: FAIL, failing checks of $log differ from the expected (< expected and not failing, > failing and not expected):"
    head -40 "$log.rows.diff"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "powerup 1.2: EXPECTED FAIL, $(wc -l < "$out/expected.runs") of 576 runs fail with $(wc -l < "$out/expected.rows") rows (check, start, state) as expected, in both runs"
fi
exit $status
