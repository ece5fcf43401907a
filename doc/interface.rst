.. ============================================================================
.. interface.rst : ports, frames, registers and reset behaviour
.. ============================================================================

======================================
Paxton-RFBE Interface Specification
======================================

Paxton-RFBE takes 64x64 tiles of RGB565 pixels on a source-synchronous video
port and sends each tile as an RFB rectangle payload, in Hextile or in ZRLE,
on a byte-wide stream port. An SPI target sets the encoding and the deflate
chain depth, starts memory BIST and reads status and counters. This document
states what is seen at the pins and in the registers, fully enough to verify
the chip from it. The encodings themselves are defined in the Paxton-RFBE
Design Specification, section 3.

1. Pins
=======

The chip has 41 signal pads. Every input uses ``sg13g2_IOPadIn`` and every
output ``sg13g2_IOPadOut16mA``. The signal pins are listed below.

.. table:: Signal pins

   ============== ===== ========= ==================================================
   Pin            Dir   Clock     Function
   ============== ===== ========= ==================================================
   ``clk``        in    --        Core clock, 118 MHz; scan clock in test mode
   ``rst_n``      in    async     Chip reset, active low
   ``vi_clk``     in    --        Video clock, 100 MHz at most, from the source
   ``vi_data``    in    vi_clk    Pixel, RGB565 (red in bits 15:11); scan inputs 3:0
   ``vi_valid``   in    vi_clk    A pixel is transferred at this edge
   ``vi_first``   in    vi_clk    The pixel is the first of a tile
   ``vi_ready``   out   vi_clk    The chip can take pixels (section 3.2)
   ``so_clk``     in    --        Stream clock, 100 MHz at most, from the SoC
   ``so_ready``   in    async     The SoC can take bytes
   ``so_clk_out`` out   --        ``so_clk`` forwarded with the data
   ``so_data``    out   so_clk    Stream byte; scan outputs 3:0 in test mode
   ``so_valid``   out   so_clk    ``so_data`` holds a byte
   ``spi_sclk``   in    --        SPI clock, 25 MHz at most, mode 0
   ``spi_cs_n``   in    async     SPI select, active low
   ``spi_mosi``   in    spi_sclk  SPI data in
   ``spi_miso``   out   spi_sclk  SPI data out
   ``irq``        out   clk       Interrupt, active high, level
   ``test_mode``  in    static    Scan and test mode, 0 in use
   ``scan_en``    in    clk       Scan shift enable, 0 in use
   ============== ===== ========= ==================================================

The pad ring also holds four core supply pairs (``VDD``, ``VSS``) on the north
edge and four pad supply pairs (``IOVDD``, ``IOVSS``), two on the south edge and
one on each of the east and west edges.

1.1 Pad order
-------------

The south edge keeps the bus pin order of the board. From west to east it
carries:

``vi_data[0..7]``, ``vi_clk``, ``vi_data[8..14]``, ``IOVDD``, ``IOVSS``,
``vi_data[15]``, ``vi_valid``, ``vi_first``, ``vi_ready``, ``so_ready``,
``so_clk``, ``so_data[0..3]``, ``so_clk_out``, ``so_data[4..7]``,
``so_valid``, ``IOVDD``, ``IOVSS``.

The north edge carries, from west to east, ``test_mode``, ``VDD``, ``VSS``,
``scan_en``, ``irq``, ``VDD``, ``VSS``, ``rst_n``, ``clk``, ``spi_sclk``,
``VDD``, ``VSS``, ``spi_cs_n``, ``spi_mosi``, ``VDD``, ``VSS``, ``spi_miso``.
The east and west edges each carry one ``IOVDD`` and ``IOVSS`` pair.

1.2 Board timing
----------------

The budgets at the pins follow from the board. They are listed below.

.. table:: Pin timing

   ==================================== ============================================== ==============
   Pins                                 Requirement at the pins                        Reference
   ==================================== ============================================== ==============
   ``vi_data``, ``vi_valid``,           valid from 2.5 ns before to 1.0 ns after       ``vi_clk`` rise
   ``vi_first``                         the edge (input delay 1.0 ns min, 7.5 ns max)
   ``vi_ready``                         valid from 0.5 ns to 7.0 ns after the edge     ``vi_clk`` rise
   ``so_data``, ``so_valid``            within 1.5 ns of the ``so_clk_out`` rising     ``so_clk_out``
                                        edge that launches them, into 10 pF
   ``spi_miso``                         valid 15 ns after the falling edge             ``spi_sclk`` fall
   ``spi_mosi``, ``spi_cs_n``           set up 5 ns before and held 5 ns after         ``spi_sclk`` rise
                                        the rising edge
   ==================================== ============================================== ==============

2. Stream-out Port and Frames
=============================

2.1 Transfer
------------

The SoC supplies ``so_clk``, and the chip returns it on ``so_clk_out``.
``so_data`` and ``so_valid`` change on the rising edge of ``so_clk_out``, so
the SoC samples them on its falling edge. A byte is transferred in each
``so_clk_out`` cycle in which ``so_valid`` is high.

``so_ready`` is asynchronous to every clock. After ``so_ready`` falls at the
pin, the SoC samples at most four more bytes at falling edges of
``so_clk_out``. Once the chip has stopped, it resumes no earlier than the
second ``so_clk`` edge after ``so_ready`` rises. ``so_valid`` is low while the
stream-out path or the encoder pipeline is in reset.

2.2 Frames
----------

Each tile is sent as one frame, in the order in which the tiles were
received. A frame is a four-byte header, the payload in chunks, and an end
byte. The layout is given below.

.. table:: Frame layout

   ============ ============ ===================================================
   Byte         Name         Value
   ============ ============ ===================================================
   0            ``SEQ_HI``   Tile sequence number, bits 15:8
   1            ``SEQ_LO``   Tile sequence number, bits 7:0
   2            ``ENC``      RFB encoding number: 5 for Hextile, 16 for ZRLE
   3            ``FLAGS``    Bit 0: the payload begins a new zlib stream. Bits 7:1 are 0
   4 ...        chunks       A length byte N (1 to 32), then N payload bytes
   last         ``END``      0
   ============ ============ ===================================================

Every chunk holds 32 bytes except the last chunk of a frame, which holds the
remaining 1 to 32. The sequence number is 0 for the first tile after the
encoder pipeline leaves reset and counts every tile taken from a slot,
including tiles that are dropped (section 5), modulo 65,536.

For Hextile the payload is the rectangle's Hextile data, 16 subtiles. For
ZRLE the payload is the tile's zlib data, which ends with a sync flush, so
every ZRLE payload ends on a byte boundary with ``00 00 FF FF``. The RFB
rectangle of a ZRLE tile begins with a four-byte length that the chip cannot
know in advance: the SoC writes it as the sum of the frame's chunk lengths.
The SoC adds the rectangle header (position, size and encoding) itself, since
the tile's position follows from the order of the tiles.

3. Video-in Port
================

3.1 Transfer
------------

A pixel is transferred on each rising edge of ``vi_clk`` at which
``vi_valid`` is high. Pixels of a tile come in raster order, row 0 first, 64
pixels a row, and the first pixel of each tile has ``vi_first`` high. Bits
15:11 hold red, 10:5 green and 4:0 blue. On the stream the chip sends each
pixel as two bytes, bits 7:0 first.

3.2 Flow control
----------------

``vi_ready`` is launched from ``vi_clk``. While it is high the source may send
a pixel at every edge. Once the source sees ``vi_ready`` low at an edge, it
may still transfer pixels at that edge and at up to seven further edges,
eight pixels in all, and then sends no pixel until it sees ``vi_ready`` high.
The chip takes all of these pixels. ``vi_ready`` is low while the video path
or the encoder pipeline is in reset, and during BIST.

The chip holds two tile slots. ``vi_ready`` stays high while the slot being
filled has room, and falls when both slots are full and the video FIFO
reaches its limit. At 100 MHz a tile takes 4,096 video cycles, which is
4,836 core cycles.

3.3 Framing errors
------------------

The outcomes of faulty framing are listed below. Each sets ``IRQ_STATUS``
bit ``FRAME_ERR``.

.. table:: Framing errors

   ================================================= ==========================================
   Case                                              Outcome
   ================================================= ==========================================
   ``vi_first`` before 4,096 pixels of a tile        The partial tile is discarded. The pixel
                                                     starts a new tile
   A pixel without ``vi_first`` while no tile        The pixel is discarded
   is open (after reset or after a whole tile)
   A pixel beyond the eight allowed after            The pixel is discarded and the tile it
   ``vi_ready`` falls                                belongs to is discarded when it ends
   ================================================= ==========================================

A discarded tile takes no sequence number and produces no frame.
``FRAME_ERR`` is set by the fifth rising edge of ``clk`` after the ``vi_clk``
edge that follows the transfer of the faulty pixel, which is within six
core cycles of the transfer at 100 MHz.

4. SPI Target
=============

4.1 Transfer
------------

The target uses SPI mode 0 (data sampled on the rising edge of ``spi_sclk``,
changed on its falling edge), most significant bit first, one access for each
low period of ``spi_cs_n``. The first byte is the command: bit 7 is 1 for a
read and 0 for a write, and bits 6:0 are the register address.

A write follows the command with 32 data bits. It takes effect only if all 40
bits arrive before ``spi_cs_n`` rises, and it reaches the register within
eight core clock cycles after the 40th rising edge. ``spi_cs_n`` may rise half
an ``spi_sclk`` period after the last rising edge.

A read follows the command with eight dummy bits, during which the chip drives
``spi_miso`` low, and then shifts out 32 data bits. The register is sampled
once, during the dummy byte. ``spi_miso`` is low whenever ``spi_cs_n`` is
high. Bits beyond the 40th of a write or the 48th of a read are ignored, and
a transfer cut short has no effect. Reads have no side effects.

4.2 Registers
-------------

Registers are 32 bits wide. Unlisted addresses read as 0 and ignore writes.
The register map is given below.

.. table:: Register map

   ======= ================ ===== ============ ==================================================
   Address Name             Type  Reset        Function
   ======= ================ ===== ============ ==================================================
   0x00    ``ID``           RO    0x52464245   Device identifier
   0x01    ``CTRL``         RW    0x00000006   Encoding, chain depth, soft resets
   0x02    ``CMD``          WO    --           Commands, each bit acts when written as 1. Reads 0
   0x03    ``STATUS``       RO    0x00000000   Pipeline and BIST status
   0x04    ``IRQ_STATUS``   W1C   0x00000000   Interrupt events, cleared by writing 1
   0x05    ``IRQ_ENABLE``   RW    0x00000000   Interrupt enables in bits 1:0, one per event.
                                               Bits 31:2 read 0
   0x06    ``TILE_COUNT``   RO    0x00000000   Tiles released by the encoder
   0x07    ``BUSY_CYCLES``  RO    0x00000000   Core cycles with a tile in the encoder
   0x08    ``STALL_CYCLES`` RO    0x00000000   Busy cycles with the output FIFO full
   ======= ================ ===== ============ ==================================================

The fields of ``CTRL`` are listed below.

.. table:: CTRL fields

   ====== ============ =======================================================
   Bits   Name         Function
   ====== ============ =======================================================
   0      ``ENC``      Encoding of the next tile: 0 Hextile, 1 ZRLE
   3:1    ``DEPTH``    Deflate chain depth less one (1 to 8 candidates)
   4      ``VID_RST``  Holds the video path in reset
   5      ``ENC_RST``  Holds the encoder pipeline in reset
   6      ``SO_RST``   Holds the stream-out path in reset
   31:7   --           Reads 0
   ====== ============ =======================================================

The fields of ``CMD``, ``STATUS`` and ``IRQ_STATUS`` are listed below.

.. table:: CMD, STATUS and IRQ_STATUS fields

   ============== ====== ================== =================================================
   Register       Bits   Name               Function
   ============== ====== ================== =================================================
   ``CMD``        0      ``RESTART``        A new zlib stream begins (section 7)
   ``CMD``        1      ``BIST_START``     Starts BIST on all eight macros (section 6)
   ``STATUS``     0      ``BUSY``           A tile is in the encoder
   ``STATUS``     1      ``BIST_RUN``       BIST is running
   ``STATUS``     2      ``BIST_DONE``      The last BIST run has ended
   ``STATUS``     3      ``BIST_REFUSED``   The last BIST start was refused
   ``STATUS``     4      ``BIST_FAIL``      Any bit of 15:8 is set
   ``STATUS``     15:8   ``BIST_MACRO``     Failing macros: tb0, tb1, tb2, tb3, hist, head,
                                            link0, link1 in bits 8 to 15
   ``IRQ_STATUS`` 0      ``BIST_END``       A BIST run has ended
   ``IRQ_STATUS`` 1      ``FRAME_ERR``      A framing error was seen on the video port
   ============== ====== ================== =================================================

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with the same
bit of ``IRQ_ENABLE``.

4.3 Counters
------------

``TILE_COUNT`` counts tiles whose slot the encoder has released.
``BUSY_CYCLES`` counts core cycles in which the encoder holds a slot, from the
hand-off of a tile to the release of its slot. ``STALL_CYCLES`` counts the
busy cycles in which the output FIFO is full. All three wrap at 2^32. A write
of any value to ``TILE_COUNT`` clears all three.

The encoder's capacity in cycles per tile is ``BUSY_CYCLES`` divided by
``TILE_COUNT`` over a run in which ``STALL_CYCLES`` stays 0, that is, with the
stream port drained fast enough. At the ports themselves, the video port
limits the chip to one tile per 4,836 core cycles, and the stream port carries 100 MB/s, which is 0.85 bytes per core cycle.

5. Resets
=========

``rst_n`` is asserted asynchronously and released through a synchronizer in
each clock domain. The soft-reset bits of ``CTRL`` hold one part of the chip
in reset for as long as they are set. Their effects are listed below.

.. table:: Reset of one part alone

   =================== ========================================== ===============================================
   Reset               Parts held                                 Effect on data in flight
   =================== ========================================== ===============================================
   ``VID_RST``         Video capture, video FIFO (both sides)     The tile being received is discarded. Complete
                                                                  tiles in the slots are encoded and sent. A tile
                                                                  counts as received once the tile writer has
                                                                  taken its last pixel, by the fifth ``clk`` edge
                                                                  after the ``vi_clk`` edge that follows that
                                                                  pixel's transfer (six core cycles at 100 MHz).
                                                                  A tile not yet received is discarded
   ``ENC_RST``         The whole data path: video capture, both   Every tile being received, in the slots or in
                       FIFOs, tile writer, both slots, encoders,  the encoder is discarded. The sequence number
                       deflate, framer, stream launch             returns to 0 and the next ZRLE tile begins a
                                                                  new stream
   ``SO_RST``          Output FIFO (both sides), stream launch    Bytes in the FIFO are lost. Frames begun before
                                                                  the reset are dropped whole, so the first byte
                                                                  sent afterwards is a frame header. A frame is
                                                                  begun once its header has entered the output
                                                                  FIFO. ZRLE frames are then dropped until one
                                                                  begins a stream. The release starts a new
                                                                  stream at the first ZRLE tile that the deflate
                                                                  takes after it, so a stream begun by a tile
                                                                  compressed during the hold is followed by
                                                                  another
   ``spi_cs_n`` high   SPI bit counter and shift register         A transfer cut short has no effect
   ``rst_n``           Everything                                 All registers return to their reset values
   =================== ========================================== ===============================================

No port takes a transfer while the logic behind it is in reset: ``vi_ready``
and ``so_valid`` are low. ``vi_ready`` rises at the first ``vi_clk`` edge
after the video path leaves reset, and a pixel transferred at that edge is
taken.

A soft reset reaches the video and stream sides at edges of their own
clocks, and only ``rst_n`` clears ``vi_ready``, ``so_valid`` and ``so_data``
at once. Counted from the ``clk`` edge that takes the ``CTRL`` write, each of
these pins is low after the third to fifth rising edge of its own clock, and
the logic behind it is held from that edge on. Until then the port works,
so pixels taken then are discarded with their tile, and up to four bytes of
the frame being sent leave after the write. A side whose clock is stopped
keeps its pins until the clock returns and then enters reset in the same
way, and the core side of its FIFO stays in reset until it has.

The SPI target is held in reset by ``rst_n`` alone, and ``spi_cs_n`` clears
only the bit counter and the shift register, so a write completed just
before ``spi_cs_n`` rises is neither lost nor repeated.

6. Memory BIST
==============

``CMD`` bit ``BIST_START`` starts a March C- run on all eight macros at once.
It is accepted only while ``CTRL`` bit ``ENC_RST`` is set and no run is in
progress. Otherwise it is refused: ``BIST_REFUSED`` is set and nothing else
changes. An accepted start clears ``BIST_DONE``, ``BIST_REFUSED`` and the fail
bits and sets ``BIST_RUN``.

From an accepted start until both BIST engines have ended and their guard
cycles have passed, the tile writer and the encoder pipeline are held in
reset, whatever ``CTRL`` holds. A run takes about 5,200 core cycles (44 us).
At its end ``BIST_RUN`` falls, ``BIST_DONE`` and ``IRQ_STATUS`` bit
``BIST_END`` are set, and ``BIST_MACRO`` names each macro that failed. Both
slots are then empty and the next ZRLE tile begins a new zlib stream.

7. Requests that Meet
=====================

The outcome wherever two requests meet on one register or resource is listed
below.

.. table:: Meeting requests

   ============================================== =============================================
   Case                                           Outcome
   ============================================== =============================================
   ``BIST_START`` during traffic (``ENC_RST`` 0)  Refused, traffic continues
   ``BIST_START`` while BIST runs                 Refused, the run continues
   ``ENC_RST`` cleared while BIST runs            The pipeline stays in reset until the run ends
   A write to ``TILE_COUNT`` in the cycle of a    The clear wins, the increment is lost
   counter increment
   A write of 1 to an ``IRQ_STATUS`` bit in the   The event wins, the bit stays set
   cycle of a new event
   ``CTRL.ENC`` or ``CTRL.DEPTH`` written during  A tile keeps the values sampled when its
   a tile                                         encoding began
   ``RESTART`` written while a ZRLE tile is in    That tile or the next ZRLE tile begins the
   the encoder                                    new stream (the order is free); ``FLAGS``
                                                  bit 0 marks the frame that begins it
   ``vi_first`` inside a tile                     Section 3.3
   ``so_ready`` low                               At most four more bytes, then the stream waits
   ``SO_RST`` in mid-frame                        Section 5
   ============================================== =============================================

8. Test Mode
============

With ``test_mode`` high, every clock domain runs from ``clk``, every domain
reset follows ``rst_n`` directly, and ``so_data[3:0]`` carry the four scan
chain outputs. Chain k is shifted in on ``vi_data[k]`` while ``scan_en`` is
high. Scan shift runs at 25 MHz.
