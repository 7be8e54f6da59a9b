RTL line coverage at 323b96d
============================

``make coverage SIM_JOBS=6`` was run in a clean clone of 323b96d, whose RTL
is that of 8e6cc16, the release 1.2 RTL, and whose testbench holds the
pattern counts to the checker's own record of blocks and adds the cases
``pattern_constant``, ``pattern_bringup_dead`` and ``pattern_restart``. It
builds the top-level testbench with Verilator's line coverage, runs the 46
CI cases on it and merges the coverage data of the RTL files. Every case
passed, and 3,205 of 3,329 RTL lines were hit (96.3 %), against the
requirement's 90 % and 96.2 % at b122f6a. The redesigned pattern logic is
fully covered: ``line_rx``, ``line_tx`` and ``pattern_count`` at 100 %,
``host_regs`` at 96.4 %. The least covered unit is still ``image_ctrl``
(89.0 %).

.. code-block:: text

   46 cases passed, 0 known failures, 0 failed
     rtl/fh_top.sv                              134/  138   97.1 %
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
     rtl/units/clock_recovery.sv                563/  584   96.4 %
     rtl/units/host_port.sv                      59/   62   95.2 %
     rtl/units/host_regs.sv                     293/  304   96.4 %
     rtl/units/image_ctrl.sv                    317/  356   89.0 %
     rtl/units/lane_deskew.sv                   113/  117   96.6 %
     rtl/units/line_rx.sv                        85/   85  100.0 %
     rtl/units/line_tx.sv                       317/  317  100.0 %
     rtl/units/pattern_count.sv                  55/   55  100.0 %
     rtl/units/perf_monitor.sv                  383/  402   95.3 %
     rtl/units/phase_search.sv                  206/  222   92.8 %
     rtl/units/time_base.sv                      19/   19  100.0 %
   RTL line coverage: 3205/3329 = 96.3 %

The pattern cases in this run (wall time with six cases side by side, on a
machine that also ran place and route and the full-length cases):

.. code-block:: text

   PASS pattern_generator: 248 passed, 0 failed, exit 0 (637 s, 2690 us simulated)
   PASS pattern_checker: 57 passed, 0 failed, exit 0 (326 s, 1564 us simulated)
   PASS pattern_bringup: 24 passed, 0 failed, exit 0 (296 s, 2034 us simulated)
   PASS pattern_bringup_dead: 10 passed, 0 failed, exit 0 (162 s, 1362 us simulated)
   PASS pattern_constant: 36 passed, 0 failed, exit 0 (110 s, 615 us simulated)
   PASS pattern_restart: 43 passed, 0 failed, exit 0 (42 s, 356 us simulated)
