Top-level testbench
===================

The testbench (``tb/tb_top.sv``) runs ``fh_top`` in Verilator and checks
it against its reference models (``tb/models``). Every case is a file of
plusargs in ``tests/cases``, and a case file with the line
``# full-length`` runs only in ``make sim-full``, outside CI. The primitive
models in ``tb/prims`` were written here from the vendor documents.

Case files
----------

A case file may carry a line ``# known failure:`` with its reason. Such a
case still runs in CI. Its failure is printed as ``KNOWN FAIL`` and does
not stop the landing, while a pass, a crash or a time-out of it does, so
the list cannot go stale. Every such case must be in the README's known
issues.

A case file may instead carry a line ``# planted fault:`` with the name of
a check. The case plants a fault on purpose and passes only when that check
fails and no other check or error is reported, so a check that stops firing
stops the landing. ``snapshot_spacing``, ``start_word_late`` and
``answer_foreign`` are such cases.

Settings of the CI cases
------------------------

The CI cases run on the loop model's short-run gains (``LOOP_GAINS``
0x070C_0A0E, ``LOOP_ACQ`` 0x10, set by plusargs in each case file), a
setpoint of 128 to 256 words and small centering windows, so that the loops
settle within the 2 to 3 ms that a case simulates. At those gains the
averaged group compare still sees about 1.6 ppm rms of noise, so the
``group`` and ``stamp_alias`` cases allow group alarms, and
``group_restart`` uses its own shortened acquisition. The full-length cases
use the real gains. ``doc/loop_model.rst`` derives both sets.

In every CI case every output bit is compared with its source and must lie
within 2 UI of ``D`` plus the design offset of 10.35 ns.

What the cases check
--------------------

The figures of each release are in its run records and in the README's
status table. This section says what the cases look at and what they leave
out.

Groups
~~~~~~

``group``, ``stamp_alias`` and ``group_restart`` run at the CI gains. In
``group_restart`` a master that restarts alone must raise no false group
alarm in its members. ``group_full`` runs two groups at the real gains with
one group stepping by 100 ppm.

Line errors
~~~~~~~~~~~

``data_errors`` hits data blocks on the aggregate and requires each hit to
show as exactly one wrong output bit on the owning link at the bit it hit,
with the CRC clean and BIP-8 as the specification gives it. ``line_overhead``,
``line_slots``, ``line_ber`` and ``line_data_header`` put random hits on
every field of the lane stream (overhead markers, lane numbers, frame
words, data, stuff and idle headers, every bit at 1e-3) and compare the
output errors and counts with the specification's table of line error
outcomes. ``line_loss`` raises the rate to 2e-2, where the aggregate is
lost, and times the idle and the relock of every link.

Some outcomes are left unmodelled. Counts that the specification marks at
risk are not checked exactly, a stuff header turned to 01 by two hits is
not made, and ``line_loss`` checks frames in flight through internal
signals and measures relock with the phase search held by the host
override.

Aggregate loss and radio clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``agg_loss`` and ``phase_relock`` cut and restore the aggregate in CI, and
``agg_loss_full`` and ``phase_relock_full`` do it at the real gains, the
second with the receive phase search at its reset dwell on restore.
``radio_clock`` stops a radio's clock and restarts it, and checks the loss
of signal and its seconds, the idle output, holdover through the stop,
tracking after the restart and bit-exact output.

Image update
~~~~~~~~~~~~

``image``, ``image_pointer`` and ``image_fallback`` check that the engine
refuses writes to the golden region and accepts a boot pointer only to the
start of a slot whose CRC passed since its last erase or program, also for
a cut update and a flipped bit. ``boot_page`` and ``boot_page_buffer``
check the jump page that the engine builds itself. The device's own
fallback is not simulated (``doc/interface.rst``, Booting).

``image_crc_range`` gives the CRC command ranges that pass 0xFFFFFF at the
top of the flash. ``IMG_LENGTH`` has 25 bits, so the end of a range can
reach 2^25, and the case tries four ranges that end exactly there
(0x80_0000 with 0x180_0000, 0x00_0010 with 0x1FF_FFF0, 0xFF_FFFF with
0x100_0001 and 0x00_0001 with 0x1FF_FFFF), one that ends beyond it and two
that pass 0xFFFFFF by one byte. With both slot flags set, each must read
back refused with result 2 and busy clear, and leave the flags, ``IMG_CRC``
and the flash alone. A CRC of the last 16 bytes of the flash must still
run. An engine that takes a wrapping range stays busy for seconds and turns
every later command away, so ``+crc_range_only`` tries one range alone.

Performance monitor
~~~~~~~~~~~~~~~~~~~

``perf_monitor``, ``alarms``, ``errors``, ``lane_lock``,
``monitor_registers`` and ``recenter`` compare every record word exactly
with the testbench's own count across four interval roll-overs, read the
history back at ages 0 to 2, check every alarm and mask against
``host_irq_n``, and lower the interval and the second mid-count and write
out-of-range timing values. Frames sent with ``Cn`` 10 and 11 are counted
from the frames on the lanes. In the line error cases the record's
underrun, sequence slip and header error words of every link are held to
the channel model, and in ``recenter`` its re-centerings to the fill model
(one per link for a 30 µs growth of the aggregate delay from a setpoint of
128 words, none for 15 µs).

``pm_rules_tick`` and ``pm_rules_rollover`` test the monitor's rules at the
roll-over cycle and for ``PM_TICK`` and ``PM_INTERVAL`` written mid-count.
Every record must equal the reference exactly at the boundaries that the
rules give, and every end is timed on ``host_irq_n``. With seconds of
12,000 cycles, ``PM_TICK`` held at 4,000 from cycle 5,000 of a second must
end it with its cycle 5,001, and 20,000 with its cycle 20,000. Either
second counts as one whole second, and its interval keeps its three
seconds. A frame whose ``Cn`` reaches ``host_regs`` in the last cycle of
such a second, or of a plain one, counts in it, and one in the first cycle
of the next counts in the next. Loss of signal present only in the last
cycle of a second makes it count, and it counts in the next second only if
it lasts into its first cycle. ``PM_INTERVAL`` is raised from 3 to 5,
lowered from 5 to 4 and lowered from 4 to the count of 2 mid-interval. A
record read that reaches the block RAM in the roll-over cycle, or two
cycles before, must read the ages from before it, and one two cycles after
must read the new ones.

``los_timing`` stops a radio once at each phase of the card's divider. Loss
of signal must be read in ``LINK_STATUS`` bit 0 from the cycle it is raised
and not the cycle before, and in ``ALARMS`` bit 0 two cycles later and not
one. It must clear between edge 129 and edge 132 of the restart plus four
cycles. Stops of 888 and 890 ns between two rising edges must never raise
it, and one of 1,060 ns must.

These cases place register accesses on a chosen ``clk_core`` cycle from a
table of the QSPI path's latency for each start phase. They see the cycle
of an access in ``host_regs``, of a record read at the block RAM, of a
roll-over and of each frame start through internal names, as the reference
model sees its levels. The frame start and frame number only time the
frames, whose ``Cn`` values come from the lanes. The RTL met every rule
that they test, but some rules are still untested:

* No header error, slip, underrun or re-centering is placed on a roll-over
  cycle, only frames and loss of signal, because the path of a hit through
  deskew and the deframer cannot be timed to the cycle from the channel.
* The closing sweep's length is not checked. Roll-overs came 327 cycles
  after an even end and 328 after an odd one, and the specification does
  not say from which cycle its 324 or 326 cycles count.
* Loss of signal was timed with the radio at 0 ppm only, and short stops at
  two divider phases only.
* The underruns, slips, holdover seconds and re-centerings of a stopped
  radio in ``perf_monitor`` and ``radio_clock``, and the header errors of a
  garbled lane, still come from the card's event wires, because their
  number depends on when the link's words stop and on the loop's decisions,
  which no model here predicts.
* Underruns are held to the channel model only as the words lost in failed
  frames, since the far-end model cannot starve one link.
* ``recenter`` does not check its window's latency, because after the
  re-centering ``D`` holds the 27 µs of aggregate delay added before it.
* The 75,000,000-cycle bound of ``PM_TICK`` is reached by presetting the
  monitor's second counter through its internal name.
* The read of ``DOMAIN_RESET`` during a hold relies on the read taking the
  write's path into ``clk_core`` (about 100 to 200 ns of margin), and a
  write during a running hold cannot be made over QSPI, since a hold
  (0.85 µs) is shorter than the shortest gap between two writes.

The fill-slope alarm at its real threshold is shown on a unit testbench of
the performance monitor (``make unit-fill-slope``), with seconds shortened
to 750,000 cycles and the fill's drift per second kept, not at the top
level with a far end on its own reference. At the 10 ppm settings it must
be raised by a far end 15 ppm off and never by one 5 ppm off. At 10 ppm
the fill moves exactly the 300-word limit in an 8 s window, so 10 ppm
itself is flagged only at the margin (by arithmetic, not run).

Receive phase search
~~~~~~~~~~~~~~~~~~~~

``phase_search`` finds the centre of a forwarded clock moved six steps late,
and ``phase_relock`` relocks after a restore. ``phase_search_events``,
``phase_search_board_reset``, ``phase_rules_retry`` and
``phase_rules_restore`` run in CI, and ``phase_search_lane_fault``,
``phase_timing_limits``, ``phase_search_host``, ``phase_rules_repeat`` and
``phase_offset`` are full-length. Together they check the host override,
searches abandoned by a ``clk_arx`` reset, a board reset mid-step, lanes
lost part way, the dwell limits, and one search for each trigger with the
aggregate up, also where a lane had locked one bit off. They also check
that a retry or restore is dropped by a ``clk_arx`` reset, that a host start
during it is ignored, that a dwell written mid-search is kept to the next
search, and that a repeat never repeats again.

The rule cases watch the search through internal names, the check of the
visited steps cannot see a dwell change, and the final port check is a
placeholder when the search takes one step.

The hunt request that frees a lane locked one bit off (design review row
27) is raised in CI only by ``lane_slip``, where lane 4 arrives one bit late
with link 3 alone carrying traffic. No case makes a lane one bit early or
lets a fresh hunt lock one bit off. By the slot calendar's arithmetic (not
run), other lanes, other single links and a full load lose such a lock by
the loss rule instead.

Client receive capture
~~~~~~~~~~~~~~~~~~~~~~

Every case runs at the preset of 100 taps with the I/O budget's 2.5 ns
clock insertion modelled, which centres a centred radio, and checks the
sample position. ``rx_delay`` shows an edge-aligned radio bit-exact at 45
taps. The insertion is modelled only in the testbench's IDDRX1F model, and
the tap drift over temperature is not in the cases. The bring-up trim
sweeps the delay with the link's own pattern checker (case
``pattern_bringup``).

Test patterns
~~~~~~~~~~~~~

``pattern_generator``, ``pattern_checker``, ``pattern_bringup``,
``pattern_constant``, ``pattern_bringup_dead``, ``pattern_restart`` and
``smoke`` check the following. The checker needs both values among the 64
bits that declare lock, so constant lines of either value never lock for
either sequence, a line that stops in lock loses it at the end of its
block, and the bring-up sweep on a dead pair fails every tap and sets no
centre. Every snapshot equals the checker's own record of blocks and the
radios' record of errors, and the snapshots sum to the total. The generator
restarts from its first bit after a ``clk_ctx`` reset with no spurious
error, and a change of sequence takes effect at the next switch-on.

Some rules are left untested here:

* ``PATTERN_BITS`` saturates only after 17.9 s of checking, which no case
  reaches, so the saturation of both counts is proved on the count engine
  alone by ``make formal`` instead, at two and three links and with the
  checker's side abstracted to a toggle held for 11 cycles
  (``tb/formal/README.rst``).
* Each snapshot is held exactly to the checker's own record of its blocks,
  which the testbench reads from ``check_toggle`` and ``check_report``
  inside ``fh_top``, so the netlist run checks only that ``PATTERN_BITS``
  holds whole blocks.
* The generator restart after a ``clk_ctx`` reset and the change of sequence
  while it runs (``pattern_restart``) are run on disabled links only, at
  nominal ``F``.
* The visit interval of nine cycles rests on snapshot requests at least nine
  cycles apart, which every case checks at the engine's input through
  internal names (``pattern.snapshot_spacing``), so the netlist run does
  not.

Start word and own answer
~~~~~~~~~~~~~~~~~~~~~~~~~

Every case checks that each start of ``line_tx`` finds its own start word
taken and that every word taken is the answer to its own request
(``line_tx.start_word``, ``line_tx.own_answer``), through internal names,
so the netlist run does not. The read stages between ``line_tx`` and the
demapper have no reset, and ``line_tx`` ignores any answer that it did not
ask for since its reset, which ``line_tx.own_answer`` checks in every case.
The start waits ``START_AGE`` (11) cycles of ``compare_age``, but in the
cases run at 2066e21 the closest start came 1,759 cycles after its command
(``resets_clk``), because the loop's start time is far ahead. A lower
``START_AGE`` would change no start there and no case would catch it. The
planted case ``start_word_late`` shows the check failing on a start word
that comes too late, and ``start_restart`` repeats a start command in the
cycle its start word's fetch leaves.

Resets
~~~~~~

``resets``, ``resets_arx``, ``resets_clk``, ``resets_board`` and
``stale_entry`` reset each domain alone in mid-traffic, every ``clk_rx``
link, ``clk_arx``, ``clk_atx``, ``clk_ctx`` (through ``DOMAIN_RESET``) and
the board reset, and make a transfer in the first cycle after each release,
each against the specification's first-transfer table.

The aggregate transmit checker watches every commanded receive reset.
From the ``DOMAIN_RESET`` write on, the link's words must run on from the
old stream and then turn to data blocks of zeros for the rest of the frame
whose FIFO was emptied, or stop with a frame of ``Cn`` 0. The restarted
stream must begin with word 0 as the first word of a later frame and send
its first 256 words once each and in order. ``rx_reset_frame`` resets link 3
ten times, each hold written a tenth of a frame later after a frame start
than the one before, so the resets fall all over the frame and the early
ones end while their frame is still being sent. At least three holds must
end inside their frame. Link 3 is measured no more after the resets,
because its loop re-centres after each of them, and the other seven links
must stay bit-exact and settle within 2 UI.

Centering window
~~~~~~~~~~~~~~~~

``center_shrink`` lowers the centering window of four links while they
centre, with each link still enabled: from 8 records to 1 and to 2, and from
4 to 2, two or three records into centering. A link may keep the window it
started with or take the new one, so the case allows both. It must leave
centering within its old window and two records more, and ``D_ACTIVE`` must
be 640 times the setpoint plus the mean transit of the records that reached
the loop while it centred, to within 2 tu. The transits are computed from
the records at the loop's input through internal names. The output must
then play bit-exact within 2 UI.

Netlist and four-state runs
---------------------------

``make netlist-smoke`` runs ``smoke`` on the synthesized netlist. It leaves
out the performance monitor's checks, which read internal names, and the
other checks above that do. The netlist run and the four-state runs use a
DP16KD model written here, which was not checked against a vendor model.
``tb/xcheck/README.rst`` describes the four-state runs and what they leave
out.

CI
--

``make ci`` runs, several at a time, lint (Verilator ``-Wall`` and
``read_slang``), the pin plan check against the Trellis database, the loop
model's own test of its gains, the frame model self-test, the CI cases,
synthesis of the whole card and nextpnr's packer on the real pinout. It
runs the crossing check on the synthesized card and on a planted
unsynchronized crossing, nextpnr's hold analysis on a planted hold
violation, the fixed sites of the time bus on the packed card and on a
netlist without it, its locked routes on the time bus in miniature, and the
primary clock routes on a miniature whose clocks nextpnr's global router
would partly skip (``make global-clocks-check``). It also runs the formal
proof of the pattern count engine (``make formal``) and the planted faults
of ``tests/mutants.csv``.

CI takes longer than the 20-minute aim. It took 29 min 57 s at 5865b53, with
53 cases, beside two full-length cases and a place and route run, and
2,202 s at the landing of 337b67b with 71 cases. It now has 74. The
loopback cases (10 to 12 minutes each beside the others) and ``smoke``
(913 s alone at 091bf34), which runs every link's pattern generator, set
the length of the simulation stage. The planted
faults of ``tests/mutants.csv`` rebuild the testbench for each of their five
simulation rows at a lower priority, so they finish only after the cases.
The cases were not shortened.

CI packs the netlist with nextpnr's packer on the real pinout, which checks
the pins, the I/O cells and the edge clock placement, but it does not
place, route or write the bitstream. One routing of the card took 60 to 95
minutes on the machine of the release run, so that is ``make full``,
outside CI.

Most of a full-length case's time goes to Verilator's evaluation of the
testbench's event triggers, not to the RTL (``runs/20261224-sim-speed``).
