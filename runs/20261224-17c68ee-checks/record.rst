Unit and model checks at 17c68ee, release 1.5
=============================================

Run in clean clones of 17c68ee and in the working tree at 17c68ee, beside
the other release runs. d209898 changes only the committed seed, so every
figure holds for release 1.5.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - 1,763 passed, 0 failed
   * - ``make xcheck-late``
     - 1,884 passed, 0 failed, with every release flop of ``fh_top``'s
       bridges on its third edge and the read return stages' output and
       ``next_ready`` of every link probed
   * - ``make formal``
     - 14 passed, 0 failed (``formal.txt``)
   * - ``make unit-fill-slope``
     - 13 passed, 0 failed (``fill_slope.txt``)
   * - ``make unit-report``
     - PASS (``units.txt``)

Test pattern size
-----------------

The generator, the checker and an eighth of the count engine add 132.8
LUT4s and 123.0 flip-flops per link, against 159.1 and 136.0, a tenth of
``line_rx`` and ``line_tx`` built without them (1,591 LUT4s and 1,360
flip-flops). The checker's own input register added two flip-flops per
link since aeeb54b (122.0). The default ``PATTERN`` leaves both units'
netlists unchanged, and no block RAM is used. The growth of the line interface over release
1.0 is shown beside the bar (-5 LUT4s, 134 flip-flops) and is not judged.
The units synthesized alone total 50,235 LUTs and 98 block RAMs against the
estimates' 51,200 and 110 (``units.txt``). The client line interface
(1,676 LUTs against 700), clock recovery (1,697 against 900), the aggregate
units (7,903 against 3,200), the performance monitor (5,182 against 1,800)
and the host side with the count engine (4,198 against 1,400) are larger
than their estimates, while the mappers and demappers are far below theirs.
The estimates are not targets, and nothing was padded or cut.

Out-of-context timing
---------------------

Every unit in the table was placed and routed alone (``ooc.txt``): a unit
with a 120 MHz clock at 160 MHz, one with only ``clk_core`` and ``clk_host``
at 100 MHz. The ``clk_core`` figure of a 160 MHz run is judged against 100.

``pattern_count``, ``agg_rx_lane``, ``agg_deframer`` and ``image_ctrl``,
unchanged since 89c28e3, were not placed alone again (``pattern_count``
reached 155.93 MHz at 100 in ``runs/20261223-89c28e3-units``).

Every unit is a third above its clocks except ``agg_framer`` in
``clk_atx``, 154.77 MHz, 29 % above 120 MHz (161.55 at fcf961a). Its worst
path is a lane FIFO's read side, from ``need_next`` through seven LUTs of
the empty check into ``ram_valid``. The FIFO's library module changed in
this release only by the release flop of its bus register, and whether that
moved this path was not traced. On the card ``clk_atx`` reached
155.69 to 170.21 MHz on the four seeds (``runs/20261224-17c68ee``). This is
listed as a miss in the README.
