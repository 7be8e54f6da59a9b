Four-seed run at 358a3b0 without the loopbacks
==============================================

``make full LOOPBACK=0`` ran in a clean clone of 358a3b0, whose RTL is that
of 95bede3 with the receive reset, centering window and CRC range mends.
With ``LOOPBACK`` 0 the card and network loopback logic is left out, since
the netlist with it does not route (``runs/20261225-337b67b-loopback-placement``).
The run shared the machine with the full-length cases, the coverage run and
placement trials.

Every seed routed, in 1,654 to 2,150 s of router time (release 1.5: 1,006 to
1,178 s beside fewer runs). Seeds 1 and 2 meet every clock, hold, every
crossing bound, the time bus spread and the core reset's release. Seed 4,
committed until then, misses ``clk_rx[0]`` by 0.019 ns and seed 3 misses
``clk_ctx``. The flow commits seed 2 since 5acc5b7, with the place and
route inputs unchanged, and ``report.py --release`` with seed 2 first gives:
committed seed passes, 1 of 3 others pass. ``timing.txt`` is that report.

.. list-table:: Fmax, MHz (misses in bold)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 2 (committed)
     - Seed 1
     - Seed 3
     - Seed 4
   * - ``clk_core``
     - 75
     - 82.95
     - 89.81
     - 88.62
     - 78.26
   * - ``clk_ctx``
     - 120
     - 141.92
     - 144.36
     - **93.91**
     - 137.34
   * - ``clk_rx``, worst link
     - 120
     - 130.87
     - 121.24
     - 123.82
     - **119.73**
   * - ``clk_arx``
     - 120
     - 147.75
     - 159.16
     - 157.98
     - 156.42
   * - ``clk_atx``
     - 120
     - 191.09
     - 185.67
     - 188.50
     - 165.65

Seed 3's ``clk_ctx`` path starts at ``link[7].line_tx.debt_index``, which
the placer put at X26/Y18, 51 columns and 66 rows from the rest of
``line_tx`` at X77/Y84 (6.15 ns of route). Seed 4's ``clk_rx[0]`` path runs
from the checker's shift register at X113/Y33 to its block sum adder at
X56/Y5 (4.39 ns), the adder drawn toward the count engine. Both are single
registers or adders placed far from their unit, as in the misses of
release 1.5, and neither is a reset release.

Hold has no violation on any seed, 708 crossing groups are within their
bounds, all 14 primary networks reach every load, the core reset's release
keeps at least 11.07 ns of setup slack, and the time bus spread is 0 ns in
nextpnr's model. The packed card uses 55,787 of 83,640 logic cells, 45,101
flip-flops and 98 of 208 block RAMs.

Seed 2 was placed and routed again in a second clean clone of 358a3b0
(``make pnr SEED=2 LOOPBACK=0``, then ``make pack``), and its bitstream is
the same bit for bit (SHA-256 75f06202...5c9f, 1,462,393 bytes).

``make flash LOOPBACK=0 COMMITTED_SEED=2`` and ``make flash-layout-check``
in the same clone passed (``flash_layout.txt``), usercode 0x0001_0005.

Not done
--------

The image has no loopbacks. ``VERSION`` is still 0x0001_0005 although the
image differs from release 1.5.
