# equivalence proofs of the surviving mutants and the control mutant, each patch applied to its own
# copy of rtl/

MUTANT_PROOF_DIR := build/mutant-proofs
MUTANT_CASE_DIR := tests/cases/mutants
MUTANT_PROOF_BUDGET ?= 900
MUTANT_PROOF_THREADS := 4

# units tried for each mutant, smallest first, until one is proved; lanes joined by + are one step
# a whole level is proved inside a wrapper that derives aclk from clk as on the chip (half rate,
# rising edges aligned), because with both clocks free the proof counts no reset ticks and allows
# orders of edges that cannot occur
mutant_units.amberjack_meq_t12_meq_sram_sp_21 := meq_input:TAPS=12 amberjack_meq_t12_half_aclk
mutant_units.amberjack_meq_t12_meq_regs_133 := meq_regs:TAPS=12 amberjack_meq_t12_half_aclk
mutant_units.amberjack_meq_t12_meq_sched_101 := meq_sched:TAPS=12 amberjack_meq_t12_half_aclk
mutant_units.amberjack_meq_t12_meq_lane_176_lane3 := meq_lane:TAPS=12,LANE=3 amberjack_meq_t12_half_aclk
mutant_units.amberjack_meq_t12_meq_lane_176_lane7 := meq_lane:TAPS=12,LANE=7 amberjack_meq_t12_half_aclk
mutant_units.amberjack_meq_meq_pll_86 := meq_pll amberjack_meq_half_aclk:TAPS=10
mutant_lanes_taps10 := $(subst $() ,+,$(foreach lane,0 1 2 3 4 5 6 7 8 9,meq_lane:TAPS=10,LANE=$(lane)))
mutant_units.amberjack_meq_meq_lane_133 := $(mutant_lanes_taps10) amberjack_meq_half_aclk:TAPS=10
mutant_units.amberjack_meq_meq_lane_159 := $(mutant_lanes_taps10) amberjack_meq_half_aclk:TAPS=10
mutant_units.amberjack_meq_meq_lane_162 := $(mutant_lanes_taps10) amberjack_meq_half_aclk:TAPS=10
# the survivors of amberjack_meq as the sign-off mutation check names them, each in one instance;
# meq_pll has no instance parameter in the clean RTL, so the first of them is proved at the level only
mutant_units.amberjack_meq_meq_pll_86_pll1_gate5 := amberjack_meq_half_aclk:TAPS=10
mutant_units.amberjack_meq_meq_lane_162_lane1 := meq_lane:TAPS=10,LANE=1 amberjack_meq_half_aclk:TAPS=10
mutant_units.amberjack_meq_meq_lane_159_lane3_load2 := meq_lane:TAPS=10,LANE=3 amberjack_meq_half_aclk:TAPS=10
mutant_units.amberjack_meq_meq_lane_133_lane8_gate1 := meq_lane:TAPS=10,LANE=8 amberjack_meq_half_aclk:TAPS=10

# the control is killed by the testbench, so its proof must fail
MUTANT_CONTROLS := amberjack_meq_t12_meq_regs_220
mutant_units.amberjack_meq_t12_meq_regs_220 := meq_regs:TAPS=12

MUTANT_NAMES := $(basename $(notdir $(wildcard $(MUTANT_CASE_DIR)/*.patch)))
mutant_unlisted := $(strip $(foreach name,$(MUTANT_NAMES),$(if $(mutant_units.$(name)),,$(name))))
mutant_all_units := $(sort $(foreach name,$(MUTANT_NAMES),$(subst +, ,$(mutant_units.$(name)))))
MUTANT_PROOF := python3 tools/mutant_proof.py --out $(MUTANT_PROOF_DIR) --cases $(MUTANT_CASE_DIR) \
    --threads $(MUTANT_PROOF_THREADS) --budget $(MUTANT_PROOF_BUDGET)

.PHONY: mutant-proofs

# every unit is first proved clean against its own reference; the target fails on a crash, on a
# clean unit that is not proved and on a control that is not found to differ, while an undecided
# mutant is only reported
mutant-proofs: tools/mutant_proof.py tools/mutant_synth.tcl
	@test -n "$(MUTANT_NAMES)" || { echo "no patches in $(MUTANT_CASE_DIR)"; exit 1; }
	@test -z "$(mutant_unlisted)" || { echo "no units listed for $(mutant_unlisted)"; exit 1; }
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(foreach unit,$(mutant_all_units),$(MUTANT_PROOF) reference --unit '$(unit)';)
	@$(foreach name,$(MUTANT_NAMES),$(MUTANT_PROOF) mutant --name $(name) \
	    --patch $(MUTANT_CASE_DIR)/$(name).patch --units '$(mutant_units.$(name))';)
	@$(MUTANT_PROOF) summary --names $(MUTANT_NAMES) --controls $(MUTANT_CONTROLS) --units $(mutant_all_units)
