.. ============================================================================
.. plan.rst : design specification, floorplan and clocking
.. ============================================================================

================================
Paxton-RFBE Design Specification
================================

1. Design
=========

Paxton-RFBE is a Hextile and ZRLE remote-framebuffer encoder for KVM-over-IP
appliances in IHP SG13G2. It takes 64x64 tiles of RGB565 pixels from a video
capture device and sends RFB rectangle payloads to a network SoC. The core
runs at 118 MHz (8.47 ns). The chip holds eight single-port SRAM macros and
is wire-bonded in a BGA with 41 signal pads. Its pins, frames and registers
are given in the Paxton-RFBE Interface Specification.

The chip is built at two levels. ``rfbe_deflate`` is a hardened partition
with the deflate compressor, its four macros and its own BIST engine.
``rfbe_chip`` is the top level with the pad ring, the four tile-buffer macros
and every other unit.

2. Units and Pipeline
=====================

Tiles move through a two-slot pipeline. While the video port fills one slot,
the encoder reads the other. The units are listed below.

.. table:: Units

   ===================== ========= ===================================================== ==================
   Module                Level     Function                                              Macros
   ===================== ========= ===================================================== ==================
   ``rfbe_vin``          chip      Video capture, video FIFO into ``core_clk``           none
   ``rfbe_tile_writer``  chip      Packs four pixels a word, owns the two slots          tb0 to tb3
   ``rfbe_color``        chip      Background, foreground and palette CAM                none
   ``rfbe_hextile``      chip      Subtile encoding, greedy merger, subrectangle lists   none
   ``rfbe_zrle``         chip      Solid, packed-palette, palette-RLE, plain-RLE, raw    none
   ``rfbe_deflate``      partition LZ77 with hash chains, fixed Huffman, own BIST         hist, head, link0, link1
   ``rfbe_framer``       chip      Frames payloads into chunks, writes the output FIFO   none
   ``rfbe_sout``         chip      Output FIFO, stream launch, forwarded clock           none
   ``rfbe_spi``          chip      SPI target, toggle handshake into ``core_clk``        none
   ``rfbe_regs``         chip      Register file, counters, interrupt                    none
   ``rfbe_bist``         both      March C- engine for the macros of its level           none
   ===================== ========= ===================================================== ==================

Clock gates, clock muxes, synchronizers and SRAMs stand behind the wrappers
``rfbe_clock_gate``, ``rfbe_clock_mux``, ``rfbe_sync``, ``rfbe_reset_sync``,
``rfbe_sram_512x64`` and ``rfbe_sram_512x16``. An SRAM wrapper captures the
macro's read data in a register at its pins, so read data is seen two cycles
after the address is presented, and holds until the next read.

2.1 Tile slots
--------------

Slot 0 is held in tb0 and tb1, slot 1 in tb2 and tb3. A slot word holds four
pixels of one row, the leftmost in bits 15:0. Even rows are in the first macro
of the slot and odd rows in the second, at word address ``(row / 2) * 16 +
column / 4``. One read of both macros at the same address therefore returns a
4x2 block, rows ``2k`` and ``2k+1`` of one column word.

2.2 Internal streams
--------------------

Payload bytes move between units as streams of up to four bytes per cycle.
A beat carries ``data[31:0]`` with the first byte in bits 7:0, ``count`` (1 to
4 bytes), ``last`` on the final beat of a tile, and ``valid`` and ``ready``.
A beat is taken in a cycle with both ``valid`` and ``ready`` high. Every
partition port is registered inside the partition.

The streams are: Hextile encoder to framer, ZRLE encoder to deflate, and
deflate to framer. The framer takes the tiles' payloads in tile order. When
the encoding changes between two tiles, the encoder starts the second only
after the framer has taken the last beat of the first.

2.3 Unit boundaries
-------------------

The ports between the units are listed below. All are in ``core_clk`` unless
the table says otherwise.

.. table:: Unit boundaries

   ======================== ================================ ===========================================================
   Boundary                 Signals                          Protocol
   ======================== ================================ ===========================================================
   ``rfbe_vin`` to          ``pixel_valid``,                 Pixels in ``core_clk`` with the tile-start flag, taken when
   ``rfbe_tile_writer``     ``pixel_data[15:0]``,            ``pixel_ready`` is high. ``tile_abort`` pulses when the tile
                            ``pixel_first``,                 being received must be discarded (video reset, overflow)
                            ``pixel_ready``, ``tile_abort``
   ``rfbe_tile_writer`` to  ``tile_valid``, ``tile_slot``,   ``tile_valid`` high while a whole tile waits in
   ``rfbe_encoder``         ``tile_release``                 ``tile_slot``. One ``tile_release`` pulse hands the slot
                                                             back after its last read. ``tile_valid`` and ``tile_slot``
                                                             stay on a tile until the edge that takes its
                                                             ``tile_release``
   Slot read port           ``read_enable``,                 ``read_address[8:0]`` is ``(row / 2) * 16 + column / 4`` of
                            ``read_address[8:0]``,           the slot held by the encoder. ``read_data[127:0]`` holds
                            ``read_data[127:0]``             the odd row's word in bits 127:64 and the even row's in
                                                             63:0, two cycles after the address
   ``rfbe_encoder`` to      Stream (section 2.2)             Hextile payload of each tile
   ``rfbe_framer``                                          
   ``rfbe_encoder`` to      Stream (section 2.2) and         ZRLE bytes of each tile. ``depth`` is valid with every beat
   ``rfbe_deflate``         ``depth[2:0]``                   and holds ``CTRL.DEPTH`` as sampled when the encoder took
                                                             the tile. The partition keeps the value of a tile's first
                                                             beat for the whole tile
   ``rfbe_deflate`` to      Stream (section 2.2) and         zlib bytes of each tile. ``new_stream`` is valid with the
   ``rfbe_framer``          ``new_stream``                   first beat of a tile
   ``rfbe_framer`` to       ``frame_done``                   Pulses in the cycle after the framer takes the last beat
   ``rfbe_encoder``                                          of a tile
   ``rfbe_framer`` to       ``fifo_write``,                  One word of 1 to 4 bytes (``fifo_count`` 0 for 1 byte, up
   ``rfbe_sout``            ``fifo_data[31:0]``,             to 3 for 4), first byte in bits 7:0, written when
                            ``fifo_count[1:0]``,             ``fifo_full`` is low
                            ``fifo_full``                   
   ``rfbe_regs`` to         ``restart``, ``bist_start``      ``restart`` pulses for ``CMD.RESTART`` and for a stream-out
   ``rfbe_deflate``                                          reset. ``bist_start`` pulses for an accepted BIST start
   ``rfbe_deflate`` to      ``bist_running``,                ``bist_running`` is high from the start until the guard
   ``rfbe_regs``            ``bist_fail[3:0]``               cycles after the run have passed. ``bist_fail`` (hist, head,
                                                             link0, link1) is valid once it falls
   ======================== ================================ ===========================================================

``rfbe_deflate`` has the ports ``clk``, ``rst_n`` (the chip reset of its
BIST engine), ``pipe_rst_n`` (the encoder pipeline reset, which also holds
during BIST), the two streams, ``new_stream``, ``restart``, ``depth``, the
BIST ports, and the scan ports ``test_mode``, ``scan_en``, ``scan_in[3:0]``
and ``scan_out[3:0]``. Its outputs come from registers and its inputs go
into registers. In the RTL, ``scan_out`` is tied low, because scan stitching
adds the chains after synthesis.

2.4 Cell Count
--------------

The customer's estimate for the whole chip is about 31,000 cells. No
estimate is given for a single unit, so the difference is known only for the
total. The locked limits of 22,000 cells for the partition and 48,000 for the
top are size limits, not estimates. They count synthesized cells without
buffers and ties, of which run r11 has 21,535 in the partition and 33,383 at
the top. The standard cells of each unit in run r11, with
``PALETTE_ENTRIES`` at 8, are listed below.

.. table:: Cells per unit (run r11)

   ============================== ========== ============= ============= =============
   Unit                           Estimate   Synthesis     Final         Added in
                                                                         layout
   ============================== ========== ============= ============= =============
   ``rfbe_vin``                   --         2,040         2,921         +881
   ``rfbe_tile_writer``           --         1,304         2,990         +1,686
   ``rfbe_color``                 --         4,466         4,993         +527
   ``rfbe_hextile``               --         18,419        29,692        +11,273
   ``rfbe_zrle``                  --         2,982         3,167         +185
   ``rfbe_encoder``               --         1,831         2,698         +867
   ``rfbe_deflate``               --         23,839        29,942        +6,103
   ``rfbe_framer``                --         2,670         3,568         +898
   ``rfbe_sout``                  --         1,004         1,582         +578
   ``rfbe_spi``                   --         283           404           +121
   ``rfbe_regs``                  --         731           809           +78
   ``rfbe_bist``                  --         220           326           +106
   Clock, reset and test wrappers --         52            69            +17
   Cells of no unit               --         0             72            +72
   Clock tree                     --         0             5,375         +5,375
   Total                          31,000     59,841        88,608        +28,767
   Over the estimate                         +28,841       +57,608
   ============================== ========== ============= ============= =============

The figures count standard cells only. Macros, pads, bond pads and the
193,284 fill cells of the two layouts are left out, and the kit has no tap
cells. The synthesis column is the flat netlist of each level, whose totals
are the sign-off figures of run r11 (36,043 cells at the top, of which 41
are signal pads, and 23,839 in the partition). The final column includes
tie cells, repair and hold buffers, antenna diodes and the clock tree.
``rfbe_encoder`` counts only the cells outside its three encoders, and
``rfbe_bist`` only the engine at the top, because the partition's engine is
part of ``rfbe_deflate``. The cells of no unit are antenna diodes on nets
driven only by a port, a pad or the partition.

A register keeps its instance path in the flat netlist. Every other
synthesized cell is placed in its unit by its Yosys name, taken from a
second write of the same synthesis without renaming, and a cell added by the
layout takes the unit of most of its loads. The table is printed by
``make unit-cells``.

Register arrays make up much of the synthesized design. Synthesis maps
every RTL array to one flip-flop a bit, and both levels hold 15,409
flip-flops (11,517 at the top, 3,892 in the partition). That is a quarter of
their cells and half the estimate. The Hextile encoder alone holds 7,809 of
them, and its 18,419 cells are more than half the estimate. The largest
register arrays are listed below. Their write decoding and read selection
are counted as logic of the same unit and were not separated.

.. table:: Largest register arrays (run r11)

   ====================================================== ==================== ============
   Array                                                  Unit                 Flip-flops
   ====================================================== ==================== ============
   Subrectangle list of the merger (``list``, 128 x 16)   ``rfbe_hextile``     2,048
   Subrectangle list of the emitter (``list``, 128 x 16)  ``rfbe_hextile``     2,036
   Subtile indices being filled (``fill_index``)          ``rfbe_hextile``     1,024
   Subtile indices being merged (``map_index``)           ``rfbe_hextile``     1,024
   Palettes, cover maps, above maps and row starts        ``rfbe_hextile``     1,408
   Video FIFO (``memory``, 32 x 17)                       ``rfbe_vin``         544
   Chunk words (``chunk_word``, 2 x 8 x 32)               ``rfbe_framer``      512
   Pixel store (``store_pixels``, ``store_index``)        ``rfbe_encoder``     420
   Output FIFO (``memory``, 8 x 34)                       ``rfbe_sout``        272
   Slot, thread, window, queue and input arrays           ``rfbe_deflate``     1,932
   Total                                                                       11,220
   ====================================================== ==================== ============

Keeping every RTL register as a flip-flop of its own added 6.3% to the top's
cells (run r09). Scan adds almost nothing, because each flip-flop is replaced
one for one by the kit's scan flip-flop. Only the four scan-out multiplexers
in synthesis and 10 lockup latches with 10 tie cells in the layout are
added.

The layout adds 28,767 cells:

- 14,801 tie cells. The kit's flip-flops all have an asynchronous reset, so a
  register without a reset has its ``RESET_B`` tied high, and placement
  gives every tied pin a tie cell of its own. This accounts for 13,955 of
  them, and the macros' bit-mask pins for another 736.
- 5,847 buffers and inverters from port buffering and from slew,
  capacitance and timing repair.
- 5,375 cells of the clock tree, 393 of them delay cells.
- 2,213 hold buffers and delay cells.
- 511 antenna diodes.
- 10 lockup latches and their 10 tie cells.

Release 1.2 shares the tie cells (section 7.4). In run r17 the partition
holds 536 tie cells for its 4,033 tied pins (3,472 tie cells in run r16),
and the top places 1,753 for 13,059 tied pins (11,376 tie cells in r16),
2,289 in all. The spare groups add 297 cells to the partition and 891 to
the top (section 7.3), and every SRAM data input gets a diode.

3. Encodings
============

This section fixes every output byte. The reference model follows it, and
the RTL must match the model byte for byte. Pixels are sent as two bytes,
bits 7:0 first (RFB pixel format: 16 bits per pixel, depth 16, little-endian,
true colour with red, green and blue maxima 31, 63, 31 and shifts 11, 5, 0).

3.1 Palette
-----------

A palette lists the distinct colours of a region (a subtile for Hextile, the
whole tile for ZRLE) in the order of their first appearance in raster order.
Its index is a colour's position in that list. The palette CAM holds
``PALETTE_ENTRIES`` colours. A region with more colours than a limit has no
palette encoding: the Hextile limit is the smaller of ``PALETTE_ENTRIES`` and
16, the ZRLE limit the smaller of ``PALETTE_ENTRIES`` and 127. The background
is the most frequent colour, and among equally frequent colours the one with
the lowest index. The chip is built with ``PALETTE_ENTRIES`` = 8, so its
Hextile and ZRLE limits are both 8 colours.

3.2 Hextile
-----------

A tile is one Hextile rectangle of sixteen 16x16 subtiles, sent in raster
order. Each subtile begins with its subencoding byte (bit 0 ``Raw``, bit 1
``BackgroundSpecified``, bit 2 ``ForegroundSpecified``, bit 3
``AnySubrects``, bit 4 ``SubrectsColoured``). The encoder keeps the last
background and foreground colours sent in the tile, each valid or not. Both
are invalid at the start of every tile.

For a subtile with n colours and background B:

- n = 1 (solid): ``BackgroundSpecified`` and B are sent unless B equals the
  valid last background.
- n = 2: the foreground F is the other colour. The subrectangles cover the F
  pixels. Bits ``AnySubrects``, ``BackgroundSpecified`` (unless B equals the
  valid last background) and ``ForegroundSpecified`` (unless F equals the
  valid last foreground) are set. Then follow B, F, the subrectangle count,
  and each subrectangle as two bytes: ``x << 4 | y`` and ``(w - 1) << 4 |
  (h - 1)``.
- 3 <= n <= the Hextile limit: bits ``AnySubrects``, ``SubrectsColoured`` and,
  unless B equals the valid last background, ``BackgroundSpecified``. Then
  follow B, the count, and each subrectangle as its colour (two bytes), then
  the same two bytes as above. If the list reaches 128 subrectangles the
  subtile is sent raw.
- n above the Hextile limit: raw.
- Raw: subencoding byte 1, then the 256 pixels in raster order.

Afterwards the last background becomes B for every subtile that is not raw.
The last foreground becomes F after a two-colour subtile, and invalid after a
coloured or raw subtile. After a raw subtile the last background is invalid.

The subrectangles come from a greedy merge. Of the pixels that differ from B
and are not yet covered, take the first in raster order, at (x, y) with
colour C. Its width w is the length of the run of colour C in row y starting
at x, whether or not those pixels are covered. Its height h is the number of
rows from y down in which all pixels x to x+w-1 have colour C. The rectangle
is sent and its pixels are marked covered. The merge repeats until every
pixel that differs from B is covered.

A two-colour subtile has at most 128 foreground pixels, so its list has at
most 128 entries and it is never sent raw. A coloured list is cut at 128
entries, because the raw subtile of 513 bytes is then no larger.

3.3 ZRLE
--------

A tile is one ZRLE tile of 64x64 pixels. Its bytes are the subencoding byte
and the data below, for the tile's n colours.

.. table:: ZRLE subencodings

   ============== ======================= =================================================================
   Subencoding    Byte                    Data and size in bytes
   ============== ======================= =================================================================
   Solid          1                       The colour: 3 bytes
   Packed palette n (2 to 16)             The palette, then each row packed at 1, 2 or 4 bits a pixel
                                          (n = 2, up to 4, up to 16), first pixel in the most significant
                                          bits, each row padded to a byte: 1 + 2n + 512 x bits
   Palette RLE    128 + n (2 to 127)      The palette, then per run: the index for a run of 1, else index
                                          + 128 followed by the run length: 1 + 2n + sum of run bytes
   Plain RLE      128                     Per run: the colour, then the run length: 1 + sum of run bytes
   Raw            0                       The 4,096 pixels: 8,193
   ============== ======================= =================================================================

Runs are taken over the whole tile in raster order and carry on from one row
to the next. A run of length L is written as L - 1 in bytes of 255 followed
by one byte below 255, so it takes ``(L - 1) / 255 + 1`` bytes (integer
division).

A tile with one colour is sent solid. Otherwise the encoder computes the
size of each subencoding allowed for n (packed palette for n up to the
smaller of 16 and the ZRLE limit, palette RLE for n up to the ZRLE limit,
plain RLE and raw always) and sends the smallest. Among equal sizes it takes
packed palette, then palette RLE, then plain RLE, then raw.

3.4 Deflate
-----------

The ZRLE bytes of the tiles form one zlib stream with a 4 KB window and fixed
Huffman codes. A new stream begins with the first ZRLE tile after reset,
after a ``CMD.RESTART``, after an ``ENC_RST`` or ``SO_RST``, and after BIST.
It opens with the zlib header ``48 0D`` (deflate, 4 KB window, no
dictionary). The stream is never finished, so it carries no Adler-32.

Each tile is compressed as one fixed-Huffman block (``BFINAL`` 0, ``BTYPE``
01) that ends with the end-of-block code, followed by a sync flush: an empty
stored block (three zero bits, zero bits to the next byte boundary, then
``00 00 FF FF``). Codes, extra bits and bit order are those of deflate (RFC
1951).

Positions count the stream's bytes modulo 65,536, from 0 at the stream's
first byte. The history holds the last 4,096 bytes at address ``position mod
4096``. The hash of the three bytes b0, b1, b2 at a position is ``(b0 ^ (b1
<< 1) ^ (b2 << 2)) mod 512``. ``head`` holds a position for each hash value,
and ``link`` holds, at ``position mod 4096``, the head that the position's
insertion replaced. Inserting position q sets ``link[q mod 4096] =
head[hash(q)]`` and then ``head[hash(q)] = q``. A position is inserted only if
its three bytes lie in the same tile. Before the first byte of every stream,
every ``head`` and ``link`` entry is set to 0xFFFF, which takes 512 cycles.

At position p, with R bytes of the tile left from p:

1. If R < 3, the byte is sent as a literal and p is not inserted.
2. Otherwise the first candidate is ``head[hash(p)]``, read before p is
   inserted, and p is inserted. Each next candidate is ``link[c mod 4096]`` of
   the last candidate c. At most ``DEPTH + 1`` candidates are tried.
3. A candidate c has distance ``d = (p - c) mod 65536``. It is taken only if
   1 <= d <= 3,834 and d is no more than the bytes since the stream began.
   The first candidate that fails ends the chain.
4. A candidate's length is the number of equal bytes from c and from p, at
   most 258 and at most R. The longest wins, and among equal lengths the
   first tried.
5. A length of 3 or more is sent as a match. Positions p+1 to p+L-1 are then
   inserted only if L <= 4. Otherwise p is sent as a literal. The next
   position is p+L or p+1.

The 3,834 limit keeps the comparison off the 262 bytes of lookahead that are
written into ``hist`` ahead of the current position. The bytes-sent rule keeps
entries of an earlier stream out, and the rule d >= 1 keeps a head that points
at the current position out, after a wrap of 65,536 bytes or after BIST has
left every head at 0. A stale head or link could never make the output wrong,
because the comparison reads the history at distance d and so checks the very
bytes that the decoder copies. It could still change which match is found: a
head left by power-up or by an earlier stream may point at a position of the
current stream that was never inserted (the last two bytes of a tile, or the
inside of a long match) and pass every rule. Clearing the tables at each
stream start makes every stream's bytes a function of its own data alone.

3.5 Framer
----------

The framer sends each tile as the frame of the Interface Specification,
section 2.2. The new-stream flag is set on the frame whose payload begins with
the zlib header.

4. Clocks, Resets and Crossings
===============================

Every clock is asynchronous to every other. The SDC clock names below are
used by the timing constraints and by the sign-off limits.

.. table:: Clocks

   ============== ============== ============================ ==========================================
   SDC clock      Source port    Period                       Registers
   ============== ============== ============================ ==========================================
   ``core_clk``   ``clk``        8.47 ns (40 ns in ``shift``) All units and all eight macros
   ``vi_clk``     ``vi_clk``     10 ns                        Video capture, write side of the video FIFO
   ``so_clk``     ``so_clk``     10 ns                        Read side of the output FIFO, stream launch
   ``so_fwd_clk`` ``so_clk_out`` 10 ns, generated             None: the forwarded clock
   ``spi_clk``    ``spi_sclk``   40 ns                        SPI shift register
   ============== ============== ============================ ==========================================

Three crossings carry data. The video FIFO and the output FIFO pass
Gray-coded pointers through two-flop synchronizers, and a write moves a
pointer by exactly one. SPI accesses cross into ``core_clk`` by a toggle
handshake, with address and data held stable from the toggle until the next
transfer. ``so_ready`` is synchronized in ``so_clk``.

``rst_n`` is asserted asynchronously and released by a synchronizer in each
of ``core_clk``, ``vi_clk`` and ``so_clk``. A soft-reset bit asserts its
``core_clk`` side at once and releases it through the same synchronizer. The
``vi_clk`` and ``so_clk`` sides take the soft reset as data through their
two stages, so they enter and leave it at their own edges. Their pin
registers are cleared at once by ``rst_n`` alone and by a soft reset through
their data path, at the edge after which a third stage clears the rest of
the side. The core side of each FIFO stays in reset until its far side has
been seen in reset, synchronized back into ``core_clk``, so a far clock
stopped through the whole hold leaves the two sides' pointers in step. The SPI
domain has no free-running clock, so ``spi_cs_n`` resets only the bit counter
and the shift register, and its release is timed as recovery against the
first rising edge half a period later.

5. Memories and BIST
====================

The eight macros are listed below. Each has ``A_DLY`` tied high.

.. table:: Macros

   ============ ==================================== ========== ========================================
   Instance     Macro                                Level      Use
   ============ ==================================== ========== ========================================
   tb0, tb1     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  chip       Slot 0, even and odd rows
   tb2, tb3     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  chip       Slot 1, even and odd rows
   hist         ``RM_IHPSG13_1P_512x64_c2_bm_bist``  partition  4 KB history, eight bytes a word
   head         ``RM_IHPSG13_1P_512x16_c2_bm_bist``  partition  512 hash heads
   link0, link1 ``RM_IHPSG13_1P_512x64_c2_bm_bist``  partition  4,096 chain links, four a word
   ============ ==================================== ========== ========================================

Each level has one ``rfbe_bist`` engine that runs March C- on all of its
macros at once through their ``A_BIST_*`` pins, clocked by ``core_clk``. The
elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and
up(r0), so a run takes 10 x 512 accesses. BIST data drives all bits of a
macro from one net, and read data is compared in the SRAM wrapper beside the
capture register. The macro forbids any access in the cycle before and after
``A_BIST_EN`` changes, so the engine holds ``A_BIST_MEN`` low for two cycles
on each side of every change. No gate is added to a functional address, data
or enable path. The functional side is held in reset for the whole run, so
its enables are low.

5.1 SRAM timing budgets
-----------------------

At the slow corner a macro's clock-to-output is 6.4 to 6.6 ns. With the 8.47 ns
period, 0.254 ns of setup uncertainty, a 5% late derate (0.33 ns) and about
0.15 ns of setup at the capture register, about 1.1 ns is left for wire, clock
skew and the scan mux. ``A_DOUT`` therefore goes only into the wrapper's
capture register, placed at the macro's pins. The macro's inputs need about
1.05 ns of hold against a clock-to-output of about 0.35 ns, so about 0.7 ns of
hold delay is added by the flow. They have over 7 ns of setup slack.

That budget left the partition's read paths with 0.056 ns of setup in run
r14, where the hist macro's clock pin came 0.25 ns after the capture
registers, and its inputs, the BIST data pins included, with at least
3.5 ns. From release 1.1 the
partition's clock tree therefore hangs each macro's clock pin on the tree
net that lies closest to 0.8 ns ahead of its own leaf at the slow corner
(``sram_clock_advance``). Its pins then arrive at 0.55 to 1.49 ns against
1.33 to 2.28 ns, and the read paths gain that time from the inputs.

From release 1.2 the top does the same for the four tile buffers with
0.5 ns, and a macro clock pin that the move hangs more than 300 um from its
new driver gets a buffer beside it (``sram_clock_far``). On the top of run
r17 without the advance the reads of ``u_tb1`` missed the flow's setup by
0.035 ns; with it the worst read of each tile buffer reads +1.40 to +1.64
ns at global route, with 72 to 121 ps of slew at the macros' clock pins
(slow corner, second top layout of run r17).

6. Scan and Test Modes
======================

Every flip-flop is on one of four scan chains, and the longest chain is at
most 1.05 times the shortest. Chain k enters on ``vi_data[k]`` and leaves on
``so_data[k]`` (k = 0 to 3), and runs through the partition's ``scan_in[k]``
and ``scan_out[k]``. A lockup latch is placed wherever a chain changes clock
tree. No chain ends on a synchronizer's first stage. ``scan_en`` and
``test_mode`` go straight to their loads and are never registered.

With ``test_mode`` high the clock muxes run every domain from ``clk``, every
domain reset is taken straight from ``rst_n`` by a bypass mux after its
synchronizer, the soft-reset bit is blocked, and the ``spi_cs_n`` reset is
blocked, so shifted data never resets a flip-flop.

The three timing modes are listed below.

.. table:: Timing modes

   ========== =================================== ===========================================================
   Mode       Clocks                              Case analysis
   ========== =================================== ===========================================================
   ``func``   All five at the periods above       ``test_mode`` = 0, ``scan_en`` = 0
   ``shift``  ``core_clk`` on ``clk`` at 40 ns    ``test_mode`` = 1; ``scan_en`` free, so that shift and
                                                  capture paths, including those between the former
                                                  domains, are timed for setup and hold
   ``bist``   As ``func``                         As ``func``, with every macro's ``A_BIST_EN`` at 1
   ========== =================================== ===========================================================

Paths between the former domains have hold checks in mode ``shift`` alone.
The flow therefore repairs hold in ``shift`` twice, after the clock tree on
estimated wires and after routing on the extracted wires, in a second pass
of the hold ECO that follows the pass in ``func``.

7. Floorplan
============

7.1 Outline
-----------

The core outline follows from 53% flat utilization at about 3.5 to 1, with
the long side south to hold the south pad row. Utilization here is the
standard cells of both levels and the eight macros over the chip's core,
without fill cells, and a script of the project's own computes it
(``make own-utilization``).

The sign-off limits fix the die area at 9,300,000 to 9,800,000 um2: the die
of 54% on the cell area with shared tie cells, and that of 52% on the area
of release 1.1. The 52% to 54% band itself is held by the utilization
script.

Release 1.1 used a core of 4,345 by 1,242 um, derived from the areas of run
r11, and reached 53.24%. Release 1.2 shares its tie cells, adds spare groups
and puts a diode at every SRAM data input, so the outline is derived again
from the final areas of release 1.1 (run r16) with these changes. The tie
cells and spare groups are those that the placement scripts of release 1.2
gave on the global placement of release 1.1, and the diodes are estimated
at one for each data input of the top's four macros and the partition's
four. The macros take 1.096
mm2 (seven 512x64 macros of 784.48 by 191.34 um and one 512x16 macro of
236.8 by 191.34 um). The standard cells are counted as follows.

.. table:: Standard-cell area for the outline

   ==================================== ============== ==============
   Item                                 Top (um2)      Partition (um2)
   ==================================== ============== ==============
   Release 1.1, run r16                 1,249,951      522,328
   Tie cells, 11,376 and 3,472 less     -82,562        -25,198
   Shared tie cells, 1,770 and 536      +12,846        +3,890
   Spare groups, 98 and 33              +12,447        +4,191
   Data-input diodes, 256 and 208       +1,393         +1,132
   Release 1.2                          1,194,075      506,343
   ==================================== ============== ==============

Cells and macros take 2.796 mm2 together. The core therefore needs 2.796 /
0.53 = 5.276 mm2, which at 3.5 to 1 is 4,297 by 1,228 um. On the site (0.48
um) and row (3.78 um) grid the core starts at (340.32, 340.20) um and holds
8,952 sites by 324 rows, 4,296.96 by 1,224.72 um (5.263 mm2), so utilization
is expected at 53.1%.

The pad ring takes 340 um on each side: a 70 um seal ring, a 70 um bond pad,
the 180 um I/O cell and 20 um for the core ring. The die is therefore 4,977
by 1,908 um (9.496 mm2), from the core before snapping. The snapped core
leaves 339.72 um to the east edge and 343.08 um to the north edge, and the
core ring's 17 um fits either way. The south edge holds 36 pads (32 signals
and two supply pairs) in the 4,337 um between its corner cells, a pitch of
about 120 um for 80 um cells. The north edge holds 17 pads (nine signals
and the four core supply pairs) at a pitch of about 255 um, and each of the
east and west edges one I/O supply pair. The pads keep the order of the
Interface Specification, section 1.1.

The partition holds 0.506 mm2 of standard cells and 0.496 mm2 of macros in
its own outline of 1,900 by 780 um (1.482 mm2), 68.7% of its core used in
run r17 (69.8% in r16). Its outline is unchanged, and it stays flush with
the core's north-east corner.

.. table:: Outline and utilization

   ============================ ================================================
   Item                         Value
   ============================ ================================================
   Die                          4,977 by 1,908 um (``die_area_um2`` 9,496,116)
   Core                         4,296.96 by 1,224.72 um, 5.263 mm2, 3.51 to 1
   Partition                    1,900 by 780 um, 68.7% of its core used (r17)
   Standard cells, both levels  1.700 mm2 expected, 1.710 mm2 in run r17
                                (second top layout; 1.772 mm2 in r16)
   Macros                       1.096 mm2 (eight SRAMs)
   Flat utilization             53.1% expected, 53.32% in run r17 (``make
                                own-utilization``, second top layout; 53.39%
                                on the first; 53.24% in run r16 on the die
                                of 5,025 by 1,922 um)
   ============================ ================================================

The macro placement of section 7.2 moves with the core's edges. The north
tile buffers sit at y = 1,373.58 um and the south-band ones 200 um above the
core's south edge, which leaves a channel of 642 um between them (657 um on
the die of release 1.1). The partition's west edge lies 727 um east of tb2
(776 um before). The core grid keeps its pitch of 75.6 um on TopMetal1 and
TopMetal2, and the ring's place relative to the core.

7.2 Placement
-------------

The floorplan follows the data flow from the south-west pads to the
south-east pads.

- A band about 200 um high along the south edge holds video capture and the
  video FIFO under the video pads, and the framer, output FIFO and stream
  launch under the stream pads.
- The tile buffers fill the west in two columns. tb0 and tb2 sit on the north
  edge (R0, pins south), and tb1 and tb3 on the south band (MX, pins north).
  The channel of 642 um between them holds the tile writer, colour
  analyzer, Hextile merger and ZRLE encoder. A 100 um gap between the columns
  lets the video path reach the channel, and 727 um of core lie between tb2
  and the partition.
- The partition takes the north-east, 1,900 by 780 um. Inside it link0
  (R0) and link1 (MX) face each other across the loop channel, so that both
  address pin groups lie within about 300 um of the chain-step logic. hist
  (R0) and head (MX) face each other beside them. Its input and control ports
  are on its west edge, toward the ZRLE encoder, and its output port is on the
  east part of its south edge, above the framer.

Every port of the partition is registered inside it.

7.3 Spare cells
---------------

Both levels carry groups of spare cells, so that a functional fix after
tape-out can be made in the metal layers alone. A group holds one of each
cell below, at the drives that the synthesized logic uses. The flip-flop is
the non-scan twin of the design's ``sg13g2_sdfrbpq_1``.

.. table:: Cells of a spare group

   ==================== ============ ==================================
   Cell                 Width (um)   Inputs
   ==================== ============ ==================================
   ``sg13g2_inv_1``     1.44         A
   ``sg13g2_nand2_1``   1.92         A, B
   ``sg13g2_nor2_1``    1.92         A, B
   ``sg13g2_and2_1``    2.40         A, B
   ``sg13g2_or2_1``     2.40         A, B
   ``sg13g2_xor2_1``    3.84         A, B
   ``sg13g2_mux2_1``    4.80         A0, A1, S
   ``sg13g2_buf_1``     1.92         A
   ``sg13g2_dfrbpq_1``  12.96        D, RESET_B, CLK
   Group                33.60        127.0 um2
   ==================== ============ ==================================

Every standard cell must lie within 150 um (Manhattan, centre to centre) of
the nearest cell of a group, and the spare cells must make up 0.5% to 2% of
each level's cells. The nine cells of a group stand side by side in one row,
so their centres span s = 26.40 um, and a group reaches a diamond of radius r
stretched by s. With r = 149.52 um (150 um less one site, for the site
grid), such shapes tile the plane about points 2r + s = 325.44 um apart on
lines r apart, alternate lines offset by half that: a staggered grid. The
lines run on row centres, so the line pitch is rounded down to 39 rows
(147.42 um), and each group serves about 0.048 mm2 of rows.

The grid is laid over each level's core after global placement. A point
over a macro or its halo moves to the nearest row that holds a group, a row
end that no group then reaches gets another group, and a group whose whole
area the others reach is dropped. The grid's phase is chosen for the fewest
groups. The two 32 um channels between the partition's south macros hold no
group side by side, so there a group is stacked one cell a row. Groups are
placed FIRM ahead of repair and legalization, so that the logic moves around
them and their positions stay on the grid. The groups of each level are
listed in the Integration Notes, section 9.

Every spare input is tied high, to the shared tie cells of the registers
around it (section 7.4). The flip-flop's clock is taken from the ungated
core clock (``clk`` in the partition, ``p2c_clk`` at the top), so that a fix
that uses it needs no clock wiring and the tree is built and balanced with
it as a load. Its ``RESET_B`` and ``D`` are high, so it loads a 1 at the
first clock edge and holds it. A tied clock pin would have left an
unclocked register in every timing mode instead.

7.4 Tie cells
-------------

The kit's flip-flops all have an asynchronous reset, so a register without
a reset has its ``RESET_B`` tied high, and the macros' bit-mask and
``A_DLY`` pins are tied as well. Synthesis ties every constant to one cell.
After global placement the tied pins are found by query (every pin on the
net of a tie cell), grouped by value, and split by recursive bisection
across the longer side of their box. A cut keeps whole groups of eight on
its first side, so every group but the last of each cut is full. A group
ends at eight pins whose box has a half perimeter of at most 120 um, and
gets one tie cell at the median of its pins, which legalization moves to
the nearest free site.

Eight is the Liberty fanout limit that the ``electrical`` check holds. A
tie cell has no timing arc, and eight ``RESET_B`` pins of 4.8 fF with about
150 um of wire (0.16 fF/um) load it with about 62 fF, a fifth of the
default capacitance limit of 300 fF. The span of 120 um follows from the
pins' density: the top's 12,900 tied pins stand about 17 um apart over
about 3.1 mm2 of rows, so eight of them cover about 2,300 um2, a box near
48 um square with a half perimeter near 100 um. The bound keeps groups full
where pins thin out, and keeps every tie net short. The bit-mask pins of a
512x64 macro stand 11.24 um apart along its pin edge, so eight of them span
79 um and share a tie as well. The spare cells' inputs are
tied high with the registers' resets, so they fill the registers' groups
and need no ties of their own. The low pins (132 data inputs at the top,
none in the partition) form groups of their own.

8. Power
========

The core supply is 1.2 V (1.08 V at the slow corner) and the pad supply
3.3 V. A core ring on TopMetal1 and TopMetal2 is fed from the four north VDD
and VSS pad pairs. TopMetal1 (vertical) and TopMetal2 (horizontal) straps
cover the core, Metal1 rails carry the cells, and Metal5 straps cross each
macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. The partition's grid
ends on TopMetal1, where its supply pins are, and the top joins it from
TopMetal2. Signals use Metal1 to Metal5 only.

The ring is joined to the north pads directly. Each VDD pad is tied to the
outer (VDD) ring by two TopMetal2 straps of 28 um, one at each edge of its
65 um vdd pin: TopMetal2 wider than 30 um needs a slit (rule Slt.c.TM2), and
the 9 um between the straps keeps each under that width. The vss
bus is the innermost TopMetal1 bus of the north pad row, so every TopMetal1
VSS strap that ends on the north ring is carried on into it. Straps are
added where needed, with vias onto the inner (VSS) ring, so that each VSS pad
has two or three straps under its own pin (all three of its own over the
partition, where no strap of the top reaches the ring). Across the east
and west rows the ring is joined to the pad buses by TopMetal2 straps.

The free row space of both levels holds the kit's decoupling cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``), placed ahead of detailed
routing. Fill cells take only the gaps of one to three sites that no
decoupling cell fits. Their count and area in the layouts of run r17 are
listed below (the top's core holds the partition's outline and the tile
buffers as well). The decoupling cells leak 20.7 uW in the partition and
105.8 uW in the top at the typical corner (the sign-off ``power`` check's
instance table, first top layout of run r17), 71% and 85% of each level's leakage and 0.08% and 0.16% of
its power.

.. table:: Decoupling and fill cells (run r17, second top layout)

   ============= ==================== ========== ============ ==================
   Level         Cell                 Count      Area (um2)   Share of the core
   ============= ==================== ========== ============ ==================
   Partition     ``sg13g2_decap_8``   23,139     293,880      20.2%
   Partition     ``sg13g2_decap_4``   5,993      43,495       3.0%
   Partition     Fill cells           15,147     40,840       2.8%
   Top           ``sg13g2_decap_8``   127,910    1,624,559    30.9%
   Top           ``sg13g2_decap_4``   12,345     89,595       1.7%
   Top           Fill cells           29,071     78,649       1.5%
   ============= ==================== ========== ============ ==================

The static IR-drop limit of 3% per rail (36 mV of 1.2 V) is shared between
the levels, because their drops add: 2.0% (24 mV) for the top level, from the
pads to the partition's pins and the top's cells, and 1.0% (12 mV) inside the
partition. The grid's currents are held against the technology LEF's DC
current densities and the supply pads' limits by a script of the project's
own.

9. Capacity
===========

The capacity figures are the encoder's: the mean number of core cycles from
a tile's hand-off to the release of its slot (``BUSY_CYCLES`` over
``TILE_COUNT``), measured with the stream port drained fast enough that the
output FIFO never fills, so nothing is subtracted. Hextile must meet 4,096
cycles on every tile, and ZRLE at chain depth 4 must meet 6,144 cycles on the
mean of the desktop workload.

The bench checks both limits, and also holds the encoders to their schedule:
the workload's ``BUSY_CYCLES`` with the port drained must equal those of the
RTL frozen at release 1.0 (Hextile 32,534 and ZRLE 121,475 core cycles for the
24 tiles), and so must those of the two tiles of run ``match_limit`` (38,280
at chain depth 8). Each copy of a 258-byte segment in those tiles matches the
copy before it up to the limit, with older copies still in its chain, so a
walk that went on after reaching the limit, or a window word read late, costs
cycles while the bytes stay the same. The counts were read by the bench on
Verilator from random, all-ones and zero starts, which gave the same counts;
the run ``+busy_report`` prints them instead of checking them.

The ports set their own limits. At 100 MHz the video port delivers one tile
every 4,096 video cycles, which is 4,836 core cycles (40.96 us over 8.47 ns).
The stream port carries 100 MB/s, 0.85 bytes per core cycle, so a raw
Hextile tile of 8,208 payload bytes (8,470 bytes framed) needs about 10,000
core cycles at the port. Larger frames are therefore limited by the port,
and the output FIFO absorbs bursts.

9.1 Tile interval at the ports
------------------------------

The board sees the mean interval between frame starts at the pins, which is
not the capacity. Each tile takes about 4,836 cycles at the video port
however short its hold, because the port cannot deliver faster. With two slots, a hold
is hidden only up to the transfer time of the tile behind it. A shorter hold
leaves the encoder idle and gains nothing, while every cycle of a longer hold
keeps the video port waiting for a slot. The interval therefore follows the
long tiles of a workload and their order, not the mean hold.

The figures below were taken on the desktop workload of 24 tiles with both
port clocks at 100 MHz (bench run ``test=workload`` with ``+port_rate`` and
the per-tile trace, commit d2c5d09). Capacity comes from the same build
without ``+port_rate``. All figures are core cycles per tile, and the last
three columns add up to the interval.

.. table:: Tile interval at 100 MHz ports (commit d2c5d09)

   ========= ======== ========== ========== ============ ============= ===============
   Encoding  Capacity Mean hold  Interval   Video        Video port    First and last
                      at ports   at pins    transfer     held          tile latency
   ========= ======== ========== ========== ============ ============= ===============
   Hextile   1,356    2,797      5,709      4,833        895           -20
   ZRLE      5,062    5,062      7,296      4,834        2,429         33
   ========= ======== ========== ========== ============ ============= ===============

In Hextile the waits come from the four raw tiles (two gradients and two
photos). Each takes 10,000 cycles at the stream port, and its slot is held
throughout, because the raw subtiles are read from the slot as the port
drains them. This is the port limit stated above.

In ZRLE the stream port is not the limit. The two photo tiles are sent raw
(8,193 bytes) into the deflate, which takes them at 3.6 to 3.8 cycles a byte,
so they hold their slots for 30,587 and 31,885 cycles. Their frames of 6,550
and 7,401 bytes would need only 7,733 and 8,738 cycles at the port. With the
horizontal gradient (7,864 cycles) they keep the video port waiting 55,866
cycles, which is 2,429 cycles per interval.

No wait outside the two-slot rule was seen. Every slot was refilled in the
cycle after its release, and every tile was taken in the cycle after it was
written or after the tile before it was released. ZRLE slots are released 6
to 10 cycles after the last read. Six Hextile releases came 43 to 445 cycles
after the last read, because the release waits for the merger's decision on
the last subtile, but none of them fell while the video port was waiting. A
model of the slots fed with the measured holds gives 5,709 and 7,297 cycles
with two slots, and 5,549 and 7,107 with any number of slots, because the
photo tiles come near the end of this workload (estimate).

10. RTL Freeze
==============

The RTL was frozen at commit 6d55aa1.
The first full pass (runs r04 to r07) routed and extracted both levels from
it and ran the sign-off command on them. None of its results asked for an
RTL change. Every later
change to ``rtl/`` must cite the report, review finding or failing test that
calls for it, and takes the design through the sign-off run again.

Changes after the freeze:

- f96b05a, ``rfbe_zrle``: bit 0 of the packed size, 1 after every load, is
  written as a constant and only bits 13:1 are registered. Reason: the top's
  ``rtl`` check of run r10 left the two mode registers that read that bit
  unproved, since synthesis folds it to a constant. Run r11 passes ``rtl``
  at the top.
- 83789d3, ``rfbe_hextile``: the count of owed raw subtiles adds a list cut
  and a raw hand-off that land in one cycle. Reason: encoder bench runs
  ``hextile_raw_head``, ``hextile_raw_tail`` and ``hextile_raw_mix``, in
  which the slot was never released or released before its last read.
- f7c69b5 and 83789d3, ``rfbe_deflate``, ``rfbe_deflate_input``,
  ``rfbe_encoder``, ``rfbe_zrle``, ``rfbe_core``: ``CTRL.DEPTH`` is sampled
  with the encoding at the take and kept with the tile. Reason: deflate
  bench case ``depth`` and the encoder bench's depth runs, in which a tile
  was compressed at a depth written after its encoding began.
- c831f7d, ``rfbe_reset_sync``, ``rfbe_core``, ``rfbe_vin``, ``rfbe_sout``:
  soft resets enter the vi_clk and so_clk sides through their own
  synchronizers. Reason: plumbing bench runs ``core_resets_*``,
  ``core_bist_hold``, ``core_vi_stopped`` and ``core_so_stopped``, in which
  ``vi_ready``, ``so_valid`` and ``so_data`` changed between their clock
  edges.

Release 1.2 (run r19) is laid out on these changes.

