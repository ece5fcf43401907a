.. ============================================================================
.. integration.rst : board and tester integration notes
.. ============================================================================

=============================
Paxton-RFBE Integration Notes
=============================

Paxton-RFBE sits on the board between the video capture device and the
network SoC. The capture device drives the video port and its clock, the SoC
supplies the stream clock, drains the stream port and sets the chip up over
SPI, and a board oscillator drives the core clock. The pins and their order
are given in the Interface Specification, section 1, and the position of every
pad in the Pad and Ball List.

1. Supplies and Power-up
========================

1.1 Supplies
------------

The chip has two supplies. Their nominal values and the voltages of the
kit's slow and fast corners, at which the layout is timed, are listed below.

.. table:: Supplies

   ========= ========= =========================== ======================================
   Supply    Nominal   Slow and fast corners       Pads
   ========= ========= =========================== ======================================
   ``VDD``   1.2 V     1.08 V and 1.32 V           Four ``VDD`` and ``VSS`` pairs, north
   ``IOVDD`` 3.3 V     3.0 V and 3.6 V             Four ``IOVDD`` and ``IOVSS`` pairs,
                                                   two south, one east, one west
   ========= ========= =========================== ======================================

The slow corner is taken at 125 C and the fast corner at -40 C, with the
typical corner at 1.2 V, 3.3 V and 25 C. Timing is closed at these three
corners only, and operation outside them has not been analysed.

The core ring is fed from the four north pairs only, each pad joined to the
ring directly. The static IR drop of the core grid fed at those pads is
0.78% (9.31 mV) on ``VDD`` and 0.43% (5.11 mV) on ``VSS`` against a limit of
2.0% (run r19), with the pads' own current left out. The ``IOVDD`` and ``IOVSS``
ring was not analysed, because it feeds no logic cell or macro.

1.2 Power-up order
------------------

No order between ``VDD`` and ``IOVDD`` is specified by the design, and none
has been analysed. The README of the kit's I/O cell library states none
either. The reset needs only that ``rst_n`` is held low until both supplies
are within their range and ``clk`` runs.

No pull-up or pull-down is specified at any pad, so every input must be
driven or tied on the board. In use, ``test_mode`` and ``scan_en`` are tied
low.

1.3 Power
---------

The power of the chip in the bench's workload run at port rate (``clk`` at
8.47 ns, both port clocks at 10 ns, ``spi_sclk`` at 40 ns) is listed below.
It comes from the sign-off power check of run r19 at the typical corner, with
activity from a simulation without cell delays, so glitch power is left out.
The whole chip's figure, 66.36 mW, counts the partition at the 26.11 mW of
its own run (run r18, on the same layout), which is how the check counts
the partition. The top's own instances, pads and tile-buffer macros
included, make up the remaining 40.25 mW. The figures are therefore
estimates.

.. table:: Power, workload at port rate (run r19, estimate)

   ================================ ==========
   Part                             Power
   ================================ ==========
   Whole chip                       66.4 mW
   Of which the deflate partition   26.1 mW
   Of which the pads                18.3 mW
   ================================ ==========

The four pads of each supply share the current by their position, as
listed below (run r19, ``make own-current-density``). The two western pads
of each rail lie over the tile buffers and the encoder, which draw most of
the top's current, and the two eastern pads over the partition, which is
fed through the top's TopMetal2 straps as well. The busiest pad carries
16.1 mA, and no pad more than 8.4% of the DC limit of its pin and its joint to the ring.

.. table:: Share of each supply pad in its rail's current (run r19)

   ======= ===== ===== ===== =====
   Rail    Pad 0 Pad 1 Pad 2 Pad 3
   ======= ===== ===== ===== =====
   ``VDD`` 37.1% 40.3% 14.4% 8.3%
   ``VSS`` 31.4% 37.7% 11.9% 19.0%
   ======= ===== ===== ===== =====

2. Clocks and Reset
===================

Every clock is asynchronous to every other, so no phase relation between
them is needed on the board. The clocks are listed below.

.. table:: Clocks

   ============== ================= ============================== ==========================
   Pin            Frequency         Source                         Use
   ============== ================= ============================== ==========================
   ``clk``        118 MHz (8.47 ns) Board oscillator               Core, SRAMs, BIST, scan
   ``vi_clk``     100 MHz at most   Video capture device           Video capture
   ``so_clk``     100 MHz at most   Network SoC                    Stream launch, returned on
                                                                   ``so_clk_out``
   ``spi_sclk``   25 MHz at most    SoC, SPI master, mode 0        SPI shift register
   ============== ================= ============================== ==========================

``rst_n`` is asserted asynchronously. Its release passes a two-stage
synchronizer in each of the core, video and stream domains. The core domain
leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, and
the video and stream domains at the second rising edge of their own clock
after the core domain has. A soft reset is released the same way, counted
from the ``clk`` edge after its bit is cleared. The video and stream paths
therefore stay in reset until ``vi_clk`` and ``so_clk`` run, with
``vi_ready`` and ``so_valid`` low. The SPI target
has no free-running clock and is reset by ``rst_n`` alone, but every register
access is completed in the core domain, so ``clk`` must run for SPI accesses
to take effect.

3. Bring-up over SPI
====================

3.1 Access
----------

An access is one low period of ``spi_cs_n``. The first byte is the command,
with bit 7 set for a read and bits 6:0 holding the register address. A write
sends 32 data bits after it, most significant bit first, and takes effect
only when all 40 bits arrive. A read sends eight dummy bits and then returns
32 data bits on ``spi_miso``, 48 clocks in all. Registers and fields are
given in the Interface Specification, section 4.2. The accesses used below
are listed in the following table, as bytes on ``spi_mosi``.

.. table:: Bring-up accesses

   ====================================== ===================== ================================
   Access                                 Bytes on ``spi_mosi`` Result
   ====================================== ===================== ================================
   Read ``ID``                            ``80 xx xx xx xx xx`` ``52 46 42 45`` after the dummy
                                                                byte
   Write ``CTRL`` = 0x26 (hold encoder    ``01 00 00 00 26``    Encoder pipeline in reset,
   in reset, Hextile, four candidates)                          BIST may start
   Write ``CMD`` = 0x02 (``BIST_START``)  ``02 00 00 00 02``    BIST runs for about 44 us
   Read ``STATUS``                        ``83 xx xx xx xx xx`` ``BIST_DONE`` (bit 2), fail bits
                                                                15:8
   Write ``CTRL`` = 0x07 (ZRLE, four      ``01 00 00 00 07``    Releases the pipeline, ZRLE at
   candidates)                                                  chain depth 4
   Write ``IRQ_ENABLE`` = 0x03            ``05 00 00 00 03``    ``irq`` on BIST end and framing
                                                                errors
   Write ``CMD`` = 0x01 (``RESTART``)     ``02 00 00 00 01``    A new zlib stream begins
   ====================================== ===================== ================================

3.2 Sequence
------------

A board brings the chip up in the following order.

1. Hold ``rst_n`` low while the supplies come up and ``clk`` starts, then
   release it. ``CTRL`` resets to 0x06, which is Hextile with four chain
   candidates.
2. Read ``ID`` and compare it with 0x52464245.
3. If memory BIST is wanted, write ``CTRL`` with ``ENC_RST`` set, write
   ``BIST_START``, and read ``STATUS`` until ``BIST_DONE`` is set (or, with
   ``IRQ_ENABLE`` bit 0 set, wait for ``irq``). ``BIST_FAIL`` and
   ``BIST_MACRO`` name any failing macro. A start while ``ENC_RST`` is clear
   is refused (``BIST_REFUSED``).
4. Write ``CTRL`` with the encoding (``ENC``: 0 Hextile, 1 ZRLE), the chain
   depth (``DEPTH``: candidates less one, 1 to 8 candidates) and every
   soft-reset bit clear. A tile keeps the values sampled when its encoding
   began, so a change applies from the next tile on.
5. Write ``IRQ_ENABLE`` for the events the SoC wants on ``irq``, and clear
   ``IRQ_STATUS`` by writing ones to it.
6. Let the SoC raise ``so_ready`` and the video source send tiles.

The ZRLE capacity target (6,144 core cycles per tile on the mean of the
desktop workload) is met at chain depth 4, with 5,062 cycles measured by the
sign-off command's bench check on the commit of run r11. No capacity figure
has been measured at other depths.

3.3 Reading frames
------------------

Each tile arrives as one frame (Interface Specification, section 2.2). The
SoC reads the four header bytes, then length bytes of 1 to 32 each followed
by that many payload bytes, and stops at the length byte 0. ``ENC`` tells
the SoC whether the payload is Hextile (5) or ZRLE (16). Every tile taken
from a slot takes a sequence number, so a gap in the numbers shows that
frames were dropped (Interface Specification, section 5).

The SoC writes the RFB rectangle header itself, with the tile's position
following from the order of the tiles. For Hextile the payload follows the
header as it is. For ZRLE the rectangle carries a four-byte length word ahead
of the zlib data, and the chip cannot know it while it sends. The SoC must
therefore hold the payload until the frame's end, or reserve the word, and
write the sum of the frame's chunk lengths into it.

Every ZRLE payload ends on a byte boundary with the sync flush ``00 00 FF
FF``. ``FLAGS`` bit 0 marks the frame whose payload opens a new zlib stream
with the header ``48 0D``. A ZRLE client keeps one zlib stream for its whole
connection, so a flagged frame can only go to a client whose connection
starts with it. A new stream begins after reset, after ``RESTART``, after
``ENC_RST`` or ``SO_RST``, and after BIST. The SoC writes ``RESTART`` when a
new client connects, and the first flagged frame after it is the first ZRLE
frame that the new client receives. That frame can be the tile already in the
encoder or the next ZRLE tile.

4. Board Timing at the Pins
===========================

The budgets at the pins are those of the Interface Specification, section
1.2, and every output is timed into 10 pF. The board must meet them as
follows.

- The video source launches ``vi_data``, ``vi_valid`` and ``vi_first`` from
  its own ``vi_clk`` edge, and the chip samples them on the rising edge. The
  source samples ``vi_ready`` on the rising edge and may send up to eight
  more pixels after it sees ``vi_ready`` low (Interface Specification,
  section 3.2).
- ``so_data`` and ``so_valid`` change on the rising edge of ``so_clk_out``,
  so the SoC samples them on its falling edge. After ``so_ready`` falls at
  the pin, up to four more bytes arrive.
- ``spi_miso`` is valid 15 ns after the falling edge of ``spi_sclk``. At
  25 MHz this leaves 5 ns before the master's next rising edge, so a slower
  clock is needed if the board's MISO path takes longer. ``spi_cs_n`` may rise
  half a period after the last rising edge.

Run r19 meets these budgets at the top in every mode and at every corner,
with a worst setup slack of +0.280 ns at the pins (``so_data[0]``; +0.402 ns
at ``vi_ready``) and a worst hold slack of +0.043 ns over the core and port
clocks. The sign-off extraction leaves the metal fill out. Taken as
grounded metal it costs ``vi_ready`` 0.111 ns in the flow's session, which
keeps +0.279 ns there (``make fill-effect``, run r19).

4.1 Tile rate at 100 MHz ports
------------------------------

With both port clocks at 100 MHz the board sees one frame about every 5,709
core cycles in Hextile and 7,296 in ZRLE (48.4 and 61.8 us), on the desktop
workload of 24 tiles (Design Specification, section 9.1). The encoder's
capacity is higher (1,356 and 5,062 cycles a tile), but the video port takes
4,836 core cycles for each tile, and with two tile slots a tile that holds
its slot longer than that keeps the source waiting on ``vi_ready``. In
Hextile the holds come from raw tiles at the stream port (about 10,000 cycles
for 8,470 bytes), and in ZRLE from photo tiles in the deflate (about 31,000
cycles each). A source that sends tiles back to back must therefore follow
``vi_ready`` and must not count on a fixed tile rate. The interval depends on
the mix and order of the tiles, and only this one workload has been run.

5. Test Modes on the Tester
===========================

Memory BIST runs over SPI in the functional mode, as in section 3.2. A run
takes about 5,200 core cycles and tests all eight SRAM macros with March C-.
``STATUS`` bits 15:8 name each failing macro (Interface Specification,
section 6).

Scan uses ``test_mode`` high, which runs every domain from ``clk`` and takes
every domain reset from ``rst_n`` directly, so ``rst_n`` must stay high while
patterns shift and capture. ``scan_en`` high selects shift. The four chains
enter on ``vi_data[3:0]`` and leave on ``so_data[3:0]``, and shift at 25 MHz.
Each chain takes 3,859 to 3,860 shift cycles in the layout of run r19, the
partition's part included. The tester sequences and pattern use are given in
the Test Procedures.

6. Open Items
=============

Release 1.2 is signed off at the partition (SIGNOFF PASS in its sign-off
and release runs, run r18, on the same GDS as run r19). At the top every
check of the sign-off command passes but one, which is held as a fault of
the sign-off command, so the top is not signed off (SIGNOFF FAIL on that
check alone in its release run, run r19). The top's ``drc`` check with the
kit's extra DRC rules, which the release run leaves out, passes on the
final GDS of run r19.
Both levels are timed with the metal fill as grounded metal, and no
endpoint fails with it (section 7). The items still open are listed
below, each with its figure.

.. table:: Open items

   ============================== ======================================================= ===========
   Item                           Figure                                                  Source
   ============================== ======================================================= ===========
   Top ``routing`` check          The check counts the 41 signal pads' bond-pad           r07 to r19
                                  terminals on TopMetal2 as 41 nets above Metal5. It is
                                  held as a fault of the sign-off command. The floorplan
                                  check finds no signal wire above Metal5
   Partition ``mutants`` check    Passes with 27 of 30 mutants caught (26 needed). Two    r18
                                  survivors are not reached from the chip's pins, and
                                  one equivalent mutant's proof can run out of its CPU
                                  allowance under load
   Ball identifiers               Not among the design's inputs. The Pad and Ball List    --
                                  gives the board's pin order only
   Power-up order                 Not stated by the kit's I/O library (section 1.2)       --
   ============================== ======================================================= ===========

The tile interval at 100 MHz ports (section 4.1) is not a defect but
matters to the board, because with a tile interval above the video port's
4,836 core cycles ``vi_ready`` holds back a source that sends tiles back to
back.

7. Hand-off Views and Constraints
=================================

``make handoff`` delivers each level with its GDS, LEF, netlist, SPEF and
Liberty view of each corner, and the resolved constraints of each mode and
corner (``sdc/MODE_CORNER.sdc``). The partition's Liberty views are the
files that the top's flow and the top's sign-off read, each written from
the extraction at its own corner's RC. Against views written at nominal RC
for every corner, they move the worst hold path through the partition's
pins at the fast corner from +0.285 to +0.259 ns and the worst setup path
at the slow corner from +1.000 to +1.046 ns (run r16, the top's flow
sessions). The worst paths of the top lie inside the core and do not move.

Each SDC file reads in a plain OpenSTA session with the package's netlist,
the partition's Liberty view and the kit's standard-cell, SRAM and pad
Liberty, which the package does not carry. The pad-ring cells without a
Liberty view (``bondpad_70x70``, ``sg13g2_Corner`` and the I/O fillers)
link as black boxes. The timing reports of the package read the extraction
with the chip's metal fill as grounded metal. The manifest gives the
commit and the checksum of every file, each level's GDS among them.

8. Slack in the Timing Views
============================

The layouts of release 1.1 (run r16) are timed in four views, which read
the same database and constraints and differ in their Liberty and
parasitics. The worst setup slack of the top at the slow corner in each view
is listed below.

.. table:: Worst setup slack of the top in each view (run r16)

   =====================================  ==========  ==============================================
   View                                   Slack       Liberty and parasitics
   =====================================  ==========  ==============================================
   Sign-off command, ``slack`` check      +0.279 ns   The command's own cell Liberty and extraction
   ``make fill-signoff``                  +0.246 ns   As sign-off, plus the metal fill's change
   Flow's final database                  +0.064 ns   The kit's Liberty, the flow's extraction
   ``make handoff``, step ``timing``      +0.032 ns   The kit's Liberty, the extraction with fill
   =====================================  ==========  ==============================================

Chip integration times the partition and the top with the hand-off's
views and the kit's current Liberty, so the hand-off figures are the ones
to integrate against. The difference from the sign-off figures is split
into its causes below.

8.1 Method
----------

``make timing-split`` times each level in a chain of sessions, each of which
changes one input of the one before, from the sign-off setting to the
hand-off setting. The sessions read the layout database as the sign-off
command does. The SPEF is read before the SDC and again after it, clocks
are propagated, and on-chip variation and the recovery, removal and
clock-gating checks are enabled. The steps are listed below.

.. table:: Steps of the timing split

   ===================  ======================================================================
   Step                 Input changed
   ===================  ======================================================================
   (a) Liberty          The command's standard-cell Liberty (revision 0.1.3, the flow
                        platform's copy) is replaced by the kit's current one (revision 0.1.4)
   (b) Extraction       The command's parasitics are replaced by the flow's
                        ``final_CORNER.spef``
   (c) Fill             The flow's extraction is replaced by the extraction with the chip's
                        metal fill of ``make fill-effect``, which gives the hand-off setting
   (d) Partition view   The partition's Liberty view is replaced by its netlist and its SPEF
                        with fill, past the hand-off setting
   Remainder            Hand-off slack less sign-off slack and steps (a) to (c)
   ===================  ======================================================================

The SRAM, pad and partition views are the same files at sign-off and
hand-off, so step (a) is the standard-cell revision alone. The command's
extraction and the flow's are the same file apart from its date, because
both come from the same database, rules and via resistances. Step (b) is
therefore zero, and it is timed all the same.

The sign-off command and the hand-off both time the partition by its
Liberty view, so step (d) is not part of the difference between them. It is
timed past the hand-off setting, in OpenSTA sessions on the top's final
netlist with the partition's view against the flat netlists of both levels
with the partition's SPEF. For the partition's own endpoints, step (d) is
their slack in the flat chip less their slack in the partition alone. The
sessions read every SPEF before the SDC and again after it, and the second
read of the top's SPEF drops the partition's wire from the 99 nets that
cross its edge. That wire is therefore joined to the top's nets in copies of
the SPEF files before the flat session. Without the join, the top's clock
buffer that feeds the partition saw 0.18 pF instead of 0.39 pF (0.37 pF
with the partition's view), and step (d) of the top's ``u_merge`` endpoints
read -0.121 ns instead of -0.014 ns. The flat timing check (``make
own-flat-timing``) reads each SPEF once and keeps that wire: on the release
1.1 build its clock net into the partition reads 0.30 pF, against 0.12 pF
with the top's SPEF alone or read again.

The ten worst endpoints of each level are taken by their sign-off slack
over every mode, each in its worst mode. The sign-off slack comes from the
command's own session files, the fill-signoff slack from ``make
fill-signoff``, and the flow and hand-off slack from the fill-effect
sessions without and with fill. These sessions read the same inputs as the
flow's final report and the hand-off report, and agree with the worst slack
of each and with the hand-off report's ten paths of each mode and check.
The first session of the chain gives the sign-off command's slack and the
fill session the hand-off slack at every row, so the remainder is zero to
0.1 ps.

8.2 Results
-----------

The Liberty revision is the main cause. It takes 0.15 to 0.22 ns from the
top's worst setup endpoints inside the core, 0.19 to 0.30 ns from the
partition's ten worst, and 0.01 to 0.03 ns from hold. The top's output
ports, whose paths run mostly through pad cells, lose 0.01 to 0.03 ns
(``so_data[0]``, the top's worst setup endpoint at sign-off, 0.031 ns).
The fill takes up to a further 0.11 ns of setup and moves hold by -0.007
to +0.035 ns. The partition's view is within 0.02 ns of its netlist at
every row (run r19).

The partition's ten worst setup endpoints at the slow corner are listed
below, in ns (run r19, ``make timing-split`` on the release 1.2 build).

.. table:: Setup split of rfbe_deflate, slow corner (run r19)

   ==================================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========
   Endpoint                            Mode  Sign-off  Fill-signoff  Flow final  Hand-off  (a) Liberty  (b) Extraction  (c) Fill  (d) Partition  Remainder
   ==================================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========
   u_engine/stage_b_forward[6]_reg/D   func    0.5414        0.4706      0.3507    0.2799      -0.1907         +0.0000   -0.0708        +0.0000    +0.0000
   u_engine/pre_end_offset[2]_reg/D    func    0.5505        0.5344      0.3645    0.3485      -0.1860         +0.0000   -0.0161        -0.0000    +0.0000
   u_engine/stage_b_forward[3]_reg/D   func    0.6069        0.5527      0.4166    0.3623      -0.1903         +0.0000   -0.0543        +0.0000    +0.0000
   u_engine/stage_b_forward[4]_reg/D   func    0.6115        0.5570      0.4213    0.3669      -0.1902         +0.0000   -0.0544        +0.0000    +0.0000
   u_engine/hist_write_mask[41]_reg/D  func    0.6211        0.6152      0.3222    0.3162      -0.2989         +0.0000   -0.0059        +0.0052    +0.0000
   u_engine/hist_write_mask[40]_reg/D  func    0.6230        0.6171      0.3241    0.3181      -0.2989         +0.0000   -0.0059        +0.0052    +0.0000
   u_engine/stage_b_forward[2]_reg/D   func    0.6244        0.5780      0.4330    0.3866      -0.1914         +0.0000   -0.0464        +0.0000    +0.0000
   u_engine/hist_write_mask[46]_reg/D  func    0.6354        0.6398      0.3368    0.3412      -0.2986         +0.0000   +0.0044        +0.0052    +0.0000
   u_engine/hist_write_mask[45]_reg/D  func    0.6356        0.6401      0.3370    0.3415      -0.2986         +0.0000   +0.0046        +0.0052    +0.0000
   u_engine/hist_write_mask[47]_reg/D  func    0.6356        0.6400      0.3370    0.3414      -0.2986         +0.0000   +0.0044        +0.0052    +0.0000
   ==================================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========

The partition's ten worst hold endpoints at the fast corner are listed
below, in ns (run r19).

.. table:: Hold split of rfbe_deflate, fast corner (run r19)

   =========================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========
   Endpoint                   Mode  Sign-off  Fill-signoff  Flow final  Hand-off  (a) Liberty  (b) Extraction  (c) Fill  (d) Partition  Remainder
   =========================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========
   u_link0/u_macro/A_BM[15]   func    0.0554        0.0748      0.0301    0.0495      -0.0253         +0.0000   +0.0194        +0.0074    +0.0000
   u_link0/u_macro/A_BM[17]   func    0.0570        0.0917      0.0311    0.0657      -0.0260         +0.0000   +0.0347        +0.0074    +0.0000
   u_link0/u_macro/A_BM[41]   func    0.0591        0.0758      0.0329    0.0497      -0.0261         +0.0000   +0.0168        +0.0074    +0.0000
   u_hist/u_macro/A_DIN[26]   func    0.0595        0.0718      0.0350    0.0473      -0.0245         +0.0000   +0.0123        +0.0074    +0.0000
   u_link0/u_macro/A_BM[16]   func    0.0596        0.0919      0.0348    0.0671      -0.0248         +0.0000   +0.0323        +0.0074    +0.0000
   u_link0/u_macro/A_DIN[34]  func    0.0599        0.0728      0.0350    0.0478      -0.0249         +0.0000   +0.0128        +0.0075    +0.0000
   u_link0/u_macro/A_BM[35]   func    0.0600        0.0778      0.0348    0.0526      -0.0252         +0.0000   +0.0178        +0.0074    +0.0000
   u_link0/u_macro/A_DIN[18]  func    0.0620        0.0965      0.0376    0.0721      -0.0244         +0.0000   +0.0345        +0.0074    +0.0000
   u_link0/u_macro/A_BM[43]   func    0.0622        0.0822      0.0360    0.0561      -0.0262         +0.0000   +0.0200        +0.0075    +0.0000
   u_link0/u_macro/A_DIN[2]   func    0.0625        0.0913      0.0369    0.0657      -0.0256         +0.0000   +0.0288        +0.0074    +0.0000
   =========================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========

The top's ten worst setup endpoints at the slow corner are listed below,
in ns (run r19).

.. table:: Setup split of rfbe_chip, slow corner (run r19)

   ===================================================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========
   Endpoint                                             Mode  Sign-off  Fill-signoff  Flow final  Hand-off  (a) Liberty  (b) Extraction  (c) Fill  (d) Partition  Remainder
   ===================================================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========
   so_data[0]                                           func    0.2803        0.2663      0.2496    0.2356      -0.0306         +0.0000   -0.0140        -0.0001    +0.0000
   _29335_/GATE                                         func    0.3881        0.3366      0.2365    0.1849      -0.1516         +0.0000   -0.0515        +0.0000    +0.0000
   vi_ready                                             func    0.4018        0.2904      0.3908    0.2794      -0.0110         +0.0000   -0.1114        +0.0000    +0.0000
   u_core/u_encoder/u_color/palette[127]_reg/D          func    0.4205        0.3772      0.2342    0.1909      -0.1863         +0.0000   -0.0433        +0.0000    +0.0000
   _29338_/GATE                                         func    0.4434        0.4014      0.2905    0.2484      -0.1529         +0.0000   -0.0421        +0.0000    +0.0000
   u_core/u_encoder/u_hextile/u_emit/hex_data[0]_reg/D  func    0.4619        0.3545      0.2667    0.1593      -0.1952         +0.0000   -0.1074        -0.0179    +0.0000
   u_core/u_encoder/u_color/palette[126]_reg/D          func    0.4718        0.3924      0.3056    0.2262      -0.1662         +0.0000   -0.0794        +0.0000    +0.0000
   u_core/u_encoder/u_color/palette[113]_reg/D          func    0.5055        0.4634      0.3364    0.2943      -0.1691         +0.0000   -0.0421        +0.0000    +0.0000
   u_core/u_encoder/u_hextile/u_merge/list[689]_reg/D   func    0.5264        0.4142      0.3045    0.1923      -0.2219         +0.0000   -0.1122        -0.0179    +0.0000
   u_core/u_encoder/u_hextile/u_merge/list[721]_reg/D   func    0.5317        0.4267      0.3098    0.2047      -0.2219         +0.0000   -0.1051        -0.0179    +0.0000
   ===================================================  ====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========

The top's ten worst hold endpoints at the fast corner are listed below,
in ns (run r19).

.. table:: Hold split of rfbe_chip, fast corner (run r19)

   ====================================================  =====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========
   Endpoint                                              Mode   Sign-off  Fill-signoff  Flow final  Hand-off  (a) Liberty  (b) Extraction  (c) Fill  (d) Partition  Remainder
   ====================================================  =====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========
   u_core/u_tile_writer/u_tb1/u_macro/A_DIN[61]           func    0.0434        0.0733      0.0258    0.0557      -0.0176         +0.0000   +0.0299        +0.0000    +0.0000
   u_core/u_encoder/u_hextile/fill_index[48][14]_reg/D   shift    0.0456        0.0407      0.0272    0.0224      -0.0183         +0.0000   -0.0049        +0.0000    +0.0000
   u_core/u_encoder/u_hextile/fill_index[47][2]_reg/SCD  shift    0.0492        0.0438      0.0309    0.0254      -0.0183         +0.0000   -0.0054        +0.0000    +0.0000
   u_core/u_encoder/u_hextile/fill_index[46][2]_reg/D    shift    0.0493        0.0427      0.0311    0.0245      -0.0182         +0.0000   -0.0066        +0.0000    +0.0000
   u_core/u_encoder/u_hextile/fill_index[50][8]_reg/D    shift    0.0540        0.0495      0.0359    0.0314      -0.0181         +0.0000   -0.0045        +0.0000    +0.0000
   u_core/u_tile_writer/u_tb0/u_macro/A_BIST_ADDR[7]      func    0.0547        0.0797      0.0414    0.0664      -0.0133         +0.0000   +0.0250        +0.0000    +0.0000
   u_core/u_encoder/u_hextile/fill_index[50][8]_reg/SCD  shift    0.0553        0.0531      0.0267    0.0245      -0.0285         +0.0000   -0.0022        +0.0000    +0.0000
   u_core/u_framer/chunk_word[0][208]_reg/SCD             func    0.0569        0.0549      0.0353    0.0332      -0.0217         +0.0000   -0.0020        +0.0000    +0.0000
   u_core/u_tile_writer/u_tb0/u_macro/A_DIN[6]            func    0.0588        0.0837      0.0345    0.0594      -0.0243         +0.0000   +0.0249        +0.0000    +0.0000
   u_core/u_tile_writer/u_tb0/u_macro/A_DIN[32]          shift    0.0596        0.0901      0.0338    0.0643      -0.0258         +0.0000   +0.0305        +0.0000    +0.0000
   ====================================================  =====  ========  ============  ==========  ========  ===========  ==============  ========  =============  =========

The split covers the ten worst endpoints of each check at its own corner.
The typical corner and endpoints beyond the ten were not split.

9. Spare Cells
==============

Both levels carry groups of spare cells for fixes in the metal layers after
tape-out. Every group holds one each of ``sg13g2_inv_1``, ``nand2_1``,
``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, ``buf_1`` and
``dfrbpq_1``, side by side in one row, 33.6 um long. The groups lie on a
staggered grid of 325.44 um by 147.42 um (39 rows), so that every standard
cell is within 150 um of a group's nearest cell. The groups of each level are
listed below (run r17, from the placement stage, at which the groups are placed
FIRM and stay).

.. table:: Spare groups

   ================== ======== ============= ========================= ==========================
   Level              Groups   Spare cells   Share of standard cells   Layout
   ================== ======== ============= ========================= ==========================
   ``rfbe_deflate``   33       297           1.02% of 29,048           31 in a row, 2 stacked
   ``rfbe_chip``      99       891           1.82% of 48,893 (tree)    99 in a row
   ================== ======== ============= ========================= ==========================

``make handoff`` lists every spare cell of each level with its cell,
position and orientation (``LEVEL/spare_cells.csv``), and ``make
own-spares`` checks the rules above on the final databases. Instance names
are ``spare_gNNN_KIND``, where NNN numbers the groups of a level from south
to north and KIND is ``inv``, ``nand2``, ``nor2``, ``and2``, ``or2``,
``xor2``, ``mux2``, ``buf`` or ``dff``.

Every spare input is tied high, to a shared tie cell (``tie_high_N``). The
flip-flop's clock pin is on the ungated core clock (``clk`` in the
partition, ``p2c_clk`` at the top), and its ``D`` and ``RESET_B`` are high.
Every output is open. A change in the metal layers uses a group as
follows:

1. Pick the group nearest to the logic that changes, from the spare list.
2. Cut the spare input's wire to its tie cell, and route the new signal to
   it. A tie cell whose pins are all taken away is left in place.
3. Route the spare output to its new loads, after cutting the old driver's
   wire to them.
4. For the flip-flop, route ``D`` and, where a reset is needed, ``RESET_B``.
   Its clock needs no change.
5. Run the same sign-off on the changed layout, with the base layers
   compared against the released GDS.

