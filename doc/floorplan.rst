Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Banks 2 and 3 sit on the right
edge (column 126), banks 6 and 7 on the left (column 0), banks 0 and 1 along
the top and bank 8 at the bottom left. The card puts all LVDS on the left and
right edges, so the datapath runs between the two sides: client receive
links 0 to 3 and both aggregate directions enter and leave on the right,
client receive links 4 to 7 and all eight client outputs on the left.

Apart from the time bus sites and the elastic buffer RAMs below, we place
nothing by hand. The units carry no region constraints, and nextpnr's static
placer spreads the logic over the whole die (the design fills about 65 % of
the logic cells). What is fixed is set by the pins, the clocking resources,
the time bus sites and the buffer RAM sites, and
the post-route script (``flow/post_route.py``) writes where every unit landed
into ``unit_sites.txt`` of each run, so the figures in this document come
from a named run.

Regions were tried and left out, because neither placer of nextpnr 0.11.1
keeps a unit in a region on this card (``runs/20261222-46f97d2-routing``).
The static placer's analytic stage clamps a cell only to the die and checks
the region only when it legalizes, so it drags each cell from where the
solver put it to the nearest free site inside its region. With nine regions
(the receive units beside their pins, the mappers beside theirs, the
aggregate units by bank 3, ``line_tx`` and the demappers by bank 6 and the
loops between them) the wirelength after the block RAMs were legalized rose
from 376,883 to 514,925, the solver's estimate to 1.14 million against
339,000 without regions, and the legalization of the logic had not ended
after ten minutes. The HeAP placer with the same regions did not finish its
first iteration in 31 minutes, since its legalizer searches around a cell's
old position only, within half the region's size, and the spreader had moved
cells outside their regions.

Where the router runs out of wires was read from router2's congestion maps
of the 46f97d2 netlist. After 16 iterations the overuse sat in one area,
columns 40 to 63 and rows 16 to 55, where the loops of links 1 to 4, the
host register file and the core reset meet. The nets with the most overuse
were the register file's link decode and read mux, the loops' operand muxes
and their group compare, and the core reset. The register file now picks
each link's word beside the link and merges only eight registered words
(commit 040b244), and the time bus sites no longer pull the
receive units of links 4 to 7 across the die.

With both changes, all four seeds of c9609b6 routed in 26 to 58 minutes of
router time (``runs/20261222-c9609b6``), where one seed in two had not
converged before. HeAP with its maximum density lowered to 0.7 spread the
cells but routed no better, so the static placer stays.

Routing of the core reset
-------------------------

The ``clk_core`` reset leaves ``core_reset`` through one LUT and reaches
15,214 flip-flop LSR pins over the whole die at 20ab2f1 (14,082 at
8d0e53b). nextpnr puts only clocks on primary networks, so router1 routes
the reset as one data net. Router1 starts every search at the net's source
and favours wires already on the net, so each search of the reset runs
through much of its tree, and a connection that another net pushes off a
wire goes back on the queue. On seed 2 of 20ab2f1 the router slowed from
about 1 s to between 20 and 345 s per 1,000 connections after connection
42,000, while about 232,000 connections stayed queued. The 224,000
"overused wires" of that run's record are this queue, because router1
never shares a wire and keeps no overuse count.

We routed that seed again with the router's debug output, on the same
netlist, command line and seed, and its log matched the release run's up
to where it was stopped. Between connections 44,000 and 58,000, 99.5 % of
the nodes searched belonged to the reset, about 5,200 per connection
against 290 before. The costliest searches ended at the upper left (the
loops of links 5 and 7) and around the aggregate units and the block RAM
rows at the lower right, the far ends from the reset's LUT at X62/Y40.
Seeds 1 and 4 of 20ab2f1 spent 2,514 and 2,564 s in batches slower than
20 s and seed 3 none, which fits the same cause, but their nets were not
traced.

With the reset's LUT copied once per unit (43 copies) in a copy of the
netlist, seeds 1 and 2 routed without a stall, and both runs were stopped
before they finished. The copies lengthened the legalised placement by 17
to 27 %, probably because a logic tile takes only two LSR signals and
flops on different copies can then no longer share a tile.

.. list-table::
   :header-rows: 1

   * - Run
     - HPWL after legalisation
     - Stopped at
     - Batches over 20 s
   * - 20ab2f1, seed 2
     - 525,487
     - 224,177 connections left after 4,186 s
     - 46
   * - reset copied, seed 2
     - 614,774
     - 18,723 connections left after 2,236 s
     - 4
   * - reset copied, seed 1
     - 653,385
     - 34,567 connections left after 1,544 s
     - 2

The reset on a primary network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset now leaves its bridge (``rtl/lib/reset_global.sv``) through a
DCCA onto network 14, which every slice's LSR mux reaches, so the router
never sees it. The bridge's last flop holds the reset active high, as the
LSR pins take it, and releases on the third ``clk_core`` edge as before, so
no first transfer moves. The networks that reach an LSR mux reach no LUT
input. Up to 89c28e3, ``flow/reset_loads.py`` moved the 24 gates that
combine the core reset with another reset (crossing bridges of the FIFOs and
handshakes) onto the DCCA's input after synthesis. ``global_routes.py`` lays
the network and locks it, and ``global_check.py`` checks that every LSR load
is reached from it.

Those gates then hung off the bridge flop in the centre of the die, and the
placer pulled them and the bridges they feed towards it. On seed 1 of
89c28e3 the ``clk_ctx`` bridge of link 0's command handshake sat at X90/Y92,
34 columns from the handshake registers it releases, and that release
missed ``clk_ctx`` with 7.47 ns of routing. A gate now takes a copy of the
core reset from a flop of its own (``rtl/lib/reset_copy.sv``), whose LSR
pin is on the network and which releases one ``clk_core`` edge after it,
so the copy, the gate and both bridges are free to sit by their loads. The card's
flow now runs ``reset_loads.py --max-gates 0``, which stops synthesis on
any gate found on the network, and ``make global-clocks-check`` shows it
stopping on its case's gate. A crossing marks the side whose reset is the
network by a parameter, so a crossing instantiated with the core reset and
without that parameter is caught only by that synthesis stop. The LSR muxes
reach networks 4 to 8, 14 and 15 only, so a second reset network could take
network 15 at most.

nextpnr times the path from the bridge flop to the DCCA but counts the
network itself as no delay. The post-route check therefore sums the routed
delays of the whole release path to every LSR load, with the routed clock
insertion at the bridge and at each load, against the 13.33 ns ``clk_core``
period less the LSR setup time, and the hold window the same way, and
``report.py`` fails a run on either. ``make global-clocks-check`` shows the
release passing in ``tests/cases/global_clocks.sv`` and failing against a
1 ns period, and shows ``global_routes.py`` stopping on a gate left on the
network.

On seeds 2 and 3 of c307bee, with the reset on the network and no other
change to its loads, the router finished in 1,461 and 1,266 s, against
4,799 to 5,697 s for the seeds of 44e0d71 that routed, and the legalised
placement was no longer than before (497,150 and 489,988 against 497,806
to 511,253). The router spends none of its search on the reset, which it
no longer routes. Seed 2 had two batches of 1,000 connections over 20 s
and seed 3 none (``runs/20261223-c307bee-reset-trial``).

Placement target
----------------

At c9609b6 the committed seed missed ``clk_ctx`` by 3.2 % and seed 3 missed
``clk_core`` by 0.3 %, both on route delay. nextpnr's placer and router stop
pressing a path once it meets its constraint, so the flow now gives nextpnr
a ``clk_core_in`` of 79 MHz instead of 75 (``PNR_CORE_MHZ`` in
``flow/flow.mk``). The two PLLs fed from ``clk_core`` raise ``clk_ctx`` and
``clk_atx`` to 126.4 MHz in the same step, while ``flow/report.py`` judges
every clock against its real target. With that target and the registered
line command decision, all four seeds of 8d0e53b meet every clock
(``runs/20261222-8d0e53b``). The ``clk_core`` path is then the group master
search in ``fh_top`` on every seed, 2 to 6 % inside the period, and
``clk_ctx`` has 2 to 12 % left in ``line_tx``. The seeds took 53 to 77
minutes of router time on a machine that routed seed 1 of c9609b6 in 67
minutes, so the raised target did not visibly slow routing.

clk_ctx after 89c28e3
---------------------

nextpnr aims at 126.4 MHz for ``clk_ctx`` (the log's ``Derived frequency
constraint of 126.4 MHz for net clk_ctx``), because it derives the clock
from the raised ``clk_core_in`` through the client transmit PLL and the
divider. The misses of 89c28e3 and after came 5 to 13 % below that aim,
from placement and route rather than from a low target. A trial with
``clk_core_in`` at 84 MHz, an aim of 134.4 MHz, gave all four bitstreams of
4a47b9c bit for bit, so with the static placer and router1 the target does
not steer this design's placement or routing at all.

The ten latest ``clk_ctx`` endpoints of each seed of 89c28e3 named five
causes (``runs/20261223-89c28e3-paths``). For the release after it, the
reset release was fixed by the core reset's copies, ``start_next`` by a
registered ``allow``, and the position count by a local copy of the
adjustment with its enable ahead of the adder, all without a cycle moved.
The block RAM read kept its fabric register (Demapper read, above). On the
four seeds of fcf961a none of the three fixed paths is among the ten
latest endpoints, the core reset has no gate left, and the committed seed
reaches 125.99 MHz, but the others miss at 119.32, 118.33 and 110.50 MHz.
Seeds 2 and 4 on the demapper's block RAM read, whose fabric register the
placer put 33 and 34 columns from its RAM (3.34 and 4.00 ns of route after
the RAM's 5.05 ns), and seed 3 on ``line_tx``'s word fetch into
``fetch_seq``, two 2.5 ns routes across the 42 columns that ``line_tx``
spans between its buffer and its pins. 4a47b9c changes only the crossing
check and routes to the same bitstreams (``runs/20261224-4a47b9c``).

A trial after 4a47b9c fixed each link's eight buffer RAMs side by side in
one block RAM row at the left edge (two links to each of the rows at Y22,
Y46, Y70 and Y82, X4 to X37) and the 1,136 flops of their read registers in
the logic tiles just above and below each RAM, in ``flow/pre_place.py``.
The block RAM read left every seed's ten latest endpoints, and seeds 2 and
3 met ``clk_ctx`` (124.22 and 122.29 MHz), but the committed seed fell to
116.14 MHz on the start compare, seed 4 to 104.93 MHz on a handshake's
data into ``line_tx``, and three seeds missed ``clk_rx[6]`` (107.81 to
110.62 MHz) and two ``clk_core`` by a few percent. Only seed 3 met every
clock, so the sites were not kept.

Clocking resources
------------------

These sites come from ``clock_sites.txt`` and are the same in every run so
far, except that the packer decides which of bank 3's two edge clocks each
aggregate direction takes.

.. list-table::
   :header-rows: 1

   * - Resource
     - Site
     - Serves
   * - transmit PLL
     - upper right, ``X125/Y4/EHXPLL_UR``
     - ``eclk_atx`` from ``clk_core``
   * - receive PLL
     - lower right, ``X124/Y94/EHXPLL_LR``
     - ``eclk_arx`` from ``arx_clk`` on W25
   * - client transmit PLL
     - lower left, ``X2/Y94/EHXPLL_LL``
     - ``eclk_ctx`` from ``clk_core``
   * - bank 3 edge clocks and dividers
     - ``X126/Y47`` ECLKSYNC0 and 1, ``X126/Y46`` CLKDIV0 and 1
     - both aggregate directions
   * - bank 6 edge clock and divider
     - ``X0/Y47`` ECLKSYNC0, ``X0/Y46`` CLKDIV0
     - client outputs
   * - right primary clock entries
     - ``X123/Y46`` RDCC
     - ``clk_arx``, ``clk_atx``, ``clk_rx[0]`` to ``clk_rx[3]``
   * - left primary clock entries
     - ``X3/Y46`` LDCC
     - ``clk_ctx``, ``clk_rx[4]`` to ``clk_rx[7]``
   * - top primary clock entries
     - ``X67/Y0`` TDCC
     - ``clk_core``, ``clk_host``

That is 13 of the 16 primary clocks. The fourth PLL, upper left, is spare.

Primary clock networks
----------------------

The device has 16 primary clock networks and the card uses 14, 13 for clocks
and one for the core reset. nextpnr
0.11.1 hands them out in its global router, which walks the DCCA cells in
the order of its cell table. A clock whose loads are all flip-flop, LUT RAM
or I/O logic clock pins gets the lowest free network of 0 to 15. A clock with
any other load, such as a block RAM clock or a PLL reference, is only given
one of 0 to 7, and when those are taken it is skipped without a message.
The main router leaves global nets alone, so the loads of a skipped clock
get no clock at all. On the card the eight receive clocks clock the mapper
FIFOs' block RAM and take networks 0 to 7, ``clk_atx`` takes 8, and
``clk_core``, ``clk_ctx``, ``clk_arx`` and ``clk_host`` were skipped on every
routed seed of release 1.1. Their configurations drive networks 0 to 8 only
out of the centre muxes, which left the transmit PLLs without a reference as
well.

The limit is nextpnr's and not the device's. In the Trellis database the
slice and block RAM clock muxes accept all 16 networks, and so does the
clock mux of the CIB tile beside each PLL, which feeds the PLL's CLKI. Only
the slice LSR muxes take a subset (networks 4 to 8, 14 and 15), and the
slice clock enable muxes take every network but 8. We therefore
repeat nextpnr's assignment in ``flow/global_routes.py``, at the end of
``flow/pre_route.py``, in the same cell order and by the same rule. Every
clock that nextpnr would skip is laid on the lowest network it leaves free,
from the DCCA through the centre mux into the four quadrants and from each
load up to that network in the load's tile, with the tile's tap and spine
buffers. All pips are locked, and a load that cannot be reached stops the
run. ``clk_core`` reaches the two transmit PLLs through the PLL tiles' clock
muxes (``CIB_PLL0`` ``JCLK0`` for the upper right PLL). On seed 1 of the
release candidate netlist nextpnr kept networks 0 to 8 as before, and
``clk_host``, ``clk_arx``, ``clk_ctx`` and ``clk_core`` took 9 to 12 with
every load pin reached (``runs/20261223-4a02759-globals``).

The bitstreams of release 1.0 (8d0e53b) and release 1.1 (20ab2f1) were made
before this, and no check of the flow looked at the global routing then. In
the configuration of every routed seed of both releases the centre muxes
drive nine networks per quadrant, and 8,894 of the 9,947 logic tiles with
flip-flops on seed 1 of 20ab2f1 have no clock arc. Those images cannot run,
and their timing figures for ``clk_core``, ``clk_ctx``, ``clk_arx`` and
``clk_host`` came from nextpnr's model of an unrouted network. Releases 1.2
to 1.5 route every primary clock to every load. Neither the old images nor
the fix has been tried on a device.

The core reset is the one net on a network that is not a clock (see
Routing of the core reset). Its DCCA drives LSR pins only, so nextpnr's rule
skips it as it skips the fabric clocks, and ``global_routes.py`` gives a net
with LSR loads the lowest free network that the LSR mux reaches before the
clocks take theirs. On the card that is network 14.

After routing, ``flow/post_route.py`` writes ``globals.txt`` with the
network of every clock and the number of its load pins that the routing
reaches, and ``flow/report.py`` fails a run when a load is not reached, when
two clocks share a network, or when the centre muxes in ``fh_top.config``
drive fewer networks than there are DCCAs. ``make global-clocks-check``
shows both outcomes on ``tests/cases/global_clocks.sv``, in which nextpnr
skips two of eleven clocks.

Block RAM
---------

The device has 208 DP16KD in four rows. The card uses 98: eight per link
for the elastic buffers (64), two per link for the mapper FIFOs (16), two
per lane for the deskew FIFOs (10), one for the image page buffer and seven
for the performance monitor's counters and records. An elastic buffer is
written in ``clk_core`` and read in ``clk_ctx``, and the read side must meet
120 MHz. Since release 1.5 the 64 buffer blocks sit on fixed sites in rows
70 and 82 (``flow/pre_place.py``), chosen from the pin rows and the
deframer's place as the next section gives, and the read reaches
``line_tx`` through two register stages each way. The RAMs' own output
registers give the read path from block RAM to fabric a full cycle.

Demapper read
~~~~~~~~~~~~~

Up to release 1.4 the buffer was read without the RAM's output register, so
the read's cycle held the RAM's 5.05 ns clock-to-output and left about 3 ns
for the route to the fabric register, which the placer put up to 34 columns
from its RAM. Each attempt to take the RAM's own output register (0.84 ns)
stopped the static placer at full size: the RAMs written out by hand at
f298ef7 (35 % RAM overlap after 40 minutes) and the inferred RAMs' fabric
register moved into ``REGMODE_B`` ``OUTREG`` after synthesis at c39d895 (20
to 33 % after 2,050 iterations on all four seeds).

The cause is in how the static placer ends. It legalises the block RAMs only
once their own overlap is under 15 %, and legalises the logic only after
that. On the 1.4 netlist the RAM overlap crossed the threshold barely, at
iteration 580 of seed 1 (17.9 % at 579, 14.3 % at 580, with the logic at
8 %), so a netlist whose RAMs spread a little less never reaches it. The
same netlist with only the parameter changed to ``OUTREG`` placed normally,
so the output register itself is not the cause; removing the fabric register
that held each RAM toward its loads is.

From release 1.5 the buffer is eight DP16KD of 2,048 x 9 per link with
``REGMODE_B`` ``OUTREG``, and ``flow/pre_place.py`` fixes all 64 on sites, so
the placer spreads only the other 34 RAMs. Each link's eight RAMs take eight
neighbouring sites of row 70 (links 0 to 3) or row 82 (links 4 to 7), the
rows nearest the output pins (rows 56 to 89 of the left edge), four links
side by side from X22 to X93. The eight sites nearest the left edge stay free
for ``line_tx`` and the read stages, and the sites right of X93 for the lane
FIFOs. The first choice, the 32 sites nearest the left edge (d92cb12), put
every ``line_tx``, every read stage and the read side of every demapper into
the same columns. Link 0's read register was pushed to X60/Y18, 60 columns
from its RAMs, and its write side took ``clk_core`` to 70.48 MHz
(``runs/20261224-d92cb12``). With the sites from X22 the committed seed and
two others met every clock (``runs/20261224-ed063d5``). In the release
run of 17c68ee seeds 3 and 4 met every clock, seed 1 missed ``clk_rx[0]``
by 0.5 % on the pattern checker and seed 2 ``clk_ctx`` on ``line_tx``'s
clear of ``next_word`` (``runs/20261224-17c68ee``), and the flow committed
seed 4 until the image without the loopbacks (Loopbacks and the image).

The sites are chosen from the pin rows and the deframer's place, not from a
timing model. The register stages do not hold ``line_tx`` at its pin. At
d92cb12 the ``line_tx`` of links 2, 3, 6 and 7 followed their RAMs to the
right (link 3's centre at X84), so ``line_tx``'s own paths stay short by
being registered, not by its place: the fetch is decided a cycle ahead,
``playing`` has a copy beside each group of its loads, the start compare
reads a local copy of ``sample_time``, and ``next_word`` is loaded by a
registered copy of the take decision with no clear.

Placer and router trials
------------------------

Two settings were tried on the 1.4 netlist, four seeds each
(``runs/20261224-4a47b9c-flow-trials``). HeAP with twice its default timing
weight routed every seed, but ``clk_ctx`` came out at 93.69 to 108.57 MHz
against 110.50 to 125.99 with the static placer, the wirelength after
refinement was 587,436 to 625,397 against 446,365 to 489,942, and placing
and routing took 1.3 to 1.8 hours per seed. The ten latest ``clk_ctx``
endpoints of every seed were the buffer read but one, so HeAP's timing weight did
not keep the read registers by their RAMs either. router2 with timing-driven
rip-up, on the static placer's placement, brought its overuse down to 5,032
to 6,003 wires by iteration 13 and then up again on every seed, to 11,520 to
13,582 by iteration 26, when the runs were stopped. Neither is kept.

Timing of release 1.5
---------------------

The release bar of the committed seed and two of three others is missed in
release 1.5 (``runs/20261224-17c68ee``). Seeds 3 and 4 meet every clock.
Seed 1 misses ``clk_rx[0]`` at 119.43 MHz (0.5 % short) on the pattern
checker, whose own input register the placer put beside the word shift
register rather than beside the checker's logic, which ``pattern_count``
draws 57 columns away. Seed 2 misses ``clk_ctx`` at 116.37 MHz (3.0 %
short) on ``line_tx``'s clear of the 64 ``next_word`` flops on a missed
read, which synthesis maps to their LSR pins and which the placer put
6.26 ns of route from the take decision. That is a data path, not a reset
release. Seed 1, the seed committed until then, failed, so the flow commits
seed 4 from d209898, which meets the requirement of the committed seed and
one of three others.

The release removed the three structural causes of 1.4. The buffer is read
through the RAMs' output registers on fixed sites (Demapper read), the word
fetch passes plain register stages and is decided a cycle ahead, and every
far-reaching reset bridge releases through a copy of its third stage beside
each group of loads (clock and reset plan, Release tree). The RAM read, the
fetch into ``fetch_seq`` and every reset release are off every seed's list
of worst endpoints, and ``clk_ctx`` rose on the seeds that met it, to
129.53 to 144.49 MHz at 17c68ee and ed063d5 against 110.50 to 125.99 MHz at
1.4. Two rounds of four seeds before the release (``runs/20261224-d92cb12``,
``runs/20261224-ed063d5``) fixed the causes they showed, and the second met
the bar (seeds 1, 2 and 4). The fixes made after it, the checker's own
register and the demapper's write port, moved other paths over on two seeds
of the release run. Two fixes were not tried: a register stage on the
checker's reports instead of its input, and ``next_word`` loaded without a
clear.

Loopbacks and the image
-----------------------

The netlist with the card and network loopbacks does not route in the
time the others take. Its placer wirelength is about 750,000 against
464,000 for the same RTL built with ``LOOPBACK`` 0, although the loopbacks
add only 8 % of the cells. Most of the growth comes when the static placer
legalises the logic, which adds 331,000 with the loopbacks and 157,000
without them, and it is spread over every unit, not gathered in one area
(mean wire demand per tile 87 against 61). Fixing the loop and mapper FIFO
RAMs on sites by the framer kept the framer and the mappers at the right
edge but cut the wirelength by 4 % at most. router2 stopped converging at
about 23,000 overused wires, HeAP could not legalise a demapper flip-flop
beside the buffer RAMs, and router1 had 102,978 arcs left after 3,202 s
(``runs/20261225-337b67b-loopback-placement``). The long buses that the
loopbacks add, from the demappers into the loop FIFOs, from the loop FIFOs
into the framer's source multiplexers, and the card loopback copy to every
demapper, are the next to narrow.

Until then the image is built with ``make full LOOPBACK=0``. In its run at
358a3b0 every seed routed in 1,654 to 2,150 s of router time, seeds 1 and 2
met every clock, seed 3 missed ``clk_ctx`` on a ``line_tx`` register placed
51 columns from its unit, and seed 4, committed until then, missed
``clk_rx[0]`` by 0.019 ns on the pattern checker's block sum adder, drawn
57 columns toward the count engine. The flow commits seed 2 since
(``runs/20261225-358a3b0-noloop``).

Time bus copies
---------------

Each link has its own ``clk_core`` copy of the Gray time bus, kept apart in
synthesis (``keep`` on the register and its process). Left to the placer,
the route from a copy to its first synchronizer flop depended on the seed:
one bit of link 2 took 1.93 ns on seed 1 of ``runs/20261221-89b08f0``
against 1.08 to 1.37 ns for the other links' latest bits, which failed the
0.83 ns line. ``flow/pre_place.py`` therefore fixes the sites before
placement, the same pattern for every link:

.. list-table::
   :header-rows: 1

   * - What
     - Sites
   * - copy of link ``i``, 27 flops
     - column 108, 112, 116 or 120 for links 0 to 3 and 4, 8, 12 or 16 for
       links 4 to 7, rows 40 to 43, ``SLICEA.FF0`` to ``SLICED.FF1`` in bit
       order
   * - first synchronizer flop of link ``i`` (``line_rx.time_sync.meta``)
     - the next column, the same rows and slots as the copy bit it samples

The sites sit beside each link's receive pins (rows 38 to 53 on both
edges). Until commit 3ae9f4d all eight links sat at columns 92 to 121, which
pulled the ``line_rx`` of links 4 to 7 about 90 columns from their pins on
the left edge. The locked routes are the same on both edges (216 routes,
latest bit 0.900 ns of pip delay, ``runs/20261222-46f97d2-routing``). Each tile holds
flops of one clock and one reset only. The script stops nextpnr when a
copy, a synchronizer flop or a site is not as expected, and ``make ci``
runs it on the packed card (216 pairs fixed) and on a netlist without the
time bus (stopped). The router sees the crossing as untimed and detoured
some bits by up to 2.2 ns even between neighbouring tiles, and the spread
failed at 1.042 ns on seed 3 of ``runs/20261222-ab80610``, so
``flow/pre_route.py`` lays every bit's route
on the fastest free path and locks it before routing, link by link in the
same bit order. All eight links then get the same 27 routes, 0.437 to
0.900 ns (``runs/20261222-2b1bd00``). The post-route check compares the
routed delay from each copy to its first synchronizer flop across the eight
links, against the 0.83 ns share of the group skew budget. The spread of
0 ns that every seed of release 1.5 gives holds in nextpnr's model, where
every link has the same sites and routes. The real skew between the eight
receive clock trees is outside that model (clock and reset plan, Time bus
and Hold).

Placement of the units
----------------------

The table gives where the placer put the units in the full-size run of
commit 3c440a1, seed 1 (``unit_sites.txt`` of ``runs/20261221-3c440a1``),
as the centre and the extent of each unit's cells in tiles. Link 0 enters on
the right (bank 2) and link 4 on the left (bank 6).

.. list-table::
   :header-rows: 1

   * - Unit
     - Centre (x, y)
     - Extent x
     - Extent y
     - Block RAM sites
   * - ``line_rx``, link 0
     - 114, 26
     - 105 to 124
     - 12 to 50
     -
   * - ``line_rx``, link 4
     - 90, 33
     - 78 to 97
     - 19 to 52
     -
   * - ``client_mapper``, link 0
     - 104, 24
     - 51 to 124
     - 2 to 49
     - X105/Y46, X109/Y46
   * - ``agg_framer``
     - 113, 54
     - 89 to 124
     - 16 to 84
     - none, distributed RAM
   * - five ``agg_rx_lane``
     - 94 to 112, 64 to 87
     - 91 to 121
     - 55 to 90
     -
   * - ``lane_deskew``
     - 102, 75
     - 67 to 114
     - 16 to 90
     - ten blocks in rows Y70 and Y82, X98 to X111
   * - ``agg_deframer``
     - 87, 60
     - 48 to 99
     - 17 to 75
     -
   * - ``client_demapper``, link 0
     - 48, 61
     - 24 to 93
     - 2 to 85
     - eight blocks in row Y70, X35 to X51
   * - ``client_demapper``, link 4
     - 64, 68
     - 40 to 91
     - 14 to 89
     - eight blocks in row Y70, X53 to X71
   * - ``clock_recovery``, link 0
     - 35, 34
     - 4 to 91
     - 2 to 66
     -
   * - ``line_tx``, link 0
     - 25, 64
     - 2 to 51
     - 37 to 85
     -
   * - ``host_regs``, ``image_ctrl``, ``host_port``
     - 44 to 62, 8 to 19
     - 21 to 122
     - 2 to 57
     - one block for the page buffer

The flow of the card shows in the picture: the ingress and aggregate units
gather toward the right edge, the elastic buffers fill the block RAM row at
Y70 across the middle, and the loops and ``line_tx`` sit toward the left
edge where the outputs leave. The host units sit near the top, by banks 0
and 1. The placer also pulled the ``line_rx`` of the left-hand links (4 to
7) toward their mappers in the middle of the die, so their IDDRX1F outputs
cross about 90 columns in ``clk_rx``. That route met 120 MHz with margin in
this run (worst receive clock 146 MHz), so no region constraint was added.
The loops spread widest, because ``clock_recovery`` talks to both the
demapper and ``line_tx`` and to the registers at the top.
