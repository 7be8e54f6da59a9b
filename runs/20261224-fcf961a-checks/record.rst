Checks at fcf961a
=================

These ran in a clean clone of fcf961a, one after another on one core,
beside the place and route and the full-length cases: ``make xcheck``,
``make xcheck-late``, ``make formal``, ``make unit-fill-slope`` and ``make
unit-report``. fcf961a holds the RTL, testbench and synthesis of release
1.4. The later commits of the release change the crossing check script,
tests and documents only.

Four-state runs
---------------

Both runs hold the receive phase by the host override, so the aggregate
comes up and every ``line_tx`` runs within them. No probe showed an unknown.

.. code-block:: text

   $ make xcheck
   run took 610 s
   simulated 471.5 us
   227687.7 ns NOTE  aggregate up 1, demappers aligned 11111111, line_tx running 11111111
   1683 passed, 0 failed

   $ make xcheck-late
   run took 451 s
   simulated 479.3 us
     3060.0 ns NOTE  host released on edge 3 after its reset input, 3 edges under reset
     3061.0 ns NOTE  write to LINK_CTRL of link 0 in the first clk_host cycle
     7043.3 ns NOTE  core released on edge 3 after its reset input, 3 edges under reset
    11932.5 ns NOTE  ctx released on edge 3 after its reset input, 16 edges under reset
    11948.4 ns NOTE  ctx outputs high at the release and at E + 1
    17955.8 ns NOTE  rx0 released on edge 3 after its reset input, 140 edges under reset
    18235.5 ns NOTE  link 0 word 0 written at E + 34, 06c0168077013206
   235412.7 ns NOTE  aggregate up 1, demappers aligned 11111111, line_tx running 11111111
   1738 passed, 0 failed

The counts are above those of 87b2005 (1,619 and 1,674) because the
probe generator finds more registers by name in the elaborated design: 1,222
at fcf961a against 1,158 at 87b2005, for the same 383 listed probes.
The fault targets (``make xcheck-fault``, ``make xcheck-late-fault``) were
not run at this commit. They failed as they must at 87b2005
(``runs/20261224-87b2005-xcheck-late``).

Formal proof and unit testbench
-------------------------------

``make formal`` passed its 14 rows, with its 8 planted faults caught
(``formal.txt``). ``make unit-fill-slope`` passed 13 checks.

Unit sizes
----------

``make unit-report`` failed, on the test pattern bar (``units.txt``). The
card's units add up to 50,516 LUTs and 98 block RAMs against the estimate
of 51,200 and 110. The test pattern growth per link is 3.8 LUTs and 135.0
flip-flops against 168 and 133. The report takes the growth of
``line_rx`` and ``line_tx`` over release 1.0 as the pattern logic's cost,
so it now also counts the two flops per link of ``line_tx``'s
``count_adjust``, the copy of the pacing adjustment that feeds the
position count since this release. The pattern logic itself did not
change since 89c28e3, where the figure was 133.0. The bar is listed as
missed in the README.

.. code-block:: text

   test pattern growth, per link                  LUT  limit      FF  limit  RAM
   line_rx and line_tx over release 1.0           -44            125           0
   count engine, an eighth of 382 LUT, 80 FF     47.8           10.0           0
   whole checker and generator                    3.8    168   135.0    133    0
   test pattern growth: FAIL, over a tenth of release 1.0's line interface or uses block RAM

Out-of-context timing
---------------------

Every unit whose RTL changed since 89c28e3 was placed and routed alone with
``make ooc`` in a clean clone of 5ae58a9, whose RTL of these units is that
of fcf961a (``client_demapper`` differs in a comment only, and its RAMs read
without their output register, as in the card). A unit with a 120 MHz clock
ran at 160 MHz and one with only ``clk_core`` and ``clk_host`` at 100 MHz,
a third above ``clk_core``. nextpnr takes one frequency for every clock, so
the ``clk_core`` figure of a 160 MHz run is judged against 100 MHz.
``perf_monitor`` comes from ``runs/20261223-6e0454d-perf-monitor``, whose
``perf_monitor.sv`` is that of fcf961a.

.. list-table:: Routed Fmax alone, MHz
   :header-rows: 1

   * - Unit
     - Clock
     - Fmax
     - A third above the clock
   * - ``line_tx``
     - ``clk_ctx``
     - 173.82 (184.30 at 89c28e3)
     - 160
   * - ``client_demapper``
     - ``clk_ctx``, ``clk_core``
     - 162.73, 148.28
     - 160, 100
   * - ``clock_recovery``
     - ``clk_ctx``, ``clk_core``
     - 285.31, 177.97
     - 160, 100
   * - ``client_mapper``
     - ``clk_rx``, ``clk_core``
     - 184.91, 133.76
     - 160, 100
   * - ``lane_deskew``
     - ``clk_arx``, ``clk_core``
     - 184.09, 137.06
     - 160, 100
   * - ``agg_framer``
     - ``clk_atx``, ``clk_core``
     - 161.55, 112.97
     - 160, 100
   * - ``time_base``
     - ``clk_ctx``, ``clk_core``
     - 244.80, 249.75
     - 160, 100
   * - ``host_regs``
     - ``clk_host``, ``clk_core``
     - 197.43, 109.43
     - 67, 100
   * - ``perf_monitor``
     - ``clk_core``
     - 117.04 (98.55 at 89c28e3)
     - 100

Every unit is a third above its clocks. ``agg_framer`` has 1 % left at
160 MHz.
