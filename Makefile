# Weaver-TLDL build
#
# Each stage is redone when the content of its inputs changes, not their dates: a stage's
# inputs.sha256 holds the checksums of its inputs and the tool's version, and is rewritten only
# when they differ from the last run.

SHELL := /bin/bash
.DELETE_ON_ERROR:

TOP := weaver_tldl

# Installed flow platforms and the Python with KLayout, where the environment doesn't name them
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

BUILD := build
SYNTH_DIR := $(BUILD)/synth

# Speed grade: empty for the released block (1.35 GHz core clock), 1500 for the 1.5 GHz grade.
# A grade has its own sign-off configuration, constraints and build folder, and shares the
# released block's netlist and its layout up to routing:
#   make signoff GRADE=1500
GRADE ?=
CONFIG := $(TOP)$(if $(GRADE),_$(GRADE))
OUT_DIR := $(BUILD)$(if $(GRADE),/$(CONFIG))
ifneq ($(filter-out 1500,$(GRADE)),)
$(error GRADE=$(GRADE): give 1500 for the speed grade, or nothing for the released block)
endif

include tools/flow.mk

.PHONY: all synth equiv early signoff ci ci_flow FORCE
all: synth

# $(call update_stamp,STAMP,FILES,WORDS): the checksums of FILES and WORDS into STAMP, if they changed
define update_stamp
@mkdir -p $(dir $1)
@{ sha256sum $2 && echo '$3'; } > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# Synthesis
RTL_FILES := rtl/weaver_pkg.sv $(filter-out rtl/weaver_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINT_FILES := constraints/func.sdc constraints/ports.tcl constraints/derates.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/flow.mk $(RTL_FILES) $(CONSTRAINT_FILES)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call update_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_TOOL_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_COMMAND)
	cat $(SYNTH_DIR)/vt.txt
	python3 scripts/clock_gate_report.py $(SYNTH_DIR)/$(TOP).v > $(SYNTH_DIR)/gates.txt \
	  || { cat $(SYNTH_DIR)/gates.txt; rm -f $(SYNTH_DIR)/$(TOP).v; exit 1; }
	tail -n 2 $(SYNTH_DIR)/gates.txt

synth: $(SYNTH_NETLIST)

equiv: $(SYNTH_NETLIST)
	$(EQUIV_COMMAND)
	tail -1 $(SYNTH_DIR)/equiv.out

# Layout, protocol models and simulation come from their own includes
include $(wildcard flow/flow.mk model/model.mk tools/sim.mk tools/equiv.mk scripts/targets.mk)

# Without its include a target fails, rather than passing for the folder model/
.PHONY: floorplan place model sim
ifeq ($(wildcard flow/flow.mk),)
floorplan place:
	@echo "$@: flow/flow.mk is missing" >&2; exit 1
endif
ifeq ($(wildcard model/model.mk),)
model:
	@echo "$@: model/model.mk is missing" >&2; exit 1
endif
ifeq ($(wildcard tools/sim.mk),)
sim:
	@echo "$@: tools/sim.mk is missing" >&2; exit 1
endif

# Continuous integration: the checks of scripts/ci.sh, and the layout through the routed ECO
ci:
	scripts/ci.sh

ci_flow: eco equiv

# Small copies of the layout pictures for runs/ and the README
# (a speed grade has the released placement, so only its routed picture)
.PHONY: records
ifeq ($(GRADE),)
records: $(PNR_DIR)/place.png $(PNR_DIR)/final.png
	convert $(PNR_DIR)/place.png -resize 800x -colors 64 runs/place.png
	convert $(PNR_DIR)/final.png -resize 800x -colors 64 runs/final.png
else
records: $(PNR_DIR)/final.png
	convert $(PNR_DIR)/final.png -resize 800x -colors 64 runs/$(CONFIG)_final.png
endif

# Sign-off
early: $(SYNTH_NETLIST)
	signoff run signoff/$(CONFIG).toml --early $(SYNTH_NETLIST) --out $(OUT_DIR)/signoff_early_synth

# The whole sign-off on a build of every stage, then the project's own checks of the targets that
# the command doesn't measure. Every part runs, and the target fails if any failed.
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv.
SIGNOFF_OPTIONS ?=
signoff: eco gds handoff
	@status=0; \
	$(MAKE) --no-print-directory check_bumps || status=1; \
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_OPTIONS) --out $(OUT_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory targets STAGE=final || status=1; \
	$(MAKE) --no-print-directory check_floorplan || status=1; \
	$(MAKE) --no-print-directory check_handoff || status=1; \
	$(MAKE) --no-print-directory scan_shift NETLIST=$(PNR_DIR)/final.v SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  CHECK_DIR=$(OUT_DIR)/sim_checks || status=1; \
	$(MAKE) --no-print-directory reset_x || status=1; \
	exit $$status

FORCE:
