Network loopback unit at 78cdfd3
================================

These ran in the work tree at 78cdfd3 on at most three cores: ``make
unit-network-loop``, ``make unit-network-loop-planted``, ``make ooc
UNIT=network_loop OOC_FREQ=100``, ``make lint`` and a Yosys synthesis of the
unit alone. The unit is not yet instantiated in ``fh_top``, so the card's
lint, simulation and place and route do not include it, and ``make lint``
passing says nothing about it. The unit target lints it alone first.

Testbench
---------

The testbench drives the unit for 215,000 ``clk_core`` cycles and checks
every cycle against a model of the FIFO: the word of every pop, ``fill``,
each drop report, ``plan_cn`` by the justification rule, the record at
every frame start and ``first_seq`` against the next word popped.

.. code-block:: text

   $ make unit-network-loop
   words in 11577, written 11575, taken 10489, dropped 1056 (2 on a full FIFO, 7 jumps), 22 emptied and 0 lost at off, 10 left
   fill max 512, steady 15, after the step 117, before off 9; 10 pops not asked for, 9 found no word
   1034 first_seq checks, 1 of them from a record before any word
   PASS  cycle checks (word data, first_seq, drops, fill, records, Cn rule, off state)
   PASS  30 us step held (peak 117)
   PASS  overload fills the FIFO (2 full drops)
   11 passed, 0 failed

The same build passed with Verilator seeds 2 to 9, and builds with ``LINK``
0 and 7 passed with seeds 1 and 2 (the random stalls, gaps and data
change with the seed). Icarus does not compile the testbench, which keeps
its model in a queue of unpacked structs, so no four-state run was made.

Planted faults
--------------

``make unit-network-loop-planted`` builds the testbench on a copy of the
unit with one fault of ``tests/cases/network_loop_faults.txt`` at a time
and fails unless the testbench fails. All 14 were caught. Three checks
failed on none of them, because they check that the stimulus reached its
cases: the count of ``first_seq`` checks, the pops that found no word after
a jump, and the words taken. Each of those failed on an earlier stimulus
of the testbench (a jump that never landed inside a promised frame, a record
that came only after the words, and a bar of 15,000 words where 10,489
were taken), which was then corrected.

.. list-table::
   :header-rows: 1

   * - Fault
     - First checks to fail
   * - ``first_seq`` misses a pop on its way out
     - ``first_seq``
   * - ``Cn`` 11 from 10 words
     - Cn rule, pop of an empty FIFO
   * - no jump after the first word
     - drop report, fill, word data, empty pop
   * - record kept valid after ``on`` falls
     - off: record
   * - pops taken with nothing promised
     - fill, Cn rule, word data
   * - full at 511 words
     - drop report, fill
   * - promised blocks counted down only on words taken
     - Cn rule, no drops outside, FIFO drained on loss
   * - stamp number from ``first_seq``
     - record fields
   * - ``Cn`` 11 only from 13 words
     - Cn rule
   * - never full
     - fill limit, drop report
   * - record valid before one is adopted
     - record not valid
   * - stale RAM output on an empty pop
     - empty pop
   * - ``Cn`` capped at 10
     - Cn rule, steady fill, steady again after the loss
   * - a 64-word FIFO
     - 30 us step held, overload fills the FIFO

Size and timing
---------------

.. code-block:: text

   $ yosys ... synth_ecp5 -nowidelut -top network_loop; stat
        54   CCU2C
         2   DP16KD
       198   LUT4
       253   TRELLIS_FF

   $ make ooc UNIT=network_loop OOC_FREQ=100
   Info:               DP16KD:       2/    208     0%
   Info:           TRELLIS_FF:     253/  83640     0%
   Info:         TRELLIS_COMB:     348/  83640     0%
   Info: Max frequency for clock 'clk_core': 118.01 MHz (PASS at 100.00 MHz)

The worst path runs from the input sequence register through the jump
compare and the read pointer to the block RAMs' output reset, 8.47 ns, of
which 5.83 ns is routing. Before the output register was cleared on an
empty FIFO (c856870) the unit reached 127.10 MHz with 344 cells. Out of
context the framer's ``blk_pop`` is a free input, so the path from the
framer's slot logic through ``take`` is not timed here.

Lint
----

``verilator --lint-only -Wall`` with ``flow/lint.vlt`` passes on the unit.
It fails on a copy whose ``head_seq_1`` adds a 17-bit constant
(WIDTHTRUNC), as it must.

What the card gains
-------------------

Eight links add 16 block RAMs and about 2,800 LUTs. With the units' total
of 98 block RAMs and 50,235 LUTs (``runs/20261224-17c68ee-checks``) that is
114 block RAMs and about 53,000 LUTs against the estimates of 110 and
51,200. ``make unit-report`` has no row for the unit and was not changed.
