# included after tools.mk, once TOP and FLOW_DIR are set

BACKEND_DIR ?= build/backend
FINAL_DIR ?= build/final
export BACKEND_DIR

BACKEND := $(LAYOUT)
BACKEND_VIEWS := $(BACKEND_DIR)/views
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

# options of the layout tool's own, beside OpenROAD's
# the tree builder trades skew for slack unless it is bounded
CTS_TOOL_ARGS := -max_skew 30
# hold repair pads ends that already meet the hold margin, for up to 0.6% of the area a call
# (1,499 hold cells at global route and 1,430 in the ECO of the first layout); only the ends
# that miss the margin are repaired
HOLD_TOOL_ARGS := -hold_missed_only
export CTS_TOOL_ARGS HOLD_TOOL_ARGS

.PHONY: cts route eco finish views views-check clock-report enable-report hold-report path-report reset-paths backend

cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
eco: $(BACKEND_DIR)/eco.odb
finish: $(FINAL_DEF) $(FINAL_GDS)
views: $(BACKEND_VIEWS)/$(TOP).lef $(BACKEND_VIEWS)/$(TOP).ss.lib $(BACKEND_VIEWS)/$(TOP).ff.lib
backend: finish views

backend_common := constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/corners.tcl flow/vt_mix.tcl \
    $(STEP_HOOKS) $(ACTIVITY_VCD)
cts_inputs := $(FLOW_DIR)/5_place.def $(FLOW_DIR)/scan_chains.tsv $(backend_common) flow/cts.tcl flow/scan_restitch.tcl
route_inputs := $(BACKEND_DIR)/cts.odb $(backend_common) flow/route.tcl flow/decap.tcl
extract_inputs := $(BACKEND_DIR)/route.odb $(backend_common) flow/views.tcl
eco_inputs := $(BACKEND_DIR)/route.odb $(BACKEND_DIR)/route.ss.spef $(BACKEND_DIR)/route.ff.spef $(backend_common) flow/eco.tcl
finish_inputs := $(BACKEND_DIR)/eco.odb flow/settings.tcl flow/corners.tcl flow/finish.tcl flow/merge_gds.py
views_inputs := $(BACKEND_DIR)/final.odb $(backend_common) flow/views.tcl

$(BACKEND_DIR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo "$(TOOL_VERSIONS) $(CTS_TOOL_ARGS) $(HOLD_TOOL_ARGS)"; sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_DIR)/cts.sum: $(cts_inputs)
$(BACKEND_DIR)/route.sum: $(route_inputs)
$(BACKEND_DIR)/extract.sum: $(extract_inputs)
$(BACKEND_DIR)/eco.sum: $(eco_inputs)
$(BACKEND_DIR)/finish.sum: $(finish_inputs)
$(BACKEND_DIR)/views.sum: $(views_inputs)

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.sum
	PLACE_ODB=$(FLOW_DIR)/5_place.odb \
	    $(BACKEND) flow/cts.tcl 2>&1 | tee $(BACKEND_DIR)/logs/6_cts.log

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.sum
	$(BACKEND) flow/route.tcl 2>&1 | tee $(BACKEND_DIR)/logs/7_route.log

# the ECO reads parasitics extracted from the routed database in sessions of their own
$(BACKEND_DIR)/route.%.spef: $(BACKEND_DIR)/extract.sum
	VIEW_ODB=$(BACKEND_DIR)/route.odb VIEW_DIR=$(BACKEND_DIR) VIEW_STEM=route VIEW_KINDS=spef VIEW_CORNER=$* \
	    $(BACKEND) flow/views.tcl 2>&1 | tee $(BACKEND_DIR)/logs/8_extract_$*.log

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.sum
	$(BACKEND) flow/eco.tcl 2>&1 | tee $(BACKEND_DIR)/logs/8_eco.log

$(BACKEND_DIR)/final.odb $(FINAL_DEF) $(FINAL_GDS) &: $(BACKEND_DIR)/finish.sum
	FINAL_DEF=$(FINAL_DEF) FINAL_GDS=$(FINAL_GDS) \
	    $(BACKEND) flow/finish.tcl 2>&1 | tee $(BACKEND_DIR)/logs/9_finish.log

$(BACKEND_VIEWS)/$(TOP).lef: $(BACKEND_DIR)/views.sum
	$(BACKEND) flow/views.tcl 2>&1 | tee $(BACKEND_DIR)/logs/10_views.log

# each corner in a session of its own
$(BACKEND_VIEWS)/$(TOP).%.lib: $(BACKEND_DIR)/views.sum
	VIEW_CORNER=$* $(BACKEND) flow/views.tcl 2>&1 | tee $(BACKEND_DIR)/logs/10_views_$*.log

clock-report: $(BACKEND_DIR)/final.odb
	$(BACKEND) scripts/clock_report.tcl 2>&1 | tee $(BACKEND_DIR)/logs/clock_report.log

enable-report: $(BACKEND_DIR)/final.odb
	$(BACKEND) scripts/enable_report.tcl 2>&1 | tee $(BACKEND_DIR)/logs/enable_report.log

# hold cells of the finished layout by what they protect
hold-report: $(BACKEND_DIR)/final.odb
	$(BACKEND) scripts/hold_report.tcl 2>&1 | tee $(BACKEND_DIR)/logs/hold_report.log

# the hand-off views against the finished layout: port slacks of the Liberty models against the
# block's own at each corner, and the LEF abstract against the DEF
VIEW_CHECK_DIR := $(BACKEND_VIEWS)/check
views-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@for corner in ss ff; do for side in block model; do \
	    COMPARE_SIDE=$$side COMPARE_CORNER=$$corner $(BACKEND) scripts/compare_views.tcl \
	        > $(VIEW_CHECK_DIR)/$$side.$$corner.log 2>&1 || \
	        { echo "port comparison, $$side at $$corner, failed: $(VIEW_CHECK_DIR)/$$side.$$corner.log"; exit 1; }; \
	done; done
	@status=0; \
	python3 scripts/compare_ports.py $(VIEW_CHECK_DIR)/block.ss.log $(VIEW_CHECK_DIR)/model.ss.log \
	    $(VIEW_CHECK_DIR)/block.ff.log $(VIEW_CHECK_DIR)/model.ff.log || status=1; \
	python3 scripts/check_lef.py $(BACKEND_VIEWS)/$(TOP).lef $(FINAL_DEF) || status=1; \
	exit $$status

# the paths from the reset inputs through the synchronizers' clear arcs to the output valids, which
# the sign-off timer does not time, against the bound of the specification, one corner a session
reset-paths: $(BACKEND_DIR)/final.odb
	@status=0; \
	for corner in ss ff; do \
	    RESET_CORNER=$$corner $(BACKEND) scripts/reset_paths.tcl > $(BACKEND_DIR)/logs/reset_paths_$$corner.log 2>&1 \
	        || status=1; \
	    grep -h '^reset path' $(BACKEND_DIR)/logs/reset_paths_$$corner.log || status=1; \
	done; \
	exit $$status

# worst setup paths at SS and hold paths at FF of each clock in each mode, one corner a session
path-report: $(BACKEND_DIR)/final.odb
	PATH_CORNER=ss $(BACKEND) scripts/path_report.tcl 2>&1 | tee $(BACKEND_DIR)/logs/path_report_ss.log
	PATH_CORNER=ff $(BACKEND) scripts/path_report.tcl 2>&1 | tee $(BACKEND_DIR)/logs/path_report_ff.log
