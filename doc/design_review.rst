Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Every
fault below was shown with its failing case, and the design as the
specification now states it contains the fix. Rows 1 to 9 came from the
review of the architecture, rows 10 to 13 from reading the plan
afterwards, rows 14 to 23 from the review of the performance monitor,
the receive phase search, the receive delay and the commanded resets, and
row 24 from a full-length run, rows 28 to 33 from the review of the test
pattern generator and checker, and rows 34 to 39 from the review of its
first release, rows 45 to 50 from the runs of release 1.3, rows 51
to 60 from those of release 1.4 and the redesign after them, and rows 61
to 65 from the review of the card and network loopbacks. A status
stays "not yet run" until the named
test or run has been run.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 28 20 14

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Aggregate transmit gearing in bank 2 with receive gearing in bank 3.
       nextpnr stops in packing (``failed to route bank 3 ECLK0 to
       X126/Y46/CLKDIV0.CLKI``), because its packer gives each bank's first
       edge clock ECLK0 and ties a CLKDIVF to the edge clock of the same
       index.
     - high
     - Both aggregate directions are placed in bank 3, receive on ECLK0 and
       CLKDIV0, transmit on ECLK1 and CLKDIV1 from the upper right PLL. Bank 2
       keeps client receive links 0 and 1.
     - first pack, place and route of ``fh_top`` on the real pinout
     - packed, placed and routed with both aggregate directions in bank 3
       (``runs/20261221-d831a78``, ``runs/20261221-3f58417``); the packer
       picks which direction gets ECLK0, and both orders route
   * - 2
     - Group members paced by the master's ``F``. A master at -100 ppm and a
       member at +100 ppm fill the member's buffer at 48 kb/s, so its output
       is 2 UI off after 42 µs and the buffer overflows after 1.4 s. A master
       whose radio is unplugged paces good members from a dead loop.
     - high
     - Every member runs its own loop on its own stamps against the master's
       ``D``, and the master's ``F`` only seeds a member's start. The 2 UI
       group figure is stated for sources on one frequency, and the group
       alarm is raised when two members' integrators differ by more than
       2 ppm.
     - testbench ``group`` case (one source clock, different clocks, master's
       source removed)
     - ``group`` case passed at 525ef06: skew 0.5 UI between members on one
       source clock, group alarm raised for members on different clocks,
       members kept their own sources when the master's was removed
   * - 3
     - Stamp offset stepping by 2 bits each record. Records 1,650 ticks apart
       then move the sampled tick phase by 0.625 tick plus the drift, which
       at +75.8 ppm is exactly 0.5 tick. Only two phases are seen, the
       averaged stamp error spreads over 1.6 UI, and two members break the
       2 UI group figure. Three phases are seen at -25.3 ppm and four at
       -75.8 ppm.
     - high
     - The offset is ``2r`` with ``r`` drawn by a 15-bit LFSR over all 32
       even positions.
     - loop model at 0, +75.8, -25.3 and -75.8 ppm; testbench
       ``stamp_alias`` case
     - loop model passed (``python3 model/loop_model.py --check``, stamp
       noise at most 0.18 UI); ``stamp_alias`` case passed at 525ef06, with
       pair skews of 0.5, 0.5 and 1.0 UI at the CI gains
   * - 4
     - Stamped word chosen in ``clk_core`` when the mapper sends it, up to
       5.5 µs (413 ticks) after ``line_rx`` wrote it. Eight spare bits of
       time wrap at 256 ticks, so a word that waited 4 µs is stamped 819 UI
       late.
     - medium
     - ``line_rx`` stamps every 32nd word on its own schedule and passes
       (``n``, ``r``, ``T``) to the mapper. A record names its word by
       sequence number.
     - testbench check of every stamp against the true arrival time of its
       bit, with the mapper FIFO fill varied
     - the transmit checker compares every stamp with its bit's arrival in
       every loopback case; in ``smoke`` the stamps were 1.2 to 1.4 ticks
       late with a spread of 0.28 tick. The mapper fill varied only by its
       own 11 to 13 words, not deliberately
   * - 5
     - Time bases in ticks and samples. A tick is 6.4 samples and
       6.4 x 2^N is never an integer, so ``e`` jumps at every wrap of ``T``
       in all eight loops at once (every 57 s with a 32-bit ``T``).
     - high
     - Both counters count tu of 1/2.4 GHz, 32 per tick and 5 per sample,
       with the same 2^32 modulus, so a difference is a plain subtraction.
     - testbench ``time_wrap`` case (counters preset below the wrap); every
       loop model case crosses a wrap of ``core_time``, ``sample_time`` and
       the sequence numbers
     - loop model passed; ``time_wrap`` case passed at 525ef06 with the wrap
       inside a checked window
   * - 6
     - Restore at the setpoint. If the aggregate returns with its transit
       250 µs above the mean, restarting at 273 µs of fill puts the output
       60,000 UI off its stamps, and pulling that in at 100 ppm takes 2.5 s
       against the 100 ms relock limit. Re-centering ``D`` instead lets the
       next swing to the other extreme overflow the buffer.
     - high
     - ``D`` and ``F`` are kept through the loss, and the restart plays the
       word whose stamp says it is due. A due word outside the buffer
       re-centers the link and raises the re-center alarm.
     - loop model restore cases with the transit moved by +200 µs and
       -200 µs; testbench ``agg_loss`` and ``agg_loss_full`` cases
     - loop model passed (relock 0.03 ms and 3.3 ms); ``agg_loss`` passed at
       525ef06 and ``agg_loss_full`` relocked in under 0.4 ms
   * - 7
     - Far end's time base off ours. With the far end's reference 100 ppm
       high and ours 100 ppm low, ``T`` runs 200 ppm off the local counter,
       the output follows ``T`` and the buffer runs dry in 1.4 s. An unknown
       epoch makes a host-set ``D`` miss by milliseconds.
     - high where the far end has its own reference
     - The architecture's fix was a slow outer loop moving ``D`` from the
       averaged fill. The specification dropped that loop (row 12). Both
       ends' time counters must now run from one frequency reference, ``D``
       comes from the mean transit over a centering window, and a fill below
       32 or above 2,016 words re-centers the link and raises its re-center
       alarm.
     - testbench ``farend`` case (far end with its own epoch and 4.6 ppm
       reference offset, fill and alarms observed)
     - ``farend`` case passed at 525ef06 with the far end's own epoch and a
       4.6 ppm offset, the output referred to the far end's time base
   * - 8
     - QSPI read data late at 10 MHz. In mode 0 the host samples 50 ns after
       the falling edge, and data launched on a falling edge detected through
       two 50 MHz flops and a register leaves 45 to 65 ns after it.
     - medium
     - Read data is launched on the detected rising edge, half a cycle early.
       The 10 dummy cycles cover the register round trip to ``clk_core``.
     - host port section of ``doc/io_budget.rst``; testbench ``qspi`` case
       with the host sampling at the mode 0 edge at 10 MHz
     - budget written; ``qspi`` case passed at 525ef06
   * - 9
     - Flat idle. Idle is the scrambled all-zero stream, and a
       self-synchronous scrambler whose state is zero then sends zeros
       forever, so the radio loses its clock.
     - medium
     - The scrambler state is all ones after reset.
     - testbench check of transitions in idle after a ``clk_ctx`` reset and
       after aggregate loss (``resets``, ``agg_loss``)
     - passed at 525ef06: the radio receiver found no run longer than 58
       bits of three samples in ``resets_clk`` and ``agg_loss``
   * - 10
     - Half-sample phase steps on the NRZ output. At 100 ppm the output gains
       a sample every 5,000 bits. Stretching a bit inside a run of three
       equal bits gives a run of 7 samples, which a receiver can read as 3 or
       4 bits, so the radio misreads or slips.
     - high
     - Only a bit that differs from both neighbours is shortened to 1 sample
       or stretched to 3 (the run-length rule of the Pacing section). Runs of
       1 to 3 samples are then one bit and runs of 2m samples are m bits.
     - testbench radio receiver that decodes run lengths, in every case
     - loop model passed with the rule in place (settled error at most
       0.58 UI); the run-length receiver decoded every CI case at 525ef06
       with no code violation
   * - 11
     - Stamp without its word after a loss. When the aggregate returns with
       the far end's sequence numbers at, say, 0xFF80, the demapper cannot
       tell which received word a stamp names, and mark bits carried in the
       buffer would reach ``line_tx`` only after the word has left.
     - high
     - Every record carries ``first_seq``, words are written at their
       sequence number, and stamps are queued in ``clock_recovery`` and
       matched to ``line_tx`` words by sequence number.
     - loss and restore with the far end's counters not at zero (loop model
       restore cases; testbench ``agg_loss``)
     - loop model passed; ``agg_loss`` passed at 525ef06
   * - 12
     - Outer loop moving ``D`` from the fill. After a lasting transit change
       of 200 µs it moves the output by 200 µs, 48,000 UI, over its time
       constant, and by recentering on the new fill it gives up the buffer
       range kept for the swing back.
     - high
     - There is no outer loop. Both ends' counters use one frequency
       reference, ``D`` is held after centering, and it moves only by an
       alarmed re-centering at the fill limits.
     - loop model restore cases (output back within 0.58 UI of its old
       phase); testbench ``agg_loss`` case
     - loop model passed; ``agg_loss`` passed at 525ef06
   * - 13
     - Unbounded routing of the time bus between links. One Gray bus routed
       from ``time_base`` to eight ``line_rx`` across the die can differ by
       several nanoseconds between links, and 1 ns alone is 0.24 UI of group
       skew against a 2 UI limit.
     - medium
     - Each link has its own ``clk_core`` copy register of the Gray bus.
       The copy and the first synchronizer flops sit on fixed sites in two
       neighbouring columns, the same pattern for every link, and each bit's
       route is laid on the fastest free path and locked before routing. A
       post-route check compares the spread of the copy-to-sampling delays
       and the clock insertion with the 0.2 UI (0.83 ns) line of the group
       skew budget.
     - post-route delay check of the full-size run; ``make
       time-bus-sites-check``
     - with clock insertion as nextpnr models it, 0 ns on the three routed
       seeds of ``runs/20261222-2b1bd00``; before the routes were locked it
       depended on the router, 0.64 and 1.04 ns (fails) at ab80610 and
       0.854 ns (fails) at 89b08f0; the skew between the receive clock trees
       is open (row 26)
   * - 14
     - Search started with the aggregate up. Holding the deframer's
       ``aligned`` low drops ``agg_up`` in the next cycle, which is an
       aggregate loss, so when the search ends the five locked lanes start
       the restore search at once. A host start or a ``clk_arx`` reset
       (whose own loss arms the trigger too) then runs two searches, and
       the outputs stay idle 12.3 ms instead of 6.2 ms.
     - low
     - The restore trigger is armed only by an aggregate loss seen while
       ``searching`` is low and ``arx_ready`` is high, and it is cleared in
       the cycle any search starts. A search therefore never arms the next
       one.
     - testbench ``phase_search_host`` (search started by the host with the
       aggregate up, and by a commanded ``clk_arx`` reset, exactly one
       search each)
     - failed at 1e82893, because the host search lost lane 4 while it
       watched the centre (row 27) and its retry ran a second search;
       passes at 46f97d2 with the fix of row 27 (48 checks, each trigger
       one search, ``runs/20261222-46f97d2-phase-full``) and again at
       8d0e53b (49 checks, ``runs/20261222-8d0e53b-full-cases``)
   * - 15
     - Events that meet a running search. The receive PLL loses lock at the
       fifth position, so ``clk_arx`` is held in reset for the gear restart
       (over 280 ``clk_core`` cycles) and every later position fails. The
       plan neither stops the search nor says what the "search when
       ``clk_arx`` leaves reset" does while one runs, so the map of a dead
       clock is used. A host start during a search has no stated outcome,
       and "the lower of the two middles" of a run that wraps (positions
       10, 11, 0, 1) can be read as 11 or 0.
     - medium
     - A search is abandoned in the cycle ``arx_ready`` falls, no step is
       made while it is low, ``PHASE_STATUS`` keeps the last completed
       result, and a new search starts from the current position when
       ``clk_arx`` leaves reset. A host start while a search runs is
       ignored. The centre is the position ``(L - 1) / 2`` steps, rounded
       down, after the first position of the run in search order.
     - testbench ``phase_search_events`` (``clk_arx`` reset by command and
       by PLL unlock at the fifth position, host start during a search,
       wrapped run of even length)
     - passed at d53c78d and on the RTL of the next row's fix: a wrapped
       run of 8 centred at 11, a second host start changes no step, searches
       abandoned by ``DOMAIN_RESET`` and by a PLL unlock make no step in
       reset, keep ``PHASE_STATUS`` and restart from where the PLL stands
   * - 16
     - Lane lost part way through a search. With the lanes' eye at
       positions 0 to 9, lane 3 loses block lock at positions 5 to 11 (or
       all lanes do, through an outage that does not stop the clock). The
       run 0 to 4 gives centre 2, 2.5 steps (0.43 ns) early against the
       0.30 ns margin of the budget, the search reports a window, and no
       later event starts another search once lane 3 returns.
     - medium
     - After the move to the centre, the search watches the centre and then
       the failing position at each end of the run, each with one settle
       and one watch. The search fails (alarm, retry after the retry wait)
       when the passing positions form more than one run or a lane does not
       hold lock at the centre. When a failing end position now passes, the
       map is stale and the search is run again at once, once per trigger.
       A search takes 15 settle and watch pairs, 7.7 ms at the reset dwell.
     - testbench ``phase_search_lane_fault`` (one lane never locks, one
       lane lost from the fifth position to the end, one lane lost at the
       fifth and sixth positions only)
     - the full-length ``phase_search_lane_fault`` failed at bb245a7,
       because the repeat started from the passing end instead of returning
       to the centre first. With that fixed in ``phase_search`` it passed
       (43 checks). The lane that never locks, with its alarm and retry,
       passed in the CI case ``phase_search_board_reset``
   * - 17
     - Board reset during or after a search. The receive PLL is not reset
       by the board reset (``RST`` tied low, ``PLLRST_ENA`` disabled), so
       its CLKOS keeps the steps made so far while ``phase_search`` starts
       again at position 0. After a reset at the seventh step every
       position reported, and every override written, is 7 steps (1.2 ns)
       off. A host that writes a position found at bring-up lands near the
       bit edge.
     - medium
     - The position register and the step generator of ``phase_search``
       have no board reset, only their configuration initial values (as
       ``clock_monitor``'s divider), so they follow the PLL, which is reset
       only by configuration. A step in progress at the board reset
       completes and is counted. ``PHASESEL`` is 00 (CLKOS) on every step,
       because CLKOP is the internal feedback and stepping it unlocks the
       PLL.
     - testbench ``phase_search_board_reset`` (PLL model that keeps its
       phase through a board reset, reset at the seventh step, override
       position checked at the PLL model)
     - passed at d53c78d and after the fix of row 16: the seventh step
       completes through the reset, position and PLL read 7, the next
       search starts at 7, overrides checked at the model's output phase,
       ``PHASESEL`` 00 on every step
   * - 18
     - ``PHASE_TIMING`` dwell outside its working range. A lane needs about
       194 blocks (64 good headers after up to 65 slips of about 2 blocks
       each), 27 µs, to regain block lock, so with the allowed dwell of
       1 µs every position after the first failing one fails. With the
       allowed 65,535 µs a search of 24 dwells takes 1.57 s against the
       100 ms relock.
     - medium
     - Dwell values below 64 µs act as 64 µs and above 1,024 µs as
       1,024 µs. One search and its one repeat of row 16 then take at most
       2 x 30.7 ms.
     - testbench ``phase_timing_limits`` (dwell written as 1 and 65,535,
       search length measured)
     - dwell 1 acts as 64 µs in ``phase_search_events``; the full-length
       ``phase_timing_limits`` passed at bb245a7 (65,535 acts as 1,024 µs,
       one search 30.73 ms against 15 pairs of 2,048 µs), before the fix of
       row 16, which changes only the repeat
   * - 19
     - Centre quantization left out of the aggregate receive budget. With
       the passing region from 0.99 to 6.98 steps, positions 1 to 6 pass
       and the centre is 3, 0.99 step (0.17 ns) before the true centre of
       3.985. The budget's margin of 0.30 ns assumed the sample at the
       centre.
     - low
     - The budget carries the search quantization as its own line, up to
       0.17 ns, which leaves 0.13 ns each side. The text says that the
       search, not the host, finds the phase.
     - aggregate receive section of the I/O timing budgets; testbench
       ``phase_search_events`` checks the centre rule
     - budget updated, margin 0.13 ns
   * - 20
     - Monitor timing registers changed or set out of range. ``PM_INTERVAL``
       written from 900 to 10 at second 500 never equals the second count
       again, so with an equality compare the interval runs until the
       10-bit count wraps (1,034 s), past the 900 s on which the 32-bit
       bound rests. ``PM_TICK`` written below the elapsed count of a second
       does the same for the second. ``PM_TICK`` of 100 with an interval of
       1 s ends intervals every 100 cycles while a closing sweep takes up to
       512. ``PM_TICK`` of 0x7FF_FFFF and a transmit PLL unlocked for the
       interval give mapper overflows every 20 cycles, 6.0e9 in 900 s,
       which wraps a 32-bit count.
     - medium
     - A second ends in the cycle its count reaches ``PM_TICK`` or has
       passed it, and an interval ends with the second in which the seconds
       count reaches ``PM_INTERVAL`` or has passed it, so a new value takes
       effect at once and never lengthens the interval. ``PM_TICK`` values
       below 1,024 act as 1,024 and above 75,000,000 as 75,000,000.
     - testbench ``pm_config_change`` (``PM_INTERVAL`` and ``PM_TICK``
       lowered below the elapsed counts, out-of-range values)
     - passed at e639f9c in the ``monitor_registers`` case (interval and
       second ended at once, 1,024 and 75,000,000 cycle bounds, five
       records exact); the upper bound is reached by presetting the
       monitor's second counter
   * - 21
     - Fill-slope history. Comparing the fill with its value ``PM_SLOPE``
       window seconds before needs the last 256 samples of 12 bits for 8
       links, 24,576 bits, with a window of up to 255 s. The plan's 12 block
       RAMs are all taken by the 24 records (24 x 256 x 32 bits is
       12 x 16,384), and in flip-flops it would be two thirds of the card's
       present count.
     - low
     - Each link keeps one start sample. At the end of each second in
       tracking the fill is compared with it, and the alarm is set when they
       differ by at least the limit. The start sample is taken again every
       window seconds and whenever the loop enters tracking. A 10 ppm offset
       is then flagged within two windows (16 s), still before the 26 s it
       takes to reach a fill limit from the setpoint.
     - testbench ``fill_slope`` (far end reference 10 ppm off, alarm within
       two windows, none during acquisition or after a re-centering)
     - the alarm is checked by the ``alarms`` case under a 4 % delay
       ramp (passed at 3fd63fd); the 10 ppm case named here was not run
   * - 22
     - Client receive delay at 0 taps. In user mode the DELAYF adds no
       match of the forwarded clock's insertion on the primary network,
       which the present DELAYG in ``SCLK_CENTERED`` mode adds. A radio
       that sends data centred on its clock is then sampled one insertion
       delay after the bit centre, while the client receive budget leaves
       0.65 ns each side.
     - high
     - The DELAYF loads ``RX_DELAY_PRESET`` taps, a parameter of ``fh_top``
       set to the budget's clock insertion (100 taps of 25 ps for 2.5 ns,
       ``doc/io_budget.rst``), and ``RX_DELAY`` adds taps to it. A predefined
       mode would not help, because nextpnr writes ``DEL_VALUE`` unchanged
       whatever the mode, so the DELAYG before gave no match either. The
       testbench delays the IDDRX1F model's clock by the same 2.5 ns.
     - testbench ``rx_delay`` (centred and edge-aligned radios, moves while
       traffic runs); the taps' size is a bring-up figure
     - ``rx_delay`` passes with the preset of 100 taps (edge-aligned radio
       bit-exact at ``RX_DELAY`` 45, fails at the preset), and every case
       checks each link's samples lie within 0.30 ns of the bit centre; the
       mode is user-defined with a
       preset, because nextpnr writes no insertion match for the
       predefined modes
   * - 23
     - ``DOMAIN_RESET`` listed as RW. The map's rule makes an RW register
       read back what was written, so a write of 0x4 reads 0x4, but the
       register reads one only while the domain is in reset, which for
       ``clk_rx[i]`` ends 64 ``clk_core`` cycles and three ``clk_rx`` edges
       later, before the next QSPI access can reach it.
     - low
     - The access is W1S: a write of one starts the hold, a zero does
       nothing, and a read returns the domains in reset.
     - testbench ``domain_reset_read`` (write, read back, write twice)
     - passed at e639f9c in the ``monitor_registers`` case (zero written,
       one read back during the hold and clear after it, one written
       twice); a write during a running hold cannot be made over QSPI
   * - 24
     - Group alarm at the real loop gains. In ``group_full`` at ca55e34, two
       pairs of grouped links on one source clock each (one pair stepping by
       +100 ppm) kept their skew within 0.50 UI, yet both members raised the
       group alarm in steady state. The alarm compared single ``F`` words,
       whose proportional term carries 1.11 ppm rms of stamp noise per update
       at the tracking KP of 8, against a 2 ppm limit.
     - medium
     - Each member averages its master's ``F`` less its own over 128 tracking
       updates (2.8 ms), clears the average at every acquisition update, and
       raises the alarm only in tracking when the average is beyond 2 ppm.
       The specification's groups section derives the time constant.
     - ``group_full`` (no group alarm at the real gains), ``group`` (alarm
       for a member 100 ppm from its master)
     - ``group`` passed; ``group_full`` passed with no group alarm and
       0.50 UI skew (``runs/20261221-29815c3-group-full``)
   * - 25
     - Hold on a clock derived through fabric logic. nextpnr-ecp5 0.11.1
       adds the logic delay of such a clock with the wrong sign at the
       launch end: a capture clock delayed through four LUTs passes its hold
       check, while a launch clock delayed the same way is flagged at
       -0.98 ns.
     - medium
     - The card derives no clock through fabric logic, and
       ``flow/hold_check.py`` fails any run whose log reports related
       clocks, so such a clock cannot pass unseen.
     - ``make hold-check`` (planted capture clock through a LUT, -5.5 ns)
     - passed in CI
   * - 26
     - Skew between the eight receive clock trees in the group budget.
       nextpnr models every primary clock's insertion as the same 0.25 ns
       route from pin to buffer, so the post-route check of row 13 sees no
       spread between the trees, although the 0.83 ns line must carry it.
     - medium
     - None in the design. The check adds the insertion that nextpnr models,
       and the real tree skew, for which no data-sheet figure was found, is
       listed as assumed in the I/O budget and open in the README.
     - post-route time bus check of the full-size run
     - open, tree skew not measured
   * - 27
     - A lane keeps block lock one bit off. When a phase step or the move
       to a search's centre crosses a bit boundary, a lane's headers are
       read one bit late, and whether such a header looks valid depends on
       the payload's first bit. The keystream restarts every frame, so on a
       lightly loaded aggregate the stuff and idle slots repeat frame after
       frame, and a lane was seen holding lock at the slipped position with
       about 12 bad headers in 64 blocks, below the loss limit of 16, for
       over 100 µs. The search then judges the position by a lock that is
       wrong, and the lane drops it during a later watch. The
       specification's 27 µs to regain lock after a step does not hold.
     - high
     - Deskew asks a lane to hunt again when it has held block lock for
       2,048 ``clk_core`` cycles (27 µs) without frame lock, and the lane
       drops its lock and slips on. A slipped lock then ends 27 µs after
       its frame lock, about 38 µs after the slip, and the lane relocks
       within about 55 µs, inside the 64 µs shortest dwell. For a lane that
       leads in deskew these times count from its slipped blocks' leaving
       the deskew FIFO (specification, Receive lanes and deskew).
     - testbench ``phase_search_host`` (the host search, one link carrying
       traffic), CI case ``lane_slip`` (lane 4 one bit late, link 3 alone
       carrying traffic), planted fault M005 (request never raised)
     - failed at 1e82893; passes at 46f97d2 with the hunt request (48
       checks) and at 8d0e53b (49 checks), and every CI case passes with
       it. ``lane_slip`` passes at 1084875 (40 checks): frame lock lost
       8.85 µs after the slip, request 2,048 cycles later, block lock again
       at 45.0 µs and frame lock at 50.1 µs. With M005 it fails 9 checks,
       the lane holding block lock without frame lock to the end
   * - 28
     - The checker counts one line error three times. A self-synchronizing
       checker predicts each bit from the received bits 28 and 31 back, so
       one wrong bit on the line gives a wrong prediction at its own place
       and at the two later bits that use it. At a rate of 1e-6 the count
       reads 3e-6.
     - high
     - The checker loads the received bits only while it hunts. In lock its
       reference runs on from its own predictions, so each wrong bit counts
       once.
     - testbench ``pattern_checker`` (errors at a set rate counted against
       the channel's record)
     - passes at b122f6a on the 20ab2f1 RTL, 48 errors in 1,000-bit spacing and 68 random
       errors counted exactly
   * - 29
     - A loop start overwrites the pattern. At a start, ``line_tx``
       scrambles the start word onto the 7 line bits ahead of the one on
       the line, which were pattern bits while the generator runs. A radio
       checking the pattern sees up to 7 wrong bits at every start and
       restore.
     - medium
     - The start word is scrambled onto those bits only while the generator
       is off. With it on, a start moves only the timing.
     - testbench ``pattern_generator`` (radio-side check across tracking
       and holdover)
     - passes at b122f6a on the 20ab2f1 RTL, no error or relock across the cut and restart
   * - 30
     - PRBS-7 stops. A change of sequence while the generator runs leaves
       the register holding PRBS-31 bits, and seven zeros in a row in its
       PRBS-7 window are a fixed point of x^7 + x^6 + 1, after which the
       generator sends zeros until it is switched off.
     - medium
     - The sequence is taken only while the generator is off, and switching
       on loads a state with a one in it.
     - testbench ``pattern_generator`` (PRBS-7 links), ``pattern_restart``
       (the other sequence written while the generator runs)
     - passes at b122f6a on the 20ab2f1 RTL on four PRBS-7 links.
       ``pattern_restart`` passes on the 8e6cc16 RTL (coverage run at
       323b96d): the radio keeps the
       old sequence for 20 µs after the write and sees the new one from its
       first bit after the next switch-on
   * - 31
     - A spurious error after a ``clk_ctx`` reset. The error request crosses
       as a toggle, and ``line_tx``'s synchronizer restarts at zero after a
       reset while the host's toggle may stand at one, which looks like a
       new request.
     - low
     - Requests count only while the pattern has run for a cycle, which is
       after the synchronizer has taken the toggle's value.
     - testbench ``pattern_restart`` (``clk_ctx`` reset with every insert
       toggle at one)
     - passes on the 8e6cc16 RTL (coverage run at 323b96d): each radio sees
       its sequence from its
       first bit after the release with no error, and one error for the
       next insert
   * - 32
     - Counts jump at a receive reset. A flag or counter that restarts at
       zero when the checker's reset asserts looks like a new report to
       ``clk_core`` if it stood at one.
     - medium
     - The count engine takes no block while ``clk_core`` holds the
       checker's reset and follows the flag meanwhile. The hold lasts 64
       cycles, longer than the synchronizer and the visit interval, and the
       checker hunts for 32 cycles after its reset, so nothing is taken at
       either end of the hold.
     - testbench ``pattern_checker`` (receive hold after a burst, with the
       loss flag at one), formal proof ``make formal``
     - passes on the 8e6cc16 RTL in ``make formal`` (no block taken while
       ``check_run`` is low) and in ``pattern_checker`` (coverage run at
       323b96d)
   * - 33
     - Multi-bit count across the crossing. A binary error count that steps
       by two in one ``clk_rx`` cycle changes several bits at once, and a
       sample taken during the change can read far off.
     - high
     - The checker hands over one block at a time as an 8-bit report held
       for at least 64 cycles and a toggle, and ``clk_core`` reads the
       report only after the toggle has passed its synchronizer.
       ``make crossings`` accepts the report only into a register loaded by
       that synchronized toggle.
     - ``make crossings``, post-route held-bus bound of the full-size run
     - passes at 8e6cc16 in ``make crossings`` (3,451 connections) and on
       every routed seed of release 1.2 (504 groups within bound,
       ``runs/20261223-44e0d71``)
   * - 34
     - The size bar leaves out the counts. The tenth of the line interface
       was checked against the growth of ``line_rx`` and ``line_tx`` only,
       while each link's counts, synchronizers and snapshot added 141 LUT4s
       and 130 flip-flops more in ``clk_core``, about 301 LUT4s and 240
       flip-flops per link against 168 and 133 at 20ab2f1.
     - high
     - The counts of all links sit in one engine in distributed RAM, the
       checker reports whole blocks, and the generator steps four bits at a
       time. ``make unit-report`` checks the whole bar, an eighth of the
       engine included.
     - ``make unit-report``
     - met at 8e6cc16: 139.8 LUT4s and 127.0 flip-flops per link against 168
       and 133, no block RAM (``runs/20261223-8e6cc16-units``)
   * - 35
     - A dead line reads as a good one. Constant zeros follow the PRBS-7
       recurrence and constant ones the inverted PRBS-31 one, so a checker
       on a stuck pair locks and counts no errors at every tap, and a
       bring-up sweep finds a window on a broken board pair.
     - high
     - Lock needs both values among the 64 bits that declare it.
     - testbench cases on constant lines for both sequences, a line that
       stops in lock, and the bring-up sweep on a dead pair
     - passes on the 8e6cc16 RTL (coverage run at 323b96d): no lock on
       constant lines of either value
       for either sequence, four stopped lines lose lock at the end of their
       block, and the sweep on a dead pair fails every tap and sets no centre
   * - 36
     - Saturation and snapshot rules untested. The 32-bit bit count
       saturates only after 17.9 s of checking, too long to simulate, and a
       block that arrives with a snapshot must land in exactly one interval.
     - medium
     - Proved by induction on the count engine with ``sby``, and checked in
       simulation against the checker's own record of blocks.
     - ``make formal``, testbench ``pattern_checker``
     - ``make formal`` passes at 8e6cc16 (14 rows, saturation of both counts
       by induction), and ``pattern_checker`` holds every snapshot to the
       checker's record (coverage run at 323b96d)
   * - 37
     - One seed in four does not route. At 20ab2f1 seed 2 kept about 224,000
       overused wires after 3,700 s of routing while the others had about
       13,000.
     - medium
     - The core reset, the cause, runs on primary network 14 through a
       DCCA, laid and locked by the flow, and its release is bounded after
       routing. Registers that need no reset lost it.
     - four-seed run of the release, ``make global-clocks-check``
     - seed 3 of release 1.2 stalled again (``runs/20261223-44e0d71``).
       Fixed at c307bee: seeds 2 and 3 routed in 1,461 and 1,266 s of
       router time. All four seeds of 407079b routed in 1,095 to 1,356 s
       (``runs/20261223-407079b``)
   * - 38
     - Four primary clocks unrouted. nextpnr gives networks 0 to 7 only to
       clocks that also drive a block RAM, PLL or other non-flip-flop pin,
       and skips a further such clock without a message. The eight
       ``clk_rx`` take 0 to 7, so ``clk_core``, ``clk_ctx``, ``clk_arx``
       and ``clk_host`` have no clock route in any bitstream of releases 1.0
       and 1.1.
     - high
     - The flow lays each skipped clock on a free network itself and
       checks every load of every primary clock after routing.
     - a check of every primary clock's routing in each routed seed
     - fixed in the flow (``flow/global_routes.py``): every routed seed of
       release 1.2 reaches every load of all 13 clocks, and ``make
       global-clocks-check`` fails the miniature without the fix
   * - 39
     - A block counted at reset. The count engine's first visits of link 0
       come before the flag's synchronizer has left its reset value, so a
       flag already at one when the ``clk_core`` reset ends was taken as a
       block.
     - low
     - Visits in the two cycles after reset leave the link unprimed.
     - ``make formal`` (flag free at the release of the reset)
     - failed on the 10bf5ac RTL, passes at 8e6cc16

   * - 40
     - The boot pointer comes from the page buffer. The engine checks the
       target in ``IMG_ADDRESS`` but programs sector 0 with whatever page
       the host left in the buffer, so a wrong or stale buffer sends the
       device to an address that no CRC checked.
     - high
     - WRITE_BOOT_POINTER builds the jump page from its checked target and
       neither reads nor writes the buffer.
     - testbench cases on the page written for both slots, byte for byte,
       with other data in the buffer before and during the command
     - ``boot_page`` and ``boot_page_buffer`` failed on the 44e0d71 RTL
       (the buffer's bytes in sector 0) and pass from cabbb4b, with the
       refused targets of ``image_pointer`` still refused
   * - 41
     - The count engine's proof assumes snapshot requests at least nine
       ``clk_core`` cycles apart, and nothing checked that the card keeps
       to it.
     - low
     - The QSPI path gives at least 110 cycles between two requests
       (``doc/interface.rst``).
     - an assertion at the engine's input in every testbench case, and a
       planted pair four cycles apart
     - every case checks it from 9ef059d. The planted case
       ``snapshot_spacing`` fails it as it must, and a gap of nine passes
   * - 42
     - ``line_tx`` missed ``clk_ctx`` on seed 2 of 44e0d71 (117.22 MHz).
       The start lateness decode read ``to_start`` from beside the start
       compare, 16 columns away, through six LUTs.
     - medium
     - The decode reads a copy of the low bits of ``to_start`` of its own
       and is written as an OR of its twenty terms.
     - four-seed run of the release, ``make ooc``
     - ``line_tx`` alone 184.30 MHz at 160 (164.88 before). The path is
       gone from every seed of 407079b
   * - 43
     - The Gray decode of the time in ``line_rx`` became an eight-LUT chain
       in synthesis, although each bit is written as its own XOR
       reduction, and missed ``clk_rx[4]`` on the committed seed of
       407079b (115.02 MHz).
     - medium
     - The time is decoded in three parts of nine bits and joined a cycle
       later by the parities above each part.
     - four-seed run of the release
     - fixed at 89c28e3
   * - 44
     - Every register had a reset. The ``clk_core`` reset reached 14,239
       LSR pins, and registers whose value after reset does not matter
       took LSR signals that limit packing.
     - low
     - Data and pipeline registers lost their reset, unit by unit
       (``doc/units.rst``, clock plan).
     - four-state run, reset cases
     - the four-state run passed with 1,617 checks at 3886ba6 and a reset
       removed by mistake fails 8 of them. The ``clk_core`` reset has
       7,921 loads and ``clk_arx``'s 135 (1,460 before)
   * - 45
     - On seed 1 of 89c28e3 the release of link 0's command handshake
       bridge missed ``clk_ctx`` (117.66 MHz, 7.47 ns of routing). Its gate
       joined the core reset with ``rst_ctx_n`` and had been moved onto the
       DCCA's input in the centre of the die, which pulled the bridge 34
       columns from its registers. All 24 such gates did the same.
     - high
     - Every gate takes a copy of the core reset from a ``clk_core`` flop
       on the network (``reset_copy``), and ``reset_loads.py`` stops
       synthesis on any gate found on the network.
     - ``make global-clocks-check``, reset cases, four-seed run
     - reset cases pass at fcf961a. At 4a47b9c no gate takes the network
       and no reset release is among the ten latest ``clk_ctx`` endpoints
       of any seed, but seed 3 misses ``clk_rx[6]`` on a receive bridge's
       own release (``runs/20261224-4a47b9c``)
   * - 46
     - On seed 3 of 89c28e3 ``start_next`` reached ``line_tx``'s pacing
       state through six LUTs after a 2.80 ns route and missed by 8 ps.
     - medium
     - ``allow`` is registered from the start decision, and the muxes that
       forced the pacing state and adjustments at a start are gone, since
       the choice is plain in those cycles. No cycle moves.
     - every CI case (bit-exact), four-seed run
     - all 50 CI cases pass at fcf961a. The pacing state is among no
       seed's ten latest endpoints at 4a47b9c
   * - 47
     - The ten latest ``clk_ctx`` endpoints of every seed of 89c28e3 showed
       three recurring causes besides rows 45 and 46: ``line_tx``'s
       position count (up to 8.23 ns), the demapper's block RAM read into
       fabric (up to 7.96 ns) and the start compare (up to 7.32 ns).
     - medium
     - The position count takes its step from a local copy of the
       adjustment and gates it ahead of the adder. The RAM's output
       register stalled the static placer at full size (floorplan,
       Demapper read), so that path is left. The start compare is within
       the period on every seed.
     - ``worst_endpoints.txt`` of each run, four-seed run
     - the position count is among no seed's ten latest endpoints at
       4a47b9c. The RAM read misses on seeds 2 and 4 and the word fetch on
       seed 3 (``runs/20261224-4a47b9c``)
   * - 48
     - ``perf_monitor`` reached 98.55 MHz out of context, short of a third
       above ``clk_core``.
     - low
     - The sweep picks the slot's word with a one-hot copy of the slot
       instead of a 128-way mux.
     - ``make ooc``, monitor cases
     - 113.39 to 117.04 MHz on four seeds (``runs/20261223-6e0454d-perf-monitor``)
   * - 49
     - A domain whose clock starts after its reset's input released sees
       only its bridge's three edges under reset, which the four-state run
       never tried.
     - medium
     - None needed. The late-clock run found no unknown, and the clock plan
       gives the edges each domain needs.
     - ``make xcheck-late``
     - 1,738 checks at fcf961a (``runs/20261224-fcf961a-checks``)
   * - 50
     - The four-state run had not carried traffic since the receive phase
       search was added, because the search takes 7.7 ms and the run
       ends before the aggregate comes up.
     - medium
     - Both four-state runs hold the receive phase by the host override.
     - ``make xcheck``, ``make xcheck-late``
     - every link aligned and every ``line_tx`` running (same record)
   * - 51
     - The buffer read held the RAM's 5.05 ns clock-to-output in the cycle of
       its route to a fabric register, which the static placer put 33 and
       34 columns from its RAM on seeds 2 and 4 of 4a47b9c (``clk_ctx``
       119.32 and 110.50 MHz). The static placer legalises block RAMs only
       once their overlap is under 15 %, which the 1.4 netlist reached at
       iteration 580 and the netlists with the output register in the RAM
       never did.
     - high
     - The buffer is eight DP16KD of 2,048 x 9 read through their own output
       registers (0.84 ns), and ``flow/pre_place.py`` fixes each link's eight
       RAMs on sites between its pin and the deframer, so the placer does not
       spread them.
     - four-seed runs of d92cb12, ed063d5 and 17c68ee
     - the RAM read is among no seed's ten latest endpoints from d92cb12 on,
       and the static placer finishes on every seed
   * - 52
     - ``line_tx`` spans 42 columns between the buffer and its pin, and seed
       3 of 4a47b9c missed on ``playing`` through the fetch decision into
       ``fetch_seq`` (two 2.5 ns routes).
     - high
     - Requests and answers pass two plain register stages each way, the
       fetch is decided a cycle ahead into a register, ``playing`` has a copy
       beside each group of its loads, and a start waits for the longer
       fetch (``START_AGE`` 11). The specification gives the fetch cycle by
       cycle.
     - start word and own answer checks in every case, ``start_word_late``,
       ``answer_foreign``, ``start_restart``, four-seed runs
     - every case with the checks passes from abc6f5d; ``fetch_seq`` is
       among no seed's ten latest endpoints at ed063d5 and 17c68ee
   * - 53
     - On seed 3 of 4a47b9c link 6's receive reset bridge sat at X86/Y3 and
       its release reached ``line_rx`` at X20/Y83 through an inverter at
       X55/Y14, 7.90 ns of routing (``clk_rx[6]`` 112.11 MHz).
     - high
     - Every bridge whose loads lie apart repeats its third stage once per
       group of loads, each copy active high on the LSR pins with no
       inverter, so the edge counts are unchanged (clock plan, Release
       tree).
     - ``make xcheck-late`` release checks, ``make
       xcheck-late-release-fault``, reset cases, four-seed runs
     - no clock's worst path on any seed of ed063d5 ends on an LSR pin, and
       none on any seed of 17c68ee is a reset release (seed 2's ``clk_ctx``
       path ends on ``next_word``'s LSR pins as a synchronous clear)
   * - 54
     - The test pattern size was measured as the growth of the line
       interface over release 1.0, so the two ``count_adjust`` flops per link
       that the position count gained for timing counted as pattern logic
       (135.0 against 133).
     - low
     - The feature is the difference of ``line_rx`` and ``line_tx`` built with
       and without it (``PATTERN``), plus an eighth of the count engine,
       against a tenth of the pair without it.
     - ``make unit-report``
     - 141.8 LUT4s and 122.0 flip-flops per link against 154.3 and 135.2
       at aeeb54b
   * - 55
     - The crossing check's fallback accepted a held-bus register whose
       instance it could not read if any toggle of the source module on the
       same clock synchronized its enable, so it could take one instance's
       handshake for another's.
     - medium
     - The fallback fails when more than one toggle of the module is on the
       clock or any toggle lost its name, and ``line_rx`` keeps
       ``check_report``'s name so that the card's reports match by instance.
     - ``make crossings-check`` (``tests/cases/held_bus_pair.sv``)
     - the planted pair fails and the card passes with every register
       matched by instance
   * - 56
     - ``line_tx``'s prefetched word rests on a fetch always returning before
       a start, which nothing checked.
     - medium
     - An assertion in every case that each start finds its own start word
       and that each word taken answers its own request.
     - every case, ``start_word_late`` (planted), ``start_due_early``
       (mutant M006)
     - the planted case fails only ``line_tx.start_word``. The loop's start
       time is always far ahead, so ``start_due_early`` hands link 0's first
       start command over 255 tu before its time through a testbench hook,
       and M006 (``START_AGE`` 9) fails it on ``line_tx.start_age`` and
       ``line_tx.start_word``
   * - 57
     - The word fetch table of the specification put the request at the
       demapper in cycle 4. The stages deliver it in cycle 3, and the
       RAMs' read latches hold the word in cycle 4.
     - low
     - Table corrected. The review of the read and fetch redesign found no
       RTL fault for underrun, restart, re-centering, a ``clk_ctx`` reset or a
       board reset in mid-fetch.
     - ``line_tx.own_answer`` (request at the demapper seven cycles before
       the take)
     - passes on every take of the ten cases run
   * - 58
     - The first round of the redesign (d92cb12) put all 64 buffer RAMs at
       the left edge with every ``line_tx``. Link 0's read register landed 60
       columns from its RAMs (``rd_hit`` 9.24 to 9.54 ns), link 0's write
       decision took ``clk_core`` to 70.48 MHz, and ``to_start`` ended the
       route from ``time_base`` in its subtractor.
     - high
     - RAM sites from X22 to X93, the entry check on eight per-block parity
       bits, ``to_start`` from a local copy of ``sample_time`` against a start
       time loaded a cycle early.
     - four-seed run of ed063d5
     - the committed seed and seeds 2 and 4 meet every clock at ed063d5
   * - 59
     - On seed 3 of ed063d5 the pattern checker's logic sat 73 columns from
       the word shift register it reads (``clk_rx[0]`` 111.04 MHz), and the
       checker is the worst path of most receive clocks. ``clk_core``'s worst
       path on every seed was the demapper's write decision into 81 register
       enables beside the RAMs.
     - medium
     - The checker takes its bits through a register of its own. The write
       port registers load every cycle and only ``mem_we`` carries the
       decision.
     - four-seed run of 17c68ee
     - the write port left ``clk_core``'s list (83.23 to 96.14 MHz). The
       checker's register was placed beside the shift register on seed 1,
       which missed ``clk_rx[0]`` by 0.5 % (known issues)
   * - 60
     - At ed063d5 ``smoke`` failed ``pattern.link7.block_rules`` on a checker
       toggle at 0 ns. The checker's release flop starts at a random value
       and sees no reset edge before its first clock edge, since the board
       reset is low from the first instant.
     - low
     - The testbench's checker watchers take nothing while the board reset
       is asserted.
     - ``smoke``, pattern cases
     - passes at a8c2a06 and in every case since
   * - 61
     - Card loopback stops when the aggregate is down. With slot taking,
       holdover and restore tied to "aggregate up", an aggregate cut puts a
       card-looped link into holdover 22 µs later and idles its output,
       although none of its blocks crosses the aggregate.
     - high
     - For a looped link, slot taking, holdover and restore follow the
       framer ("transmit frames flowing") instead of the aggregate receive
       side.
     - ``loop_card_agg_cut`` (aggregate cut, then ``clk_arx`` held in reset)
     - passes at e24d68c: link 2 stayed aligned and in tracking with no
       alarm through a 100 µs cut and a 100 µs ``clk_arx`` hold, while the
       other seven idled within 0.7 µs and tracked again within 192 µs
   * - 62
     - Records land in the wrong frame in a frame relay. Our transmit frame
       numbers are independent of the received ones, so a received frame
       sent on whole puts client ``c``'s record into a frame whose FN mod 8
       names another client at seven of the eight offsets.
     - high
     - Network loopback relays words. ``Cn`` is chosen for each transmit
       frame from the loop FIFO's fill, and each record's ``first_seq`` is
       recomputed for the words its frame carries.
     - ``loop_network_offset0`` to ``loop_network_offset7`` (every transmit
       to receive frame offset mod 8)
     - the relay passes at every offset (offset 0 at e24d68c, the others at
       d007ed2): about 3,700 words and
       45 records per looped link, each ``first_seq`` the far end's own
       number of its word, stamps within one tick of the far end's time and
       a loop FIFO of at most 13 words. Every case also failed
       ``capture.clean`` on the aggregate lanes, a far-end model fault
       fixed in 5b0c312, after which every offset case passes in full
   * - 63
     - A grouped link in loopback takes a ``D`` from another time base. A
       card-looped member would play its own stamps, which are in our time
       base, against its master's ``D``, which belongs to the far end's.
     - high
     - A looped link leaves its group, centres its own ``D`` and ignores
       ``D_VALUE``. Network loopback needs the far-end link ungrouped.
     - ``loop_card_group`` (a master, then a member)
     - passes at d007ed2: each looped link centred its own ``D`` (3.37 and
       3.28 µs beyond the setpoint) with no alarm, and the members left
       stayed within 0.500 UI of each other
   * - 64
     - A loop FIFO of a few frames cannot absorb aggregate wander. A 30 µs
       fall of the delay toward us brings 113 words at once, ten frames'
       worth of a link's 11 slots.
     - high
     - A loop FIFO of 512 words (136 µs), with ``Cn`` from its fill. A word
       that finds it full is dropped and counted.
     - ``loop_network_wander`` (wander and a 30 µs step, no slip),
       ``loop_network_overload`` (drops counted)
     - at e24d68c ``loop_network_wander`` relayed with no slip and no drop
       but failed ``capture.clean``. At d007ed2 ``loop_network_overload``
       counted 513 drops and raised the alarm, but 639 words were missing
       from the relayed stream, 5 more than the drops and the 11 frames the
       checker did not decode can explain. A traced run at 4120f1b showed
       that these 5 were the unsent end of the frame that was on the lanes
       when the reset emptied the lane FIFOs, which the checker had decoded
       from its first blocks and bits sent after the restart. The checker
       now counts them. With the far-end model fixed both cases pass in
       full at b1f09d6 (154 and 142 checks)
   * - 65
     - The round trip exceeds the far end's buffer. In network loopback the
       far end plays its own stream with the round trip as its delay, so it
       sees the delay variation of both legs, and 250 µs on each would
       overrun its 264.5 µs of margin.
     - medium
     - The specification states that network loopback holds without
       re-centering while each leg moves within about ±125 µs.
     - ``loop_network_legs`` (each leg 100 µs later, the far end's fill
       computed from the records it gets back), ``loop_network_legs_beyond``
       (planted, our leg 280 µs)
     - at d007ed2 the far end's fill went from 1,024 to 275 words, no
       re-centering, and the planted case's fill fell to -26 words, caught.
       Both also failed ``capture.clean``, the far-end model fault fixed in
       5b0c312
   * - 66
     - The framer chose each link's block source itself, so a second
       8:1 multiplexer for the word and the record, fed from eight loop
       FIFOs, converged on it, and the router spent 12 to 50 s per thousand
       iterations there (1.5 s in release 1.5).
     - high
     - The choice sits in front of the framer, one 2:1 multiplexer per link
       whose select changes only between frames, which the framer signals.
     - ``loop_network_offset*``, ``loop_network_overload``, seed 4 routing
       trial
     - the start of routing 5.7 times faster, but seed 4 still unrouted
       after 4,243 s and the placer's wirelength 790,000 against 489,376
       (``runs/20261224-4120f1b-loopback-routing``, known issues)

The loop model also found that the stamps at the far end's nominal rate are
biased by up to ±0.2 UI. The specification's group skew budget now carries
that as its own line, and ``doc/loop_model.rst`` gives the figures.
