Placer and router trials on the 4a47b9c netlist
===============================================

Two flow settings were tried on the synthesized netlist of release 1.4
(``synth-6a3ed7d81c864566``), four seeds each, side by side on one machine
with other runs, with the release's constraints, pre-place, pre-route and
post-route scripts. Neither is kept: the flow stays on the static placer and
router1.

HeAP, timing-driven
-------------------

``--placer heap --placer-heap-timingweight 20`` (twice the default weight;
timing-driven placement is on by default). Every seed routed with no hold
violation, but ``clk_ctx`` came out lower on every seed than with the
static placer, and the placement was a quarter to a third longer.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_ctx`` MHz
     - ``clk_core`` MHz
     - placer s
     - router s
     - wirelength after refinement
     - static placer, same seed
   * - 1
     - 94.17
     - 85.03
     - 2,895
     - 2,430
     - 596,985
     - 125.99 MHz, 446,365
   * - 2
     - 108.57
     - 88.04
     - 2,658
     - 3,193
     - 587,436
     - 119.32 MHz, 474,626
   * - 3
     - 93.69
     - 87.60
     - 972
     - 3,150
     - 625,397
     - 118.33 MHz, 466,596
   * - 4
     - 102.79
     - 88.06
     - 1,107
     - 2,920
     - 592,720
     - 110.50 MHz, 489,942

All ten latest ``clk_ctx`` endpoints of every seed are the demapper's block
RAM read into its fabric register (``client_demapper.sv:266`` of that
netlist; one ``sync_bit`` endpoint on seed 1), in ``heap_worst_clk_ctx.txt``.
HeAP's timing weight did not keep those registers beside their RAMs, and the
RAM's 5.05 ns clock-to-output leaves no room for the longer routes. Seed 2
also missed ``clk_rx[6]`` (117.73 MHz).

router2 with timing-driven rip-up
---------------------------------

``--placer static --router router2 --tmg-ripup``. The placement is the
static placer's and equal to the release's. router2's overuse fell to a
least value of 5,032 to 6,003 wires at iterations 12 and 13 and then rose
on every seed, to 11,520 to 13,582 at iterations 24 to 26, where the runs
were stopped (``router2_overuse.txt``, iteration and overused wires). The
rip-up for timing pushes critical connections back onto the congested
wires faster than the congestion cost moves the others off, so the search
does not converge on this card. router1 routes the same placements in 795
to 955 s.

Not run: HeAP at other weights or densities (an earlier trial at density
0.7 is in the floorplan), router2 without ``--tmg-ripup`` on this netlist.
