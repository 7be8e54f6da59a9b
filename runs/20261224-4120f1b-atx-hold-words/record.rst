Words missing after a clk_atx hold in network loopback, at 4120f1b
=================================================================

These ran in the work tree on three cores: ``make sim-lint``, ``make sim
CASE=loop_network_overload`` at 4120f1b with temporary notes in the checker
and a trace of link 5's loop FIFO pops, then ``loop_network_overload`` and
``loop_resets`` with the checker change. CI, the unit testbenches and the
other loopback cases were not run.

Cause
-----

A clk_atx hold stops the forwarded clock, so the checker samples no bit
while it lasts and its receiver keeps block and frame lock. The reset also
empties the lane FIFOs, which hold the end of the frame then on the lanes.
After the release the receiver fills that frame's assembly with the bits
sent after the restart and decodes it, because its overhead blocks arrived
before the stop. The frame counted as decoded, so the check allowed nothing
for the words of its ``Cn`` that never left. The framer and the loop FIFO
lose no other word: the trace showed every frame after the release taking
exactly its ``Cn`` of 11 words, no pop finding the FIFO empty, and
``outstanding`` back at 0 at every frame start.

.. code-block:: text

   atx FN 565 interrupted: its blocks span 262.5 us, 28 invalid sync headers
   atx FN 565 link 5: 5 of its 10 words sent before the stop
   PASS  loop_atx_hold.link5.drops LOOP_DROPS up by 513, 639 words missing from the relayed stream, 11 frames not decoded, 5 words of an interrupted frame not sent

Fix
---

The checker marks a decoded frame whose blocks span more than 1.5 frame
times as interrupted and counts, per link, the words of its ``Cn`` that it
did not see (``words_cut``). ``loop_atx_hold`` now expects the missing words
to lie between ``LOOP_DROPS`` plus these and that sum plus 11 for every
frame not decoded.

.. list-table::
   :header-rows: 1

   * - Case
     - Missing
     - ``LOOP_DROPS``
     - Not decoded
     - Interrupted frame's words not sent
     - Check before
     - Check after
   * - ``loop_network_overload`` (250 µs)
     - 639
     - 513
     - 11 frames
     - 5 of 10 (FN 565)
     - fail, bound 634
     - pass, 518 to 639
   * - ``loop_resets`` (15 µs)
     - 93
     - 0
     - 8 frames
     - 5 of 10 (FN 1324)
     - fail, bound 88
     - pass, 5 to 93

In both cases the undecoded frames carried ``Cn`` 11, so the missing words
meet the upper bound exactly. The 11 per undecoded frame stays a bound,
because the checker never sees those frames' ``Cn``.

Not checked
-----------

The specification's first-transfer row names only the frame being built
as lost. The end of the frame in the lane FIFOs is lost as well, for mapped
and relayed links alike, and no count shows it.

Planted fault
-------------

A copy of the tree with ``network_loop`` counting one word fewer on every
jump that empties the FIFO (``drop_words`` of ``emptied - 1``), built in
the build folder and not committed, failed the new check as it should:

.. code-block:: text

   FAIL  loop_atx_hold.link5.drops LOOP_DROPS up by 512, 639 words missing from the relayed stream, 11 frames not decoded, 5 words of an interrupted frame not sent
