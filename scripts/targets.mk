# Targets that sign-off doesn't measure, on one layout stage (make targets STAGE=cts)

STAGE ?= final
TARGETS_DIR := $(OUT_DIR)/targets
TARGETS_THREADS ?= 4
TARGETS_DEF = $(PNR_DIR)/$(STAGE).def
TARGETS_CORNERS := SS TT FF

# Parasitics: one SPEF for every corner, or one per corner (STAGE_SS.spef and
# so on); without them the checks take the placement estimate
TARGETS_SPEF ?= $(or $(wildcard $(PNR_DIR)/$(STAGE).spef),\
  $(foreach corner,$(TARGETS_CORNERS),$(addprefix $(corner)=,$(wildcard $(PNR_DIR)/$(STAGE)_$(corner).spef))))
# Each mode's constraints: a speed grade's functional ones are its own
TARGETS_TIMING = --threads $(TARGETS_THREADS) --log-dir $(TARGETS_DIR) $(addprefix --spef ,$(TARGETS_SPEF)) \
  --sdc func=$(SDC_FILE) --sdc shift=$(SHIFT_SDC_FILE)

.PHONY: targets
# Every check writes its report even when another one misses, and the target
# fails at the end if any did. The stage is read as it stands and is never
# rebuilt from here.
targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	python3 scripts/check_hold.py $(TARGETS_DEF) $(TARGETS_TIMING) > $(TARGETS_DIR)/hold.txt || status=1; \
	python3 scripts/check_cells.py $(TARGETS_DEF) > $(TARGETS_DIR)/cells.txt || status=1; \
	python3 scripts/check_clocks.py $(TARGETS_DEF) $(TARGETS_TIMING) > $(TARGETS_DIR)/clocks.txt || status=1; \
	for check in hold cells clocks; do \
	  grep -h '^MISS' $(TARGETS_DIR)/$$check.txt; \
	  echo "$$check ($(STAGE)): $$(tail -n 1 $(TARGETS_DIR)/$$check.txt)"; \
	done; \
	exit $$status
