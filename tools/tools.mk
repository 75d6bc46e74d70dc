# synthesis and layout commands of the flow
SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit -no_splash -threads 8

# a new tool version reruns every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1); $(shell laypnr --version 2>&1 | head -n 1)

# placement and repairs price the power of the workload run's activity
STEP_HOOKS := tools/power_test.tcl
export STEP_HOOKS
