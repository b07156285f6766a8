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

# modes: both clocks running through the reset (default); the RTL with a reset taken out
# (--fault); ring_clk stopped through and after the reset (--ring-stopped, design review DR-19)
mode=all
case ${1:-} in
  "") ;;
  --fault) mode=fault ;;
  --ring-stopped) mode=ring_stopped ;;
  *) echo "usage: tools/reset_sim.sh [--fault | --ring-stopped]" >&2; exit 2 ;;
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
    echo "$name: FAIL in $seconds s, exit $rc; ${summary#reset check: *, }; $(grep -m 1 -E '^(unknown|echo): ' "$dir/sim.log")"
  fi
}

rtl_files() {
  printf '%s\n' "$bench" "$1"/*.sv "$models"/*.sv
}

# the kit models RVT cells only: each LVT and SLVT cell of the netlist wraps its RVT twin.
# netlist_prepare NAME DIR: writes DIR/cells_vt.v and sets netlist_files, or prints why the
# netlist cannot run ("NAME: NOT RUN, ...") and returns 1
netlist_files=()
netlist_prepare() {
  local name=$1
  local dir=$2
  if [ ! -f "$netlist" ]; then
    echo "$name: NOT RUN, $netlist missing"
    return 1
  elif ! ls "$kit"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1; then
    echo "$name: NOT RUN, no cell models in $kit"
    return 1
  fi
  mkdir -p "$dir"
  if ! python3 - "$netlist" "$dir/cells_vt.v" "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v" \
      > "$dir/cells_vt.log" 2>&1 <<'EOF'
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
    echo "$name: NOT RUN, cell wrappers not written ($dir/cells_vt.log)"
    return 1
  fi
  # the kit's clock gate is used; the project's model stands in only where the kit lacks it
  local icg=()
  grep -q '^module ICGx1_ASAP7_75t_R\b' "$kit"/asap7sc7p5t_SEQ_RVT_*.v || icg=("$models/ICGx1_ASAP7_75t_R.sv")
  netlist_files=("$bench" "$netlist" "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v" "$dir/cells_vt.v"
    "$models/fakeram7_64x256.sv" "$models/fakeram7_256x256.sv" "${icg[@]}")
  return 0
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

# ring_clk stopped through and after the reset (design review DR-19; architecture, section 16).
# ring_clk never toggles, so each ring flop holds its power-up value. A four-state run cannot
# hold "unknown but constant": the ring's acknowledgement flop (the echo, u_ring.rg_ring_ack) is
# held at 0 in one run and at 1 in the other, from time 0 to the end, and every other flop starts
# at X. rst_n and line_sob are as in the default runs.
# Checks, from the third core edge after rst_n falls to the end: no unknown on client_valid,
# client_sob, client_uncorr, alarm_uncorr, alarm_lol and the port enable; the echo at its value on
# each core edge; ring_clk unchanged. The ring outputs are not checked: their clock never runs.
# RTL: the force is on dut.u_ring.rg_ring_ack; the port enable is dut.u_regs.port_en.
# Netlist: the echo flop is the one instance named after u_ring.rg_ring_ack, a flop cell with
# output QN (SDFHx* after the scan swap, DFFHQNx* in a synthesised netlist); the force is on the
# net at its QN, at the inverse of the value. No such instance, or more than one, is NOT RUN.
# The port enable is checked on the net u_regs.port_en (or port_en) where the netlist keeps that
# name. The release 1.2 routed netlist and the release 1.3 synthesised netlist do not keep it:
# there alarm_lol, the port enable AND NOT locked registered, stands in for it, and the verdict
# line says so.
# The force and the probes reach the bench through a generated include file
# (reset_ring_stopped.svh) under -DRESET_RING_STOPPED.
if [ $mode = ring_stopped ]; then
  failed=0
  stopped=$out/ring_stopped
  mkdir -p "$stopped" || exit 1

  mapfile -t files < <(rtl_files "$rtl")
  for value in 0 1; do
    base=$stopped/rtl_echo$value
    rm -rf "$base"
    mkdir -p "$base"
    cat > "$base/reset_ring_stopped.svh" <<EOF
// written by tools/reset_sim.sh: ring_clk stopped, the echo flop held at Q = $value (RTL)
localparam logic ECHO_VALUE = 1'b$value;
localparam bit PORT_EN_BY_NAME = 1'b1;
localparam string PORT_EN_NAME = "dut.u_regs.port_en";
wire echo_q = dut.u_ring.rg_ring_ack;
wire port_en_probe = dut.u_regs.port_en;
initial force dut.u_ring.rg_ring_ack = 1'b$value;
EOF
    run "rtl, ring_clk stopped, echo $value" "$base/sim" -DRESET_RING_STOPPED -I "$base" -- "${files[@]}"
    [ $verdict = pass ] || failed=1
  done

  if ! netlist_prepare "netlist, ring_clk stopped" "$stopped/netlist"; then
    exit 1
  fi
  if ! python3 - "$netlist" > "$stopped/netlist/echo_flop.txt" 2> "$stopped/netlist/echo_flop.log" <<'EOF'
import re
import sys

# every instance named after u_ring.rg_ring_ack; exactly one is needed, a flop cell with QN
name_re = re.compile(r'u_ring[./]rg_ring_ack(?:\$.*|_reg.*)?')
cell_re = re.compile(r'(?:SDFH|DFFHQN)x\d+_ASAP7_75t_(?:R|L|SL)')
start_re = re.compile(r'\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
wire_re = re.compile(r'\s*wire\s+(\\u_regs\.port_en|port_en)\s*;')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
found = []
port_en = ''
with open(sys.argv[1]) as f:
    lines = iter(f)
    for line in lines:
        m = wire_re.match(line)
        if m:
            port_en = m.group(1)
            continue
        m = start_re.match(line)
        if not m or m.group(1) in keywords:
            continue
        inst = m.group(2)
        if not name_re.fullmatch(inst.lstrip('\\')):
            continue
        text = line
        while ');' not in text:
            text += next(lines)
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)', text))
        found.append((m.group(1), inst, pins.get('QN', '')))
if len(found) != 1:
    sys.exit(f'{len(found)} instances named after u_ring.rg_ring_ack, 1 needed: {found}')
cell, inst, qn = found[0]
if not cell_re.fullmatch(cell):
    sys.exit(f'{inst}: cell {cell}, not a flop cell with output QN (SDFHx*, DFFHQNx*)')
if not qn:
    sys.exit(f'{inst}: QN not connected')
print(cell)
print(inst)
print(qn)
print(port_en)
EOF
  then
    echo "netlist, ring_clk stopped: NOT RUN, echo flop not found: $(tail -1 "$stopped/netlist/echo_flop.log")"
    exit 1
  fi
  mapfile -t flop < "$stopped/netlist/echo_flop.txt"
  cell=${flop[0]}
  inst=${flop[1]}
  qn=${flop[2]}
  # an escaped name ends at white space
  [[ $qn == \\* ]] && qn="$qn "
  pen=${flop[3]:-}
  if [ -n "$pen" ]; then
    [[ $pen == \\* ]] && pen="$pen "
    port_en_lines="localparam bit PORT_EN_BY_NAME = 1'b1;
localparam string PORT_EN_NAME = \"net ${flop[3]//\\/\\\\}\";
wire port_en_probe = dut.$pen;"
  else
    port_en_lines="localparam bit PORT_EN_BY_NAME = 1'b0;
localparam string PORT_EN_NAME = \"net not kept by name, alarm_lol stands in\";
wire port_en_probe = 1'b0;"
  fi
  for value in 0 1; do
    base=$stopped/netlist_echo$value
    rm -rf "$base"
    mkdir -p "$base"
    cat > "$base/reset_ring_stopped.svh" <<EOF
// written by tools/reset_sim.sh: ring_clk stopped, the echo flop held at Q = $value (netlist)
// flop $inst ($cell), QN net $qn
localparam logic ECHO_VALUE = 1'b$value;
$port_en_lines
wire echo_q = ~dut.$qn;
initial force dut.$qn = ~1'b$value;
EOF
    run "netlist, ring_clk stopped, echo $value" "$base/sim" -nospecify -DRESET_RING_STOPPED -I "$base" \
      -- "${netlist_files[@]}"
    [ $verdict = pass ] || failed=1
  done
  exit $failed
fi

failed=0

mapfile -t files < <(rtl_files "$rtl")
run rtl "$out/rtl" -- "${files[@]}"
[ $verdict = pass ] || failed=1

if netlist_prepare netlist "$out/netlist"; then
  run netlist "$out/netlist/sim" -nospecify -- "${netlist_files[@]}"
  [ $verdict = pass ] || failed=1
else
  failed=1
fi

exit $failed
