SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# the kit and its flow where the machine installs them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk

# the level that a call builds: amberjack_meq (release 1.0, TAPS = 10, 14 memories) or its
# derivative amberjack_meq_t12 (TAPS = 12, 16 memories), a wrapper with its own settings and build folder
LEVELS := amberjack_meq amberjack_meq_t12
LEVEL ?= amberjack_meq
ifeq ($(LEVEL),amberjack_meq)
TAPS ?= 10
LEVEL_DIR := build
DESIGN_JSON := design.json
LEVEL_SETTINGS :=
SYNTH_EXTRA_RTL :=
else ifeq ($(LEVEL),amberjack_meq_t12)
# the wrapper sets TAPS itself
TAPS := -
LEVEL_DIR := build/amberjack_meq_t12
DESIGN_JSON := designs/amberjack_meq_t12.json
LEVEL_SETTINGS := flow/amberjack_meq_t12.tcl
SYNTH_EXTRA_RTL := rtl/derivatives/amberjack_meq_t12.sv
else
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif
export LEVEL_SETTINGS SYNTH_EXTRA_RTL

# set here and not taken from the environment, since a call for one level exports them to the other's
FLOW_DIR := $(LEVEL_DIR)/flow
BACKEND_DIR := $(LEVEL_DIR)/backend
FINAL_DIR := $(LEVEL_DIR)/final
CHECK_DIR := $(LEVEL_DIR)/checks
BENCH_DIR := $(LEVEL_DIR)/bench
export FLOW_DIR

TOP := $(LEVEL)
RTL := $(sort $(wildcard rtl/*.sv)) $(SYNTH_EXTRA_RTL)
-include tools/sim.mk
NETLIST := $(FLOW_DIR)/synth/$(TOP).v

.PHONY: synth floorplan pdn scan spares place picture check-floorplan early placement-slacks compare-placements FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
spares: $(FLOW_DIR)/4_spares.odb
place: $(FLOW_DIR)/5_place.def
picture: $(FLOW_DIR)/5_place.png

# stage inputs; a stage reruns when their content changes, not their dates
synth_inputs := $(RTL) constraints/func.sdc tools/synth.tcl
floorplan_inputs := $(NETLIST) constraints/func.sdc flow/settings.tcl $(LEVEL_SETTINGS) flow/floorplan.tcl
pdn_inputs := $(FLOW_DIR)/2_floorplan.odb flow/settings.tcl $(LEVEL_SETTINGS) flow/pdn.tcl
scan_inputs := $(FLOW_DIR)/3_pdn.odb flow/settings.tcl $(LEVEL_SETTINGS) flow/scan_swap.tcl
spares_inputs := $(FLOW_DIR)/4_scan.odb flow/settings.tcl $(LEVEL_SETTINGS) flow/spares.tcl
place_inputs := $(FLOW_DIR)/4_spares.odb constraints/func.sdc flow/settings.tcl $(LEVEL_SETTINGS) flow/place.tcl flow/vt_mix.tcl \
    $(STEP_HOOKS) $(ACTIVITY_VCD)

$(FLOW_DIR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@new=$$(mktemp $@.XXXXXX); \
	{ echo "$(TOOL_VERSIONS) TAPS=$(TAPS)"; sha256sum $($*_inputs); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW_DIR)/synth.sum: $(synth_inputs)
$(FLOW_DIR)/floorplan.sum: $(floorplan_inputs)
$(FLOW_DIR)/pdn.sum: $(pdn_inputs)
$(FLOW_DIR)/scan.sum: $(scan_inputs)
$(FLOW_DIR)/spares.sum: $(spares_inputs)
$(FLOW_DIR)/place.sum: $(place_inputs)

$(NETLIST): $(FLOW_DIR)/synth.sum
	$(SYNTHESIS) $(FLOW_DIR)/synth $(TAPS) $(TOP) 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.sum
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_pdn.log

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan.sum
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_scan.log

$(FLOW_DIR)/4_spares.odb: $(FLOW_DIR)/spares.sum
	$(LAYOUT) flow/spares.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_spares.log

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

# setup slack of every functional endpoint of the placement, and a comparison endpoint by endpoint
# with the placement of amberjack_meq, or with BASE_ODB, a placed database of the same level such as
# that of an earlier release (make place at its commit, then copy 5_place.odb out of the build folder)
PLACE_SLACKS := $(FLOW_DIR)/reports/5_place_slacks.rpt
placement-slacks:
	@test -f $(FLOW_DIR)/5_place.odb || { echo "no placement $(FLOW_DIR)/5_place.odb"; exit 1; }
	REPORT_ODB=$(FLOW_DIR)/5_place.odb REPORT_OUT=$(PLACE_SLACKS) $(LAYOUT) scripts/placement_slacks.tcl \
	    > $(FLOW_DIR)/logs/5_place_slacks.log 2>&1
	@tail -n 1 $(FLOW_DIR)/logs/5_place_slacks.log

LEVEL_PREFIX = $$(python3 -c 'import sys; sys.path.insert(0, "scripts"); from check_floorplan import read_settings; print(read_settings("flow/settings.tcl").get("hier_prefix", ""))')
BASE_ODB ?=
BASE_SLACKS := $(FLOW_DIR)/reports/base_place_slacks.rpt
compare-placements:
ifeq ($(BASE_ODB),)
	$(MAKE) --no-print-directory LEVEL=amberjack_meq placement-slacks
	$(MAKE) --no-print-directory placement-slacks
	python3 scripts/compare_placements.py build/flow/reports/5_place_slacks.rpt $(PLACE_SLACKS) \
	    --prefix "" "$(LEVEL_PREFIX)" --names amberjack_meq $(LEVEL)
else
	@test -f $(BASE_ODB) || { echo "no base placement $(BASE_ODB)"; exit 1; }
	REPORT_ODB=$(BASE_ODB) REPORT_OUT=$(BASE_SLACKS) $(LAYOUT) scripts/placement_slacks.tcl \
	    > $(FLOW_DIR)/logs/base_place_slacks.log 2>&1
	$(MAKE) --no-print-directory placement-slacks
	python3 scripts/compare_placements.py $(BASE_SLACKS) $(PLACE_SLACKS) \
	    --prefix "$(LEVEL_PREFIX)" "$(LEVEL_PREFIX)" --names base $(LEVEL)
endif

early: $(FLOW_DIR)/5_place.def
	signoff run signoff/$(TOP).toml --early $< --out $(LEVEL_DIR)/signoff-early


include tools/backend.mk
include tools/checks.mk
include tools/mutant_proofs.mk

.PHONY: macro-views vectors route-check ci ci-function ci-level side-by-side level-dir signoff signoff-level layout \
    power-breakdown power-breakdown-test \
    final-floorplan layout-picture handoff-views decap-trial spare-table spare-tables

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

# the test command, for both levels side by side, each in its own log: the RTL and its testbench,
# the flow at full size to the routed layout, the route check, equivalence, the early sign-off on the
# placement and the floorplan check
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(LEVEL_DIR)/signoff-ci

ci-level:
	$(MAKE) ci-function
	$(MAKE) regs-bench
	$(MAKE) reset-bench
	$(MAKE) restart-bench
	$(MAKE) finish
	$(MAKE) route-check
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# sign-off power by unit, clock gate and register group, from a sign-off output folder (that of
# make signoff unless POWER_OUT names another), and the breakdown's own cases
POWER_OUT ?= build/signoff/$(TOP)
POWER_TABLES ?= $(LEVEL_DIR)/power-breakdown.rst
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_OUT) --out $(POWER_TABLES)

power-breakdown-test:
	bash tests/cases/power/run.sh

# runs a target for each level side by side, each into its log, then prints each log's end and
# the exit status; LEVEL_TARGET names the target and LEVEL_LOG the log's name in each level's folder
LEVEL_TARGET ?= ci-level
LEVEL_LOG ?= ci.log
SIDE_LEVELS ?= $(LEVELS)
side-by-side:
	@mkdir -p build
	@for level in $(SIDE_LEVELS); do \
	    dir=$$($(MAKE) --no-print-directory -s LEVEL=$$level level-dir); mkdir -p $$dir; \
	    { begin=$$(date +%s); $(MAKE) --no-print-directory LEVEL=$$level $(LEVEL_TARGET) > $$dir/$(LEVEL_LOG) 2>&1; \
	      echo "$$? $$(($$(date +%s) - begin))" > $$dir/$(LEVEL_LOG).status; } & \
	done; wait; \
	status=0; \
	for level in $(SIDE_LEVELS); do \
	    dir=$$($(MAKE) --no-print-directory -s LEVEL=$$level level-dir); \
	    read result seconds < $$dir/$(LEVEL_LOG).status; \
	    echo "== $$level: $(LEVEL_TARGET) exit $$result after $$seconds s ($$dir/$(LEVEL_LOG))"; \
	    tail -n 40 $$dir/$(LEVEL_LOG); \
	    test $$result -eq 0 || status=1; \
	done; \
	exit $$status

level-dir:
	@echo $(LEVEL_DIR)

ci: macro-views power-breakdown-test
	$(MAKE) side-by-side LEVEL_TARGET=ci-level LEVEL_LOG=ci.log

# from a clean checkout to GDS and the hand-off views, then the sign-off command and the
# project's own checks, each in turn whatever the others gave; the summary lists each step with
# its exit status and wall time; RECORD=1 writes the run's figures to runs/signoff.csv
# make signoff builds the layouts of SIGNOFF_LEVELS (both levels unless set) side by side, then runs
# each level's sign-off and own checks one level after the other
SIGNOFF_LEVELS ?= $(LEVELS)
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_SUMMARY := $(LEVEL_DIR)/signoff-summary.txt
SIGNOFF_LOG := $(LEVEL_DIR)/signoff-run.log
SIGNOFF_ARGS := $(if $(filter 1,$(RECORD)),--record)
OWN_CHECKS := equiv scan-sim xcheck vt-share route-check clock-report enable-report final-floorplan views-check \
    hold-report path-report reset-paths
signoff:
	@mkdir -p build
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory macro-views || status=1; \
	$(MAKE) --no-print-directory side-by-side SIDE_LEVELS="$(SIGNOFF_LEVELS)" LEVEL_TARGET=layout LEVEL_LOG=layout.log \
	    || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; \
	echo "== make signoff: exit $$status after $$(($$(date +%s) - start)) s"; \
	for level in $(SIGNOFF_LEVELS); do \
	    dir=$$($(MAKE) --no-print-directory -s LEVEL=$$level level-dir); \
	    echo "$$level: $$(grep -h '^SIGNOFF' $$dir/signoff-run.log | tail -n 1)"; \
	done; \
	exit $$status

layout: macro-views
	$(MAKE) finish views

signoff-level:
	@mkdir -p $(LEVEL_DIR)
	@start=$$(date +%s); : > $(SIGNOFF_SUMMARY); status=0; \
	step() { name=$$1; shift; begin=$$(date +%s); "$$@"; result=$$?; \
	    printf '%-16s exit %d after %d s\n' $$name $$result $$(($$(date +%s) - begin)) >> $(SIGNOFF_SUMMARY); \
	    return $$result; }; \
	step layout $(MAKE) layout || status=1; \
	run_signoff() { signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG); }; \
	step signoff run_signoff || status=1; \
	for check in $(OWN_CHECKS); do step $$check $(MAKE) $$check || status=1; done; \
	printf '%-16s exit %d after %d s\n' "make signoff" $$status $$(($$(date +%s) - start)) >> $(SIGNOFF_SUMMARY); \
	echo "== $(LEVEL): make signoff summary ($(SIGNOFF_SUMMARY))"; cat $(SIGNOFF_SUMMARY); \
	grep -h '^SIGNOFF' $(SIGNOFF_LOG) | tail -n 1; \
	exit $$status

# the route and ECO stages of the level's clock tree stage again at another decap share, in a folder
# of their own, for the comparison of the ECO stage with and without decap
DECAP_TRIAL_DIR = $(LEVEL_DIR)/decap-trial-$(DECAP_SHARE)
decap-trial:
	@test -n "$(DECAP_SHARE)" || { echo "decap-trial: set DECAP_SHARE"; exit 1; }
	@test -f $(BACKEND_DIR)/cts.odb || { echo "no clock tree stage $(BACKEND_DIR)/cts.odb"; exit 1; }
	@rm -rf $(DECAP_TRIAL_DIR) && mkdir -p $(DECAP_TRIAL_DIR)/logs
	cp $(BACKEND_DIR)/cts.odb $(DECAP_TRIAL_DIR)/
	BACKEND_DIR=$(DECAP_TRIAL_DIR) DECAP_SHARE=$(DECAP_SHARE) $(LAYOUT) flow/route.tcl > $(DECAP_TRIAL_DIR)/logs/7_route.log 2>&1
	for corner in ss ff; do \
	    BACKEND_DIR=$(DECAP_TRIAL_DIR) VIEW_ODB=$(DECAP_TRIAL_DIR)/route.odb VIEW_DIR=$(DECAP_TRIAL_DIR) VIEW_STEM=route \
	        VIEW_KINDS=spef VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(DECAP_TRIAL_DIR)/logs/8_extract_$$corner.log 2>&1 \
	        || exit 1; \
	done
	BACKEND_DIR=$(DECAP_TRIAL_DIR) $(LAYOUT) flow/eco.tcl > $(DECAP_TRIAL_DIR)/logs/8_eco.log 2>&1
	@grep -h -E '^decap:' $(DECAP_TRIAL_DIR)/logs/7_route.log
	@grep -h -E '^eco:' $(DECAP_TRIAL_DIR)/logs/8_eco.log
	@grep -h -A 4 '^after the ECO' $(DECAP_TRIAL_DIR)/logs/8_eco.log

# spare cell and decap tables of the finished layout, one document for each level
spare-table:
	@test -f $(FINAL_DEF) || { echo "no finished layout $(FINAL_DEF)"; exit 1; }
	python3 scripts/spare_table.py --def $(FINAL_DEF) --out doc/spares_$(LEVEL).rst

spare-tables:
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level spare-table || exit 1; done

# the hand-off views of the level as committed: the abstract and the Liberty models at SS and FF, each
# written by flow/views.tcl; sign-off compares the committed copies with those just built
HANDOFF_VIEWS := $(TOP).lef $(TOP).ss.lib $(TOP).ff.lib
handoff-views:
	@for view in $(HANDOFF_VIEWS); do test -f $(BACKEND_VIEWS)/$$view || { echo "no view $(BACKEND_VIEWS)/$$view"; exit 1; }; done
	@mkdir -p views
	cp $(addprefix $(BACKEND_VIEWS)/,$(HANDOFF_VIEWS)) views/

# the floorplan and scan check on the finished layout with the chains as stitched after the tree
final-floorplan:
	$(MAKE) check-floorplan CHECK_DEF=$(FINAL_DEF) CHECK_CHAINS=$(BACKEND_DIR)/scan_chains.tsv

# pictures: the finished layout for the README and the placement for the floorplan document,
# cells coloured by unit, with the memories, the reserved M7 bands and the pins, without the
# power grid and the wires
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS := $(addprefix --lef ,$(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef)
# the pictures of amberjack_meq are doc/layout.png and doc/placement.png, the derivative's carry its suffix
PICTURE_SUFFIX := $(if $(filter amberjack_meq,$(LEVEL)),,$(patsubst amberjack_meq%,%,$(LEVEL)))
PICTURE_ARGS := --width 600 $(PICTURE_LEFS)
layout-picture: scripts/draw_floorplan.py
	@test -f $(FINAL_DEF) || { echo "no finished layout $(FINAL_DEF)"; exit 1; }
	@test -f $(FLOW_DIR)/5_place.def || { echo "no placement $(FLOW_DIR)/5_place.def"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/draw_floorplan.py $(FINAL_DEF) doc/layout$(PICTURE_SUFFIX).png $(PICTURE_ARGS)
	$(KLAYOUT_PYTHON) scripts/draw_floorplan.py $(FLOW_DIR)/5_place.def doc/placement$(PICTURE_SUFFIX).png $(PICTURE_ARGS)
