# Layout stages of weaver_tldl. The router command (PNR) and its thread
# count come from the tool include. OUT_DIR and GRADE come from the
# Makefile: a speed grade has its own folder and functional constraints.

PNR_THREADS ?= 8
OUT_DIR ?= build
PNR_DIR := $(OUT_DIR)/pnr
FLOW_DIR := flow
NETLIST ?= $(SYNTH_NETLIST)
SDC_FILE ?= constraints/func$(if $(GRADE),_$(GRADE)).sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
PICTURE ?= openroad
PYTHON_EXE ?= python3

PNR_ENV = FLOW_DIR=$(FLOW_DIR) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
  NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)"

FLOW_LIB := $(FLOW_DIR)/lib/stage.tcl $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan.tcl \
  $(FLOW_DIR)/lib/clock.tcl $(FLOW_DIR)/lib/report.tcl $(FLOW_DIR)/lib/mesh.tcl $(FLOW_DIR)/lib/gates.tcl \
  $(FLOW_DIR)/lib/shift.tcl
# A grade's functional constraints read the block's own, so both count
CONSTRAINTS := $(sort $(SDC_FILE) constraints/func.sdc $(SHIFT_SDC_FILE)) $(wildcard constraints/*.tcl)
FLOORPLAN_INPUTS := $(NETLIST) $(CONSTRAINTS) $(FLOW_LIB) \
  $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/floorplan.tcl $(FLOW_DIR)/weaver_tldl/grid.tcl
PLACE_INPUTS := $(PNR_DIR)/floorplan.odb $(CONSTRAINTS) $(FLOW_LIB) \
  $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/place.tcl $(FLOW_DIR)/weaver_tldl/spares.tcl
CTS_INPUTS := $(PNR_DIR)/place.odb $(CONSTRAINTS) $(FLOW_LIB) \
  $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/clock.tcl
ROUTE_INPUTS := $(PNR_DIR)/cts.odb $(CONSTRAINTS) $(FLOW_LIB) \
  $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/route.tcl
ECO_INPUTS := $(PNR_DIR)/route.odb $(CONSTRAINTS) $(FLOW_LIB) \
  $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/eco.tcl
PICTURE_INPUTS := $(PNR_DIR)/place.def $(FLOW_DIR)/lib/picture.tcl

.PHONY: floorplan place cts route eco gds picture pnr_inputs_changed

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb $(PNR_DIR)/place.png
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds
picture: $(PNR_DIR)/place.png $(PNR_DIR)/final.png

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
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_eco = $(ECO_INPUTS)
INPUTS_picture = $(PICTURE_INPUTS)

$(PNR_DIR)/floorplan.sum: $(FLOORPLAN_INPUTS)
$(PNR_DIR)/place.sum: $(PLACE_INPUTS)
$(PNR_DIR)/cts.sum: $(CTS_INPUTS)
$(PNR_DIR)/route.sum: $(ROUTE_INPUTS)
$(PNR_DIR)/eco.sum: $(ECO_INPUTS)
$(PNR_DIR)/picture.sum: $(PICTURE_INPUTS)

ifeq ($(GRADE),)
$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.sum
	$(PNR_ENV) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/floorplan.log; exit 1; }

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.sum
	$(PNR_ENV) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/place.tcl > $(PNR_DIR)/place.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/place.log; exit 1; }

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.sum
	$(PNR_ENV) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/clock.tcl > $(PNR_DIR)/cts.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/cts.log; exit 1; }

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.sum
	$(PNR_ENV) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/route.tcl > $(PNR_DIR)/route.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/route.log; exit 1; }

else
# A speed grade starts from the released block's routed database: its
# threshold stage swaps cells on the failing paths to a faster threshold
# class of the same footprint and writes the grade's route stage, which its
# own ECO stage then repairs. The released layout is built first.
BASE_PNR_DIR := build/pnr
THRESHOLD_INPUTS := $(BASE_PNR_DIR)/route.odb $(foreach corner,SS TT FF,$(BASE_PNR_DIR)/route_$(corner).spef) \
  $(CONSTRAINTS) $(FLOW_LIB) $(FLOW_DIR)/weaver_tldl/setup.tcl $(FLOW_DIR)/weaver_tldl/threshold.tcl
INPUTS_threshold = $(THRESHOLD_INPUTS)

.PHONY: base_route
base_route:
	$(MAKE) --no-print-directory GRADE= route

$(PNR_DIR)/threshold.sum: base_route

floorplan place cts:
	@echo "$@: the speed grade takes these stages from the released layout (make $@ without GRADE)" >&2; exit 1

$(PNR_DIR)/route.odb: $(PNR_DIR)/threshold.sum
	$(PNR_ENV) BASE_PNR_DIR=$(BASE_PNR_DIR) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/threshold.tcl \
	  > $(PNR_DIR)/threshold.log 2>&1 || { tail -40 $(PNR_DIR)/threshold.log; exit 1; }
endif

$(PNR_DIR)/final.odb: $(PNR_DIR)/eco.sum
	$(PNR_ENV) $(PNR) -exit $(FLOW_DIR)/weaver_tldl/eco.tcl > $(PNR_DIR)/eco.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/eco.log; exit 1; }

# GDS: the routed DEF with the cells' layouts. The SRAM macros have no
# layout in the platform and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb $(FLOW_DIR)/lib/merge_gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/lib/merge_gds.py $(PNR_DIR)/final.def $@ --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake(ram|regfile)_.*' \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }

$(PNR_DIR)/floorplan.def: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/place.def: $(PNR_DIR)/place.odb
$(PNR_DIR)/final.def: $(PNR_DIR)/final.odb

$(PNR_DIR)/place.png: $(PNR_DIR)/picture.sum
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) $(PICTURE) -exit $(FLOW_DIR)/lib/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/picture.log; exit 1; }

# The routed picture, from the final DEF
$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb $(FLOW_DIR)/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) PICTURE_STAGE=final $(PICTURE) -exit $(FLOW_DIR)/lib/picture.tcl \
	  > $(PNR_DIR)/picture_final.log 2>&1 || { tail -40 $(PNR_DIR)/picture_final.log; exit 1; }

# Feed points of the chip's bumps for sign-off's static drop, from the routed M9 straps. The
# committed configuration part must be what the generator writes for this layout.
.PHONY: bumps check_bumps
BUMPS_FILE := signoff/$(or $(CONFIG),weaver_tldl).bumps.toml
bumps: $(PNR_DIR)/final.def
	python3 scripts/bump_sources.py $(PNR_DIR)/final.def $(BUMPS_FILE)

check_bumps: $(PNR_DIR)/final.def
	python3 scripts/bump_sources.py $(PNR_DIR)/final.def $(PNR_DIR)/bumps.toml
	cmp $(BUMPS_FILE) $(PNR_DIR)/bumps.toml \
	  || { echo "$(BUMPS_FILE) does not match this layout: run make bumps$(if $(GRADE), GRADE=$(GRADE))" >&2; exit 1; }

# Floorplan and scan targets on the placed design
# A speed grade keeps the released floorplan and placement, so its check reads
# the released placed DEF with the grade's own scan chains.
.PHONY: check_floorplan
ifeq ($(GRADE),)
FLOORPLAN_DEF := $(PNR_DIR)/place.def
check_floorplan: $(FLOORPLAN_DEF)
else
FLOORPLAN_DEF := $(BASE_PNR_DIR)/place.def
check_floorplan: base_route $(PNR_DIR)/final.odb
endif
check_floorplan:
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) --chains $(PNR_DIR)/scan_chains.txt \
	  --settings $(FLOW_DIR)/weaver_tldl/setup.tcl --settings $(FLOW_DIR)/weaver_tldl/floorplan.tcl

# Hand-off views in build/handoff: each mode's timing model at each corner
# comes from a run with that corner alone loaded. A run of each mode at SS
# writes its constraints, the functional one the abstract and netlist too.
HANDOFF_DIR := $(OUT_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/weaver_tldl_$(mode)_$(corner).lib))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/weaver_tldl_$(mode).sdc)
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/weaver_tldl.lef $(HANDOFF_DIR)/weaver_tldl.v
HANDOFF_COPIES := $(HANDOFF_DIR)/weaver_tldl.odb $(HANDOFF_DIR)/weaver_tldl.gds $(HANDOFF_DIR)/weaver_tldl.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/weaver_tldl_$(corner).spef)
HANDOFF_SCRIPT := $(FLOW_DIR)/weaver_tldl/handoff.tcl
HANDOFF_INPUTS := $(PNR_DIR)/final.odb $(HANDOFF_SCRIPT) $(CONSTRAINTS) $(FLOW_DIR)/weaver_tldl/setup.tcl

.PHONY: handoff
handoff: $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_ABSTRACT) $(HANDOFF_COPIES)

$(HANDOFF_DIR):
	mkdir -p $@

$(HANDOFF_DIR)/weaver_tldl_%.lib: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)
	$(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART=model HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  PNR_CORNERS=$(word 2,$(subst _, ,$*)) $(PNR) -exit $(HANDOFF_SCRIPT) \
	  > $(HANDOFF_DIR)/handoff_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/handoff_$*.log; exit 1; }

# $(call handoff_views,MODE): the mode's constraints, and in func the abstract and netlist
define handoff_views
$(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART=views HANDOFF_MODE=$1 PNR_CORNERS=SS \
  $(PNR) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/handoff_$1_views.log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/handoff_$1_views.log; exit 1; }
endef

$(HANDOFF_DIR)/weaver_tldl_func.sdc $(HANDOFF_ABSTRACT) &: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)
	$(call handoff_views,func)

$(HANDOFF_DIR)/weaver_tldl_shift.sdc: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)
	$(call handoff_views,shift)

$(HANDOFF_DIR)/weaver_tldl.odb: $(PNR_DIR)/final.odb | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/weaver_tldl.gds: $(PNR_DIR)/final.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/weaver_tldl.def: $(PNR_DIR)/final.odb | $(HANDOFF_DIR)
	cp $(PNR_DIR)/final.def $@

$(HANDOFF_DIR)/weaver_tldl_%.spef: $(PNR_DIR)/final.odb | $(HANDOFF_DIR)
	cp $(PNR_DIR)/final_$*.spef $@

# Hand-off check, into build/handoff_check: the copies against the routed
# block, each timing view against the block's own timing at its corner in a
# fresh session, and the abstract against the GDS and the chip's grids. The
# views are read as they stand and never rebuilt from here.
HANDOFF_CHECK_DIR := $(OUT_DIR)/handoff_check

.PHONY: check_handoff
check_handoff:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(PNR_ENV) $(PYTHON_EXE) scripts/check_handoff.py all --pnr '$(PNR)' --script $(HANDOFF_SCRIPT) \
	  --pnr-dir $(PNR_DIR) --handoff-dir $(HANDOFF_DIR) --out $(HANDOFF_CHECK_DIR) \
	  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --floorplan $(FLOW_DIR)/weaver_tldl/grid.tcl | tee $(HANDOFF_CHECK_DIR)/summary.txt; \
	  exit $${PIPESTATUS[0]}
