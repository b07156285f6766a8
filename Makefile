SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_HOME ?= /opt/orfs/flow

TOP := tfec_slice
BUILD := build/flow
FUNC_SDC := constraints/$(TOP).func.sdc
RTL = $(shell python3 scripts/flow_design_json.py --files)
MISSING = $(shell python3 scripts/flow_design_json.py --missing)
# each stage writes under build/flow/STAGE and runs again only when the content of an input or a
# setting changes: its stamp is rewritten only then, whatever the files' dates
HASH := python3 scripts/flow_hash.py
SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
OPENROAD_PY := openroad -threads 8 -python -exit -no_splash

# cells that no stage may use: the smallest drives (pin access), flops and latches without a scan
# twin, the scan flops themselves until the swap, and the clock gates with a duty-cycle corrector
DONT_USE := *x1p*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*DC*

# floorplan
UTILISATION := 0.56
ASPECT := 1.6
MACRO_HALO_X := 2.16
MACRO_HALO_Y := 2.16
CORE_MARGIN := 2.2

# pins
PIN_PITCH := 0.48

# taps
TAP_DISTANCE := 25

# global placement
DENSITY := 0.60

# scan
SCAN_CHAINS := 16

.PHONY: all synth floorplan pins scan grid gpl stitch place picture reports early design clean FORCE
all: place picture reports
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/floorplan.def
pins: $(BUILD)/pins/pins.def
scan: $(BUILD)/scan/scan.odb
grid: $(BUILD)/grid/grid.odb
gpl: $(BUILD)/gpl/gpl.odb
stitch: $(BUILD)/stitch/stitch.odb
place: $(BUILD)/place/place.def
picture: $(BUILD)/picture/place.png
reports: $(BUILD)/reports/summary.rpt

design:
	python3 scripts/flow_design_json.py

# synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	@if [ -n "$(MISSING)" ]; then echo "synth: rtl/ lacks $(MISSING)"; exit 1; fi
	@$(HASH) $@ flow/synth.tcl $(FUNC_SDC) $(RTL) -- "$(DONT_USE)"

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	FLOW_DONT_USE="$(DONT_USE)" $(SYNTHESIS) flow/synth.tcl $(@D) $(FUNC_SDC) $(RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# floorplan: outline, rows, tracks and macros
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v FORCE
	@$(HASH) $@ flow/floorplan.py $< -- $(UTILISATION) $(ASPECT) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(CORE_MARGIN)

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/inputs.sha256
	FLOW_NETLIST=$(BUILD)/synth/$(TOP).v FLOW_OUT=$@ FLOW_UTILISATION=$(UTILISATION) FLOW_ASPECT=$(ASPECT) \
	  FLOW_MACRO_HALO_X=$(MACRO_HALO_X) FLOW_MACRO_HALO_Y=$(MACRO_HALO_Y) FLOW_CORE_MARGIN=$(CORE_MARGIN) \
	  $(OPENROAD_PY) flow/floorplan.py > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep "^floorplan:" $(@D)/floorplan.log

# pins
$(BUILD)/pins/inputs.sha256: $(BUILD)/floorplan/floorplan.def FORCE
	@$(HASH) $@ flow/pins.py $< -- $(PIN_PITCH)

$(BUILD)/pins/pins.def: $(BUILD)/pins/inputs.sha256
	FLOW_IN=$(BUILD)/floorplan/floorplan.def FLOW_OUT=$@ FLOW_PIN_PITCH=$(PIN_PITCH) \
	  $(OPENROAD_PY) flow/pins.py > $(@D)/pins.log 2>&1 || { tail -20 $(@D)/pins.log; exit 1; }
	@grep "^pins:" $(@D)/pins.log

# scan flops in place of the plain flops
$(BUILD)/scan/inputs.sha256: $(BUILD)/pins/pins.def FORCE
	@$(HASH) $@ flow/common.tcl flow/scan_swap.tcl $<

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha256
	FLOW_IN=$(BUILD)/pins/pins.def FLOW_OUT=$(@D)/scan \
	  $(LAYOUT) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }
	@grep "^scan_swap:" $(@D)/scan.log

# taps and power grid
$(BUILD)/grid/inputs.sha256: $(BUILD)/scan/scan.odb FORCE
	@$(HASH) $@ flow/common.tcl flow/grid.tcl $< -- $(MACRO_HALO_X) $(MACRO_HALO_Y) $(TAP_DISTANCE)

$(BUILD)/grid/grid.odb: $(BUILD)/grid/inputs.sha256
	FLOW_IN=$(BUILD)/scan/scan.odb FLOW_OUT=$(@D)/grid FLOW_MACRO_HALO_X=$(MACRO_HALO_X) FLOW_MACRO_HALO_Y=$(MACRO_HALO_Y) FLOW_TAP_DISTANCE=$(TAP_DISTANCE) \
	  $(LAYOUT) flow/grid.tcl > $(@D)/grid.log 2>&1 || { tail -20 $(@D)/grid.log; exit 1; }
	@grep -E "PSM-0040|PSM-00[0-9][0-9].*ERROR" $(@D)/grid.log || true

# global placement
$(BUILD)/gpl/inputs.sha256: $(BUILD)/grid/grid.odb FORCE
	@$(HASH) $@ flow/common.tcl flow/global_place.tcl $(FUNC_SDC) $< -- $(DENSITY) $(MACRO_HALO_X) $(MACRO_HALO_Y) "$(DONT_USE)"

$(BUILD)/gpl/gpl.odb: $(BUILD)/gpl/inputs.sha256
	FLOW_IN=$(BUILD)/grid/grid.odb FLOW_OUT=$(@D)/gpl FLOW_SDC=$(FUNC_SDC) FLOW_DENSITY=$(DENSITY) FLOW_MACRO_HALO_X=$(MACRO_HALO_X) FLOW_MACRO_HALO_Y=$(MACRO_HALO_Y) \
	  FLOW_DONT_USE="$(DONT_USE)" \
	  $(LAYOUT) flow/global_place.tcl > $(@D)/gpl.log 2>&1 || { tail -20 $(@D)/gpl.log; exit 1; }
	@grep -E "^global_place:|GPL-1019|GPL-1018|GPL-0047" $(@D)/gpl.log | tail -6

# scan chains by location
$(BUILD)/stitch/inputs.sha256: $(BUILD)/gpl/gpl.odb FORCE
	@$(HASH) $@ flow/common.tcl flow/scan_stitch.tcl $< -- $(SCAN_CHAINS)

$(BUILD)/stitch/stitch.odb: $(BUILD)/stitch/inputs.sha256
	FLOW_IN=$(BUILD)/gpl/gpl.odb FLOW_OUT=$(@D)/stitch FLOW_SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(LAYOUT) flow/scan_stitch.tcl > $(@D)/stitch.log 2>&1 || { tail -20 $(@D)/stitch.log; exit 1; }
	@grep "^scan_stitch:" $(@D)/stitch.log | tail -2

# placement with repair
$(BUILD)/place/inputs.sha256: $(BUILD)/stitch/stitch.odb FORCE
	@$(HASH) $@ flow/common.tcl flow/place.tcl $(FUNC_SDC) $< -- "$(DONT_USE)"

$(BUILD)/place/place.def: $(BUILD)/place/inputs.sha256
	FLOW_IN=$(BUILD)/stitch/stitch.odb FLOW_OUT=$(@D)/place FLOW_SDC=$(FUNC_SDC) FLOW_DONT_USE="$(DONT_USE)" \
	  $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

# pictures of the placed layout
$(BUILD)/picture/inputs.sha256: $(BUILD)/place/place.def FORCE
	@$(HASH) $@ flow/common.tcl flow/picture.tcl $<

$(BUILD)/picture/place.png: $(BUILD)/picture/inputs.sha256
	FLOW_IN=$(BUILD)/place/place.def FLOW_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads 8 -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# reports: worst setup paths at the slow corner, congestion, spread of the units, cells per unit
$(BUILD)/reports/inputs.sha256: $(BUILD)/place/place.def $(BUILD)/synth/$(TOP).v FORCE
	@$(HASH) $@ flow/common.tcl flow/reports.tcl scripts/flow_unit_cells.py $(FUNC_SDC) $(filter-out FORCE,$^)

$(BUILD)/reports/summary.rpt: $(BUILD)/reports/inputs.sha256
	FLOW_IN=$(BUILD)/place/place.odb FLOW_OUT=$(@D) FLOW_SDC=$(FUNC_SDC) \
	  $(LAYOUT) flow/reports.tcl > $(@D)/reports.log 2>&1 || { tail -20 $(@D)/reports.log; exit 1; }
	grep -E "GRT-9038|GRT-9011|GRT-0018" $(@D)/reports.log >> $@
	grep -A12 "Final congestion report" $(@D)/reports.log | grep -E "^(M[2-7]|Total) " >> $@
	python3 scripts/flow_unit_cells.py $(BUILD)/synth/$(TOP).v > $(@D)/unit_cells.rpt
	@cat $@ $(@D)/unit_cells.rpt

# constraints and taps of the placed layout, by the sign-off command
early: $(BUILD)/place/place.def
	signoff run signoff/$(TOP).toml --early $<

clean:
	rm -rf $(BUILD)

FORCE:
