#!/bin/bash
# Runs the ring stop bench (tests/eco/run_ring_stop.sh) and holds it to its listed miss
# (tests/eco/ring_stop.miss). Passes only when the bench builds, fails, and each of its two runs
# fails with exactly the listed rows ("[check] sub-case"). A bench that passes, a row that no longer
# fails or a failure not listed fails this script, so the miss can neither hide a new fault nor
# outlive its fix. RING_STOP_RTL and RING_STOP_OUT pass through to the bench.
set -uo pipefail
cd "$(dirname "$0")/../.."
miss=${RING_STOP_MISS:-tests/eco/ring_stop.miss}
out=${RING_STOP_OUT:-build/eco/ring_stop}
bash tests/eco/run_ring_stop.sh
rc=$?
if [ $rc -eq 0 ]; then
  echo "ring stop: FAIL, the bench passes: remove the rows of $miss and the miss from the documents"
  exit 1
fi
if [ $rc -ne 1 ]; then
  echo "ring stop: FAIL, the bench did not run (exit $rc)"
  exit 1
fi
grep -v '^#' "$miss" | sed '/^$/d' | sort -u > "$out/miss.expected"
status=0
for log in "$out"/run_init0.log "$out"/run_init2.log; do
  if [ ! -f "$log" ] || ! grep -q '^UNIT FAIL' "$log"; then
    echo "ring stop: FAIL, $log has no verdict"
    status=1
    continue
  fi
  sed -n 's/^ERROR: \(\[[a-z-]*\] [^:]*\):.*/\1/p' "$log" | sort -u > "$log.rows"
  if [ "$(grep -c '^ERROR' "$log")" -ne "$(wc -l < "$log.rows")" ]; then
    echo "ring stop: FAIL, $log has an error line that is not one row of a check and sub-case"
    status=1
  fi
  if ! diff "$out/miss.expected" "$log.rows" > "$log.diff"; then
    echo "ring stop: FAIL, $log differs from $miss (< listed and not failing, > failing and not listed):"
    cat "$log.diff"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "ring stop: LISTED MISS, $(wc -l < "$out/miss.expected") rows as in $miss, in both runs"
fi
exit $status
