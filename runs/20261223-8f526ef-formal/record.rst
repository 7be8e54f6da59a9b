Formal proof of the pattern counts at 8f526ef
=============================================

``make formal`` was run in a clean clone of 8f526ef, whose RTL is that of
10bf5ac. It took 26 s of wall time on the 15-core machine, with the 14 runs
side by side (SBY 0.68, Yosys 0.69 with ``read_slang``, Yices 2.7.0). The
count engine passed the k-induction proof at two links (10 s) and at three
links (26 s), with 12 steps in both the base case and the induction step.
Depths of 4 and 5 steps are enough, and 3 fail the induction step at either
size. All 9 covers were reached, the last (two blocks in one interval, read
back as 256 bits and 40 errors) at step 12.

.. code-block:: text

   PASS  proof, two links: PASS, expected pass, 10 s
   PASS  proof, three links: PASS, expected pass, 26 s
   PASS  cover: PASS, expected pass, 5 s
   KNOWN FAIL  known failure, flag set at reset: FAIL at live_counts, snap_counts, state_last, take_matches
   PASS  planted, snapshot restarts at zero: FAIL at live_counts, read_port_bits, snap_counts
   PASS  planted, errors wrap instead of saturating: UNKNOWN at live_counts (induction step)
   formal took 26 s, 1 known failure
   PASS formal
   13 passed, 0 failed

The run found one case in which the RTL does not meet the specification.
With the checker's flag free at the release of the reset, the base case
fails at step 4. In its trace the flag of both links is set from the first
cycle after the release, and a snapshot of link 0 is asked for in that
cycle. Link 0 is then visited in cycles 0, 1 and 2, but its synchronizer
still shows the reset value of zero in cycles 0 and 1, so the first visit
takes zero as the flag's starting value. In cycle 2 the synchronized flag
reads one, and the engine takes a block of 255 errors (the report input
then) that the checker never reported. It is added to the live counts at
the end of cycle 3, and the next snapshot of link 0 carries it. Without the request the same happens at link 0's
visit in cycle 3. The card is not affected, because its ``clk_core`` reset
also holds every checker in reset, and the main proof assumes that. The RTL
is unchanged, and the case stays in the run as a known failure. Holding
off the first visits for the two cycles after the release would remove it.

The planted faults were each caught where expected. The first of them
restarts the block count at zero after a snapshot instead
of from the block taken in the same visit. Its base case fails at step 9.
A toggle of link 1 with a report of 8 errors reaches the inputs in cycle 1,
a snapshot of link 1 is asked for in cycle 2, and its visit in cycle 3 takes
the block. The next snapshot, asked for in cycle 5 and done in cycle 8,
reads 8 errors but 0 bits instead of 128.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - proofs at two and three links
     - PASS
   * - covers
     - all 9 reached
   * - requests 2 cycles apart (``LINKS``)
     - FAIL at ``visit_bound``
   * - reports held 4 cycles (``LINKS + 2``)
     - FAIL at ``take_errors``
   * - flag set at the reset
     - FAIL at ``take_matches`` (known failure)
   * - 6 planted faults within reach of the base case
     - FAIL, each at the property it breaks
   * - 2 planted saturation faults
     - base case PASS, induction step FAIL at ``live_counts``

Saturation is proved but cannot be shown by a trace from reset, so the two
saturation faults are caught only by the induction step. The proof does not
cover eight links, the host side of the snapshot write in ``host_regs``, or
the checker in ``line_rx``, whose flag and report it takes as free inputs.
Snapshot requests at least ``LINKS + 1`` cycles apart are assumed. With
requests in consecutive cycles the turn of the other links never advances,
as the specification allows, and no visit bound holds.
