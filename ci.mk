# Checks of every landing, run by .ci/run as `make ci`
PYTHON ?= python3
JOBS ?= 8

.PHONY: ci ci-pack pins-check loop-check frame-model-selftest mutants crossings-check hold-check time-bus-sites-check \
    global-clocks-check

pins-check:
	$(PYTHON) flow/pin_plan.py --check

loop-check:
	$(PYTHON) model/loop_model.py --check

frame-model-selftest:
	$(PYTHON) tb/models/run_selftest.py --build $(BUILD)/refmodel

# The changed copies rebuild the testbench at a lower priority than the
# landing's own cases, so they finish only after those. 2,700 s was too
# short once the cases reached 50 (M002 and M004 timed out at 2e1ed2c).
mutants:
	$(PYTHON) flow/mutants.py run --work $(BUILD)/mutants --timeout 3600

# Pack the synthesized netlist onto the device's cells on the real pinout.
# Placement, routing and the bitstream take about half an hour and belong to
# make full, outside CI.
CI_PACK_DIR := $(FLOW_DIR)/ci-pack-$(call flow_hash,$(FLOW_LPF),$(SYNTH_HASH))

ci-pack: $(NETLIST)
	mkdir -p $(CI_PACK_DIR)
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --json $(NETLIST) --lpf $(FLOW_LPF) \
	    --pack-only -l $(CI_PACK_DIR)/pack.log > /dev/null 2>&1
	grep -q "Promoted 'eclk_arx' to bank 3" $(CI_PACK_DIR)/pack.log
	grep -q "Promoted 'eclk_atx' to bank 3" $(CI_PACK_DIR)/pack.log
	grep -q "Promoted 'eclk_ctx' to bank 6" $(CI_PACK_DIR)/pack.log
	grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|EHXPLLL:|MULT18X18D:" $(CI_PACK_DIR)/pack.log

# Crossings of the card's netlist, and the planted cases. The check must pass
# on the first case with its crossing synchronized and fail, naming the
# register, on the case without. On the pair of handshakes it must pass, and
# fail once the first handshake's bus registers lose their names, because it
# cannot tell then which of the two toggles loads them.
CROSSING_CASE     := tests/cases/unsynchronized_crossing.sv
CROSSING_LIB      := rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/reset_copy.sv rtl/lib/cdc_handshake.sv
CROSSING_CASE_RTL := $(CROSSING_LIB) $(CROSSING_CASE)
HELD_PAIR_RTL     := $(CROSSING_LIB) tests/cases/held_bus_pair.sv
CROSSING_CASE_DIR := $(FLOW_DIR)/crossing-case-$(call flow_hash,$(CROSSING_CASE_RTL) $(HELD_PAIR_RTL) flow/crossings.py,$(shell $(YOSYS) -V))

crossings-check: crossings
	mkdir -p $(CROSSING_CASE_DIR)
	for planted in 0 1; do \
	    $(YOSYS) -q -p "read_slang -v $(CELLS_BB) $(CROSSING_CASE_RTL) --top unsynchronized_crossing -G PLANTED=$$planted; \
	        tee -q -o $(CROSSING_CASE_DIR)/registers-$$planted.il dump c:\$$driver\$$*; \
	        synth_ecp5 -top unsynchronized_crossing -json $(CROSSING_CASE_DIR)/netlist-$$planted.json" || exit 1; \
	done
	$(PYTHON) flow/crossings.py $(CROSSING_CASE_DIR)/netlist-0.json $(CROSSING_CASE_DIR)/registers-0.il
	! $(PYTHON) flow/crossings.py $(CROSSING_CASE_DIR)/netlist-1.json $(CROSSING_CASE_DIR)/registers-1.il \
	    > $(CROSSING_CASE_DIR)/planted.txt
	grep "unsynchronized crossing planted_count (clk_a) -> flag_b (clk_b)" $(CROSSING_CASE_DIR)/planted.txt
	$(YOSYS) -q -p "read_slang -v $(CELLS_BB) $(HELD_PAIR_RTL) --top held_bus_pair; \
	    tee -q -o $(CROSSING_CASE_DIR)/pair-registers.il dump c:\$$driver\$$*; \
	    synth_ecp5 -top held_bus_pair -json $(CROSSING_CASE_DIR)/pair-named.json; \
	    rename -hide w:first.hold c:first.hold*; write_json $(CROSSING_CASE_DIR)/pair-unnamed.json"
	$(PYTHON) flow/crossings.py $(CROSSING_CASE_DIR)/pair-named.json $(CROSSING_CASE_DIR)/pair-registers.il
	! $(PYTHON) flow/crossings.py $(CROSSING_CASE_DIR)/pair-unnamed.json $(CROSSING_CASE_DIR)/pair-registers.il \
	    > $(CROSSING_CASE_DIR)/pair.txt
	grep "no known instance and 2 toggles on clk_a (first.req_toggle, second.req_toggle)" $(CROSSING_CASE_DIR)/pair.txt

# Time bus sites: after packing the card's netlist, flow/pre_place.py must
# fix every link's copy and first synchronizer flop, and the 64 buffer RAMs,
# on their sites, and it must stop nextpnr on a netlist without the time bus
# (the hold case). The time bus in miniature, which has no buffer, is then
# placed and routed with the fixed routes of flow/pre_route.py, which must
# give every link the same routes, and which must stop nextpnr when the
# flops were left to the placer.
SITES_CASE := tests/cases/time_bus_sites.sv
SITES_OOC  := --85k --package CABGA554 --speed 7 --placer static --out-of-context
SITES_DIR  := $(FLOW_DIR)/time-bus-sites-$(call flow_hash,flow/pre_place.py flow/pre_route.py flow/global_routes.py flow/time_bus_routes.py $(FLOW_LPF) tests/cases/hold_violation.sv $(SITES_CASE),$(SYNTH_HASH) $(PNR_OPTS))

time-bus-sites-check: $(NETLIST)
	mkdir -p $(SITES_DIR)
	rm -f $(SITES_DIR)/sites.txt
	FLOW_PRE_PLACE_REPORT=$(SITES_DIR)/sites.txt FLOW_PRE_PLACE_STOP=1 \
	    $(NEXTPNR) $(PNR_OPTS) --json $(NETLIST) --lpf $(FLOW_LPF) --pre-place flow/pre_place.py \
	    -l $(SITES_DIR)/card.log > /dev/null 2>&1
	grep -c "X[0-9]*/Y[0-9]*/SLICE[A-D].FF[01]  X[0-9]*/Y[0-9]*/SLICE[A-D].FF[01]$$" $(SITES_DIR)/sites.txt | grep -qx 216
	grep "time bus flip-flops fixed for 8 links, 64 buffer RAMs" $(SITES_DIR)/sites.txt
	$(YOSYS) -q -p "read_verilog -sv tests/cases/hold_violation.sv; synth_ecp5 -top hold_violation -json $(SITES_DIR)/bad.json"
	! $(NEXTPNR) $(PNR_OPTS) --json $(SITES_DIR)/bad.json --lpf tests/cases/hold_violation.lpf \
	    --pre-place flow/pre_place.py > $(SITES_DIR)/bad.out 2>&1
	grep "PrePlaceError: time bus copies not found" $(SITES_DIR)/bad.out
	$(YOSYS) -q -p "read_slang rtl/lib/sync_bit.sv $(SITES_CASE) --top time_bus_sites; \
	    synth_ecp5 -nowidelut -top time_bus_sites -json $(SITES_DIR)/case.json"
	rm -f $(SITES_DIR)/routes.txt
	FLOW_PRE_PLACE_NO_BUFFERS=1 FLOW_PRE_ROUTE_REPORT=$(SITES_DIR)/routes.txt FLOW_TRELLIS_DB=$(TRELLIS_DB) \
	    $(NEXTPNR) $(SITES_OOC) --json $(SITES_DIR)/case.json \
	    --pre-place flow/pre_place.py --pre-route flow/pre_route.py > $(SITES_DIR)/case.out 2>&1
	$(PYTHON) flow/time_bus_routes.py $(SITES_DIR)/routes.txt
	! FLOW_TRELLIS_DB=$(TRELLIS_DB) $(NEXTPNR) $(SITES_OOC) --json $(SITES_DIR)/case.json --pre-route flow/pre_route.py \
	    > $(SITES_DIR)/unplaced.out 2>&1
	grep "PreRouteError: .* is not beside its copy" $(SITES_DIR)/unplaced.out

# Primary clocks: the case has ten clocks that drive block RAM or PLL clock
# pins and the core reset on a DCCA, so nextpnr's global router finds
# networks 0 to 7 taken for two clocks and the reset and leaves them
# unrouted. The check must fail on the case routed without
# flow/global_routes.py, naming all three, pass with it, with the reset on
# network 14 and its release timed, and fail that release against a period
# too short for it. The case's one gate on the reset stops global_routes.py
# until flow/reset_loads.py has moved it, and stops reset_loads.py where no
# gate is allowed, as in the card's flow.
GLOBALS_CASE := tests/cases/global_clocks.sv
GLOBALS_DIR  := $(FLOW_DIR)/global-clocks-$(call flow_hash,flow/global_routes.py flow/global_check.py flow/reset_loads.py $(GLOBALS_CASE) rtl/lib/reset_global.sv tests/cases/global_clocks.lpf,$(PNR_OPTS) $(shell $(NEXTPNR) --version 2>&1))
GLOBALS_ENV  := FLOW_TRELLIS_DB=$(TRELLIS_DB) FLOW_SPEED=$(PNR_SPEED)

global-clocks-check: | $(CELLS_BB)
	mkdir -p $(GLOBALS_DIR)/skipped $(GLOBALS_DIR)/routed $(GLOBALS_DIR)/short
	$(YOSYS) -q -p "read_slang -v $(CELLS_BB) rtl/lib/reset_global.sv $(GLOBALS_CASE) --top global_clocks; \
	    synth_ecp5 -nowidelut -top global_clocks -json $(GLOBALS_DIR)/case.json"
	cp $(GLOBALS_DIR)/case.json $(GLOBALS_DIR)/unmoved.json
	cp $(GLOBALS_DIR)/case.json $(GLOBALS_DIR)/limited.json
	! $(PYTHON) flow/reset_loads.py --top global_clocks --max-gates 0 $(GLOBALS_DIR)/limited.json > $(GLOBALS_DIR)/limited.txt 2>&1
	grep -q "^reset_loads: 1 gate loads on a reset network, 0 allowed$$" $(GLOBALS_DIR)/limited.txt
	$(PYTHON) flow/reset_loads.py --top global_clocks $(GLOBALS_DIR)/case.json | tee $(GLOBALS_DIR)/reset_loads.txt
	grep -qx "reset_loads: 1 reset networks, 1 gate loads moved to the buffer input" $(GLOBALS_DIR)/reset_loads.txt
	rm -f $(GLOBALS_DIR)/*/globals.txt $(GLOBALS_DIR)/routed/global_routes.txt
	! $(GLOBALS_ENV) $(NEXTPNR) $(PNR_OPTS) --json $(GLOBALS_DIR)/unmoved.json --lpf tests/cases/global_clocks.lpf \
	    --pre-route flow/global_routes.py > $(GLOBALS_DIR)/unmoved.out 2>&1
	grep "GlobalRouteError: .*LUT4[^ ]*\.[ABCD] at .* cannot reach network 14" $(GLOBALS_DIR)/unmoved.out
	FLOW_POST_ROUTE_DIR=$(GLOBALS_DIR)/skipped $(GLOBALS_ENV) $(NEXTPNR) $(PNR_OPTS) --json $(GLOBALS_DIR)/case.json \
	    --lpf tests/cases/global_clocks.lpf --post-route flow/global_check.py -l $(GLOBALS_DIR)/skipped/pnr.log > /dev/null 2>&1
	cat $(GLOBALS_DIR)/skipped/globals.txt
	grep -q "^globals: 12 clocks, FAIL$$" $(GLOBALS_DIR)/skipped/globals.txt
	grep -c "pins not reached" $(GLOBALS_DIR)/skipped/globals.txt | grep -qx 3
	grep -q "clk_core_in.* 26  0  FAIL, 26 of 26 pins not reached" $(GLOBALS_DIR)/skipped/globals.txt
	grep -q "  -  13  0  FAIL, 13 of 13 pins not reached" $(GLOBALS_DIR)/skipped/globals.txt
	FLOW_POST_ROUTE_DIR=$(GLOBALS_DIR)/routed $(GLOBALS_ENV) \
	    FLOW_GLOBAL_ROUTES_REPORT=$(GLOBALS_DIR)/routed/global_routes.txt \
	    $(NEXTPNR) $(PNR_OPTS) --json $(GLOBALS_DIR)/case.json --lpf tests/cases/global_clocks.lpf \
	    --pre-route flow/global_routes.py --post-route flow/global_check.py -l $(GLOBALS_DIR)/routed/pnr.log > /dev/null 2>&1
	cat $(GLOBALS_DIR)/routed/global_routes.txt $(GLOBALS_DIR)/routed/globals.txt
	grep -q "^global_routes: 9 clocks left to nextpnr, 3 routed and locked here$$" $(GLOBALS_DIR)/routed/global_routes.txt
	grep -q "  14  pre_route  13 " $(GLOBALS_DIR)/routed/global_routes.txt
	grep -q "  14  13  13  PASS, release at 13.333 ns setup slack [0-9]" $(GLOBALS_DIR)/routed/globals.txt
	grep -q "^globals: 12 clocks, PASS$$" $(GLOBALS_DIR)/routed/globals.txt
	FLOW_POST_ROUTE_DIR=$(GLOBALS_DIR)/short FLOW_CORE_PERIOD_NS=1.0 $(GLOBALS_ENV) \
	    $(NEXTPNR) $(PNR_OPTS) --json $(GLOBALS_DIR)/case.json --lpf tests/cases/global_clocks.lpf \
	    --pre-route flow/global_routes.py --post-route flow/global_check.py -l $(GLOBALS_DIR)/short/pnr.log > /dev/null 2>&1
	grep "release at" $(GLOBALS_DIR)/short/globals.txt
	grep -q "  14  13  13  FAIL, release at 1.000 ns setup slack -" $(GLOBALS_DIR)/short/globals.txt
	grep -q "^globals: 12 clocks, FAIL$$" $(GLOBALS_DIR)/short/globals.txt

# Hold: nextpnr's analysis must pass the case with one clock and fail the
# one whose capture clock runs through a LUT at the far corner of the die.
# nextpnr exits non-zero on the planted case, so its log alone is judged.
HOLD_CASE     := tests/cases/hold_violation.sv
HOLD_CASE_DIR := $(FLOW_DIR)/hold-case-$(call flow_hash,$(HOLD_CASE) tests/cases/hold_violation.lpf flow/hold_check.py,$(PNR_OPTS) $(shell $(NEXTPNR) --version 2>&1))

hold-check:
	mkdir -p $(HOLD_CASE_DIR)
	for planted in 0 1; do \
	    $(YOSYS) -q -p "read_verilog -sv $(HOLD_CASE); chparam -set PLANTED $$planted hold_violation; \
	        synth_ecp5 -top hold_violation -json $(HOLD_CASE_DIR)/netlist-$$planted.json" || exit 1; \
	    $(NEXTPNR) $(PNR_OPTS) --json $(HOLD_CASE_DIR)/netlist-$$planted.json --lpf tests/cases/hold_violation.lpf \
	        -l $(HOLD_CASE_DIR)/pnr-$$planted.log > /dev/null 2>&1 || true; \
	done
	$(PYTHON) flow/hold_check.py --nextpnr $(NEXTPNR) $(HOLD_CASE_DIR)/pnr-0.log
	! $(PYTHON) flow/hold_check.py --nextpnr $(NEXTPNR) $(HOLD_CASE_DIR)/pnr-1.log > $(HOLD_CASE_DIR)/planted.txt
	cat $(HOLD_CASE_DIR)/planted.txt
	grep -q "slack -[0-9.]* ns  at capture_register" $(HOLD_CASE_DIR)/planted.txt

ci:
	$(PYTHON) flow/ci.py --build $(abspath $(BUILD))
