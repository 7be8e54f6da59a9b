Placement of the loopback netlist
=================================

The loopback netlist (RTL of 337b67b) was placed again with the flow's
static placer, and the same RTL with ``LOOPBACK`` 0 beside it, to find
where its wirelength comes from. Each run is ``nextpnr-ecp5 --placer
static --no-route`` with the flow's ``pre_place.py``, seed 4 unless named,
and the figures of each placement come from ``flow/placement_stats.py``
(half-perimeter of every net of 2 to 400 pins, and RUDY wire demand per
tile).

Where the wirelength grows
--------------------------

The static placer legalises the block RAMs first and the logic after its
overlap falls under 10 %. nextpnr logs the wirelength after each step.

.. list-table:: Placer wirelength, thousands
   :header-rows: 1

   * - Netlist, RAM sites
     - before RAM legalisation
     - after it
     - after logic legalisation
     - final
   * - ``LOOPBACK`` 0
     - 306
     - 339
     - 513
     - 464
   * - ``LOOPBACK`` 1, flow as committed
     - 374
     - 479
     - 812
     - 748
   * - the same, seed 1
     - 374
     - 483
     - 833
     - 764
   * - loop FIFO RAMs fixed in row 46, X87 to X120
     - 423
     - 474
     - 783
     - 721
   * - loop FIFO RAMs fixed in rows 70 and 82, X96 to X111
     - 417
     - 466
     - 894
     - 828
   * - loop and mapper FIFO RAMs fixed in row 46, X49 to X120
     - 484
     - 495
     - 794
     - 735

The loopbacks add 8 % of the cells (71,508 against 66,130) but 61 % of the
wirelength. Two thirds of the growth comes in the logic legalisation, which
adds 331,000 with the loopbacks and 157,000 without them. Fixing the free
RAMs on sites took the RAM step's cost from 104,000 to 11,000, and kept the
mappers and the framer at the right-hand edge where release 1.5 had them
(mappers centred at X110/Y25 instead of X61/Y72), but the logic
legalisation still added 290,000 to 300,000 and the final wirelength fell
by at most 4 %.

The growth is spread over the whole die, not in one place. The mean RUDY
demand per tile rose from 60.6 to 87.4 and the peak only from 208 to 224.
Every unit's own nets grew, also those the loopbacks do not touch
(``line_tx`` 43,133 to 60,907, ``line_rx`` 19,349 to 34,427), and the
framer's from 34,414 to 111,923, as the framer took the 2:1 source
multiplexers and copy registers (5,553 to 7,310 cells) and was pulled
between the mappers, the loop FIFOs, the lane pins and the copy bus.
``demand_loopback.png`` and ``demand_no_loopback.png`` are the two demand
maps (``heatmap_png.py``, each scaled to its own peak of 224 and 208).

Routing trials
--------------

- router2 on the placement of the committed flow: the overused wires fell
  from 98,574 to 23,140 in eight iterations and then rose again (24,714 at
  iteration 10). On the placement with the loop FIFOs in row 46 the same
  happened (24,357 at 8, 26,426 at 11). Both were stopped.
- router1, as the flow uses it, on the placement with the loop FIFOs in
  row 46: 102,978 arcs were left after 383,000 iterations and 3,202 s, where
  the 4120f1b netlist had 127,594 left after 400,000 iterations and 3,251 s
  (``runs/20261224-4120f1b-loopback-routing``). The same RTL with
  ``LOOPBACK`` 0 finished all seeds in 1,654 to 2,150 s beside it
  (``runs/20261225-358a3b0-noloop``). The trial was stopped.
- The HeAP placer stopped on a demapper write-port flip-flop beside the
  fixed buffer RAMs that it could not legalise in 10,000 attempts, on seeds
  1 and 4, and with no attempt limit had not finished its first
  analytical iteration after 20 minutes.

Not done
--------

No placement of the loopback netlist came near release 1.5's wirelength,
no seed of it routed, and no change to the RTL was tried. The long buses that the loopbacks add (the
demapper taps and records into the loop FIFOs, the loop FIFOs' words,
records and counts into the source multiplexers, and the card loopback
copy to every demapper) are the next candidates: the taps and records can
share one bus, since at most one demapper writes in a cycle, and only the
record of frame ``FN mod 8`` reaches the framer.
