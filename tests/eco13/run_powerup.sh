#!/bin/bash
# Builds and runs the directed bench of the power-up case "ring_clk not running at power-up"
# (tests/eco13/tfec_powerup_tb.sv, design review DR-19) on the patched slice of release 1.3.
# POWERUP_RTL: the RTL folder (default build/eco13/src/rtl); POWERUP_MODELS: the cell models
# (default build/eco13/src/sim); POWERUP_OUT: the build folder (default build/eco13/powerup);
# POWERUP_JOBS: runs side by side (default 4, at most 4).
# Verilator on 2 threads, C++ at -O0, as the ring stop bench: the build takes 24 to 33 s, the 576
# runs of one initialisation 6 to 12 s on 4 jobs, the script 55 to 90 s. One run is one power-up:
# 16 start states x 6 starts of ring_clk x 6 first packets = 576 runs, each run twice, with every
# flop started at 0 and at a random value (seed 1), since Verilator is two-state.
# Logs: POWERUP_OUT/runs/init{0,2}/START.STATE.FIRST.log, and run_init{0,2}.log, the runs of one
# start in order. Exit 0 only when every run prints "UNIT PASS"; 2 when the bench does not build.
set -uo pipefail
cd "$(dirname "$0")/../.."
rtl=${POWERUP_RTL:-build/eco13/src/rtl}
models=${POWERUP_MODELS:-build/eco13/src/sim}
out=${POWERUP_OUT:-build/eco13/powerup}
jobs=${POWERUP_JOBS:-4}
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || jobs=4
# the reset synchronisers, the ring node, the core registers and the degrade unit
units=(tfec_sync2.sv tfec_rstsync.sv tfec_cg.sv tfec_regs.sv tfec_ring.sv tfec_degrade.sv)
starts=(both in-reset soon soon-s1 late late-s1)
firsts=(rd-ctrl rd-snap rd-deg wr-ctrl wr-snap wr-deg)
if [ ! -f "$rtl/tfec_degrade.sv" ] || [ ! -f "$models/ICGx1_ASAP7_75t_R.sv" ]; then
  echo "powerup: no patched RTL in $rtl or no cell models in $models"
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s%N)
if ! verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module tfec_powerup_tb -Mdir "$out/obj" -o tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tests/eco13/tfec_powerup_tb.sv "${units[@]/#/$rtl/}" "$models/ICGx1_ASAP7_75t_R.sv" > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "powerup: build failed ($out/build.log)"
  exit 2
fi
echo "powerup: build $(( ($(date +%s%N) - start) / 1000000 )) ms"

# one run: init start state first; the log's last line is the exit code
one_run() {
  local log=$1/$3.$4.$5.log
  "$6" +verilator+rand+reset+$2 +verilator+seed+1 +start=$3 +state=$4 +first=$5 > "$log" 2>&1
  echo "exit $?" >> "$log"
}
export -f one_run

status=0
for init in 0 2; do
  dir=$out/runs/init$init
  mkdir -p "$dir"
  start=$(date +%s%N)
  for s in "${starts[@]}"; do
    for n in $(seq 0 15); do
      for f in "${firsts[@]}"; do
        echo "$dir $init $s $n $f $out/obj/tb"
      done
    done
  done | xargs -P "$jobs" -L 1 bash -c 'one_run "$@"' _
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  log=$out/run_init$init.log
  : > "$log"
  runs=0
  passed=0
  for s in "${starts[@]}"; do
    for n in $(seq 0 15); do
      for f in "${firsts[@]}"; do
        r=$dir/$s.$n.$f.log
        runs=$((runs + 1))
        cat "$r" >> "$log" 2>/dev/null
        if [ -f "$r" ] && [ "$(grep -E '^UNIT (PASS|FAIL)' "$r" | tail -1)" = "UNIT PASS" ] \
            && [ "$(tail -1 "$r")" = "exit 0" ]; then
          passed=$((passed + 1))
        elif [ -f "$r" ] && ! grep -q '^UNIT FAIL' "$r"; then
          echo "ERROR: [verdict] start $s, state $n, first $f: no verdict ($r)" >> "$log"
        fi
      done
    done
  done
  # the checks summed over the runs
  grep -E '^check ' "$log" | awk '{id=$2; sub(":", "", id); p[id]+=$3; f[id]+=$5; if (!(id in o)) {o[id]=++k; ids[k]=id}}
    END {for (i = 1; i <= k; i++) printf "check %s %d pass, %d fail\n", ids[i] ":", p[ids[i]], f[ids[i]]}'
  # failing rows, one per check and sub-case
  sed -n 's/^ERROR: \(\[[a-z-]*\] [^:]*\):.*/\1/p' "$log" | sort -u > "$log.rows"
  head -40 "$log.rows"
  [ "$(wc -l < "$log.rows")" -gt 40 ] && echo "... $(wc -l < "$log.rows") rows in $log.rows"
  echo "powerup: flops started at $([ $init = 0 ] && echo 0 || echo random): $runs runs, $passed UNIT PASS, $((runs - passed)) failing, $ms ms ($log)"
  [ "$passed" -eq "$runs" ] || status=1
done
[ $status -eq 0 ] && echo "UNIT PASS" || echo "UNIT FAIL"
exit $status
