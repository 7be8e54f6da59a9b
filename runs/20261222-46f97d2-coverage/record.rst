RTL line coverage at 46f97d2
============================

``make coverage SIM_JOBS=6`` was run on a clean export of commit 46f97d2. It
builds the top-level testbench with Verilator's line coverage and runs the
27 CI cases on it, then merges the coverage data of the RTL files. Every
case passed, and 2,989 of 3,134 RTL lines were hit (95.4 %), against the
requirement's 90 %. The least covered unit is still ``image_ctrl``
(88.8 %), for the reasons given at 89b08f0. The line of ``lane_deskew``
that raises a lane's hunt request is not hit by any CI case. Only the
full-length ``phase_search_host`` makes a lane keep block lock one bit off,
and it passed at 46f97d2 (``runs/20261222-46f97d2-phase-full``).

.. code-block:: text

   27 cases passed, 0 known failures, 0 failed
     rtl/fh_top.sv                              124/  128   96.9 %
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
     rtl/units/clock_recovery.sv                541/  576   93.9 %
     rtl/units/host_port.sv                      59/   62   95.2 %
     rtl/units/host_regs.sv                     254/  268   94.8 %
     rtl/units/image_ctrl.sv                    316/  356   88.8 %
     rtl/units/lane_deskew.sv                   110/  117   94.0 %
     rtl/units/line_rx.sv                        47/   47  100.0 %
     rtl/units/line_tx.sv                       269/  269  100.0 %
     rtl/units/perf_monitor.sv                  383/  402   95.3 %
     rtl/units/phase_search.sv                  206/  222   92.8 %
     rtl/units/time_base.sv                      19/   19  100.0 %
   RTL line coverage: 2989/3134 = 95.4 %
