#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${RESET_OUT:-build/reset}
bench=tests/reset/tfec_reset_tb.sv
# the RTL and its macro models: the frozen sources, or the patched copy of an ECO
rtl=${RESET_RTL:-rtl}
models=${RESET_MODELS:-sim}
fault=tests/reset/fault_no_reset.diff
netlist=${RESET_NETLIST:-build/flow/final/tfec_slice.v}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seed=${RESET_SEED:-1}
# poppy's limits: 4 threads, and a run that hangs ends after 15 minutes
threads=4
limit_s=900

mode=all
case ${1:-} in
  "") ;;
  --fault) mode=fault ;;
  *) echo "usage: tools/reset_sim.sh [--fault]" >&2; exit 2 ;;
esac

mkdir -p "$out" || exit 1

# run NAME DIR OPTIONS... -- FILES...: builds and runs the bench, sets verdict to pass, fail or none
verdict=none
run() {
  local name=$1
  local dir=$2
  shift 2
  local options=()
  while [ "$1" != -- ]; do
    options+=("$1")
    shift
  done
  shift
  rm -rf "$dir"
  mkdir -p "$dir"
  printf '%s\n' "$@" > "$dir/files.f"
  local start end rc summary
  start=$(date +%s.%N)
  timeout "$limit_s" poppy sim --timescale 1ns/1ps --top tfec_reset_tb --seed "$seed" \
    --threads "$threads" --build-threads "$threads" "${options[@]}" -f "$dir/files.f" > "$dir/sim.log" 2>&1
  rc=$?
  end=$(date +%s.%N)
  summary=$(grep -m 1 '^reset check: ' "$dir/sim.log")
  local seconds
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  if [ $rc -eq 124 ]; then
    verdict=none
    echo "$name: NOT RUN, stopped after $limit_s s ($dir/sim.log)"
  elif [ -z "$summary" ]; then
    verdict=none
    echo "$name: NOT RUN, not built or not started, exit $rc ($dir/sim.log)"
  elif [ $rc -eq 0 ] && [[ $summary == "reset check: PASS"* ]]; then
    verdict=pass
    echo "$name: PASS in $seconds s; ${summary#reset check: PASS, }"
  else
    verdict=fail
    echo "$name: FAIL in $seconds s, exit $rc; ${summary#reset check: *, }; $(grep -m 1 '^unknown: ' "$dir/sim.log")"
  fi
}

rtl_files() {
  printf '%s\n' "$bench" "$1"/*.sv "$models"/*.sv
}

if [ $mode = fault ]; then
  copy=$out/fault
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl" "$copy/rtl"
  if ! (cd "$copy" && patch -s -p1 < "$root/$fault") > "$copy/patch.log" 2>&1; then
    echo "fault: NOT RUN, $fault does not apply ($copy/patch.log)"
    exit 1
  fi
  mapfile -t files < <(rtl_files "$copy/rtl")
  run fault "$copy/sim" -- "${files[@]}"
  if [ $verdict = fail ] && grep -q '^reset check: FAIL' "$copy/sim/sim.log"; then
    echo "fault: caught, the bench fails on $fault as it must"
    exit 0
  fi
  echo "fault: NOT caught ($verdict)"
  exit 1
fi

failed=0

mapfile -t files < <(rtl_files "$rtl")
run rtl "$out/rtl" -- "${files[@]}"
[ $verdict = pass ] || failed=1

# the kit models RVT cells only: each LVT and SLVT cell of the netlist wraps its RVT twin
if [ ! -f "$netlist" ]; then
  echo "netlist: NOT RUN, $netlist missing"
  failed=1
elif ! ls "$kit"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1; then
  echo "netlist: NOT RUN, no cell models in $kit"
  failed=1
else
  mkdir -p "$out/netlist"
  if ! python3 - "$netlist" "$out/netlist/cells_vt.v" "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v" \
      > "$out/netlist/cells_vt.log" 2>&1 <<'EOF'
import re
import sys

netlist, target, models = sys.argv[1], sys.argv[2], sys.argv[3:]
heads = {}
for path in models:
    lines = open(path).read().split('\n')
    for i, line in enumerate(lines):
        m = re.match(r'\s*module\s+(\w+)\s*(?:\((.*)\))?\s*;', line)
        if not m:
            continue
        ports = [p.strip() for p in (m.group(2) or '').split(',') if p.strip()]
        decls = []
        j = i + 1
        while j < len(lines) and re.match(r'\s*(input|output)\b', lines[j]):
            decls.append(lines[j].strip())
            j += 1
        heads[m.group(1)] = (ports, decls)
used = set()
with open(netlist) as f:
    for line in f:
        m = re.match(r'\s*(\w+_ASAP7_75t_(?:L|SL))\s', line)
        if m:
            used.add(m.group(1))
text = []
for cell in sorted(used):
    twin = re.sub(r'_(L|SL)$', '_R', cell)
    if twin not in heads:
        sys.exit(f'{cell}: no model of {twin}')
    ports, decls = heads[twin]
    text.append(f'module {cell} ({", ".join(ports)});')
    text += [f'  {d}' for d in decls]
    text.append(f'  {twin} u_cell ({", ".join(f".{p}({p})" for p in ports)});')
    text.append('endmodule')
open(target, 'w').write('\n'.join(text) + '\n')
print(f'{len(used)} cells wrapped')
EOF
  then
    echo "netlist: NOT RUN, cell wrappers not written ($out/netlist/cells_vt.log)"
    failed=1
  else
    # the kit's clock gate is used; the project's model stands in only where the kit lacks it
    icg=()
    grep -q '^module ICGx1_ASAP7_75t_R\b' "$kit"/asap7sc7p5t_SEQ_RVT_*.v || icg=("$models/ICGx1_ASAP7_75t_R.sv")
    files=("$bench" "$netlist" "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v" "$out/netlist/cells_vt.v"
      "$models/fakeram7_64x256.sv" "$models/fakeram7_256x256.sv" "${icg[@]}")
    run netlist "$out/netlist/sim" -nospecify -- "${files[@]}"
    [ $verdict = pass ] || failed=1
  fi
fi

exit $failed
