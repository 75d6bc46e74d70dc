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

# the placed design by default; make signoff gives the finished layout and its chain record
CHECK_DEF ?= $(FLOW_DIR)/5_place.def
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.tsv
check-floorplan:
	@test -f $(CHECK_DEF) || { echo "no layout $(CHECK_DEF)"; exit 1; }
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --netlist $(NETLIST) --chains $(CHECK_CHAINS)

early: $(FLOW_DIR)/5_place.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff-early


include tools/backend.mk
include tools/checks.mk

.PHONY: macro-views vectors route-check ci ci-function signoff final-floorplan layout-picture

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
# project's own checks, each in turn whatever the others gave; the summary lists each step with
# its exit status and wall time; RECORD=1 writes the run's figures to runs/signoff.csv
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_SUMMARY := build/signoff-summary.txt
SIGNOFF_ARGS := $(if $(filter 1,$(RECORD)),--record)
OWN_CHECKS := equiv scan-sim xcheck vt-share route-check clock-report enable-report final-floorplan views-check \
    hold-report path-report
signoff:
	@mkdir -p build
	@start=$$(date +%s); : > $(SIGNOFF_SUMMARY); status=0; \
	step() { name=$$1; shift; begin=$$(date +%s); "$$@"; result=$$?; \
	    printf '%-16s exit %d after %d s\n' $$name $$result $$(($$(date +%s) - begin)) >> $(SIGNOFF_SUMMARY); \
	    return $$result; }; \
	step layout $(MAKE) macro-views finish views || status=1; \
	run_signoff() { signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff-run.log; }; \
	step signoff run_signoff || status=1; \
	for check in $(OWN_CHECKS); do step $$check $(MAKE) $$check || status=1; done; \
	printf '%-16s exit %d after %d s\n' "make signoff" $$status $$(($$(date +%s) - start)) >> $(SIGNOFF_SUMMARY); \
	echo "== make signoff summary ($(SIGNOFF_SUMMARY))"; cat $(SIGNOFF_SUMMARY); \
	grep -h '^SIGNOFF' build/signoff-run.log | tail -n 1; \
	exit $$status

# the floorplan and scan check on the finished layout with the chains as stitched after the tree
final-floorplan:
	$(MAKE) check-floorplan CHECK_DEF=$(FINAL_DEF) CHECK_CHAINS=$(BACKEND_DIR)/scan_chains.tsv

# pictures: the finished layout for the README and the placement for the floorplan document,
# cells coloured by unit, with the memories, the reserved M7 bands and the pins, without the
# power grid and the wires
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS := $(addprefix --lef ,$(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef)
layout-picture: scripts/draw_floorplan.py
	@test -f $(FINAL_DEF) || { echo "no finished layout $(FINAL_DEF)"; exit 1; }
	@test -f $(FLOW_DIR)/5_place.def || { echo "no placement $(FLOW_DIR)/5_place.def"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/draw_floorplan.py $(FINAL_DEF) doc/layout.png --width 600 $(PICTURE_LEFS)
	$(KLAYOUT_PYTHON) scripts/draw_floorplan.py $(FLOW_DIR)/5_place.def doc/placement.png --width 600 $(PICTURE_LEFS)
