Test pattern measure and crossing check at aeeb54b
==================================================

These ran in the work tree at aeeb54b with an empty build folder, on at
most three cores beside other place and route runs: ``make unit-report``,
``make synth``, ``make crossings``, ``make crossings-check`` and ``make
pnr`` of the committed seed. The card was also synthesized at ccfeacd (the
RTL of release 1.4) and at c9912bc, and both unit checks were made to fail
once on a bad input.

Test pattern size
-----------------

Release 1.4 judged the test pattern logic by the growth of ``line_rx`` and
``line_tx`` over release 1.0, which also holds the two ``count_adjust``
flip-flops per link that ``line_tx`` gained for ``clk_ctx``, and missed
with 135.0 flip-flops against 133. The report now builds both units a
second time with ``PATTERN`` at 0, which ties the generator's controls and
the checker's reset to constants so that synthesis removes them, and takes
the difference plus an eighth of the count engine against a tenth of the
units without the pattern logic. It also fails if any of 21 named pattern
registers is missing from the full build or left in the reduced one.

.. code-block:: text

   $ make unit-report UNIT_JOBS=1
   test pattern logic, per link                           LUT  limit      FF  limit  RAM
   line_rx and line_tx without it (PATTERN=0)            1543           1352           0
   line_rx and line_tx, difference                         94            112           0
   count engine, an eighth of 382 LUT, 80 FF             47.8           10.0           0
   generator, checker and counts                        141.8  154.3   122.0  135.2    0
   line interface over release 1.0 (beside the bar)       -44            125           0
   register file, all links (beside the bar)              322             50           0
   test pattern logic: PASS

.. list-table:: Per link, against the bar
   :header-rows: 1

   * - Measure
     - LUT4s
     - Bar
     - Flip-flops
     - Bar
   * - growth over release 1.0 plus the engine, fcf961a
     - 3.8
     - 168
     - **135.0**
     - 133
   * - with and without ``PATTERN`` plus the engine, aeeb54b
     - 141.8
     - 154.3
     - 122.0
     - 135.2

The unit rows are those of fcf961a (50,516 LUTs, 98 block RAMs), so the
default ``PATTERN`` changed no unit. The two bad inputs, each a temporary
edit that was not committed, made the report fail:

.. code-block:: text

   bar lowered to a twentieth
   generator, checker and counts                        141.8   77.2   122.0   67.6    0
   test pattern logic: FAIL, over a tenth of the line interface without it or uses block RAM

   line_tx's enable synchronizer fed by pattern_enable whatever PATTERN is
   unit_report: FAIL: line_tx PATTERN=0 still holds pattern registers enable_sync.meta,
   enable_sync.q, pattern, pattern_lag, pattern_on, pattern_settled, pattern_wanted, pattern_window

The card synthesized at c9912bc, which adds only the parameter to the RTL,
has every cell, parameter and connection of the one at ccfeacd (88,603
cells, 38,755 LUT4s, 44,097 flip-flops). ``line_rx`` and ``line_tx``
synthesized alone are identical in the same way. A first form of the tie,
``pattern_enable && PATTERN``, changed the mapping of ``line_tx`` by 18
LUT4s at the default, so the parameter selects with ``?:`` instead.

Crossing check
--------------

At ccfeacd synthesis names eight ``check_report`` bits, one per link, only
after nets of ``pattern_count``, and the check's fallback matched them to
the ``check_toggle`` on their own receive clock. The fallback took any
toggle of the module on that clock. It now takes one only when the module
has exactly one toggle on that clock, and ``line_rx`` keeps ``check_report``
with ``(* keep *)`` so that the fallback is not needed on the card.

.. list-table:: ``flow/crossings.py`` on the card
   :header-rows: 1

   * - Netlist
     - Recognized
     - Matched by clock
     - Result
   * - ccfeacd, new script
     - 3,451
     - 8
     - pass
   * - aeeb54b (``make crossings``)
     - 3,451
     - 0
     - pass

``make crossings-check`` passed. Its new case, two ``cdc_handshake``
between the same two clocks, passes with its names (32 connections) and
fails with the first one's ``hold`` registers hidden, on all eight bits:

.. code-block:: text

   crossings: cdc_handshake bus register data_b_TRELLIS_FF_Q has a source in no known
   instance and 2 toggles on clk_a (first.req_toggle, second.req_toggle):
   $44 (clk_a) -> first.dst_data[0] (clk_b)
   crossings: 24 connections recognized, 8 not: FAIL

With the crossing script of 4a47b9c put back, the hidden case passed (32
connections) and ``make crossings-check`` failed, as it must.

The keep changed the card's netlist. The flip-flops, carry cells, RAMs and
every other cell type keep their counts, but the LUT4s went from 38,755 to
38,742. The routed runs of release 1.4 were made on the earlier netlist.

Committed seed on the changed netlist
-------------------------------------

``make pnr`` of seed 1 at aeeb54b ran with ``--threads 2`` added to
``PNR_OPTS`` to stay within three cores, in 1,490 s. It routed, with no
hold violation, every crossing within its bound (502 groups), the time bus
spread at 0.000 ns and every primary clock reaching every load, but
``clk_ctx`` missed. ``report.py`` failed the run.

.. code-block:: text

   clock         target MHz    Fmax MHz  slack ns  result
   clk_arx           120.00      156.49     1.943  PASS
   clk_atx           120.00      150.99     1.710  PASS
   clk_core           75.00       80.76     0.950  PASS
   clk_ctx           120.00      109.84    -0.771  FAIL
   clk_host           50.00      105.49    10.520  PASS
   clk_rx[6]         120.00      131.96     0.755  PASS
   run seed-1: FAIL

The netlist of ccfeacd, placed and routed the same way with ``--threads 2``
(1,721 s, outside make, with the new crossing script), gives exactly the
seed 1 figures of release 1.4 and passes, so the thread count does not
change the result and the miss comes from the changed netlist.

.. list-table:: Seed 1, Fmax in MHz
   :header-rows: 1

   * - Clock
     - Target
     - ccfeacd
     - aeeb54b
   * - ``clk_core``
     - 75
     - 87.66
     - 80.76
   * - ``clk_ctx``
     - 120
     - 125.99
     - **109.84**
   * - ``clk_atx``
     - 120
     - 159.49
     - 150.99
   * - ``clk_arx``
     - 120
     - 154.49
     - 156.49
   * - ``clk_host``
     - 50
     - 99.79
     - 105.49

Seeds 2 to 4 were not run on either netlist here. On the card the fallback
with its new rule is exact, because each link's reports run on their own
receive clock, so the keep is not needed for the check to pass. Dropping
it gives back the release's netlist. The netlist run and the four-state
runs were not repeated at aeeb54b.
