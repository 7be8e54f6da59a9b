# Four-state reset run of fh_top under Icarus

XCHECK_DIR      := $(BUILD)/xcheck
XCHECK_RTL      := $(shell cat rtl/files.f)
XCHECK_CELLS_BB := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
XCHECK_PRIMS    := $(filter-out tb/prims/EHXPLLL.sv tb/prims/USRMCLK.sv,$(sort $(wildcard tb/prims/*.sv))) \
                   $(sort $(wildcard tb/xcheck/prims/*.sv)) tb/netlist/DP16KD.sv
XCHECK_ARGS     ?= +phase_fixed=0

# Icarus 13 does not parse every SystemVerilog construct of the RTL (struct
# assignment patterns with member names, unpacked array parameters, package
# imports in a module header), so the run simulates the design as read_slang
# elaborates it for synthesis, before any optimization. The elastic buffers
# are then DP16KD instances, whose model starts unknown here, like the RTL's
# own arrays.
xcheck_flow = \
	mkdir -p $(2) && \
	yosys -q -l $(2)/elaborate.log -p "read_slang -v $(XCHECK_CELLS_BB) $(1) --top fh_top; proc; bwmuxmap; write_verilog -noattr $(2)/fh_top_elab.v" && \
	python3 tb/xcheck/gen_probes.py --table tb/xcheck/probes.txt --netlist $(2)/fh_top_elab.v --out $(2)/probes.vh && \
	iverilog -g2012 -DDP16KD_UNKNOWN_START -I $(2) -o $(2)/xcheck.vvp -s xcheck_tb tb/xcheck/xcheck_tb.sv $(2)/fh_top_elab.v $(XCHECK_PRIMS) && \
	start=$$(date +%s) && \
	{ stdbuf -oL vvp -n $(2)/xcheck.vvp $(3) > $(2)/xcheck.log 2>&1; echo "vvp exit $$?" >> $(2)/xcheck.log; } && \
	echo "run took $$(( $$(date +%s) - start )) s" && \
	grep -E "^ *[0-9.]+ ns (X|FAIL)|^FAIL|^simulated" $(2)/xcheck.log | head -60; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(2)/xcheck.log | tail -1

.PHONY: xcheck xcheck-fault xcheck-late xcheck-late-fault

xcheck:
	@for tool in yosys iverilog vvp python3 stdbuf; do \
	    command -v $$tool >/dev/null || { echo "xcheck: $$tool not found"; exit 1; }; done
	@test -f $(XCHECK_CELLS_BB) || { echo "xcheck: no $(XCHECK_CELLS_BB)"; exit 1; }
	$(call xcheck_flow,$(XCHECK_RTL),$(XCHECK_DIR),$(XCHECK_ARGS))
	@grep -q "^vvp exit 0$$" $(XCHECK_DIR)/xcheck.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(XCHECK_DIR)/xcheck.log

# The same run on a copy of the RTL whose clock_recovery state register has
# lost its reset. It passes only when the run fails.
XCHECK_FAULT_DIR := $(XCHECK_DIR)/fault
XCHECK_FAULT_RTL := $(patsubst rtl/%,$(XCHECK_FAULT_DIR)/rtl/%,$(XCHECK_RTL))

xcheck-fault:
	rm -rf $(XCHECK_FAULT_DIR) && mkdir -p $(XCHECK_FAULT_DIR)
	cp -r rtl $(XCHECK_FAULT_DIR)/rtl
	python3 tb/xcheck/drop_reset.py $(XCHECK_FAULT_DIR)/rtl/units/clock_recovery.sv state
	-$(call xcheck_flow,$(XCHECK_FAULT_RTL),$(XCHECK_FAULT_DIR),$(XCHECK_ARGS))
	@if grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(XCHECK_FAULT_DIR)/xcheck.log; then \
	    echo "xcheck-fault: the run missed the dropped reset"; exit 1; fi
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(XCHECK_FAULT_DIR)/xcheck.log || \
	    { echo "xcheck-fault: the run did not finish"; exit 1; }
	@echo "xcheck-fault: the dropped reset was caught"

# The same testbench with every clock starting late: the board clocks after
# the board reset has released, each radio after its link is enabled. With
# ORDER=reverse the radios start first, then the board clocks in reverse.
ORDER ?= forward

ifeq ($(ORDER),forward)
XCHECK_LATE_DIR  := $(BUILD)/xcheck-late
XCHECK_LATE_ARGS := +late_clocks $(XCHECK_ARGS)
else ifeq ($(ORDER),reverse)
XCHECK_LATE_DIR  := $(BUILD)/xcheck-late-reverse
XCHECK_LATE_ARGS := +late_clocks +reverse_order $(XCHECK_ARGS)
else
$(error ORDER must be forward or reverse, not $(ORDER))
endif

xcheck-late:
	@for tool in yosys iverilog vvp python3 stdbuf; do \
	    command -v $$tool >/dev/null || { echo "xcheck-late: $$tool not found"; exit 1; }; done
	@test -f $(XCHECK_CELLS_BB) || { echo "xcheck-late: no $(XCHECK_CELLS_BB)"; exit 1; }
	$(call xcheck_flow,$(XCHECK_RTL),$(XCHECK_LATE_DIR),$(XCHECK_LATE_ARGS))
	@grep -q "^vvp exit 0$$" $(XCHECK_LATE_DIR)/xcheck.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(XCHECK_LATE_DIR)/xcheck.log

# Both clock orders, one after the other or side by side under make -j2
.PHONY: xcheck-late-orders xcheck-late-order-forward xcheck-late-order-reverse

xcheck-late-orders: xcheck-late-order-forward xcheck-late-order-reverse

xcheck-late-order-forward xcheck-late-order-reverse: xcheck-late-order-%:
	$(MAKE) --no-print-directory xcheck-late ORDER=$*

# The late run on the fault copy of xcheck-fault. It passes only when the
# run fails.
XCHECK_LATE_FAULT_DIR := $(XCHECK_LATE_DIR)/fault
XCHECK_LATE_FAULT_RTL := $(patsubst rtl/%,$(XCHECK_LATE_FAULT_DIR)/rtl/%,$(XCHECK_RTL))

xcheck-late-fault:
	rm -rf $(XCHECK_LATE_FAULT_DIR) && mkdir -p $(XCHECK_LATE_FAULT_DIR)
	cp -r rtl $(XCHECK_LATE_FAULT_DIR)/rtl
	python3 tb/xcheck/drop_reset.py $(XCHECK_LATE_FAULT_DIR)/rtl/units/clock_recovery.sv state
	-$(call xcheck_flow,$(XCHECK_LATE_FAULT_RTL),$(XCHECK_LATE_FAULT_DIR),$(XCHECK_LATE_ARGS))
	@if grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(XCHECK_LATE_FAULT_DIR)/xcheck.log; then \
	    echo "xcheck-late-fault: the run missed the dropped reset"; exit 1; fi
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(XCHECK_LATE_FAULT_DIR)/xcheck.log || \
	    { echo "xcheck-late-fault: the run did not finish"; exit 1; }
	@echo "xcheck-late-fault: the dropped reset was caught"

# The late run with the last release flop of every bridge that has several
# taken from the first stage instead of the second, so those outputs release
# on the second edge. It passes only when the release check reports that.
XCHECK_RELEASE_FAULT_DIR := $(XCHECK_LATE_DIR)/release-fault
XCHECK_RELEASE_FAULT_RTL := $(patsubst rtl/%,$(XCHECK_RELEASE_FAULT_DIR)/rtl/%,$(XCHECK_RTL))

.PHONY: xcheck-late-release-fault

xcheck-late-release-fault:
	rm -rf $(XCHECK_RELEASE_FAULT_DIR) && mkdir -p $(XCHECK_RELEASE_FAULT_DIR)
	cp -r rtl $(XCHECK_RELEASE_FAULT_DIR)/rtl
	sed -i 's/else         reset <= !stages\[1\];/else         reset <= (OUTPUTS > 1 \&\& g == OUTPUTS - 1) ? !stages[0] : !stages[1];/' \
	    $(XCHECK_RELEASE_FAULT_DIR)/rtl/lib/reset_sync.sv
	grep -q '!stages\[0\] : !stages\[1\]' $(XCHECK_RELEASE_FAULT_DIR)/rtl/lib/reset_sync.sv
	-$(call xcheck_flow,$(XCHECK_RELEASE_FAULT_RTL),$(XCHECK_RELEASE_FAULT_DIR),$(XCHECK_LATE_ARGS))
	@grep -Eq 'FAIL  .* released on edge 2, expected 3' $(XCHECK_RELEASE_FAULT_DIR)/xcheck.log || \
	    { echo "xcheck-late-release-fault: no early release reported"; exit 1; }
	@echo "xcheck-late-release-fault: the early release was caught"

# The late run on a copy of the RTL whose clock monitor keeps its count of
# toggles when the clock stops, so a restarted radio is taken as alive on its
# first toggle. It passes only when the late restart reports the early
# release.
XCHECK_RESTART_FAULT_DIR := $(XCHECK_LATE_DIR)/restart-fault
XCHECK_RESTART_FAULT_RTL := $(patsubst rtl/%,$(XCHECK_RESTART_FAULT_DIR)/rtl/%,$(XCHECK_RTL))

.PHONY: xcheck-late-restart-fault

xcheck-late-restart-fault:
	rm -rf $(XCHECK_RESTART_FAULT_DIR) && mkdir -p $(XCHECK_RESTART_FAULT_DIR)
	cp -r rtl $(XCHECK_RESTART_FAULT_DIR)/rtl
	sed -i '/gap == GAP_BITS.(TIMEOUT_CYCLES)/{n;/run *<= .0;/d}' $(XCHECK_RESTART_FAULT_DIR)/rtl/units/clock_monitor.sv
	test $$(grep -c "run *<= '0;" $(XCHECK_RESTART_FAULT_DIR)/rtl/units/clock_monitor.sv) -eq 1
	-$(call xcheck_flow,$(XCHECK_RESTART_FAULT_RTL),$(XCHECK_RESTART_FAULT_DIR),$(XCHECK_LATE_ARGS))
	@grep -Eq 'FAIL  link [0-9] released [0-9]+ edges after its clock started' $(XCHECK_RESTART_FAULT_DIR)/xcheck.log || \
	    { echo "xcheck-late-restart-fault: no early release reported"; exit 1; }
	@echo "xcheck-late-restart-fault: the early release was caught"
