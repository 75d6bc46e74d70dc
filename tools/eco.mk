# metal-only ECOs on the finished layout of a level; included after backend.mk and checks.mk
# the ECO's RTL and testbench are patches applied to a copy of the sources in the level's build
# folder, whose own flow synthesizes it and adds the spares (files.synth of the ECO's sign-off); the
# layout change is a table of pins on the finished DEF, routed in a session of its own

ECO ?= reset_outputs
ECO_DIR := $(LEVEL_DIR)/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_BACKEND := $(ECO_DIR)/backend
ECO_FINAL := $(ECO_DIR)/final
ECO_TABLE := eco/$(ECO)/$(LEVEL).tsv
ECO_BASE_DEF := $(LEVEL_DIR)/final/$(TOP).def
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_DESIGN_JSON := eco/$(ECO)/$(LEVEL).json
ECO_CONFIG := signoff/$(LEVEL)_$(ECO).toml
ECO_FINAL_DEF := $(ECO_FINAL)/$(TOP).def
ECO_FINAL_GDS := $(ECO_FINAL)/$(TOP).gds
ECO_VIEWS := $(ECO_BACKEND)/views
# the copy's own build folder of the level, as its Makefile names it
ECO_SRC_FLOW := $(ECO_SRC)/$(FLOW_DIR)
ECO_SOURCES := rtl tb constraints flow tools scripts macros sim Makefile design.json designs

# the ECO's wiring stays on M1 to M4 and the vias between them
ECO_LAYERS := M1,M2,M3,M4,V1,V2,V3,VIA12,VIA23,VIA34
ECO_LEFS = --tech-lef $(ECO_TECH_LEF) $(addprefix --cell-lef ,$(ECO_CELL_LEFS))
ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_CELL_LEFS := $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef

.PHONY: eco-src eco-synth eco-layout eco-views eco-build eco-timing eco-checks eco-base

# patched copy of the sources, renewed when a source or patch changes
eco_src_inputs = $(shell find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*' | sort) $(ECO_PATCHES)
$(ECO_DIR)/src.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(eco_src_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/src.done: $(ECO_DIR)/src.sum
	@mkdir -p $(ECO_SRC)
	rsync -a --delete --exclude /build --exclude __pycache__ $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_DIR)/src.done

# the patched RTL through the flow's own synthesis and floorplan stages, in the copy
eco-synth: $(ECO_DIR)/src.done
	$(MAKE) -C $(ECO_SRC) LEVEL=$(LEVEL) floorplan

# the ECO on the finished layout: pins changed and stubs taken off, the new connections routed on
# M1 to M4 with every other net held, the wiring spliced into the DEF, then the finishing stage
eco_inputs_eco := $(ECO_BASE_DEF) $(ECO_TABLE) eco/$(ECO)/eco_def.py eco/$(ECO)/route.tcl eco/$(ECO)/database.tcl \
    flow/settings.tcl flow/corners.tcl flow/finish.tcl flow/merge_gds.py $(LEVEL_SETTINGS)
$(ECO_BACKEND)/eco.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(eco_inputs_eco); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) &: $(ECO_BACKEND)/eco.sum
	@test -f $(ECO_BASE_DEF) || { echo "no finished layout $(ECO_BASE_DEF)"; exit 1; }
	@mkdir -p $(ECO_FINAL) $(ECO_BACKEND)/logs
	@start=$$(date +%s); \
	python3 eco/$(ECO)/eco_def.py $(ECO_LEFS) prepare --def $(ECO_BASE_DEF) --table $(ECO_TABLE) \
	    --layers $(ECO_LAYERS) --out $(ECO_BACKEND)/patched.def --scratch $(ECO_BACKEND)/scratch.def --routed $(ECO_BACKEND)/routed_nets.txt \
	    --report $(ECO_BACKEND)/stubs.tsv 2>&1 | tee $(ECO_BACKEND)/logs/1_prepare.log && \
	ECO_PATCHED_DEF=$(ECO_BACKEND)/scratch.def ECO_ROUTED_NETS=$(ECO_BACKEND)/routed_nets.txt \
	    ECO_ROUTED_DEF=$(ECO_BACKEND)/routed.def ECO_DRC=$(ECO_BACKEND)/route_drc.rpt \
	    $(LAYOUT) eco/$(ECO)/route.tcl > $(ECO_BACKEND)/logs/2_route.log 2>&1 && \
	python3 eco/$(ECO)/eco_def.py $(ECO_LEFS) splice --patched $(ECO_BACKEND)/patched.def \
	    --routed-def $(ECO_BACKEND)/routed.def --routed $(ECO_BACKEND)/routed_nets.txt --layers $(ECO_LAYERS) \
	    --out $(ECO_BACKEND)/spliced.def --report $(ECO_BACKEND)/wiring.tsv 2>&1 | tee $(ECO_BACKEND)/logs/3_splice.log && \
	ECO_DEF=$(ECO_BACKEND)/spliced.def ECO_ODB=$(ECO_BACKEND)/eco.odb ECO_DRC=$(ECO_BACKEND)/eco_drc.rpt \
	    $(LAYOUT) eco/$(ECO)/database.tcl > $(ECO_BACKEND)/logs/4_database.log 2>&1 && \
	cp $(BACKEND_DIR)/scan_chains.tsv $(ECO_BACKEND)/ && \
	BACKEND_DIR=$(ECO_BACKEND) FINISH_ODB=$(ECO_BACKEND)/eco.odb FINAL_DEF=$(ECO_FINAL_DEF) \
	    FINAL_GDS=$(ECO_FINAL_GDS) $(LAYOUT) flow/finish.tcl > $(ECO_BACKEND)/logs/5_finish.log 2>&1; \
	status=$$?; \
	echo "eco $(ECO) on $(LEVEL): exit $$status after $$(($$(date +%s) - start)) s" | tee $(ECO_BACKEND)/eco_time.txt; \
	grep -h -E 'eco route:|DRT-0199|LPN-0001\] (global|detailed)_route' $(ECO_BACKEND)/logs/2_route.log | tail -n 4; \
	grep -h 'DRT-9903' $(ECO_BACKEND)/logs/4_database.log; \
	test $$status -eq 0

eco-layout: $(ECO_FINAL_DEF)

# the patch table holds for one finished layout only: the rebuilt 1.2 DEF must equal the one it was
# written for, byte for byte
ECO_BASE_DIGESTS := eco/$(ECO)/base.sha256
eco-base:
	@grep -q " $(ECO_BASE_DEF)$$" $(ECO_BASE_DIGESTS) || { echo "eco-base: no digest of $(ECO_BASE_DEF)"; exit 1; }
	grep " $(ECO_BASE_DEF)$$" $(ECO_BASE_DIGESTS) | sha256sum -c

# hand-off views of the fixed layout, one corner a session
eco-views: $(ECO_FINAL_DEF)
	BACKEND_DIR=$(ECO_BACKEND) $(LAYOUT) flow/views.tcl > $(ECO_BACKEND)/logs/6_views.log 2>&1
	for corner in ss ff; do \
	    BACKEND_DIR=$(ECO_BACKEND) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl \
	        > $(ECO_BACKEND)/logs/6_views_$$corner.log 2>&1 || exit 1; \
	done

eco-build: eco-synth eco-layout eco-views

# slack of every path through a net of the ECO, setup at SS and hold at FF
eco-timing:
	@test -f $(ECO_BACKEND)/final.odb || { echo "no fixed layout $(ECO_BACKEND)/final.odb"; exit 1; }
	for corner in ss ff; do \
	    ECO_CORNER=$$corner REPORT_ODB=$(ECO_BACKEND)/final.odb BACKEND_DIR=$(ECO_BACKEND) \
	        ECO_ROUTED_NETS=$(ECO_BACKEND)/routed_nets.txt $(LAYOUT) eco/$(ECO)/timing.tcl \
	        > $(ECO_BACKEND)/logs/eco_timing_$$corner.log 2>&1 || exit 1; \
	done
	@grep -h '^eco timing' $(ECO_BACKEND)/logs/eco_timing_ss.log $(ECO_BACKEND)/logs/eco_timing_ff.log

# the project's own checks on the fixed layout, with the patched copy as the RTL and the copy's
# synthesized netlist; the finished database is taken as it stands (-o), never remade here
ECO_CHECK_ARGS = -o $(ECO_BACKEND)/final.odb BACKEND_DIR=$(ECO_BACKEND) FINAL_DIR=$(ECO_FINAL) \
    CHECK_DIR=$(ECO_DIR)/checks DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_NETLIST=$(ECO_SRC_FLOW)/synth/$(TOP).v \
    EQUIV_STAGES=$(ECO_SRC_FLOW)/synth/stages CHECK_PATCH=$(ECO_TABLE)
ECO_OWN_CHECKS = $(OWN_CHECKS) reset-paths eco-timing
eco-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $(ECO_CHECK_ARGS) $$check || { echo "eco check $$check failed"; status=1; }; \
	done; \
	exit $$status
