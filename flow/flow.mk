# Layout stages of weaver_tldl. The router command (PNR) and its thread
# count come from the tool include.

PNR_THREADS ?= 8
PNR_DIR := build/pnr
FLOW_DIR := flow
NETLIST ?= build/synth/weaver_tldl.v
SDC_FILE ?= constraints/func.sdc
PICTURE ?= openroad

PNR_ENV = FLOW_DIR=$(FLOW_DIR) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
  NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)"

FLOW_LIB := $(FLOW_DIR)/lib/stage.tcl $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan.tcl \
  $(FLOW_DIR)/lib/clock.tcl
CONSTRAINTS := $(SDC_FILE) $(wildcard constraints/*.tcl)
FLOORPLAN_INPUTS := $(NETLIST) $(CONSTRAINTS) $(FLOW_LIB) \
  $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/floorplan.tcl
PLACE_INPUTS := $(PNR_DIR)/floorplan.odb $(CONSTRAINTS) $(FLOW_LIB) \
  $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/place.tcl
CTS_INPUTS := $(PNR_DIR)/place.odb $(CONSTRAINTS) $(FLOW_LIB) \
  $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/clock.tcl
PICTURE_INPUTS := $(PNR_DIR)/place.def $(FLOW_DIR)/lib/picture.tcl

.PHONY: floorplan place cts picture pnr_inputs_changed

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb $(PNR_DIR)/place.png
cts: $(PNR_DIR)/cts.odb
picture: $(PNR_DIR)/place.png

$(PNR_DIR):
	mkdir -p $@

# A stage reruns when the checksum of its inputs or its options change, not
# their dates. Each stamp is rewritten only when its content differs.
$(PNR_DIR)/%.sum: pnr_inputs_changed | $(PNR_DIR)
	@{ sha256sum $(INPUTS_$*) && echo '$(OPTIONS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
OPTIONS_cts = $(PNR_CTS_OPTIONS)
INPUTS_picture = $(PICTURE_INPUTS)

$(PNR_DIR)/floorplan.sum: $(FLOORPLAN_INPUTS)
$(PNR_DIR)/place.sum: $(PLACE_INPUTS)
$(PNR_DIR)/cts.sum: $(CTS_INPUTS)
$(PNR_DIR)/picture.sum: $(PICTURE_INPUTS)

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.sum
	$(PNR_ENV) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/floorplan.log; exit 1; }

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.sum
	$(PNR_ENV) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/place.tcl > $(PNR_DIR)/place.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/place.log; exit 1; }

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.sum
	$(PNR_ENV) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/clock.tcl > $(PNR_DIR)/cts.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/cts.log; exit 1; }

$(PNR_DIR)/floorplan.def: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/place.def: $(PNR_DIR)/place.odb

$(PNR_DIR)/place.png: $(PNR_DIR)/picture.sum
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) $(PICTURE) -exit $(FLOW_DIR)/lib/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/picture.log; exit 1; }

# Floorplan and scan targets on the placed design
.PHONY: check_floorplan
check_floorplan: $(PNR_DIR)/place.def
	python3 scripts/check_floorplan.py $(PNR_DIR)/place.def \
	  --settings $(FLOW_DIR)/weaver_tldl/setup.tcl --settings $(FLOW_DIR)/weaver_tldl/floorplan.tcl
