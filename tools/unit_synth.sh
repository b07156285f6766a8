#!/bin/bash
# Synthesises one unit alone at the SS corner (RVT and LVT cells, the two SRAM views last)
# and prints gatesyn's cell count and timing estimate at 930 ps.
# Usage: tools/unit_synth.sh TOP OUTDIR FILE.sv...   (extra gatesyn flags in $GATESYN_FLAGS)
set -euo pipefail
top=$1; out=$2; shift 2
mkdir -p "$out"
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=()
for vt in R L; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=(--lib "$(ls $lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib* | head -1)")
  done
  libs+=(--lib "$lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=(--lib "$lib/fakeram7_64x256.lib" --lib "$lib/fakeram7_256x256.lib")
cat > "$out/unit.sdc" <<SDC
create_clock -name core_clk -period 930 [get_ports clk]
set_clock_uncertainty 28 [get_clocks core_clk]
set_input_delay 100 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock core_clk [all_outputs]
SDC
gatesyn --top "$top" "${libs[@]}" --threads 4 --dont-use '*x1p*_ASAP7*' --dont-use 'DFFHQx4*' \
  --sdc "$out/unit.sdc" --same-polarity ${GATESYN_FLAGS:-} -o "$out/$top.syn.v" "$@" 2>&1 | tee "$out/gatesyn.log" | grep -E "FLOW-04[06]|ERROR|Error|error" || true
