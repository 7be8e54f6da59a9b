`verilator_config
// Vendor cell declarations from Yosys, read only for their port lists
lint_off -file "*/ecp5/cells_bb.v"

// Shared constants that only some units use
lint_off -rule UNUSEDPARAM -file "*rtl/fh_pkg.sv"

// The loops take rst_ctx_n into clk_core through sync_bit on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/fh_top.sv" -match "*rst_ctx_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/lib/reset_sync.sv" -match "*ctx_link_reset*"

// line_tx decodes the command code into registers of its own on arrival
lint_off -rule UNUSEDSIGNAL -file "*rtl/units/line_tx.sv" -match "*'command'*"

// The block RAM's port list is the vendor cell's, and the buffer leaves its
// port A outputs and the upper half of port B open
lint_off -file "*rtl/lib/ecp5_cells.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/units/client_demapper.sv" -match "*'DOA*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/units/client_demapper.sv" -match "*'block_out'*"

// The loop reads no loopback bits of the link settings
lint_off -rule UNUSEDSIGNAL -file "*rtl/units/clock_recovery.sv" -match "*Bits of signal are not used: 'cfg'*"
