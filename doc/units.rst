Unit interfaces
===============

These are the ports between the units of ``fh_top``. Types come from
``rtl/fh_pkg.sv``. Every port is synchronous to the clock named in its row,
and every reset is active low, asserted asynchronously and released
synchronously by ``reset_sync``. A bus that crosses clocks does so only
inside ``async_fifo`` or ``cdc_handshake`` (``rtl/lib``), or as a Gray code
into ``sync_bit``.

The datapath for one link runs ``line_rx`` → ``client_mapper`` →
``agg_framer`` → lanes → ``agg_rx_lane`` → ``lane_deskew`` →
``agg_deframer`` → ``client_demapper`` → ``line_tx``, with
``clock_recovery`` beside the demapper. The I/O cells, PLLs, clock buffers,
reset bridges, ``time_base``, ``clock_monitor`` and ``phase_search`` are
instantiated in ``fh_top``.

line_rx
-------

One per link, parameters ``LINK`` (0 to 7) and ``PATTERN`` (1). With
``PATTERN`` at 0 the checker is held in reset and synthesis removes it, which
``make unit-report`` uses to size the test pattern logic. The card always
builds it with 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_rx``
     - in
     - 1
     -
     - forwarded clock, 120 MHz, primary network
   * - ``rst_rx_n``
     - in
     - 1
     - ``clk_rx``
     - link receive reset of the word and stamp logic
   * - ``rst_time_n``
     - in
     - 1
     - ``clk_rx``
     - link receive reset of the time synchronizer (``time_sync``)
   * - ``rx_bits``
     - in
     - 2
     - ``clk_rx``
     - IDDRX1F outputs, bit 1 is Q0 (arrived first), bit 0 is Q1
   * - ``time_gray``
     - in
     - 27
     - ``clk_core``
     - Gray tick count from the link's own copy register, synchronized
       inside ``line_rx``
   * - ``word_valid``
     - out
     - 1
     - ``clk_rx``
     - one word every 32 cycles
   * - ``word_data``
     - out
     - 64
     - ``clk_rx``
     - first-arrived bit in bit 63
   * - ``word_seq``
     - out
     - 16
     - ``clk_rx``
     - sequence number of ``word_data``
   * - ``stamp_toggle``
     - out
     - 1
     - ``clk_rx``
     - toggles when ``stamp`` changes
   * - ``stamp``
     - out
     - ``stamp_t``
     - ``clk_rx``
     - latest stamp, stable from its toggle until the next one


The time sample, the two-step Gray decode and the ``stamp`` bus have no
reset. Each stage is written before the next one reads it, and the mapper
takes ``stamp`` only after its toggle. The counters, the LFSR, ``word_seq``
(which starts at 0 after reset) and the toggles are reset.

``rst_rx_n`` and ``rst_time_n`` are two release flops of the same bridge in
``fh_top`` and rise on the same ``clk_rx`` edge. The time synchronizer has
its own because its first flops sit on fixed sites beside the receive pins,
while the placer may put the word logic tens of columns away.

client_mapper
-------------

One per link, parameter ``LINK``. Contains the 512 x 72 dual-clock FIFO and
the synchronizer for ``stamp_toggle``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_rx``, ``rst_rx_n``
     - in
     - 1
     -
     - write side of the FIFO
   * - ``word_valid``, ``word_data``, ``word_seq``
     - in
     -
     - ``clk_rx``
     - from ``line_rx``; data and sequence number hold for 32 cycles after
       ``word_valid``
   * - ``stamp_toggle``, ``stamp``
     - in
     -
     - ``clk_rx``
     - from ``line_rx``, taken in ``clk_core`` after the toggle is
       synchronized
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``enable``
     - in
     - 1
     - ``clk_core``
     - ``link_cfg.enable``, taking effect one cycle later
   * - ``frame_start``
     - in
     - 1
     - ``clk_core``
     - pulse, the framer plans a frame in this cycle; pulses are at least 4
       cycles apart
   * - ``plan_cn``
     - out
     - 4
     - ``clk_core``
     - ``Cn`` by the justification rule, a register worked out from the
       previous cycle's state and valid in the ``frame_start`` cycle; the
       mapper commits to it on that edge
   * - ``plan_record``
     - out
     - ``record_t``
     - ``clk_core``
     - latest stamp and ``first_seq``, a register valid in the
       ``frame_start`` cycle
   * - ``blk_pop``
     - in
     - 1
     - ``clk_core``
     - the framer takes ``blk_data`` in this cycle; asserted exactly
       ``plan_cn`` times per frame, at least 8 cycles apart
   * - ``blk_data``
     - out
     - 64
     - ``clk_core``
     - head word of the FIFO, or zero for a block promised before a receive
       reset ended
   * - ``fifo_fill``
     - out
     - 10
     - ``clk_core``
     - words in the FIFO
   * - ``overflow``
     - out
     - 1
     - ``clk_core``
     - pulse, a word was dropped because the FIFO was full


Only the valid flag of ``plan_record`` is reset. Its other fields are
written every cycle, also while the reset is held, because ``have_stamp`` is
low then. The stamp copy and the anchor's two sequence numbers have no reset
either, since they are read only after ``have_stamp`` or ``anchor_armed``.

agg_framer
----------

One. Contains five 16-block dual-clock lane FIFOs and the five 66-to-4
gearboxes. Parameter ``LOOPBACK`` (default 1) builds the loopback ports'
logic, and with 0 they are tied off.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``enable``
     - in
     - 1
     - ``clk_core``
     - aggregate transmit enable; when low, no frames are built
   * - ``frame_start``
     - out
     - 1
     - ``clk_core``
     - pulse to all mappers
   * - ``frame_number``
     - out
     - 16
     - ``clk_core``
     - ``FN`` of the frame being built
   * - ``plan_cn``
     - in
     - 8 x 4
     - ``clk_core``
     - from the mappers
   * - ``plan_record``
     - in
     - 8 x ``record_t``
     - ``clk_core``
     - from the mappers; the framer sends that of client ``FN mod 8``
   * - ``blk_pop``
     - out
     - 8
     - ``clk_core``
     - to the mappers
   * - ``blk_data``
     - in
     - 8 x 64
     - ``clk_core``
     - from the mappers
   * - ``switch_source``
     - out
     - 1
     - ``clk_core``
     - a link's block source may change now: the last block of a frame
       taken, or no frame under way while disabled
   * - ``copy``
     - out
     - ``frame_bus_t``
     - ``clk_core``
     - the frames sent, in the deframer's bus form, for card loopback
   * - ``frames_flowing``
     - out
     - 1
     - ``clk_core``
     - enabled, ``clk_atx`` out of reset and a frame started within 512
       cycles
   * - ``clk_atx``, ``rst_atx_n``
     - in
     - 1
     -
     - divided transmit clock, 120 MHz, and the reset of the gearboxes
   * - ``rst_atx_fifo_n``
     - in
     - 1
     - ``clk_atx``
     - reset of the lane FIFOs' read side and of the gate in front of the
       ``clk_core`` bridge that follows the transmit domain
   * - ``lane_tx_bits``
     - out
     - 5 x 4
     - ``clk_atx``
     - to each lane's ODDRX2F, bit 3 to D0 (sent first)


Each link's blocks come from its mapper or, in network loopback, from its
``network_loop``. The choice is a 2:1 multiplexer per link in ``fh_top`` in
front of the framer, whose select is loaded only on ``switch_source``, so a
link changes source only between frames and the framer sees one source per
link.
The copy's frame event leaves the cycle after the frame start and its
blocks as they are taken, so an event always comes before its blocks.

The lane block register in front of the FIFOs has no reset, because it is
read only while ``out_valid`` is set. ``rst_atx_n`` and ``rst_atx_fifo_n``
come from the same bridge and rise on the same ``clk_atx`` edge.

agg_rx_lane
-----------

One per lane, parameter ``LANE``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_arx``, ``rst_arx_n``
     - in
     - 1
     -
     - divided receive clock, 120 MHz
   * - ``rx_bits``
     - in
     - 4
     - ``clk_arx``
     - IDDRX2F outputs, bit 3 is Q0 (arrived first)
   * - ``rehunt_core``
     - in
     - 1
     - ``clk_core``
     - from ``lane_deskew``, synchronized inside; drops block lock
   * - ``blk_valid``
     - out
     - 1
     - ``clk_arx``
     - a block, only while locked
   * - ``blk``
     - out
     - 66
     - ``clk_arx``
     - header in bits 65:64
   * - ``block_lock``
     - out
     - 1
     - ``clk_arx``
     -


The bit window, ``blk`` and the header history have no reset. A block is cut
only from bits counted in ``have`` since the release, ``blk`` is read only
behind its strobe, and the history is read only in lock, which takes 64
good headers in a row, each shifted into it.

lane_deskew
-----------

One. Contains the five 512 x 66 lane FIFOs (``clk_arx`` to ``clk_core``) and
the per-lane frame lock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_arx``, ``rst_arx_n``
     - in
     - 1
     -
     -
   * - ``lane_blk_valid``, ``lane_blk``, ``lane_block_lock``
     - in
     - 5 x
     - ``clk_arx``
     - from ``agg_rx_lane``
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``blk_valid``
     - out
     - 1
     - ``clk_core``
     - a block in frame order
   * - ``blk``
     - out
     - 66
     - ``clk_core``
     -
   * - ``blk_index``
     - out
     - 7
     - ``clk_core``
     - ``k``, 0 to 99. It starts at 0 when deskew aligns and steps by one
       with every block, which the deframer's lane count relies on.
   * - ``aligned``
     - out
     - 1
     - ``clk_core``
     - all lanes in frame lock and deskewed
   * - ``lane_frame_lock``
     - out
     - 5
     - ``clk_core``
     -
   * - ``lane_block_lock_core``
     - out
     - 5
     - ``clk_core``
     - ``lane_block_lock`` synchronized
   * - ``lane_rehunt``
     - out
     - 5
     - ``clk_core``
     - block lock without frame lock for 2,048 cycles, held until the
       lane drops block lock


The registered lane blocks in ``clk_arx`` and ``blk`` in ``clk_core`` have
no reset, being read only with their valid flags.

agg_deframer
------------

One. Slots and frame information go to all demappers on one broadcast bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``blk_valid``, ``blk``, ``blk_index``, ``aligned``
     - in
     -
     - ``clk_core``
     - from ``lane_deskew``
   * - ``frame_valid``
     - out
     - 1
     - ``clk_core``
     - pulse after the overhead of a frame, before its first slot
   * - ``frame_ok``
     - out
     - 1
     - ``clk_core``
     - CRC good, with ``frame_valid``
   * - ``frame_number``
     - out
     - 16
     - ``clk_core``
     - with ``frame_valid``
   * - ``frame_cn``
     - out
     - 8 x 4
     - ``clk_core``
     - with ``frame_valid``, meaningful when ``frame_ok``
   * - ``frame_record``
     - out
     - ``record_t``
     - ``clk_core``
     - with ``frame_valid``; its valid bit is cleared unless ``frame_ok``
   * - ``slot_valid``
     - out
     - 1
     - ``clk_core``
     - a client slot (``s < 88``), descrambled
   * - ``slot_client``
     - out
     - 3
     - ``clk_core``
     -
   * - ``slot_number``
     - out
     - 4
     - ``clk_core``
     - ``j``, 0 to 10
   * - ``slot_header``
     - out
     - 2
     - ``clk_core``
     -
   * - ``slot_data``
     - out
     - 64
     - ``clk_core``
     -
   * - ``agg_up``
     - out
     - 1
     - ``clk_core``
     - aggregate up, by the rule of the specification
   * - ``crc_error``
     - out
     - 1
     - ``clk_core``
     - pulse per failed frame
   * - ``bip_error``
     - out
     - 5
     - ``clk_core``
     - pulse per lane per failed BIP-8


The input block, the descrambled payload, ``slot_data`` and the fields of
``frame_record`` have no reset and are read only behind ``in_valid``,
``desc_valid``, ``slot_valid`` and ``frame_valid``. The record's valid flag,
``frame_cn`` and the shared overhead fields keep their reset, because a
frame entered part way through would hand on fields its own overhead did
not write.

client_demapper
---------------

One per link, parameter ``LINK``. Contains the elastic buffer (2,048 x 72),
its clearing sweep and the Gray crossing of the read sequence number.
Parameter ``LOOPBACK`` (default 1) builds the card loopback select and the
write tap.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``enable``
     - in
     - 1
     - ``clk_core``
     - a rise starts the clearing sweep
   * - ``agg_up``
     - in
     - 1
     - ``clk_core``
     - write alignment is dropped while low
   * - frame and slot bus
     - in
     -
     - ``clk_core``
     - from ``agg_deframer``
   * - ``card_loop``
     - in
     - 1
     - ``clk_core``
     - take ``copy`` and ``frames_flowing`` in place of the deframer's bus
       and ``agg_up``
   * - ``frames_flowing``
     - in
     - 1
     - ``clk_core``
     - from ``agg_framer``
   * - ``copy``
     - in
     - ``frame_bus_t``
     - ``clk_core``
     - the framer's copy, after the stages in ``fh_top``
   * - ``tap_valid``
     - out
     - 1
     - ``clk_core``
     - pulse for every data word written (not the clearing sweep)
   * - ``tap_seq``, ``tap_data``
     - out
     - 16, 64
     - ``clk_core``
     - the word's sequence number and data, from the write port registers
   * - ``rec_valid``
     - out
     - 1
     - ``clk_core``
     - pulse, a valid record for this link arrived
   * - ``rec``
     - out
     - ``record_t``
     - ``clk_core``
     - with ``rec_valid``
   * - ``aligned``
     - out
     - 1
     - ``clk_core``
     - write sequence number set from a record
   * - ``wr_seq``
     - out
     - 16
     - ``clk_core``
     - next sequence number to be written
   * - ``fill``
     - out
     - 16
     - ``clk_core``
     - ``wr_seq`` minus the synchronized read sequence number
   * - ``seq_slip``, ``header_error``
     - out
     - 1
     - ``clk_core``
     - event pulses
   * - ``client_idle``
     - out
     - 1
     - ``clk_core``
     - pulse for a good frame with ``Cn`` 0 for the link
   * - ``clk_ctx``, ``rst_ctx_n``
     - in
     - 1
     -
     - read side
   * - ``rd_en``
     - in
     - 1
     - ``clk_ctx``
     - read request
   * - ``rd_seq``
     - in
     - 16
     - ``clk_ctx``
     - with ``rd_en``
   * - ``rd_valid``
     - out
     - 1
     - ``clk_ctx``
     - four cycles after ``rd_en``
   * - ``rd_data``
     - out
     - 64
     - ``clk_ctx``
     - with ``rd_valid``
   * - ``rd_hit``
     - out
     - 1
     - ``clk_ctx``
     - entry written since the last sweep, lap tag matched and parity good


The buffer's eight DP16KD (2,048 x 9) are read at one address every
``clk_ctx`` cycle through their own output registers (``REGMODE_B``
``OUTREG``, 0.84 ns from the clock against 5.05 ns without), and
``rd_pending`` marks the cycles that were asked for. A fabric register takes
the word behind the RAMs and the entry is checked a cycle later. The RAMs
sit on sites that ``flow/pre_place.py`` gives them (floorplan, Demapper
read). In ``fh_top`` the ports ``rd_en``/``rd_seq`` and ``rd_valid``/
``rd_data``/``rd_hit`` reach ``line_tx`` through two plain register stages
each way (``register_stages``, no reset).

The demapper's registers that still have a reset are all control, pointer,
status or handshake state (``wr_seq``, ``cn``, the clearing sweep, ``fill``
and the read-number copies), so none was removed. Its capture, buffer write
and read pipelines already had none.

network_loop
------------

One per link, parameter ``LINK``. Contains the loop FIFO of network loopback,
512 x 64 in two block RAMs (512 x 36 each), all in ``clk_core``. It takes
every word the link's demapper writes into its elastic buffer and offers
them to the framer in place of the mapper's, with the mapper's ``Cn`` rule
and record format.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``on``
     - in
     - 1
     - ``clk_core``
     - network loopback in effect, registered; while low the FIFO is
       empty, ``plan_cn`` is 0, ``plan_record`` is all zeros and nothing
       is dropped
   * - ``word_valid``, ``word_seq``, ``word_data``
     - in
     - 1, 16, 64
     - ``clk_core``
     - every data word written into the elastic buffer, at most one per 8
       cycles
   * - ``rec_valid``
     - in
     - 1
     - ``clk_core``
     - pulse, the demapper adopted a record for this link
   * - ``rec``
     - in
     - ``record_t``
     - ``clk_core``
     - the adopted record, held until the next ``rec_valid``
   * - ``frame_start``
     - in
     - 1
     - ``clk_core``
     - as for ``client_mapper``
   * - ``plan_cn``
     - out
     - 4
     - ``clk_core``
     - ``Cn`` by the justification rule from the FIFO's fill, less the
       blocks promised and not yet popped; a register valid in the
       ``frame_start`` cycle
   * - ``plan_record``
     - out
     - ``record_t``
     - ``clk_core``
     - valid once a record has been adopted since ``on`` rose; client
       ``LINK``, stamp fields of ``rec``, and ``first_seq`` of the head
   * - ``blk_pop``
     - in
     - 1
     - ``clk_core``
     - the framer takes ``blk_data`` in this cycle, at least 8 cycles apart
   * - ``blk_data``
     - out
     - 64
     - ``clk_core``
     - head word of the FIFO, the block RAMs' output register, zero while
       the FIFO is empty
   * - ``fill``
     - out
     - 10
     - ``clk_core``
     - words in the FIFO, 0 to 512
   * - ``drop_valid``
     - out
     - 1
     - ``clk_core``
     - pulse, words were dropped
   * - ``drop_words``
     - out
     - 10
     - ``clk_core``
     - with ``drop_valid``: 1 for a word that found the FIFO full, or the
       words emptied by a jump


A word goes through an input register, is written on the next edge and can
be popped from the third cycle after ``word_valid``. Because the words are
consecutive, the unit keeps only the number of the oldest one (``head_seq``)
and the number the next word should have. A word with any other number, or
the first word after ``on`` rises, is a jump: the FIFO is emptied and the
word becomes its only entry. Note that after a word is dropped on a full
FIFO, the next word no longer follows the newest one, so an overload drops
one word and then empties the FIFO with the next. Words still in the FIFO
when ``on`` falls are discarded without a drop report. Until the first word
after ``on``, a record sets ``head_seq`` to its ``first_seq``, which is the
number the demapper writes next.

As in the mapper, a pop leaves the FIFO on the edge after ``blk_pop``, and
``first_seq`` counts a pop on its way out. A pop is taken only while blocks
are promised, so pops left over from a frame planned before ``on`` changed
touch nothing. The promised count falls with every pop the framer makes,
also with a pop that finds no word. A jump inside a frame whose ``Cn`` was
already promised therefore costs at most that frame. Its remaining pops take
the words written after the jump, or find none and send zeros, and the
frame's record and blocks need not agree, which the far end sees as one
sequence slip. The next frame plans from the new fill.

The loop FIFO is a plain memory that Yosys maps to two DP16KD in their
512 x 36 mode. The RAMs' output register is cleared whenever the head is not
valid, which gives the zeros and means that a read never meets a write at
the same address, so the memory carries ``no_rw_check`` and Yosys adds no
collision logic. The input data register, the stamp fields of
``plan_record`` and the sequence numbers have no reset. The fields are
written every cycle and are zero while ``on`` is low, and the numbers are
read only after a word or a record has set them.

clock_recovery
--------------

One per link, parameter ``LINK``. Contains the record queue (32 entries), the
centering average, the start computation, the PI filter, the group average and
the two handshakes toward ``line_tx``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``cfg``
     - in
     - ``link_cfg_t``
     - ``clk_core``
     -
   * - ``loop_cfg``
     - in
     - ``loop_cfg_t``
     - ``clk_core``
     -
   * - ``core_time``
     - in
     - 32
     - ``clk_core``
     -
   * - ``agg_up``
     - in
     - 1
     - ``clk_core``
     -
   * - ``rec_valid``, ``rec``, ``client_idle``
     - in
     -
     - ``clk_core``
     - from the demapper (``client_idle`` ends the records at once)
   * - ``wr_seq``, ``fill``
     - in
     - 16
     - ``clk_core``
     - from the demapper
   * - ``is_master``
     - in
     - 1
     - ``clk_core``
     - this link centers for its group (or is not grouped)
   * - ``group_d``, ``group_d_valid``
     - in
     - 32, 1
     - ``clk_core``
     - the master's ``D``
   * - ``group_freq``
     - in
     - 32
     - ``clk_core``
     - the master's ``F``, seeds a member's start and feeds its group
       average
   * - ``group_tracked``
     - in
     - 1
     - ``clk_core``
     - the master's ``freq_tracked``, registered with ``group_freq``
   * - ``d_out``, ``d_valid``
     - out
     - 32, 1
     - ``clk_core``
     - this link's ``D``
   * - ``freq_out``
     - out
     - 32
     - ``clk_core``
     - this link's ``F``
   * - ``freq_tracked``
     - out
     - 1
     - ``clk_core``
     - ``F`` was made by a tracking update, or held since one
   * - ``status``
     - out
     - ``link_status_t`` fields ``mode``, ``freq``, ``phase_err``, ``d``
     - ``clk_core``
     -
   * - ``holdover_event``, ``recenter_event``, ``group_alarm``
     - out
     - 1
     - ``clk_core``
     - event pulses (``group_alarm`` is a level, low outside tracking)
   * - ``clk_ctx``, ``rst_ctx_n``
     - in
     - 1
     -
     -
   * - ``tx_ctl_valid``, ``tx_ctl``
     - out
     - 1, ``tx_ctl_t``
     - ``clk_ctx``
     - command pulse to ``line_tx``
   * - ``meas_req_valid``, ``meas_req``
     - out
     - 1, ``meas_req_t``
     - ``clk_ctx``
     - measurement request pulse
   * - ``meas_valid``, ``meas``
     - in
     - 1, ``meas_t``
     - ``clk_ctx``
     - measurement result pulse


The accumulator, the results of the adder's steps (``center_d``,
``found_seq``, ``found_time``, ``seed_integ``, ``error``, ``integ_new``,
``freq_new``, the filter's shift counts and the search bits), the queue entry
the copies of the group's D and F, and the command and word held for
``line_tx`` have no reset. A step writes each result before the loop reads
it, the copies are taken every cycle, and every command writes its word
before the handshake takes it. The state, D, F, ``integ``, ``status``, the
command's start fields and every flag, count and pointer are reset.
``integ`` must be, because a master's first filter update reads it without
a seed, and the start fields go across unwritten with idle and frequency
commands.

line_tx
-------

One per link, parameters ``LINK`` and ``PATTERN`` (1). With ``PATTERN`` at 0
the generator's controls and its copy of the pacing adjustment are tied to
zero and synthesis removes the generator, as for ``line_rx``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_ctx``, ``rst_ctx_n``
     - in
     - 1
     -
     - divided transmit clock, 120 MHz
   * - ``sample_time``
     - in
     - 32
     - ``clk_ctx``
     - time of sample 0 of this cycle
   * - ``ctl_valid``, ``ctl``
     - in
     - 1, ``tx_ctl_t``
     - ``clk_ctx``
     -
   * - ``meas_req_valid``, ``meas_req``
     - in
     - 1, ``meas_req_t``
     - ``clk_ctx``
     -
   * - ``meas_valid``, ``meas``
     - out
     - 1, ``meas_t``
     - ``clk_ctx``
     -
   * - ``rd_en``, ``rd_seq``
     - out
     - 1, 16
     - ``clk_ctx``
     - to the demapper
   * - ``rd_valid``, ``rd_data``, ``rd_hit``
     - in
     - 1, 64, 1
     - ``clk_ctx``
     - from the demapper through the return stages, registered on entry
       (the word is taken nine cycles after ``rd_en``, ten after the fetch
       decision)
   * - ``tx_samples``
     - out
     - 4
     - ``clk_ctx``
     - to the ODDRX2F, bit 3 to D0 (sent first)
   * - ``running``
     - out
     - 1
     - ``clk_ctx``
     - in run mode
   * - ``underrun``
     - out
     - 1
     - ``clk_ctx``
     - pulse, a read missed


The prefetched word, the data window, the measurement target and the
answer in ``meas`` have no reset. The word is read only after a fetch has
returned it, the window only from the start that loads it, and the target
and answer only while armed or with ``meas_valid``. The NCO word, its
bounds, the debt, the line bits and ``tx_samples`` keep their reset, because
the pacer runs from the release and its state reaches the output pair.
``to_start``, ``debt_index`` and ``start_debt`` keep theirs as well.

time_base
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``core_time``
     - out
     - 32
     - ``clk_core``
     -
   * - ``time_gray``
     - out
     - 27
     - ``clk_core``
     - Gray code of ``core_time[31:5]``
   * - ``clk_ctx``, ``rst_ctx_n``
     - in
     - 1
     -
     -
   * - ``sample_time``
     - out
     - 32
     - ``clk_ctx``
     -
   * - ``sample_time_valid``
     - out
     - 1
     - ``clk_ctx``
     - loaded from ``core_time`` since the last ``clk_ctx`` reset

Host register bus
-----------------

``host_port`` decodes QSPI transactions in ``clk_host`` and drives a simple
request bus to ``host_regs``, which answers for the registers in ``clk_host``
and carries the rest to ``clk_core`` through ``cdc_handshake``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req``
     - host_port → host_regs
     - 1
     - ``clk_host``
     - pulse, one access
   * - ``reg_write``
     - host_port → host_regs
     - 1
     - ``clk_host``
     -
   * - ``reg_addr``
     - host_port → host_regs
     - 16
     - ``clk_host``
     - byte address, multiple of 4
   * - ``reg_wdata``
     - host_port → host_regs
     - 32
     - ``clk_host``
     -
   * - ``reg_ack``
     - host_regs → host_port
     - 1
     - ``clk_host``
     - pulse, access complete
   * - ``reg_rdata``
     - host_regs → host_port
     - 32
     - ``clk_host``
     - with ``reg_ack``
   * - ``reg_status``
     - host_regs → host_port
     - 2
     - ``clk_host``
     - with ``reg_ack``: 0 done, 1 unit in reset, 2 no such register,
       3 not done, an earlier access is still outstanding

host_regs
---------

One. Holds the configuration registers in ``clk_core``, runs the commanded
resets and decodes the image control registers (``0x0800`` to ``0x08FF``)
toward ``image_ctrl`` in ``clk_host``. The alarms, the event counters and the
performance records are kept by ``perf_monitor`` inside it. Reads of the
record window and of the counters are served from the monitor's block RAM
and take up to five ``clk_core`` cycles more than the other registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_host``, ``rst_host_n``
     - in
     - 1
     -
     -
   * - register bus
     - in/out
     -
     - ``clk_host``
     - from ``host_port``, as above
   * - ``irq_n``
     - out
     - 1
     - ``clk_host``
     - to ``host_irq_n``
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``agg_tx_enable``, ``agg_rx_enable``
     - out
     - 1
     - ``clk_core``
     - ``CONTROL`` bits 0 and 1
   * - ``link_cfg``
     - out
     - 8 x ``link_cfg_t``
     - ``clk_core``
     -
   * - ``loop_cfg``
     - out
     - ``loop_cfg_t``
     - ``clk_core``
     -
   * - ``global_status``
     - in
     - 15
     - ``clk_core``
     - ``STATUS`` bits 14:0, each synchronized into ``clk_core`` by
       ``fh_top``
   * - ``link_status``
     - in
     - 8 x ``link_status_t``
     - ``clk_core``
     -
   * - ``link_events``
     - in
     - 8 x ``link_events_t``
     - ``clk_core``
     - event pulses, latched into ``ALARMS`` and counted
   * - ``crc_error``, ``bip_error``, ``agg_lost``
     - in
     - 1, 5, 1
     - ``clk_core``
     - event pulses
   * - ``frame_start``, ``frame_cn``
     - in
     - 1, 8 x 4
     - ``clk_core``
     - the framer's frame start and each mapper's ``plan_cn``, valid with it
   * - ``rx_frame_valid``, ``rx_frame_ok``
     - in
     - 1
     - ``clk_core``
     - the deframer's ``frame_valid`` and ``frame_ok``
   * - ``lane_block_lock``
     - in
     - 5
     - ``clk_core``
     - deskew's ``lane_block_lock_core``
   * - ``agg_up``
     - in
     - 1
     - ``clk_core``
     - the aggregate up, as the deframer reports it
   * - ``pll_lock``
     - in
     - 3
     - ``clk_core``
     - copies of the PLL locks: 0 transmit, 1 receive, 2 client transmit
   * - ``agg_clock_present``
     - in
     - 1
     - ``clk_core``
     - clock monitor of the aggregate forwarded clock
   * - ``phase_cfg``
     - out
     - ``phase_cfg_t``
     - ``clk_core``
     - ``PHASE_CONTROL`` and ``PHASE_TIMING`` as written; ``start`` is
       high for one cycle after a write with bit 2 set
   * - ``phase_status``, ``phase_search_failed``
     - in
     - ``phase_status_t``, 1
     - ``clk_core``
     - ``PHASE_STATUS``, and a pulse that sets ``AGG_ALARMS`` bit 5
   * - ``rx_delay_taps``
     - out
     - 8 x 7
     - ``clk_core``
     - ``RX_DELAY`` bits 6:0 of each link
   * - ``rx_delay_applied``, ``rx_delay_moving``
     - in
     - 8 x 7, 8
     - ``clk_core``
     - ``RX_DELAY`` bits 14:8 and 15
   * - ``domain_reset_hold``
     - out
     - 11
     - ``clk_core``
     - a register, high from the cycle after a ``DOMAIN_RESET`` write of
       one takes effect for 64 cycles, restarted by each such write:
       0 ``clk_arx``, 1 ``clk_atx``, 2 ``clk_ctx``, 10:3 ``clk_rx[7:0]``
   * - ``domain_in_reset``
     - in
     - 11
     - ``clk_core``
     - copies of each domain's reset, in the same order, read back through
       ``DOMAIN_RESET``
   * - image control bus
     - out/in
     -
     - ``clk_host``
     - to ``image_ctrl``, defined there

Stage A's write data and stage B's read words have no reset, being read only
behind ``a_valid`` and ``b_valid``. The configuration registers, the hold
stamps, which are compared every cycle, and the response toward the
handshake keep their reset.

Size of the host side
~~~~~~~~~~~~~~~~~~~~~

The figures below come from Yosys ``synth_ecp5 -nowidelut`` run on
``host_regs``, ``host_port`` and ``image_ctrl`` alone, with the hierarchy
kept (``read_slang --keep-hierarchy``, ``-noflatten``), counting a LUT4 as
one LUT and a CCU2C as two, as nextpnr does. A structure's share was found by
synthesizing a copy in which it was removed. "Before" is commit 11e1b61, whose
monitor had only the alarms and the 16-bit counters.

.. list-table::
   :header-rows: 1

   * - Structure
     - Before, LUTs
     - After, LUTs
   * - ``host_regs`` read mux over the link registers
     - 1,672
     - 1,257
   * - ``host_regs`` global registers, their read mux, the commanded resets
       and the request stages
     - 469
     - 966
   * - 16-bit counters: flip-flop counters before, block RAM totals with
       small tallies after
     - 1,162
     - 708
   * - alarm latches
     - 90
     - 70
   * - record tallies
     -
     - 1,072
   * - fill and time error extremes (32 comparators)
     -
     - 1,554
   * - fill slope
     -
     - 453
   * - sweep, seconds, record reads and entry registers
     -
     - 930
   * - ``host_port``
     - 101
     - 101
   * - ``image_ctrl``
     - 1,070
     - 1,070
   * - total
     - 4,564
     - 8,181

Before, the read mux and the 34 flip-flop counters behind it were most of
``host_regs`` and ``perf_monitor``. The counters now live in the monitor's
block RAM, which takes 454 LUTs off the counters and 415 off the read mux.
The performance records then add their tallies, extremes, fill slope and
sweep, 4,009 LUTs, so the host side as a whole is 8,181 LUTs against the
3,200 that the unit table gives it. The extremes are the largest new part,
because every link's fill and time error is compared in every cycle. Out of
context at 100 MHz, ``host_regs`` with the monitor takes 7,566 logic cells,
4,591 flip-flops and 7 DP16KD.

perf_monitor
------------

One, inside ``host_regs``, which owns its ports. It latches the alarms, keeps
the 16-bit counters and the performance records, and answers the host's
reads of both. Every input passes an entry register first.


The fill and time error samples, the extremes and their copies at a take,
the sweep's data registers (``taken_hold``, ``spare_value``, ``ram_hold``,
``merge_value`` and ``merge_address``), the read word and the fill slope's
samples and drifts have no reset. An empty extreme reads as its fixed value
and is written when it stops being empty, and each of the others is read
behind a valid or a flag that is reset. Tallies, counters, their taken
copies, the empty and stale flags and the sweep's slots and pointers are
reset.

Block RAM
~~~~~~~~~

The store is 3,328 words of 32 bits in 7 DP16KD, inferred, in slots of
128 words. A record's 120 counted words are packed into its slot: word
``16i + k`` of link ``i`` stays at ``16i + k``, and the aggregate words take
places 13 and 14 of each link block (lane ``l``'s BIP-8 mismatches and lock
losses at ``16l + 13`` and ``16l + 14``, words 160 to 165 at 93, 94, 109,
110, 125 and 126).

.. list-table::
   :header-rows: 1

   * - Slot
     - Contents
   * - 0 to 24
     - records in a ring. Age ``a`` is at slot ``head - a`` modulo 25, and
       slot ``head + 1`` is the spare that the closing sweep fills.
   * - 25
     - totals of the 16-bit counters: ``UNDERRUNS``, ``SEQ_SLIPS``,
       ``HEADER_ERRORS`` and ``OVERFLOWS`` of link ``i`` at ``4i`` to
       ``4i + 3``, ``CRC_ERRORS`` at 32 and ``BIP_ERRORS`` at 33

Sweep
~~~~~

The sweep runs in slots of two cycles, 128 record words and then the 34
counters, 324 cycles in all. In the first cycle of a slot, port B belongs to
the host and the sweep takes its word's tally. In the second, the sweep
reads the word on port B, and port A writes the word of the slot before with
the tally added (or, for an extreme, replaced). A word the host can read is
therefore never written in a cycle in which the host reads. Only the spare
record is written in the host's cycle.

When an interval ends, every tally and extreme is taken at once, two cycles
after the last cycle of the interval because of the entry register. The
next rotation is the closing sweep. It adds those values into the ending
record and writes the new interval's first takes into the spare slot, and
at its end ``head`` moves to the spare. The closing sweep starts with the
next slot, or repeats the current one when the end fell on its take, so it
lasts 324 or 326 cycles. After the board reset, the first rotation writes
the record without reading it, and a read of age 0 returns the reset value
of a word that it has not reached yet.

A 16-bit counter reads as its total plus its tally, saturated at 0xFFFF. The
sweep adds the tally into the total and restarts it in one cycle, with no
host read in between. A clearing write marks the total stale, so that it
counts as zero until the sweep next writes it, and restarts the tally with
that cycle's events.

Tallies are as wide as the most events that can fall between two takes of
their word, 326 cycles.

.. list-table::
   :header-rows: 1

   * - Tally
     - Bits
     - Most events in 326 cycles
   * - header errors, record and counter
     - 6
     - 41, 8 cycles apart while deskew drains its FIFOs
   * - underruns, overflows, re-centerings, record and counters
     - 5
     - 21, a link's words at most one per 16 cycles
   * - ``BIP_ERRORS``
     - 5
     - 20, five lanes in each of four frames
   * - sequence slips, frames by ``Cn``, BIP-8 of a lane, lock losses,
       failed frames, aggregate losses, ``SEQ_SLIPS``, ``CRC_ERRORS``
     - 3
     - 4, frames at least 100 cycles apart
   * - seconds
     - 1
     - 1, seconds at least 1,024 cycles long

The extremes are kept per link over the whole interval, with a comparator
each, and copied out at every take. The fill slope runs after each second
through a three-stage pipeline, one link per cycle.

clock_monitor
-------------

One for each clock that can stop (every ``clk_rx[i]`` and ``clk_arx``).
``fh_top`` holds the monitored domain's reset while ``alive`` is low. The
divider in the monitored clock has no reset, only an initial value, so a
stopped clock never holds its own detector in reset. The clock is declared
dead after ``TIMEOUT_CYCLES`` (75, 1 µs) ``clk_core`` cycles without a toggle
of the divided level, and alive again after ``ALIVE_TOGGLES`` (32) toggles
without such a gap. ``DIVIDER_BITS`` (3) makes the level toggle every four
cycles of a 120 MHz clock, slow enough that ``clk_core`` sees every toggle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_monitored``
     - in
     - 1
     -
     - the clock that can stop
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     -
   * - ``alive``
     - out
     - 1
     - ``clk_core``
     - the monitored clock is running, low after ``rst_core_n``

phase_search
------------

One. Steps the receive PLL's CLKOS to the middle of the lanes' window, by
the rules of the specification's aggregate receive phase section. Its
position register and step generator have configuration initial values and
no reset, because the PLL keeps its phase through a board reset.
``CYCLES_PER_US`` (75) sets the microsecond of ``PHASE_TIMING``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - the reset returns only the search sequencing and the result fields
       of ``status`` to idle
   * - ``cfg``
     - in
     - ``phase_cfg_t``
     - ``clk_core``
     - ``PHASE_CONTROL`` and ``PHASE_TIMING``; ``start`` is a one-cycle pulse
   * - ``arx_ready``
     - in
     - 1
     - ``clk_core``
     - ``clk_arx`` out of reset, the synchronized copy of ``rst_arx_n``
   * - ``lane_block_lock``
     - in
     - 5
     - ``clk_core``
     - ``lane_block_lock_core`` of ``lane_deskew``
   * - ``agg_up``
     - in
     - 1
     - ``clk_core``
     - from ``agg_deframer``; a fall while idle arms the restore trigger
   * - ``searching``
     - out
     - 1
     - ``clk_core``
     - a search runs; ``fh_top`` holds the deframer's ``aligned`` low
   * - ``status``
     - out
     - ``phase_status_t``
     - ``clk_core``
     - ``PHASE_STATUS``
   * - ``search_failed``
     - out
     - 1
     - ``clk_core``
     - pulse, a search ended without a window
   * - ``pll_phase_sel1``, ``pll_phase_sel0``
     - out
     - 1
     - ``clk_core``
     - always 0, CLKOS
   * - ``pll_phase_dir``
     - out
     - 1
     - ``clk_core``
     - ``PHASEDIR``, high for a step back, held from two cycles before the
       step until four after it
   * - ``pll_phase_step``
     - out
     - 1
     - ``clk_core``
     - ``PHASESTEP``, high for four cycles per step, low for at least six

fh_top
------

Besides the instances, ``fh_top`` holds the logic that is tied to the
device and the clocks. ``RX_DELAY_PRESET`` (100) is the client DELAYF load in
taps and ``TIME_INIT`` the ``core_time`` at reset.


The group master's D and F are copied into ``group_d`` and ``group_freq``
every cycle without a reset, while the master choice and the valid and
tracking flags are reset.

.. list-table::
   :header-rows: 1

   * - Logic
     - Clock
     - Does
   * - client delay control, one per link
     - ``clk_core``
     - loads ``RX_DELAY_PRESET`` through LOADN during the board reset and
       steps the DELAYF toward ``RX_DELAY``, one tap per 8 cycles
   * - gearing start-up, one per PLL
     - ``clk_core``
     - stops the edge clock, releases CLKDIVF and the X2 cells, restarts it
   * - reset holds
     - ``clk_core``
     - registers the enable, alive, gearing and ``DOMAIN_RESET`` holds into
       each domain's reset bridge
   * - domain reset copies
     - ``clk_core``
     - ``domain_in_reset``, every domain's reset through a two-flop
       synchronizer, for ``DOMAIN_RESET`` and ``phase_search``
   * - select arming
     - ``clk_host``
     - hides the select and clock from ``host_port`` after a board reset
       until ``qspi_cs_n`` is high or no SCK edge has come under it
   * - group master selection
     - ``clk_core``
     - gives each link its group master's ``D`` and ``F``
   * - clock monitors
     - ``clk_core``
     - one per ``rx_clk[i]``, one on ``clk_arx`` for the receive gearing,
       and one on the ``arx_clk`` pin (``DIVIDER_BITS`` 4, for 240 MHz) for
       ``agg_clock_present``

host_port
---------

One. The QSPI target of ``doc/interface.rst``. The top drives ``qspi_io``
from ``qspi_io_out`` while ``qspi_io_oe`` is high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_host``, ``rst_host_n``
     - in
     - 1
     -
     -
   * - ``qspi_sck``, ``qspi_cs_n``
     - in
     - 1
     - async
     - oversampled in ``clk_host``
   * - ``qspi_io_in``
     - in
     - 4
     - async
     - oversampled in ``clk_host``
   * - ``qspi_io_out``, ``qspi_io_oe``
     - out
     - 4, 1
     - ``clk_host``
     - read phases only
   * - register bus
     - out/in
     -
     - ``clk_host``
     - to ``host_regs``

image_ctrl
----------

One. Runs the configuration flash and the reload pin for the image control
registers. ``flash_clk`` goes to USRMCLK in the top.

The two image slots are set by ``GOLDEN_BASE`` and ``GOLDEN_SIZE`` (0x010000
and 0x3F0000 bytes) and by ``UPDATE_BASE`` and ``UPDATE_SIZE`` (0x400000 and
0x400000 bytes). ERASE and PROGRAM are accepted only inside the update slot.
Each slot has its own verified flag, and WRITE_BOOT_POINTER is accepted only
when ``IMG_ADDRESS`` equals ``GOLDEN_BASE`` or ``UPDATE_BASE`` and that
slot's flag is set, as ``doc/interface.rst`` specifies. The command builds
the jump page itself. While it programs, each byte is chosen by its index in
the page, with the slot's start in bytes 37 to 39, and the page buffer's
data is not used. ``POLL_TIMEOUT_CYCLES`` (250,000,000, 5 s) bounds the wait
for an erase or program, and ``RELOAD_CYCLES`` (64) is the length of the
``reload_n`` pulse.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_host``, ``rst_host_n``
     - in
     - 1
     -
     -
   * - ``img_req``, ``img_write``
     - in
     - 1
     - ``clk_host``
     - one access from ``host_regs``
   * - ``img_addr``
     - in
     - 8
     - ``clk_host``
     - byte offset from 0x0800
   * - ``img_wdata``
     - in
     - 32
     - ``clk_host``
     -
   * - ``img_ack``, ``img_rdata``, ``img_status``
     - out
     - 1, 32, 2
     - ``clk_host``
     - as ``reg_ack``, ``reg_rdata`` and ``reg_status``
   * - ``flash_clk``, ``flash_cs_n``
     - out
     - 1
     - ``clk_host``
     - 12.5 MHz SPI clock and select
   * - ``flash_io_out``, ``flash_io_oe``
     - out
     - 4, 4
     - ``clk_host``
     - IO0 carries data out, WP# is held low and HOLD# high
   * - ``flash_io_in``
     - in
     - 4
     - ``flash_clk``
     - only IO1 is read
   * - ``reload_n``
     - out
     - 1
     - ``clk_host``
     - to PROGRAMN
