Registers without reset at 3886ba6
==================================

At eb66767 almost every flip-flop of the card had an asynchronous reset,
data registers included, and the ``clk_core`` reset alone reached 14,239
LSR pins. From eb66767 to 3886ba6 the data and pipeline registers behind a
valid, the shift windows, the RAM output registers and the copies taken
every cycle lost their reset, unit by unit, and control, status and
crossing registers kept theirs (clock and reset plan, Registers without
reset). Both netlists come from ``make synth`` and their loads from a count
of the ``TRELLIS_FF`` LSR connections of each reset net.

.. list-table:: LSR loads per reset net
   :header-rows: 1

   * - Reset net
     - eb66767
     - 3886ba6
   * - ``rst_core_n`` (``reset_global``)
     - 14,239
     - 7,921
   * - ``rst_host_n``
     - 804
     - 804
   * - ``rst_arx_n``
     - 1,460
     - 135
   * - ``rst_atx_n``
     - 352
     - 352
   * - ``line_tx`` bridge of ``rst_ctx_n``, each link
     - 694
     - 462
   * - ``rst_rx_n[i]``, each link
     - 226
     - 103
   * - ``client_mapper`` bridge of ``rst_core_n``, each link
     - 218
     - 74
   * - bridges inside ``async_fifo`` and ``cdc_handshake``, all
     - 5,658
     - 5,658

The ``clk_core`` loads went down by 3,320 in ``clock_recovery``, 1,760 in
``perf_monitor``, 512 in ``fh_top`` (the group D and F copies), 328 in
``host_regs``, 266 in ``agg_deframer`` and 66 each in ``agg_framer`` and
``lane_deskew``. ``client_demapper`` keeps its 482, which are all control,
pointer and status registers.

.. list-table:: Synthesis
   :header-rows: 1

   * - Cell
     - eb66767
     - 3886ba6
   * - ``TRELLIS_FF``
     - 43,897
     - 43,897
   * - ``TRELLIS_FF`` without LSR
     - 9,187
     - 18,772
   * - ``LUT4``
     - 39,737
     - 38,761

Synthesis maps some synchronous clears of the registers without reset onto
their LSR pins, so the LSR loads of local logic nets rose from about 3,100
to about 5,000 (``next_word`` of ``line_tx``, cleared on a miss, is one
64-load net per link). The unit report's total fell from 52,690 to 50,684
LUTs, mostly in ``line_tx`` (1,639 to 1,510) and ``client_mapper`` (523 to
448). The test pattern bar passes with 25.8 of 168 LUTs and 133.0 of 133
flip-flops per link, against 156.8 and 133.0 before, because ``line_tx``
lost reset logic that the bar counts as growth.

The four-state run passed with 1,617 checks against 1,608 at eb66767. The
nine more are the new record valid flags of ``client_mapper`` and
``agg_deframer``, which the run finds by name.

.. code-block:: text

   gen_probes: 383 listed and 1158 found by name, 1541 in all
   run took 660 s
   simulated 466.1 us
   1617 passed, 0 failed

``word_seq`` of ``line_rx`` keeps its reset. On a copy of the RTL without
it, the same run reports the sequence number unknown on every link:

.. code-block:: text

        6921.5 ns X     rx0 link[0].line_rx.word_seq = xxxxxxxxxxxxxxxx

``flow/crossings.py`` at eb66767 stops on the DCCA of the core reset, which
it does not model, so ``make crossings`` fails on both netlists. With the
crossing check of c307bee, which passes the DCCA through, both netlists give
3,451 connections in 517 groups, all recognized. ``make lint``,
``make formal`` (14 passed) and ``make unit-fill-slope`` (13 passed) passed,
and so did ``make sim-ci`` with four jobs, every case not marked full-length:

.. code-block:: text

   PASS resets: 120 passed, 0 failed, exit 0 (449 s, 1724 us simulated, 3.8 us/s)
   PASS resets_arx: 64 passed, 0 failed, exit 0 (905 s, 3267 us simulated, 3.6 us/s)
   PASS resets_board: 110 passed, 0 failed, exit 0 (558 s, 2104 us simulated, 3.8 us/s)
   PASS resets_clk: 190 passed, 0 failed, exit 0 (598 s, 2203 us simulated, 3.7 us/s)
   46 cases passed, 0 known failures, 0 failed

The full-length cases and place and route were not run. The last commit
after these runs changes a comment and an ``if`` layout in ``line_tx`` only,
and its elaborated netlist is identical.
