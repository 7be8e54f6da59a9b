RTL line coverage at 17c68ee, release 1.5
=========================================

``make coverage SIM_JOBS=4`` ran in a clean clone of 17c68ee, the release
1.5 RTL and testbench, beside the full-length cases and the place and route
runs. It builds the top-level testbench with Verilator's line coverage, runs
the 53 CI cases on it (50 before, with ``start_word_late``,
``answer_foreign`` and ``start_restart`` added) and merges the coverage
data of the RTL files. Every case passed (``cases.txt``), with the start
word and own answer checks in every case, and 3,202 of 3,335 RTL lines were
hit (96.0 %), against the requirement's 90 %. The least covered unit is
``image_ctrl`` (86.8 %), unchanged since release 1.4.

.. code-block:: text

   53 cases passed, 0 known failures, 0 failed
     rtl/fh_top.sv                              134/  138   97.1 %
     rtl/lib/async_fifo.sv                       56/   56  100.0 %
     rtl/lib/cdc_handshake.sv                    20/   20  100.0 %
     rtl/lib/register_stages.sv                   3/    3  100.0 %
     rtl/lib/reset_copy.sv                        3/    3  100.0 %
     rtl/lib/reset_global.sv                      7/    7  100.0 %
     rtl/lib/reset_sync.sv                        9/    9  100.0 %
     rtl/lib/sync_bit.sv                          7/    7  100.0 %
     rtl/units/agg_deframer.sv                  124/  126   98.4 %
     rtl/units/agg_framer.sv                    149/  153   97.4 %
     rtl/units/agg_rx_lane.sv                    45/   45  100.0 %
     rtl/units/client_demapper.sv               134/  134  100.0 %
     rtl/units/client_mapper.sv                  90/   91   98.9 %
     rtl/units/clock_monitor.sv                  20/   20  100.0 %
     rtl/units/clock_recovery.sv                552/  573   96.3 %
     rtl/units/host_port.sv                      59/   62   95.2 %
     rtl/units/host_regs.sv                     291/  302   96.4 %
     rtl/units/image_ctrl.sv                    321/  370   86.8 %
     rtl/units/lane_deskew.sv                   111/  114   97.4 %
     rtl/units/line_rx.sv                        80/   80  100.0 %
     rtl/units/line_tx.sv                       331/  331  100.0 %
     rtl/units/pattern_count.sv                  55/   55  100.0 %
     rtl/units/perf_monitor.sv                  376/  395   95.2 %
     rtl/units/phase_search.sv                  206/  222   92.8 %
     rtl/units/time_base.sv                      19/   19  100.0 %
   RTL line coverage: 3202/3335 = 96.0 %
