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

Figures of the cases
--------------------

The case logs are not committed. These figures come from the cases of this
run, which run at the CI gains (``doc/testbench.rst`` says what each case
checks):

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
   * - ``data_errors``
     - 1,202 hits in data blocks, each seen as exactly one wrong output bit
       on the owning link at the bit it hit, CRC clean and BIP-8 as the
       specification gives it
   * - ``line_overhead``, ``line_slots``, ``line_ber``,
       ``line_data_header``
     - output errors and counts as in the specification's table of line
       error outcomes
   * - ``line_loss``
     - at 2e-2 the aggregate is lost, every link idle 20.6 µs after the
       errors begin and relocked 86.5 to 89.5 µs after they stop
   * - ``radio_clock``
     - loss of signal and its seconds counted, output idle 6.8 µs after
       the stop, holdover through the stop, tracking 82.5 µs after the
       restart and bit-exact output
   * - ``los_timing``
     - for one stop at each phase of the card's divider, raised 78.08 to
       78.83 ``clk_core`` cycles after the divider's last toggle and 1,026
       to 1,044 ns after the last rising edge, cleared 1,106 to 1,119 ns
       after the first rising edge of the restart
   * - ``pm_rules_tick``, ``pm_rules_rollover``
     - every record exactly equal to the reference at the boundaries the
       rules give, every end timed on ``host_irq_n``
   * - ``group``, ``stamp_alias``, ``group_restart``
     - pass at the CI gains, and the master that restarts alone raises no
       false group alarm in its members
