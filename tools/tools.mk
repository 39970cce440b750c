# Tool commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: the script reads its inputs from the environment and writes its
# stages, which the equivalence check takes as hints
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Registers with a load enable: synthesis stops after its word-level optimization and
# writes that design, and the helper groups its registers by clock and enable
ENABLE_RUN = $(SYNTH_TOOL) tools/load_enables.tcl
ENABLE_GROUPS = python3 tools/enable_groups.py

# Layout: one session a stage, each running one script of flow/
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# Layout tool settings that a view session reads before it writes a timing model
LAYOUT_MODEL_SETTINGS := tools/timing_model.tcl

# Versions, for the stage stamps and tools/README.rst
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) --version 2>/dev/null | head -1)
