Primary clock networks at 4a02759
=================================

Every routed seed of release 1.1 drives only 9 of the card's 13 primary
clocks. nextpnr's global router gives a clock with a load other than a
flip-flop, LUT RAM or I/O logic clock pin only networks 0 to 7, and the eight
receive clocks, which clock the mapper FIFOs' block RAM, take them first.
``clk_atx`` has no such load and takes 8. ``clk_core``, ``clk_ctx``,
``clk_arx`` and ``clk_host`` are skipped without a message, and the main
router does not route global nets, so their loads, the two transmit PLL
references among them, get no clock. The release 1.1 log has nine
``routing clock net`` lines, and the centre muxes of its configuration
drive networks 0 to 8 only:

.. code-block:: text

   Info:     routing clock net $glbnet$rx_clk[7]$TRELLIS_IO_IN using global 7
   Info:     routing clock net $glbnet$clk_atx using global 8
   .../pnr-09304491c0919081/seed-1
     UL: 9 of 13 DCCA networks driven (0 1 2 3 4 5 6 7 8), FAIL

Seeds 3 and 4 of release 1.1 show the same. From 4a02759,
``flow/global_routes.py`` lays the skipped clocks on networks 9 to 12 before
nextpnr's own global routing, and ``globals.txt`` and the centre mux check
judge every routed run. This run is seed 1 of ``make pnr`` on the release
candidate netlist (synthesis ``f027a5fce3ba76f2``), with the flow of
4a02759. nextpnr made the same assignment that the script predicted
(``global_routes.txt``).

.. list-table:: Primary clock networks, seed 1
   :header-rows: 1

   * - Clock
     - Release 1.1
     - 4a02759
     - Load pins reached at 4a02759
   * - ``clk_rx[0]`` to ``clk_rx[7]``
     - 0 to 7
     - 0 to 7
     - 481 of 481 each
   * - ``clk_atx``
     - 8
     - 8
     - 1,191 of 1,191
   * - ``clk_host``
     - none
     - 9
     - 985 of 985
   * - ``clk_arx``
     - none
     - 10
     - 1,746 of 1,746
   * - ``clk_ctx``
     - none
     - 11
     - 11,074 of 11,074
   * - ``clk_core``
     - none
     - 12
     - 26,678 of 26,678

``clk_core`` reaches the CLKI of both transmit PLLs through the clock mux of
the PLL's CIB tile (``CIB_R4C125:CIB_PLL0 arc: JCLK0 G_HPBX1200`` and the
same in ``CIB_R94C2``). Every clock met its real target and hold was met
(``timing.txt``). The tightest was ``clk_ctx`` at 125.64 MHz, which misses
the 126.42 MHz that nextpnr derives from its raised ``clk_core_in``. Placement
took 452 s, routing 3,998 s, and the bitstream packs (1,476,177 bytes).

The run still fails ``report.py``, on the crossing check. One held bus of
``link[4].line_rx`` in the crossing list names a sink pin that the routed
design does not have on that net, and the group also lists launches from the
other seven receive clocks. This is the crossing list of the release
candidate netlist against nextpnr's packed names and has nothing to do with
clock routing, but no run of that netlist without the new routes was
compared. The hardware was not tried, and the tap and spine buffers of each
load's tile are laid by the script but not checked after routing.
