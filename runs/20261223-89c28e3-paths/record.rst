Worst clk_ctx endpoints at 89c28e3
==================================

The release 1.3 run was made again on a new machine, in a clean clone of
89c28e3 with ``make full``, the only change being nextpnr's ``--write`` of
the routed design. All four bitstreams came out bit for bit as in
``runs/20261223-89c28e3`` (``bitstreams.txt``), and every clock's Fmax,
hold and crossing figure is the same.

nextpnr prints one critical path per clock. Its JSON report with
``--detailed-timing-report``, which every run writes, also holds the latest
arrival at every register input, so ``flow/worst_paths.py`` lists the ten
latest ``clk_ctx`` and ``clk_core`` endpoints of each seed
(``worst_endpoints.txt``). The arrival covers clock-to-output, logic and
routing, not the capturing register's setup time. The sinks of the listed
clock crossings are left out, because the report gives the capture clock
of an arrival but not its launch clock. Flip-flops that synthesis named
after their logic keep those names, so the causes below were read from the
``src`` attribute of each endpoint in the netlist (the RTL process it comes
from), from the nets around it and from the paths that nextpnr printed.

.. list-table:: Ten latest clk_ctx endpoints per seed, by cause
   :header-rows: 1

   * - Cause
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``line_tx`` position count, the bits started added through a carry
       chain, then the playing enable and the command's load
     - 9 (7.84 to 8.23 ns)
     - 0
     - 2
     - 2
   * - ``line_tx`` start compare, ``sample_time`` less ``start_time``
     - 0
     - 3
     - 0
     - 7
   * - ``client_demapper`` block RAM read into ``bank_out``
     - 0
     - 7 (7.17 to 7.38 ns)
     - 4 (7.59 to 7.96 ns)
     - 1 (7.77 ns, the seed's worst)
   * - ``line_tx`` pacing state and adjustments, after ``start_next``
     - 0
     - 0
     - 4 (8.34 ns, the seed's worst)
     - 0
   * - release of a crossing's ``clk_ctx`` bridge
     - 1 (8.14 ns, plus 0.36 ns LSR setup, the seed's worst)
     - 0
     - 0
     - 0

Three causes recur. The position count of the measurement search adds the
bits started, decoded from the pacing state, through a carry chain, and
then passes two levels of logic for its enable and the command's load
before the register. The block RAM read spends 5.05 ns in the RAM's
clock-to-output and the rest on a route to a fabric register that the
placer put up to 24 columns from the RAM (seed 4, X51/Y70 to X27/Y89,
2.72 ns). The start compare subtracts ``start_time`` from the shared
``sample_time`` bus, at 7.11 to 7.32 ns, within the period on every seed.
``start_next`` reached the pacing state through six LUTs after a 2.80 ns
route on seed 3, where it missed by 8 ps, and the reset release on seed 1
is the gate that ``flow/reset_loads.py`` had hung off the core reset's
buffer.

.. code-block:: text

   seed 1
   clk-to-q  0.46  0.46 Source link[0].clock_recovery.ctl_crossing.dst_reset.stages_TRELLIS_FF_DI.Q
   routing   3.92  4.38 Net link[0].clock_recovery.ctl_crossing.dst_reset.stages_TRELLIS_FF_DI_Q (90,92) -> (56,57)
   logic     0.21  4.59 Source link[0].clock_recovery.ctl_crossing.dst_reset.stages_TRELLIS_FF_DI_Q_LUT4_D.F
   routing   3.56  8.14 Net ...dst_reset.stages_TRELLIS_FF_DI_Q_LUT4_D_Z (56,57) -> (88,91)
   setup     0.36  8.50 Source link[0].line_tx.command_drop_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_1.LSR
   seed 3
   clk-to-q  0.46  0.46 Source link[0].line_tx.start_next_TRELLIS_FF_Q.Q
   routing   2.80  3.26 Net ... (56,57) -> (81,76)
   (six LUTs, 1.26 ns logic, 3.63 ns routing)
   routing   0.12  8.34 Net ... (80,74) -> (80,74)
   seed 4
   clk-to-q  5.05  5.05 Source link[0].client_demapper.gen_bank[0].buffer.0.0.DOB16
   routing   2.72  7.77 Net link[0].client_demapper.ram_q[88] (51,70) -> (27,89)

The ``clk_core`` endpoints are mostly ``client_mapper``'s record plan
(``plan_record``) on every seed, at 83.73 to 87.98 MHz against nextpnr's
79 MHz target.

nextpnr derives ``clk_ctx`` and ``clk_atx`` from the 79 MHz that the flow
gives ``clk_core_in``, so it already aimed at 126.42 MHz for ``clk_ctx``
(the first line of each seed above, and ``Derived frequency constraint of
126.4 MHz for net clk_ctx`` in each log). The misses came at 117.66 and
119.89 MHz against that aim, from the causes above rather than from a low
target.
