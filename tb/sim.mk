# Top-level simulation in Verilator

BUILD ?= build
SIM_DIR := $(BUILD)/sim
SIM_JOBS ?= 15

SIM_RTL := $(shell cat rtl/files.f)
SIM_PRIMS := $(sort $(wildcard tb/prims/*.sv)) tb/netlist/DP16KD.sv
SIM_MODELS := tb/models/radio_source.sv tb/models/radio_sink.sv tb/models/qspi_host.sv tb/models/flash_model.sv \
              tb/models/frame_model.sv tb/models/agg_channel.sv tb/models/far_end.sv tb/models/agg_tx_checker.sv
SIM_INCLUDES := tb/tb_monitor.svh tb/tb_monitor_rules.svh tb/tb_resets.svh tb/tb_outcomes.svh tb/tb_rules.svh tb/tb_group.svh tb/tb_image.svh tb/tb_pattern.svh tb/tb_fetch.svh tb/tb_loop.svh tb/tb_center.svh
SIM_SOURCES := $(SIM_RTL) tb/tb_pkg.sv $(SIM_PRIMS) $(SIM_MODELS) tb/tb_top.sv
SIM_MISSING := $(filter-out $(wildcard $(SIM_SOURCES) $(SIM_INCLUDES)),$(SIM_SOURCES) $(SIM_INCLUDES))

# PINCONNECTEMPTY and the unused-signal warnings come from the primitive
# models, whose port lists follow the vendor cells in full. Other warnings
# are printed but do not stop the build (-Wno-fatal), because the RTL has its
# own -Wall lint gate and the testbench has sim-lint.
SIM_FLAGS := --cc --exe --main --timing -O2 --top-module tb_top --timescale 1ns/1fs -Wno-fatal -Itb \
             -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
             --x-assign unique --x-initial unique

# Verilate into $(1) with the extra flags $(2), then compile with the
# settings of tb/sim_opt.mk, or of the file $(3). make is called by name with
# its own job count.
define sim_verilate
	verilator $(SIM_FLAGS) $(2) -Mdir $(1) $(SIM_SOURCES)
	make --no-print-directory -C $(1) -f Vtb_top.mk -f $(abspath $(or $(3),tb/sim_opt.mk)) -j$(SIM_JOBS) Vtb_top
endef

# Wrap case: core time starts 3.6e6 tu (1.5 ms) below 2^32
SIM_WRAP_FLAGS := -DTB_TIME_INIT=32\'hFFC9_1180

# The build is redone when the content of its inputs changes, not their dates
SIM_HASH := $(shell cat $(wildcard $(SIM_SOURCES) $(SIM_INCLUDES)) tb/sim.mk tb/sim_opt.mk | sha256sum | cut -c1-16)
SIM_STAMP := $(SIM_DIR)/stamp-main-$(SIM_HASH)
SIM_WRAP_STAMP := $(SIM_DIR)/stamp-wrap-$(SIM_HASH)
SIM_COV_STAMP := $(SIM_DIR)/stamp-cov-$(SIM_HASH)

# The full-length build has its own hash, so that its compiler settings
# can change without rebuilding the CI simulator.
SIM_FULL_HASH := $(shell cat $(wildcard $(SIM_SOURCES) $(SIM_INCLUDES)) tb/sim.mk tb/sim_full_opt.mk | sha256sum | cut -c1-16)
SIM_FULL_STAMP := $(SIM_DIR)/stamp-full-$(SIM_FULL_HASH)

.PHONY: sim-build sim-build-wrap sim-build-full sim sim-ci sim-full sim-extra sim-lint coverage

sim-check-sources:
	@if [ -n "$(SIM_MISSING)" ]; then echo "sim: missing sources: $(SIM_MISSING)"; exit 1; fi
	@command -v verilator >/dev/null || { echo "sim: verilator not found"; exit 1; }

$(SIM_STAMP): | sim-check-sources
	mkdir -p $(SIM_DIR)
	rm -f $(SIM_DIR)/stamp-main-*
	$(call sim_verilate,$(SIM_DIR)/obj)
	touch $@

$(SIM_WRAP_STAMP): | sim-check-sources
	mkdir -p $(SIM_DIR)
	rm -f $(SIM_DIR)/stamp-wrap-*
	$(call sim_verilate,$(SIM_DIR)/obj_wrap,$(SIM_WRAP_FLAGS))
	touch $@

$(SIM_COV_STAMP): | sim-check-sources
	mkdir -p $(SIM_DIR)
	rm -f $(SIM_DIR)/stamp-cov-*
	$(call sim_verilate,$(SIM_DIR)/obj_cov,--coverage-line)
	touch $@

$(SIM_FULL_STAMP): | sim-check-sources
	mkdir -p $(SIM_DIR)
	rm -f $(SIM_DIR)/stamp-full-*
	$(call sim_verilate,$(SIM_DIR)/obj_full,,tb/sim_full_opt.mk)
	touch $@

sim-build: $(SIM_STAMP)

sim-build-wrap: $(SIM_WRAP_STAMP)

sim-build-full: $(SIM_FULL_STAMP)

CASE ?= smoke
sim: $(SIM_STAMP) $(if $(shell grep -l '^# build: wrap' tests/cases/$(CASE).args 2>/dev/null),$(SIM_WRAP_STAMP))
	python3 tb/run_cases.py --build $(SIM_DIR) $(CASE)

# The main simulator is built first with every job. The cases start as soon
# as it is ready, and the wrap simulator, which only the wrap case needs, is
# built while they run.
sim-ci: | sim-check-sources
	$(MAKE) --no-print-directory $(SIM_STAMP)
	python3 tb/run_cases.py --build $(SIM_DIR) --jobs $(SIM_JOBS) --ci \
	    --wrap-build "$(MAKE) --no-print-directory $(SIM_WRAP_STAMP)"

# Full-length cases, outside CI, on their own faster build. No full-length
# case uses the wrap simulator.
FULL_CASES := $(basename $(notdir $(shell grep -lx '# full-length' tests/cases/*.args)))
FULL_JOBS ?= 9
sim-full: $(SIM_FULL_STAMP)
	python3 tb/run_cases.py --build $(SIM_DIR) --full-build $(SIM_DIR)/obj_full --jobs $(FULL_JOBS) $(FULL_CASES)

# Cases kept out of CI for its wall time (NOT_IN_CI in tb/run_cases.py)
sim-extra: $(SIM_STAMP)
	python3 tb/run_cases.py --build $(SIM_DIR) --jobs $(SIM_JOBS) --extra

coverage: $(SIM_COV_STAMP)
	python3 tb/run_cases.py --build $(SIM_DIR) --jobs $(SIM_JOBS) --ci --coverage

# Testbench lint. Besides the waivers above, behavioural models use blocking
# assignments in clocked processes and computed delays on purpose, and the
# testbench waits on the edges of the design's resets, which Verilator
# reports as resets used both ways (SYNCASYNCNET).
sim-lint: sim-check-sources
	verilator --lint-only -Wall --timing --top-module tb_top --timescale 1ns/1fs -Itb \
	    -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
	    -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-SYNCASYNCNET \
	    $(SIM_SOURCES)
