#!/bin/bash
# The four-state reset simulation with ring_clk stopped through and after the reset
# (tools/reset_sim.sh --ring-stopped) on release 1.2's patched RTL and ECO netlist, which it must find
# at fault (design review, row DR-19): the runs with the echo held at 0 fail, since core up rises
# and the port enable follows the unknown CTRL, and the runs with the echo at 1 pass. Any other
# outcome, a run that does not run included, fails this script. RESET_BEFORE_ECO names the release
# 1.2 folder (default build/eco); the runs go under RESET_BEFORE_OUT (default build/eco13/reset_before).
set -uo pipefail
cd "$(dirname "$0")/../.."
eco=${RESET_BEFORE_ECO:-build/eco}
out=${RESET_BEFORE_OUT:-build/eco13/reset_before}
mkdir -p "$out"
RESET_RTL=$eco/src/rtl RESET_MODELS=$eco/src/sim RESET_NETLIST=$eco/final/tfec_slice.v RESET_OUT=$out \
  bash tools/reset_sim.sh --ring-stopped > "$out/runs.log" 2>&1
cat "$out/runs.log"
status=0
for run in "rtl, ring_clk stopped, echo 0: FAIL" "netlist, ring_clk stopped, echo 0: FAIL" \
    "rtl, ring_clk stopped, echo 1: PASS" "netlist, ring_clk stopped, echo 1: PASS"; do
  if ! grep -q "^$run" "$out/runs.log"; then
    echo "reset before: FAIL, no line '$run' ($out/runs.log)"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "reset before: PASS, release 1.2 fails the stopped-clock runs with the echo at 0 and passes them with the echo at 1"
fi
exit $status
