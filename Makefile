SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# the kit and its flow where the machine installs them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
-include tools/sim.mk

TAPS ?= 10
FLOW_DIR ?= build/flow
export FLOW_DIR

TOP := amberjack_meq
RTL := $(sort $(wildcard rtl/*.sv))
NETLIST := $(FLOW_DIR)/synth/$(TOP).v

.PHONY: synth floorplan pdn scan place picture check-floorplan early FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_place.def
picture: $(FLOW_DIR)/5_place.png

# stage inputs; a stage reruns when their content changes, not their dates
synth_inputs := $(RTL) constraints/func.sdc tools/synth.tcl
floorplan_inputs := $(NETLIST) constraints/func.sdc flow/settings.tcl flow/floorplan.tcl
pdn_inputs := $(FLOW_DIR)/2_floorplan.odb flow/settings.tcl flow/pdn.tcl
scan_inputs := $(FLOW_DIR)/3_pdn.odb flow/settings.tcl flow/scan_swap.tcl
place_inputs := $(FLOW_DIR)/4_scan.odb constraints/func.sdc flow/settings.tcl flow/place.tcl

$(FLOW_DIR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@new=$$(mktemp $@.XXXXXX); \
	{ echo "$(TOOL_VERSIONS) TAPS=$(TAPS)"; sha256sum $($*_inputs); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW_DIR)/synth.sum: $(synth_inputs)
$(FLOW_DIR)/floorplan.sum: $(floorplan_inputs)
$(FLOW_DIR)/pdn.sum: $(pdn_inputs)
$(FLOW_DIR)/scan.sum: $(scan_inputs)
$(FLOW_DIR)/place.sum: $(place_inputs)

$(NETLIST): $(FLOW_DIR)/synth.sum
	$(SYNTHESIS) $(FLOW_DIR)/synth $(TAPS) 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.sum
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_pdn.log

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan.sum
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_scan.log

$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/place.sum
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_place.log

$(FLOW_DIR)/5_place.png: $(FLOW_DIR)/5_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=800 \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/5_picture.log 2>&1

check-floorplan: $(FLOW_DIR)/5_place.def
	python3 scripts/check_floorplan.py --def $< --netlist $(NETLIST) --chains $(FLOW_DIR)/scan_chains.tsv

early: $(FLOW_DIR)/5_place.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff-early


include tools/backend.mk
include tools/checks.mk

.PHONY: macro-views vectors route-check ci ci-function signoff layout-picture

# memory views without internal power, read by sign-off
MACRO_VIEWS := build/views/fakeram_32x46.lib build/views/fakeregfile_32x46.lib
macro-views: $(MACRO_VIEWS)
$(MACRO_VIEWS) &: scripts/macro_views.py
	python3 scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM build/views

# test vectors from the reference model, written into tests/cases
vectors:
	python3 model/test_model.py
	for taps in 7 10 12 16; do python3 model/gen_vectors.py --taps $$taps; done

# the routed layout against its constraints, supplies, router report and slack
route-check: $(BACKEND_DIR)/final.odb
	$(LAYOUT) scripts/check_route.tcl 2>&1 | tee $(BACKEND_DIR)/logs/route_check.log

# the test command: the RTL and its testbench, the flow at full size to the routed layout,
# equivalence, the early sign-off on the placement and the floorplan check
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci: macro-views
	$(MAKE) ci-function
	$(MAKE) finish
	$(MAKE) route-check
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# from a clean checkout to GDS and the hand-off views, then the sign-off command and the
# project's own checks
signoff: macro-views
	$(MAKE) finish views
	status=0; \
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) || status=1; \
	$(MAKE) -k checks clock-report enable-report route-check check-floorplan || status=1; \
	exit $$status

# the README's picture of the finished layout
layout-picture: $(FINAL_DIR)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=doc/layout.png PICTURE_WIDTH=600 \
	    openroad -no_init -exit flow/picture.tcl > $(BACKEND_DIR)/logs/layout_picture.log 2>&1
