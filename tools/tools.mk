# synthesis and layout commands of the flow
SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit -no_splash -threads 8

# a new tool version reruns every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1); $(shell laypnr --version 2>&1 | head -n 1)
