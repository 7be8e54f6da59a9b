Registered release tree at 0a1e6c8 and 5a6c76f
==============================================

On seed 3 of 4a47b9c, ``clk_rx[6]`` missed 120 MHz (112.11 MHz) on the
release of link 6's receive bridge. The bridge sat at X86/Y3 and its
inverter LUT at X55/Y14, and the release crossed 7.90 ns of routing to a
``line_rx`` register at X20/Y83. One net released the time synchronizer
beside the pins, the rest of ``line_rx`` and the gates of the mapper's own
bridges, and the placer put bridge and inverter between them.

0a1e6c8 repeats the bridge's third flop once per group of loads
(clock and reset plan, Release tree). Seed 3 of that netlist was placed and
routed alone (``make pnr SEED=3``) to see whether the copies move to their
groups. They did not. The copy for link 6's time synchronizer stayed by the
bridge at X82/Y13, the inverter LUT that synthesis puts between each copy
and its LSR pins went to X14/Y25, and the release again took two long
routes:

.. code-block:: text

   clk-to-q  0.46  0.46 Source rx_reset[6].bridge.release_stage[1].stage_TRELLIS_FF_Q.Q
   routing   3.82  4.28 Net rst_rx_time_n[6] (82,13) -> (14,25)
   logic     0.21  4.49 Source rx_reset[6].bridge.release_stage[1].stage_LUT4_D.F
   routing   4.42  8.91 Net rx_reset[6].bridge.release_stage[1].stage_LUT4_D_Z (14,25) -> (81,45)
   setup     0.36  9.27 Source link[6].line_rx.time_sync.q_TRELLIS_FF_Q.LSR

The same happened to links 4 and 5, and ``clk_ctx`` fell to 95.44 MHz on
link 5's ``ctx_link_reset``, whose copy at X67/Y19 reached a crossing gate
at X36/Y66 and then a bridge at X69/Y4 (9.45 ns of routing). Note that the
time synchronizer's second flops (``time_sync.q``) are placed by the word
logic, 68 columns from their first flops on the fixed sites.

5a6c76f holds each copy's reset active high, so the copy drives its LSR
pins with no inverter between, and the inversion sits in front of the
copy's input instead. ``ctx_link_reset`` keeps an active-low copy, because
``clock_recovery`` samples it through ``sync_bit`` and the crossing check
allows no logic in front of a synchronizer. The first netlist with active
high copies (d28680dd) had ``ctx_link_reset`` active high as well and
failed the crossing check on those eight synchronizers. Its seed 3 was
already running and was let finish, so its figures below come from that
netlist, which differs from 5a6c76f only in the polarity of the eight
``ctx_link_reset`` copies.

.. list-table:: Seed 3, Fmax in MHz (``report.py``)
   :header-rows: 1

   * - Clock
     - 4a47b9c
     - 0a1e6c8
     - d28680dd
   * - ``clk_core``
     - 81.99
     - 87.47
     - 87.56
   * - ``clk_ctx``
     - 118.33
     - 95.44
     - 124.86
   * - ``clk_rx[4]``
     -
     - 120.73
     - 156.20
   * - ``clk_rx[5]``
     -
     - 110.58
     - 154.51
   * - ``clk_rx[6]``
     - 112.11
     - 107.92
     - 150.67

On d28680dd every clock of seed 3 meets its target, the lowest receive
clock being ``clk_rx[0]`` at 139.04 MHz, and hold has no violation
(``timing-d28680dd-seed3.txt``). No reset release is the worst path of any
clock. ``clk_rx[6]``'s is now ``line_rx``'s word count, ``clk_rx[5]``'s the
mapper FIFO's write pointer and ``clk_ctx``'s ``line_tx``'s pacing state.
The run's own crossing check fails on the eight ``ctx_link_reset``
synchronizers named above, which 5a6c76f fixes. Placement took 1,664 s with
routing. One seed says little about the others, so seeds 1, 2 and 4 are
still to be run on 5a6c76f.

Checks and simulation
---------------------

Synthesis of 5a6c76f gave 44,194 ``TRELLIS_FF`` and 38,848 ``LUT4``
(``synth_utilization.txt``), against 44,097 and 38,755 at 4a47b9c.
``reset_loads.py --max-gates 0`` passed and every release copy drives its
LSR pins directly except the eight of ``ctx_link_reset``
(``reset_fanout.txt``). ``make crossings`` recognized all 3,553
connections, and ``make crossings-check`` still fails its planted case as
it should (run at 0a1e6c8).

The reset cases ran on the top-level testbench of ccfeacd (the release
1.4 RTL) and of 0a1e6c8 and 5a6c76f. At 0a1e6c8 the logs of ``resets``,
``resets_arx``, ``resets_board`` and ``resets_clk`` are identical to those
of ccfeacd line for line, phase figures included (worst ``|e|`` 1.126,
1.206, 0.965 and 1.742 UI). ``farend``, ``qspi``, ``image``, ``lane_lock``
and ``pattern_checker`` passed at 0a1e6c8. At 5a6c76f the reset case logs
match those of ccfeacd except for time-zero notes of the pattern checker
monitor, printed before the board reset while the simulator's random
initial values settle. The case results at 0a1e6c8:

.. code-block:: text

   PASS resets: 121 passed, 0 failed, exit 0 (270 s, 1724 us simulated, 6.4 us/s)
   PASS resets_arx: 65 passed, 0 failed, exit 0 (520 s, 3267 us simulated, 6.3 us/s)
   PASS resets_board: 111 passed, 0 failed, exit 0 (312 s, 2104 us simulated, 6.7 us/s)
   PASS resets_clk: 191 passed, 0 failed, exit 0 (363 s, 2203 us simulated, 6.1 us/s)

The four-state runs check 25 more releases per power-up, one for each new
copy in ``fh_top``:

.. list-table::
   :header-rows: 1

   * - Run
     - 0a1e6c8
     - 5a6c76f
   * - ``make xcheck``
     - 1,755 passed, 0 failed (431 s)
     - not run
   * - ``make xcheck-late``
     - 1,876 passed, 0 failed (532 s), every release on edge 3
     - 1,876 passed, 0 failed (528 s), every release on edge 3
   * - ``make xcheck-late-release-fault``
     - 1,846 passed, 30 failed, so the target passes
     - 1,846 passed, 30 failed (571 s), so the target passes

Not run: seeds 1, 2 and 4, place and route of 5a6c76f itself, ``make ci``,
the full-length cases, the coverage run, the netlist smoke run and
``make global-clocks-check``.
