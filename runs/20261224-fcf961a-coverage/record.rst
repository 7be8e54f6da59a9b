RTL line coverage at fcf961a
============================

``make coverage SIM_JOBS=5`` ran in a clean clone of fcf961a, the release
1.4 RTL and testbench, at low priority beside the full-length cases and the
place and route runs. It builds the top-level testbench with Verilator's
line coverage, runs the 50 CI cases on it and merges the coverage data of
the RTL files. Every case passed (``cases.txt``), and 3,184 of 3,317 RTL
lines were hit (96.0 %), against the requirement's 90 % and 96.3 % at
323b96d. The least covered unit is ``image_ctrl`` (86.8 %, 370 lines, against
89.0 % of 356 lines at 323b96d, before the engine built the jump page
itself).

.. code-block:: text

   50 cases passed, 0 known failures, 0 failed
     rtl/fh_top.sv                              134/  138   97.1 %
     rtl/lib/async_fifo.sv                       55/   55  100.0 %
     rtl/lib/cdc_handshake.sv                    20/   20  100.0 %
     rtl/lib/reset_copy.sv                        3/    3  100.0 %
     rtl/lib/reset_global.sv                      7/    7  100.0 %
     rtl/lib/reset_sync.sv                        3/    3  100.0 %
     rtl/lib/sync_bit.sv                          7/    7  100.0 %
     rtl/units/agg_deframer.sv                  124/  126   98.4 %
     rtl/units/agg_framer.sv                    149/  153   97.4 %
     rtl/units/agg_rx_lane.sv                    45/   45  100.0 %
     rtl/units/client_demapper.sv               140/  140  100.0 %
     rtl/units/client_mapper.sv                  90/   91   98.9 %
     rtl/units/clock_monitor.sv                  20/   20  100.0 %
     rtl/units/clock_recovery.sv                552/  573   96.3 %
     rtl/units/host_port.sv                      59/   62   95.2 %
     rtl/units/host_regs.sv                     291/  302   96.4 %
     rtl/units/image_ctrl.sv                    321/  370   86.8 %
     rtl/units/lane_deskew.sv                   111/  114   97.4 %
     rtl/units/line_rx.sv                        79/   79  100.0 %
     rtl/units/line_tx.sv                       318/  318  100.0 %
     rtl/units/pattern_count.sv                  55/   55  100.0 %
     rtl/units/perf_monitor.sv                  376/  395   95.2 %
     rtl/units/phase_search.sv                  206/  222   92.8 %
     rtl/units/time_base.sv                      19/   19  100.0 %
   RTL line coverage: 3184/3317 = 96.0 %
