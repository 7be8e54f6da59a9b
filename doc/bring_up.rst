Board bring-up
==============

The card comes up in the order of its clocks. The FPGA loads its image from
the configuration flash, the two board clocks start the host port and the
core, the transmit PLLs lock to the 75 MHz router reference, and the receive
PLL locks to the aggregate clock that the far end forwards. Only then can the
aggregate come up, its receive phase be found, and the radio links be
enabled one at a time. Every step is made by the board controller over the
QSPI host port, and every register named here is in the register tables of
``doc/interface.rst``, with the host protocol and its status codes.

We write "the far end" for the card or router at the other end of the
aggregate. A stream captured from radio ``i`` on this card leaves on the far
end's ``tx_data[i]``, and this card's ``tx_data[i]`` plays out the far end's
radio ``i``.

Power and configuration
-----------------------

With every bank at the VCCIO given under the board requirements below, the
device configures itself from the SPI flash on bank 8 at power-up and
whenever PROGRAMN is pulled low. Which image it loads is set by the
flash contents described under the flash section below. Once it has
configured, the board controller releases ``board_rst_n`` and the clock
domains leave reset in this order:

#. ``clk_core`` and ``clk_host``, three edges of their own clocks after
   ``board_rst_n`` rises.
#. ``clk_atx`` and ``clk_ctx``, about 4 µs after their PLLs lock.
#. ``clk_arx``, once ``CONTROL`` bit 1 is set, the receive PLL is locked to
   the far end's clock and ``clk_arx`` is seen running.
#. ``clk_rx[i]``, once link ``i`` is enabled and its forwarded clock is seen
   running.

The board reset returns every register to its reset value, so the
aggregate and every link are disabled and ``IRQ_MASK`` is zero. Anything
the board controller set before, ``RX_DELAY`` and ``PHASE_CONTROL``
included, must be written again after every board reset.

The first access should be a read of ``ID`` (0x0000), which gives
0x464D_4331, and of ``VERSION`` (0x0004). ``VERSION`` and the JTAG usercode
of the bitstream both give the release, 1.5 for this image. Both registers
answer in ``clk_host``, so they work even while ``clk_core`` is missing.

The status byte of each access says a good deal about the board before any
register does:

.. list-table::
   :header-rows: 1

   * - Status
     - At bring-up it means
   * - 0xA0
     - the access was done
   * - 0xA1 on every ``clk_core`` register, with ``board_rst_n`` high
     - ``clk_core`` is not running, so its reset never released
   * - 0xA2
     - wrong address, or an address that is not a multiple of 4
   * - 0xA3
     - ``clk_core`` stopped while the access was under way, or ``qspi_sck``
       runs faster than 10 MHz
   * - any other byte (0xFF with the lines pulled up)
     - the host port is not answering, so ``clk_host_in``, the QSPI wiring
       and the mode 0 timing come first

Clock checks
------------

With the image loaded and ``board_rst_n`` high, each clock shows up in a
register before any traffic is enabled:

.. list-table::
   :header-rows: 1

   * - Clock
     - Shown by
     - Healthy
   * - ``clk_host_in``, 50 MHz
     - ``ID`` and ``VERSION`` answer
     - status 0xA0
   * - ``clk_core_in``, 75 MHz
     - ``STATUS`` answers
     - status 0xA0
   * - transmit PLL (``clk_atx``)
     - ``STATUS`` bit 0, ``AGG_ALARMS`` bit 1, ``DOMAIN_RESET`` bit 1
     - locked, no alarm, out of reset
   * - client transmit PLL (``clk_ctx``)
     - ``STATUS`` bits 2 and 14, ``AGG_ALARMS`` bit 3, ``DOMAIN_RESET``
       bit 2
     - locked, ``sample_time`` loaded, no alarm, out of reset
   * - aggregate forwarded clock ``arx_clk``, 240 MHz
     - ``AGG_ALARMS`` bit 4
     - stays clear after a W1C write
   * - receive PLL (``clk_arx``)
     - ``STATUS`` bit 1, ``AGG_ALARMS`` bit 2, ``DOMAIN_RESET`` bit 0
     - locked, no alarm, out of reset once ``CONTROL`` bit 1 is set
   * - radio clock ``rx_clk[i]``, 120 MHz
     - ``LINK_STATUS`` bit 0 of link ``i``, ``ALARMS`` bit 0
     - no loss of signal, also while the link is disabled

For example, ``STATUS`` reads 0x0000_4005 after a board reset while the far
end sends no clock, 0x0000_4007 once its clock arrives, and 0x0000_7FFF with
the aggregate up. ``DOMAIN_RESET`` reads 0x0000_FF01 with the transmit PLLs
running and nothing enabled. The loss of signal and forwarded clock alarms
stay set while their clock is absent, so a W1C write that does not clear
them confirms that the clock is still missing.

The clock monitors see activity only. A clock is declared absent after 1 µs
without a toggle of its divided level and present after 32 such toggles,
whatever its frequency, so the frequency of each clock must still be
checked at the pins once. The receive PLL runs whether or not aggregate
receive is enabled, so its lock bit follows the far end's clock from the
start.

The pins show the same steps. Once the transmit PLL has locked, ``atx_clk``
toggles at 240 MHz while ``atx_data`` stays low until ``CONTROL`` bit 0 is
set. Once the client transmit PLL has locked, every ``tx_data`` pair sends
the scrambled idle stream, which always has transitions, whether or not its
link is enabled.

Aggregate receive phase
-----------------------

Both ends must send frames before either end's lanes can lock, so we set
aggregate transmit first on both ends (``CONTROL`` 0x0000_0001) and then
receive (``CONTROL`` 0x0000_0003). A receive side that is enabled before the
far end sends will fail its first search and retry it, which raises the
phase search alarm for no fault of the board.

Automatic search
~~~~~~~~~~~~~~~~

A search starts whenever ``clk_arx`` leaves reset, when the host starts one
(``PHASE_CONTROL`` bit 2), and after an aggregate loss once the lanes lock
again. It tries 12 positions of the receive PLL's CLKOS, one 480 Mb/s bit,
and moves to the middle of the longest run in which all five lanes held
block lock.
At the reset dwell of ``PHASE_TIMING`` it takes 7.7 ms, during which
``PHASE_STATUS`` bit 5 is set and the aggregate stays down. A good result
has ``PHASE_STATUS`` bits 7 and 6 set.

The pass map shows how wide the eye is. Each position is 0.174 ns, so a run
of ``L`` passing positions means at least ``(L - 1) x 0.174`` ns of open
eye on every lane at once. The aggregate receive budget of
``doc/io_budget.rst``, with every term at its limit, leaves about 0.59 ns,
so a board and far end within the budget pass at least 3 positions. A
shorter run points at more skew than the budget allows, on the board or at
the far end. Block lock rides through a few bad headers, so the run can be
a little wider than the error-free eye, which the scan under the host
override measures instead.

For example, a search that started at position 0 and found positions 2 to
7 passing reads 0x0400_FCC4. That is centre 4 in bits 28:24, pass map 0x0FC
in bits 19:8, bits 7 and 6 set and position 4 in bits 4:0.

A search that finds no window returns the phase to where it started, sets
``AGG_ALARMS`` bit 5 and tries again after the retry wait. If the aggregate
comes up at that phase and is lost in the meantime, the next search starts
as after any loss, which can be sooner. ``STATUS`` bits
8:4 then show which lanes hold block lock at that phase, and a lane that
never locks is the first suspect.

Host override
~~~~~~~~~~~~~

With ``PHASE_CONTROL`` bit 1 set, no search runs and the PLL is stepped to
the position in bits 12:8. Position 0 is the configured phase, and each step
up moves the sample 0.174 ns later. For example, 0x0000_0402 holds
position 4. A running search finishes before the override takes effect, and
clearing the override starts nothing, so the host writes bit 2 afterwards
if it wants a new search.

The override has two uses at bring-up. It can scan the eye by hand over all
24 positions, two bits, reading ``CRC_ERRORS``, ``BIP_ERRORS`` and
``STATUS`` bits 8:4 at each, which sees errors well before block lock is
lost. It can also fix a position found once, so that no search runs after a
reset or a restore, which saves the 7.7 ms of a search on every relock. A
fixed position cannot follow drift with temperature, though, so it should
sit in the middle of the scanned eye.

Neither the receive PLL nor the position register is reset by the board
reset. Both return to the configured phase only on configuration, so a
position found on one board stays valid for that board and image. A fixed
position is written before ``CONTROL`` bit 1 after every board reset, so
that the release of ``clk_arx`` starts no search.

Client receive delay
--------------------

Each link's data passes through a DELAYF ahead of its capture. The image is
built with ``RX_DELAY_PRESET`` equal to the clock insertion that the client
receive budget of ``doc/io_budget.rst`` gives, so a radio that centres its
data on its clock needs ``RX_DELAY`` 0. A radio that launches data on its
clock edge needs the value that the budget gives for that case, written to
``RX_DELAY`` before the link is enabled.

The real insertion is found per link with the link's own pattern checker,
so the far end takes no part. The radio sends PRBS-31 (or PRBS-7) and
``PATTERN_CTRL`` bit 4 selects the same sequence for the checker. The checker
runs whether or not the link is enabled, so the trim can be made before the
enable, and it sees the bits straight after the capture, so every error it
counts belongs to the sampling point. We step the delay over the whole line
in taps of the line, not in register values, because the register counts
from the preset and wraps where the line does not. Tap ``t`` is written as
``RX_DELAY`` = ``(t - RX_DELAY_PRESET) mod 128``. At each step the host:

#. writes ``RX_DELAY`` and reads it until bit 15 is clear and bits 14:8
   show the value written,
#. writes ``PATTERN_CTRL`` bit 9 to take a snapshot, which starts a clean
   interval,
#. waits for the dwell,
#. takes a second snapshot and reads ``PATTERN_STATUS``,
   ``PATTERN_ERRORS`` and ``PATTERN_BITS``.

A step passes when ``PATTERN_STATUS`` reads 0x1 (in lock, no loss in the
interval), ``PATTERN_ERRORS`` is zero and ``PATTERN_BITS`` holds the dwell's
worth of bits (240 per µs) in whole blocks of 128, less one block for the
block that straddles each snapshot. Note that every write of ``PATTERN_CTRL`` also
writes bits 0, 1 and 4, so the snapshot writes carry the sequence bit as
well (0x0000_0210 for PRBS-7).

A data pair that never changes fails every step, because the checker
does not lock to a constant line (the specification's test pattern section).
A sweep with no passing step therefore means a dead pair or a radio that
sends another sequence, and the host then leaves ``RX_DELAY`` at its value
from before the sweep, sets no centre and reports the link. The sample
position also needs failing taps beside the passing run, so a sweep in which
every step passes sets no centre either.

The sample then goes in the middle of the longest passing run. When that
run reaches an end of the line, the eye goes on past the end and the run's
middle would sit too close to the failing taps. The sample then goes half a
bit (83 taps) from the middle of the failing taps next to the run, toward
the inside of the line. For example, a radio that launches its data on its
clock edge, at the image's preset of 100 taps and a 2.5 ns insertion, fails
at taps 88 to 112 and passes at 0 to 84 and 116 to 124 in steps of 4 taps.
The longest run starts at tap 0, so the sample goes to 100 - 83 = 17 taps,
which is ``RX_DELAY`` 45.

A step of 4 taps (0.1 ns) keeps the quantization well inside the 0.30 ns
that the client receive budget allows for it, and 32 steps cover the line.
Zero errors in ``N`` bits bound the error rate below about ``3/N`` at 95 %
confidence, so the dwell sets the rate a step can resolve:

.. list-table::
   :header-rows: 1

   * - Dwell per step
     - Bits per step
     - Error rate resolved
     - Sweep of 32 steps
   * - 1 s (production)
     - 2.4 x 10^8
     - 1.3 x 10^-8
     - about 35 s per link
   * - 10 µs (testbench case ``pattern_bringup``)
     - 2,400
     - 1.3 x 10^-3
     - about 1 ms

The production dwell finds the edges of the eye to a rate well below what a
sample near a data transition gives, and the chosen centre then sits half a
bit from the transition, where the budget leaves its margin. One tap moves
the sample very little, so a link that is already enabled keeps running
while its delay moves, and its output carries the sweep's errors.

The trimmed value is lost at every board reset and must be written again.

Enabling links and groups
-------------------------

With the aggregate up at both ends (``STATUS`` bit 3), a link is enabled by
``LINK_CTRL`` bit 0 at both ends. ``LOOP_GAINS``, ``LOOP_ACQ``, ``SETPOINT``
and the centering window are left at their reset values, which are the
ones the design is specified for. A write of 0x0000_4001 to ``LINK_CTRL``
enables an ungrouped link with the default window.

After the enable, the link's ``DOMAIN_RESET`` bit ``8 + i`` clears, this
card starts to carry radio ``i``, and the loop that paces ``tx_data[i]`` works
through its modes in ``LINK_STATUS`` bits 6:4: centering (1), start (2),
acquisition (3) and tracking (4). Acquisition lasts ``LOOP_ACQ`` updates,
one per stamp of about 22 µs, so a link tracks about 6 ms after its records
start to arrive. A healthy link then reads loss of signal clear, bit 1
(aligned) set, mode 4 and a fill in bits 31:16 near the setpoint of 1,024
words. ``FREQ`` reads the far end radio's offset around 0x8000_0000, where
4,295 units are 2 ppm. The alarms latched during start-up are cleared with a
W1C write of 0x3FF once the link tracks.

Links that share a non-zero group number in ``LINK_CTRL`` bits 5:4 form a
group. Its lowest-numbered enabled link is the master, which centers, and
the members take its ``D``. We therefore write the group number in the same
write as the enable, and enable the master first or together with its
members, because a lower link enabled later becomes the master and restarts
the members with its own ``D``. For example, links 2 and 3 in group 1 each
get 0x0000_4011. Grouped radios must run from one clock, or the group alarm
will be raised.

Link loopbacks
--------------

Each link can be looped toward its radio or toward the far end, one link
at a time while the other links carry traffic. Both are set in
``LINK_CTRL`` bits 3:2 of the link, which must be enabled, and both leave
the aggregate running. An image built with ``LOOPBACK=0`` has neither: its
``LINK_CTRL`` bits 3:2 read 0 whatever is written, so a loopback that
reads back as 0 is not available in the loaded image. The specification's loopback section gives what each
side sees and what every mode change does.

Card loopback (1) sends the radio its own stream back on ``tx_data[i]``,
through this card's mapper, elastic buffer and loop, and is the first test
of a new radio or its cabling. It needs aggregate transmit enabled
(``CONTROL`` bit 0) and nothing from the far end, so it works with the
aggregate cable unplugged or the far end not yet configured. For example,
link 5 is looped with a write of 0x0000_4005 to ``LINK_CTRL`` at
``0x0240``. The link restarts: ``LINK_STATUS`` bit 2 sets, the loop centres
on the card's own stamps and tracks about 6 ms later, and the radio then
sees its own stream delayed by about 273 µs. The link leaves its group and
ignores ``D_VALUE`` while looped, and the far end keeps receiving the radio
as before. A write of 0x0000_4001 (with the link's usual group and ``D``
bits) ends the test, and the link restarts on the far end's stream.

Network loopback (2) sends the far end's stream for the link straight back
to the far end, so the far-end card can test the aggregate and its own
radio path without a radio here. The far-end link must be ungrouped while
the test runs. Write 0x0000_4009 for link 0, for example. ``LINK_STATUS``
bit 3 sets, the radio on this card stops being carried, and its output
keeps playing the far end's stream. At the far end the link restarts and
settles on the round trip, which it sees as a longer transit (about
273 µs of its own setpoint, with the two aggregate legs and this card's
buffer inside it). ``LOOP_STATUS`` shows the loop FIFO's fill, normally
under 25 words. ``LOOP_DROPS`` and ``ALARMS`` bit 9 report words lost when
the loop FIFO overflowed or restarted after an aggregate loss here. The
test holds without re-centering at the far end while each aggregate leg's
delay stays within about ±125 µs of where it was when the test began.

A radio that reports errors in card loopback points to this card's side of
the link (radio, cable, ``line_rx`` sampling window, mapper or buffer). A
far end that reports errors in network loopback with none in its own card
loopback points to the aggregate or to this card's deframer.

Monitors and alarms
-------------------

These are the registers worth reading while a card comes up:

.. list-table::
   :header-rows: 1

   * - Register
     - What to look for
   * - ``STATUS``
     - PLL locks, aggregate up, lane block and frame lock
   * - ``DOMAIN_RESET``
     - which domains are still in reset, for any cause
   * - ``PHASE_STATUS``
     - result, pass map and centre of the last search
   * - ``CRC_ERRORS``, ``BIP_ERRORS``
     - errors on the aggregate, which should stay at zero
   * - ``LINK_STATUS``, ``FREQ``, ``PHASE_ERROR``, ``D_ACTIVE``
     - loop mode, fill, frequency and phase of each link
   * - ``UNDERRUNS``, ``SEQ_SLIPS``, ``HEADER_ERRORS``, ``OVERFLOWS``
     - per-link events, which should stay at zero once tracking
   * - ``RX_DELAY``
     - taps applied and whether the delay is still moving
   * - record window at 0x1000
     - per-interval counts, per lane among them

The counters are 16 bits, saturate and are cleared by a write of any value.
The performance monitor counts over intervals of ``PM_INTERVAL`` seconds,
900 after reset, which is long for a bench. Writing 10 there gives a record
every 10 s, and with ``PM_READ_AGE`` at 1 the window reads the last complete
one. Words ``128 + 4l`` and ``128 + 4l + 1`` of a record count BIP-8
mismatches and block lock losses of lane ``l``, which is the quickest way to
find the one bad pair of an aggregate. The record layout is in the
specification's performance monitoring section.

Alarms are latched and cleared by W1C writes. ``host_irq_n`` stays high
until the host sets ``IRQ_MASK``, for example to 0x1FF for every link and
the aggregate. ``AGG_ALARM_MASK`` leaves out the interval-ended alarm after
reset.

.. list-table::
   :header-rows: 1

   * - Alarm
     - Meaning
     - First thing to check on the board
   * - ``ALARMS`` 0, loss of signal
     - the radio's forwarded clock has stopped
     - the ``rx_clk[i]`` pair and its bank's 2.5 V supply, and that the
       radio is sending
   * - ``ALARMS`` 1, FIFO overflow
     - a radio word found the mapper FIFO full
     - ``CONTROL`` bit 0 and the transmit PLL, then the radio's frequency
   * - ``ALARMS`` 2, holdover
     - the aggregate was lost or the far end stopped sending records for
       the link
     - ``AGG_ALARMS``, then the far end's link and its radio
   * - ``ALARMS`` 3, re-center
     - the fill reached a limit or a start fell outside the buffer
     - that both ends' ``clk_core_in`` come from one frequency reference
   * - ``ALARMS`` 4, underrun
     - a word was missing when it was due to leave
     - ``BIP_ERRORS`` and the lane pairs, then the fill
   * - ``ALARMS`` 5, sequence slip
     - a record disagreed with the words received
     - ``CRC_ERRORS`` and ``BIP_ERRORS``, then resets at the far end
   * - ``ALARMS`` 6, header error
     - a slot header disagreed with its count
     - the BIP-8 count of each lane in the record, then that lane's pair
   * - ``ALARMS`` 7, group
     - a member's frequency stays more than 2 ppm from its master's
     - that the grouped radios share one clock, and the group numbers
   * - ``ALARMS`` 8, fill slope
     - the fill drifted by the ``PM_SLOPE`` limit within its window
     - that both ends' ``clk_core_in`` come from one frequency reference
   * - ``AGG_ALARMS`` 0, aggregate lost
     - frames failed for 8 frames in a row, or a lane or the receive PLL
       lost lock (a search started by the host also sets it)
     - ``STATUS`` lane bits, the lane pairs and the far end's transmitter
   * - ``AGG_ALARMS`` 1, transmit PLL
     - the transmit PLL lost lock
     - ``clk_core_in`` on A12, its level and jitter
   * - ``AGG_ALARMS`` 2, receive PLL
     - the receive PLL lost lock
     - ``arx_clk`` on W25 and the far end's clock
   * - ``AGG_ALARMS`` 3, client transmit PLL
     - the client transmit PLL lost lock
     - ``clk_core_in`` on A12, its level and jitter
   * - ``AGG_ALARMS`` 4, forwarded clock absent
     - no toggles on ``arx_clk``
     - the ``arx_clk`` pair and that the far end's transmit PLL runs
   * - ``AGG_ALARMS`` 5, phase search failed
     - no window of block lock on all five lanes
     - ``PHASE_STATUS`` pass map, ``STATUS`` bits 8:4, skew between the
       lanes and their clock
   * - ``AGG_ALARMS`` 6, severely errored second
     - a second with ``PM_SES_THRESHOLD`` failed frames, or with the
       aggregate down while enabled
     - the record's CRC and BIP-8 counts, then the lane pairs
   * - ``AGG_ALARMS`` 7, interval ended
     - a performance record was completed
     - nothing, it is not a fault

Configuration flash and image update
------------------------------------

The flash holds a golden image, which is never written in the field, and an
update slot. The build flow produces one flash image for manufacture that
contains both. The golden image carries a multi-boot jump, made by
``ecppack --bootaddr``, that points at the update slot, so the device
normally runs the update image. If the update slot does not load because it
is blank, half written or fails its CRC, the device falls back to the golden
image. That fallback is the device's own behaviour and is not covered by
any simulation here, so on the first board it is worth seeing once. We
erase the first sector of the update slot, run RELOAD and check that the
golden image answers.

Updates go through the image control registers at 0x0800, which drive the
flash after configuration. They erase and program only the update slot,
check it by a CRC-32 read back from the flash, write the boot pointer only
to the start of a slot whose CRC has passed, and reload through
``reload_n``. The flash layout, the commands, their results and the steps of
an update are in the configuration flash section of ``doc/interface.rst``.
Two points matter on the bench. The verified flags are cleared by every
reset of ``clk_host``, so the CRC must be run again before a boot pointer
is written. And a return to the golden image needs its length and CRC-32,
which are best recorded with the image at manufacture.

WRITE_BOOT_POINTER builds its jump page itself, so nothing is loaded into
the page buffer for it and the buffer keeps what it held. To see what was
written, we READ 256 bytes from address 0 and compare them with
``boot_pointer_update.bin`` or ``boot_pointer_golden.bin`` of ``make
flash``.

After a reload, ``ID`` and ``VERSION`` show that an image runs. They can
tell the golden and the update image apart only if the two were built with
different versions.

Board requirements
------------------

All LVDS pairs sit on banks 2, 3, 6 and 7, whose VCCIO must be 2.5 V. The
host port, the board clocks, the reset, ``reload_n`` and the flash sit on
banks 0, 1 and 8 at 3.3 V. The balls are in ``doc/pin_plan.rst``.

Every LVDS input is terminated on the die with 100 ohms, so the board needs
no termination on the 22 input pairs. The 14 output pairs need the usual
100 ohm termination at their receivers, the radios and the far end. The
image pulls the QSPI select and data lines, ``board_rst_n``, ``host_irq_n``,
``reload_n`` and the flash lines up and ``qspi_sck`` down, but only once it
is loaded.

``reload_n`` must reach PROGRAMN, or neither RELOAD nor an update can take
effect without a power cycle. Because nothing drives ``reload_n`` before
the image is loaded, PROGRAMN needs a pull-up of its own on the board.

``clk_core_in`` must come from the router's reference, and both ends of the aggregate must share that frequency
reference, because a lasting offset between them moves every output against
its source and is only flagged by the fill-slope and re-center alarms.

The sampling phase of the aggregate receive lanes is shared, so each lane
must meet its skew to ``arx_clk`` in the table below, and two lanes may then
differ by up to twice that. Only the fraction of a bit counts here, because
deskew takes up whole bits of lane skew, up to 400 blocks on receive.

The group figure of the specification ends at the balls. Length
differences between the input pairs or between the output pairs of one
group come on top of its 1.7 UI, so they must stay well inside the 0.3 UI
(1.25 ns) left.

The I/O budget takes the following figures as given. Each is a term of the
budget named in the last column, and with all of them at their limits the
budgets of ``doc/io_budget.rst`` still close with the margins given there.
Those met by the board are the board team's own, and the others must be
confirmed with the radio, the far end, the host or the device data.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Met by
     - Budget line it feeds
   * - skew between a radio's forwarded clock and its data pair
     - ±0.10 ns
     - board
     - client receive, board skew between clock and data pair
   * - skew between ``arx_clk`` and any receive lane
     - ±0.10 ns
     - board
     - aggregate receive, board skew, clock to any lane
   * - skew between ``atx_clk`` and any transmit lane
     - ±0.10 ns
     - board
     - aggregate transmit, board skew, clock to any lane
   * - QSPI input buffer and board delay
     - 0 to 5 ns
     - board
     - QSPI host port, input buffer and board
   * - flash wiring, both ways
     - 2 ns
     - board
     - configuration flash, board
   * - radio's clock to data skew
     - ±0.50 ns
     - radio
     - client receive, radio's clock to data skew
   * - duty cycle of the radio's forwarded clock
     - 45 to 55 %
     - radio
     - client receive, duty cycle (±0.21 ns on the falling-edge bit)
   * - radio receiver takes a 0.5 UI phase step on an isolated bit
     - about once every 5,000 bits
     - radio
     - client transmit, the radio's receiver
   * - far end's clock to data skew, edge-aligned
     - ±0.20 ns
     - far end
     - aggregate receive, far end's skew
   * - far end's capture window around 1.04 ns after each clock edge
     - less than ±0.78 ns
     - far end
     - aggregate transmit, eye left at the far end's pins
   * - host setup and hold on read data
     - 5 ns and 0 ns needed
     - host
     - QSPI host port, setup and hold left for the host
   * - flash clock to output valid
     - 8 ns
     - flash
     - configuration flash, clock to output
   * - flash clock period
     - 80 ns
     - device (``image_ctrl``)
     - configuration flash, flash clock period
   * - clock insertion less data path, ``Δ``
     - in ``doc/io_budget.rst``, measured at bring-up
     - device
     - client receive, ``RX_DELAY_PRESET`` and ``RX_DELAY``
   * - DELAYF tap size, and its change over voltage and temperature
     - in ``doc/io_budget.rst``
     - device
     - client receive, ``RX_DELAY_PRESET`` and the drift after the trim
   * - DELAYF MOVE and DIRECTION pulse widths
     - in ``doc/io_budget.rst``
     - device
     - client receive, steps of ``RX_DELAY``
   * - IDDRX1F setup and hold, 1x gearing
     - ±0.32 ns
     - device
     - client receive, IDDRX1F setup and hold
   * - tap quantization and drift of ``Δ`` and the taps after the trim
     - ±0.30 ns
     - device and trim
     - client receive, the line of that name
   * - receive PLL jitter and phase step error
     - ±0.10 ns
     - device
     - aggregate receive, PLL output jitter
   * - client transmit PLL and output buffer jitter
     - 0.05 UI peak to peak
     - device
     - client transmit, PLL and output buffer jitter
   * - read data output delay on ``qspi_io``
     - 8 ns with the board
     - device
     - QSPI host port, clock to output
   * - USRMCLK and output delay to the flash clock pin
     - 10 ns
     - device
     - configuration flash, output delay
   * - skew of a primary clock network
     - below the smallest hold margin of the run
     - device
     - hold on primary clocks, in what nextpnr leaves out
