# Release 1.2: the physical ECO on the routed release 1.1 database, included by the Makefile.
# Stages under build/eco/STAGE, each run again only when the content of an input or a setting changes
# (scripts/flow_hash.py): edit, place, scan, route, timing, final, and the GDS. ECO_CHANGE is the change
# list; ECO_SDC the ECO's constraints, read after each mode's SDC. The base is the release's final
# database; OpenROAD reads its DEF, which flow/common.tcl writes from the same database, since the
# layout tool's .odb is of a newer schema. Python stages run in OpenROAD; routing, timing and the
# hand-off files in the layout tool, as the release flow made them.
ECO ?= build/eco
ECO_CHANGE ?=
ECO_SDC ?=
ECO_BASE := $(BUILD)/final/$(TOP).odb
ECO_BASE_DEF := $(BUILD)/final/$(TOP).def
ECO_RELEASE_LEF := $(BUILD)/views/$(TOP).lef
ECO_ENV = FLOW_THREADS=$(THREADS) FLOW_DONT_USE="$(DONT_USE)" FLOW_SDC=$(FUNC_SDC) ECO_SDC=$(ECO_SDC) \
  ECO_SDC_DIR=constraints
ECO_LIB := eco/eco_lib.py eco/eco_placement.py
# margins of the ECO's endpoints (ps): hold as the release's final repair (ECO_HOLD_MARGIN, 2 ps);
# setup at SS 40 ps, above the flow's repair margin of 10 ps, so that the ECO's own paths keep most of
# the release's worst setup slack at SS (60 ps in the layout tool's timing)
ECO_HOLD_MARGIN_PS ?= $(ECO_HOLD_MARGIN)
ECO_SETUP_MARGIN_PS ?= 40

.PHONY: eco-clocks eco eco-edit eco-place eco-scan eco-route eco-timing eco-final eco-gds eco-release-timing eco-check eco-picture
eco: $(ECO)/final/$(TOP).gds $(ECO)/final/report.rpt $(ECO)/final/eco_region.png eco-clocks
eco-edit: $(ECO)/edit/$(TOP).odb
eco-place: $(ECO)/place/$(TOP).odb
eco-scan: $(ECO)/scan/$(TOP).odb
eco-route: $(ECO)/route/$(TOP).def
eco-timing: $(ECO)/timing/$(TOP).def
eco-final: $(ECO)/final/$(TOP).def
eco-gds: $(ECO)/final/$(TOP).gds
eco-release-timing: $(ECO)/release/FF_shift.txt
eco-picture: $(ECO)/final/eco_region.png
eco-clocks: $(ECO)/clocks/SS.rpt $(ECO)/clocks/FF.rpt

eco-check:
	@if [ -z "$(ECO_CHANGE)" ] || [ ! -f "$(ECO_CHANGE)" ]; then echo "eco: ECO_CHANGE=$(ECO_CHANGE) is no file"; exit 1; fi
	@if [ -z "$(ECO_SDC)" ] || [ ! -f "$(ECO_SDC)" ]; then echo "eco: ECO_SDC=$(ECO_SDC) is no file"; exit 1; fi

# 1. edit: removals, new cells (registers as scan flops), nets, connections, clock leaves
$(ECO)/edit/inputs.sha256: eco-check FORCE
	@$(HASH) $@ $(ECO_LIB) eco/edit.py $(ECO_BASE) $(ECO_BASE_DEF) $(ECO_CHANGE)

$(ECO)/edit/$(TOP).odb: $(ECO)/edit/inputs.sha256
	$(ECO_ENV) ECO_IN=$(ECO_BASE_DEF) ECO_CHANGE=$(ECO_CHANGE) ECO_OUT=$(@D)/$(TOP) \
	  $(OPENROAD_PY) eco/edit.py > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	@grep -E "^edit: [0-9]|^edit: done" $(@D)/edit.log

# 2. place: new cells at their centroids, legalised with every start cell locked; fill gives way
$(ECO)/place/inputs.sha256: $(ECO)/edit/$(TOP).odb FORCE
	@$(HASH) $@ $(ECO_LIB) eco/place.py $(ECO)/edit/$(TOP).def $(ECO)/edit/$(TOP).json

$(ECO)/place/$(TOP).odb: $(ECO)/place/inputs.sha256
	$(ECO_ENV) ECO_IN=$(ECO)/edit/$(TOP).odb ECO_OUT=$(@D)/$(TOP) \
	  $(OPENROAD_PY) eco/place.py > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@grep -E "^place:" $(@D)/place.log

# 3. scan: new flops into the nearest chain of their domain
$(ECO)/scan/inputs.sha256: $(ECO)/place/$(TOP).odb FORCE
	@$(HASH) $@ $(ECO_LIB) eco/scan.py $(ECO)/place/$(TOP).def $(ECO)/place/$(TOP).json

$(ECO)/scan/$(TOP).odb: $(ECO)/scan/inputs.sha256
	$(ECO_ENV) ECO_IN=$(ECO)/place/$(TOP).odb ECO_OUT=$(@D)/$(TOP) \
	  $(OPENROAD_PY) eco/scan.py > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }
	@grep -E "^scan: chain lengths|^scan: [0-9]" $(@D)/scan.log

# 4. route: the changed nets and the start nets in the way lose their wires (OpenROAD), and the layout
# tool routes them incrementally with the layers and settings of flow/route.tcl
$(ECO)/route/inputs.sha256: $(ECO)/scan/$(TOP).odb FORCE
	@$(HASH) $@ $(ECO_LIB) eco/unroute.py eco/route.tcl flow/common.tcl flow/corners.tcl $(FUNC_SDC) $(ECO_SDC) \
	  $(ECO)/scan/$(TOP).def $(ECO)/scan/$(TOP).json -- "$(DONT_USE)"

$(ECO)/route/$(TOP).def: $(ECO)/route/inputs.sha256
	$(ECO_ENV) ECO_IN=$(ECO)/scan/$(TOP).odb ECO_OUT=$(@D)/unrouted \
	  $(OPENROAD_PY) eco/unroute.py > $(@D)/unroute.log 2>&1 || { tail -20 $(@D)/unroute.log; exit 1; }
	$(ECO_ENV) ECO_IN=$(@D)/unrouted.def ECO_NETS=$(@D)/unrouted.nets ECO_OUT=$(@D)/$(TOP) \
	  $(LAYOUT) eco/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	cp $(@D)/unrouted.json $(@D)/$(TOP).json
	@grep -E "^unroute: [0-9]|^route:" $(@D)/unroute.log $(@D)/route.log

# 5. timing of the release, once: the same sessions on the release's DEF
$(ECO)/release/inputs.sha256: eco-check FORCE
	@$(HASH) $@ eco/timing.tcl flow/common.tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(ECO_SDC) \
	  $(ECO_BASE_DEF)

$(ECO)/release/FF_shift.txt: $(ECO)/release/inputs.sha256
	for corner in SS FF; do for mode in func shift; do \
	  if [ $$mode = func ]; then spef="ECO_SPEF_OUT=$(@D)/$$corner.spef"; else spef="ECO_SPEF_IN=$(@D)/$$corner.spef"; fi; \
	  env $(ECO_ENV) ECO_IN=$(ECO_BASE_DEF) ECO_CORNER=$$corner ECO_MODE=$$mode $$spef ECO_OUT=$(@D)/$${corner}_$$mode \
	    $(LAYOUT) eco/timing.tcl > $(@D)/$${corner}_$$mode.log 2>&1 || { tail -20 $(@D)/$${corner}_$$mode.log; exit 1; }; \
	  grep "^timing:" $(@D)/$${corner}_$$mode.log; \
	done; done

# 5. timing of the ECO: SS and FF, func and shift; hold delay cells on ECO endpoints, routed again
$(ECO)/timing/inputs.sha256: $(ECO)/route/$(TOP).def $(ECO)/release/FF_shift.txt FORCE
	@$(HASH) $@ $(ECO_LIB) eco/timing.py eco/timing.tcl eco/fix.tcl eco/fix_setup.tcl eco/fix_clock.tcl eco/place.py eco/unroute.py eco/route.tcl \
	  flow/common.tcl flow/corners.tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(ECO_SDC) \
	  $(ECO)/route/$(TOP).def $(ECO)/route/$(TOP).json $(ECO)/release/FF_shift.txt -- "$(DONT_USE)" \
	  $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS)

$(ECO)/timing/$(TOP).def: $(ECO)/timing/inputs.sha256
	$(ECO_ENV) ECO_IN=$(ECO)/route ECO_OUT=$(@D) ECO_RELEASE=$(ECO)/release \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) \
	  ECO_LAYOUT="$(LAYOUT)" ECO_OPENROAD="$(OPENROAD_PY)" \
	  python3 eco/timing.py > $(@D)/timing.log 2>&1 || { tail -40 $(@D)/timing.log; exit 1; }
	@cat $(@D)/timing.rpt

# 6. final: fill, supplies, checks, DEF, netlist, SPEF of each corner and of both, abstract compared
$(ECO)/final/inputs.sha256: $(ECO)/timing/$(TOP).def FORCE
	@$(HASH) $@ eco/final.tcl eco/timing.tcl flow/common.tcl flow/corners.tcl $(FUNC_SDC) $(ECO_SDC) \
	  $(ECO)/timing/$(TOP).def $(ECO)/timing/$(TOP).json $(ECO_RELEASE_LEF) -- "$(DONT_USE)"

$(ECO)/final/$(TOP).def: $(ECO)/final/inputs.sha256
	$(ECO_ENV) ECO_IN=$(ECO)/timing/$(TOP).def ECO_OUT=$(@D)/$(TOP) \
	  $(LAYOUT) eco/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	@grep "^final:" $(@D)/final.log
	@# the SPEF of each corner from a session of its own, and the final layout's timing with it
	for corner in SS FF; do for mode in func shift; do \
	  if [ $$mode = func ]; then spef="ECO_SPEF_OUT=$(@D)/$(TOP)_$$corner.spef"; else spef="ECO_SPEF_IN=$(@D)/$(TOP)_$$corner.spef"; fi; \
	  env $(ECO_ENV) ECO_IN=$(@D)/$(TOP).def ECO_CORNER=$$corner ECO_MODE=$$mode $$spef ECO_OUT=$(@D)/$${corner}_$$mode \
	    $(LAYOUT) eco/timing.tcl > $(@D)/$${corner}_$$mode.log 2>&1 || { tail -20 $(@D)/$${corner}_$$mode.log; exit 1; }; \
	  grep "^timing:" $(@D)/$${corner}_$$mode.log; \
	done; done

$(ECO)/final/report.rpt: $(ECO)/final/$(TOP).def eco/compare.py
	python3 eco/compare.py --release $(ECO_BASE_DEF) --eco $(ECO)/final/$(TOP).def --record $(ECO)/timing/$(TOP).json \
	  --lef $(@D)/$(TOP).lef --release-lef $(ECO_RELEASE_LEF) --timing $(ECO)/timing/timing.rpt --final-timing $(@D) > $@.new
	@mv $@.new $@
	@cat $@

# GDS: flow/gds.py on the ECO's final DEF, as the Makefile's gds rule streams the release
$(ECO)/final/gds.sha256: $(ECO)/final/$(TOP).def FORCE
	@$(HASH) $@ flow/gds.py $(ECO)/final/$(TOP).def

$(ECO)/final/$(TOP).gds: $(ECO)/final/gds.sha256
	klayout -zz -r flow/gds.py -rd in_def=$(ECO)/final/$(TOP).def -rd out_gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd top=$(TOP) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep "^gds:" $(@D)/gds.log

# picture of the ECO's region, its cells highlighted
$(ECO)/final/eco_region.png: $(ECO)/final/$(TOP).def eco/picture.tcl
	python3 -c "import json; r = json.load(open('$(ECO)/timing/$(TOP).json')); \
	  print('\n'.join(a['inst'] for a in r['added'] + r.get('added_all_fix', [])))" > $(@D)/eco_cells.txt
	FLOW_THREADS=$(THREADS) ECO_IN=$(ECO)/final/$(TOP).def ECO_CELLS=$(@D)/eco_cells.txt ECO_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit eco/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@grep "^picture:" $(@D)/picture.log

# clock figures of the final layout with the flow's own report and limits (flow/clock_report.tcl, as the
# Makefile's clocks rule), one corner a session on that corner's SPEF; the release's are in
# $(BUILD)/clocks
$(ECO)/clocks/%.rpt: $(ECO)/final/$(TOP).def flow/clock_report.tcl
	@mkdir -p $(@D)
	FLOW_THREADS=$(THREADS) FLOW_IN=$(ECO)/final/$(TOP).odb FLOW_SPEF=$(ECO)/final/$(TOP)_$*.spef FLOW_CORNER=$* \
	  FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@.new FLOW_MAX_SKEW=$(CLOCK_MAX_SKEW) FLOW_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  FLOW_SRAM_LEAD="$(if $(filter SS,$*),$(SRAM_LEAD))" \
	  $(LAYOUT) flow/clock_report.tcl > $(@D)/$*.log 2>&1 || { cat $@.new; tail -5 $(@D)/$*.log; exit 1; }
	@mv $@.new $@
	@cat $@
