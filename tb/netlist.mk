# Smoke case of the top-level testbench on the synthesized netlist

NETLIST_DIR    := $(BUILD)/netlist
NETLIST_RTL    := $(shell cat rtl/files.f)
NETLIST_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
NETLIST_V      := $(NETLIST_DIR)/fh_top_netlist.v

# The testbench waits on these resets inside fh_top, so synthesis keeps
# their names. The pad tristates are left as generic cells by synth_ecp5 and
# are written out as plain assignments.
NETLIST_KEEP := w:rst_core_n w:rst_host_n w:rst_arx_n w:rst_atx_n w:rst_ctx_n w:rst_rx_n

# Cell models of the Yosys installation, read where they lie. The block RAM
# has no model there, so tb/netlist has one, and the I/O and clock
# primitives come from tb/prims.
NETLIST_CELLS   := $(NETLIST_DATDIR)/ecp5/common_sim.vh $(NETLIST_DATDIR)/ecp5/ccu2c_sim.vh
NETLIST_SOURCES := $(NETLIST_CELLS) tb/netlist/DP16KD.sv tb/tb_pkg.sv $(sort $(wildcard tb/prims/*.sv)) \
                   $(SIM_MODELS) tb/tb_top.sv

# Besides the waivers of the RTL simulation, the cell models give width,
# specify and initial-assignment warnings, the netlist leaves cell pins
# open, and its sized parameters and carry chains add width and UNOPTFLAT
# warnings. The testbench itself is linted by sim-lint.
NETLIST_JOBS  ?= 15
NETLIST_FLAGS := --binary --timing -O2 --top-module tb_top --timescale 1ns/1fs -DNO_INCLUDES -Itb \
                 -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
                 -Wno-SPECIFYIGN -Wno-PINMISSING -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNOPTFLAT \
                 -Wno-INITIALDLY \
                 --x-assign unique --x-initial unique \
                 --output-split 20000 -CFLAGS -O1 --build-jobs $(NETLIST_JOBS)

# Plusargs placed ahead of the case's own, which they override
NETLIST_CASE     ?= smoke
NETLIST_OVERRIDE ?=

# LOOPBACK as the image is built (flow/flow.mk)
NETLIST_SYNTH_HASH := $(shell (cat $(wildcard $(NETLIST_RTL)); echo loopback $(LOOPBACK)) | sha256sum | cut -c1-16)
NETLIST_SYNTH_STAMP := $(NETLIST_DIR)/synth-$(NETLIST_SYNTH_HASH)
NETLIST_BUILD_HASH := $(shell cat $(wildcard $(NETLIST_SOURCES) $(SIM_INCLUDES)) tb/netlist.mk | sha256sum | cut -c1-16)
NETLIST_BUILD_STAMP := $(NETLIST_DIR)/build-$(NETLIST_SYNTH_HASH)-$(NETLIST_BUILD_HASH)

.PHONY: netlist-synth netlist-build netlist-smoke netlist-model-test

# The block RAM model's own check, under both simulators that use the model
netlist-model-test:
	@for tool in iverilog vvp verilator; do \
	    command -v $$tool >/dev/null || { echo "netlist: $$tool not found"; exit 1; }; done
	mkdir -p $(NETLIST_DIR)/model-test
	iverilog -g2012 -o $(NETLIST_DIR)/model-test/dp16kd.vvp -s dp16kd_test tb/netlist/dp16kd_test.sv tb/netlist/DP16KD.sv
	vvp -n $(NETLIST_DIR)/model-test/dp16kd.vvp | tee $(NETLIST_DIR)/model-test/icarus.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(NETLIST_DIR)/model-test/icarus.log
	verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-DECLFILENAME --top-module dp16kd_test \
	    -Mdir $(NETLIST_DIR)/model-test/obj tb/netlist/dp16kd_test.sv tb/netlist/DP16KD.sv > $(NETLIST_DIR)/model-test/build.log 2>&1 || \
	    { tail -20 $(NETLIST_DIR)/model-test/build.log; exit 1; }
	$(NETLIST_DIR)/model-test/obj/Vdp16kd_test | tee $(NETLIST_DIR)/model-test/verilator.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(NETLIST_DIR)/model-test/verilator.log

$(NETLIST_SYNTH_STAMP):
	@for tool in yosys verilator python3; do \
	    command -v $$tool >/dev/null || { echo "netlist: $$tool not found"; exit 1; }; done
	@for file in $(NETLIST_RTL) $(NETLIST_CELLS); do \
	    test -f $$file || { echo "netlist: missing $$file"; exit 1; }; done
	mkdir -p $(NETLIST_DIR)
	rm -f $(NETLIST_DIR)/synth-* $(NETLIST_DIR)/build-*
	start=$$(date +%s); \
	yosys -q -l $(NETLIST_DIR)/synth.log -p "read_slang -v $(NETLIST_DATDIR)/ecp5/cells_bb.v $(NETLIST_RTL) --top fh_top -G LOOPBACK=$(LOOPBACK); \
	    setattr -set keep 1 $(NETLIST_KEEP); synth_ecp5 -top fh_top; tee -q -o $(NETLIST_DIR)/utilization.txt stat; \
	    techmap -map +/simcells.v t:\$$_TBUF_; write_verilog -noattr $(NETLIST_V)" && \
	echo "netlist: synthesis took $$(( $$(date +%s) - start )) s"
	touch $@

$(NETLIST_BUILD_STAMP): $(NETLIST_SYNTH_STAMP)
	@for file in $(NETLIST_SOURCES); do test -f $$file || { echo "netlist: missing $$file"; exit 1; }; done
	rm -f $(NETLIST_DIR)/build-*
	start=$$(date +%s); \
	verilator $(NETLIST_FLAGS) -Mdir $(NETLIST_DIR)/obj $(NETLIST_SOURCES) $(NETLIST_V) > $(NETLIST_DIR)/build.log 2>&1 || \
	    { tail -30 $(NETLIST_DIR)/build.log; exit 1; }; \
	echo "netlist: simulator build took $$(( $$(date +%s) - start )) s"
	touch $@

netlist-synth: $(NETLIST_SYNTH_STAMP)

netlist-build: $(NETLIST_BUILD_STAMP)

netlist-smoke: $(NETLIST_BUILD_STAMP)
	@test -f tests/cases/$(NETLIST_CASE).args || { echo "netlist: no case $(NETLIST_CASE)"; exit 1; }
	start=$$(date +%s); \
	$(NETLIST_DIR)/obj/Vtb_top +verilator+quiet $(NETLIST_OVERRIDE) \
	    $$(sed 's/#.*//' tests/cases/$(NETLIST_CASE).args) > $(NETLIST_DIR)/$(NETLIST_CASE).log 2>&1; \
	echo "exit $$?" >> $(NETLIST_DIR)/$(NETLIST_CASE).log; \
	echo "netlist: $(NETLIST_CASE) took $$(( $$(date +%s) - start )) s"
	@grep -E " (FAIL|ERROR) |^simulated" $(NETLIST_DIR)/$(NETLIST_CASE).log | head -40
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(NETLIST_DIR)/$(NETLIST_CASE).log | tail -1
	@grep -q "^exit 0$$" $(NETLIST_DIR)/$(NETLIST_CASE).log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(NETLIST_DIR)/$(NETLIST_CASE).log
