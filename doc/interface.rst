Card interface
==============

This is what a board designer and a host driver see of the image: the
top-level ports of ``fh_top``, the QSPI host protocol and the register map.
Balls and banks are listed in ``doc/pin_plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Bank
     - Clock
     - Meaning
   * - ``clk_core_in``
     - in
     - LVCMOS33
     - 0
     -
     - 75 MHz router reference, PCLKT0_0
   * - ``clk_host_in``
     - in
     - LVCMOS33
     - 1
     -
     - 50 MHz board oscillator, PCLKT1_0
   * - ``board_rst_n``
     - in
     - LVCMOS33
     - 1
     - async
     - board reset, low active
   * - ``rx_clk[7:0]``
     - in
     - LVDS
     - 2, 3, 6, 7
     -
     - forwarded 120 MHz clock of each radio unit, on a PCLK pin
   * - ``rx_data[7:0]``
     - in
     - LVDS
     - 2, 3, 6, 7
     - ``rx_clk[i]``, DDR
     - 240 Mb/s client stream
   * - ``tx_data[7:0]``
     - out
     - LVDS
     - 6
     - ``clk_ctx``, 480 MS/s
     - rebuilt client stream, scrambled NRZ, no forwarded clock
   * - ``arx_clk``
     - in
     - LVDS
     - 3
     -
     - aggregate receive forwarded clock, 240 MHz, LRC_GPLL0T_IN
   * - ``arx_data[4:0]``
     - in
     - LVDS
     - 3
     - ``arx_clk``, DDR
     - aggregate receive lanes, 480 Mb/s
   * - ``atx_clk``
     - out
     - LVDS
     - 3
     -
     - aggregate transmit forwarded clock, 240 MHz, edge-aligned with the data
   * - ``atx_data[4:0]``
     - out
     - LVDS
     - 3
     - ``atx_clk``, DDR
     - aggregate transmit lanes, 480 Mb/s
   * - ``qspi_sck``
     - in
     - LVCMOS33
     - 0
     -
     - host port clock, 10 MHz at most, SPI mode 0
   * - ``qspi_cs_n``
     - in
     - LVCMOS33
     - 0
     -
     - host port select
   * - ``qspi_io[3:0]``
     - inout
     - LVCMOS33
     - 0
     - ``qspi_sck``
     - host port data
   * - ``host_irq_n``
     - out
     - LVCMOS33
     - 0
     - ``clk_host``
     - interrupt, low while an unmasked alarm is latched
   * - ``reload_n``
     - out
     - LVCMOS33
     - 1
     - ``clk_host``
     - pulled low to drive PROGRAMN and reload the configuration
   * - ``flash_cs_n``
     - out
     - LVCMOS33
     - 8
     - ``clk_host``
     - configuration flash select; its clock goes out through USRMCLK
   * - ``flash_io[3:0]``
     - inout
     - LVCMOS33
     - 8
     - ``clk_host``
     - configuration flash data

QSPI host protocol
------------------

The host port is a QSPI target in SPI mode 0: ``qspi_sck`` idles low, the
target samples on the rising edge and the host changes data on the falling
edge. Every phase uses all four data lines, ``qspi_io[3]`` carrying the most
significant bit of each nibble, most significant nibble first. One
transaction is framed by ``qspi_cs_n`` low. ``qspi_sck`` runs at 10 MHz at
most, because ``clk_host`` oversamples it.

.. list-table:: Transactions
   :header-rows: 1

   * - Transaction
     - Command
     - Phases after the command (SCK cycles)
   * - register write
     - 0x02
     - address 16 bits (4), data 32 bits (8), dummy (10), status (2)
   * - register read
     - 0x0B
     - address 16 bits (4), dummy (10), status (2), data 32 bits (8)

The command takes 2 cycles, so both transactions are 26 cycles long. We
number the cycles by their rising edges, cycle 0 being the first rising edge
after ``qspi_cs_n`` falls. The nibble of cycle ``n`` is the one on the lines
at that rising edge.

.. list-table:: Cycles of one transaction
   :header-rows: 1

   * - Cycles (write)
     - Cycles (read)
     - Driven by
     - Content
   * - 0, 1
     - 0, 1
     - host
     - command, 0x0 then 0x2 (write) or 0x0 then 0xB (read)
   * - 2 to 5
     - 2 to 5
     - host
     - address bits 15:12 first
   * - 6 to 13
     - none
     - host
     - write data, bits 31:28 first
   * - 14 to 23
     - 6 to 15
     - nobody, then the target from the last one
     - dummy
   * - 24, 25
     - 16, 17
     - target
     - status byte, 0xA then the code
   * - none
     - 18 to 25
     - target
     - read data, bits 31:28 first

The register access is issued when its last input nibble has been sampled
(cycle 5 of a read, cycle 13 of a write). The target drives ``qspi_io`` from
the rising edge of the last dummy cycle (cycle 15 of a read, 23 of a write)
until it sees ``qspi_cs_n`` high, so the host must have released the lines
by that rising edge. Rising edges after cycle 25 are ignored and the last
nibble stays on the lines. A command other than 0x02 or 0x0B is ignored up
to the end of its transaction and the target never drives. The status byte
is ``0xA0`` plus a code:

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - unit in reset, nothing changed and read data is zero
   * - 2
     - no register at that address, nothing changed and read data is zero
   * - 3
     - not complete within the dummy cycles, read data is zero

Status 3 does not occur while ``clk_core`` runs and ``qspi_sck`` is within
its limit. If it does occur, the access may still complete later in
``clk_core``. Until it has, every further access to a ``clk_core`` register
completes at once with status 3 and is not issued, while ID, VERSION and the
image control registers answer as usual.

Host port timing
~~~~~~~~~~~~~~~~

``qspi_sck``, ``qspi_cs_n`` and ``qspi_io`` pass through one two-flop
synchronizer in ``clk_host`` (20 ns), so their relative timing is kept. An
edge at the pin appears at the synchronizer output 20 to 40 ns later and is
acted on in the following cycle, so a registered output changes 40 to 60 ns
after the pin edge, plus the output delay. Each level of ``qspi_sck`` must
therefore last at least 40 ns, and ``qspi_io`` must be stable from 25 ns
before to 25 ns after each rising edge that the target samples.

The host samples target data on the rising edge that ends a cycle, 50 ns
after the falling edge at 10 MHz. Data launched from the detected falling
edge would change 40 to 60 ns after it and miss that sample. The target
therefore launches each nibble from the detected rising edge one cycle
earlier. With an assumed output delay of 8 ns, the nibble for cycle ``n``
appears 40 to 68 ns after the rising edge of cycle ``n-1``, which leaves
32 ns of setup at the host at 10 MHz and keeps the previous nibble valid for
40 ns after the host samples it.

The access has until the target launches the status code, which it does on
the detected rising edge of the first status cycle. That is 11 SCK cycles
after the last input nibble, 1,100 ns at 10 MHz. The round trip is made of
the detection (60 ns at most), ``host_regs`` and the request handshake (2
``clk_host`` cycles), the synchronizer, three pipeline stages and the
response launch in ``clk_core`` (7 cycles, 93 ns), and the response
synchronizer, acknowledge and capture in ``host_port`` (5 ``clk_host``
cycles). A read of the record window or of a counter other than ``LOOP_DROPS``
comes from block RAM
and takes up to 5 ``clk_core`` cycles more. That comes to under 360 ns, so
the round trip uses under a third of the dummy time.

.. list-table:: Host port timing at 10 MHz
   :header-rows: 1

   * - Figure
     - Value
   * - edge detection, pin to registered output
     - 40 to 60 ns
   * - read nibble valid after the rising edge of the cycle before
     - 68 ns at most (output delay of 8 ns assumed)
   * - setup at the host
     - 32 ns less board delay and host setup
   * - hold at the host
     - 40 ns
   * - register round trip, last input edge to response in ``host_port``
     - 360 ns at most
   * - time allowed for the round trip
     - 1,100 ns
   * - ``qspi_cs_n`` low before the first rising edge, high after the last
     - 50 ns each
   * - ``qspi_cs_n`` high between transactions
     - 100 ns, in which the target releases ``qspi_io`` within 68 ns

Register map
------------

Registers are 32 bits at byte addresses that are multiples of 4. An address
that is not a multiple of 4 or names no register gives status 2. RW
registers read back what was written to their listed bits. Bits that are not
listed read as zero and ignore writes. A write to an RO register changes
nothing and completes with status 0. W1C bits are cleared by writing a one. Counters are 16 bits, saturate at 0xFFFF and are
cleared by a write of any value. A link's registers are at
``0x0100 + 0x40 * i``.

ID and VERSION answer in ``clk_host`` and the image control registers in
``clk_host`` too. Every other register is held in ``clk_core``, so it reads
as status 1 while ``clk_core`` is in reset and returns to its reset value
when that reset ends. The reset values of ``LOOP_GAINS`` and ``LOOP_ACQ``
are parameters of ``host_regs``, set to the values that ``doc/loop_model.rst``
derives (acquisition KP 12 and KI 6 for 255 updates, tracking KP 8 and KI 0).

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x464D_4331
     - card identifier
   * - 0x0004
     - ``VERSION``
     - RO
     - 0x0001_0005
     - image version
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - 0 aggregate transmit enable, 1 aggregate receive enable
   * - 0x000C
     - ``STATUS``
     - RO
     -
     - 0 transmit PLL lock, 1 receive PLL lock, 2 client transmit PLL lock,
       3 aggregate up, 8:4 lane block lock, 13:9 lane frame lock,
       14 ``sample_time`` loaded
   * - 0x0010
     - ``LOOP_GAINS``
     - RW
     - 0x0008_060C
     - 4:0 acquisition KP, 12:8 acquisition KI, 20:16 tracking KP,
       28:24 tracking KI
   * - 0x0014
     - ``LOOP_ACQ``
     - RW
     - 0x0000_00FF
     - 7:0 acquisition updates
   * - 0x0018
     - ``CRC_ERRORS``
     - counter
     - 0
     - frames with a failed overhead CRC
   * - 0x001C
     - ``BIP_ERRORS``
     - counter
     - 0
     - lane BIP-8 mismatches, all lanes
   * - 0x0020
     - ``ALARM_SUMMARY``
     - RO
     - 0
     - 7:0 one bit per link, set while any of its ``ALARMS`` bits is set
       whose ``ALARM_MASK`` bit is set, 8 the same for ``AGG_ALARMS`` and
       ``AGG_ALARM_MASK``
   * - 0x0024
     - ``IRQ_MASK``
     - RW
     - 0
     - 8:0 enables ``host_irq_n`` for the bits of ``ALARM_SUMMARY``
   * - 0x0028
     - ``AGG_ALARMS``
     - W1C
     - 0
     - latched alarms: 0 aggregate lost, 1 transmit PLL lost lock,
       2 receive PLL lost lock, 3 client transmit PLL lost lock,
       4 aggregate forwarded clock absent, 5 phase search failed,
       6 severely errored second, 7 interval ended
   * - 0x002C
     - ``AGG_ALARM_MASK``
     - RW
     - 0x0000_007F
     - 7:0 enables each bit of ``AGG_ALARMS`` into ``ALARM_SUMMARY`` bit 8
   * - 0x0030
     - ``PHASE_CONTROL``
     - RW
     - 0x0000_0000
     - 1 host override, 2 start a search (reads as zero, ignored while a
       search runs or bit 1 is set), 12:8 override position, 0 to 23
   * - 0x0034
     - ``PHASE_STATUS``
     - RO
     - 0
     - 4:0 current position, 5 search running, 6 last search found a window,
       7 a search has completed since reset, 19:8 pass map of the last search
       (bit ``8 + k`` for the ``k``-th position tried), 28:24 centre chosen
   * - 0x0038
     - ``PHASE_TIMING``
     - RW
     - 0x03E8_0100
     - 15:0 dwell per position in µs (below 64 acts as 64, above 1,024 as
       1,024), 31:16 retry wait in µs
   * - 0x003C
     - ``DOMAIN_RESET``
     - W1S
     - 0
     - a one written holds a domain's reset for 64 ``clk_core`` cycles and
       a zero does nothing:
       0 ``clk_arx``, 1 ``clk_atx``, 2 ``clk_ctx``, 15:8 ``clk_rx[7:0]``.
       Each bit reads as one while its domain is in reset for any cause.
   * - 0x0040
     - ``PM_TICK``
     - RW
     - 0x0478_68C0
     - 26:0 ``clk_core`` cycles per second of the performance monitor
       (below 1,024 acts as 1,024, above 75,000,000 as 75,000,000). A
       write applies to the running second, which keeps the cycles it has
       counted and ends at once if it has passed the new value, as the
       specification's performance monitoring section gives it
   * - 0x0044
     - ``PM_INTERVAL``
     - RW
     - 0x0000_0384
     - 9:0 seconds per interval, 1 to 900 (0 acts as 1, above 900 as
       900). A write applies to the running interval in the same way
   * - 0x0048
     - ``PM_SES_THRESHOLD``
     - RW
     - 0x0001_AA23
     - 18:0 failed frames that make a second severely errored
   * - 0x004C
     - ``PM_READ_AGE``
     - RW
     - 0
     - 4:0 age of the record read through the window, 0 to 23 (above 23
       reads zeros)
   * - 0x0050
     - ``PM_STATUS``
     - RO
     - 0
     - 15:0 intervals completed since reset, wrapping, 20:16 records of age
       1 and above that hold a completed interval, at most 23
   * - 0x0054
     - ``PM_SLOPE``
     - RW
     - 0x012C_0008
     - 7:0 window in seconds (0 acts as 1), 31:16 limit in words
   * - 0x1000 to 0x13FC
     - ``PM_RECORD``
     - RO
     -
     - word ``(address - 0x1000) / 4`` of the record at ``PM_READ_AGE``,
       laid out as in the specification's performance monitoring section

.. list-table:: Link registers, offset from the link base
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``LINK_CTRL``
     - RW
     - 0x0000_4000
     - 0 enable, 3:2 loopback (0 none, 1 card, 2 network, 3 acts as 0,
       always 0 in an image built without the loopbacks),
       5:4 group (0 not grouped), 8 ``D`` from ``D_VALUE``,
       15:12 centering window, log2 of records, taken when a centering
       average starts
   * - 0x04
     - ``SETPOINT``
     - RW
     - 0x0000_0400
     - 11:0 buffer setpoint in words
   * - 0x08
     - ``D_VALUE``
     - RW
     - 0
     - playout delay in tu, used when ``LINK_CTRL`` bit 8 is set
   * - 0x0C
     - ``LINK_STATUS``
     - RO
     -
     - 0 loss of signal, 1 write side aligned, 2 card loopback in effect,
       3 network loopback selected (the loop FIFO feeds the aggregate only
       while bit 0 of ``LINK_CTRL`` is set), 6:4 loop mode, 31:16 fill
   * - 0x10
     - ``FREQ``
     - RO
     -
     - NCO word ``F``
   * - 0x14
     - ``PHASE_ERROR``
     - RO
     -
     - last ``e`` in tu, signed
   * - 0x18
     - ``D_ACTIVE``
     - RO
     -
     - ``D`` in use
   * - 0x1C
     - ``ALARMS``
     - W1C
     - 0
     - latched alarms: 0 loss of signal, 1 FIFO overflow, 2 holdover,
       3 re-center, 4 underrun, 5 sequence slip, 6 header error, 7 group,
       8 fill slope, 9 loop FIFO drop
   * - 0x20
     - ``UNDERRUNS``
     - counter
     - 0
     -
   * - 0x24
     - ``SEQ_SLIPS``
     - counter
     - 0
     -
   * - 0x28
     - ``HEADER_ERRORS``
     - counter
     - 0
     -
   * - 0x2C
     - ``OVERFLOWS``
     - counter
     - 0
     -
   * - 0x30
     - ``ALARM_MASK``
     - RW
     - 0x0000_03FF
     - 9:0 enables each bit of ``ALARMS`` into ``ALARM_SUMMARY``
   * - 0x34
     - ``RX_DELAY``
     - RW
     - 0
     - 6:0 taps added to ``fh_top``'s ``RX_DELAY_PRESET`` (RW), the DELAYF
       then holds ``(RX_DELAY_PRESET + RX_DELAY[6:0]) mod 128`` taps;
       14:8 taps applied (RO), 15 moving (RO)
   * - 0x38
     - ``LOOP_STATUS``
     - RO
     - 0
     - 9:0 loop FIFO fill in words (zero unless in network loopback)
   * - 0x3C
     - ``LOOP_DROPS``
     - counter
     - 0
     - words dropped by the loop FIFO (full, or emptied on a sequence jump)

Loop modes in ``LINK_STATUS`` are 0 disabled, 1 centering, 2 start,
3 acquisition, 4 tracking and 5 holdover.

The loopback field takes effect in the ``clk_core`` cycle after the write.
``LINK_STATUS`` bits 2 and 3 show the mode in use, which follows the field
at once except that card loopback is shown from the end of its 64-cycle
restart. A link in card loopback reads its group and ``D`` source fields as
written but runs ungrouped, centering its own ``D``. The specification's
loopback section gives what each side sees and the outcome of every mode
change.

.. list-table:: Pattern registers of link ``i``, at ``0x0080 + 0x10 * i``
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0
     - ``PATTERN_CTRL``
     - RW
     - 0
     - 0 generator on, 1 generator sequence, 4 checker sequence (0 PRBS-31,
       1 PRBS-7), 8 insert one error and 9 snapshot (a one starts the
       action, a zero does nothing, both read as zero)
   * - 0x4
     - ``PATTERN_STATUS``
     - RO
     - 0
     - 0 checker in lock, 1 a block of 32 or more errors (loss of lock)
       in the snapshot interval
   * - 0x8
     - ``PATTERN_ERRORS``
     - RO
     - 0
     - 15:0 bit errors of the blocks in the snapshot interval, saturating
       at 0xFFFF
   * - 0xC
     - ``PATTERN_BITS``
     - RO
     - 0
     - bits checked in lock in the snapshot interval, 128 per block,
       saturating at 0xFFFF_FFFF

The pattern registers answer as the link registers do, in ``clk_core``.
``PATTERN_STATUS`` bit 0 is the checker's lock state two to three
``clk_core`` cycles late. Bit 1, ``PATTERN_ERRORS`` and ``PATTERN_BITS``
change only at a snapshot, as the specification's test pattern section
gives it. The write that asks for a snapshot completes after the copy, so a
read that follows it returns the new snapshot. A write of bits 8 and 9
together with other bits applies the other bits in the same cycle.

Two snapshot requests reach the count engine at least 110 ``clk_core``
cycles apart, where the engine needs nine (``LINKS + 1``, 120 ns). A
snapshot is asked for only by a register write, and the shortest write that
is issued has 14 SCK cycles, because the access is issued at cycle 13 and
the host may raise ``qspi_cs_n`` right after it. From the issue of one write
to the issue of the next there are at least 50 ns to ``qspi_cs_n`` high,
100 ns high, 50 ns to the next first rising edge and 13 SCK periods to its
cycle 13, which is 1,500 ns at 10 MHz. The path from the pins to the engine
is a fixed number of ``clk_host`` and ``clk_core`` cycles except at its two
synchronizers, where it can vary by one ``clk_host`` cycle (20 ns) at the
pins and by one ``clk_core`` cycle (13.3 ns) at the request crossing. The
requests therefore reach the engine at least 1,467 ns apart, which is 110
cycles at 75 MHz. A host that broke the SCK limit would still not bring two
requests within nine cycles, because a write that comes while an earlier
access is in flight is answered with status 3 and not issued, and a snapshot
write stays in flight until its copy is made and its answer is back in
``clk_host``.

Alarms and counters
~~~~~~~~~~~~~~~~~~~

An alarm bit is set in every ``clk_core`` cycle in which its event pulse is
high, or, for loss of signal and the aggregate forwarded clock, while the
clock is absent. A PLL's alarm is set when its lock falls after it was
locked, the phase search alarm when a search ends without a window, the
severely errored second alarm at the end of such a second, and the
interval-ended alarm when a completed record becomes age 1. It stays set
until the host clears it with a W1C write. ``host_irq_n`` is low while any
bit of ``ALARM_SUMMARY`` is set whose ``IRQ_MASK`` bit is set. It follows a
change of the summary within 3 ``clk_core`` and 3 ``clk_host`` cycles.
Counters count the same event pulses (``BIP_ERRORS`` adds one per failing
lane). Events are registered once on entry, so an alarm or counter shows an
event two ``clk_core`` cycles after its pulse.

Image control registers
~~~~~~~~~~~~~~~~~~~~~~~

These registers are at ``0x0800`` plus the offset. They live in ``clk_host``
and answer even while ``clk_core`` is in reset. An offset in ``0x0800`` to
``0x08FF`` that is not listed gives status 2.

.. list-table:: Image control registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``IMG_COMMAND``
     - RW
     - 0
     - 3:0 command code, a write starts the command; reads the code of the
       last command written while idle, whether it ran or was refused by
       its checks
   * - 0x04
     - ``IMG_STATUS``
     - RO
     - 0
     - 0 busy, 1 update slot verified, 2 refused while busy, 3 golden slot
       verified, 7:4 result of the last command, 11:8 the code of the last
       command written while idle, whether it ran or was refused by its
       checks
   * - 0x08
     - ``IMG_ADDRESS``
     - RW
     - 0
     - 23:0 flash byte address, or the boot target of WRITE_BOOT_POINTER
   * - 0x0C
     - ``IMG_LENGTH``
     - RW
     - 0
     - 24:0 length in bytes
   * - 0x10
     - ``IMG_EXPECTED_CRC``
     - RW
     - 0
     - CRC-32 that the next CRC command must match
   * - 0x14
     - ``IMG_CRC``
     - RO
     - 0
     - CRC-32 of the last CRC command
   * - 0x18
     - ``IMG_BUFFER_INDEX``
     - RW
     - 0
     - 5:0 word index into the page buffer
   * - 0x1C
     - ``IMG_BUFFER_DATA``
     - RW
     - none
     - page buffer word at ``IMG_BUFFER_INDEX``, which then steps by one
       (63 wraps to 0) after every read or write

The page buffer holds 256 bytes as 64 words in one block RAM. Word ``w``
holds bytes ``4w`` to ``4w+3`` of the page, byte ``4w`` in bits 31:24, and
byte ``k`` of the page belongs at flash address ``IMG_ADDRESS + k``. For
example, after a READ of 6 bytes from 0x400000, word 0 holds the bytes at
0x400000 to 0x400003 and word 1 holds those at 0x400004 and 0x400005 in bits
31:16, with bits 15:0 zero.

Configuration flash and image update
------------------------------------

The configuration flash is a 128 Mbit SPI NOR device with 64 KB sectors,
256-byte pages and 3-byte addresses, on bank 8. After configuration,
``image_ctrl`` drives its clock through USRMCLK. It uses single-bit SPI in
mode 0: ``flash_io[0]`` carries data to the flash, ``flash_io[1]`` data from
it, ``flash_io[2]`` (WP#) is driven low and ``flash_io[3]`` (HOLD#) high.
The flash clock is ``clk_host`` divided by 4, 12.5 MHz. Every bit drives
``flash_io[0]`` when the clock falls and samples ``flash_io[1]`` 20 ns after
it rises, bytes most significant bit first. ``flash_cs_n`` falls at least
60 ns before the first rising clock edge and stays high for 160 ns between
transactions.

Flash layout
~~~~~~~~~~~~

The flash holds two complete images, the golden one that never changes in
the field and the update slot, plus a boot pointer at address 0 and a golden
jump at the top. ``make flash`` builds the whole 16 MB image from the
committed seed's routed configuration, as it is written at manufacture.

.. list-table:: Flash layout
   :header-rows: 1

   * - Region
     - Addresses
     - Contents
     - Written by
   * - boot pointer
     - 0x000000 to 0x00FFFF (sector 0)
     - jump to the image to load, golden or update (the first 256 bytes)
     - WRITE_BOOT_POINTER only
   * - golden
     - 0x010000 to 0x3FFFFF
     - golden bitstream, with the update slot as its boot address
     - never
   * - update
     - 0x400000 to 0x7FFFFF
     - update bitstream, with no boot address
     - ERASE and PROGRAM
   * - unused
     - 0x800000 to 0xFEFFFF
     - blank
     - never
   * - golden jump
     - 0xFF0000 to 0xFFFFFF
     - jump to the golden image (the last 256 bytes)
     - never

The slots are sized for the largest bitstream the device can have, which is
an uncompressed one with every block RAM initialized. Its 13,294 frames of
1,136 bits take 145 bytes each with their CRC and dummy byte, 1,927,630
bytes in all. The header and commands add 99 bytes with the options below,
and each of the 208 block RAMs adds 2,318 bytes, so that bitstream is
2,409,873 bytes, 58 % of the golden slot (4,128,768 bytes). The card's own bitstream is compressed and much
smaller. For the committed seed of the release run at 20ab2f1, ``make
flash`` gives a golden bitstream of 1,471,964 bytes and an update bitstream
of 1,471,963 bytes.

.. list-table:: Slot sizes
   :header-rows: 1

   * - Bitstream
     - Bytes
     - Golden slot used
     - Update slot used
   * - largest of the device, uncompressed, 208 block RAMs
     - 2,409,873
     - 58.4 %
     - 57.5 %
   * - committed seed at 20ab2f1, compressed
     - 1,471,964
     - 35.7 %
     - 35.1 %

Booting
~~~~~~~

The device boots through the ECP5 dual boot and multiple boot schemes
(Lattice, *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and
Multiple Boot Feature*, the sections on the ECP5 dual boot and multiple boot
modes, and *ECP5 and ECP5-5G sysCONFIG Usage Guide*, the section on master
SPI configuration). At power-up, and on PROGRAMN while the running image has
no boot address, the device reads from address 0. There it finds the boot
pointer and goes on reading at the slot it names. If that load fails,
because sector 0 is blank or half written or the image has a bad preamble
or CRC, the device reads the golden jump in the last 256 bytes of the flash
and loads the golden image.

The golden bitstream is packed with the update slot as its boot address.
While the golden image runs, a RELOAD therefore loads the update slot
directly, whatever the boot pointer says, and a broken update falls back to
the golden image as above. This lets the host try a new update from the
golden image before it moves the boot pointer, since the next power-up still
follows the pointer. The update bitstream has no boot address, so a RELOAD
from it follows the boot pointer. An update image must be packed the same
way (``update.bit`` of ``make flash``). One packed with a boot address would
make every RELOAD from it go to that address.

The fallback and the boot address are silicon behaviour. They cannot be
simulated here, and the testbench's flash model does not model
configuration, so they rest on the documents cited above and on the Trellis
tools, and have not been tried on a device. The tests cover the engine's
side. A slot whose CRC fails is never named by a new boot pointer (the
``image``, ``image_pointer`` and ``image_fallback`` cases). Sector 0 holds
the jump page to the slot byte for byte whatever the page buffer holds, and
the buffer keeps its content (``boot_page`` and ``boot_page_buffer``). The
layout holds the largest bitstream (``make flash-layout-check``).

The golden image, the golden jump and the unused region are protected in
hardware, because the engine accepts ERASE and PROGRAM only for addresses
inside the update region and writes sector 0 only through
WRITE_BOOT_POINTER. The engine never sends a write status register command,
so block protection set in the flash at manufacture stays as it was.

Jump command
~~~~~~~~~~~~

``ecppack --bootaddr`` writes no jump command. We packed one small
configuration with and without the option, and the two bitstreams differ
in three places only:

.. list-table:: What ``--bootaddr`` changes in a bitstream
   :header-rows: 1

   * - Place
     - Without
     - With ``--bootaddr 0x400000``
   * - control register 0 (command 0x22)
     - 0x4000_0000
     - 0x4010_0000, bit 20 enables the boot address
   * - configuration bits of tile ``EFB1_PICB1`` (word ``BOOTADDR``)
     - 0x00
     - 0x40, address bits 23:16, so the address must be a multiple of 64 KB
   * - CRC of the frame that holds those bits
     - as packed
     - changed to match

The jump itself is what ``ecpmulti`` of the same tools writes at the top of
the flash when it is given a golden image. It is a short bitstream of its
own: a preamble, control register 0 cleared, and the JUMP command (0x7E)
carrying the SPI read opcode and the address to continue at. The boot
pointer and the golden jump are both 256-byte pages of this form, with 0xFF
everywhere else:

.. list-table:: Jump page
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 15
     - 0xFF
   * - 16 to 19
     - preamble, 0xFF 0xFF 0xBD 0xB3
   * - 20 to 23
     - 0xFF
   * - 24 to 31
     - 0x22 0x00 0x00 0x00 then control register 0, 0x0000_0000
   * - 32 to 35
     - 0x7E 0x00 0x00 0x00, JUMP
   * - 36
     - 0x03, the SPI read opcode
   * - 37 to 39
     - target address, bits 23:16 first
   * - 40 to 255
     - 0xFF

For example, the boot pointer to the update slot has 0x40 0x00 0x00 in
bytes 37 to 39. ``make flash-layout-check`` compares this page byte for
byte with the one ``ecpmulti`` writes.

WRITE_BOOT_POINTER builds this page itself from ``IMG_ADDRESS`` and
programs it to address 0, so the boot pointer names the start of a slot
whose CRC passed and nothing else. The command neither reads nor writes the
page buffer. Its 64 words and ``IMG_BUFFER_INDEX`` hold the same values
after the command as before it, whether it completes or is refused, and the
buffer's content has no effect on what is programmed. The page does not
depend on the image in the slot. ``make flash`` also writes both pages
(``boot_pointer_golden.bin`` and ``boot_pointer_update.bin``), so that a
READ of 256 bytes from address 0 can be compared with them on the bench.

Bitstream options
~~~~~~~~~~~~~~~~~

Both slots are packed from the same routed configuration with these
options:

.. list-table:: Packing options
   :header-rows: 1

   * - Option
     - Value
     - Reason
   * - ``--compress``
     -
     - the card's bitstream shrinks to 1.43 MB and loads in less time
   * - ``--usercode``
     - 0x0001_0005
     - the release number, the same word as ``VERSION`` (major 1 in bits
       31:16, minor 5 in bits 15:0), so that the loaded release can be
       read over JTAG without the host port. The flow reads it from
       ``host_regs``, so the two cannot differ.
   * - ``--spimode``
     - ``dual-spi``
     - dual output reads need no setting in the flash. Quad reads would
       need the flash's quad enable bit, which most SPI NOR devices tie to
       giving up the WP# and HOLD# pins that the engine drives.
   * - ``--freq``
     - 38.8 MHz
     - the master clock comes from the device's internal oscillator, whose
       tolerance is wide, and the flash part is not fixed beyond its size.
       The next step, 62 MHz, leaves no margin for either. The card loads
       in about 0.15 s (1.43 MB over two lines at 38.8 MHz).
   * - ``--bootaddr``
     - 0x400000, golden only
     - a RELOAD from the golden image loads the update slot

The settings sit in each bitstream's header. The jump pages carry none of
them, like those ``ecpmulti`` writes.

``make flash`` writes ``layout.txt`` next to the image, with the length and
CRC-32 of each slot's bitstream. The host needs the golden image's length
and CRC-32 to return to it, so they are recorded with the image at
manufacture.

Commands
~~~~~~~~

A command is started by writing its code to ``IMG_COMMAND`` while
``IMG_STATUS`` bit 0 is clear. It takes ``IMG_ADDRESS``, ``IMG_LENGTH`` and
``IMG_EXPECTED_CRC`` as they are at that write. A command that fails its
checks completes at once with its result and changes nothing.

.. list-table:: Image commands
   :header-rows: 1

   * - Code
     - Command
     - Flash transactions
     - Refused when
   * - 1
     - READ, ``IMG_LENGTH`` bytes from ``IMG_ADDRESS`` into the page buffer
       from byte 0
     - READ (0x03)
     - length is 0 or above 256 (result 2)
   * - 2
     - ERASE, the 64 KB sector that holds ``IMG_ADDRESS``
     - WRITE ENABLE (0x06), SECTOR ERASE (0xD8), READ STATUS (0x05) until
       bit 0 clears
     - the sector is outside the update region (result 1)
   * - 3
     - PROGRAM, the 256 bytes of the page buffer to the page at
       ``IMG_ADDRESS``
     - WRITE ENABLE, PAGE PROGRAM (0x02), READ STATUS until bit 0 clears
     - the address is not a multiple of 256 (result 2), or the page is
       outside the update region (result 1), checked in that order
   * - 4
     - CRC, CRC-32 of ``IMG_LENGTH`` bytes from ``IMG_ADDRESS`` into
       ``IMG_CRC``
     - READ
     - length is 0 or the range passes 0xFFFFFF (result 2)
   * - 5
     - WRITE_BOOT_POINTER to the slot at ``IMG_ADDRESS``, erase sector 0 and
       program the jump page to that slot at address 0, leaving the page
       buffer unchanged
     - WRITE ENABLE, SECTOR ERASE, READ STATUS, WRITE ENABLE, PAGE PROGRAM,
       READ STATUS
     - the address is not the start of a slot (result 6), or that slot is
       not verified (result 3)
   * - 6
     - RELOAD, ``reload_n`` low for 64 ``clk_host`` cycles (1.28 µs)
     - none
     - never, except while busy

The CRC is CRC-32 as in IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the bytes in address order. The
CRC of the nine ASCII bytes "123456789" is 0xCBF43926.

.. list-table:: Image command results
   :header-rows: 1

   * - Result
     - Meaning
   * - 0
     - done
   * - 1
     - refused, the range touches a protected region
   * - 2
     - refused, bad argument or unknown command code
   * - 3
     - refused, the slot at ``IMG_ADDRESS`` is not verified
   * - 4
     - CRC done, but it differs from ``IMG_EXPECTED_CRC``
   * - 5
     - the flash stayed busy for 5 s (250,000,000 ``clk_host`` cycles)
       after an erase or program
   * - 6
     - refused, ``IMG_ADDRESS`` is not the start of a slot

Verified slots
~~~~~~~~~~~~~~

The flash holds two image slots, and the engine keeps a verified flag for
each. WRITE_BOOT_POINTER is only accepted for the start of a slot whose flag
is set, that is, for an image whose CRC the host has checked since the slot
was last written.

.. list-table:: Image slots
   :header-rows: 1

   * - Slot
     - Start
     - Region
     - Longest CRC that checks it
     - Flag
   * - golden
     - 0x010000
     - 0x010000 to 0x3FFFFF
     - 0x3F0000 bytes
     - ``IMG_STATUS`` bit 3
   * - update
     - 0x400000
     - 0x400000 to 0x7FFFFF
     - 0x400000 bytes
     - ``IMG_STATUS`` bit 1

A CRC command checks a slot when ``IMG_ADDRESS`` is the slot's start and
``IMG_LENGTH`` is at most the slot's size, so that the last byte read lies
inside the slot. Such a command clears the slot's flag when it is accepted
and sets it when it completes with result 0. With result 4 the flag stays
clear, so the latest check of a slot always decides. Any other CRC command
leaves both flags as they are. For example, a CRC from 0x400100, or one from
0x400000 of 0x400001 bytes, changes neither flag.

An accepted ERASE or PROGRAM clears the update slot's flag at once, before
the flash is touched. Both are only accepted inside the update region, so
the engine never clears the golden flag this way, and a refused ERASE or
PROGRAM changes neither flag. READ, WRITE_BOOT_POINTER and RELOAD leave the
flags alone. A ``clk_host`` reset clears both flags, the golden one too,
because the engine cannot know what was done to the flash while it was in
reset. After every reset the host runs the CRC again before it can write a
boot pointer.

WRITE_BOOT_POINTER takes ``IMG_ADDRESS`` as its target and checks it in this
order:

#. The target must be 0x010000 or 0x400000, otherwise the command is refused
   with result 6, whatever the flags.
#. The flag of that slot must be set, otherwise the command is refused with
   result 3.

The golden slot is a valid target, because the way back to the golden image must not
depend on the update slot, which may hold a broken image.

.. list-table:: Boot pointer outcomes
   :header-rows: 1

   * - Before WRITE_BOOT_POINTER
     - ``IMG_ADDRESS``
     - Result
     - Flash
   * - the last CRC that checked the golden slot since the reset ended with
       result 0
     - 0x010000
     - 0
     - sector 0 erased, the jump page to 0x010000 programmed at address 0
   * - no CRC has checked the golden slot since the reset, or the last one
       ended with result 4
     - 0x010000
     - 3
     - unchanged
   * - the last CRC that checked the update slot, after the last accepted
       ERASE or PROGRAM and after the reset, ended with result 0
     - 0x400000
     - 0
     - sector 0 erased, the jump page to 0x400000 programmed at address 0
   * - no CRC has checked the update slot since the last accepted ERASE or
       PROGRAM or the reset, or the last one ended with result 4
     - 0x400000
     - 3
     - unchanged
   * - any
     - any other address, for example 0x400100, 0x010100, 0x000000 or
       0x800000
     - 6
     - unchanged

The page is the one of the jump page table above. For example,
an accepted WRITE_BOOT_POINTER to 0x400000 leaves 0x40 0x00 0x00 in bytes 37
to 39 of the flash and 0xFF in bytes 40 to 65,535 of sector 0.

Updating the image
~~~~~~~~~~~~~~~~~~

An update goes like this:

1. ERASE each sector of the update region that the image needs.
2. For each 256-byte page, fill the page buffer through
   ``IMG_BUFFER_DATA`` and PROGRAM it (pad the last page with 0xFF).
3. Write the image's CRC-32 to ``IMG_EXPECTED_CRC``, set ``IMG_ADDRESS``
   to 0x400000 and ``IMG_LENGTH`` to the image length, and run CRC. The
   flash is read back, so the result covers what was written.
4. With ``IMG_ADDRESS`` still at 0x400000, run WRITE_BOOT_POINTER. The
   page buffer need not be filled for it.
5. Run RELOAD.

An update interrupted before step 4 leaves the old boot pointer in place. An
interruption during step 4 leaves sector 0 blank or half written, and the
device then falls back to the golden image. An ERASE or PROGRAM between
steps 3 and 4 clears the update flag, and step 4 is then refused with
result 3 until the CRC is run again.

To return to the golden image, the host runs a CRC from 0x010000 over the
golden image's length with its CRC-32 in ``IMG_EXPECTED_CRC`` and then
runs WRITE_BOOT_POINTER with ``IMG_ADDRESS`` at 0x010000.

Requests that meet
------------------

Where two requests can reach one register, counter or resource at the same
time, the outcome is as follows.

.. list-table:: Outcomes of colliding requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - W1C of an alarm bit and the event that sets it, reaching the alarm in
       the same ``clk_core`` cycle
     - the bit stays set, the event wins
   * - clearing write to a counter and an event, in the same cycle
     - the counter restarts at that cycle's count (1, or up to 5 for
       ``BIP_ERRORS``), so the event is kept
   * - read of a counter or alarm and an event, in the same cycle
     - the read returns the value before the event, and the next read shows
       it
   * - read of a record word or counter and the sweep's write of that word
     - they never share a cycle, because the sweep writes a word the host
       can read only in cycles in which no host read uses the block RAM
   * - ``DOMAIN_RESET`` written with a one while that domain's hold runs
     - the hold restarts and lasts 64 cycles from the new write
   * - events between a counter read and a clearing write
     - they are cleared uncounted; a host that must not lose counts reads
       without clearing and takes differences
   * - W1C of loss of signal while the clock is still absent
     - the bit stays set
   * - a QSPI access to a ``clk_core`` register while an earlier one that
       ended in status 3 is still in flight
     - status 3 at once, not issued
   * - a write to a ``clk_core`` register while ``clk_core`` is in reset
     - status 1, nothing changed
   * - an access in the first ``clk_host`` cycles after the ``clk_core``
       reset ends
     - status 1 up to the fifth ``clk_host`` edge after the release (of the
       core reset's copy, one ``clk_core`` edge after ``rst_core_n``), when
       the crossing is out of reset, and status 0 after it
   * - ``clk_core`` reset while an access is in flight
     - status 1; a write may or may not have been made, but every
       ``clk_core`` register returns to its reset value anyway
   * - ``qspi_cs_n`` raised after the access was issued but before its
       status
     - the access completes and its status is lost
   * - ``clk_host`` reset during a transaction
     - the transaction is abandoned without a status; a write already handed
       to ``clk_core`` takes effect, an earlier one does not
   * - an image command written while another runs
     - refused, not queued: ``IMG_STATUS`` bit 2 is set and the running
       command continues unchanged
   * - WRITE_BOOT_POINTER written during a PROGRAM
     - refused as busy. Written again after the PROGRAM, it is refused with
       result 3 for 0x400000, since the PROGRAM cleared the update flag, and
       follows the golden flag for 0x010000, which the PROGRAM leaves alone
   * - ``clk_host`` reset while an image command runs
     - the engine stops at once with ``flash_cs_n`` high and both flags
       cleared. What the flash does with a cut ERASE or PROGRAM depends on
       the device, so the host repeats the update from step 1, and a cut
       WRITE_BOOT_POINTER leaves sector 0 blank or half written
   * - ``IMG_ADDRESS``, ``IMG_LENGTH`` or ``IMG_EXPECTED_CRC`` written while
       a command runs
     - the running command keeps the values it started with, the next one
       takes the new values
   * - ``IMG_BUFFER_DATA`` access while READ or PROGRAM runs
     - the host access goes first and the engine waits one cycle; a write
       may change what is programmed and a read may see a partly filled
       buffer, so the host waits for busy to clear
   * - ``IMG_BUFFER_DATA`` access while WRITE_BOOT_POINTER runs
     - the access is made as while idle, and the engine may wait one cycle
       before a byte of the page. The jump page is programmed all the same,
       since the command does not take its data from the buffer
