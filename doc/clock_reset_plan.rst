Clock and reset plan
====================

The card runs from two board clocks, eight forwarded client clocks and the
aggregate's forwarded clock. Three of the four PLLs turn these into the
240 MHz edge clocks of the X2 gearing, each divided by two for the fabric.
Every clock except ``clk_core`` and ``clk_host`` can stop, so each has its own
reset domain and every crossing out of it goes through the crossing library
in ``rtl/lib``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Used by
   * - ``clk_core``
     - 75 MHz
     - ``clk_core_in`` on PCLKT0_0 (A12)
     - primary
     - mappers, framer, deskew, deframer, demapper write side, loops,
       registers, gearing start-up
   * - ``clk_host``
     - 50 MHz
     - ``clk_host_in`` on PCLKT1_0 (D13)
     - primary
     - QSPI port, register front end, image control
   * - ``clk_rx[i]``
     - 120 MHz ±100 ppm
     - ``rx_clk[i]`` on the PCLKT pin of its bank
     - primary, one each
     - IDDRX1F of ``rx_data[i]``, ``line_rx``, mapper FIFO write side
   * - ``eclk_arx``
     - 240 MHz
     - lower right PLL CLKOS, bank 3 ECLKSYNCB
     - edge, bank 3
     - IDDRX2F of ``arx_data``
   * - ``clk_arx``
     - 120 MHz
     - right CLKDIVF from ``eclk_arx``
     - primary
     - ``agg_rx_lane``, deskew FIFO write side
   * - ``eclk_atx``
     - 240 MHz
     - upper right PLL CLKOP, bank 3 ECLKSYNCB
     - edge, bank 3
     - ODDRX2F of ``atx_data`` and ``atx_clk``
   * - ``clk_atx``
     - 120 MHz
     - right CLKDIVF from ``eclk_atx``
     - primary
     - lane FIFO read side and gearboxes of ``agg_framer``
   * - ``eclk_ctx``
     - 240 MHz
     - lower left PLL CLKOP, bank 6 ECLKSYNC0
     - edge, bank 6 ECLK0
     - ODDRX2F of ``tx_data``
   * - ``clk_ctx``
     - 120 MHz
     - left CLKDIV0 from ``eclk_ctx``
     - primary
     - ``line_tx``, elastic buffer read side, ``sample_time``

The forwarded aggregate clock also clocks the 4-bit divider of its own
``clock_monitor`` straight from the pin, for ``AGG_ALARMS`` bit 4. That net
drives the receive PLL and four flip-flops, and nextpnr leaves it on local
routing (a probe design with the PLL and the divider on ``arx_clk`` met
240 MHz with 591 MHz and promoted nothing), so it is not counted below.

That is 13 primary clocks of 16 and three edge clocks. A unit whose port sits
on a divided clock receives ``clk_arx``, ``clk_atx`` or ``clk_ctx`` itself,
never an edge clock with an enable. ``clk_atx`` and ``clk_ctx`` are locked to
``clk_core`` at a ratio of exactly 8/5, but their phase is unknown, so the
crossings to them are still asynchronous.

PLLs
----

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - Output divider
     - VCO
     - Output
     - Phase
   * - receive
     - ``EHXPLL_LR``
     - ``arx_clk``, 240 MHz on W25 (LRC_GPLL0T_IN)
     - 1
     - 1
     - CLKOP 3, CLKOS 3
     - 720 MHz
     - CLKOS 240 MHz
     - CLKOS 90 degrees after CLKOP
   * - transmit
     - ``EHXPLL_UR``
     - ``clk_core``, 75 MHz
     - 5
     - 16
     - CLKOP 3
     - 720 MHz
     - CLKOP 240 MHz
     - 0
   * - client transmit
     - ``EHXPLL_LL``
     - ``clk_core``, 75 MHz
     - 5
     - 16
     - CLKOP 3
     - 720 MHz
     - CLKOP 240 MHz
     - 0

Feedback is internal on CLKOP (``INT_OP``) for all three, so no PLL output
has to reach the fabric. The phase-frequency detector runs at 15 MHz for the
transmit PLLs and 240 MHz for the receive PLL, both inside the device's 10 to
400 MHz input range. The upper left PLL is spare.

The receive phase is configured as CLKOS_CPHASE 2 and CLKOS_FPHASE 6, against
CLKOP at CPHASE 2 and FPHASE 0. One FPHASE step is 1/8 of a VCO cycle, 15
degrees of the 240 MHz output, so 6 steps are 90 degrees, 1.04 ns or half a
480 Mb/s bit. With the aggregate transmitter's clock edge-aligned with its
data, that would put the sample in the middle of the bit if the forwarded
clock's path through the PLL and the edge clock tree matched the data path.
It does not, and the lanes' DELAYG cannot make up for it, because nextpnr
writes a DELAYG's ``DEL_VALUE`` whatever its ``DEL_MODE`` (a predefined mode
such as ``ECLK_CENTERED`` gives the same bitstream as 0 user taps). The
configured phase is therefore only where ``phase_search`` starts.

The receive PLL has ``DPHASE_SOURCE`` ``ENABLED``, and ``phase_search`` drives
its ``PHASESEL``, ``PHASEDIR`` and ``PHASESTEP`` from ``clk_core``, with
``PHASELOADREG`` tied low. synth_ecp5 and nextpnr accept the setting, and
nextpnr writes it into the PLL's configuration. Every step goes to CLKOS,
one at a time and the shorter way round, as the specification's aggregate
receive phase section describes. The sysCLOCK guide's description of the output during a step was
not available to us. A step moves the CLKOS edges by 0.174 ns, so one half
period of the 240 MHz edge clock becomes 1.91 or 2.26 ns, which we take
ECLKSYNCB, CLKDIVF and the IDDRX2F to ride through (*assumed*). If a step
did slip CLKDIVF by one edge clock cycle against the IDDRX2F, each lane's
four bits per ``clk_arx`` cycle would rotate by two, which the lanes' block
lock search absorbs during the settle of the next position, so the step is
not wrapped in the gearing's stop and reset sequence.

Edge clocks and gearing start-up
--------------------------------

.. list-table::
   :header-rows: 1

   * - Gearing
     - Edge clock
     - CLKDIVF
     - X2 cells
   * - aggregate receive
     - bank 3 ECLK0 or ECLK1
     - right CLKDIV of the same index
     - 5 IDDRX2F (``ALIGNWD`` tied low)
   * - aggregate transmit
     - the other bank 3 ECLK
     - the other right CLKDIV
     - 6 ODDRX2F (5 lanes and the 1010 clock)
   * - client transmit
     - bank 6 ECLK0
     - left CLKDIV0 (``X0/Y46/CLKDIV0``)
     - 8 ODDRX2F

nextpnr's packer gives a bank's edge clocks out in the order it meets their
users, ties each CLKDIVF to the ECLK of the same index and overrides any
``BEL`` attribute on a CLKDIVF. Which aggregate direction gets bank 3 ECLK0
therefore follows the cell order of the netlist: the first full-size run
logged ``eclk_arx`` on ECLK0 and ``eclk_atx`` on ECLK1, the four-seed run
the other way round. Both orders pack and route, and nothing in the design
depends on the index. Each side has only two CLKDIVF, which is why no bank
other than 3 and 6 carries X2 gearing.

A divider and the X2 cells it clocks only agree on which ECLK edge starts a
fabric cycle if they leave reset together while the edge clock is stopped. We
follow the reset synchronization that the ECP5 and ECP5-5G High-Speed I/O
Interface technical note (FPGA-TN-02035) gives for generic X2 interfaces,
run from ``clk_core`` by one state machine per gearing in ``fh_top``:

.. list-table::
   :header-rows: 1

   * - Step
     - ``STOP``
     - CLKDIVF and X2 ``RST``
     - Leaves after
   * - hold
     - 0
     - 1
     - PLL lock seen in ``clk_core`` (and aggregate receive enabled)
   * - settle
     - 0
     - 1
     - 256 ``clk_core`` cycles (3.4 µs)
   * - stop
     - 1
     - 1
     - 8 cycles
   * - release
     - 1
     - 0
     - 8 cycles
   * - start
     - 0
     - 0
     - 8 cycles, and for the receive side ``clk_arx`` seen running
   * - run
     - 0
     - 0
     - lock lost, enable removed, or ``clk_arx`` no longer seen

Eight ``clk_core`` cycles are 107 ns, 25 edge clock cycles, well past the few
cycles that ECLKSYNCB takes to act on ``STOP``. The wait counts are ours, the
order of the steps is the technical note's. Leaving run goes back to hold, so
a PLL that loses lock restarts the whole sequence.

Resets
------

``board_rst_n`` goes straight to the asynchronous input of a ``reset_sync``
bridge per domain. Every reset is asserted at once and released on the third
edge of its own clock. The hold conditions are those of the specification's
Clock domains table.

.. list-table::
   :header-rows: 1

   * - Reset
     - Bridge clock
     - Held while
   * - ``rst_core_n``
     - ``clk_core``
     - board reset
   * - ``rst_host_n``
     - ``clk_host``
     - board reset
   * - ``rst_rx_n[i]``
     - ``clk_rx[i]``
     - board reset, ``LINK_CTRL`` enable of link ``i`` low,
       ``clock_monitor`` of ``rx_clk[i]`` not alive, or ``DOMAIN_RESET``
       bit ``8 + i`` held
   * - ``rst_arx_n``
     - ``clk_arx``
     - board reset, the receive gearing not in run (covers aggregate
       receive disabled, receive PLL unlocked, ``clk_arx`` not alive), or
       ``DOMAIN_RESET`` bit 0 held
   * - ``rst_atx_n``
     - ``clk_atx``
     - board reset, the transmit gearing not in run (transmit PLL unlocked),
       or ``DOMAIN_RESET`` bit 1 held
   * - ``rst_ctx_n``
     - ``clk_ctx``
     - board reset, the client transmit gearing not in run (client transmit
       PLL unlocked), or ``DOMAIN_RESET`` bit 2 held

``rst_core_n`` reaches about 14,000 flops, so its bridge
(``reset_global``) drives the reset onto primary network 14 through a DCCA
instead of a data net. It releases on the same edge as a ``reset_sync``
bridge, and the routed release is checked against the ``clk_core`` period
after routing (floorplan, Routing of the core reset).

A crossing between two domains is reset when either side's reset asserts,
so a stale toggle or pointer is never taken for a new one. The core reset
reaches the gate in front of a crossing's two bridges through a copy
(``reset_copy``), a ``clk_core`` flop on the network's LSR that asserts
with the reset and releases on the next edge. No LUT input can take the
network, and the copy lets the gate and its bridges sit by their loads. The
crossings in ``rtl/lib`` take the copy for a side whose parameter marks its
reset as the network (``SRC_RESET_NETWORK`` and the like), and the units'
own gates that join the core reset with another (``client_mapper``,
``client_demapper``, ``time_base``, ``agg_framer`` and ``host_regs``) take
it as well. The other side's reset enters the gate directly, as before. The
core reset releases long before any other domain's except ``clk_host``'s,
so the copy moves no release that follows a domain reset. We tried a copy
of both sides first, and it moved the ``clk_ctx`` side of the time
handshake by one edge, which put ``sample_time`` about 11 tu off and the
output phase of the reset cases beyond 2 UI, since the time handshake's
latency depends on the phase of its send against ``clk_ctx``.

The enable, alive, gearing and host hold terms are registered in
``clk_core`` before they reach a bridge, so a bridge only ever sees a clean
level, and every bridge releases on its own clock. A bridge whose clock has
stopped still asserts its reset at once, so the crossing FIFOs and handshakes
of a dead domain report full, empty or not ready on the other side. Each
domain's reset comes back into ``clk_core`` (``domain_in_reset``) from a
flop in the domain that its reset clears, through a two-flop synchronizer, which ``DOMAIN_RESET`` reads and ``phase_search``
takes as ``clk_arx`` being ready. Those copies read as in reset while
``clk_core`` is in reset.

A host hold leaves the domain's PLL and gearing running, so for ``clk_atx``
and ``clk_ctx`` the ODDRX2F keep toggling on the registers' reset values,
and ``clk_arx`` keeps running.

Two groups of registers keep their state through the board reset on
purpose. ``phase_search``'s position and step generator follow the receive
PLL, which only configuration resets, and a step under way finishes. The two
flops in front of ``host_port``'s select and clock sample ``qspi_cs_n`` and
``qspi_sck`` through the reset, so that a transaction under way at the
release is either served or ignored to its end without driving, and one
whose select falls in the first cycle after it is served. The
specification's first-transfer table gives the limit from ``board_rst_n``.

After a board reset the release order follows from the clocks:

1. ``rst_core_n`` and ``rst_host_n``, three edges of their clocks after
   ``board_rst_n`` rises.
2. ``rst_atx_n`` and ``rst_ctx_n``, once their PLLs lock and the start-up
   sequence reaches run, about 4 µs after lock.
3. ``rst_arx_n``, once ``CONTROL`` bit 1 is set, the receive PLL is locked to
   the far end's clock and ``clk_arx`` is seen running.
4. ``rst_rx_n[i]``, once link ``i`` is enabled and its forwarded clock is
   alive.

Release tree
~~~~~~~~~~~~

A bridge keeps its two synchronizer flops in one place, but a bridge whose
loads lie far apart repeats its third flop once for each group of them
(``reset_sync`` parameter ``OUTPUTS``). Each copy takes the second stage as
its input and the bridge's own asynchronous input as its clear, so every
output asserts at once and rises on the third edge, as a bridge with one
output does. The copies are kept apart in synthesis (``keep``), and the
placer can put each one beside the group that it releases. A group is one
unit, or part of a unit that the placer spreads over many columns.

Every copy holds its reset active high, set by the clear and cleared on the
third edge, as ``reset_global`` does, because the slices' LSR pins take the
reset that way. Synthesis then connects the flop to the LSR pins with no
inverter between. The inversion moves to the copy's input, one LUT between
the second stage and each copy. With one output a bridge is still three
flops and releases on the same edge.

We went to a tree because of seed 3 of the four-seed run at 4a47b9c. There
link 6's receive bridge sat at X86/Y3, and its release reached a ``line_rx``
register at X20/Y83 through an inverter LUT at X55/Y14. That was 7.90 ns of
routing, and ``clk_rx[6]`` missed 120 MHz on that path. One net released the
time synchronizer on its fixed sites beside the pins, the rest of
``line_rx``, which that seed spread over columns 8 to 104, and the gates of
the mapper's own bridges. The placer put the bridge and the inverter between
them, far from all three.

The first version of the tree kept an inverter LUT between each copy and its
LSR pins, and on seed 3 the placer again left each copy by its bridge and
put the inverter between the loads. ``clk_rx[6]`` fell to 107.92 MHz on
3.82 and 4.42 ns of routing through link 6's time synchronizer copy, which
is why the copies now hold the reset active high. With that change seed 3
met every clock, ``clk_rx[6]`` at 150.67 MHz and ``clk_ctx`` at
124.86 MHz, and no reset release was the worst path of any clock
(``runs/20261224-5a6c76f-reset-tree``, on a netlist that differs from
5a6c76f only in the polarity of ``ctx_link_reset``).

.. list-table::
   :header-rows: 1

   * - Bridge
     - Output
     - Group
     - LSR loads
     - Release edge
   * - ``rx_reset[i]``
     - ``rst_rx_time_n[i]``
     - ``line_rx.time_sync``, 27 bits of two flops on the fixed sites
     - 54
     - 3
   * -
     - ``rst_rx_n[i]``
     - the rest of ``line_rx`` (word assembly, sequence, stamps) and the
       domain's copy in ``fh_top``
     - 49
     - 3
   * -
     - ``rst_rx_mapper_n[i]``
     - the gates in front of ``client_mapper``'s bridges and its word FIFO's
     - 13
     - 3
   * - ``host_reset``
     - ``rst_host_n``
     - ``host_port`` and the select watch in ``fh_top``
     - 148
     - 3
   * -
     - ``rst_host_regs_n``
     - ``host_regs``
     - 147
     - 3
   * -
     - ``rst_image_n``
     - ``image_ctrl``
     - 526
     - 3
   * - ``arx_reset``
     - ``rst_arx_lane_n[l]``
     - ``agg_rx_lane`` of lane ``l``
     - 25 each
     - 3
   * -
     - ``rst_arx_n``
     - ``lane_deskew`` and the domain's copy
     - 10
     - 3
   * - ``atx_reset``
     - ``rst_atx_n``
     - the gearboxes of ``agg_framer`` and the domain's copy
     - 352
     - 3
   * -
     - ``rst_atx_fifo_n``
     - the gates in front of the five lane FIFOs' bridges and of
       ``atx_alive_sync``
     - 38
     - 3
   * - ``ctx_reset``
     - ``rst_ctx_n``
     - the gate in front of ``time_base``'s alignment bridges
     - 14
     - 3
   * -
     - ``rst_ctx_copy_n``
     - the domain's copy
     - 1
     - 3

The crossings in ``rtl/lib`` split their bridges in the same way. A
crossing's bus register is placed by the logic that loads or reads it, which
is often in another unit, while its synchronizers and pointers stay
together. ``async_fifo`` therefore releases its read side's ``head`` apart
from the pointers and flags, and ``cdc_handshake`` releases ``hold`` apart
from ``req_toggle`` on the source side and ``dst_data`` apart from the
request and acknowledge flops on the destination side. The write side of
``async_fifo`` has no bus register with a reset and keeps one output. In
``clock_recovery``'s line command handshake, for example, ``hold`` and
``dst_data`` take 82 loads each, and the control flops of each side take
four.

The load counts are those of the synthesized netlist of 5a6c76f, at link 6
for the receive bridges. Where a group is a gate, the count is of the LSR
pins behind it. The tree adds 97 flip-flops to the card (44,194
``TRELLIS_FF`` against 44,097 at 4a47b9c) and 93 ``LUT4`` (38,848 against
38,755).

Because every release flop is the bridge's third stage, no release moves.
Each domain's reset still rises on the third edge of its clock after the
bridge's input rises, the edge ``E`` of the specification's first-transfer
table is the same edge for every output of one bridge, and the edge counts
under Clocks that start late below are unchanged.

Some bridges still release all their loads from one flop. ``line_tx`` takes
``rst_ctx_n`` of its link into a bridge of its own (``tx_reset``), which
releases 464 flops of the pacer, the fetch logic and the line coder, now
straight from the flop. The per-link ``ctx_link_reset`` in ``fh_top`` feeds
the gates of the demapper's, the loop's and ``line_tx``'s bridges, and
``clock_recovery`` also samples it into ``clk_core`` through ``sync_bit``.
The crossing check allows no logic in front of a synchronizer, so that
bridge keeps an active-low flop (``ACTIVE_LOW``) with its inverter, as
before.

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

A reset costs a flip-flop's LSR pin, and every load of a reset net is
routed and limits packing, since a logic tile takes only two LSR signals.
So only the registers whose value after reset matters have one. These are
every control, valid, pointer, counter, state, alarm and configuration
register, every register that the host or an output pin can see after
reset, every register that feeds a decision before a valid qualifies it,
and every synchronizer and register of the crossings in ``rtl/lib``. Data
and pipeline registers behind a valid, shift and delay lines, RAM output
registers and copies of data taken before they are used have none. Each
unit's section of ``doc/units.rst`` lists its registers without reset and
says why they need none.

A register without reset is either written before anything reads it, or
copied from a reset register every cycle. A copy is known when the reset
releases as long as the clock has run for one edge per register of the chain
while the reset was held. The four-state run (``make xcheck``) checks that no
control signal or output pin is unknown after any reset.

The table gives the LSR loads of each reset net in the synthesized netlist
at eb66767, before the change, and after it. The crossings' own bridges
inside ``async_fifo`` and ``cdc_handshake`` are unchanged, 5,658 loads in
all.

.. list-table::
   :header-rows: 1

   * - Reset net
     - Loads before
     - Loads after
   * - ``rst_core_n`` (``reset_global``, network 14)
     - 14,239
     - 7,921
   * - ``rst_host_n``
     - 804
     - 804
   * - ``rst_arx_n``
     - 1,460
     - 135
   * - ``rst_atx_n``
     - 352
     - 352
   * - ``line_tx`` bridge of ``rst_ctx_n``, each link
     - 694
     - 462
   * - ``rst_rx_n[i]``, each link
     - 226
     - 103
   * - ``client_mapper`` bridge of ``rst_core_n``, each link
     - 218
     - 74

The count of flip-flops stays at 43,897 ``TRELLIS_FF``, of which 18,772
have no LSR signal (9,187 before), and the ``LUT4`` count falls from 39,737
to 38,761. Synthesis now puts some of the synchronous clears of registers
without reset on their LSR pins (``next_word`` in ``line_tx`` was cleared
on a miss until release 1.6, for example), so the LSR loads of local logic nets rise from about
3,100 to about 5,000. Those nets stay inside their units.

Clocks that start late
~~~~~~~~~~~~~~~~~~~~~~

A clock can start after the asynchronous input of its bridge has released,
when a radio is powered after the card, say, or a board clock comes up after
the board reset. The domain then sees only the three edges that its bridge
takes. The flops with reset hold their reset values through all three,
because the reset rises after the third, so a copy chain of up to three
registers is known in the first cycle after the release.

The deepest chain is in ``clk_core``. ``fh_top`` copies the group master's
``D`` into ``group_d`` every cycle from ``d_out`` and ``master_of``, both
reset, and ``clock_recovery`` copies that into ``group_d_q``, which the reset
register ``group_bytes_differ`` compares in the first cycle after the
release. That takes two edges. The fields of ``plan_record`` in
``client_mapper`` take one. In ``clk_host`` the select watch in front of
``host_port`` copies ``qspi_cs_n`` from the pin through the two flops of
``qspi_watch_sync`` into ``qspi_clocked``, which ``qspi_armed`` reads from
the first cycle after the release while the select is low. In the four-state
run, where those flops start unknown, the chain is known after the third
edge with no edge to spare. On the device they leave configuration at zero.
The other domains have no register that is copied every cycle and read
before a valid, so each domain needs the three edges of its bridge and no
more. The core reset's copies in front of the crossings' gates are flops
with reset, which release on the edge after ``rst_core_n``, so a crossing
with the core leaves reset one ``clk_core`` edge later but needs no edge
under reset beyond the bridge's. The last two columns come from the
late-clock runs. The forward order saw the same counts at 87b2005, fcf961a
and 1dc6fd8, and the reverse order was run at 1dc6fd8.

.. list-table::
   :header-rows: 1

   * - Domain
     - Deepest copy
     - Edges needed
     - Edges seen at power-up, forward order
     - Edges seen at power-up, reverse order
   * - ``clk_core``
     - 2 (``group_d``, ``group_d_q``)
     - 3
     - 3
     - 3
   * - ``clk_host``
     - 3 from the pin (``qspi_watch_sync``, ``qspi_clocked``)
     - 3
     - 3
     - 3
   * - ``clk_rx[i]``
     - none
     - 3
     - 139 to 141
     - 2,562 to 7,182
   * - ``clk_arx``
     - none
     - 3
     - 141
     - 141
   * - ``clk_atx``
     - none
     - 3
     - 16
     - 16
   * - ``clk_ctx``
     - none
     - 3
     - 16
     - 16

Only ``clk_core`` and ``clk_host`` can really start late. The other holds
need the clock itself. ``rx_run`` waits for the clock monitor to count 32
toggles of the divided clock, the receive gearing waits for ``arx_alive`` in
the same way, and the transmit gearings run their clocks for at least eight
``clk_core`` cycles in the start step before ``gear_ready`` rises. The
late-clock run (``make xcheck-late``, described in ``tb/xcheck/README.rst``)
starts the board clocks after the board reset in two orders. In the forward
order ``clk_host`` starts first, then ``clk_core`` and then the looped-back
``arx_clk``, and each radio starts 1 µs after its link is enabled. In the
reverse order (``ORDER=reverse``) every radio starts first, with its link
still disabled, and the board clocks follow as ``arx_clk``, ``clk_core``,
``clk_host``. The host domain then leaves reset after the core, and a select
that falls in its first cycle is served with status 0. ``make -j2
xcheck-late-orders`` runs both orders.

In mid-run both orders also restart link 6 with its radio stopped. The link
is disabled and enabled again while ``rx_clk[6]`` is stopped, and the clock
starts 5 µs after the enable. ``rst_rx_n[6]`` stays low until the clock
monitor has seen 32 toggles of ``rx_clk[6] / 8``, so the domain takes at
least 128 edges under reset (140 in the forward run and 139 in the reverse
one), and word 0 follows at ``E + 34``. Neither order nor the restart showed
an unknown probe, so no register needed a reset for them. Both four-state
runs check only the control signals and output pins of their probe table,
and no late clock after a mid-run board reset was run. A register added
later that is copied every cycle through more than three stages from a
reset register, and read before a valid, needs a reset of its own.

Clock crossings
---------------

Every register that takes data from another clock does so through
``rtl/lib`` or through one of three buses that their source holds still while a
toggle crosses. The table gives each crossing, its synchronizer and the bound
its protocol needs from the routed delays. ``T`` is the destination period.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Bound
   * - ``clk_rx[i]``
     - ``clk_core``
     - client words
     - ``async_fifo`` in ``client_mapper``, block RAM with Gray pointers
     - pointer bits within 8.33 ns
   * - ``clk_rx[i]``
     - ``clk_core``
     - stamp
     - held by ``line_rx``, ``stamp_toggle`` into ``stamp_sync``
     - settled 2 ``T`` (26.7 ns) after the toggle
   * - ``clk_rx[i]``
     - ``clk_core``
     - FIFO overflow, clock activity
     - toggle or level into ``sync_bit``
     - none
   * - ``clk_rx[i]``
     - ``clk_core``
     - pattern checker block report
     - held by ``line_rx``, ``check_toggle`` into ``toggle_sync`` in
       ``pattern_count``
     - settled 2 ``T`` (26.7 ns) after the toggle
   * - ``clk_rx[i]``
     - ``clk_core``
     - pattern checker lock
     - level into ``sync_bit`` in ``pattern_count``
     - none
   * - ``clk_core``
     - ``clk_rx[i]``
     - pattern checker sequence
     - level into ``sync_bit`` in ``line_rx``
     - none
   * - ``clk_core``
     - ``clk_ctx``
     - pattern generator on, sequence, error request
     - level or toggle into ``sync_bit`` in ``line_tx``
     - none
   * - ``clk_core``
     - ``clk_rx[i]``
     - ``time_gray``
     - per-link Gray copy into ``time_sync`` in ``line_rx``
     - bits within 8.33 ns, and the group budget (Time bus below)
   * - ``clk_core``
     - ``clk_atx``
     - lane blocks
     - ``async_fifo`` per lane in ``agg_framer``, LUT RAM with Gray pointers
     - pointer bits within 8.33 ns
   * - ``clk_arx``
     - ``clk_core``
     - lane blocks, block lock, clock activity
     - ``async_fifo`` per lane in ``lane_deskew``, ``sync_bit``
     - pointer bits within 8.33 ns
   * - ``clk_core``
     - ``clk_arx``
     - new hunt of a lane without frame lock
     - level into ``sync_bit`` in ``agg_rx_lane``
     - none
   * - ``clk_core``
     - ``clk_ctx``
     - elastic buffer
     - dual-port block RAM, read by sequence number with lap tag and parity
     - none
   * - ``clk_core``
     - ``clk_ctx``
     - line commands, measurement requests, time alignment
     - ``cdc_handshake``
     - settled 2 ``T`` (16.7 ns) after the request
   * - ``clk_ctx``
     - ``clk_core``
     - measurements
     - ``cdc_handshake`` (``meas_crossing``)
     - settled 2 ``T`` (26.7 ns) after the request
   * - ``clk_ctx``
     - ``clk_core``
     - read sequence
     - Gray code into ``rd_seq_sync``, taken after two equal samples
     - bits within 8.33 ns
   * - ``clk_ctx``
     - ``clk_core``
     - acknowledges, underrun, ``sample_time_valid``, ``rst_ctx_n``
     - toggle or level into ``sync_bit``
     - none
   * - ``clk_host``
     - ``clk_core``
     - register requests
     - ``cdc_handshake`` in ``host_regs``
     - settled 2 ``T`` (26.7 ns) after the request
   * - ``clk_core``
     - ``clk_host``
     - register responses, interrupt
     - ``cdc_handshake`` in ``host_regs``, ``sync_bit``
     - settled 2 ``T`` (40 ns) after the request
   * - ``clk_core``
     - edge clock gearing
     - X2 cell reset
     - released while the edge clock is stopped (start-up above)
     - none
   * - any
     - any
     - resets
     - ``reset_sync`` bridge
     - none
   * - pins, PLL lock
     - ``clk_core``, ``clk_host``
     - lock, host pins
     - ``sync_bit``
     - none

A held bus is loaded on the same source edge that flips its toggle. The
toggle reaches the first synchronizer flop ``t_r`` after that edge and is
caught by the first destination edge after ``t_r`` at the latest. The second
flop passes it on one period later, and the destination loads the bus on the
next edge, two periods after the first. A toggle caught later only adds time,
so every bus bit must arrive within ``t_r + 2T - t_setup``, with the clock
insertion of each flop counted. The speed-grade database gives the slice
flip-flop no setup time on its data input, so the bound is two destination
periods. For example, a measurement answer must reach ``clk_core`` at most
26.7 ns after its own request toggle reached ``meas_crossing.req_sync``.

A Gray code changes one bit per step, so a sample is at most one step old as
long as every bit, seen from its sampling flop, changes within one period of
the faster clock of the others. A single-bit synchronizer needs no routed
bound, because its bit is taken one or two destination cycles after it
arrives whatever the delay. A dual-clock RAM word is read only after its write pointer or sequence
number has crossed, at least two destination cycles after the write, and the
elastic buffer's lap tag and parity turn a word read while it is written into
an underrun.

The largest direct connection, 515 bits from ``clk_ctx`` to ``clk_core``
in the run of 3c440a1, is the eight measurement answers of
``clock_recovery`` (44 bits of ``meas_t`` each after synthesis drops the
constant ones), which ``meas_crossing`` holds in its ``hold`` register from
the request until the acknowledge returns, the eight 16-bit Gray read
sequences of the demappers, and 35 toggles and levels.

Two checks cover the table. ``make crossings`` walks the synthesized netlist
from every register, RAM and I/O register input back through logic to
whatever drives it. A connection from another clock must end in the first
flop of a ``sync_bit`` with no logic ahead of it, in the reset of a
``reset_sync``, in a bus register loaded by the synchronized toggle of its
own source (``req_toggle`` of the same ``cdc_handshake``, or ``stamp_toggle``
or ``check_toggle`` of the same ``line_rx``), in the read register of a dual-clock RAM or in a
gearing reset. A multi-bit synchronizer must sample a Gray register
(``time_gray_copy``, ``wr_ptr_gray``, ``rd_ptr_gray`` or ``rd_next_gray``).
Anything else fails with both registers named, and ``make crossings-check``
shows that on ``tests/cases/unsynchronized_crossing.sv``. After routing,
``flow/post_route.py`` fails a run with a direct connection between two
clocks that is not in that list, and writes ``crossings.txt`` with every
held bus and Gray code against its bound.

The check places a bus register in its instance by the register's name.
``line_rx`` marks ``check_report`` with ``(* keep *)``, because synthesis
otherwise names eight of the card's pattern reports only after nets of
``pattern_count``. A bus register that still has no known instance is
matched to a toggle of its source module on the register's own clock, and
only when that module has exactly one such toggle, since with two the check
cannot tell whose handshake loads it. ``tests/cases/held_bus_pair.sv`` has
two handshakes between the same two clocks, and ``make crossings-check``
hides the first one's bus register names after synthesis and requires the
check to fail on it.

The check reads which toggles reach a register's enable and data, not which
one goes with the word that a multiplexer selects. ``pattern_count`` taking
one link's report on another link's toggle would therefore still pass it.
The pattern cases compare every link's snapshots with that link's own
checker.

Time bus
--------

Each link's ``line_rx`` samples its own copy of ``time_gray``, a 27-bit
register in ``clk_core`` kept apart from the other links' copies with
``(* keep *)``. Each copy and its first synchronizer flops sit on fixed
sites in two neighbouring columns (``flow/pre_place.py``, see the
floorplan), the same pattern for every link, and each bit's route to its
synchronizer is laid and locked before routing (``flow/pre_route.py``). The
specification's group budget allows 0.2 UI (0.83 ns) for
the spread of the routed delay from copy to first synchronizer flop between
links. ``flow/post_route.py`` measures that delay for every bit and link in
the routed design, adds the clock insertion of the copy register and of the
sampling flop as nextpnr gives them, and writes ``time_bus.txt`` next to the
nextpnr report, with the spread between the links' latest bits judged
against 0.83 ns. nextpnr puts the same 0.25 ns insertion on every
primary clock, so in its model the eight receive clock trees add no spread.
The real skew between those trees is not modelled and is not in the check.

I/O timing
----------

Figures marked *assumed* are not from a measurement or a data sheet read
for this card and must be confirmed before the board is built.

.. list-table::
   :header-rows: 1

   * - Interface
     - Bit time
     - Capture or launch
     - Budget
   * - client receive, 240 Mb/s
     - 4.17 ns
     - IDDRX1F on ``clk_rx[i]``, DELAYF set by ``RX_DELAY``
     - 0.65 ns on either side once ``RX_DELAY`` is trimmed to the radio,
       ``doc/io_budget.rst``
   * - aggregate receive, 480 Mb/s
     - 2.08 ns
     - IDDRX2F on ``eclk_arx``, CLKOS phase found by ``phase_search``
     - edge-aligned clock, margin in ``doc/io_budget.rst``
   * - aggregate transmit, 480 Mb/s
     - 2.08 ns
     - ODDRX2F on ``eclk_atx``, clock lane on the same gearing
     - clock and data leave through identical cells, so their skew is the
       transmit-aligned figure of bank 3 (±0.16 ns) plus the board
       (*assumed* ±0.10 ns), as the I/O budget gives them
   * - client transmit, 480 MS/s
     - 2.08 ns per sample
     - ODDRX2F on ``eclk_ctx``
     - no forwarded clock; the radio recovers timing from the line code

Hold
----

nextpnr-ecp5 checks hold on every run, counting the routed clock delay at
both ends of a path, and fails the run on a violation. It prints a hold line
only when there is one, so ``flow/hold_check.py`` reads the log, fails on any
violation, and fails too when it cannot find the final timing analysis.
``make hold-check`` shows it failing on a planted case whose capture clock
runs through a LUT. Its model takes the global clock network as having no
delay beyond the route from the pin to the buffer, so hold inside one
primary clock is judged at zero skew (*assumed*, see the I/O budget's
section on what nextpnr leaves out). A clock derived through fabric logic
would get that logic's delay with the wrong sign at the launch end, so
``flow/hold_check.py`` fails any run that reports related clocks. The card
has none.
