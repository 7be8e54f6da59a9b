# Unit testbenches in Verilator, run by hand

UNIT_DIR := $(BUILD)/unit
UNIT_TIMEOUT ?= 600

UNIT_FLAGS := --binary --timing -O2 --timescale 1ns/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
              -Wno-UNUSEDPARAM --x-assign unique --x-initial unique

.PHONY: unit-fill-slope
unit-fill-slope:
	mkdir -p $(UNIT_DIR)/fill_slope
	verilator $(UNIT_FLAGS) --top-module fill_slope_tb -Mdir $(UNIT_DIR)/fill_slope -j 2 \
	    rtl/fh_pkg.sv rtl/units/perf_monitor.sv tb/unit/fill_slope_tb.sv
	timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/fill_slope/Vfill_slope_tb +verilator+seed+1 +verilator+rand+reset+2

# Network loopback unit, linted alone because the card does not build it yet,
# then against its FIFO model. The planted faults below must each make the
# testbench fail.
.PHONY: unit-network-loop
unit-network-loop:
	mkdir -p $(UNIT_DIR)/network_loop
	verilator --lint-only -Wall -DSYNTHESIS --top-module network_loop flow/lint.vlt rtl/fh_pkg.sv rtl/units/network_loop.sv
	verilator $(UNIT_FLAGS) --top-module network_loop_tb -Mdir $(UNIT_DIR)/network_loop -j 2 \
	    rtl/fh_pkg.sv rtl/units/network_loop.sv tb/unit/network_loop_tb.sv
	timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/network_loop/Vnetwork_loop_tb +verilator+seed+1 +verilator+rand+reset+2

# Every fault of the list is planted alone in a copy of the unit, and the
# testbench must fail on each copy.
NETLOOP_FAULTS := tests/cases/network_loop_faults.txt

.PHONY: unit-network-loop-planted
unit-network-loop-planted:
	mkdir -p $(UNIT_DIR)/network_loop_planted
	grep -v '^#' $(NETLOOP_FAULTS) | cut -f1 | while read -r fault; do \
	    dir=$(UNIT_DIR)/network_loop_planted/$$fault; mkdir -p $$dir; \
	    python3 -c 'import sys; name, src, out = sys.argv[1:]; \
	        row = [l.rstrip("\n").split("\t") for l in open("$(NETLOOP_FAULTS)") if l.startswith(name + "\t")][0]; \
	        text = open(src).read(); assert text.count(row[1]) == 1, "fault text not found once"; \
	        open(out, "w").write(text.replace(row[1], row[2]))' \
	        $$fault rtl/units/network_loop.sv $$dir/network_loop.sv || exit 1; \
	    verilator $(UNIT_FLAGS) --top-module network_loop_tb -Mdir $$dir -j 2 \
	        rtl/fh_pkg.sv $$dir/network_loop.sv tb/unit/network_loop_tb.sv > $$dir/build.log 2>&1 || exit 1; \
	    timeout $(UNIT_TIMEOUT) $$dir/Vnetwork_loop_tb +verilator+seed+1 +verilator+rand+reset+2 > $$dir/run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "network loop checks failed" $$dir/run.log; then \
	        echo "$$fault: not caught (exit $$status)"; exit 1; \
	    fi; \
	    echo "$$fault: caught"; grep "^FAIL" $$dir/run.log | sed 's/^/    /'; \
	done
