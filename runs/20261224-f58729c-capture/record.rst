Far-end capture windows at f58729c
==================================

In far-end mode every aggregate lane sampled inside its capture window at
the same moment, at 860.75 µs in ``loop_network_offset0`` and at 1.90 ms in
``farend`` run to 2.46 ms (``farend_long``). The cause was in the far-end
model, not in the RTL. The cases below ran on the main simulator of the
work tree with at most three side by side.

Cause
-----

The far end waits for the first edge of each frame twice, once before it
builds the frame and once in its bit loop. The first wait stops up to 1 fs
short of the edge, because the delay is rounded to whole femtoseconds, so
the second wait rounds to ``#0``. Under Verilator the edge made after that
``#0`` reached ``arx_pll`` only at some later time slot. A build of the
testbench with prints in the far end and the PLL model, run on the offset 0
case, showed the far end on time and the PLL seeing that one clock edge
late, by an amount that grew from 0.46 ps at the first frame to 127 ps at
frame 311:

.. code-block:: text

   855246.066 ns DEBUG far end frame 311 start due 855246.0658681 at 855246.0658680
   855247.266 ns DEBUG tb_top.dut.arx_pll.drive output 1 half period 2.2418840 group 205259 of 205259 start 855246.192717 length 4.2934960

The PLL model spreads each input interval's edges over the next one, so a
late input edge moves the following ``CLKOS`` edges. Two frames later the
error reached 0.70 ns and a sample fell 0.341 ns before a data transition,
inside the 0.344 ns window on every lane. The growth follows the event
times of the rest of the testbench, which is why the first sample moved
with our radios' rates. No ``PHASESTEP`` pulse reached ``arx_pll`` in the
print run, and the aggregate lanes pass through ``DELAYG`` at 0 taps, so
no delay moved either. The print build was not committed.

Fix
---

The bit loop no longer waits again for the frame's first edge
(``tb/models/far_end.sv``). The frame start wait already lands on it, and
the leg delay it uses is the same at both calls.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Before (4120f1b)
     - After
   * - ``farend_long``
     - fails ``capture.clean``, 50 lane samples, first at 1,900,245.442 ns
     - passes, 90 checks, 222 s
   * - ``loop_network_offset0``
     - known failure, 15 lane samples at 860,750.210 ns
     - passes, 66 checks, 189 s
   * - ``farend``
     - passes
     - passes, 90 checks, 164 s
   * - ``loop_network_legs_beyond``
     - not run here
     - planted fault caught by ``loop.link5.far_end_fill`` only, 421 s
   * - ``agg_loss``
     - not run here
     - passes, 221 checks, 497 s
   * - ``smoke``
     - not run here
     - passes, 242 checks, 801 s
   * - ``phase_search``
     - not run here
     - passes, 30 checks, 274 s
   * - ``loop_network_offset1`` to ``7``
     - known failure on ``capture.clean``
     - pass, 66 checks each, 184 to 213 s

Every case that passed here and carried ``capture.clean`` as a known
failure has lost it. ``loop_network_wander``, ``loop_network_legs``,
``loop_network_overload``, ``loop_modes`` and ``loop_resets`` still carry it
because they were not run with the fix, and CI will report each of them as
failing if it now passes. The design review rows 62, 64 and 65 still say
that the loopback cases fail ``capture.clean``.

Any other ``wait_until`` in the testbench that starts within 0.5 fs of its
target rounds to ``#0`` in the same way. Only the far end's bit loop was
found to do so.
