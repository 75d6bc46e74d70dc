# needs TOP, TAPS, NETLIST and FLOW_DIR from the Makefile

CHECK_DIR ?= build/checks
BACKEND_DIR ?= build/backend
FINAL_DIR ?= build/final

DESIGN_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')

# kit views, slow corner
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_32x46.lib $(KIT_LIB_DIR)/fakeregfile_32x46.lib

CHECK_LAYOUT := laypnr -exit -no_splash -threads 4
CHECK_SIM := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -D MEQ_DUT=$(TOP)

# inputs, each of which can be pointed elsewhere
SYNTH_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(FLOW_DIR)/synth/stages
LAYOUT_ODB ?= $(BACKEND_DIR)/final.odb
SCAN_CHAINS ?= $(BACKEND_DIR)/scan_chains.tsv
VT_DESIGN ?= $(FINAL_DIR)/$(TOP).def
VT_SHARE_LIMIT := 32

LAYOUT_NETLIST ?= $(CHECK_DIR)/netlists/layout.v
CELL_MODELS := $(CHECK_DIR)/models/cells.v
SIM_CELLS := $(CELL_MODELS) sim/cells/ICGx2_ASAP7_75t_L.sv macros/fakeram_32x46.sv macros/fakeregfile_32x46.sv

.PHONY: checks layout-netlist equiv equiv-ref equiv-synth equiv-layout scan-sim xcheck xcheck-rtl xcheck-gates vt-share

checks: equiv scan-sim xcheck vt-share

# shared inputs
# the checks take the flow's results as they stand and never name them as prerequisites, because
# make would then run flow stages whose inputs have changed

# the layout netlist is written anew on every run; with LAYOUT_ODB empty, LAYOUT_NETLIST is taken as given
layout-netlist:
ifneq ($(LAYOUT_ODB),)
	@test -f $(LAYOUT_ODB) || { echo "no layout database $(LAYOUT_ODB)"; exit 1; }
	@mkdir -p $(dir $(LAYOUT_NETLIST))
	@echo "netlist of $(LAYOUT_ODB): $(LAYOUT_NETLIST)"
	@NETLIST_ODB=$(LAYOUT_ODB) NETLIST_OUT=$(LAYOUT_NETLIST) $(CHECK_LAYOUT) scripts/write_netlist.tcl \
	    > $(LAYOUT_NETLIST).log 2>&1
else
	@test -f $(LAYOUT_NETLIST) || { echo "no layout netlist $(LAYOUT_NETLIST)"; exit 1; }
endif

# simulation models of the kit cells, from their Liberty functions
# clock gates get no model and come from sim/cells
$(CELL_MODELS): $(CELL_LIBS)
	@mkdir -p $(@D)
	@echo "cell models: $@"
	@gatesyn models $(addprefix --lib ,$^) -o $@ > $(@D)/models.log 2>&1

# equivalence with the RTL
# eqcheck refuses paths through symbolic links and inputs in its own folder, so every job runs in
# the real path of its folder and reads copies one level down
EQUIV_DIR := $(CHECK_DIR)/equiv
equiv_netlist_synth := $(SYNTH_NETLIST)
equiv_netlist_layout := $(LAYOUT_NETLIST)

equiv: equiv-synth equiv-layout

# the reference is written on every run, since it also depends on TAPS; a derivative's wrapper
# (TAPS = -) sets it itself
equiv-ref:
	@mkdir -p $(EQUIV_DIR)
	@echo "reference of the RTL of $(TOP) at TAPS=$(TAPS): $(EQUIV_DIR)/ref.v"
	@gatesyn ref --top $(TOP) $(if $(filter -,$(TAPS)),,-G TAPS=$(TAPS)) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out --threads 4 -o $(EQUIV_DIR)/ref.v --findings $(EQUIV_DIR)/ref.findings \
	    $(DESIGN_FILES) > $(EQUIV_DIR)/ref.log 2>&1

equiv-layout: layout-netlist

equiv-synth equiv-layout: equiv-%: equiv-ref tools/equiv_job.yaml scripts/remove_ports.py
	@test -f $(equiv_netlist_$*) || { echo "equiv $*: no netlist $(equiv_netlist_$*)"; exit 1; }
	@test -f $(EQUIV_STAGES)/ladder.txt || { echo "equiv $*: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/in
	@cp $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/ref.v.boxes $(EQUIV_DIR)/$*/in/
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/$*/in/stages
	@python3 scripts/remove_ports.py $(equiv_netlist_$*) $(EQUIV_DIR)/$*/in/netlist.v --top $(TOP) --port scan_out
	@{ cat tools/equiv_job.yaml; \
	   printf "verilog_design1_top: '%s'\nverilog_design2_top: '%s'\n" $(TOP) $(TOP); \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(CELL_LIBS) $(MACRO_LIBS) | sed 's/, $$//')"; \
	 } > $(EQUIV_DIR)/$*/job.yaml
	@cd "$$(realpath $(EQUIV_DIR)/$*)" && start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; \
	echo "equiv $* ($(equiv_netlist_$*)): exit $$status after $$(($$(date +%s) - start)) s"; \
	grep -m 1 -o 'Verdict: .*' run.log || tail -n 3 run.log; \
	test $$status -eq 0 || { grep -m 3 -o 'diagnosis: suspect.*' run.log; exit 1; }

# scan shift through every chain of the stitched netlist
SCAN_DIR := $(CHECK_DIR)/scan

scan-sim: layout-netlist $(CELL_MODELS) tb/scan_shift_tb.sv
	@test -f $(SCAN_CHAINS) || { echo "no chain order $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(SIM_CELLS) $(LAYOUT_NETLIST) tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@start=$$(date +%s); \
	$(CHECK_SIM) -f $(SCAN_DIR)/files.f --top scan_shift_tb --cache $(SCAN_DIR)/cache \
	    +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/scan.log 2>&1; \
	status=$$?; \
	grep -E '^chain [0-9]+: [0-9]+ (flip-flops|of)|^SCAN' $(SCAN_DIR)/scan.log; \
	echo "scan-sim: exit $$status after $$(($$(date +%s) - start)) s, see $(SCAN_DIR)/scan.log"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SCAN_DIR)/scan.log)" = "SCAN PASS"

# control outputs in four states after reset, RTL and the synthesized netlist from unknown registers
XCHECK_DIR := $(CHECK_DIR)/xcheck
xcheck_files_rtl := macros/fakeram_32x46.sv macros/fakeregfile_32x46.sv sim/cells/ICGx2_ASAP7_75t_L.sv $(DESIGN_FILES)
xcheck_files_gates := $(SIM_CELLS) $(SYNTH_NETLIST)

xcheck: xcheck-rtl xcheck-gates

xcheck-rtl: $(DESIGN_FILES)
xcheck-gates: $(CELL_MODELS)

xcheck-rtl xcheck-gates: xcheck-%: tb/xcheck_tb.sv
	@for file in $(xcheck_files_$*); do test -f $$file || { echo "xcheck $*: no $$file"; exit 1; }; done
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(xcheck_files_$*) tb/xcheck_tb.sv > $(XCHECK_DIR)/$*.f
	@start=$$(date +%s); \
	$(CHECK_SIM) -f $(XCHECK_DIR)/$*.f --top xcheck_tb --cache $(XCHECK_DIR)/cache > $(XCHECK_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'cycles checked|^XCHECK' $(XCHECK_DIR)/$*.log | head -n 12; \
	echo "xcheck $*: exit $$status after $$(($$(date +%s) - start)) s, see $(XCHECK_DIR)/$*.log"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(XCHECK_DIR)/$*.log)" = "XCHECK PASS"

# threshold mix of the final layout
vt-share: scripts/vt_share.py
	@test -f $(VT_DESIGN) || { echo "no final layout $(VT_DESIGN)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/vt_share.py $(VT_DESIGN) --limit $(VT_SHARE_LIMIT) > $(CHECK_DIR)/vt_share.log; \
	status=$$?; \
	cat $(CHECK_DIR)/vt_share.log; \
	exit $$status
