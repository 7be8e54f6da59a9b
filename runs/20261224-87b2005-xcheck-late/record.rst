Four-state run with clocks that start late, RTL of 87b2005
==========================================================

``make xcheck-late`` runs the four-state testbench with the board clocks
stopped through the board reset. ``clk_host_in`` starts 1 µs after
``board_rst_n`` rises, ``clk_core_in`` 5 µs after and the looped-back
``arx_clk`` 12 µs after, and each radio's clock 1 µs after the write that
enables its link. ``clk_core`` and ``clk_host`` then see only the three edges
that their bridges take. Both runs were made on the RTL of 87b2005, which
this work leaves unchanged, with the testbench of this branch. The machine
was shared with other long runs.

No probe showed an unknown in either run, so no register was given a reset.
The late run also checks every reset release against the third edge of its
clock, and three rows of the specification's table of first transfers. All
of those passed.

.. code-block:: text

   $ make xcheck-late
   run took 566 s
   simulated 479.3 us
   1674 passed, 0 failed

       3060.0 ns NOTE  host released on edge 3 after its reset input, 3 edges under reset
       3061.0 ns NOTE  write to LINK_CTRL of link 0 in the first clk_host cycle
       7043.3 ns NOTE  core released on edge 3 after its reset input, 3 edges under reset
      11932.5 ns NOTE  ctx released on edge 3 after its reset input, 16 edges under reset
      11948.4 ns NOTE  ctx outputs high at the release and at E + 1
      17955.8 ns NOTE  rx0 released on edge 3 after its reset input, 140 edges under reset
      18235.5 ns NOTE  link 0 word 0 written at E + 34, 06c0168077013206
      85346.0 ns NOTE  arx released on edge 3 after its reset input, 141 edges under reset
     235412.7 ns NOTE  aggregate up 1, demappers aligned 11111111, line_tx running 11111111

   $ make xcheck XCHECK_DIR=build/xcheck-phase XCHECK_ARGS=+phase_fixed=0
   run took 657 s
   simulated 471.5 us
   1619 passed, 0 failed

The ``make xcheck`` line was run before ``+phase_fixed=0`` became the
default of the targets, so it names the plusarg and a build folder of its
own. The same late run in that form (``build/xcheck-late-phase``) also gave
1,674 passed in 645 s, before the end-of-run check of the first-word checker
went in.

Traffic through the loopback
----------------------------

The first runs on this branch, without the phase override, gave 1,672
checks in the late run (420 s) and 1,617 in the existing one (446 s), the
same count as at 89c28e3. Both logged ``aggregate up 0, demappers aligned
00000000, line_tx running 00000000`` after the 150 µs of traffic. A receive
phase search starts when ``clk_arx`` leaves reset and takes 7.7 ms, so the
aggregate never came up and the playout side ran only in reset or idle. The
testbench now holds the phase at position 0 by the host override before it
sets ``CONTROL``, and the make targets pass ``+phase_fixed=0``. With it every
demapper aligns and every ``line_tx`` runs before the per-domain resets.

.. list-table::
   :header-rows: 1

   * - Run
     - Phase override
     - Aggregate up
     - Result
     - Run time
   * - ``make xcheck``
     - no
     - no
     - 1,617 passed, 0 failed
     - 446 s
   * - ``make xcheck``
     - position 0
     - yes, all links aligned and running
     - 1,619 passed, 0 failed
     - 657 s
   * - ``make xcheck-late``
     - no
     - no
     - 1,672 passed, 0 failed
     - 420 s
   * - ``make xcheck-late`` with ``+arm_edges=1``
     - no
     - no
     - 1,672 passed, 0 failed
     - 401 s
   * - ``make xcheck-late``
     - position 0
     - yes, all links aligned and running
     - 1,674 passed, 0 failed
     - 566 s

The two extra checks are the ``PHASE_CONTROL`` writes. The run with
``+arm_edges=1`` checks each probe from the first edge after its domain's
release instead of the eighth, and found no unknown either. It was made
without the override only. After the board reset at the end of each run the
aggregate is up again but no ``line_tx`` runs within the last 50 µs.

Edges under reset
-----------------

Every one of the 32 releases in the late run came on the third edge after
the bridge's reset input rose. The edges that each domain saw under reset at
power-up are in the clock and reset plan (Clocks that start late): 3 for
``clk_core`` and ``clk_host``, 16 for ``clk_atx`` and ``clk_ctx``, 139 to 141
for ``clk_rx[i]`` and 141 for ``clk_arx``. Only the two board clock domains
can really start late, because the other holds wait for the clock monitor or
the gearing start-up, which need the clock running.

The deepest copies are two registers in ``clk_core`` (``group_d`` and
``group_d_q``) and, in the four-state model only, three from the
``qspi_cs_n`` pin in ``clk_host``. Both fit in the three edges, the second
with none to spare.

Checks seen to fail
-------------------

Each new check was run in the late schedule on a copy of the RTL with a
planted fault. The first three runs were cut at 32 µs with ``+limit_us=32``,
so the time limit adds one failure to each.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Failing checks
   * - ``reset_sync`` releases from ``stages[1]``
     - ``host released on edge 2, expected 3``, and the same for ``atx``,
       ``ctx``, ``rx0``, ``rx1``, ``rx2``; ``core`` (``reset_global``) passed
   * - ``host_regs`` takes ``core_up`` as always one, and ``line_tx``
       resets ``tx_samples`` to ``1110``
     - ``write 0x0100 = 0x00000001, status 0xa3, expected 0xa1`` and
       ``ctx outputs high at the release 0, at E + 1 0``
   * - ``IDDRX1F`` outputs ``Q0`` and ``Q1`` swapped in ``fh_top``
     - ``link 0 first word at E + 34, sequence 0, data 09c02940bb023109,
       expected E + 34, 0, 06c0168077013206``, and links 1 and 2
   * - ``client_mapper`` never sets ``word_write``, run to its end with
       ``+traffic_us=10``
     - ``link 3 reset again before its first word`` (10 such), then ``link
       0 wrote no word after its last release`` for every link, 1,656
       passed and 18 failed

A first form of the output check looked at one point per ``clk_ctx`` cycle
and passed on the ``1110`` fault. It now looks at eight points of each
cycle.

``make xcheck-late-fault`` drops the reset of the ``clock_recovery`` state
register, as ``make xcheck-fault`` does. Both targets pass, since their runs
fail:

.. list-table::
   :header-rows: 1

   * - Target
     - Phase override
     - Result
     - Run time
   * - ``make xcheck-late-fault``
     - no
     - 1,490 passed, 182 failed
     - 544 s
   * - ``make xcheck-late-fault``
     - position 0
     - 1,351 passed, 323 failed
     - 474 s
   * - ``make xcheck-fault``
     - position 0
     - 1,296 passed, 323 failed
     - 465 s

In the late fault run the first unknown is at 11,999.2 ns, as soon as
``clk_ctx`` is checked (``ctx link[7].clock_recovery.tx_ctl_valid = x``).
With traffic the fault reaches 141 more checks.
These three runs were made before the end-of-run check of the first-word
checker went in, which can only add failures.

Not checked
-----------

* The rows of the first transfer table for ``clk_atx`` (first frame,
  frame number, zero BIP-8, gearbox start) and ``clk_arx`` (blocks cut from
  ``E + 1``, block lock, phase search start) are not checked, nor the
  scrambled stream after the first ones of each output, the reload of
  ``sample_time`` and the loops' restart 256 cycles after a ``clk_ctx``
  release.
* The host row is checked for a select in the first ``clk_host`` cycle with
  ``clk_core`` stopped. The change from status 1 to 0 at the fifth
  ``clk_host`` edge after ``rst_core_n`` rises is not.
* Neither the specification nor the clock and reset plan said how many
  edges a domain needs under reset, or what a clock that starts after its
  reset input releases does. The plan now states it.
* No fault was found in the RTL that a reset removed from one register makes
  visible only with late clocks, and none was searched for beyond the copy
  chains above, so the fault target uses the existing one.
* The late schedule is one plain order (host, core, aggregate). Other
  orders, late clocks after the mid-run board reset and a radio that starts
  late after its link is disabled and enabled again are not run.
