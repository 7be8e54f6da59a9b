Unit sizes and out-of-context timing at 8e6cc16
===============================================

``make unit-report`` was run at 8e6cc16, the release 1.2 RTL, and
``units.txt`` holds its table. The report now checks the whole test pattern
bar per link: the growth of ``line_rx`` and ``line_tx`` over release 1.0
plus an eighth of the count engine, which serves all eight links.

.. code-block:: text

   test pattern growth, per link                  LUT  limit      FF  limit  RAM
   line_rx and line_tx over release 1.0            92            117           0
   count engine, an eighth of 382 LUT, 80 FF     47.8           10.0           0
   whole checker and generator                  139.8    168   127.0    133    0
   register file, all links (beside the bar)      270             46           0
   test pattern growth: PASS

At 20ab2f1 the same bar would have read about 301 LUTs and 240 flip-flops
per link (160 and 109 in the line interface, and the 141 LUTs and about 130
flip-flops of each link's own ``pattern_count``). Three changes brought it
inside:

.. list-table::
   :header-rows: 1

   * - Part
     - 20ab2f1
     - 8e6cc16
   * - ``line_tx`` (LUTs)
     - 1,693
     - 1,622
   * - ``line_rx`` (LUTs)
     - 148
     - 151
   * - counts per link (LUTs)
     - 141
     - 47.8
   * - ``host_regs`` (LUTs, beside the bar)
     - 2,627
     - 2,466

The generator's window now steps four bits at a time behind a three-bit
output register, so only three bits need a wide multiplexer, where the
31-bit register had shifted by one to three. The checker hands over whole
blocks of 128 bits as a held 8-bit report and a toggle, instead of three
Gray counters, and the live counts and snapshots of all links sit in
distributed RAM (22 ``TRELLIS_DPR16X4``) behind one engine. The register
file reads one snapshot word for the addressed link instead of merging
eight.

The check was seen to fail. In a scratch clone with the release 1.0
flip-flop figure lowered from 1,339 to 1,300, the same RTL printed

.. code-block:: text

   whole checker and generator                  137.1    168   165.8    130    0
   test pattern growth: FAIL, over a tenth of release 1.0's line interface or uses block RAM

and ``make unit-report`` stopped with an error. That run was made at
10bf5ac, whose engine had 361 LUTs.

Out of context
--------------

``make ooc`` at 8e6cc16, static placer, one seed:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - Fmax, MHz
   * - ``line_tx``
     - ``clk_ctx``
     - 160
     - 164.88
   * - ``line_rx``
     - ``clk_rx``
     - 160
     - 185.49
   * - ``pattern_count``
     - ``clk_core``
     - 100
     - 155.93

``line_tx`` was 168.15 MHz at 20ab2f1 and ``line_rx`` 193.95 MHz. Both
stay above 160 MHz, a third over their 120 MHz clocks.
