# Implementation flow of fh_top: lint, synthesis, place and route, pack.
# Every stage writes into a folder named by the hash of its inputs' content,
# so it is redone when that content changes and never because of a file date.

FLOW_DIR  := $(BUILD)/flow
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5
ECPPACK   ?= ecppack
VERILATOR ?= verilator
PYTHON    ?= python3

FLOW_RTL := $(shell cat rtl/files.f)
FLOW_LPF := constraints/fh_top.lpf
CELLS_BB := $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v

flow_hash = $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha256sum | cut -c1-16)

.PHONY: lint synth crossings pnr pack full ooc unit-report

# Lint
lint: | $(FLOW_RTL) $(CELLS_BB)
	mkdir -p $(FLOW_DIR)
	$(VERILATOR) --lint-only -Wall -DSYNTHESIS --top-module fh_top flow/lint.vlt $(CELLS_BB) $(FLOW_RTL)
	$(YOSYS) -q -l $(FLOW_DIR)/lint-slang.log -p "read_slang -v $(CELLS_BB) $(FLOW_RTL) --top fh_top; hierarchy -check -top fh_top"

# Synthesis. -nowidelut is kept because the netlist with PFU muxes did not
# finish routing in twice the time the one without them took (runs/).
# The elaborated registers are listed before synthesis renames them, for the
# crossing check.
# LOOPBACK=0 leaves the card and network loopbacks out of the image, whose
# netlist with them has not routed yet (README, known issues).
SYNTH_OPTS ?= -nowidelut
LOOPBACK   ?= 1
SYNTH_HASH := $(call flow_hash,$(FLOW_RTL) $(CELLS_BB) flow/reset_loads.py flow/reset_fanout.py,$(SYNTH_OPTS) registers loopback $(LOOPBACK) $(shell $(YOSYS) -V))
SYNTH_DIR  := $(FLOW_DIR)/synth-$(SYNTH_HASH)
NETLIST    := $(SYNTH_DIR)/fh_top.json

synth: $(NETLIST)
	@awk '/=== fh_top ===/ {on = 1} on && /^$$/ && seen {exit} on {print; seen = seen || /cells/}' $(SYNTH_DIR)/utilization.txt

$(NETLIST): | $(FLOW_RTL) $(CELLS_BB)
	mkdir -p $(SYNTH_DIR)
	$(YOSYS) -q -l $(SYNTH_DIR)/synth.log -p "read_slang -v $(CELLS_BB) $(FLOW_RTL) --top fh_top -G LOOPBACK=$(LOOPBACK); \
	    tee -q -o $(SYNTH_DIR)/registers.il dump c:\$$driver\$$*; \
	    synth_ecp5 $(SYNTH_OPTS) -top fh_top -json $@.partial; tee -q -o $(SYNTH_DIR)/utilization.txt stat"
	$(PYTHON) flow/reset_loads.py --max-gates 0 $@.partial > $(SYNTH_DIR)/reset_loads.txt
	$(PYTHON) flow/reset_fanout.py $@.partial > $(SYNTH_DIR)/reset_fanout.txt
	mv $@.partial $@

# Clock crossings of the netlist, each matched to its synchronizer or
# protocol. The list is kept even when a crossing is not recognized, so that
# a routed run reports it too.
CROSSINGS_DIR ?= $(FLOW_DIR)/crossings-$(call flow_hash,flow/crossings.py,$(SYNTH_HASH))
CROSSINGS     := $(CROSSINGS_DIR)/crossings.json

$(CROSSINGS): $(NETLIST) | flow/crossings.py
	mkdir -p $(@D)
	$(PYTHON) flow/crossings.py $(NETLIST) $(SYNTH_DIR)/registers.il --out $@.partial > $(@D)/crossings.txt; \
	echo $$? > $(@D)/status
	mv $@.partial $@

crossings: $(CROSSINGS)
	cat $(CROSSINGS_DIR)/crossings.txt
	test "$$(cat $(CROSSINGS_DIR)/status)" = 0

# Place and route, one folder per seed. nextpnr writes the routed
# configuration even when a clock misses its target, and leaves its exit
# status in the folder, so a seed that fails timing is still reported.
# nextpnr-ecp5 0.11.1 checks hold on every routed run and counts clock
# routing in both setup and hold, with no switch needed.
# Seed 2 since the image built with LOOPBACK=0 at 358a3b0, where seeds 1
# and 2 met every clock and seed 4 missed clk_rx[0] by 0.2 %
# (runs/20261225-358a3b0-noloop)
COMMITTED_SEED := 2
SEED       ?= $(COMMITTED_SEED)
FULL_SEEDS := $(COMMITTED_SEED) $(filter-out $(COMMITTED_SEED),1 2 3 4)
PNR_SPEED  := 7
PNR_OPTS   := --85k --package CABGA554 --speed $(PNR_SPEED) --placer static
# nextpnr aims at clk_core_in 79 MHz instead of 75, which raises the clk_ctx
# and clk_atx it derives through the PLLs by the same 5 %. Fmax is judged
# against the real clocks by report.py. At c9609b6 the misses were route
# delay on paths a few percent short (clk_ctx 116.14, clk_core 74.86 MHz),
# and the placer and router stop pressing a path once it meets its target.
PNR_CORE_MHZ := 79
PNR_HASH   := $(call flow_hash,$(FLOW_LPF) flow/pre_place.py flow/pre_route.py flow/global_routes.py flow/post_route.py flow/global_check.py flow/crossings.py,$(SYNTH_HASH) $(PNR_OPTS) $(PNR_CORE_MHZ) $(shell $(NEXTPNR) --version 2>&1))
PNR_DIR    := $(FLOW_DIR)/pnr-$(PNR_HASH)

# Flip-flop timing for post_route.py, from the database nextpnr's is built from
TRELLIS_DB ?= $(abspath $(dir $(shell command -v $(ECPPACK)))/../share/trellis/database)

$(PNR_DIR)/seed-%/status: $(NETLIST) $(CROSSINGS) | $(FLOW_LPF) flow/pre_place.py flow/pre_route.py flow/global_routes.py \
    flow/post_route.py flow/global_check.py
	mkdir -p $(@D)
	sed 's/^FREQUENCY PORT "clk_core_in" 75 MHZ;$$/FREQUENCY PORT "clk_core_in" $(PNR_CORE_MHZ) MHZ;/' $(FLOW_LPF) > $(@D)/fh_top.lpf
	grep -q '^FREQUENCY PORT "clk_core_in" $(PNR_CORE_MHZ) MHZ;$$' $(@D)/fh_top.lpf
	start=$$(date +%s); \
	FLOW_POST_ROUTE_DIR=$(@D) FLOW_CROSSINGS=$(abspath $(CROSSINGS)) FLOW_TRELLIS_DB=$(TRELLIS_DB) FLOW_SPEED=$(PNR_SPEED) \
	FLOW_PRE_ROUTE_REPORT=$(@D)/time_bus_routes.txt FLOW_GLOBAL_ROUTES_REPORT=$(@D)/global_routes.txt \
	$(NEXTPNR) $(PNR_OPTS) --seed $* --json $(NETLIST) --lpf $(@D)/fh_top.lpf \
	    --report $(@D)/report.json --detailed-timing-report --pre-place flow/pre_place.py --pre-route flow/pre_route.py \
	    --post-route flow/post_route.py \
	    --textcfg $(@D)/fh_top.config -l $(@D)/pnr.log > /dev/null 2>&1; \
	echo $$? > $@.partial; \
	echo $$(( $$(date +%s) - start )) > $(@D)/seconds
	mv $@.partial $@

# nextpnr's own exit status also counts the raised clk_core_in target, so
# the verdict is report.py's.
pnr: $(PNR_DIR)/seed-$(SEED)/status
	$(PYTHON) flow/report.py --nextpnr $(NEXTPNR) $(PNR_DIR)/seed-$(SEED)

# Pack the committed seed. Timing is judged by make pnr and make full.
BITSTREAM := $(PNR_DIR)/seed-$(COMMITTED_SEED)/fh_top.bit

pack: $(BITSTREAM)

$(BITSTREAM): $(PNR_DIR)/seed-$(COMMITTED_SEED)/status
	test -s $(<D)/fh_top.config
	$(ECPPACK) --compress --input $(<D)/fh_top.config --bit $@.partial
	mv $@.partial $@

# Full-size run: one synthesis, four seeds side by side, pack, run record.
# The record lists the ten latest endpoints of the tightest clocks per seed.
WORST_CLOCKS := clk_ctx clk_core
RUN_ID  ?= $(shell date -u +%Y%m%d)-$(shell git rev-parse --short HEAD)
RUN_DIR := runs/$(RUN_ID)

# The sub-makes get this make's hashes, so that files edited during the run
# cannot send them to another netlist.
FULL_PINNED := SYNTH_HASH=$(SYNTH_HASH) PNR_HASH=$(PNR_HASH) CROSSINGS_DIR=$(CROSSINGS_DIR)

full: $(NETLIST)
	-$(MAKE) --no-print-directory -j4 $(FULL_PINNED) $(foreach seed,$(FULL_SEEDS),$(PNR_DIR)/seed-$(seed)/status)
	$(MAKE) --no-print-directory $(FULL_PINNED) pack
	mkdir -p $(RUN_DIR)
	awk '/=== fh_top ===/ {on = 1} on && /^$$/ && seen {exit} on {print; seen = seen || /cells/}' \
	    $(SYNTH_DIR)/utilization.txt > $(RUN_DIR)/synth_utilization.txt
	cp $(SYNTH_DIR)/reset_loads.txt $(SYNTH_DIR)/reset_fanout.txt $(RUN_DIR)/
	for seed in $(FULL_SEEDS); do \
	    echo "seed $$seed: $$(cat $(PNR_DIR)/seed-$$seed/seconds) s, nextpnr exit $$(cat $(PNR_DIR)/seed-$$seed/status)," \
	        "$$(grep -o 'SA placement time [0-9.]*s' $(PNR_DIR)/seed-$$seed/pnr.log || echo 'placement not finished')," \
	        "$$(grep -o 'Router[12] time [0-9.]*s' $(PNR_DIR)/seed-$$seed/pnr.log || echo 'routing not finished')"; \
	done > $(RUN_DIR)/runtime.txt
	cp $(PNR_DIR)/seed-$(COMMITTED_SEED)/placement.png $(RUN_DIR)/placement.png
	ls -l $(BITSTREAM) | awk '{print "bitstream bytes:", $$5}' >> $(RUN_DIR)/runtime.txt
	for seed in $(FULL_SEEDS); do \
	    dir=$(PNR_DIR)/seed-$$seed; \
	    if [ -s $$dir/fh_top.config ]; then \
	        test -s $$dir/fh_top.bit || $(ECPPACK) --compress --input $$dir/fh_top.config --bit $$dir/fh_top.bit || exit 1; \
	        echo "seed $$seed: sha256 $$(sha256sum < $$dir/fh_top.bit | cut -c1-64), $$(stat -c %s $$dir/fh_top.bit) bytes"; \
	    else \
	        echo "seed $$seed: not routed, no bitstream"; \
	    fi; \
	done > $(RUN_DIR)/bitstreams.txt
	for clock in $(WORST_CLOCKS); do \
	    $(PYTHON) flow/worst_paths.py --clock $$clock --crossings $(CROSSINGS) --netlist $(NETLIST) \
	        $(foreach seed,$(FULL_SEEDS),$(PNR_DIR)/seed-$(seed)/report.json) || echo "worst_paths: $$clock incomplete"; \
	done > $(RUN_DIR)/worst_endpoints.txt
	$(PYTHON) flow/report.py --nextpnr $(NEXTPNR) --release --out $(RUN_DIR)/timing.txt \
	    $(foreach seed,$(FULL_SEEDS),$(PNR_DIR)/seed-$(seed))

# Out-of-context timing of one unit: make ooc UNIT=line_rx
OOC_FREQ ?= $(if $(filter line_rx line_tx agg_rx_lane,$(UNIT)),120,75)
OOC_HASH := $(call flow_hash,$(FLOW_RTL) $(CELLS_BB),$(UNIT) $(OOC_FREQ))
OOC_DIR  := $(BUILD)/ooc/$(UNIT)-$(OOC_HASH)

ooc: $(OOC_DIR)/status
	grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|Max frequency" $(OOC_DIR)/pnr.log | tail -8
	test "$$(cat $<)" = 0

$(OOC_DIR)/status: | $(FLOW_RTL) $(CELLS_BB)
	test -n "$(UNIT)" || { echo "make ooc needs UNIT=<module>"; exit 1; }
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/synth.log -p "read_slang -v $(CELLS_BB) $(FLOW_RTL) --top $(UNIT); synth_ecp5 -nowidelut -top $(UNIT) -json $(@D)/$(UNIT).json"
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --placer static --out-of-context --freq $(OOC_FREQ) \
	    --json $(@D)/$(UNIT).json --report $(@D)/report.json -l $(@D)/pnr.log > /dev/null 2>&1; \
	echo $$? > $@.partial
	mv $@.partial $@

# Logic cells and block RAMs of every unit, each synthesized and packed alone,
# against the unit table
UNIT_JOBS ?= 8

unit-report: | $(FLOW_RTL) $(CELLS_BB)
	$(PYTHON) flow/unit_report.py --out $(BUILD)/units --jobs $(UNIT_JOBS)
