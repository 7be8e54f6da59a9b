Unit checks at b640ccc
======================

These ran in a clean clone of b640ccc, whose RTL is that of 4120f1b (both
loopbacks, the block source chosen in front of the framer, the checker's
report register, ``next_word`` without a clear and the lane FIFO's empty
check on Gray codes).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make unit-report UNIT_JOBS=3``
     - test pattern logic PASS (131.8 LUT4s and 133.0 flip-flops per link
       against 165.2 and 136.1), loopbacks FAIL (4,604 LUT4s and 16 block
       RAMs in the units against 3,000 and 8), exit 2. All units total
       52,960 LUTs against 51,200 (``units.txt``)
   * - ``make formal``
     - 14 passed, with every planted fault caught
   * - ``make unit-fill-slope``
     - 13 passed
   * - ``make unit-network-loop``
     - 11 passed
   * - ``make ooc UNIT=agg_framer OOC_FREQ=160``
     - ``clk_atx`` 208.77 MHz (154.77 at 17c68ee), ``clk_core`` 110.22 MHz
       (exit 2 only because ``clk_core`` is judged at 160)
   * - ``make ooc UNIT=client_demapper OOC_FREQ=100``
     - ``clk_ctx`` 287.77, ``clk_core`` 138.99 MHz
   * - ``make ooc UNIT=network_loop OOC_FREQ=100``
     - ``clk_core`` 118.01 MHz, 2 block RAMs
   * - ``make ooc UNIT=line_tx OOC_FREQ=160``
     - ``clk_ctx`` 182.18 MHz (171.76 at 17c68ee)
   * - ``make ooc UNIT=line_rx OOC_FREQ=160``
     - ``clk_rx`` 174.00 MHz (178.19 at 17c68ee)
   * - ``make ooc UNIT=host_regs OOC_FREQ=100``
     - ``clk_host`` 192.83, ``clk_core`` 110.36 MHz

The unit report's loopback row leaves out the source multiplexers and copy
stages in ``fh_top``. The card synthesized and packed with and without
``LOOPBACK`` differs by 5,308 LUT4s, 3,722 flip-flops and 16 block RAMs
(``runs/20261224-4120f1b-loopback-routing``).

The netlist smoke case did not build at b640ccc, because the loopback
cases named a register offset that only the monitor cases define, which the
netlist run leaves out. b1f09d6 fixes it, and the netlist run and the
four-state runs were started there.
