Loopbacks in the RTL at 699419b
===============================

These ran in the work tree on at most four cores: ``make lint``, ``make
sim-lint``, ``make unit-report UNIT_JOBS=2``, three ``make ooc`` runs and the
simulation cases listed below. The card was not placed and routed, and the
netlist smoke test, the four-state run, the planted faults and CI were not
run.

Unit sizes
----------

The new row of ``make unit-report`` (``units.txt``) adds the growth of every
unit that carries loopback logic over its ``LOOPBACK=0`` build, counted for
every instance, and eight ``network_loop`` units. It fails, and the report
exits 1:

.. code-block:: text

   agg_framer growth over LOOPBACK=0, x1                  986             21    0
   client_demapper growth over LOOPBACK=0, x8            1240              8    0
   host_regs growth over LOOPBACK=0, x1                   562            233    0
   network_loop, x8                                      2784           2024   16
   card and network loopback                             5572   3000    2286   16    8
   loopbacks: FAIL, over the bar in LUT and RAM

The block RAM figure cannot meet the bar. Each loop FIFO holds 512 words of
64 bits, and a DP16KD holds at most 512 x 36, so every link needs two. The
LUT figure misses by 2,572. The eight loop FIFOs alone take 2,784. Each
demapper grows by 155 LUTs for the 2:1 select of about 150 bits in front of
its input registers, and the framer by 986 for a second 8:1 multiplexer on
the block word and the record, beside the ``Cn`` select and the copy. The
register file grows by 562 for the eight ``LOOP_DROPS`` counters with their
saturating adders and the two more link words in the read path. The stages
that carry the copy to the demappers (two of about 180 bits) and the selects
in ``fh_top`` are not in any unit, so the row leaves them out.

The unit table's total is 53,166 LUTs against the estimate of 51,200, and it
does not count the loop FIFOs.

Out-of-context timing
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Run at
     - Here, MHz
     - 17c68ee, MHz
   * - ``agg_framer``
     - 160
     - ``clk_atx`` 163.91, ``clk_core`` 117.48
     - ``clk_atx`` 154.77, ``clk_core`` 110.72
   * - ``client_demapper``
     - 100
     - ``clk_ctx`` 287.77, ``clk_core`` 138.99
     - at 160: ``clk_ctx`` 267.59, ``clk_core`` 142.45
   * - ``host_regs``
     - 100
     - ``clk_host`` 192.83, ``clk_core`` 110.36
     - ``clk_host`` 199.84, ``clk_core`` 109.69

``agg_framer`` at d2fd04c reached 109.81 MHz in ``clk_core``. Its worst path
ran from ``take`` into the enables of the copy's registers, which now load
every cycle. The ``client_demapper`` run was made at 100 MHz and the
release figure at 160, so the two are not strictly comparable.

Simulation
----------

Every case below ran with ``make sim``'s simulator (``tb/run_cases.py``,
Verilator). The cases already in the project were also run on the base tree
7cd683f where a count is given for it, and gave the same number of checks.

.. list-table::
   :header-rows: 1

   * - Case
     - 699419b
     - 7cd683f
   * - ``smoke``
     - PASS, 242 checks
     - PASS, 242
   * - ``farend``
     - PASS, 90
     - PASS, 90
   * - ``group``
     - PASS, 139
     - PASS, 139
   * - ``resets``
     - PASS, 123
     - PASS, 123
   * - ``loop_rtl_smoke``
     - PASS, 206
     - not run, needs the loopback field
   * - ``alarms``
     - PASS, 149
     - not run
   * - ``qspi``
     - PASS, 115
     - not run
   * - ``line_data_header``
     - PASS, 187
     - not run
   * - ``stale_entry``
     - PASS, 64
     - not run
   * - ``resets_clk``
     - PASS, 193
     - not run
   * - ``group_restart``
     - PASS, 64
     - not run

In ``loop_rtl_smoke`` link 3 is put in card loopback after its first
window. ``LINK_STATUS`` reads 0x007f0014 7.5 µs later (bit 2 set), the sink
realigns to its own radio 180 µs after the write with the delay down from
40.25 µs to 37.50 µs, because the looped path has no aggregate transit, and
through an aggregate cut of 100 µs the looped output keeps running while
the seven others idle. Link 3 checked 1,065,498 bits with no error and no
slip, and its ``ALARMS`` read 0. The case first ran at 90142f6 with
``allowed_alarms`` of 4 and failed seven checks, each the holdover and
underrun (0x14) that the cut raises on a link not looped, which ``agg_loss``
allows too.

The case was also run on a copy of 699419b whose demappers never take the
copy (``card_loop`` tied low at the demapper ports in ``fh_top``), with
``LINK_STATUS`` still showing card loopback. Its sink realigned after the change with the delay of the
aggregate path (40.32 µs), and at the cut it logged bit errors, lost
alignment and failed ``agg_loss.link3.looped``. The status and ``LINK_CTRL`` checks of the case have not been
seen to fail.

No case puts a link in network loopback on the card, so the loop FIFO's
wiring to the demapper and the framer has been linted but not simulated.
