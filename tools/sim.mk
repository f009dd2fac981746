# Testbench runs in Poppy and Verilator
#   make sim                 every run, in each tool of SIM_TOOLS
#   make sim-workload        one run
#   make sim SIM_TOOLS=poppy SIM_SEED=7

SIM_DIR ?= build/sim
SIM_TOOLS ?= verilator poppy
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.7407

SIM_TESTS := workload resets crc_errors xlate credits registers skew mixed slow_ack burst4 training

SIM_RTL := rtl/weaver_pkg.sv $(filter-out rtl/weaver_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_BENCH := tb/bench_pkg.sv tb/host_link_model.sv tb/afu_model.sv tb/cfg_driver.sv tb/weaver_tldl_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_PLUSARGS = +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS)

# A run passes when its last line, ahead of Verilator's closing report, is BENCH PASS
define sim_verdict
	@if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
	  echo "PASS $(2)"; else echo "FAIL $(2) (see $(1))"; exit 1; fi
endef

.PHONY: sim $(addprefix sim-,$(SIM_TESTS))

sim:
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  $(MAKE) --no-print-directory sim-$$test || failed=1; \
	done; \
	exit $$failed

$(SIM_DIR)/files.f: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_SOURCES) > $@

$(SIM_DIR)/verilator/Vweaver_tldl_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module weaver_tldl_tb -Mdir $(SIM_DIR)/verilator $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1

$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_DIR)/files.f $(if $(filter verilator,$(SIM_TOOLS)),$(SIM_DIR)/verilator/Vweaver_tldl_tb)
ifneq ($(filter verilator,$(SIM_TOOLS)),)
	-$(SIM_DIR)/verilator/Vweaver_tldl_tb $(SIM_PLUSARGS) > $(SIM_DIR)/$*.verilator.log 2>&1
	$(call sim_verdict,$(SIM_DIR)/$*.verilator.log,$* verilator)
endif
ifneq ($(filter poppy,$(SIM_TOOLS)),)
	-poppy sim -f $(SIM_DIR)/files.f --top weaver_tldl_tb --seed $(SIM_SEED) --build-threads 4 \
	  $(SIM_PLUSARGS) > $(SIM_DIR)/$*.poppy.log 2>&1
	$(call sim_verdict,$(SIM_DIR)/$*.poppy.log,$* poppy)
endif
