Unit sizes and out-of-context timing at 89c28e3
===============================================

``make unit-report`` ran in a clean clone of 89c28e3, the release 1.3 RTL,
and ``make ooc`` in clean clones of 407079b and, for ``line_rx``, of
89c28e3. The two commits differ in ``line_rx`` alone, so every other
unit's netlist, and nextpnr's result on it, is the same at both.
``units.txt`` is the unit report at 89c28e3.

The estimated total is 51,200 LUTs and 110 block RAMs. The card's units
add up to 50,725 LUTs and 98 block RAMs. The test pattern bar passes with
23.8 LUTs and 133.0 flip-flops per link against 168 and 133 (the flip-flop
figure sits on its limit, as it did at 8e6cc16, since the registers without
reset keep their flops).

Every unit whose RTL changed since 44e0d71 was placed and routed alone
with ``--out-of-context``. nextpnr takes one frequency for every clock of a
unit, so a unit with a 120 MHz clock ran at 160 MHz and its ``clk_core``
paths are judged against 100 MHz, a third above 75. The make target fails
such a unit on its ``clk_core`` figure, which is expected.

.. list-table:: Routed Fmax alone, MHz
   :header-rows: 1

   * - Unit
     - Clock
     - Fmax
     - A third above the clock
   * - ``line_tx``
     - ``clk_ctx``
     - 184.30 (164.88 at 8e6cc16)
     - 160
   * - ``line_rx``
     - ``clk_rx``
     - 173.46 (165.23 at 407079b)
     - 160
   * - ``clock_recovery``
     - ``clk_ctx``, ``clk_core``
     - 307.31, 168.89
     - 160, 100
   * - ``client_mapper``
     - ``clk_rx``, ``clk_core``
     - 176.12, 149.21
     - 160, 100
   * - ``agg_rx_lane``
     - ``clk_arx``
     - 198.37
     - 160
   * - ``lane_deskew``
     - ``clk_arx``, ``clk_core``
     - 183.96, 135.43
     - 160, 100
   * - ``agg_framer``
     - ``clk_atx``, ``clk_core``
     - 165.76, 121.76
     - 160, 100
   * - ``agg_deframer``
     - ``clk_core``
     - 201.37
     - 100
   * - ``host_regs``
     - ``clk_host``, ``clk_core``
     - 204.96, 100.38
     - 67, 100
   * - ``perf_monitor``
     - ``clk_core``
     - 98.55 (101.54 at b6b8c59)
     - 100
   * - ``image_ctrl``
     - ``clk_host``
     - 105.76
     - 67
   * - ``pattern_count`` (unchanged, run at 89c28e3)
     - ``clk_core``
     - 155.93
     - 100

``perf_monitor`` alone is 1.5 % short of a third above ``clk_core``. Its
worst path runs from the tally slot through the tally read and the
``taken_value`` select into ``taken_hold``, eight LUTs with 8.0 ns of its
10.15 ns in routing. The same unit reached 101.54 MHz before its registers
lost their reset, and it has met ``clk_core`` in every full-size run. It is
listed in the README's known issues.
