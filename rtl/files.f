rtl/fh_pkg.sv
rtl/lib/ecp5_cells.sv
rtl/lib/sync_bit.sv
rtl/lib/reset_sync.sv
rtl/lib/reset_copy.sv
rtl/lib/reset_global.sv
rtl/lib/cdc_handshake.sv
rtl/lib/async_fifo.sv
rtl/lib/register_stages.sv
rtl/units/clock_monitor.sv
rtl/units/time_base.sv
rtl/units/line_rx.sv
rtl/units/pattern_count.sv
rtl/units/client_mapper.sv
rtl/units/agg_frame_pkg.sv
rtl/units/agg_framer.sv
rtl/units/agg_rx_lane.sv
rtl/units/lane_deskew.sv
rtl/units/agg_deframer.sv
rtl/units/client_demapper.sv
rtl/units/network_loop.sv
rtl/units/clock_recovery.sv
rtl/units/line_tx.sv
rtl/units/host_port.sv
rtl/units/perf_monitor.sv
rtl/units/host_regs.sv
rtl/units/image_ctrl.sv
rtl/units/phase_search.sv
rtl/fh_top.sv
