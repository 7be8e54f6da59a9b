Core reset on a primary network, two seeds (c307bee)
====================================================

This was ``make pnr SEED=2`` and ``make pnr SEED=3`` in a clean clone of
c307bee, side by side, with the CI cases of two worktrees and their
synthesis running beside them. c307bee carries the core reset on network 14
(``rtl/lib/reset_global.sv``, ``flow/reset_loads.py``), the lateness decode
of ``line_tx`` on its own copy of ``to_start`` and the boot pointer page
built by the engine, but not yet the registers without reset, so the reset
network still reaches 14,239 LSR pins. It is a trial of the reset change
and not a release run.

Both seeds routed and meet every clock, with no hold violation, every load
of the 13 clocks and of the reset reached, the time bus spread at 0 ns and
all 503 crossing groups within bound. The reset's release has 11.2 ns of
setup slack at the worst load, against the 13.33 ns ``clk_core`` period.

.. list-table:: Before and after, same seeds
   :header-rows: 1

   * - Run
     - HPWL after legalisation
     - Router1 time, s
     - Batches of 1,000 connections over 20 s
   * - 44e0d71 seed 2
     - 502,083
     - 5,697
     - not counted
   * - 44e0d71 seed 3
     - not recorded
     - unfinished after stalling
     - many
   * - c307bee seed 2
     - 497,150
     - 1,461
     - 2 (slowest 84 s)
   * - c307bee seed 3
     - 489,988
     - 1,266
     - 0 (slowest 12.6 s)

The reset is no longer a routed net, so none of the router's search goes
to it. Placement did not lengthen, unlike the per-unit copies tried before
(``doc/floorplan.rst``). ``clk_ctx`` on seed 2 passes by 0.044 ns. Its
worst path is now ``start_next`` to the generator's ``pattern_adjust``
through four LUTs spread over 27 rows, with 7.0 ns of its 8.29 ns in
routing. The lateness path that failed seed 2 of 44e0d71 is gone from the
report, and ``line_tx`` alone reaches 184.98 MHz at 160 (164.88 before).

``timing.txt`` holds the report lines of both seeds and ``placement.png``
the placement of seed 2.
