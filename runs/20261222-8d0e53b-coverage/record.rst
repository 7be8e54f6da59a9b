RTL line coverage at 8d0e53b
============================

``make coverage SIM_JOBS=3`` was run in a clean clone of 8d0e53b, the release
RTL, with the testbench of that commit. It builds the top-level testbench
with Verilator's line coverage, runs the 36 CI cases of that commit on it and
merges the coverage data of the RTL files. Every case passed, and 3,029 of
3,155 RTL lines were hit (96.0 %), against the requirement's 90 % and 95.4 %
at 46f97d2. The least covered unit is still ``image_ctrl`` (89.0 %). The
four monitor rule cases added after 8d0e53b (``pm_rules_tick``,
``pm_rules_rollover``, ``los_timing``, ``recenter``) change the testbench
only and were not part of this run.

.. code-block:: text

   36 cases passed, 0 known failures, 0 failed
     rtl/fh_top.sv                              126/  130   96.9 %
     rtl/lib/async_fifo.sv                       55/   55  100.0 %
     rtl/lib/cdc_handshake.sv                    20/   20  100.0 %
     rtl/lib/reset_sync.sv                        3/    3  100.0 %
     rtl/lib/sync_bit.sv                          7/    7  100.0 %
     rtl/units/agg_deframer.sv                  124/  126   98.4 %
     rtl/units/agg_framer.sv                    148/  152   97.4 %
     rtl/units/agg_rx_lane.sv                    48/   48  100.0 %
     rtl/units/client_demapper.sv               140/  140  100.0 %
     rtl/units/client_mapper.sv                  96/   97   99.0 %
     rtl/units/clock_monitor.sv                  20/   20  100.0 %
     rtl/units/clock_recovery.sv                561/  584   96.1 %
     rtl/units/host_port.sv                      59/   62   95.2 %
     rtl/units/host_regs.sv                     261/  273   95.6 %
     rtl/units/image_ctrl.sv                    317/  356   89.0 %
     rtl/units/lane_deskew.sv                   114/  117   97.4 %
     rtl/units/line_rx.sv                        47/   47  100.0 %
     rtl/units/line_tx.sv                       275/  275  100.0 %
     rtl/units/perf_monitor.sv                  383/  402   95.3 %
     rtl/units/phase_search.sv                  206/  222   92.8 %
     rtl/units/time_base.sv                      19/   19  100.0 %
   RTL line coverage: 3029/3155 = 96.0 %
