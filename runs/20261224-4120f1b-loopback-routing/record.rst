Routing with the loopbacks, seed 4
==================================

The loopbacks made the card much harder to route. Seed 4 of the first
loopback netlist (e807c04, RTL of 0d4cba8) was still routing after
2,415 s of router time with 228,362 arcs left, where release 1.5's seed 4
(17c68ee) had finished all 467,000 iterations in 1,178 s. The four-seed
``make full`` of e807c04 was stopped for the same reason. The placer's
final wirelength had grown from 489,376 (17c68ee) to 797,939.

Cause and change
----------------

At e807c04 the framer chose each link's block source itself: a second
8:1 multiplexer for the 64-bit word and the record, fed by eight loop FIFOs
beside the eight mappers, so about 1,100 more nets converged on the framer,
and one select net fanned out to 553 loads. The router spent 12 to 50 s per
thousand iterations there, against about 1.5 s in release 1.5. 4120f1b
moves the choice in front of the framer, one 2:1 multiplexer per link with
a select that changes only between frames, so the framer takes one source
per link as in release 1.5.

.. list-table:: Router progress, seed 4
   :header-rows: 1

   * - Iterations
     - e807c04, s
     - e807c04, arcs left
     - 4120f1b, s
     - 4120f1b, arcs left
   * - 20,000
     - 136
     - 261,104
     - 117
     - 259,560
   * - 50,000
     - 744
     - 248,197
     - 214
     - 244,822
   * - 105,000
     - 2,415
     - 228,362
     - 427
     - 219,279
   * - 200,000
     -
     -
     - 862
     - 183,079
   * - 400,000
     -
     -
     - 3,251
     - 127,594

The change took the router's time per thousand iterations at the start
from 20 to 2.6 s, but later iterations slowed again (15 to 22 s), and the
placer's wirelength stayed at 789,793. Something else of the loopbacks
still spreads the placement. Placements alone (``nextpnr --no-route``,
seed 4) of release 1.5's netlist and of 4120f1b, with the half-perimeter
of every net of 400 loads or fewer summed by the name of its unit, show
where it went:

.. list-table:: Wirelength by unit, seed 4 placement
   :header-rows: 1

   * - Nets of
     - 17c68ee
     - 4120f1b
   * - ``agg_framer``
     - 15,007
     - 115,781
   * - ``client_mapper``, all links
     - 24,468
     - 66,820
   * - ``clock_recovery``, all links
     - 107,511
     - 125,054
   * - ``network_loop`` and the demapper tap, all links
     - 0
     - 40,920
   * - all nets
     - 488,290
     - 788,314

The framer's own nets grew sevenfold. Its copy registers for card loopback
load every cycle and drive the first of two copy stages toward the eight
demappers, and the mappers moved away from it (their FIFO read data and
reset releases are among the longest nets, up to 177 tiles), so the copy
bus and the 16 loop FIFO RAMs, which ``flow/pre_place.py`` leaves to the
placer, are the next suspects. Neither was changed before this record.

``placement.png`` (4120f1b) and ``placement_17c68ee.png`` show, from those
two placements, the cells of the framer, the mappers, the demappers' logic,
the loops and the copy stages per tile (``flow/heatmap_png.py``, darker is
more). In release 1.5 the framer and mappers sit together by the aggregate
pins at the right edge. With the loopbacks they spread over most of the
lower half of the die, between the framer and the demappers' fixed RAM
rows, which fits the longer routes.

Size
----

Synthesized and packed whole (``synth_ecp5 -nowidelut``, nextpnr
``--pack-only``) at 4120f1b, the card with ``LOOPBACK`` 1 has 61,031
``TRELLIS_COMB``, 48,783 flip-flops and 114 block RAMs, and with
``LOOPBACK`` 0 55,723, 45,061 and 98. Both loopbacks on all eight links
therefore take 5,308 LUT4s, 3,722 flip-flops and 16 block RAMs, against
about 3,000 LUT4s and 8 block RAMs. ``make unit-report`` counts 4,604 LUT4s
in the units (8 x 348 in ``network_loop``, 8 x 155 in the demapper, 562 in
``host_regs``) and leaves out the source multiplexers in ``fh_top``.

Not done
--------

No seed of a loopback netlist finished routing before this record, so no
timing, hold, crossing or clock figure exists for it. The four-seed
``make full`` of 4120f1b was stopped in routing to free the machine.
