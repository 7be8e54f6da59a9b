Line coverage at 4b72b40, partial
=================================

``make coverage SIM_JOBS=5`` ran in a clean clone of 4b72b40 and was
stopped, with 47 of the CI cases done, by the same command that stopped the
full-length cases. The coverage of those 47 cases was merged afterwards with
the runner's own report function. Their RTL line coverage is 95.8 %
(3,384 of 3,533 lines), above the 90 % target, but the network loopback
cases (``loop_network_*``) were among those not run, so
``network_loop.sv`` stands at 84.6 % and is covered by its unit
testbench only (``make unit-network-loop``).

Cases merged: agg_loss, alarms, boot_page, boot_page_buffer, data_errors, errors, farend, group, group_restart, image, image_fallback, image_pointer, lane_lock, lane_slip, line_ber, line_data_header, line_overhead, line_slots, loop_card, loop_card_agg_cut, loop_card_group, loop_rtl_smoke, monitor_registers, pattern_bringup, pattern_bringup_dead, pattern_checker, pattern_constant, pattern_generator, perf_monitor, phase_relock, phase_rules_retry, phase_search, phase_search_board_reset, phase_search_events, pm_rules_rollover, pm_rules_tick, qspi, radio_clock, recenter, resets, resets_arx, resets_board, resets_clk, rx_delay, smoke, stale_entry, stamp_alias.

.. code-block:: text

     rtl/fh_top.sv                              165/  169   97.6 %
     rtl/lib/async_fifo.sv                       58/   58  100.0 %
     rtl/lib/cdc_handshake.sv                    20/   20  100.0 %
     rtl/lib/register_stages.sv                   3/    3  100.0 %
     rtl/lib/reset_copy.sv                        3/    3  100.0 %
     rtl/lib/reset_global.sv                      7/    7  100.0 %
     rtl/lib/reset_sync.sv                        9/    9  100.0 %
     rtl/lib/sync_bit.sv                          7/    7  100.0 %
     rtl/units/agg_deframer.sv                  124/  126   98.4 %
     rtl/units/agg_framer.sv                    193/  197   98.0 %
     rtl/units/agg_rx_lane.sv                    45/   45  100.0 %
     rtl/units/client_demapper.sv               147/  147  100.0 %
     rtl/units/client_mapper.sv                  90/   91   98.9 %
     rtl/units/clock_monitor.sv                  20/   20  100.0 %
     rtl/units/clock_recovery.sv                552/  573   96.3 %
     rtl/units/host_port.sv                      59/   62   95.2 %
     rtl/units/host_regs.sv                     307/  321   95.6 %
     rtl/units/image_ctrl.sv                    321/  370   86.8 %
     rtl/units/lane_deskew.sv                   110/  114   96.5 %
     rtl/units/line_rx.sv                        89/   89  100.0 %
     rtl/units/line_tx.sv                       333/  333  100.0 %
     rtl/units/network_loop.sv                   66/   78   84.6 %
     rtl/units/pattern_count.sv                  55/   55  100.0 %
     rtl/units/perf_monitor.sv                  376/  395   95.2 %
     rtl/units/phase_search.sv                  206/  222   92.8 %
     rtl/units/time_base.sv                      19/   19  100.0 %
   RTL line coverage: 3384/3533 = 95.8 %
