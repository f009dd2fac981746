# Testbench runs in Poppy and Verilator
#   make sim                 every run with every seed of SIM_SEEDS, in each tool of SIM_TOOLS
#   make sim-workload        one run, with SIM_SEED
#   make sim SIM_TOOLS=poppy SIM_SEEDS="7 8"
#   make sim-mixed SIM_SEED=7

SIM_DIR ?= build/sim
SIM_TOOLS ?= verilator poppy
SIM_SEED ?= 1
SIM_SEEDS ?= 1 2 3 4 5
SIM_PERIOD_NS ?= 0.7407

SIM_TESTS := workload resets crc_errors xlate credits registers skew mixed slow_ack burst4 training leave_down retrain
SIM_TESTS += replay_full replay_rows replay_repeat error_counts

# Runs that chain several of the tests above, as sign-off's list has them
SIM_SEQUENCES := link_training replay_errors

# Tests that run again on the design built with two slots a control flit
SIM_TWO_SLOT_TESTS := replay_full replay_repeat

# The RTL's clock gates hold the kit's gate cell, whose model is written from the kit's own
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_DIR)/cells/gate_cells.v
SIM_RTL := rtl/weaver_pkg.sv $(filter-out rtl/weaver_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(SIM_CELLS)
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_BENCH := tb/bench_pkg.sv tb/host_link_model.sv tb/afu_model.sv tb/cfg_driver.sv tb/weaver_tldl_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_PLUSARGS = +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS)

# A run passes when its last line, ahead of Verilator's closing report, is BENCH PASS
define sim_verdict
	@if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
	  echo "PASS $(2)"; else echo "FAIL $(2) (see $(1))"; exit 1; fi
endef

.PHONY: sim $(addprefix sim-,$(SIM_TESTS) $(SIM_SEQUENCES))

sim:
	@failed=0; \
	for seed in $(SIM_SEEDS); do \
	  for test in $(SIM_TESTS) $(SIM_SEQUENCES); do \
	    $(MAKE) --no-print-directory sim-$$test SIM_SEED=$$seed || failed=1; \
	  done; \
	  for test in $(SIM_TWO_SLOT_TESTS); do \
	    $(MAKE) --no-print-directory sim-two-slots-$$test SIM_SEED=$$seed || failed=1; \
	  done; \
	done; \
	exit $$failed

$(SIM_CELLS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py $(CELL_MODEL_DIR) $@ --only 'ICG*'

$(SIM_DIR)/files.f: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_SOURCES) > $@

$(SIM_DIR)/verilator/Vweaver_tldl_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module weaver_tldl_tb -Mdir $(SIM_DIR)/verilator $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1

$(addprefix sim-,$(SIM_TESTS) $(SIM_SEQUENCES)): sim-%: $(SIM_DIR)/files.f $(if $(filter verilator,$(SIM_TOOLS)),$(SIM_DIR)/verilator/Vweaver_tldl_tb)
ifneq ($(filter verilator,$(SIM_TOOLS)),)
	-$(SIM_DIR)/verilator/Vweaver_tldl_tb $(SIM_PLUSARGS) > $(SIM_DIR)/$*.$(SIM_SEED).verilator.log 2>&1
	$(call sim_verdict,$(SIM_DIR)/$*.$(SIM_SEED).verilator.log,$* seed $(SIM_SEED) verilator)
endif
ifneq ($(filter poppy,$(SIM_TOOLS)),)
	-poppy sim -f $(SIM_DIR)/files.f --top weaver_tldl_tb --seed $(SIM_SEED) --build-threads 4 \
	  $(SIM_PLUSARGS) > $(SIM_DIR)/$*.$(SIM_SEED).poppy.log 2>&1
	$(call sim_verdict,$(SIM_DIR)/$*.$(SIM_SEED).poppy.log,$* seed $(SIM_SEED) poppy)
endif

SIM_TWO_SLOTS := $(SIM_DIR)/verilator_slots2/Vweaver_tldl_tb

$(SIM_TWO_SLOTS): $(SIM_SOURCES)
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DTWO_SLOTS_PER_FLIT \
	  --top-module weaver_tldl_tb -Mdir $(dir $@) $(SIM_SOURCES) > $(dir $@)build.log 2>&1

.PHONY: $(addprefix sim-two-slots-,$(SIM_TWO_SLOT_TESTS))

$(addprefix sim-two-slots-,$(SIM_TWO_SLOT_TESTS)): sim-two-slots-%: $(SIM_DIR)/files.f $(if $(filter verilator,$(SIM_TOOLS)),$(SIM_TWO_SLOTS))
ifneq ($(filter verilator,$(SIM_TOOLS)),)
	-$(SIM_TWO_SLOTS) $(SIM_PLUSARGS) > $(SIM_DIR)/$*.slots2.$(SIM_SEED).verilator.log 2>&1
	$(call sim_verdict,$(SIM_DIR)/$*.slots2.$(SIM_SEED).verilator.log,$* seed $(SIM_SEED) two slots verilator)
endif
ifneq ($(filter poppy,$(SIM_TOOLS)),)
	-poppy sim -f $(SIM_DIR)/files.f --top weaver_tldl_tb -D TWO_SLOTS_PER_FLIT --seed $(SIM_SEED) --build-threads 4 \
	  $(SIM_PLUSARGS) > $(SIM_DIR)/$*.slots2.$(SIM_SEED).poppy.log 2>&1
	$(call sim_verdict,$(SIM_DIR)/$*.slots2.$(SIM_SEED).poppy.log,$* seed $(SIM_SEED) two slots poppy)
endif

# Random start: Verilator gives every variable a random value before the first edge, and the
# reset test must pass from there with the design's assertions live
#   make sim-random-start SIM_RANDOM_SEEDS="1 2 3"
SIM_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
SIM_RANDOM_BINARY := $(SIM_DIR)/verilator_random/Vweaver_tldl_tb

$(SIM_RANDOM_BINARY): $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator_random
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique \
	  --top-module weaver_tldl_tb -Mdir $(SIM_DIR)/verilator_random $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator_random/build.log 2>&1

.PHONY: sim-random-start
sim-random-start: $(SIM_RANDOM_BINARY)
	@failed=0; \
	for seed in $(SIM_RANDOM_SEEDS); do \
	  log=$(SIM_DIR)/resets.random$$seed.verilator.log; \
	  $(SIM_RANDOM_BINARY) +test=resets +seed=$$seed +period_ns=$(SIM_PERIOD_NS) \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS resets random start $$seed"; else echo "FAIL resets random start $$seed (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# Four-state reset check and scan shift check
#   make reset_x                                  the RTL
#   make reset_x RESET_X_NETLIST=build/synth/weaver_tldl.v
#   make reset_x RESET_X_PLUSARGS=+unapplied_reset=reg_rst_n    must fail
#   make scan_shift NETLIST=build/pnr/STAGE.v [SCAN_CHAINS=build/pnr/scan_chains.txt]

POPPY ?= poppy
CHECK_DIR ?= build/sim_checks
CHECK_THREADS ?= 4
SCAN_CHAINS ?= build/pnr/scan_chains.txt
RESET_X_NETLIST ?=
RESET_X_PLUSARGS ?=

CHECK_SIM = $(POPPY) sim --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# A netlist is simulated with the kit's cell models in every threshold-voltage flavour, without
# their timing, and with 10 ps on flop and latch outputs so that the clock trees cannot race them.
define cell_models
	python3 scripts/cell_models.py $(CELL_MODEL_DIR) $(1) --netlist $(2) --output-delay 0.01
endef

# A run passes only when the simulator exits 0 and the log ends in BENCH PASS
define check_verdict
	@if [ "$$(cat $(1).status)" = 0 ] && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]; then \
	  echo "PASS $(2)"; else echo "FAIL $(2) (exit $$(cat $(1).status), see $(1))"; exit 1; fi
endef

.PHONY: reset_x scan_shift

RESET_X_DIR = $(CHECK_DIR)/reset_x$(if $(RESET_X_NETLIST),_$(basename $(notdir $(RESET_X_NETLIST))))

reset_x: $(if $(RESET_X_NETLIST),,$(SIM_CELLS))
	@mkdir -p $(RESET_X_DIR)
ifneq ($(RESET_X_NETLIST),)
	$(call cell_models,$(RESET_X_DIR)/cells.v,$(RESET_X_NETLIST))
	@printf '%s\n' $(RESET_X_DIR)/cells.v $(SIM_MODELS) $(RESET_X_NETLIST) tb/reset_x_tb.sv > $(RESET_X_DIR)/files.f
else
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) tb/reset_x_tb.sv > $(RESET_X_DIR)/files.f
endif
	status=0; $(CHECK_SIM) -f $(RESET_X_DIR)/files.f --top reset_x_tb $(if $(RESET_X_NETLIST),-nospecify) \
	  $(RESET_X_PLUSARGS) > $(RESET_X_DIR)/reset_x.log 2>&1 || status=$$?; echo $$status > $(RESET_X_DIR)/reset_x.log.status
	$(call check_verdict,$(RESET_X_DIR)/reset_x.log,reset_x $(or $(RESET_X_NETLIST),RTL) $(RESET_X_PLUSARGS))

# The netlist must be named on the command line, since the layout's own NETLIST defaults to
# the synthesized one, which has no chains.
SCAN_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
SCAN_DIR = $(CHECK_DIR)/scan_shift_$(basename $(notdir $(SCAN_NETLIST)))

scan_shift:
	@if [ -z "$(SCAN_NETLIST)" ]; then echo "scan_shift: give the layout netlist, as NETLIST=build/pnr/STAGE.v" >&2; exit 1; fi
	@mkdir -p $(SCAN_DIR)
	$(call cell_models,$(SCAN_DIR)/cells.v,$(SCAN_NETLIST))
	python3 scripts/scan_chain_include.py $(SCAN_CHAINS) $(SCAN_NETLIST) --models $(SCAN_DIR)/cells.v \
	  --output $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/chains.log 2>&1 || { tail -5 $(SCAN_DIR)/chains.log; exit 1; }
	@tail -n 1 $(SCAN_DIR)/chains.log
	@printf '%s\n' $(SCAN_DIR)/cells.v $(SIM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	status=0; $(CHECK_SIM) -f $(SCAN_DIR)/files.f +incdir+$(SCAN_DIR) --top scan_shift_tb -nospecify \
	  > $(SCAN_DIR)/scan_shift.log 2>&1 || status=$$?; echo $$status > $(SCAN_DIR)/scan_shift.log.status
	$(call check_verdict,$(SCAN_DIR)/scan_shift.log,scan_shift $(SCAN_NETLIST))

# Crossing runs: every test with the synchronizer model that delays a changed bit by one edge at
# random, on the clock periods and phases that scripts/inject_clocks.py draws from each seed
#   make sim-inject INJECT_SEEDS="1 2 3" INJECT_PERCENT=50
#   make sim-inject-binary      must see a run fail, with a pointer crossing that is not Gray coded
INJECT_SEEDS ?= 1 2 3
INJECT_PERCENT ?= 50
INJECT_MODEL := tb/inject/inject_pkg.sv tb/inject/sync_2ff.sv
INJECT_SOURCES := $(INJECT_MODEL) $(filter-out rtl/sync_2ff.sv,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH)
INJECT_BINARY_SOURCES := tb/inject/cdc_pointer_binary.sv $(filter-out rtl/cdc_pointer.sv,$(INJECT_SOURCES))

$(SIM_DIR)/verilator_inject/Vweaver_tldl_tb: $(INJECT_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator_inject
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DSYNC_DELAY_MODEL \
	  --top-module weaver_tldl_tb -Mdir $(SIM_DIR)/verilator_inject $(INJECT_SOURCES) \
	  > $(SIM_DIR)/verilator_inject/build.log 2>&1

$(SIM_DIR)/verilator_inject_binary/Vweaver_tldl_tb: $(INJECT_BINARY_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator_inject_binary
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DSYNC_DELAY_MODEL \
	  --top-module weaver_tldl_tb -Mdir $(SIM_DIR)/verilator_inject_binary $(INJECT_BINARY_SOURCES) \
	  > $(SIM_DIR)/verilator_inject_binary/build.log 2>&1

# $(call inject_runs,BINARY,LOG_PREFIX): every test on every seed, one line of verdict a run. The
# model's INJECT lines follow the bench's verdict and are left out of it, as is the closing report.
# A failing run is a listed miss only when it reached the bench's verdict, logged every error it
# counted, and each of its failure lines contains a text that INJECT_MISSES lists for it, each
# such text seen. Anything else fails: an unlisted failure, a hang, a stop without a verdict, or a
# listed run that passes, so that the list follows the design.
INJECT_MISSES := tb/inject/listed_misses.txt

# The list comes first, then the log; prints PASS, MISS, FAIL or STALE and the reason
INJECT_JUDGE = \
  FILENAME == ARGV[1] { \
    if ($$1 == test && $$2 == seed) { \
      if (index(" " keys " ", " " $$3 " ") == 0) keys = keys (keys == "" ? "" : " ") $$3; \
      $$1 = $$2 = $$3 = ""; texts++; text[texts] = substr($$0, 4) \
    } \
    next \
  } \
  /^- / || /^INJECT / { next } \
  { last = $$0 } \
  /^BENCH FAIL watchdog$$/ { hang = 1; next } \
  /^BENCH FAIL [0-9]+ errors$$/ { total = $$3; next } \
  /^BENCH FAIL / || /Assertion failed/ || /%Error/ { \
    failures++; line = $$0; \
    if (sub(/^BENCH FAIL [0-9]+ /, "", line)) logged++; \
    if (first == "") first = line; \
    hit = 0; \
    for (i = 1; i <= texts; i++) if (index(line, text[i])) { hit = 1; seen[i] = 1 } \
    if (!hit) { unlisted++; if (first_unlisted == "") first_unlisted = line } \
  } \
  END { \
    if (last == "BENCH PASS" && failures == 0) { print (texts ? "STALE passes, but is listed as a miss in " list : "PASS"); exit } \
    if (hang) { print "FAIL hang: the watchdog ended the run"; exit } \
    if (last !~ /^BENCH FAIL [0-9]+ errors$$/) { print "FAIL no verdict from the bench, the first failure: " (first == "" ? "none" : first); exit } \
    if (failures == 0 || logged != total) { print "FAIL " total " errors counted and " logged " logged, so the run cannot be judged whole"; exit } \
    if (unlisted) { print "FAIL " unlisted " of " failures " failures not listed, the first: " first_unlisted; exit } \
    for (i = 1; i <= texts; i++) if (!seen[i]) { print "FAIL no failure line contains the listed text: " text[i]; exit } \
    print "MISS " keys ": " failures " failures, each listed, the first: " first \
  }

define inject_runs
	@mkdir -p $(SIM_DIR)/inject; rm -f $(SIM_DIR)/inject/$(2).*; failed=0; \
	if [ ! -f $(INJECT_MISSES) ]; then echo "FAIL $(INJECT_MISSES) is missing, so no run can be judged"; echo 1 > $(SIM_DIR)/inject/$(2).failed; exit 0; fi; \
	for seed in $(INJECT_SEEDS); do \
	  clocks=$$(python3 scripts/inject_clocks.py $$seed); \
	  for test in $(SIM_TESTS); do \
	    log=$(SIM_DIR)/inject/$(2).$$test.$$seed.log; \
	    $(1) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) +inject_percent=$(INJECT_PERCENT) $$clocks > $$log 2>&1; \
	    delayed=$$(grep -o 'INJECT delayed changes: [0-9]* of [0-9]*' $$log | cut -d' ' -f4-6); \
	    verdict=$$(awk -v test=$$test -v seed=$$seed -v list=$(INJECT_MISSES) '$(INJECT_JUDGE)' $(INJECT_MISSES) $$log) \
	      || verdict="FAIL the judgement did not run"; \
	    case "$$verdict" in \
	      PASS) echo "PASS $$test seed $$seed, delayed $$delayed";; \
	      MISS*) echo "MISS $$test seed $$seed, delayed $$delayed: listed as $${verdict#MISS } (see $$log)"; \
	        echo "$$test $$seed" >> $(SIM_DIR)/inject/$(2).listed;; \
	      STALE*) echo "FAIL $$test seed $$seed, delayed $$delayed: $${verdict#STALE }"; failed=1;; \
	      *) echo "FAIL $$test seed $$seed, delayed $$delayed: $${verdict#FAIL } (see $$log)"; failed=1; \
	        echo "$$test $$seed" >> $(SIM_DIR)/inject/$(2).unlisted;; \
	    esac; \
	  done; \
	done; \
	echo $$failed > $(SIM_DIR)/inject/$(2).failed
endef

.PHONY: sim-inject sim-inject-binary

sim-inject: $(SIM_DIR)/verilator_inject/Vweaver_tldl_tb
	$(call inject_runs,$<,gray)
	@exit $$(cat $(SIM_DIR)/inject/gray.failed)

# Passes only when some run that the Gray pointer passes, or fails as a listed miss, ends here on
# a scoreboard error or an assertion; a hang alone does not count
sim-inject-binary: $(SIM_DIR)/verilator_inject_binary/Vweaver_tldl_tb
	$(call inject_runs,$<,binary)
	@caught=""; \
	while read -r test seed; do \
	  log=$(SIM_DIR)/inject/binary.$$test.$$seed.log; \
	  if grep -q -e 'BENCH FAIL [0-9]* [^w]' -e 'Assertion failed' $$log; then caught="$$caught $$log"; fi; \
	done < <(cat $(SIM_DIR)/inject/binary.unlisted 2>/dev/null); \
	if [ -n "$$caught" ]; then echo "PASS binary pointer caught in:$$caught"; \
	else echo "FAIL binary pointer: no run beyond the listed misses saw a scoreboard error or an assertion"; exit 1; fi
