# Tool invocations for the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

PNR_THREADS ?= 8

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = $(GATESYN) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(SYNTH_DIR) \
	> $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
SYNTH_TOOL_VERSION = $(shell $(GATESYN) --version)

# Equivalence of the synthesized netlist with the RTL. eqcheck refuses a path through the
# build link, so it runs in the real folder, one above the netlist.
EQUIV_COMMAND = cd $(realpath $(BUILD)) && $(EQCHECK) --config $(notdir $(SYNTH_DIR))/equiv.yaml \
	> $(notdir $(SYNTH_DIR))/equiv.out 2>&1 || (tail -5 $(notdir $(SYNTH_DIR))/equiv.out; exit 1)

# Place and route: the layout stages run their scripts as $(PNR) -exit SCRIPT
PNR = $(LAYPNR) -threads $(PNR_THREADS) -no_init

# The tree builder spends skew on setup unless it is bounded. 45 ps leaves
# 15 ps of the 60 ps target for routing and the derates.
PNR_CTS_OPTIONS = -max_skew 45
