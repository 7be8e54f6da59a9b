Fronthaul mapper specification
==============================

The card carries eight radio streams of 240 Mb/s across a five-lane aggregate
link of 480 Mb/s per lane and rebuilds them at the far end. On the way out,
each stream is captured on its own forwarded clock, cut into 64-bit words and
carried as 66-bit blocks with counted justification. On the way back, each
stream's blocks go into a timestamped elastic buffer, and a per-link
clock-recovery loop paces the output pair so that every bit leaves a fixed
playout delay after it arrived at the far end. The device is the LFE5U-85F,
speed grade 7, in the CABGA554 package.

We own both ends of both links. The frame format, block format and
justification words below are ours, and the reference model in
``tb/models/frame_model.sv`` is written from this document alone.

Time base
---------

All times on the card are counted in time units (tu) of 1/2.4 GHz, which is
0.4167 ns. One client bit is 10 tu, one 64-bit client word is 640 tu, one
output sample is 5 tu and one ``clk_core`` tick is 32 tu.

.. list-table:: Time counters
   :header-rows: 1

   * - Counter
     - Clock
     - Step
     - Width
   * - ``core_time``
     - ``clk_core``
     - 32 tu per tick
     - 32 bits
   * - ``sample_time``
     - ``clk_ctx``
     - 20 tu per cycle (5 tu per sample, 4 samples per cycle)
     - 32 bits

Both counters wrap at 2^32 tu (1.79 s), so a time difference is a plain
32-bit subtraction read as a signed number. No difference used on the card
exceeds ±0.89 s.

``core_time`` bits 31 to 5 (the tick count) are sent to every line interface
as a 27-bit Gray code. Each link has its own copy of the Gray register,
clocked by ``clk_core`` and placed next to the link's ``line_rx``, so that
the routed delay from the copy to the sampling flops is short and about the
same for every link. The group skew budget below carries the spread.

``sample_time`` is loaded once from ``core_time`` after ``clk_ctx`` starts.
The core side sends a value through a bus handshake and the ``clk_ctx`` side
loads it plus the mean handshake latency (``TIME_ALIGN_OFFSET``, 102 tu).
The handshake takes 34 to 50 tu more than 60 tu depending on the phase of the
two clocks, so the result is within ±8 tu of the true core time, and that
error is the same for all eight links.
After loading, the two counters stay locked because ``clk_ctx`` comes from
``clk_core`` through a PLL with an exact 16/5 ratio.

Client receive (``line_rx``)
----------------------------

Each radio unit sends 240 Mb/s on one LVDS pair with a 120 MHz forwarded
clock. The data pair goes through a DELAYF into an IDDRX1F clocked by the
forwarded clock on its primary network. Each ``clk_rx`` cycle yields two
bits. The bit captured on the rising edge arrived first.

Bits are packed into 64-bit words in arrival order, the first-arrived bit in
bit 63. The stream has no framing of its own, so word boundaries fall where
the counter starts after reset. Each word gets a 16-bit sequence number,
starting at 0 after the link's receive reset.

Stamps
~~~~~~

Every word whose sequence number is a multiple of 32 carries a stamp. A stamp
says that bit ``o`` of word ``n`` arrived at time ``T``. Bits are counted in
arrival order, so bit ``o`` is word bit ``63 - o``. The offset is even,
``o = 2r``, where ``r`` is bits 4 to 0 of a 15-bit Fibonacci LFSR
(x^15 + x^14 + 1) seeded to all ones at reset. It shifts toward bit 14 with
bit 14 XOR bit 13 fed into bit 0, and it steps after each stamp, so word 0
has ``r = 31``. The LFSR draws all
32 offsets. A fixed sequence of offsets would alias with the ratio of the
client and core clocks and leave part of the quantization error unaveraged
(for example, a step of 2 bits at +75.8 ppm shows only two phases of the core
clock).

``T`` is the ``core_time`` read from the synchronized Gray bus in the
``clk_rx`` cycle that captures bit ``o`` (its low 5 bits are zero). It is
late by the synchronizer's two ``clk_rx`` cycles plus up to one tick, and the
playout rule below removes the mean of that delay as a constant. The
remaining error is spread over one tick (3.2 UI peak to peak), and the loop
averages it. Because the offsets are even, the stamped bit falls on only eight
phases of the tick, 4 tu apart, so the average keeps a bias of up to ±2 tu
(0.2 UI) at rates where the phase does not drift, such as nominal.

A stamp is sent as (``n``, ``r``, ``T``) to the mapper, held stable from its
toggle until the next stamp, which is 32 words (8.5 µs) later.

Client mapper (``client_mapper``)
---------------------------------

The mapper carries a link's words as data blocks (header 01) in its slots of
the aggregate frame. The words cross from ``clk_rx`` to ``clk_core`` in a
512-word dual-clock FIFO (two block RAMs of 512 x 36), each entry holding the
word and bits 7 to 0 of its sequence number.

Justification
~~~~~~~~~~~~~

At the start of every frame the framer asks each mapper for its count ``Cn``,
the number of data blocks the client sends in that frame. With ``F`` the
number of words in the FIFO as seen by the read side two ``clk_core``
cycles before the frame start, less the words already promised:

.. list-table:: Justification rule
   :header-rows: 1

   * - Condition
     - Cn
   * - link disabled, or its receive domain in reset
     - 0
   * - ``F >= 12``
     - 11
   * - otherwise
     - ``min(F, 10)``

At nominal rate a client offers 10.3125 words per frame, so ``Cn`` is 10 or
11 in steady state and the FIFO holds 11 to 13 words. The words counted at
the frame start are already in the FIFO, so the framer never waits for one.
If the link's receive domain is reset during a frame, the FIFO is emptied and
the data blocks still promised in that frame are sent as data blocks of
zeros and take no word. The restarted stream leaves from its word 0 in the
first frame whose ``Cn`` was worked out after the reset and is not 0.

The record for a frame (below) carries the mapper's latest stamp and the
sequence number of the first word the mapper will send in that frame
(``first_seq``), which is the sequence number of its FIFO head.

Aggregate frame
---------------

A frame is 100 blocks of 66 bits, 2.75 µs at 2,400 Mb/s. Block ``k`` of the
frame goes to lane ``k mod 5``, so each lane carries 20 blocks per frame.
Blocks are sent most significant bit first: header bit 1, header bit 0, then
payload bits 63 down to 0.

.. list-table:: Block types
   :header-rows: 1

   * - Block
     - Header
     - Payload before scrambling
   * - overhead (``k`` 0 to 4)
     - 10
     - overhead layout below, never scrambled
   * - data
     - 01
     - one client word
   * - stuff
     - 10
     - all zeros, scrambled
   * - idle
     - 10
     - all zeros, scrambled

Slot calendar
~~~~~~~~~~~~~

Blocks 5 to 99 are slots ``s = k - 5``. Slot ``s < 88`` belongs to client
``s mod 8`` as its slot number ``j = s div 8`` (0 to 10). Client ``c``'s
slots ``j < Cn_c`` carry its data blocks in sequence order, and its slots
``j >= Cn_c`` carry stuff. Slots 88 to 94 carry idle. Every client has 11
slots per frame, 4.0 M blocks/s, which is 6.7 % above its nominal 3.75 M
words/s.

Overhead
~~~~~~~~

Each lane's first block in a frame is an overhead block. Its payload
``P_l`` for lane ``l`` is:

.. list-table:: Overhead block payload of lane l
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - marker, 0xB5
   * - 55:53
     - lane number ``l``
   * - 52:37
     - frame number ``FN``, 16 bits, increments every frame
   * - 36:29
     - BIP-8 of lane ``l`` over the previous frame
   * - 28:0
     - shared field ``S_l``

The five shared fields form one 145-bit field ``S = {S_0, S_1, S_2, S_3,
S_4}``, with ``S_0`` in bits 144 to 116 and ``S_4`` in bits 28 to 0.

.. list-table:: Shared overhead field S
   :header-rows: 1

   * - Bits
     - Field
   * - 144:113
     - ``Cn`` of clients 0 to 7, 4 bits each, client 0 in 144:141
   * - 112
     - record valid
   * - 111:109
     - record client, ``FN mod 8``
   * - 108:93
     - stamp word ``n``
   * - 92:88
     - stamp offset index ``r`` (the bit is ``2r``)
   * - 87:56
     - stamp time ``T``
   * - 55:40
     - ``first_seq`` of the record client in this frame
   * - 39:16
     - reserved, sent as zero, ignored on receive
   * - 15:0
     - CRC-16

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the 304 bits ``P_0``, ``P_1``, ``P_2``,
``P_3`` and ``P_4[63:16]``, each taken most significant bit first in that
order.

The BIP-8 of lane ``l`` is the bitwise XOR of all bytes of the transmitted
(scrambled) payloads of that lane's 19 slot blocks in the previous frame. The
first frame after a reset carries zero, and a receiver ignores the BIP of the
first frame after it gains frame lock.

The record client of frame ``FN`` is ``FN mod 8``. The record is valid when
that client's mapper has received at least one stamp since its receive reset
and its link is enabled. A record that is not valid carries zeros in all its
other fields, the record client included.

Scrambler
~~~~~~~~~

Slot payloads are scrambled by XOR with a keystream that restarts every
frame. The keystream is the PRBS31 sequence ``x[t] = x[t-31] XOR x[t-28]``
with ``x[-31]`` to ``x[-1]`` all ones. Bits ``x[64(s)]`` to ``x[64(s)+63]``
scramble slot ``s``, the first of them on payload bit 63. Headers and overhead
blocks are never scrambled.

Transmit lanes
~~~~~~~~~~~~~~

The framer runs in ``clk_core`` and writes each block into its lane's
dual-clock FIFO toward ``clk_atx``. Each lane's gearbox takes 66 bits and
hands 4 bits per ``clk_atx`` cycle to an ODDRX2F on the 240 MHz edge clock.
The forwarded clock lane sends the constant pattern 1010. All five gearboxes
start in the same ``clk_atx`` cycle, once every lane FIFO holds two blocks, so
the lanes leave the device aligned. The framer writes as fast as the lane FIFOs
accept, so the frame rate is set by the lanes, 363.64 kHz.

Receive lanes and deskew
~~~~~~~~~~~~~~~~~~~~~~~~

The aggregate forwarded clock drives the lower right PLL, whose 240 MHz
output clocks the IDDRX2F of all five lanes through ECLKSYNCB, with
``clk_arx`` at 120 MHz from CLKDIVF. Each lane yields 4 bits per ``clk_arx``
cycle, the first-arrived bit in bit 3.

Each lane gains block lock on its sync headers (01 or 10) by trying one of the
66 bit positions at a time. A position is locked after 64 good headers in a
row, and lock is lost after 16 bad headers within any 64 consecutive blocks,
when the search moves to the next position. A locked lane writes its blocks into a 512-block
dual-clock FIFO toward ``clk_core``. The loss rule alone cannot be relied on
after a slip of one bit. The payload of a stuff or idle slot is the same in
every frame, because the keystream restarts with the frame, so a lane cut
one bit off can see fewer than 16 bad headers in 64 blocks and keep its
lock. A lane that holds block lock for 2,048 ``clk_core`` cycles (27.3 µs,
about ten frames) without frame lock therefore drops block lock and hunts
on. Deskew counts the cycles from the end of the lane's frame lock, or from
its block lock reaching ``clk_core`` if it never had frame lock, and raises
the hunt request in exactly the 2,048th. The request crosses into ``clk_arx``
through a two-flop synchronizer, and the lane drops block lock and slips at
its next block, within 0.2 µs of the request. The request stays up until
deskew sees the lock gone.

A lane that slips by one bit misses its next overhead blocks and loses frame
lock within four frames (11 µs). If it keeps block lock, it is freed about
38 µs after the slip. A lane whose bits arrive one bit late is back on its
blocks after the one slip that comes with the drop, and has block lock again
within about 55 µs of the slip. These times count from the slipped blocks'
leaving the lane's deskew FIFO, where frame lock is judged. While deskew is
aligned it reads every lane in step with the latest one, so for a lane that
leads the others by up to the 400 blocks that the FIFOs absorb, that is up
to 55 µs after the slip.

Lane deskew in ``clk_core`` finds each lane's overhead blocks (header 10,
marker 0xB5, lane number matching the lane). A lane has frame lock after two
overhead blocks 20 blocks apart with consecutive frame numbers, and loses it
after four expected overhead blocks in a row that fail those checks. Once all
five lanes have frame lock, deskew discards blocks on each lane until every
lane's head is the overhead block of the same frame number, then reads the
lanes in turn, lane 0 first, to restore the block order. It numbers the blocks
it passes on ``k`` = 0 to 99, counting up by one from the overhead block of
lane 0. The FIFOs absorb up to 400 blocks (55 µs) of lane skew.

Deframer
~~~~~~~~

The deframer checks each frame's CRC and BIP-8, and the header, marker and
lane number of all five overhead blocks. The frame number sequence is checked
by each lane's frame lock in deskew. The deframer descrambles the slots and
hands every slot to the demappers with its client, slot number and header. A
frame is good when its CRC matches and all five overhead blocks pass their
checks, and only then are its ``Cn`` and record passed to the demappers. A
frame that does not complete within 256 ``clk_core`` cycles while deskew is
aligned counts as a missing frame in the loss rule below.

The CRC covers only the overhead, so a bit error in the payload of a data
block leaves its frame good. The block is written to the elastic buffer as
received, and once its word is played it reaches the client output as
exactly one bit error, in the data bit it hit. The aggregate keystream is
added, so descrambling does not spread the error, and the client line
scrambler and the radio's descrambler cancel an error made ahead of the
scrambler. The lane's BIP-8 in the next frame counts the frame as a
mismatch, unless every bit position of the lane's bytes was hit an even
number of times in that frame.

The aggregate is up when all five lanes have frame lock and deskew is
aligned. It is lost after 8 frames in a row (22 µs) that failed their CRC or
an overhead block check or went missing, or at once when a lane loses block
lock or the receive PLL loses lock.

Line errors
~~~~~~~~~~~

A bit error on a lane spoils only the block it lands in, and the field it
lands in decides what the card does. One hit never costs a lane its block
lock or frame lock, nor the aggregate its up state, because those take 16
bad headers in 64 blocks, four bad overhead blocks in a row and 8 failed
frames in a row. The table gives the outcome of a single hit.

.. list-table:: Outcome of one bit error
   :header-rows: 1

   * - Bit hit
     - What the card does
     - Counted
     - Client output
   * - payload of a data block
     - writes the word as received
     - a BIP-8 mismatch of the lane in the next frame, by the rule above
     - one wrong bit, the bit hit
   * - payload of a stuff or idle block
     - nothing
     - a BIP-8 mismatch of the lane in the next frame
     - none
   * - header of a data block, frame good
     - takes the slot as data, because its slot number is below ``Cn``,
       and writes the word
     - a header error of the link
     - none
   * - header of a stuff block, frame good
     - takes the slot as stuff
     - a header error of the link
     - none
   * - header of an idle block
     - nothing, since idle slots go to no demapper
     - nothing
     - none
   * - header of an overhead block
     - fails the frame on its overhead check and drops its ``Cn`` and
       record
     - a failed frame
     - none
   * - marker, lane number or frame number
     - fails the frame on its CRC and drops its ``Cn`` and record
     - a CRC failure and a failed frame
     - none
   * - BIP-8 field
     - fails the frame on its CRC and drops its ``Cn`` and record
     - a CRC failure, a failed frame and a BIP-8 mismatch of the lane
     - none
   * - shared field, CRC included
     - fails the frame on its CRC and drops its ``Cn`` and record
     - a CRC failure and a failed frame
     - none

A CRC failure counts in ``CRC_ERRORS`` and record word 160, a failed frame in
word 161, a BIP-8 mismatch of lane ``l`` in ``BIP_ERRORS`` and word
``128 + 4l``, and a header error of link ``i`` in its ``HEADER_ERRORS`` and
word ``16i + 3``. A hit on an overhead block's header, marker, lane number or
frame number also costs its lane one of the four overhead blocks that frame
lock may miss, and the next good one restores the allowance.

One hit turns either sync header into 00 or 11. In a good frame ``Cn`` says
what the slot holds, so the demapper takes a slot with such a header as data
below ``Cn`` and as stuff at or above it, and counts a header error. A valid
header that disagrees with ``Cn`` takes two hits in one header and is handled
by its header, as the elastic buffer section below says.

A failed frame passes neither its ``Cn`` nor its record. Its slots are then
taken by their headers and no header error is counted in it. Its data blocks
are written as usual, so a failed frame alone spoils no output bit, and the
record client only misses one stamp. Every lane's BIP-8 is still judged,
because it depends on no other overhead field. The BIP-8 is judged in every
frame whose five overhead blocks reach the deframer while deskew is aligned,
except the first one after deskew aligns.

Two hits in one frame can spoil more. A data block whose header was hit in a
frame that fails as well is lost, because neither its header nor a ``Cn``
marks it as data. The link's later words are then written one place early
until its next good record sets the write sequence number again and counts a
sequence slip. For example, with word ``q`` lost and the next good record
naming ``first_seq`` ``q + m``, the output carries words ``q + 1`` to
``q + m - 1`` in the places of ``q`` to ``q + m - 2`` and an underrun (zeros)
in the place of ``q + m - 1``. A link's records come every 8 frames, so ``m``
is up to 88 words, and more when a record frame fails too. Each lost word
counts one underrun.

At a bit error rate ``b`` on every lane, a frame fails with probability
``1 - (1 - b)^330``, from the 330 bits of its five overhead blocks. A lane
loses frame lock when the 29 bits that deskew checks in its overhead block
(header, marker, lane number and frame number) are hit in four frames in a
row. Block lock is safe at every rate below, since even at 1e-2 a header is
bad with probability 0.02 and 16 bad headers in 64 blocks come less than
once in 1e13 blocks.

.. list-table:: Random errors on every lane
   :header-rows: 1

   * - Bit error rate
     - Failed frames
     - Aggregate losses (8 failed frames in a row)
     - Frame lock losses, five lanes
   * - 1e-4
     - 3.2 %
     - once in 26 days
     - never in practice
   * - 1e-3
     - 28 %
     - 14 per second
     - once in 300,000 frames (0.8 s)
   * - 1e-2
     - 96 %
     - within a few frames
     - once in 50 frames (135 µs)

Up to about 1e-4, then, the card rides through random errors, and every
client word arrives intact apart from the bits hit and the rare lost word.
At 1e-2 the aggregate is lost with its alarm and every output goes idle as
after a cut, while the lanes mostly keep block lock and drop in and out of
frame lock. Once the errors stop, every lane regains frame lock within a few
frames. The aggregate then returns as after a cut, after the phase search
that the loss started, so well within 100 ms.

When a lane loses block lock or frame lock, deskew drops its alignment
within four ``clk_core`` cycles and discards whatever its FIFOs hold. A
frame is counted only if all five of its overhead blocks reached the
deframer before that. Such a frame is counted in full by the rules above,
while the rest of its slots are lost, and a frame whose overhead had not all
arrived counts nothing. CRC failures, failed frames and BIP-8 mismatches are
counted while deskew is aligned, also after the aggregate was lost on 8
failed frames. Header errors are counted only while the aggregate is up,
because only then do the demappers take slots. The loss itself counts once
in the lane's block lock losses, if block lock was lost, and once in the
aggregate losses.

Elastic buffer
--------------

Each link's elastic buffer holds 2,048 words of 72 bits in eight block RAMs
of 2,048 x 9, each holding nine bits of every word, so all eight are read at
the same address and no multiplexer follows them.
It is written in ``clk_core`` by the demapper and read in ``clk_ctx`` by
``line_tx``. A word with sequence number ``q`` is always written at address
``q mod 2048``.

.. list-table:: Elastic buffer word
   :header-rows: 1

   * - Bits
     - Field
   * - 71
     - even parity over bits 70:0
   * - 70
     - one in a written entry, zero in a cleared one
   * - 69
     - zero
   * - 68:64
     - sequence number bits 15:11 (lap tag)
   * - 63:0
     - client word

The demapper keeps a write sequence number. It takes the first valid record
for its link after the clearing sweep below or after the aggregate was lost,
sets the write
sequence number to the record's ``first_seq`` and from then on writes every
data block (header 01) of its link's slots in order. Later records check the
count: if ``first_seq`` differs from the write sequence number at the start of
that frame's data blocks, the demapper adopts ``first_seq`` and counts a
sequence slip. A slot whose header disagrees with ``Cn`` (data above ``Cn``,
stuff below it) is counted as a header error and handled by its header.

``line_tx`` reads by sequence number. The demapper answers with the word and
a hit flag four ``clk_ctx`` cycles after the request reaches it: the block
RAMs latch the address, their own output registers (``REGMODE_B`` ``OUTREG``)
hold the word a cycle later, a fabric register takes it, and the entry is
checked in a cycle of its own. A read hits when the entry is marked written,
its lap tag matches the requested sequence number and the parity is good. On
a miss ``line_tx`` sends zeros in place of the word and counts an underrun.

The requests and the answers pass through two plain register stages each
way, with no logic between them, because the buffer's RAMs sit on fixed
sites away from the output pin (``doc/floorplan.rst``) while ``line_tx``
stays beside it.

.. list-table:: Word fetch, in ``clk_ctx`` cycles after the fetch decision
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``line_tx`` decides the fetch from registered state (register ``fetch``)
   * - 1
     - ``rd_en`` and ``rd_seq`` leave ``line_tx``
   * - 2
     - first request stage
   * - 3
     - second request stage, request at the demapper, address latched by
       the RAMs at the end of the cycle
   * - 4
     - word in the RAMs' read latches
   * - 5
     - word in the RAMs' output registers
   * - 6
     - word in the fabric register
   * - 7
     - hit flag registered, answer leaves the demapper
   * - 8, 9
     - answer stages
   * - 10
     - answer registered on entry to ``line_tx`` and taken as the next word

A link takes one 64-bit word about every 32 cycles, and ``line_tx`` keeps one
word ready beside the 76-bit data window. After a merge or a start the next
fetch is decided within two cycles, so the word is ready 13 cycles later.
The window holds at least 73 bits after a merge and 59 after a start, and
the line takes at most three bits a cycle, so the window runs down to 12
bits, where the next word is merged, no sooner than 16 cycles after a start
and 21 after a merge.

The fill is the write sequence number minus the read sequence number, in
words. The read sequence number reaches ``clk_core`` as a Gray code.

Clearing
~~~~~~~~

Block RAM keeps its contents through a board reset, and an old entry whose
lap tag happened to match would read as a hit. The demapper therefore clears
the buffer before it writes to it. The sweep writes one entry per
``clk_core`` cycle, with every bit zero so that bit 70 marks it unwritten,
and takes 2,048 cycles (27.3 µs). It starts as the ``clk_core`` reset is
released, and again one cycle after the demapper first sees the link enabled
(``LINK_CTRL`` bit 0 set after being clear, or the end of a card loopback
restart). No record is taken in that
cycle either.

While the sweep runs, the demapper takes no record. It writes no word, stays
unaligned (``LINK_STATUS`` bit 1 clear) and passes no record to the loop, so
the loop can neither center nor start. Writing starts with the first valid
record for the link whose frame event reaches the demapper after the sweep,
as it does after an aggregate loss. From then on, every entry that has
not been written since the sweep misses, whatever lap tag it held before the
reset.

A read misses while the sweep runs and for up to five ``clk_ctx`` cycles
after it ends. In normal operation no read is made in that time, because
``line_tx`` reads only after the loop has started it from a record.

Client transmit (``line_tx``)
-----------------------------

Each link's output pair is driven by an ODDRX2F on the 240 MHz edge clock of
the lower left PLL, 4 samples per ``clk_ctx`` cycle, 480 MS/s. Sample 0 of a
cycle goes out first and is at ``sample_time``. At nominal rate a client bit
lasts 2 samples.

``line_tx`` takes the ``clk_ctx`` reset through a reset bridge of its own, as
the handshakes from the loop do. It therefore leaves reset three ``clk_ctx``
cycles after the domain's reset is released, in the same cycle as they do.

Line code
~~~~~~~~~

The line code is NRZ of the client bits scrambled by the self-synchronous
scrambler x^58 + x^39 + 1: the line bit is ``y[t] = d[t] XOR y[t-39] XOR
y[t-58]``. The scrambler state is all ones after reset, so idle, which is the
scrambled all-zero stream, always has transitions. The radio descrambles with
``d[t] = y[t] XOR y[t-39] XOR y[t-58]`` and is in step after 58 bits.

Pacing
~~~~~~

A 32-bit NCO word ``F`` gives output bits per sample, nominally 0x8000_0000
(one half). The NCO accumulates ``F`` every sample. Its integer part counts
the bits that should have started, and the difference between that count and
the bits actually started is the pacing debt. A bit normally lasts 2 samples.
When the debt calls for it, a bit is shortened to 1 sample or stretched to 3,
but only when the line bit differs from both of its neighbours, so that the
bit is a run of its own. A run of one to three samples is then always exactly
one bit and a run of ``2m`` samples is always ``m`` bits, and a receiver that
decodes run lengths never slips. With scrambled data about one bit in four
qualifies, so the debt is paid within a few bits and the added phase error
stays under 1 UI.

Modes
~~~~~

.. list-table:: line_tx modes
   :header-rows: 1

   * - Mode
     - Output
   * - idle
     - scrambled zeros paced by ``F``, no buffer reads
   * - start
     - idle until the first cycle whose sample 0 is at most 10 tu before the
       start time, then play from the start word; the difference is taken
       into the pacing debt
   * - run
     - buffer words from the read sequence number on, paced by ``F``

A start plays no sooner than 13 ``clk_ctx`` cycles after its command, the
time to fetch the start word, which the loop's lead of at least 64 words
always covers. A new start command is taken in any mode. A change of ``F`` takes effect from
the next ``clk_ctx`` cycle, and at most one bit per cycle is shortened or
stretched.

Measurement
~~~~~~~~~~~

The loop asks ``line_tx`` for the time at which bit ``2r`` of word ``n``
leaves. ``line_tx`` returns the ``sample_time`` of that bit's first sample,
or a late flag when the word has already left or ``line_tx`` is idle. A
request made while ``line_tx`` waits for its start time stays open. Only one
request is open at a time.

Playout and clock recovery
--------------------------

Each link's loop (``clock_recovery``, in ``clk_core``) makes every bit leave
at its arrival time plus the playout delay ``D``. For a stamp (``n``, ``r``,
``T``) and its measured output time ``t_out``, the time error is
``e = t_out - (T + D)`` in tu.

At the pins, a bit therefore leaves at its arrival time plus ``D`` plus a
fixed offset of the design, made of the stamp synchronizer delay, the
``sample_time`` alignment error and the I/O cell latencies. The offset is the
same for every link, so it does not enter the group figure, and the testbench
reports its measured value.

D and the setpoint
~~~~~~~~~~~~~~~~~~

``D`` is either written by the host or found by centering. Centering takes
the mean transit over a window of 2^``k`` records (``k`` from the link's
control register, 16 records by default). ``k`` is taken as the average
starts, so a change of ``LINK_CTRL`` bits 15:12 during centering applies
from the next average, and an aggregate loss during centering starts the
average again. For each record, with ``w`` its ``first_seq`` and ``t`` the
``core_time`` at the record's arrival, the
transit is ``t - (T - 20r + 640(w - n))``, which is how long ago word ``w``
entered the far end. Then ``D`` is that mean plus the setpoint times 640
tu, so the fill settles at the setpoint. The default setpoint is 1,024 words
(273 µs), the middle of the buffer.

``D`` is held after centering. The far end's time counter must run from the
same frequency reference as ours, because a lasting offset between the two
counters moves the output against its source (1 ppm is 240 UI/s) and cannot be
told apart from delay wander by the fill. A slow correction of ``D`` from the
fill is therefore not made, since it would move the output phase thousands of
UI after any lasting change of the aggregate delay. Instead, a fill below 32
words or above 2,016 words re-centers the link and raises its re-center alarm.

Start and restore
~~~~~~~~~~~~~~~~~

With ``D`` known, the loop takes the next record (``n``, ``r``, ``T``). Word
``s`` is due to start at ``T - 20r + 640(s - n) + D``. The loop picks the
first ``s`` whose due time is at least 64 words (17 µs) after the present
``core_time`` and sends a start command (``s``, due time) to ``line_tx``.
When ``s`` is not within the buffer, that is when ``w - s`` is outside 32 to
2,016 words, the link re-centers and raises its re-center alarm.

The same rule restores a link after the aggregate returns, with ``D`` and
``F`` kept from before the loss. The output then resumes within one stamp
interval of its old phase and the loop only trims. Restarting at the setpoint
instead would put the output up to 250 µs (60,000 UI) off its stamps.

Loop
~~~~

The loop is a proportional-integral filter updated once per measured stamp,
about every 22 µs:

.. code-block:: text

   integ <= integ + (e << KI)
   F     <= 0x8000_0000 + integ + (e << KP)

``integ`` saturates at ±859,000 (400 ppm of ``F``). After a start, the
loop uses the acquisition shifts for a fixed number of updates, then the
tracking shifts. The shifts and the update count are registers. Their values
are derived by the loop model in ``model/loop_model.py`` and given under
sizes and margins below.

.. list-table:: Loop modes
   :header-rows: 1

   * - Mode
     - Entered when
     - Behaviour
   * - disabled
     - link disabled
     - ``line_tx`` idle at nominal ``F``
   * - centering
     - link enabled with no ``D``, or re-center
     - ``line_tx`` idle, ``F`` held, transit averaged
   * - start
     - ``D`` known and a record arrives
     - start command sent, waits for the first measurement
   * - acquisition
     - first measurement after start
     - acquisition shifts
   * - tracking
     - after the acquisition updates
     - tracking shifts
   * - holdover
     - aggregate lost (transmit frames stopped, for a link in card
       loopback), or the client's records stop: a good frame carries
       ``Cn`` 0 for the link, or no valid record for 64 frames (176 µs)
     - ``line_tx`` idle, ``F`` and ``integ`` frozen, ``D`` kept
   * - restore
     - aggregate up again and a record arrives
     - as start with the kept ``F``, then tracking without acquisition

The output goes idle within 30 µs of the aggregate loss (8 frames to declare
it, plus the command handshake). That is well inside the 1 ms limit.

Groups
~~~~~~

Links with the same non-zero group number in their control registers form a
group, except that a link in card loopback counts as ungrouped, and as
disabled during its 64-cycle restart. The lowest-numbered enabled link of a group is its master. Only the
master centers. A member that becomes the master keeps its ``D`` and runs
on. Members use the master's ``D`` and seed their ``F`` from the
master's at start, then each member runs its own loop on its own stamps.
Sources that arrive aligned therefore leave within the sum of two members'
loop errors, which is the 2 UI group figure. That figure holds only for
grouped sources that share one frequency. A member whose source runs at
another rate keeps tracking its own source, and the group alarm reports it.

Each link's master is found from every link's ``LINK_CTRL`` and registered,
and the master's ``D``, its valid flag, its ``F`` and its tracking flag reach
the member through a second register. A new ``D`` or ``F`` of the master is
therefore seen by its members one ``clk_core`` cycle after the master has it,
and a change of enable or group two cycles after the write takes effect,
where it was one cycle before the search was registered. A loop acts on
these values only at its record and measurement events, which are
microseconds apart, so the added cycle matters only to an event that falls
in the cycle after a change of settings, and that event takes the old
master's values.

The alarm compares the frequencies at which the member's loop and its
master's actually run. One ``F`` word says little about that, because its
proportional term carries the stamp noise of its update. At the tracking KP
of 8, the stamp noise of 9.35 tu rms moves ``F`` by 2,394 units (1.11 ppm) rms at
every update, so two loops on one clock differ by 1.58 ppm rms from update to
update and often by more than 2 ppm. The integrators say little either,
because at the tracking KI of 0 they move by one unit of ``F`` per tu of error
and can stay a few ppm apart for a long time while the proportional terms make
up the difference.

The member therefore averages the difference. At each of its loop updates it
takes ``d``, its master's present ``F`` less its own new ``F``, and updates

.. code-block:: text

   A <= A + floor((d - A) / 128)

which is a first-order average with a time constant of 128 updates (2.8 ms).
It equals the difference of two such averages of the master's and the
member's ``F``. The time constant follows from the stamp noise. An average
over ``N`` updates takes white noise down by ``sqrt(2N - 1)``, and we want
the 1.58 ppm at most 0.1 ppm, 1/20 of the limit, so that the slower wander of
the two loops inside their 73 Hz bandwidth and the frequency error left when
acquisition hands over have the rest of the margin. That needs ``N`` of at
least 125, so we take 2^7. A member whose source is 20 ppm from its master's
is then flagged 14 updates (0.3 ms) into tracking, and one 3 ppm away after
140 updates (3.1 ms).

``A`` is updated and compared at every update made with the tracking shifts,
including those after a restore. An update made with the acquisition shifts
sets ``A`` to zero instead, so every start from scratch begins a new average
at the handover to tracking. ``A`` is kept through holdover. The alarm is
raised while the member is in tracking and the last compare found ``A``
above 4,295 or below -4,295 (2 ppm of ``F``), and it is never raised in any
other mode. Masters and ungrouped links run the same average against their own
``F`` and never raise the alarm.

Every loop also tells its members whether its present ``F`` was made by a
tracking update. The flag is set by each tracking update, cleared by each
acquisition update and by a reset, disable or seed of ``F``, and kept while
``F`` is held. It travels through the same registers as the master's ``F``,
and the member takes the two in the same cycle. A tracking update of the
member made while the flag is clear leaves ``A`` and the last compare as they
were.

The flag matters when a master restarts alone while its members keep
tracking, for example after a receive reset of its own link with ``D`` from
the register (a new ``D`` restarts the members too). At the acquisition KP of
12 each update of the master moves its ``F`` by 17.8 ppm rms of stamp noise,
which would leave about 1.1 ppm rms in its members' averages and often cross
the limit. With the flag, the members judge nothing until the master hands
over to tracking and then go on from the ``A`` they had, as they do after
their own start. A member whose source is off its master's keeps its alarm
through the restart, because the last compare stands.

At the short-run gains of the testbench (tracking KP 12) the averaged noise
is 1.6 ppm rms, so the CI cases allow the group alarm and only check that it
is raised for a member 100 ppm from its master.

Alarms
~~~~~~

.. list-table:: Per-link alarms
   :header-rows: 1

   * - Alarm
     - Raised when
   * - loss of signal
     - the link's forwarded clock has stopped
   * - FIFO overflow
     - the mapper FIFO was full when a word arrived
   * - holdover
     - the loop entered holdover
   * - re-center
     - a fill limit or a start outside the buffer forced re-centering
   * - underrun
     - ``line_tx`` read a missing word
   * - sequence slip
     - a record's ``first_seq`` disagreed with the write sequence number
   * - header error
     - a slot header disagreed with ``Cn``
   * - group
     - a member in tracking has its average ``F`` more than 2 ppm from its
       master's (``A`` of the groups section beyond ±4,295), judged only
       while the master's ``F`` comes from tracking
   * - fill slope
     - the fill moved by the ``PM_SLOPE`` limit within its window while
       tracking
   * - loop FIFO drop
     - network loopback dropped a word (loop FIFO full, or emptied on a
       sequence jump)

Aggregate receive phase
-----------------------

The receive PLL does not compensate the input path or the edge clock
insertion, so the sampling phase that centres the lanes' eye is found on the
card. ``phase_search`` in ``clk_core`` moves the phase of the PLL's CLKOS
through its dynamic phase port. One step is 1/8 of the 720 MHz VCO period,
0.174 ns, so one 480 Mb/s bit is exactly 12 steps and one CLKOS period is 24.
The position ``p`` (0 to 23) counts steps from the configured value of 90
degrees, modulo 24. A step with ``PHASEDIR`` low moves CLKOS 0.174 ns later
and adds one to ``p``, and one with ``PHASEDIR`` high moves it earlier and
takes one off. A move to another position goes the shorter way round, and
forward when both ways are 12 steps.

A search tries 12 consecutive positions, one bit period, starting from the
current one: position ``k`` of the search (``k`` = 0 to 11) is the start
plus ``k``. At each it waits ``PHASE_TIMING`` dwell for the lanes to settle
and then watches for the same dwell again. Settle and watch each last
``75 x dwell`` ``clk_core`` cycles to within three, the settle counted from
the end of the last step to the position. A position passes when all five lanes'
``lane_block_lock_core`` was high in every cycle of the watch. The passing
positions form runs on a circle of 12, on which ``k`` = 11 is next to
``k`` = 0. The search moves to the centre of the longest run, the first such
run in search order for a tie, where a run that wraps is ordered by its first
position. For a run of ``L`` positions the centre is ``(L - 1) / 2`` steps,
rounded down, after the run's first position in search order, so the run
10, 11, 0, 1 has its centre at 11. When all 12 pass, the run starts at
``k`` = 0 and its centre is ``k`` = 5.

The search then confirms the map. It watches the centre, and then the
failing position before the run and the one after it (the same position
twice for a run of 11, neither for a run of 12), each with one settle and one
watch, and returns to the centre. The search has found a window when the
passing positions form one run and every lane held lock at the centre. When
a failing end position now passes, the map was taken while a lane was away,
and the search is run again at once from where it stands, at most once per
trigger. On that repeat a passing end position does not start another one,
and the result is judged by the two rules above. A search that finds no
window steps back to its starting position, then sets the search-failed
alarm and waits the retry wait of ``PHASE_TIMING`` before the next search.
The retry wait is counted in µs from the end of the failed search, and a
wait of 0 starts the next search at once. An aggregate loss in the meantime
arms the restore trigger as any loss does, so the next search can come
sooner. A repeat starts from the centre of the first map, and that centre
is its starting position, so a repeat
that finds no window steps back there, not to where the trigger found the
PLL, and ``PHASE_STATUS`` reports the repeat's map.

``PHASE_STATUS`` bits 4:0 and 5 follow the position and the search one
``clk_core`` cycle late. The pass map (bit ``8 + k`` for position ``k``),
the centre and bits 6 and 7 are written when a search ends, after its last
step, and keep their values through a search that is abandoned or repeated.
The centre of a search in which no position passed reads as its starting
position. A failed search reports the centre of its longest run, although
the phase returns to the start.

A search runs when ``clk_arx`` leaves reset (including after every board
reset), when the host starts one, and after a restore. The restore trigger is
armed by an aggregate loss seen while no search runs and ``clk_arx`` is out
of reset, and it is cleared when any search starts, so a search's own hold
never starts another. Once armed, it starts a search the next time all five
lanes hold block lock, or after the retry wait, counted from the loss, if
they do not. While a search runs, deskew is held aligned to nothing, so the
aggregate stays down and the loops stay in holdover. A host start while a
search runs or while ``clk_arx`` is in reset is ignored. When ``clk_arx``
enters reset during a search, the search is abandoned in that cycle and makes
no further step (a step already under way completes), and ``PHASE_STATUS``
keeps the last completed result. A ``clk_arx`` reset also drops a retry or
restore that waits, and none starts a search while the reset lasts. When
``clk_arx`` leaves reset, one new search starts from the current position,
unless the host override is set.
``clk_arx`` counts as in reset from two ``clk_core`` cycles after its reset
asserts, as ``domain_in_reset`` shows it.

The search's steps shift ``clk_arx`` by 0.174 ns at a time, which the lanes'
FIFOs absorb. A search takes 15 settle and watch pairs, 7.7 ms at the reset
dwell of 256 µs. The dwell is kept between 64 µs, because a lane without
lead in deskew needs up to about 55 µs to regain block lock after a slip,
and 1,024 µs, where a search and its one repeat take 61 ms, so a restore
still relocks within 100 ms. A lane that leads the others shows the slip up
to 55 µs later (Receive lanes and deskew). At a dwell below about 110 µs
its drop of block lock can then fall in a watch, which fails that position,
and one that falls after the search has ended loses the aggregate, which
starts a restore search. The dwell is taken
when a search starts and kept through its repeat, so a write during a search
applies to the next one. The retry wait is read while it runs.

The host can override the search. With ``PHASE_CONTROL`` bit 1 set no search
starts and the PLL is stepped to the position in ``PHASE_CONTROL`` bits 12:8
(24 to 31 act as 0 to 7), one step at a time while ``clk_arx`` is out of
reset. Triggers that arrive while the override is set are dropped, and
clearing it starts nothing. A search that runs when the override is set, or
its position written, finishes first, and the override takes effect when it
ends.

Steps are made one at a time on CLKOS (``PHASESEL`` 00). CLKOP is the
PLL's internal feedback and is never stepped, because a step there unlocks
the PLL. ``PHASESEL`` never changes. ``PHASEDIR`` is set two ``clk_core``
cycles before ``PHASESTEP`` rises and held for at least four after it falls.
``PHASESTEP`` is high for four cycles and low for at least six before the
next step (ECP5 sysCLOCK PLL/DLL Design and Usage Guide, the section on
dynamic phase adjustment, for the port's function). The position counts a
step when ``PHASESTEP`` falls.

A search steps as soon as a watch ends. With the last cycle of the watch
counted as cycle 0, ``PHASEDIR`` takes its value for the next step in cycle
2 and ``PHASESTEP`` rises in cycle 4. Two waits come on top of this. After
the last position of the map, the map is scanned for runs first and
``PHASESTEP`` rises in cycle 28. After the last end position, the search
takes one cycle to decide and ``PHASESTEP`` rises in cycle 5. A watch after
which the search needs no step (the same position twice for a run of 11,
or a search that ends where it stands) is followed by the next settle or
by the end of the search.

The board reset does not reset the receive PLL, so CLKOS keeps every step
made since configuration. The position register and the step generator of
``phase_search`` are therefore not reset by the board reset either. They
start from their configuration values, and a step in progress when the
board reset arrives completes and is counted. Only the search sequencing
and ``PHASE_STATUS`` bits 31:6 return to their reset values.

Client receive delay
--------------------

Each link's data input passes through a DELAYF ahead of its IDDRX1F, so that
the sampling point can be set to suit the radio. The delay line has 128 taps
of about 25 ps. The DELAYF is in user-defined mode and loads
``RX_DELAY_PRESET`` taps, a parameter of ``fh_top`` that should match the
forwarded clock's insertion delay on the primary network. The image is built
with 100 taps, the assumed insertion of 2.5 ns at 25 ps a tap, which puts the
sample of a radio that centres its data on its clock in the middle of the
bit. The testbench models the same insertion. The real insertion is found per
link at bring-up, and ``RX_DELAY`` corrects the preset until the image is
rebuilt with it. The delay in taps is ``(RX_DELAY_PRESET + RX_DELAY[6:0])
mod 128``.

A predefined mode such as ``SCLK_CENTERED`` would not give the matched delay
with our tools. nextpnr accepts the mode name but writes the ``DEL_VALUE``
parameter unchanged into the tap setting, so ``SCLK_CENTERED`` with 0 taps
gives the same bitstream as user-defined 0 taps (checked on a DELAYF and a
DELAYG with nextpnr 0.11.1). That is why the preset is a number of ours.

With the preset equal to the insertion, a radio that centres its data on the
clock needs ``RX_DELAY`` 0. A radio that launches data on its clock edge
needs the sample half a bit (2.08 ns, 83 taps) away from the edge, either
way, so ``RX_DELAY`` 83 when the preset is at most 44, or 45 (83 taps less)
when it is at least 83. With the image's preset of 100 that is ``RX_DELAY``
45, 17 taps, written before the link is enabled. ``doc/io_budget.rst`` gives
the budget, the bring-up trim and the insertions for which no setting serves
a radio.

While ``clk_core`` is in reset, LOADN is low and the delay is loaded with
the preset, which is ``RX_DELAY`` 0. After that, a controller in
``clk_core`` moves the delay one tap at a time toward the wanted value, never
across the ends of the line, so a change from 127 to 0 taps takes 127 steps.
A step takes 8 ``clk_core`` cycles:

.. list-table:: One step, cycles counted from its start
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - DIRECTION is set, low to add a tap and high to remove one
   * - 2
     - MOVE rises
   * - 6
     - MOVE falls, the delay moves one tap and the applied count changes
   * - 8
     - the next step starts here if the wanted value still differs from
       the applied count

A step starts one cycle after the wanted value is first seen to differ from
the applied count with no step running, or at cycle 8 of the step before.
``RX_DELAY`` bits 14:8 read the applied count in the same terms as bits 6:0
(taps less the preset, modulo 128), and bit 15 reads one while the wanted
value differs from it or a step is running. A value written during a step
does not change that step, and the next step goes toward the new value. For
example, a write of 20 after reset makes 20 steps in 160 cycles (2.1 µs),
during which ``RX_DELAY`` reads 0x0000_8014 up to 0x0000_9414, and then it
reads 0x0000_1414. One tap moves the sample by 25 ps, so a link keeps
running while its delay moves.

Test patterns
-------------

Each link has a pattern generator in ``line_tx`` and a pattern checker in
``line_rx``. The generator lets a radio check the rebuilt output on its own,
and the checker lets the card find each link's sampling window without help
from the far end.

Sequences
~~~~~~~~~

Both ends know two sequences, selected per link:

.. list-table:: Test sequences
   :header-rows: 1

   * - Name
     - Recurrence of the sent bits ``d``
     - Polarity
   * - PRBS-31
     - ``d[k] = NOT (d[k-28] XOR d[k-31])``
     - inverted
   * - PRBS-7
     - ``d[k] = d[k-6] XOR d[k-7]``
     - not inverted

PRBS-31 is the 2^31-1 sequence of ITU-T O.150 (clause 5.8): a 31-stage
register with the outputs of stages 28 and 31 added and fed back, its
output inverted, so that the longest run of zeros is 31. O.150 has no 7-stage
sequence. PRBS-7 is built the same way from x^7 + x^6 + 1 and not inverted,
which is how serial link test sets commonly send it.

Generator
~~~~~~~~~

While the generator of link ``i`` is on, the bits that enter the line code
(``d[t]`` of the line code above) are the sequence instead of the rebuilt
stream or idle zeros. Nothing else in the link changes. The NCO paces pattern
bits exactly as it paces client bits, so the pattern runs at the loop's ``F``
when tracking, at the frozen ``F`` in holdover and at nominal ``F`` when the
link is disabled. The demapper keeps writing the buffer, and ``line_tx``
keeps reading and counting the words of the run as if it sent them, so the
loop measures its stamps and tracks as usual. A start, an idle command or a
change of ``F`` moves the timing of the bits but never breaks the sequence,
so a radio sees one unbroken sequence across every mode change. When the
generator is switched off, client bits resume at the word and bit where they
would have been without the pattern.

The sequence is held as a window of 31 bits, before inversion, that steps
four bits at a time, and the line takes one to three bits a cycle from a
three-bit output register behind it. On the clock edge at which the
generator is switched on, the window is loaded with 30 zeros followed by a
one, so PRBS-7 sends 30 zeros, a one and then its recurrence, and PRBS-31
the inverse, 30 ones, a zero and then its recurrence. For PRBS-31 this is
the sequence from its first bit on. For
PRBS-7, the sequence begins after the first 24 zeros, from the state
0000001. A radio that locks to PRBS-7 therefore sees it after at most 24
bits more than for PRBS-31. While the generator is off its output register
holds zeros, so it adds nothing to the client bits.

The switch takes effect at a ``clk_ctx`` cycle boundary, for the bits that
are scrambled from that cycle on. Up to 7 bits scrambled earlier are already
on the line and still go out as they were scrambled. Every bit position on the
line is therefore either a pattern bit or a client bit, and no position is
lost or doubled at either switch.

The generator takes the selected sequence when it is switched on. A change
of the sequence while it runs takes effect when it is next switched on.
Choosing the sequence only then also keeps the register from being left
with seven zeros in its PRBS-7 window, which would stop the sequence.

A write of ``PATTERN_CTRL`` bit 8 inserts one bit error: the first bit
scrambled in the cycle after the request reaches ``line_tx`` is inverted,
and the register runs on from the true value, so the radio sees exactly one
wrong bit. A request while the generator is off is dropped. Requests closer
than four ``clk_ctx`` cycles can merge into one.

Control reaches ``line_tx`` through two-flop synchronizers. Counting as
edge 1 the ``clk_ctx`` edge at which the first synchronizer flop takes the
new value of ``PATTERN_CTRL`` bit 0, the switch applies to the bits
scrambled from edge 5 on. After a ``clk_ctx`` reset the generator is off and
switches on again in the same way if bit 0 is set.

Checker
~~~~~~~

The checker takes the two bits of each ``clk_rx`` cycle from the IDDRX1F,
after the delay line and the input register, in arrival order, and checks
them a cycle later from the first stage of the word shift register. Its lock
state, block report and flag leave through a register of their own, so each
of them changes two cycles after the bits that decide it reach the first
stage. It only
reads them, so the mapper carries the stream unchanged. It runs whether or
not the link is enabled, from a reset of its own that is held only by the
board reset and by the host's hold of the link's ``clk_rx`` domain
(``DOMAIN_RESET`` bit ``8 + i``).

The checker keeps the last 31 bits of the sequence and predicts each bit
from them by the recurrence. It is in one of two states:

.. list-table:: Checker states
   :header-rows: 1

   * - State
     - Reference bits
     - Leaves when
   * - hunt
     - the received bits
     - 32 cycles in a row (64 bits) match their predictions and hold at
       least one zero and one one, then lock
   * - lock
     - the predicted bits
     - a block of 64 cycles (128 bits) ends with 32 or more errors, then
       hunt

In lock the reference runs on from its own predictions, so one wrong bit on
the line counts as one error. The blocks start in the cycle after lock is
declared and follow each other without a gap. Loss is decided only at the
end of a block, so lock always lasts a whole number of blocks, and the block
that ends it is still counted. A stream that is not the selected sequence,
or the right sequence sampled on its transitions, has an error rate near one
half and loses lock at the end of the first block it fills. A rate below
one in four keeps lock and is counted. After reset the checker hunts with a
reference of zeros.

A line that never changes follows both recurrences. Constant zeros for
PRBS-7 and constant ones for PRBS-31 match every prediction, which is why
the 64 bits that declare lock must hold both values. A line that stops in
lock (a stuck data pair, say) gives errors on about half its bits against
the running reference, so lock ends with the block in which it stopped or
the next one, and the checker then hunts without locking. For example, a
PRBS-31 line that goes to constant zeros 10 cycles into a block has about
54 errors by the end of that block and loses lock there.

Counters
~~~~~~~~

At the end of every block in lock the checker loads the block's error count
(0 to 128) into an 8-bit report register and toggles a flag, both in its
output register. The report is
held for the 64 cycles of the next block at least, and only the flag crosses
to ``clk_core``, through a two-flop synchronizer. The lock state crosses as a
level through its own synchronizer.

In ``clk_core`` one count engine serves all eight links. It visits one link
per cycle, in the order 0 to 7, and a snapshot request for a link makes that
link the next one visited, the turn of the others waiting a cycle. Every
link is visited at least once in every nine cycles (``LINKS + 1``) as long
as snapshot requests reach the engine one at a time and at least nine cycles
apart. The
QSPI path keeps them at least 110 cycles apart, as the card interface's
pattern registers section derives. At a
visit in which the link's flag differs from the value it had at the link's
last visit, the engine takes the block: it adds the report to the link's
errors, 16 bits that saturate at 0xFFFF, adds one to its count of blocks, 25
bits that saturate at all ones, and sets the link's loss flag if the report
is 32 or more. ``PATTERN_BITS`` reads the count of blocks times 128, the
number of bits checked, and reads 0xFFFF_FFFF once the count of blocks has
saturated (after 17.9 s of checking). A block reaches the live counts at
most 14 ``clk_core`` cycles after the ``clk_rx`` edge that toggles its flag, which
is well inside the 64 ``clk_rx`` cycles for which its report is held.

The live counts and the snapshots are kept in distributed RAM. A snapshot,
asked for by a write of ``PATTERN_CTRL`` bit 9, copies the link's live
values to ``PATTERN_ERRORS``, ``PATTERN_BITS`` and ``PATTERN_STATUS`` bit 1
and starts the live counts again from the block taken in that same visit,
if any. A block that arrives with a snapshot is therefore kept for the next
one, so no error or checked bit is lost or counted twice between snapshots.
Reads return the last snapshot and do not change the counts. The first
snapshot after a ``clk_core`` reset covers the time since that reset.

After a ``clk_core`` reset the live counts and snapshots read zero. The
engine's first visit of each link only takes the flag's value, because the
checker's flag need not be at zero then. Visits in the first two cycles
after the reset do not count as first visits, because the synchronizers
still show their reset value in those cycles. While ``clk_core`` holds the
checker's reset, the engine takes no block and follows the flag, which
returns to zero when the checker's reset asserts. A block that ends in the
last 14 ``clk_core`` cycles before a hold can therefore be dropped. The live
counts are kept through the hold, and since the checker hunts for at least
32 cycles after its reset, no block is lost at the release.

Performance monitoring
----------------------

The performance monitor counts events over fixed intervals and keeps the
counts of past intervals in block RAM. A second is ``PM_TICK`` ``clk_core``
cycles (75,000,000 after reset, 1,024 to 75,000,000) counted from the end of
the board reset, and an interval is ``PM_INTERVAL`` seconds (900, a quarter
of an hour, after reset, at most 900). Every count of an interval covers
exactly the ``clk_core`` cycles of that interval.

Cycles are numbered from the board reset. Cycle 1 is the ``clk_core``
cycle that begins with the edge on which ``rst_core_n`` rises, and cycle
``n`` ends with the ``n``-th edge after it. An event or a level belongs to
the cycle at whose ending edge it is at the inputs of ``host_regs``. The
monitor registers every input once, and it takes the boundaries one cycle
later to match. With ``PM_TICK`` unchanged, second ``k`` is therefore cycles
``(k - 1) PM_TICK + 1`` to ``k PM_TICK``.

A second ends in the cycle its count of cycles reaches ``PM_TICK`` or has
passed it, and an interval ends with the second in which its count of
seconds reaches ``PM_INTERVAL`` or has passed it. The next second, and with
it the next interval, starts in the following cycle. An event or a level in
the last cycle of a second counts in that second and its interval, and one
in the first cycle of the next second counts in the next. For example, at
``PM_TICK`` 1,024 and ``PM_INTERVAL`` 1, a frame whose ``Cn`` reaches
``host_regs`` in cycle 2,048 counts in the second record, and one in cycle
2,049 in the third. A level such as loss of signal that is present in only
the last cycle of a second makes that second count.

The monitor compares its counts with copies of ``PM_TICK`` and
``PM_INTERVAL`` that it registers once, so a written value applies from the
second cycle in which the register holds it, after its limits. A new value
never restarts the running second or interval, and the cycles and seconds
they have counted stay counted. With ``PM_TICK`` written to ``N``, the
running second ends with its ``N``-th cycle, or in the first cycle that
applies ``N`` if that cycle is already past the ``N``-th, and every later
second has ``N`` cycles. For example, with seconds of 12,000 cycles and the
register holding 4,000 from cycle 5,000 of a second, that second ends with
its cycle 5,001, while 20,000 would end it with its cycle 20,000. The
second counts as one whole second of its interval (word 165), and its
errored, severely errored, holdover and loss-of-signal words cover exactly
the cycles it had. The interval keeps its count of seconds, so it ends after
``PM_INTERVAL`` seconds as usual and differs from the others in length by
what the second gained or lost. ``PM_INTERVAL`` works in the same way on
seconds, so a new value never makes a second or an interval longer than the
larger of its old and new lengths. For example, ``PM_INTERVAL`` written from
900 to 10 in second 500 ends the interval with that second.

Each interval has a record of 256 words, 120 of them counted. Block RAM
holds 24 records: the current interval (age 0), the previous one (age 1)
and 22 before it.
The host selects an age in ``PM_READ_AGE`` and reads the record through the
window at ``0x1000``.

.. list-table:: Record of one interval, link ``i`` at word ``16i``
   :header-rows: 1

   * - Word
     - Count
   * - 16i + 0
     - underruns
   * - 16i + 1
     - mapper FIFO overflows
   * - 16i + 2
     - sequence slips
   * - 16i + 3
     - header errors
   * - 16i + 4
     - re-centerings
   * - 16i + 5
     - seconds with the loop in holdover at any time
   * - 16i + 6
     - seconds with loss of signal at any time
   * - 16i + 7
     - frames sent with ``Cn`` 10
   * - 16i + 8
     - frames sent with ``Cn`` 11
   * - 16i + 9, 16i + 10
     - fill minimum and maximum in words, over every ``clk_core`` cycle with
       the loop in acquisition or tracking
   * - 16i + 11, 16i + 12
     - time error ``e`` minimum and maximum in tu, signed, saturated to 16
       bits and sign-extended, over every ``clk_core`` cycle with the loop
       in acquisition or tracking
   * - 128 + 4l
     - frames with a BIP-8 mismatch on lane ``l``
   * - 128 + 4l + 1
     - block lock losses of lane ``l``
   * - 160
     - frames with a failed CRC
   * - 161
     - failed frames (failed CRC or a failed overhead block)
   * - 162
     - aggregate losses
   * - 163
     - errored seconds
   * - 164
     - severely errored seconds
   * - 165
     - seconds completed in this interval

Every other word reads as zero. An extreme over no samples reads as its
empty value: fill minimum 0xFFFF and maximum 0, time error minimum
0x0000_7FFF and maximum 0xFFFF_8000.

Counts are 32 bits. Over an interval no count grows faster than once per
16 ``clk_core`` cycles on average, so an interval of 900 s at the largest
``PM_TICK`` holds at most ``900 x 75e6 / 16 = 4.2e9`` events, under 2^32.
The fastest are a link's words (one per 20 cycles at 100 ppm above nominal),
which bound underruns and overflows, and a link's slots (4.0 M/s, one per
18.75 cycles), which bound header errors. Every frame count grows at most
once per 100 cycles. In bursts, header errors can come 8 cycles apart while
deskew drains its FIFOs.

A second is errored when it holds at least one failed frame or any time in
which aggregate receive was enabled and the aggregate was not up. It is
severely errored when it holds at least ``PM_SES_THRESHOLD`` failed frames
(109,091 after reset, 30 % of the 363,636 frames of a second) or any time in
which aggregate receive was enabled and the aggregate was not up. A failed
frame is one whose overhead arrived and failed its CRC or an overhead block
check, the frames of word 161. A frame that never arrives is not counted
there, but it leads to an aggregate loss, and the seconds are then errored
for as long as the aggregate stays down.

Counts reach the record through small counters in flip-flops that a sweep
adds into the block RAM, and the extremes are copied in the same way. The
sweep visits every word once per 324 ``clk_core`` cycles, so a read of age 0
returns a word as of its last sweep, at most 330 cycles (4.4 µs) before the
read. Until the first sweep after the board reset reaches a word, the word
reads as zero or as its empty value. The sweep writes a word that the host
can read only in cycles in which the host's read does not use the block RAM,
so a read never meets a write of the same word. Records of age 1 and above
are final, and a record of an age that holds no completed interval yet reads
as zeros.

After the last cycle of an interval, the ending record is completed by a
closing sweep of 324 or 326 cycles. When that sweep ends, in one cycle, the completed
record becomes age 1, the new interval's record becomes age 0 with the
events counted since the end, ``PM_STATUS`` counts one more interval, and
the interval-ended alarm is set. Until then age 0 still reads the ending
record. A read takes its record from the ages as they are in the cycle it
reaches the block RAM, so a read that meets the roll-over in that cycle
reads the ages from before it. A host that must not mix two intervals reads
``PM_STATUS`` before and after a record and reads again if the count moved.

The counters of ``UNDERRUNS``, ``SEQ_SLIPS``, ``HEADER_ERRORS``,
``OVERFLOWS``, ``CRC_ERRORS`` and ``BIP_ERRORS`` are apart from the
intervals and keep their own rules.

Loss of signal
~~~~~~~~~~~~~~

Each radio's forwarded clock drives a divider by eight, whose top bit
toggles every fourth rising edge and is synchronized into ``clk_core``
through two flip-flops. Loss of signal is raised when that bit has not
toggled for 76 ``clk_core`` cycles, and cleared after 33 toggles in a row
with no such gap. While it is raised the link's ``clk_rx`` domain is held in
reset.

At the inputs of ``host_regs``, loss of signal rises between 78 and 79
``clk_core`` cycles after the divided clock's last toggle, which is 1.015 to
1.054 µs after the radio's last rising clock edge. It shows in
``LINK_STATUS`` bit 0 from that cycle and in ``ALARMS`` bit 0 two cycles
later. A clock that stops for less than 0.9 µs between two rising edges
never raises it. After the clock restarts, loss of signal is cleared between
129 and 132 rising edges later (1.08 to 1.10 µs at 120 MHz) plus up to
four ``clk_core`` cycles. These figures hold for a radio within 100 ppm of
nominal and are what the loss-of-signal seconds of word ``16i + 6`` are
counted from.

Fill slope
~~~~~~~~~~

Both ends' time counters must share one frequency reference, because ``D`` is
held. A far end whose reference is off ours moves every output by its offset,
and the fill drifts at that rate, 37.5 words/s for 10 ppm. The fill-slope
alarm warns of this long before the fill reaches a re-centering limit.

Each link keeps one start sample of its fill. It is taken at the end of the
first second in which the loop is tracking, and again every ``PM_SLOPE``
window seconds after that. At the end of every second in tracking the fill
is compared with the start sample, and the alarm is set when the two differ
by at least the ``PM_SLOPE`` limit. A second is in tracking when the loop
tracks in its last cycle, and the fill of that cycle is taken as a 16-bit
number of words. A start sample retaken at the end of a window is taken
after that second's comparison, and the alarm is set within 13 ``clk_core``
cycles after the second ends. When the loop leaves tracking, for
holdover, a re-centering or a restart, the start sample is dropped and taken
afresh once it tracks again, so acquisition never raises the alarm. The
reset values, a window of 8 s and a limit of 300 words, are 10 ppm held for
8 s. An offset of 10 ppm that begins within a window is flagged by the end
of the next one, within 16 s, while the fill takes 26 s to move from the
setpoint to a limit. The aggregate's delay variation of up to 250 µs moves
the fill by up to 938 words, so a delay that wanders by more than the limit
within a window sets the alarm too.

Loopbacks
---------

Each link has two loopbacks, set by the host in ``LINK_CTRL`` bits 3:2
(``doc/interface.rst``). They let a radio or the far end test the link
without the other side, one link at a time while the other links carry
traffic. The two are exclusive on one link.

.. list-table:: Loopback modes
   :header-rows: 1

   * - ``LINK_CTRL[3:2]``
     - Mode
     - Toward the radio
     - Toward the far end
   * - 0 (and 3)
     - none
     - the far end's stream, as normal
     - the radio's stream, as normal
   * - 1
     - card loopback
     - the radio's own stream, through mapper, buffer and loop
     - the radio's stream, unchanged
   * - 2
     - network loopback
     - the far end's stream, unchanged
     - the far end's own stream, relayed word by word

Card loopback
~~~~~~~~~~~~~

The framer puts out a copy of what it takes from the mappers, in the form of
the deframer's bus: for every frame it sends, a frame event with every
client's ``Cn`` and the frame's record (client FN mod 8), always good, and
then each data block as it is taken from its mapper, with its client, its
slot number and the unscrambled word. The copy reaches every demapper
through three registers (the framer's output register and two stages), the
same for the frame event and the blocks, so a frame event reaches a looped
demapper's input registers four ``clk_core`` cycles after its frame start
and always comes before its blocks. A looped link's
demapper takes its frame events and slots from this copy instead of from
the deframer, in its input register, so a link not in loopback sees no added
cycle. The aggregate still carries the link, and the far end sees no change.

For a looped link, slot taking, holdover and restore follow the framer, not
the aggregate receive side. In place of "aggregate up" the demapper and the
loop see "transmit frames flowing", which is set while aggregate transmit is
enabled (``CONTROL`` bit 0), ``clk_atx`` is out of reset and the framer has
started a frame within the last 512 ``clk_core`` cycles (a frame normally
starts every 206). An aggregate that is absent, down, in its phase search or
with ``clk_arx`` held in reset therefore leaves the looped output running.
This is the one exception to the rule that an output goes idle on aggregate
loss. A looped link goes into holdover when its transmit frames stop, at
most 512 ``clk_core`` cycles after the last frame start, or at once when
aggregate transmit is disabled or ``clk_atx`` is reset, and its output then
idles as on aggregate loss.

The looped stamps are in our own time base, while the link's group and
``D_VALUE`` are in the far end's. A link in card loopback therefore leaves
its group: its group number is taken as 0, so it is skipped in every master
search and is its own master, and the other members of its group pick their
master without it. It finds ``D`` by centering on its own stamps and
ignores ``LINK_CTRL`` bit 8 and ``D_VALUE``. With the default setpoint the
looped output follows its source by about 273 µs plus the mapper's latency.

Network loopback
~~~~~~~~~~~~~~~~

Network loopback is a word relay, because records travel in the overhead of
the frame whose number names their client and our transmit frame numbers
are independent of the received ones. Every data word that the demapper
writes into the link's elastic buffer is also written into the link's loop
FIFO, and the link's transmit blocks come from that FIFO instead of from the
mapper. The link's own output to its radio goes on as before.

The loop FIFO holds 512 words (136 µs). Each word is 64 bits, and an ECP5
block RAM holds at most 512 x 36, so the FIFO takes two block RAMs. The
words in the FIFO are always consecutive in sequence number, so the FIFO
keeps only the number of its oldest word. A word written with a number that
is not one past the previous one, which follows a record adopted after an
aggregate loss or a sequence slip, or a dropped word, first empties the
FIFO, and the words emptied are counted as drops. A word that finds the
FIFO full is dropped and counted, and the word after it then no longer
follows the newest one, so it empties the FIFO. Each drop raises the link's
loop FIFO drop alarm, and ``LOOP_DROPS`` counts the words dropped, so a
word is never lost silently while frames leave. Words left in the FIFO when network loopback
is switched off are discarded and not counted, because the far end sees the
link restart then anyway.

For each transmit frame the link's ``Cn`` is chosen from the loop FIFO's
fill by the mapper's rule (Justification). The frame whose FN mod 8 names
the link carries a record built from the latest record the demapper
adopted for the link: the stamped word, its offset and its time are copied
unchanged, and ``first_seq`` is the number of the first word this frame
carries for the link (or of the next word to leave, if it carries none,
and before the first word after the switch-on that of the adopted record).
The record is valid once a record has been adopted since network loopback
was switched on, and not valid before. A jump that empties the FIFO after
``Cn`` was promised for a frame fills that frame's remaining data blocks
with the words written after it, or with zeros, and the far end counts one
sequence slip. A stamp can therefore go out twice,
when our transmit frames for the link come a little faster than the
received ones, which a loop takes as two measurements of one bit.

The stamps thus return in the originating card's time base, and it plays
its own stream out with the round trip as its delay. Its buffer sees the
delay variation of both legs. The buffer keeps 264.5 µs of margin on either
side of the setpoint (Sizes and margins), so network loopback holds without
re-centering while each leg moves within about ±125 µs. Beyond that the far
end re-centers and counts it. The far-end link must be ungrouped, because
its ``D`` belongs to the round trip and not to its group.

The loop FIFO absorbs the wander between the received words and our
transmit frames. Its steady fill stays under about 25 words, because
``Cn`` 11 carries 0.69 words per frame more than the 10.31 that a client
needs. A delay decrease of ``Δ`` on the leg toward us brings ``Δ`` x 3.75
words at once (113 words for 30 µs), which the FIFO holds for steps up to
136 µs and drains within about 460 µs per 100 words. A delay increase
empties the FIFO for a while and the link sends fewer blocks.

While a link is in network loopback, its receive side toward the mapper is
held as if the link were disabled (``clk_rx[i]`` in reset, mapper FIFO
empty), so the radio's stream is not sent and no mapper overflow is
counted. Network loopback needs the link enabled (``LINK_CTRL`` bit 0).
When our aggregate receive side is lost, the FIFO drains, the link sends
``Cn`` 0 and the far end goes into holdover. When it returns, the demapper
adopts the next record, the FIFO restarts from that word, and the far end
restores.

Mode changes and resets
~~~~~~~~~~~~~~~~~~~~~~~

A write of ``LINK_CTRL`` takes a new loopback mode in the ``clk_core`` cycle
after it arrives, in registered multiplexers. A change into or out of card
loopback restarts the link's receive side as a link enable does: the
demapper and the loop see the link disabled for 64 ``clk_core`` cycles,
then enabled, so the buffer is cleared, ``D`` is found again (by centering
in card loopback, else as the link's settings say), and the output restarts
and relocks within 100 ms. A change into or out of network loopback switches
the link's transmit blocks at the next frame start and restarts the mapper
side as a link enable does.

.. list-table:: Outcome of each change, on the link changed
   :header-rows: 1

   * - Change
     - Output to the radio
     - Aggregate and far end
     - Alarms and counts here
   * - card loopback on
     - idle from the restart until the loop starts on its own stamps, then
       the radio's own stream, locked within 100 ms
     - unchanged
     - none from the change itself
   * - card loopback off
     - idle from the restart until the loop starts on the far end's
       stamps, then the far end's stream, locked within 100 ms
     - unchanged
     - none from the change itself
   * - network loopback on
     - unchanged
     - the link's blocks come from the loop FIFO from the next frame start.
       The far end sees its own stream restart: its demapper adopts the
       new ``first_seq`` (a sequence slip), and its loop re-centers because
       the due word is outside its buffer, then locks on the round trip
     - none from the change itself
   * - network loopback off
     - unchanged
     - the mapper restarts as at a link enable (sequence numbers from 0).
       The far end sees its link restart as after a receive reset here
     - none from the change itself
   * - link disabled in either mode
     - idle, as for any disabled link
     - ``Cn`` 0 and no valid record for the link
     - none
   * - ``clk_rx[i]`` reset in card loopback
     - idle while the mapper restarts, then the looped stream at sequence
       number 0. Our time base runs on, so the renumbered records put the
       due word inside the buffer and the loop restores with its kept ``D``
       and ``F``
     - as for any ``clk_rx[i]`` reset
     - holdover and sequence slip, and an underrun may be counted as the
       output restores
   * - ``clk_rx[i]`` reset in network loopback
     - unchanged
     - unchanged, because the mapper side is already held
     - none
   * - ``clk_ctx`` reset in either mode
     - as for any ``clk_ctx`` reset: stops, then restarts with kept ``D``
       and ``F``
     - unchanged
     - as for any ``clk_ctx`` reset
   * - ``clk_arx`` reset or aggregate loss in card loopback
     - unchanged, because the looped link follows the framer
     - the far end is unaffected
     - the aggregate alarms only. The looped link raises no holdover
   * - ``clk_atx`` reset in card loopback
     - holdover and idle as on aggregate loss once the frames have stopped
       for 512 cycles, restored when frames resume
     - as for any ``clk_atx`` reset
     - holdover, and an underrun may be counted as the output restores
   * - ``clk_atx`` reset in network loopback
     - unchanged
     - the frame being built is dropped with its words, as for a mapper,
       and the end of the frame then in the lane FIFOs is lost with them.
       These words had already left the loop FIFO, so ``LOOP_DROPS`` does
       not count them. The loop FIFO fills meanwhile and drops words once
       full
     - loop FIFO drop, if it filled
   * - board reset
     - every link restarts disabled with the mode 0
     - as after any board reset
     - cleared, except loss of signal, which is set until the clock monitor
       has seen the radio's clock again

Clock domains and resets
------------------------

.. list-table:: Clock domains
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset held while
   * - ``clk_core``
     - 75 MHz
     - board reset
   * - ``clk_host``
     - 50 MHz
     - board reset
   * - ``clk_rx[i]``
     - 120 MHz
     - board reset, link disabled, the forwarded clock stopped, or commanded
   * - ``clk_arx``
     - 120 MHz (240 MHz edge)
     - board reset, aggregate receive disabled, the receive PLL unlocked,
       or commanded
   * - ``clk_atx``
     - 120 MHz (240 MHz edge)
     - board reset, the transmit PLL unlocked, or commanded
   * - ``clk_ctx``
     - 120 MHz (240 MHz edge)
     - board reset, the client transmit PLL unlocked, or commanded

Every reset is asserted at once and released on the third edge of its own
clock.

The host can reset ``clk_rx[i]``, ``clk_arx``, ``clk_atx`` and ``clk_ctx``
with traffic running through ``DOMAIN_RESET``. A write of one to a bit makes
``host_regs`` hold that domain's reset for 64 ``clk_core`` cycles from the
cycle after the write reaches ``clk_core``. ``fh_top`` registers the hold
once more before it reaches the domain's reset bridge, so the domain's reset
asserts one ``clk_core`` cycle after the hold starts and its release begins
one cycle after the hold ends, on the third edge of the domain's own clock
after that. A write while a commanded reset is held restarts its 64 cycles.
A commanded reset leaves the domain's PLL and gearing running. The bit reads
as one while the domain is in reset for any cause, as ``clk_core`` sees it
through a two-flop synchronizer. It rises two to three ``clk_core`` cycles
after the reset asserts and falls two to three cycles after the first edge of
the domain's clock that follows the release. A crossing between two domains is
reset when either domain is, so no stale toggle or pointer survives a
one-sided reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain in reset
     - What happens
   * - ``clk_rx[i]``
     - Link ``i``'s mapper FIFO is emptied, its ``Cn`` is 0 and its records
       are not valid. The far end's loop enters holdover and its output goes
       idle. Sequence numbers restart at 0 after release. The far end's
       demapper counts one sequence slip, and its loop restores with its
       kept ``D`` and ``F``.
   * - ``clk_arx``
     - The aggregate is lost. Every loop enters holdover and every output
       goes idle at its held frequency.
   * - ``clk_atx``
     - No frames leave. Mappers keep their FIFOs and send ``Cn`` by the rule
       once frames resume. A FIFO that fills counts overflows.
   * - ``clk_ctx``
     - Every output stops and the handshakes toward ``line_tx`` are reset.
       After release ``sample_time`` is loaded again, and every running loop
       re-starts with its kept ``D`` and ``F``.
   * - ``clk_host``
     - A register access in progress is dropped, except that a write already
       handed to ``clk_core`` takes effect. Configuration registers in
       ``clk_core`` keep their values.

Clearing ``CONTROL`` bit 0 stops the frames much as a ``clk_atx`` reset
does, except that the framer finishes the frame under way, which leaves
whole. No frame starts after it, and the lanes then send zeros. The mappers'
numbering runs on, and each mapper FIFO keeps its words until it fills
(about 136 µs) and then counts every word it refuses as an overflow. The
first frame after the enable is whole and takes the next frame number.

``clk_core`` and ``clk_host`` are reset only by the board reset, so they are
never reset alone. The board reset returns every register that has a reset to
its reset value and every link to disabled. Data registers behind a valid
have no reset and are never read before they are written, as the clock and
reset plan sets out under Registers without reset.

No port accepts a transfer while the logic behind it is in reset. The
dual-clock FIFOs report full on the write side and empty on the read side,
the handshakes report not ready, and a register access to a unit whose
domain is in reset completes with the unit-in-reset status and changes
nothing. A crossing's own bridges release on the third edge of each side's
clock after both sides are out of reset, so a FIFO or handshake accepts its
first transfer from there. The core reset counts as out of reset one
``clk_core`` edge after ``rst_core_n`` rises, because a crossing takes it
through a copy (clock and reset plan).

The table below says what becomes of the first transfer after each release.
``E`` is the edge of the domain's own clock on which its reset signal
(``rst_rx_n[i]``, ``rst_arx_n``, ``rst_atx_n``, ``rst_ctx_n``, ``rst_core_n``
or ``rst_host_n``) rises, and ``E + n`` the ``n``-th edge after it. A bridge
with several release flops raises all of them on that edge, the third after
its input rises (clock and reset plan, Release tree).

.. list-table:: First transfer after release
   :header-rows: 1

   * - Domain released
     - Transfer
     - Outcome
   * - ``clk_rx[i]``
     - the radio's next bit
     - Word 0 (sequence number 0) is the 64 bits that the IDDRX1F captured
       from the rising edge ``E - 1`` of ``rx_clk[i]`` on (its output lags
       its capture by one cycle), the bit of that edge in bit 63, and it is
       written into the mapper FIFO at ``E + 34``.
       Every bit captured before ``E - 1`` is dropped. Word 0 carries the
       first stamp (``r`` = 31) and is the first word the far end can play.
   * - ``clk_arx``
     - the next lane block
     - Each lane cuts blocks from the bits that reach it from ``E + 1`` on,
       and passes none to deskew until it has block lock, after 64 good
       headers in a row. The first block a lane passes is the one cut after
       its 64th good header. Because ``clk_arx`` left reset, a phase search
       starts (unless the host override is set), and the aggregate comes up
       only after it ends.
   * - ``clk_atx``
     - the next frame to the lanes
     - The framer sees the release at ``clk_core`` edge 3 after ``E``, with
       the lane FIFOs' write side. A frame that was being built when the
       reset asserted was dropped to its end (its client words are lost),
       and the reset also empties the lane FIFOs, so the frame then on its
       way to the lanes is cut short and its remaining blocks never leave.
       The words of both frames are lost without a count. No
       frame starts during the reset. The first frame after release
       starts with its overhead blocks, takes the frame number after that of
       the last frame begun before the reset, and carries zero BIP-8. It may
       start in the first cycle the framer sees the release. The gearboxes
       start once every lane FIFO holds two blocks, so each lane's first bit
       is header bit 1 of that frame's overhead block. Until then the lanes
       send zeros and ``atx_clk`` keeps its 1010 pattern.
   * - ``clk_ctx``
     - the first output sample
     - ``line_tx`` leaves reset idle, at nominal ``F`` with its scrambler in
       the all-ones state, so from ``E + 1`` each output sends a few ones and
       then the scrambled zero stream, and no buffer word is read. While the
       reset is held each output is high, or low while a PLL unlock holds its
       ODDRX2F in reset. ``sample_time`` is loaded again through its
       handshake. Each loop that was running waits, sends an idle command
       256 ``clk_core`` cycles after it sees the release, and then starts
       again with its kept ``D`` and ``F`` on its next record, so no buffer
       word leaves before that start.
   * - ``clk_core`` and ``clk_host`` (board reset)
     - a QSPI chip select falling in the first ``clk_host`` cycle after
       ``rst_host_n`` rises
     - The transaction is served. A transaction whose select falls one
       ``clk_host`` cycle (20 ns) or more after ``board_rst_n`` rises is
       always served. One whose select falls earlier is served or ignored
       until ``qspi_cs_n`` rises, without driving. A served access to a
       ``clk_core`` register gives status 1 if it reaches ``host_regs``
       before the fifth ``clk_host`` edge after the later of ``rst_host_n``
       and the core reset's copy, which rises one ``clk_core`` edge after
       ``rst_core_n`` (``doc/interface.rst``, requests that meet), and
       status 0 after it,
       which a transaction at 10 MHz always is.

Sizes and margins
-----------------

Frame
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - frame period
     - 100 blocks x 66 bits / 2,400 Mb/s
     - 2.75 µs (363.64 kHz)
   * - nominal ``Cn``
     - 3.75 M words/s / 363.64 k frames/s
     - 10.3125
   * - ``Cn`` range, both clocks ±100 ppm
     - 10.3125 x (1 ± 2e-4)
     - 10.3104 to 10.3146
   * - client capacity
     - 11 slots x 363.64 k x 64 bits
     - 256 Mb/s, 6.7 % above nominal
   * - core load
     - 100 blocks x 363.64 k / 75 M
     - 48.5 %

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds 2,048 x 64 = 131,072 payload bits, 546 µs at 240 Mb/s. With
the setpoint in the middle, 1,024 words or 273 µs, it absorbs 250 µs of
aggregate delay variation on either side and leaves 23 µs for frame bursts
(a client's blocks arrive up to 11 at a time) and the fill limits of 32 words
(8.5 µs) at each end.

Latency
~~~~~~~

The latency through mapper and demapper, setpoint excluded, is the time from a
bit's capture to its write into the elastic buffer:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst case
   * - word assembly in ``line_rx``
     - 0.27 µs
   * - FIFO crossing and mapper queue (up to 13 words)
     - 3.5 µs
   * - wait for the client's slot in the frame
     - 2.75 µs
   * - transmit lane FIFOs (16 blocks), gearboxes, deskew FIFOs
     - 2.2 µs plus lane skew
   * - deframer and demapper
     - 0.1 µs
   * - total
     - 8.8 µs plus lane skew, limit 10 µs

Group skew
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - output quantization, every bit within ±0.25 UI of its due time, two
       members
     - 2 x 0.25 UI
   * - stamp bias at non-drifting rates, two members
     - 2 x 0.2 UI
   * - stamp noise left after the tracking loop, two members
     - 2 x 0.3 UI
   * - spread of the time bus copy routing and clock insertion between links
     - 0.2 UI (0.83 ns)
   * - total
     - 1.7 UI, limit 2 UI

Loop gains
~~~~~~~~~~

The gains come from ``model/loop_model.py``; its output is recorded in
``doc/loop_model.rst``.
