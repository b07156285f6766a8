#!/bin/bash
# idle, clean and full-load power of one layout, from the slice bench's gate-level activity
set -euo pipefail
cd "$(dirname "$0")/.."

def=${POWER_DEF:-build/flow/place/place.def}
spef=${POWER_SPEF:-}
out=${POWER_OUT:-build/power/$(basename "$(dirname "$def")")}
sdc=constraints/tfec_slice.func.sdc
layout_tool=${POWER_LAYOUT_TOOL:?the layout tool command, set by make from LAYOUT}
period_ns=0.93
runs=(idle clean workload)

fail() {
  echo "power_runs: $*" >&2
  exit 2
}

[ -f "$def" ] || fail "no layout $def"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics $spef"
mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.sim.log "$out"/*.power.log

# the flow may rewrite its stages meanwhile, so every step reads one copy of the layout
cp "$def" "$out/layout.def"
if [ -n "$spef" ]; then
  cp "$spef" "$out/layout.spef"
  spef_copy=$out/layout.spef
else
  rm -f "$out/layout.spef"
  spef_copy=
fi
sha256sum "$def" ${spef:+"$spef"} > "$out/inputs.txt"

# gate-level netlist and cell models
FLOW_DEF=$out/layout.def FLOW_OUT=$out/netlist.v $layout_tool scripts/power_netlist.tcl \
  > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; fail "netlist not written"; }
python3 scripts/power_cell_models.py --out "$out/cells.sv" \
  --macro-model sim/fakeram7_64x256.sv --macro-model sim/fakeram7_256x256.sv "$out/netlist.v"

# bench with the netlist in place of the RTL; built again only when an input changed
# the bench of the design description: the frozen one, or an ECO's patched copy (POWER_DESIGN)
design=${POWER_DESIGN:-design.json}
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
sim_files=("${bench_files[@]}" sim/fakeram7_64x256.sv sim/fakeram7_256x256.sv "$out/cells.sv" "$out/netlist.v"
  tests/power/tfec_power_tb.sv)
# the data-flow optimisation drops the ports of some cells from the dump, and gate names may
# begin with an underscore
sim_options=(--binary --timing -j 4 -fno-dfg --trace-vcd --trace-underscore -Wno-fatal --top-module tfec_power_tb)
python3 scripts/flow_hash.py "$out/sim.sha256" "${sim_files[@]}" -- "${sim_options[*]}"
binary=$out/sim/tfec_power_tb
if [ ! -x "$binary" ] || [ "$out/sim.sha256" -nt "$binary" ]; then
  start=$(date +%s)
  verilator "${sim_options[@]}" -Mdir "$out/sim" -o tfec_power_tb "${sim_files[@]}" > "$out/sim.log" 2>&1 \
    || { grep -E '^%Error' "$out/sim.log" | head -20; fail "gate-level bench not built"; }
  echo "power_runs: gate-level bench built in $(( $(date +%s) - start )) s"
fi

# bench runs, side by side; each dumps from its start, and power reads only its window
pids=()
for run in "${runs[@]}"; do
  "$binary" +test=$run +period_ns=$period_ns +vcd="$out/$run.vcd" > "$out/$run.sim.log" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!runs[@]}"; do
  wait "${pids[$index]}" || status=1
done
for run in "${runs[@]}"; do
  log=$out/$run.sim.log
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    grep -E 'BENCH FAIL|%Error' "$log" | head -5
    fail "run $run failed on the netlist, see $log"
  fi
  grep -q '^FIGURE power_from_ns ' "$log" || fail "run $run printed no power window"
  grep -q '^FIGURE power_to_ns ' "$log" || fail "run $run printed no power window"
  echo "power_runs: $run passed on the netlist, $(grep -o 'walltime [0-9.]* s' "$log")"
done
[ $status -eq 0 ] || fail "a bench run exited with an error"

# power of each window, side by side with one thread each
pids=()
for run in "${runs[@]}"; do
  from_ps=$(awk '/^FIGURE power_from_ns /{printf "%d", $3 * 1000 + 0.5}' "$out/$run.sim.log")
  to_ps=$(awk '/^FIGURE power_to_ns /{printf "%d", $3 * 1000 + 0.5}' "$out/$run.sim.log")
  FLOW_DEF=$out/layout.def FLOW_SPEF=$spef_copy FLOW_SDC=$sdc FLOW_THREADS=1 \
    FLOW_VCD=$out/$run.vcd FLOW_VCD_SCOPE=tfec_power_tb/bench/dut FLOW_FROM_PS=$from_ps FLOW_TO_PS=$to_ps \
    FLOW_OUT=$out/$run $layout_tool flow/power.tcl > "$out/$run.power.log" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!runs[@]}"; do
  if ! wait "${pids[$index]}"; then
    tail -5 "$out/${runs[$index]}.power.log"
    status=1
  fi
done
[ $status -eq 0 ] || fail "power not computed"
# the dumps take about 1 GB
if [ "${POWER_KEEP_VCD:-0}" != 1 ]; then
  for run in "${runs[@]}"; do
    rm -f "$out/$run.vcd"
  done
fi

python3 scripts/power_report.py --dir "$out" --full workload --idle idle --clean clean
