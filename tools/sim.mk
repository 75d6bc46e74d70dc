BENCH_TOP := amberjack_meq_tb
BENCH_PERIOD ?= 0.6667

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
SIM_MODELS := macros/fakeram_32x46.sv macros/fakeregfile_32x46.sv sim/cells/ICGx2_ASAP7_75t_L.sv
BENCH_FILES := $(SIM_MODELS) $(RTL_FILES) tb/amberjack_meq_tb.sv

# a run named test-seed passes +test and +seed, as the sign-off list does
BENCH_RUNS := workload gaps-1 gaps-2 registers events valid core_reset axi_reset idle_reset readback sweep stress
bench_args = +test=$(word 1,$(subst -, ,$1)) $(addprefix +seed=,$(word 2,$(subst -, ,$1)))

.PHONY: bench bench-taps $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_DIR)/files.f: $(BENCH_FILES) | $(BENCH_DIR)/
	printf '%s\n' $(BENCH_FILES) > $@

$(BENCH_DIR)/:
	mkdir -p $@

bench: $(BENCH_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/files.f
	@start=$$(date +%s%N); \
	poppy sim -f $< --top $(BENCH_TOP) -D MEQ_DUT=$(TOP) --threads 4 --build-threads 4 --cache $(BENCH_DIR)/cache \
	  $(call bench_args,$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	time_ms=$$((($$(date +%s%N) - start) / 1000000)); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/$*.log)" = "BENCH PASS" ]; then \
	  echo "$* PASS $$time_ms ms"; \
	else \
	  echo "$* FAIL $$time_ms ms, see $(BENCH_DIR)/$*.log"; grep -m 3 -E 'BENCH FAIL|ERROR' $(BENCH_DIR)/$*.log; exit 1; \
	fi

# the workload run's port activity, by which the layout steps price power; its content, not its
# date, reruns them
ACTIVITY_DIR := $(LEVEL_DIR)/activity
ACTIVITY_VCD := $(ACTIVITY_DIR)/workload.vcd
export ACTIVITY_VCD
ACTIVITY_CASES := $(wildcard tests/cases/taps*/workload/*)
$(ACTIVITY_VCD): $(BENCH_FILES) $(ACTIVITY_CASES)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $(@D)/files.f
	poppy sim -f $(@D)/files.f --top $(BENCH_TOP) -D MEQ_DUT=$(TOP) --threads 4 --build-threads 4 \
	  --cache $(@D)/cache +test=workload +period_ns=$(BENCH_PERIOD) -vcd $@.part > $(@D)/workload.log 2>&1
	@test "$$(tail -n 1 $(@D)/workload.log)" = "BENCH PASS" || { echo "workload run failed: $(@D)/workload.log"; exit 1; }
	mv $@.part $@

# the reset testbench: resets around AXI accesses and the first access after each reset
RESET_BENCH_TOP := amberjack_meq_reset_tb
RESET_BENCH_RUNS := pulse_high pulse_period pulse_stopped axi_release core_fall core_release core_pulse
RESET_BENCH_FILES := $(SIM_MODELS) $(RTL_FILES) tb/amberjack_meq_reset_tb.sv

.PHONY: reset-bench

$(BENCH_DIR)/reset-files.f: $(RESET_BENCH_FILES) | $(BENCH_DIR)/
	printf '%s\n' $(RESET_BENCH_FILES) > $@

reset-bench: $(BENCH_DIR)/reset-files.f
	@failed=0; \
	for run in $(RESET_BENCH_RUNS); do \
	  log=$(BENCH_DIR)/reset-$$run.log; \
	  poppy sim -f $< --top $(RESET_BENCH_TOP) -D MEQ_DUT=$(TOP) --threads 4 --build-threads 4 \
	    --cache $(BENCH_DIR)/cache-reset +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "reset $$run PASS"; \
	  else echo "reset $$run FAIL, see $$log"; grep -m 3 -E 'BENCH FAIL|ERROR' $$log; failed=$$((failed + 1)); fi; \
	done; \
	echo "reset-bench $(LEVEL): $$failed of $(words $(RESET_BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# the restart testbench: a core reset in mid-traffic against a block fresh from power-up
RESTART_BENCH_TOP := amberjack_meq_restart_tb
RESTART_BENCH_RUNS := mid_traffic pending
RESTART_BENCH_FILES := $(SIM_MODELS) $(RTL_FILES) tb/amberjack_meq_restart_tb.sv

.PHONY: restart-bench

$(BENCH_DIR)/restart-files.f: $(RESTART_BENCH_FILES) | $(BENCH_DIR)/
	printf '%s\n' $(RESTART_BENCH_FILES) > $@

restart-bench: $(BENCH_DIR)/restart-files.f
	@failed=0; \
	for run in $(RESTART_BENCH_RUNS); do \
	  log=$(BENCH_DIR)/restart-$$run.log; \
	  poppy sim -f $< --top $(RESTART_BENCH_TOP) -D MEQ_DUT=$(TOP) --threads 4 --build-threads 4 \
	    --cache $(BENCH_DIR)/cache-restart +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "restart $$run PASS"; \
	  else echo "restart $$run FAIL, see $$log"; grep -m 3 -E 'BENCH FAIL|ERROR' $$log; failed=$$((failed + 1)); fi; \
	done; \
	echo "restart-bench $(LEVEL): $$failed of $(words $(RESTART_BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# the same testbench with the design at other tap counts, outside the signed-off runs
OTHER_TAPS := 7 16
OTHER_TAPS_RUNS := workload events valid sweep stress
bench-taps: $(BENCH_DIR)/files.f
	@failed=0; \
	for taps in $(OTHER_TAPS); do \
	  for run in $(OTHER_TAPS_RUNS); do \
	    log=$(BENCH_DIR)/taps$$taps-$$run.log; \
	    poppy sim -f $< tb/taps_override.sv --top $(BENCH_TOP) --top taps_override -D TAPS_OVERRIDE=$$taps \
	      --threads 4 --build-threads 4 --cache $(BENCH_DIR)/cache-taps$$taps \
	      +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "TAPS=$$taps $$run PASS"; \
	    else echo "TAPS=$$taps $$run FAIL, see $$log"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "bench-taps: $$failed runs failed"; \
	test $$failed -eq 0

# the register file alone, with SYMBOLS counted past bit 19; REGS_BENCH_RTL takes another copy of
# the register file in its place, such as a mutant
REGS_BENCH_DIR := $(LEVEL_DIR)/regs-bench
REGS_BENCH_RTL ?= rtl/meq_regs.sv
REGS_BENCH_GATES := rtl/meq_icg.sv sim/cells/ICGx2_ASAP7_75t_L.sv
REGS_BENCH_LOG := $(REGS_BENCH_DIR)/regs.log

# a derivative sets TAPS in its wrapper
REGS_BENCH_TAPS := $(if $(filter -,$(TAPS)),$(shell sed -n 's/^ *\.TAPS(\([0-9]*\)).*/\1/p' $(SYNTH_EXTRA_RTL)),$(TAPS))

.PHONY: regs-bench

regs-bench: $(REGS_BENCH_RTL) $(REGS_BENCH_GATES) tb/meq_regs_tb.sv
	@test -n "$(REGS_BENCH_TAPS)" || { echo "regs-bench: no TAPS for $(LEVEL)"; exit 1; }
	@mkdir -p $(REGS_BENCH_DIR)
	@start=$$(date +%s%N); \
	poppy sim $^ --top meq_regs_tb -G TAPS=$(REGS_BENCH_TAPS) --timescale 1ns/1ps --threads 2 --build-threads 2 \
	  --cache $(REGS_BENCH_DIR)/cache > $(REGS_BENCH_LOG) 2>&1; \
	status=$$?; \
	time_ms=$$((($$(date +%s%N) - start) / 1000000)); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(REGS_BENCH_LOG))" = "REGS PASS" ]; then \
	  echo "regs-bench $(LEVEL) TAPS=$(REGS_BENCH_TAPS) $(REGS_BENCH_RTL): PASS $$time_ms ms"; \
	else \
	  echo "regs-bench $(LEVEL) TAPS=$(REGS_BENCH_TAPS) $(REGS_BENCH_RTL): FAIL exit $$status after $$time_ms ms," \
	    "see $(REGS_BENCH_LOG)"; \
	  tail -n 1 $(REGS_BENCH_LOG); grep -m 1 '^ERROR' $(REGS_BENCH_LOG); \
	  exit 1; \
	fi
