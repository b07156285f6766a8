SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_HOME ?= /opt/orfs/flow

TOP := tfec_slice
BUILD := build/flow
# the release 1.2 ECO's build
ECO := build/eco
FUNC_SDC := constraints/$(TOP).func.sdc
RTL = $(shell python3 scripts/flow_design_json.py --files)
MISSING = $(shell python3 scripts/flow_design_json.py --missing)
# each stage writes under build/flow/STAGE and runs again only when the content of an input or a
# setting changes: its stamp is rewritten only then, whatever the files' dates
HASH := python3 scripts/flow_hash.py
include tools/tools.mk
# threads of each layout and equivalence run; runs side by side take a share of the cores
THREADS ?= 8
export FLOW_THREADS := $(THREADS)
OPENROAD_PY := openroad -threads $(THREADS) -python -exit -no_splash

# cells that no stage may use: the smallest drives (pin access), flops and latches without a scan
# twin, the scan flops themselves until the swap, and the clock gates with a duty-cycle corrector
DONT_USE := *x1p*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*DC*

# floorplan: the outline is fixed (core 283.392 x 177.120 um, die 287.820 x 181.440 um); the cells
# (scan flops counted) and macros may fill at most 60% of the core, the global placement's density
CORE_WIDTH := 283.392
CORE_HEIGHT := 177.120
MAX_UTILISATION := 0.60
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

# clock tree: skew and slew bounds at the slow corner, and how far the SRAM clock pins lead the
# registers' mean arrival (ps)
CTS_MAX_SKEW := 20
CTS_MAX_SLEW := 55
SRAM_CLOCK_OFFSET := 50
# after the tree, each branch of registers is moved until they arrive within this much of the
# registers' mean at the slow corner (ps): half the report's limit of 40 ps, less 5 ps for routing
CTS_BRANCH_WINDOW := 15

# repair margins after the tree (ps); a hold margin just under zero stops the repair from padding
# paths that meet hold, which the extracted repair of the final stage then judges
SETUP_MARGIN := 10
HOLD_MARGIN := -1
ECO_HOLD_MARGIN := 2

# limits of the clock report (ps): register skew at every corner, mean insertion, and the SRAM clock
# pins' lead on the registers' mean at the slow corner
CLOCK_MAX_SKEW := 40
CLOCK_MAX_INSERTION := 400
SRAM_LEAD := 30 70

# threshold voltages: SLVT share of the cells (%)
SLVT_MAX := 28

# leakage recovery after routing: order of the swaps to RVT (slack: most setup slack first; leakage:
# most leakage first), and share of the paths with slack given to repair_timing -recover_power after
# the swaps (%), 0 leaving that pass out: on the freeze layout it gained nothing after the swaps.
# The swaps stop at 70 ps of setup slack at SS in the layout tool. On the layout of release 1.0
# (worst slack 72.9 ps before the swaps) the swaps down to 70 ps saved 0.036 of the 0.050 mW of
# standard-cell leakage that a 25 ps stop saved at SS; the other 0.014 mW at SS (0.002 mW at TT)
# cost 45 ps of setup margin, which timing needs more.
LEAKAGE_ORDER := slack
LEAKAGE_RECOVER_POWER := 0
LEAKAGE_SETUP_MARGIN := 70

.PHONY: all synth floorplan pins scan grid gpl stitch place picture reports early design clean FORCE
.PHONY: cts clocks route final gds views layout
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
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
clocks: $(BUILD)/clocks/SS.rpt $(BUILD)/clocks/TT.rpt $(BUILD)/clocks/FF.rpt
views: $(BUILD)/views/$(TOP)_SS.lib $(BUILD)/views/$(TOP)_FF.lib $(BUILD)/views/$(TOP).v $(BUILD)/views/$(TOP).spef \
  $(BUILD)/views/$(TOP).gds $(BUILD)/views/$(TOP).func.sdc $(BUILD)/views/$(TOP).shift.sdc $(BUILD)/views/check.rpt
layout: $(BUILD)/layout/layout.rpt $(BUILD)/layout/layout.png

design:
	python3 scripts/flow_design_json.py

# synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	@if [ -n "$(MISSING)" ]; then echo "synth: rtl/ lacks $(MISSING)"; exit 1; fi
	@$(HASH) $@ $(SYNTH_SCRIPT) $(FUNC_SDC) $(RTL) -- "$(DONT_USE)"

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	FLOW_DONT_USE="$(DONT_USE)" $(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) $(FUNC_SDC) $(RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# floorplan: outline, rows, tracks and macros
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v FORCE
	@$(HASH) $@ flow/floorplan.py $< -- $(CORE_WIDTH) $(CORE_HEIGHT) $(MAX_UTILISATION) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(CORE_MARGIN)

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/inputs.sha256
	FLOW_NETLIST=$(BUILD)/synth/$(TOP).v FLOW_OUT=$@ FLOW_CORE_WIDTH=$(CORE_WIDTH) FLOW_CORE_HEIGHT=$(CORE_HEIGHT) FLOW_MAX_UTILISATION=$(MAX_UTILISATION) \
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

# clock trees, SRAM clocks and repair at the slow and fast corners
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/place.def FORCE
	@$(HASH) $@ flow/common.tcl flow/corners.tcl flow/cts.tcl $(FUNC_SDC) $< -- "$(DONT_USE)" \
	  $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_BRANCH_WINDOW) $(SRAM_CLOCK_OFFSET) $(SETUP_MARGIN) $(HOLD_MARGIN)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	FLOW_IN=$(BUILD)/place/place.odb FLOW_OUT=$(@D)/cts FLOW_SDC=$(FUNC_SDC) FLOW_DONT_USE="$(DONT_USE)" \
	  FLOW_CTS_MAX_SKEW=$(CTS_MAX_SKEW) FLOW_CTS_MAX_SLEW=$(CTS_MAX_SLEW) FLOW_CTS_BRANCH_WINDOW=$(CTS_BRANCH_WINDOW) \
	  FLOW_SRAM_CLOCK_OFFSET=$(SRAM_CLOCK_OFFSET) \
	  FLOW_SETUP_MARGIN=$(SETUP_MARGIN) FLOW_HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@grep "^cts:" $(@D)/cts.log

# global and detailed route
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/cts.odb FORCE
	@$(HASH) $@ flow/common.tcl flow/corners.tcl flow/route.tcl $(FUNC_SDC) $(BUILD)/cts/cts.def -- "$(DONT_USE)" \
	  $(SETUP_MARGIN) $(HOLD_MARGIN)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	FLOW_IN=$(BUILD)/cts/cts.odb FLOW_OUT=$(@D)/route FLOW_SDC=$(FUNC_SDC) FLOW_DONT_USE="$(DONT_USE)" \
	  FLOW_SETUP_MARGIN=$(SETUP_MARGIN) FLOW_HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -E "GRT-9038|worst slack|DRT-.*violations" $(@D)/route.log | tail -8

# ECO on the routed layout, fill and the hand-off database, netlist and parasitics
$(BUILD)/final/inputs.sha256: $(BUILD)/route/route.odb FORCE
	@$(HASH) $@ flow/common.tcl flow/corners.tcl flow/leakage.tcl flow/final.tcl $(FUNC_SDC) $(BUILD)/route/route.def \
	  -- "$(DONT_USE)" $(SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(LEAKAGE_ORDER) $(LEAKAGE_RECOVER_POWER) $(LEAKAGE_SETUP_MARGIN)

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha256
	FLOW_IN=$(BUILD)/route/route.odb FLOW_OUT=$(@D)/$(TOP) FLOW_SDC=$(FUNC_SDC) FLOW_DONT_USE="$(DONT_USE)" \
	  FLOW_SETUP_MARGIN=$(SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  FLOW_LEAKAGE_ORDER=$(LEAKAGE_ORDER) FLOW_LEAKAGE_RECOVER_POWER=$(LEAKAGE_RECOVER_POWER) \
	  FLOW_LEAKAGE_SETUP_MARGIN=$(LEAKAGE_SETUP_MARGIN) \
	  $(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	@grep -E "worst slack|DRT-0199" $(@D)/final.log | tail -4

# standard-cell leakage at SS, TT and FF before the leakage swaps (routed) and after them (final)
.PHONY: leakage
leakage: $(BUILD)/final/$(TOP).odb
	for stage in route final; do \
	  db=$(BUILD)/route/route.odb; [ $$stage = route ] || db=$(BUILD)/final/$(TOP).odb; \
	  FLOW_IN=$$db FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(BUILD)/final/leakage_$$stage.rpt \
	    $(LAYOUT) flow/leakage_report.tcl > $(BUILD)/final/leakage_$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/final/leakage_$$stage.log; exit 1; }; \
	  cat $(BUILD)/final/leakage_$$stage.rpt; \
	done

# GDS: the final DEF streamed with the platform's layer map, standard cells as instances of the kit's
# layouts; the kit has no layout of the SRAM macros, which stay black boxes
$(BUILD)/final/gds.sha256: $(BUILD)/final/$(TOP).odb FORCE
	@$(HASH) $@ flow/gds.py $(BUILD)/final/$(TOP).def

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/gds.sha256
	klayout -zz -r flow/gds.py -rd in_def=$(BUILD)/final/$(TOP).def -rd out_gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd top=$(TOP) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep "^gds:" $(@D)/gds.log

# clock figures of the routed slice, one corner a session, on the extracted wires
$(BUILD)/clocks/%.rpt: $(BUILD)/final/$(TOP).odb flow/clock_report.tcl
	@mkdir -p $(@D)
	FLOW_IN=$< FLOW_SPEF=$(BUILD)/final/$(TOP).spef FLOW_CORNER=$* FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@.new \
	  FLOW_MAX_SKEW=$(CLOCK_MAX_SKEW) FLOW_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  FLOW_SRAM_LEAD="$(if $(filter SS,$*),$(SRAM_LEAD))" \
	  $(LAYOUT) flow/clock_report.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@mv $@.new $@
	@cat $@

# hand-off views: Liberty at SS and FF (one corner a session, from the SDC without its driving cells),
# LEF abstract and netlist with the slow one, the final parasitics and GDS, and the SDC of both modes
$(BUILD)/views/$(TOP).nodrive.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).nodrive.sdc flow/views.tcl
	FLOW_IN=$< FLOW_SPEF=$(BUILD)/final/$(TOP).spef FLOW_CORNER=$* FLOW_SDC=$(BUILD)/views/$(TOP).nodrive.sdc \
	  FLOW_OUT=$(@D) $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(BUILD)/views/$(TOP).v: $(BUILD)/views/$(TOP)_SS.lib

$(BUILD)/views/$(TOP).spef $(BUILD)/views/$(TOP).gds: $(BUILD)/views/$(TOP).%: $(BUILD)/final/$(TOP).%
	cp $< $@

$(BUILD)/views/$(TOP).func.sdc $(BUILD)/views/$(TOP).shift.sdc: $(BUILD)/views/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	@mkdir -p $(@D)
	cp $< $@

# each view read back once as a user reads it: the netlist links and each mode's SDC applies to it, the
# abstract LEF and each corner's Liberty load and a top that instantiates the block times through it.
# A warning or an error in any read-back stops the target.
VIEW_CHECKS := netlist_func netlist_shift block_SS block_FF
define view_checks
	@rm -f $@.new
	@for check in $(VIEW_CHECKS); do \
	  FLOW_VIEWS=$(@D) FLOW_OUT=$(@D) FLOW_CHECK="$${check/_/ }" $(LAYOUT) flow/views_check.tcl > $(@D)/check_$$check.log 2>&1 \
	    || { tail -5 $(@D)/check_$$check.log; echo "views: $$check read-back failed"; exit 1; }; \
	  if grep -E "^\[?(WARNING|ERROR)|^Error" $(@D)/check_$$check.log; then echo "views: $$check read-back warned"; exit 1; fi; \
	  grep -q "^views_check: done" $(@D)/check_$$check.log || { echo "views: $$check read-back did not finish"; exit 1; }; \
	  grep "^views_check: " $(@D)/check_$$check.log | head -1 | sed "s/^/$$check: /" >> $@.new; \
	done
	@# the same read-back must fail on an SDC that names a cell the netlist lacks
	@{ cat $(@D)/$(TOP).func.sdc; echo "set_false_path -to [get_cells no_such_cell]"; } > $(@D)/$(TOP).unmatched.sdc
	@if FLOW_VIEWS=$(@D) FLOW_OUT=$(@D) FLOW_CHECK="netlist unmatched" $(LAYOUT) flow/views_check.tcl > $(@D)/check_unmatched.log 2>&1 \
	  && ! grep -qE "^\[?(WARNING|ERROR)|^Error" $(@D)/check_unmatched.log; then \
	  echo "views: the read-back passed an SDC with an unmatched object"; exit 1; fi
	@echo "unmatched: an SDC naming a missing cell fails the read-back, as it must" >> $@.new
	@mv $@.new $@
	@cat $@
endef

$(BUILD)/views/check.rpt: $(BUILD)/views/$(TOP)_SS.lib $(BUILD)/views/$(TOP)_FF.lib $(BUILD)/views/$(TOP).v \
  $(BUILD)/views/$(TOP).func.sdc $(BUILD)/views/$(TOP).shift.sdc flow/views_check.tcl
	$(view_checks)

# layout figures and picture of the routed slice
$(BUILD)/layout/layout.rpt: $(BUILD)/final/$(TOP).odb scripts/flow_layout_report.py scripts/flow_vt_share.py
	@mkdir -p $(@D)
	python3 scripts/flow_layout_report.py $(BUILD)/final/$(TOP).def --floorplan-log $(BUILD)/floorplan/floorplan.log \
	  --route-log $(BUILD)/route/route.log --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x256.lef) > $@.new
	python3 scripts/flow_vt_share.py $(BUILD)/final/$(TOP).def --max $(SLVT_MAX)
	@mv $@.new $@
	@cat $@

$(BUILD)/layout/layout.png: $(BUILD)/final/$(TOP).odb flow/layout_picture.tcl
	@mkdir -p $(@D)
	FLOW_IN=$(BUILD)/final/$(TOP).def FLOW_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/layout_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# the README's pictures: the routed layout's picture and the ECO's region, 800 pixels wide
.PHONY: doc-picture
doc-picture: $(BUILD)/layout/layout.png $(ECO)/final/eco_region.png
	convert $(BUILD)/layout/layout.png -resize 800x doc/img/layout.png
	convert $(ECO)/final/eco_region.png -resize 800x doc/img/eco_region.png

# pictures of the placed layout
$(BUILD)/picture/inputs.sha256: $(BUILD)/place/place.def FORCE
	@$(HASH) $@ flow/common.tcl flow/picture.tcl $<

$(BUILD)/picture/place.png: $(BUILD)/picture/inputs.sha256
	FLOW_IN=$(BUILD)/place/place.def FLOW_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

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

# scan chains traced and flushed in shift mode on a netlist: the placed one, or SCAN_NETLIST=PATH
SCAN_NETLIST ?= $(BUILD)/place/place.v
.PHONY: scan-flush
scan-flush:
	python3 scripts/scan_flush.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out build/scan

# the test command (continuous integration): model tests and the scan-flush test, unit benches,
# the sign-off function checks on the RTL and its bench, then placement and the early sign-off checks.
# Four lanes on the 15 cores: the function checks on 8 (their bench builds of 4 threads and the
# mutants' proofs), each ECO's checks on 4 (one bench build each; releases 1.2 and 1.3 side by side,
# in folders of their own), and the other stages, one
# after another in the order of CI_AFTER (early and equivalence side by side) on CI_THREADS threads
# each. A stage's output stands in
# build/ci/log/STAGE.log and is printed when it ends; a failure stops the stages that run.
# A new stage: a target ci-NAME, NAME in CI_STAGES, and NAME:STAGE in CI_AFTER to run it after STAGE.
.PHONY: ci ci-tests ci-eco ci-eco14 ci-units ci-function ci-flow ci-early ci-floorplan ci-reset ci-equivalence
CI_LOG := build/ci/log
CI_STAGES := tests eco eco14 units function flow early equivalence floorplan reset
CI_AFTER := units:tests flow:units early:flow equivalence:flow floorplan:early floorplan:equivalence reset:floorplan
CI_FUNCTION_CORES := 8
CI_THREADS := 2
# the stages on the placed design take it as the flow stage built it
CI_PLACED := early equivalence floorplan reset
ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@$(MAKE) --no-print-directory -j $(words $(CI_STAGES)) --output-sync=target $(CI_STAGES:%=$(CI_LOG)/%.pass) || true
	@cat $(CI_LOG)/times 2>/dev/null || true
	@count() { for stage in $(CI_STAGES); do [ -e $(CI_LOG)/$$stage.$$1 ] && echo -n " $$stage"; done; true; }; \
	  pass=$$(count pass | wc -w); fail=$$(count fail | wc -w); stop=$$(count stop); \
	  missed=$$(for stage in $(CI_STAGES); do [ -n "$$(ls $(CI_LOG)/$$stage.{pass,fail,stop} 2> /dev/null)" ] || echo -n " $$stage"; done); \
	  echo "ci: $$pass passed, $$fail failed$${stop:+, stopped:$$stop}$${missed:+, not run:$$missed}"; \
	  [ $$pass = $(words $(CI_STAGES)) ]

$(foreach pair,$(CI_AFTER),$(eval $(CI_LOG)/$(word 1,$(subst :, ,$(pair))).pass: | $(CI_LOG)/$(word 2,$(subst :, ,$(pair))).pass))

# each stage in a process group of its own, so that a failed stage stops the others at once
$(CI_LOG)/%.pass:
	@start=$$(date +%s); \
	setsid $(MAKE) --no-print-directory $(if $(filter $*,$(CI_PLACED)),-o $(BUILD)/place/place.def) THREADS=$(CI_THREADS) ci-$* \
	  > $(CI_LOG)/$*.log 2>&1 & echo $$! > $(CI_LOG)/$*.pid; \
	wait $$! && verdict=pass || verdict=fail; rm $(CI_LOG)/$*.pid; \
	[ $$verdict = pass ] || [ ! -e $(CI_LOG)/stopped ] || verdict=stop; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "== ci-$*: $$verdict after $$seconds s ($(CI_LOG)/$*.log)"; cat $(CI_LOG)/$*.log; \
	printf "ci: %-12s %-4s after %4d s, from %s to %s\n" $* $$verdict $$seconds $$(date -d @$$start +%T) $$(date +%T) >> $(CI_LOG)/times; \
	touch $(CI_LOG)/$*.$$verdict; \
	if [ $$verdict = fail ]; then touch $(CI_LOG)/stopped; \
	  for group in $$(cat $(CI_LOG)/*.pid 2>/dev/null); do kill -TERM -- -$$group 2> /dev/null || true; done; fi; \
	[ $$verdict = pass ]

ci-tests:
	python3 -m pytest -q tests/test_model.py tests/scan tests/test_power_causes.py tests/test_eco_derive.py

# release 1.2: the ECO's patched copy, the ring stop bench, release 1.3's power-up bench on this copy
# (which must fail), its design description and its bench
ci-eco:
	$(MAKE) eco-src
	$(MAKE) eco-ring-stop
	$(MAKE) eco13-powerup-before
	cd $(ECO)/src && python3 -m pytest -q tests/test_model.py
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out build/ci/eco -j 4

# release 1.4, the delivered release, in a lane of its own (its copy and builds lie under
# build/eco14): the patched copy, the ring stop bench with its listed miss, the power-up bench, the
# two new slice bench runs on release 1.3's RTL (which must fail them), and the ECO's design and
# bench checks. Release 1.3's copy stays built for the runs on its RTL.
ci-eco14:
	$(MAKE) eco13-src
	$(MAKE) eco14-src
	$(MAKE) eco14-ring-stop
	$(MAKE) eco14-powerup
	$(MAKE) eco14-before
	signoff run signoff/$(TOP)_eco14.toml --only lock,design,bench --out build/ci/eco14 -j 4

ci-units:
	for bench in tests/unit/run_*.sh; do echo "== $$bench"; bash $$bench > build/unit_$$(basename $$bench .sh).log 2>&1 || { tail -30 build/unit_$$(basename $$bench .sh).log; exit 1; }; tail -1 build/unit_$$(basename $$bench .sh).log; done

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(CI_FUNCTION_CORES)

ci-flow: $(BUILD)/place/place.def

ci-early: $(BUILD)/place/place.def
	signoff run signoff/$(TOP).toml --early $< --out build/ci/early -j $(THREADS)

# the placed design and the flow's settings against the floorplan and scan targets; the tests edit
# copies of the DEF and a stage script and must see the check fail
ci-floorplan: $(BUILD)/place/place.def
	python3 scripts/check_floorplan.py $<
	python3 -m pytest -q tests/floorplan

# the reset simulation on the RTL and the placed netlist, and its fault run
ci-reset: $(BUILD)/place/place.def
	RESET_NETLIST=$(BUILD)/place/place.v $(RESET_SIM)
	$(RESET_SIM) --fault

# the placed netlist equal to the RTL, and a copy with one output buffer inverted found unequal
ci-equivalence: $(BUILD)/place/place.def
	$(EQUIVALENCE) --routed $(BUILD)/place/place.v --jobs routed,fault --out build/ci/equivalence --threads $(THREADS)

# power of the bench's idle, clean and full-load runs on a layout, at the typical corner; parasitics
# from POWER_SPEF when given, else estimated from the placement
POWER_DEF ?= $(BUILD)/place/place.def
POWER_SPEF ?=
.PHONY: power
power: $(POWER_DEF)
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_LAYOUT_TOOL="$(LAYOUT)" scripts/power_runs.sh

# clock network power at TT of a stage database (default the clock-tree stage's), with the clock
# gates' duties and the clock cells' internal power of a routed power folder whose dumps were kept
# (make power ... POWER_KEEP_VCD=1), so that a clock tree can be judged without a power run
CLOCK_POWER_DB ?= $(BUILD)/cts/cts.odb
CLOCK_POWER_REF ?= build/power/final
.PHONY: clock-power
clock-power: $(CLOCK_POWER_DB)
	@mkdir -p build/clock_power
	FLOW_IN=$(CLOCK_POWER_REF)/layout.def FLOW_SPEF=$(CLOCK_POWER_REF)/layout.spef FLOW_OUT=build/clock_power/ref.survey \
	  $(LAYOUT) flow/clock_survey.tcl > build/clock_power/ref.log 2>&1 || { tail -20 build/clock_power/ref.log; exit 1; }
	FLOW_IN=$(CLOCK_POWER_DB) FLOW_OUT=build/clock_power/stage.survey \
	  $(LAYOUT) flow/clock_survey.tcl > build/clock_power/stage.log 2>&1 || { tail -20 build/clock_power/stage.log; exit 1; }
	python3 scripts/clock_power.py $(CLOCK_POWER_REF) build/clock_power/ref.survey build/clock_power/stage.survey

# power by unit and class, flops clocked per cycle, and the largest register and net groups, from the
# power runs of the routed netlist; the runs must keep their dumps (make power POWER_KEEP_VCD=1)
.PHONY: power-attribution
power-attribution:
	python3 scripts/power_attribution.py build/power/final > build/power/final/attribution.rpt
	@cat build/power/final/attribution.rpt

# power down to causes (hold, repair and clock-tree buffers, clock gates, registers clocked per cycle,
# SRAM accesses) from the routed layout's power runs with their dumps and the flow's databases
CAUSES_LABEL ?= routed layout of the build
.PHONY: power-causes
power-causes:
	python3 scripts/power_causes.py build/power/final $(BUILD) --layout-tool "$(LAYOUT)" --threads $(THREADS) \
	  -o build/power/final/causes.rpt --excerpt build/power/final/causes.txt --label "$(CAUSES_LABEL)"
	@cat build/power/final/causes.txt

# flip-flops behind a clock gate, on the placed netlist or GATED_NETLIST=PATH
GATED_NETLIST ?= $(BUILD)/place/place.v
.PHONY: gated
gated: $(GATED_NETLIST)
	python3 scripts/gated_flops.py $(GATED_NETLIST)

# equivalence of the synthesised and routed netlists with the RTL, scan held off; a third job checks a
# routed copy with one output buffer made an inverter and must find it not equivalent
.PHONY: equivalence
equivalence: $(BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).odb
	$(EQUIVALENCE) --synth $(BUILD)/synth/$(TOP).v --stages $(BUILD)/synth/stages \
	  --routed $(BUILD)/final/$(TOP).v --out build/eq --threads $(THREADS)

# sign-off's surviving mutants against the RTL on a scope of the slice (tests/mutants): x resolution,
# the deinterleaver survivor (must be equivalent) and a mutant that the bench catches (must not be)
MUTANT_PROOF_BUDGET ?= 1800
.PHONY: mutant-proofs
mutant-proofs:
	$(MUTANT_PROOFS) --out build/mutant_proofs --threads $(THREADS) --budget $(MUTANT_PROOF_BUDGET)

# control outputs known after reset in a four-state simulation of the RTL and the routed netlist;
# the second call runs the RTL with a reset taken out and must see it fail
.PHONY: reset-sim
reset-sim: $(BUILD)/final/$(TOP).v
	$(RESET_SIM)
	$(RESET_SIM) --fault

# every result from the committed files: the layout and its views, the clock reports, equivalence,
# the reset simulation, scan flush, gated-flop share and the three power runs on the routed
# netlist. The power step fails while clean-line power stays over its limit; its report stands in
# build/power/final.
.PHONY: results
results: all layout views clocks
	$(MAKE) equivalence
	$(MAKE) reset-sim
	mkdir -p build/scan
	$(MAKE) scan-flush SCAN_NETLIST=$(BUILD)/final/$(TOP).v 2>&1 | tee build/scan/flush.log
	$(MAKE) gated GATED_NETLIST=$(BUILD)/final/$(TOP).v 2>&1 | tee build/gated.log
	$(MAKE) power POWER_DEF=$(BUILD)/final/$(TOP).def POWER_SPEF=$(BUILD)/final/$(TOP).spef

# release 1.2: the functional ECO on the release 1.1 database. The frozen sources stay as they are;
# the patches in eco/ are applied to a copy under build/eco/src, which the ECO's synthesis, bench
# and sign-off configuration read.
ECO_PATCHES := eco/rtl.patch eco/constraints.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_COPY := rtl constraints tb sim model tests/power tests/test_model.py tests/conftest.py design.json
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO)/src/design.json'))['files']))")
ECO_SDC := $(ECO)/src/constraints/tfec_slice.eco.sdc

.PHONY: eco-src eco-synth
eco-src: $(ECO)/src/design.json
eco-synth: $(ECO)/synth/$(TOP).v

$(ECO)/stamps/src.sha256: FORCE
	@$(HASH) $@ $(ECO_PATCHES) scripts/eco_design_json.py $(shell git ls-files $(ECO_COPY))

$(ECO)/src/design.json: $(ECO)/stamps/src.sha256
	rm -rf $(ECO)/src $(ECO)/src.new
	mkdir -p $(ECO)/src.new
	cp -r --parents $(shell git ls-files $(ECO_COPY)) $(ECO)/src.new/
	for patch in $(ECO_PATCHES); do patch -d $(ECO)/src.new -p1 -s --no-backup-if-mismatch < $$patch; done
	mv $(ECO)/src.new $(ECO)/src
	python3 scripts/eco_design_json.py $(ECO)/src

# the reset case with ring_clk stopped after one or two edges with rst_n low (interface, section
# "Cases"): the directed bench on the patched RTL, held to its listed miss (tests/eco/ring_stop.miss:
# it must fail with exactly those rows), then on a copy with a deliberate fault, which must fail it in
# the check the fault names; both run whatever the first gives, and the target fails if either does
.PHONY: eco-ring-stop
RING_STOP_ENV = RING_STOP_RTL=$(ECO)/src/rtl RING_STOP_MODELS=$(ECO)/src/sim RING_STOP_OUT=$(ECO)/ring_stop \
  RING_STOP_FAULT_OUT=$(ECO)/ring_stop_fault
eco-ring-stop: eco-src
	@status=0; $(RING_STOP_ENV) bash tests/eco/run_ring_stop_listed.sh || status=1; \
	  $(RING_STOP_ENV) bash tests/eco/run_ring_stop_fault.sh || status=1; exit $$status

# the patched RTL with the release synthesis script and settings; the ECO's crossings are read after
# the frozen constraints, as in the ECO's modes
$(ECO)/stamps/synth.sha256: $(ECO)/src/design.json FORCE
	@$(HASH) $@ $(SYNTH_SCRIPT) $(FUNC_SDC) $(ECO_SDC) $(ECO_RTL) -- "$(DONT_USE)"

$(ECO)/synth/$(TOP).v: $(ECO)/stamps/synth.sha256
	mkdir -p $(@D)
	cat $(FUNC_SDC) $(ECO_SDC) > $(@D)/$(TOP).func.sdc
	FLOW_DONT_USE="$(DONT_USE)" $(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) $(@D)/$(TOP).func.sdc $(ECO_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# the change: from the release layout's netlist, its synthesis and the resynthesis, the cells to add
# and remove and the pins to reconnect in the units that the patch touches (u_ring, u_deg and the
# top); every other unit stays as routed. The patched layout netlist is then proved equal to the
# resynthesis.
ECO_SCOPE := u_ring,u_deg,top
ECO_BASE_DB := $(BUILD)/final/$(TOP).odb
ECO_BASE_NETLIST := $(BUILD)/final/$(TOP).v
ECO_BASE_SYNTH := $(BUILD)/synth/$(TOP).v
# release 1.4 derives with --local-first (its new gates read the copy of a signal that their own unit
# reads, so that the edit stage places them near it); releases 1.2 and 1.3 were derived without it
ECO_DERIVE_FLAGS ?=
.PHONY: eco-derive eco-prove
eco-derive: $(ECO)/derive/change.json

$(ECO)/stamps/derive.sha256: $(ECO)/synth/$(TOP).v $(ECO_BASE_DB) FORCE
	@$(HASH) $@ eco/derive.py eco/netlist.py $(ECO_BASE_NETLIST) $(ECO_BASE_SYNTH) $(ECO)/synth/$(TOP).v -- $(ECO_SCOPE) $(ECO_DERIVE_FLAGS)

$(ECO)/derive/change.json: $(ECO)/stamps/derive.sha256
	mkdir -p $(@D)
	python3 eco/derive.py --layout $(ECO_BASE_NETLIST) --synth-release $(ECO_BASE_SYNTH) \
	  --synth-new $(ECO)/synth/$(TOP).v --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --scope $(ECO_SCOPE) $(ECO_DERIVE_FLAGS) \
	  -o $@.new --netlist-out $(@D)/eco.v --report $(@D)/derive.rpt > $(@D)/derive.log 2>&1 || { tail -20 $(@D)/derive.log; exit 1; }
	@mv $@.new $@
	@grep -E "^cells (added|removed)|^reconnections" $(@D)/derive.rpt

eco-prove: $(ECO)/derive/change.json
	$(ECO_PROVE) --golden $(ECO)/synth/$(TOP).v --candidate $(ECO)/derive/eco.v --out $(ECO)/derive/eq \
	  --threads $(THREADS) --wall 1800

# the bad input: the DEG_THRESH register's clock gate enabled by the release's clear term alone, the
# match that random patterns made before the derivation settled matches on all patterns
ECO_BAD_PIN := u_ring.u_cg_deg.u_icg/ENA=u_ring._328_
.PHONY: eco-prove-bad
eco-prove-bad: $(ECO)/derive/change.json
	@if $(ECO_PROVE) --golden $(ECO)/synth/$(TOP).v --candidate $(ECO)/derive/eco.v --out $(ECO)/derive/eq_bad \
	  --threads $(THREADS) --wall 1800 --rewire '$(ECO_BAD_PIN)'; then echo "eco-prove-bad: the rewired netlist passed"; exit 1; fi
	@echo "eco-prove-bad: the rewired netlist fails the proof, as it must"

# the physical ECO on the release database (eco/eco.mk): edit, place, scan, route, timing, final and
# GDS, each stage saved, then the hand-off views of the ECO layout as the release's are made
ECO_CHANGE := $(ECO)/derive/change.json
include eco/eco.mk

.PHONY: eco-layout eco-views
eco-layout: $(ECO)/derive/change.json
	$(MAKE) eco eco-views

ECO_VIEWS := $(ECO)/views
eco-views: $(ECO_VIEWS)/$(TOP)_SS.lib $(ECO_VIEWS)/$(TOP)_FF.lib $(ECO_VIEWS)/$(TOP).spef $(ECO_VIEWS)/$(TOP).gds \
  $(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP).func.sdc $(ECO_VIEWS)/$(TOP).shift.sdc $(ECO_VIEWS)/check.rpt

$(ECO_VIEWS)/$(TOP).nodrive.sdc: $(FUNC_SDC) $(ECO_SDC)
	@mkdir -p $(@D)
	cat $^ | grep -v "^set_driving_cell" > $@

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO)/final/$(TOP).def $(ECO_VIEWS)/$(TOP).nodrive.sdc flow/views.tcl
	FLOW_IN=$(ECO)/final/$(TOP).odb FLOW_SPEF=$(ECO)/final/$(TOP)_$*.spef FLOW_CORNER=$* FLOW_SDC=$(ECO_VIEWS)/$(TOP).nodrive.sdc \
	  FLOW_OUT=$(@D) $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(ECO_VIEWS)/$(TOP).spef $(ECO_VIEWS)/$(TOP).gds: $(ECO_VIEWS)/$(TOP).%: $(ECO)/final/$(TOP).%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(TOP).v: $(ECO_VIEWS)/$(TOP)_SS.lib

# each mode's SDC as the ECO's sign-off reads it: the mode's file, then the ECO's constraints
$(ECO_VIEWS)/$(TOP).func.sdc $(ECO_VIEWS)/$(TOP).shift.sdc: $(ECO_VIEWS)/$(TOP).%.sdc: constraints/$(TOP).%.sdc $(ECO_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

# the ECO's views read back as the release's are
$(ECO_VIEWS)/check.rpt: $(ECO_VIEWS)/$(TOP)_SS.lib $(ECO_VIEWS)/$(TOP)_FF.lib $(ECO_VIEWS)/$(TOP).v \
  $(ECO_VIEWS)/$(TOP).func.sdc $(ECO_VIEWS)/$(TOP).shift.sdc flow/views_check.tcl
	$(view_checks)

# the project's own checks on the ECO layout, as on the release's: floorplan and scan targets, the
# four-state reset simulation of the patched RTL and the ECO netlist, scan flush, gated flops and
# the three power runs with the patched bench
.PHONY: eco-checks eco-floorplan eco-reset-sim eco-scan-flush eco-gated eco-power
eco-checks: eco-floorplan eco-reset-sim eco-scan-flush eco-gated

eco-floorplan: $(ECO)/final/$(TOP).def
	python3 scripts/check_floorplan.py $< --netlist $(ECO)/synth/$(TOP).v

ECO_RESET := RESET_RTL=$(ECO)/src/rtl RESET_MODELS=$(ECO)/src/sim RESET_OUT=$(ECO)/reset \
  RESET_NETLIST=$(ECO)/final/$(TOP).v
# ECO_RESET_RING_STOPPED=1 adds the runs with ring_clk stopped through and after the reset, the
# echo held at 0 and at 1 (release 1.3; releases 1.1 and 1.2 fail them with the echo at 0)
ECO_RESET_RING_STOPPED ?=
eco-reset-sim: $(ECO)/final/$(TOP).v
	$(ECO_RESET) $(RESET_SIM)
	$(ECO_RESET) $(RESET_SIM) --fault
	$(if $(ECO_RESET_RING_STOPPED),$(ECO_RESET) $(RESET_SIM) --ring-stopped)

eco-scan-flush: $(ECO)/final/$(TOP).v
	mkdir -p $(ECO)/scan
	python3 scripts/scan_flush.py $< --chains $(SCAN_CHAINS) --out $(ECO)/scan 2>&1 | tee $(ECO)/scan/flush.log

eco-gated: $(ECO)/final/$(TOP).v
	python3 scripts/gated_flops.py $< 2>&1 | tee $(ECO)/gated.log

eco-power: $(ECO)/final/$(TOP).def
	POWER_DEF=$< POWER_SPEF=$(ECO)/final/$(TOP).spef POWER_OUT=$(ECO)/power/final POWER_DESIGN=$(ECO)/src/design.json \
	  POWER_LAYOUT_TOOL="$(LAYOUT)" scripts/power_runs.sh

# release 1.3: the errata ECO of the reset handshake on the release 1.2 ECO layout. A second make runs
# release 1.2's rules and ECO stages with the 1.3 folder, the patches of both releases, the scope of
# the change (u_ring and u_regs) and release 1.2's ECO layout, netlist and synthesis as the base;
# make eco13-NAME runs eco-NAME so. Release 1.2's ECO must be built first (make eco-layout).
ECO12 := build/eco
ECO13 := build/eco13
ECO13_PATCHES := eco13/rtl.patch $(wildcard eco13/constraints.patch eco13/model.patch eco13/bench.patch)
# the bad input of the 1.3 proof: the comparison of core up's next state reads the synchronised
# echo on both inputs (ack_seen left out), so core up rises whatever the echo does
ECO13_BAD_PIN := eco_u_regs_2/A=u_regs._0425_
ECO13_MAKE = $(MAKE) --no-print-directory ECO=$(ECO13) ECO_PATCHES="$(ECO_PATCHES) $(ECO13_PATCHES)" \
  ECO_SCOPE=u_ring,u_regs ECO_BASE_DB=$(ECO12)/final/$(TOP).def ECO_BASE_NETLIST=$(ECO12)/final/$(TOP).v \
  ECO_BASE_SYNTH=$(ECO12)/synth/$(TOP).v ECO_BASE=$(ECO12)/final/$(TOP).odb ECO_BASE_DEF=$(ECO12)/final/$(TOP).def \
  ECO_RELEASE_LEF=$(ECO12)/final/$(TOP).lef ECO_BAD_PIN='$(ECO13_BAD_PIN)' ECO_RESET_RING_STOPPED=1

ECO13_FORWARD := eco13-src eco13-synth eco13-derive eco13-prove eco13-prove-bad eco13-layout eco13-checks eco13-power \
  eco13-floorplan eco13-reset-sim eco13-scan-flush eco13-gated eco13-picture eco13-clocks eco13-ring-stop
.PHONY: $(ECO13_FORWARD)
$(ECO13_FORWARD):
	$(ECO13_MAKE) $(patsubst eco13-%,eco-%,$@)

# the README's picture of release 1.3's ECO region, 800 pixels wide
.PHONY: doc-picture13
doc-picture13: eco13-picture
	convert $(ECO13)/final/eco_region.png -resize 800x doc/img/eco13_region.png

# the stopped-clock reset runs on release 1.2's patched RTL and ECO netlist, which they must find at
# fault with the echo at 0 (design review, row DR-19)
.PHONY: eco13-reset-before
eco13-reset-before: $(ECO12)/final/$(TOP).v eco-src
	bash tests/eco13/run_reset_before.sh

# the power-up case with ring_clk not running (interface, section "Cases"; design review, row DR-19):
# the directed bench on release 1.3's patched RTL, then on copies with its deliberate faults, each of
# which must fail it in the check that the fault names; both run whatever the first gives
.PHONY: eco13-powerup eco13-powerup-faults eco13-powerup-before
eco13-powerup: eco13-src
	bash tests/eco13/run_powerup.sh

eco13-powerup-faults: eco13-src
	bash tests/eco13/run_powerup_fault.sh

# the same bench on release 1.2's patched RTL, held to the failures that the fault gives
eco13-powerup-before: eco-src
	bash tests/eco13/run_powerup_v12.sh

# delays of the four ring-to-core synchroniser paths that one ring edge launches together, on the
# layouts of releases 1.2 and 1.3 at SS and FF, each corner in a session of its own on its SPEF
# (design review, row HS-1); the constraints bound them at 400 ps from release 1.3
.PHONY: eco13-crossings
eco13-crossings: $(ECO13)/final/$(TOP).def
	@mkdir -p $(ECO13)/crossings
	for release in 12 13; do for corner in SS FF; do \
	  eco=$(ECO12); [ $$release = 12 ] || eco=$(ECO13); \
	  ECO_IN=$$eco/final/$(TOP).def ECO_CORNER=$$corner ECO_SPEF_IN=$$eco/final/$(TOP)_$$corner.spef ECO_SDC_DIR=constraints \
	    ECO_SDC=$$eco/src/constraints/$(TOP).eco.sdc ECO_OUT=$(ECO13)/crossings/$${release}_$$corner.rpt \
	    $(LAYOUT) eco13/crossings.tcl > $(ECO13)/crossings/$${release}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO13)/crossings/$${release}_$$corner.log; exit 1; }; \
	  echo "release 1.$${release#1}:"; cat $(ECO13)/crossings/$${release}_$$corner.rpt; \
	done; done

# release 1.4: the intake ECO on the release 1.3 ECO layout (a port enable seen just before a predicted
# start, a drop seen just after a received block's last window). A third make runs release 1.2's rules
# and ECO stages with the 1.4 folder, the patches of the three releases, the scope of the change
# (u_front and u_ibuf) and release 1.3's ECO layout, netlist and synthesis as the base; make
# eco14-NAME runs eco-NAME so. Release 1.3's ECO must be built first (make eco13-layout). The setup
# margin of its repair is 60 ps, above release 1.3's worst setup slack at SS (59.5 ps in the layout
# tool), so that the repair gives none of it away: a release path that the ECO's nets slow is
# repaired too.
ECO14 := build/eco14
ECO14_PATCHES := eco14/rtl.patch $(wildcard eco14/constraints.patch eco14/model.patch eco14/bench.patch)
# the bad input of the 1.4 proof: the new next-state gate of the window stage's valid bit reads the
# consume term in place of the core reset, so reset no longer clears it. A bad input in the drop
# terms is found different only at states that the checker reaches by no trace from reset (verdict
# INCONCLUSIVE), so this one differs in the first cycle after reset.
ECO14_BAD_PIN := eco_u_ibuf_52/B=u_ibuf._3240_
ECO14_MAKE = $(MAKE) --no-print-directory ECO=$(ECO14) ECO_PATCHES="$(ECO_PATCHES) $(ECO13_PATCHES) $(ECO14_PATCHES)" \
  ECO_SCOPE=u_front,u_ibuf ECO_BASE_DB=$(ECO13)/final/$(TOP).def ECO_BASE_NETLIST=$(ECO13)/final/$(TOP).v \
  ECO_BASE_SYNTH=$(ECO13)/synth/$(TOP).v ECO_BASE=$(ECO13)/final/$(TOP).odb ECO_BASE_DEF=$(ECO13)/final/$(TOP).def \
  ECO_RELEASE_LEF=$(ECO13)/final/$(TOP).lef ECO_BAD_PIN='$(ECO14_BAD_PIN)' ECO_RESET_RING_STOPPED=1 \
  ECO_DERIVE_FLAGS=--local-first ECO_SETUP_MARGIN_PS=60

ECO14_FORWARD := eco14-src eco14-synth eco14-derive eco14-prove eco14-prove-bad eco14-layout eco14-checks eco14-power \
  eco14-floorplan eco14-reset-sim eco14-scan-flush eco14-gated eco14-picture eco14-clocks eco14-ring-stop eco14-views
.PHONY: $(ECO14_FORWARD)
$(ECO14_FORWARD):
	$(ECO14_MAKE) $(patsubst eco14-%,eco-%,$@)

# the README's picture of release 1.4's ECO region, 800 pixels wide
.PHONY: doc-picture14
doc-picture14: eco14-picture
	convert $(ECO14)/final/eco_region.png -resize 800x doc/img/eco14_region.png

# release 1.3's power-up bench on release 1.4's patched RTL
.PHONY: eco14-powerup eco14-before eco14-crossings
eco14-powerup: eco14-src
	POWERUP_RTL=$(ECO14)/src/rtl POWERUP_MODELS=$(ECO14)/src/sim POWERUP_OUT=$(ECO14)/powerup bash tests/eco13/run_powerup.sh

# release 1.4's two new slice bench runs on release 1.3's RTL, which they must fail
eco14-before: eco13-src eco14-src
	bash tests/eco14/run_before.sh

# the four ring-to-core synchroniser paths of release 1.3's 400 ps bound on release 1.4's layout, at
# SS and FF, each corner in a session of its own on its SPEF
eco14-crossings: $(ECO14)/final/$(TOP).def
	@mkdir -p $(ECO14)/crossings
	for corner in SS FF; do \
	  ECO_IN=$(ECO14)/final/$(TOP).def ECO_CORNER=$$corner ECO_SPEF_IN=$(ECO14)/final/$(TOP)_$$corner.spef ECO_SDC_DIR=constraints \
	    ECO_SDC=$(ECO14)/src/constraints/$(TOP).eco.sdc ECO_OUT=$(ECO14)/crossings/$$corner.rpt \
	    $(LAYOUT) eco13/crossings.tcl > $(ECO14)/crossings/$$corner.log 2>&1 \
	    || { tail -5 $(ECO14)/crossings/$$corner.log; exit 1; }; \
	  echo "$$corner:"; cat $(ECO14)/crossings/$$corner.rpt; \
	done

# sign-off from a clean checkout, release 1.3: release 1.1's layout with its views and clock reports and
# release 1.2's ECO layout are rebuilt and compared byte for byte with their record
# (runs/releases.sha256, make releases-check); then release 1.3's ECO on release 1.2's layout, its
# proof and bad input, its whole sign-off and the project's own checks of what the command does not
# measure (floorplan and scan targets, reset simulation with both clocks and with ring_clk stopped,
# scan flush, gated-flop share, the power-up bench with its faults and its run on release 1.2, the
# ring stop bench with its listed miss, power ratios). The own checks run whatever the sign-off
# gives, and the target ends non-zero while any check fails; the clean-line power ratio fails today
# and stands in signoff/pending. The sign-off holds the release bars (--release: every check, the
# record against runs/signoff.csv, no item left open); SIGNOFF_FLAGS= makes it a plain whole run.
# The sign-offs of releases 1.1 and 1.2 stay runnable: make signoff-base, make signoff-eco.
SIGNOFF_FLAGS ?= --release
RELEASE_FILES := $(BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).spef $(BUILD)/final/$(TOP).v \
  $(ECO12)/synth/$(TOP).v $(ECO12)/final/$(TOP).def $(ECO12)/final/$(TOP).v $(ECO12)/final/$(TOP).spef \
  $(ECO12)/final/$(TOP)_SS.spef $(ECO12)/final/$(TOP)_FF.spef
.PHONY: signoff signoff-base signoff-eco signoff-eco13 releases releases-check releases-record eco13-own
signoff:
	@$(MAKE) releases && $(MAKE) eco13-layout && $(MAKE) release13-check && $(MAKE) signoff-eco14

releases: all layout views clocks
	$(MAKE) eco-layout
	$(MAKE) releases-check

# the rebuilt files of releases 1.1 and 1.2 against the record; releases-record writes the record
releases-check:
	sha256sum -c runs/releases.sha256

releases-record:
	sha256sum $(RELEASE_FILES) > runs/releases.sha256

# release 1.3's synthesised netlist, DEF, netlist and SPEFs against its record (runs/release13.sha256,
# written by release13-record from the record run of c279936; the release run of 9f0ddbf built the same)
RELEASE13_FILES := $(ECO13)/synth/$(TOP).v $(ECO13)/final/$(TOP).def $(ECO13)/final/$(TOP).v $(ECO13)/final/$(TOP).spef \
  $(ECO13)/final/$(TOP)_SS.spef $(ECO13)/final/$(TOP)_FF.spef
.PHONY: release13-check release13-record
release13-check:
	sha256sum -c runs/release13.sha256

release13-record:
	sha256sum $(RELEASE13_FILES) > runs/release13.sha256

signoff-eco13: eco13-prove eco13-prove-bad eco13-layout
	@status=0; $(MAKE) --no-print-directory release13-check || status=1; signoff run signoff/$(TOP)_eco13.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco13-own || status=1; exit $$status

# the project's own checks of release 1.3; each runs whatever the others give
ECO13_OWN := eco13-checks eco13-ring-stop eco13-powerup eco13-powerup-faults eco13-powerup-before eco13-reset-before \
  eco13-crossings eco13-power
eco13-own:
	@status=0; for check in $(ECO13_OWN); do echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; \
	  echo "== $$check: FAIL"; }; done; exit $$status

# release 1.4's sign-off and the project's own checks of release 1.4; each runs whatever the others give
signoff-eco14: eco14-prove eco14-prove-bad eco14-layout
	@status=0; signoff run signoff/$(TOP)_eco14.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco14-own || status=1; exit $$status

ECO14_OWN := eco14-checks eco14-ring-stop eco14-powerup eco14-before eco14-crossings eco14-power
.PHONY: signoff-eco14 eco14-own
eco14-own:
	@status=0; for check in $(ECO14_OWN); do echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; \
	  echo "== $$check: FAIL"; }; done; exit $$status

# release 1.2's sign-off (make signoff of release 1.2): its base and its ECO
signoff-12:
	@status=0; $(MAKE) signoff-base || status=1; $(MAKE) signoff-eco || status=1; exit $$status

signoff-base: all layout views clocks
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)
	python3 scripts/check_floorplan.py $(BUILD)/place/place.def
	$(MAKE) reset-sim
	mkdir -p build/scan
	$(MAKE) scan-flush SCAN_NETLIST=$(BUILD)/final/$(TOP).v 2>&1 | tee build/scan/flush.log
	$(MAKE) gated GATED_NETLIST=$(BUILD)/final/$(TOP).v 2>&1 | tee build/gated.log
	$(MAKE) power POWER_DEF=$(BUILD)/final/$(TOP).def POWER_SPEF=$(BUILD)/final/$(TOP).spef

signoff-eco: eco-prove eco-prove-bad eco-layout
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS)
	$(MAKE) eco-checks
	$(MAKE) eco-power
