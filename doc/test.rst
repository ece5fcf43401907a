.. ============================================================================
.. test.rst : memory BIST and scan procedures on the tester
.. ============================================================================

==============================
Paxton-RFBE Test Procedures
==============================

Paxton-RFBE is tested in two ways. Memory BIST runs March C- on all eight
SRAM macros in functional mode, started and read over the SPI target. Scan
covers every flip-flop of both levels on four chains, shifted at 25 MHz on
``clk`` with ``test_mode`` high.

1. Test Settings
================

The chip is tested in the three settings listed below. The timing modes are
those of the Design Specification, section 6.

.. table:: Test settings

   ============== ============= =========== ================ ============== ==========================
   Setting        ``test_mode`` ``scan_en`` ``clk`` period   Timing mode    Use
   ============== ============= =========== ================ ============== ==========================
   Functional     0             0           8.47 ns          ``func``,      Operation, BIST
                                                             ``bist``
   Scan shift     1             1           40 ns (25 MHz)   ``shift``      Loading and unloading
   Scan capture   1             0           40 ns (25 MHz)   ``shift``      One capture cycle
   ============== ============= =========== ================ ============== ==========================

2. Memory BIST
==============

2.1 Operation
-------------

Each level holds one BIST engine, clocked by ``core_clk``, that tests its
four macros at once through their ``A_BIST_*`` pins. The top's engine tests
tb0 to tb3 and the partition's engine tests hist, head, link0 and link1. A
single ``BIST_START`` runs both engines. The March C- elements are up(w0),
up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), with one
access a cycle. Each run makes 5,120 accesses at every macro, and every bit
of a macro is written with the same value. Read data is compared in each SRAM
wrapper, and a mismatch sets that macro's fail flag for the rest of the run.

The macro forbids any access in the cycle before and after ``A_BIST_EN``
changes. The engine therefore holds ``A_BIST_MEN`` low for two cycles on
each side of both changes, which adds eight guard cycles to the run. From the
accepted start until both engines have ended and their guard cycles have
passed, the tile writer and the encoder pipeline are held in reset whatever
``CTRL`` holds, so the functional enables of every macro are low and
``vi_ready`` and ``so_valid`` stay low.

2.2 Conditions
--------------

BIST runs in the functional setting, with ``clk`` at 8.47 ns, the period at
which mode ``bist`` is signed off. The rules below must hold.

.. table:: BIST rules

   ============================================ ================================================
   Rule                                         Effect if broken
   ============================================ ================================================
   ``CTRL.ENC_RST`` is set before the start     The start is refused (``BIST_REFUSED``) and
                                                traffic continues
   No run is in progress at the start           The start is refused and the run continues
   ``rst_n`` stays high until the run ends      The run is lost and every result is cleared
   ``test_mode`` and ``scan_en`` stay low       The clocks, resets and flip-flop inputs are
                                                those of scan
   ``spi_sclk`` is at most 25 MHz, mode 0       Outside the pin timing of the Interface
                                                Specification, section 1.2
   ============================================ ================================================

Video and stream traffic need not stop, since the ports take no transfer
while the logic behind them is held. Tiles in flight when ``ENC_RST`` is set
are discarded (Interface Specification, section 5). Registers can be read at
any time during a run. ``ENC_RST`` can be cleared during a run, and the
pipeline then leaves reset when the run ends.

2.3 Start sequence
------------------

A write is a command byte (bit 7 clear, register address in bits 6:0)
followed by 32 data bits. A read is a command byte with bit 7 set, a dummy
byte and 32 data bits. All bits are sent most significant bit first, one
access for each low period of ``spi_cs_n`` (Interface Specification,
section 4.1). The sequence below starts from the reset value of ``CTRL``
(0x00000006). From another value, the same value with bit 5 set is written
in step 2 and restored in step 7.

.. table:: BIST sequence on the SPI target

   ==== ================================== ========================= ===================================
   Step Access                             Bytes on ``spi_mosi``     Expected
   ==== ================================== ========================= ===================================
   1    Write ``IRQ_ENABLE`` (0x05),       05 00 00 00 01            ``irq`` will rise at the end
        0x00000001
   2    Write ``CTRL`` (0x01), 0x00000026  01 00 00 00 26            ``ENC_RST`` set
   3    Write ``CMD`` (0x02), 0x00000002   02 00 00 00 02            ``BIST_START``
   4    Read ``STATUS`` (0x03)             83 00 00 00 00 00         ``spi_miso`` 00 00 00 00 02 after
                                                                     the command byte (``BIST_RUN``)
   5    Wait until ``irq`` is high, or     --                        5,137 core cycles (section 2.4)
        read ``STATUS`` until bit 1 is 0
   6    Read ``STATUS`` (0x03)             83 00 00 00 00 00         Result (section 2.5)
   7    Write ``CTRL`` (0x01), 0x00000006  01 00 00 00 06            Pipeline released
   8    Write ``IRQ_STATUS`` (0x04),       04 00 00 00 01            ``irq`` low
        0x00000001
   ==== ================================== ========================= ===================================

A write reaches its register within eight core cycles after its 40th rising
edge, and a read samples its register during the dummy byte. At 25 MHz the
command byte of the next transfer alone takes 320 ns, about 38 core cycles,
so no wait is needed between steps. ``BIST_END`` must be cleared
before the next run if ``irq`` is used to detect its end.

2.4 Duration
------------

``irq`` is launched by the 5,136th rising edge of ``clk`` after the 40th
rising edge of ``spi_sclk`` in the ``CMD`` write, or one edge later where the
SPI crossing resolves late, so a run takes about 43.5 us at 8.47 ns. Of these
cycles, 5,120 are accesses and eight are guard cycles. The rest are the SPI
crossing, the start register of each level, and the status and interrupt
registers. The count depends neither on the data nor on a fault, and the
time scales with the period of ``clk``. A fixed wait in place of step 5 must
therefore exceed 5,137 core cycles.

The testbench (run ``bist``) measures the time from that ``spi_sclk`` edge
to the first ``clk`` edge at which it sees ``irq`` high, in core periods
rounded up. It read 5,137 in the sign-off command's bench check at both
levels in run r11 and on the RTL of commit c831f7d, and ``bash
tb/run_bench.sh --only bist`` printed ``FIGURE bist_cycles 5137`` at commit
935995b. Every one of the 16 fault runs of section 2.6 on the partition's
netlists of run r11 took the same 5,137 cycles.

2.5 Result
----------

The BIST fields of ``STATUS`` are listed below. Bits 7:5 and 31:16 read 0.

.. table:: STATUS fields

   ====== ================== =============================================================
   Bits   Name               Meaning
   ====== ================== =============================================================
   0      ``BUSY``           A tile is in the encoder
   1      ``BIST_RUN``       A run is in progress
   2      ``BIST_DONE``      The last run has ended
   3      ``BIST_REFUSED``   The last start was refused. Cleared by an accepted start
   4      ``BIST_FAIL``      At least one bit of 15:8 is set
   15:8   ``BIST_MACRO``     One bit for each macro that failed in the last run
   ====== ================== =============================================================

A run passes when ``STATUS`` masked with 0x0000FF1E reads 0x00000004. It
fails when bit 4 is set, and bits 15:8 then name every failing macro as
listed below. ``IRQ_STATUS`` bit 0 (``BIST_END``) is set at the end of every
run, passed or failed. ``BIST_MACRO`` is written once, at the end of a run,
and an accepted start clears it.

.. table:: Failing macro bits

   ===== ========= ======================================== =========== ==========================
   Bit   Macro     Instance                                 Level       ``STATUS``, this macro
                                                                        failing alone
   ===== ========= ======================================== =========== ==========================
   8     tb0       ``u_core/u_tile_writer/u_tb0/u_macro``   top         0x00000114
   9     tb1       ``u_core/u_tile_writer/u_tb1/u_macro``   top         0x00000214
   10    tb2       ``u_core/u_tile_writer/u_tb2/u_macro``   top         0x00000414
   11    tb3       ``u_core/u_tile_writer/u_tb3/u_macro``   top         0x00000814
   12    hist      ``u_core/u_deflate/u_hist/u_macro``      partition   0x00001014
   13    head      ``u_core/u_deflate/u_head/u_macro``      partition   0x00002014
   14    link0     ``u_core/u_deflate/u_link0/u_macro``     partition   0x00004014
   15    link1     ``u_core/u_deflate/u_link1/u_macro``     partition   0x00008014
   ===== ========= ======================================== =========== ==========================

2.6 Fault injection
-------------------

The bench run ``bist_fault`` sets ``ENC_RST`` and runs BIST 17 times. In
each of the first 16 runs the testbench's macro model holds one bit of one
word stuck at 0 or at 1, at a word and bit drawn at random, for each of the
eight macros in turn and both values. Each of these runs must end with
``BIST_DONE``, ``BIST_FAIL`` and exactly that macro's bit of ``BIST_MACRO``.
The 17th run has no fault and must end with ``STATUS`` clean. The bench
fails on any other value, and a passing run has therefore named all 16
faults.

The runs of ``bist_fault`` on the RTL and on each netlist are listed below.
Gate-level runs use the cells' logic without delays and start from three
random states and from all ones (seed1, seed2, seed3, ones). Each level's
netlist is simulated with the other level from its RTL.

.. table:: Fault injection runs

   ================ ============================ ====================== ============ =============================
   Level            Netlist                      Other level            Result       Run
   ================ ============================ ====================== ============ =============================
   Both             RTL                          RTL                    Pass         ``bench`` check, r11, both
                                                                                     levels
   Both             RTL                          RTL                    Pass, 16     ``tb/run_bench.sh --only
                                                                        of 16 named  bist_fault``, commit 935995b
   Partition        Synthesised                  RTL                    Pass, four   ``gatesim`` check, r11
                                                                        starts
   Partition        Final (routed)               RTL                    Pass, four   ``gatesim`` check, r11
                                                                        starts
   Top              Synthesised                  Partition RTL          Pass, four   ``gatesim`` check, r11
                                                                        starts
   Top              Final (routed)               Partition RTL          Pass, four   ``gatesim`` check, r11
                                                                        starts
   Chip             Both final netlists together --                     Not run      --
   ================ ============================ ====================== ============ =============================

The faults drawn in one of these runs, on the partition's final netlist from
start seed1, are listed below as an example. Each was named by its own bit
of ``BIST_MACRO`` after 5,137 cycles. The logs of the partition's runs hold
16 such lines for every start of both netlists. For the top, the result
rests on the sign-off report's items, and the per-fault lines of that run
were not kept.

.. table:: Faults of one run (partition final netlist, seed1, run r11)

   ======== =========================== ===========================
   Macro    Stuck at 0 (bit, word)      Stuck at 1 (bit, word)
   ======== =========================== ===========================
   tb0      47, 431                     19, 44
   tb1      42, 206                     63, 283
   tb2      32, 87                      52, 17
   tb3      43, 336                     62, 246
   hist     42, 68                      41, 28
   head     1, 167                      6, 127
   link0    16, 139                     7, 393
   link1    55, 421                     55, 384
   ======== =========================== ===========================

The faults are those of the testbench's model, a single stuck bit at one
word. No other fault type was injected.

3. Scan
=======

3.1 Test mode
-------------

With ``test_mode`` high the clock muxes run the ``vi_clk``, ``so_clk`` and
SPI domains from ``clk``. Every domain reset is taken from ``rst_n`` through
the bypass mux of its reset synchronizer, the soft-reset bits of ``CTRL`` are
blocked, and ``spi_cs_n`` no longer clears the SPI bit counter and shift
registers. Shifted data therefore never resets a flip-flop. ``so_data[3:0]``
carry the four chain outputs through their test muxes. ``scan_en`` selects
the scan input of every flip-flop. Neither ``test_mode`` nor ``scan_en`` is
registered.

Because ``test_mode`` selects clocks, it is changed only while every clock
is stopped. The pin settings in test mode are listed below.

.. table:: Pins in test mode

   ================================================ =====================================================
   Pin                                              Setting
   ================================================ =====================================================
   ``test_mode``                                    1, set with every clock stopped
   ``scan_en``                                      1 to shift, 0 to capture
   ``clk``                                          40 ns, shift and capture clock of every flip-flop
   ``rst_n``                                        1 during shift and capture (section 3.4)
   ``vi_data[3:0]``                                 Scan inputs of chains 0 to 3
   ``so_data[3:0]``                                 Scan outputs of chains 0 to 3
   ``vi_clk``, ``so_clk``, ``spi_sclk``             Not used, held low
   ``spi_cs_n``                                     Held high
   ``vi_data[15:4]``, ``vi_valid``, ``vi_first``,   Functional inputs, taken in the capture cycle.
   ``so_ready``, ``spi_mosi``                       Held low in the shift simulation
   ``so_data[7:4]``, ``so_valid``, ``vi_ready``,    Follow the chain contents. Not compared during
   ``spi_miso``, ``irq``                            shift
   ``so_clk_out``                                   Follows ``clk``
   ================================================ =====================================================

The macros are not on the chains. Their inputs follow the chain contents
during shift, and their access rule around ``A_BIST_EN`` is not kept there,
so their contents and outputs are undefined in test mode. The wrapper
registers that take ``A_DOUT`` (``read_data``) therefore capture unknown
values, and a pattern set must mask them at unload unless it models the
macros.

3.2 Chains
----------

Every flip-flop of both levels is a scan flip-flop (``sg13g2_sdfrbpq``). The
netlists that the shift simulation of section 3.6 writes from the final
databases of run r11 hold 11,517 at the top and 3,892 in the partition, and
no other flip-flop type. Chain k enters on ``vi_data[k]``, runs through top
flip-flops and then through the partition's chain k (from its
``scan_in[k]`` to its ``scan_out[k]``), and leaves on ``so_data[k]``. A
lockup latch is placed wherever a chain changes clock tree, ten at the top
and none in the partition. The 32 falling-edge flip-flops of the SPI target
follow a chain head in one run. That run shifts one cycle less than its
flip-flop count, and the top's 11,517 flip-flops take 11,516 shift cycles.

The chain map is given below. Lengths are shift cycles, as listed by the
flow at scan stitching for the databases of run r11. A bit taken from
``vi_data[k]`` at one rising edge of ``clk`` is at ``so_data[k]`` after the
L-th rising edge, counting that edge, where L is the chain's length.

.. table:: Scan chains (run r11)

   ===== ================ ================ =========== ============= ==========
   Chain Scan in          Scan out         Top part    Partition     Chip
   ===== ================ ================ =========== ============= ==========
   0     ``vi_data[0]``   ``so_data[0]``   2,879       973           3,852
   1     ``vi_data[1]``   ``so_data[1]``   2,880       973           3,853
   2     ``vi_data[2]``   ``so_data[2]``   2,879       973           3,852
   3     ``vi_data[3]``   ``so_data[3]``   2,878       973           3,851
   ===== ================ ================ =========== ============= ==========

The longest chain is 1.0005 times the shortest, against the limit of 1.05
in the Design Specification, section 6. The order of the elements of every
chain is given in the scan description in the hand-off views. These lengths
change whenever a level is placed again.

3.3 Tester timing
-----------------

Mode ``shift`` signs off the tester timing listed below, with ``core_clk``
on ``clk`` and ``test_mode`` at 1. ``scan_en`` is left free, so shift paths
and capture paths, those between former clock domains included, are both
timed.

.. table:: Tester timing in mode shift

   ================================================ ==================================================
   Item                                             Value
   ================================================ ==================================================
   ``clk`` period                                   40 ns (25 MHz)
   Clock uncertainty                                1.2 ns setup, 0.05 ns hold
   ``vi_data``, ``vi_valid``, ``vi_first``,         Change 5 ns after the rising edge of ``clk`` and
   ``so_ready``, ``spi_cs_n``, ``spi_mosi``,        are held until the next rising edge
   ``scan_en``
   Every output                                     Strobed 5 ns before the next rising edge. Changes
                                                    no earlier than the rising edge that launches it
   ``rst_n``                                        Moved only while ``clk`` is stopped (section 3.4)
   Input drive, output load                         As from ``sg13g2_buf_4``, 10 pF
   On-chip variation                                5% derate, early and late
   ================================================ ==================================================

The falling-edge SPI flip-flops capture 20 ns after the rising edge, which
leaves the inputs 15 ns of setup to them. The falling-edge launches of
``spi_miso`` and ``so_clk_out`` have half a period, less the pad delay, to
the strobe. The partition's own mode ``shift`` times its scan enable paths
with ``scan_en`` arriving at its pin 24 ns (60% of the period) after the
rising edge.

The worst slacks of mode ``shift`` in run r11 are listed below. Every item
passes at all three corners at both levels.

.. table:: Mode shift slack (run r11)

   =========== ========= =========== ==================================================
   Level       Check     Slack       Path, corner
   =========== ========= =========== ==================================================
   Top         Setup     +3.652 ns   ``spi_miso_reg`` to the ``spi_miso`` strobe, slow
   Top         Hold      +0.051 ns   Tile writer address to tb0 ``A_ADDR[1]``, fast
   Top         Recovery  +9.447 ns   ``rst_n`` to a Hextile register, slow
   Partition   Setup     +9.002 ns   ``scan_en`` to a window register's SCE pin, slow
   Partition   Hold      +0.018 ns   Link write mask to link1 ``A_BM[0]``, fast
   =========== ========= =========== ==================================================

3.4 Reset in test mode
----------------------

In test mode ``rst_n`` reaches the reset pin of every flip-flop of both
levels directly, the SPI registers included. The lockup latches have their
reset tied inactive. ``rst_n`` stays high during shift and capture, or the
chains are held at their reset values.

The tester changes ``rst_n`` only while ``clk`` is stopped, no earlier than
5 ns after the last rising edge, and releases it at least 35 ns before the
next rising edge. Mode ``shift`` bounds the ``rst_n`` tree at 20 ns and
checks recovery against the next edge. Hold and removal from ``rst_n`` are
not checked, because ``rst_n`` never moves near an edge.

3.5 Shift and capture
---------------------

A pattern is applied in the steps below.

1. With every clock stopped, ``test_mode`` is set to 1, ``scan_en`` to 1
   and ``rst_n`` to 1.
2. The chains are loaded in 3,853 cycles of ``clk`` at 40 ns. Chains 0, 2
   and 3 are one, one and two cycles shorter than chain 1, so their first
   bits are fill bits that leave the chain before the load ends.
3. ``scan_en`` falls 5 ns after the last load edge. The falling-edge SPI
   flip-flops capture 20 ns after that edge and every other flip-flop at the
   next rising edge.
4. ``scan_en`` rises 5 ns after the capture edge. ``so_data[3:0]`` is
   strobed 35 ns after the capture edge and after each of the next 3,852
   rising edges, while the next pattern is loaded.

A pattern therefore takes 3,854 cycles, 154.2 us at 25 MHz, with unload and
load overlapped. Before any pattern, the chains are checked by shifting a
0101 sequence and then a 0011 sequence through all four with ``scan_en``
held high, and each chain must return its sequence unchanged after exactly
its length. This is the test that the shift simulation applies.

3.6 Results
-----------

The scan-shift simulation (``make scan-shift SCAN_STAGE=final``) writes a
netlist from each level's final database, shifts the two sequences of
section 3.5 through every chain at 40 ns in Verilator, once from all zeros
and once from all ones, and fails a chain whose output is unknown, changed
or late against its listed length. Run r11 records 8 of 8 chains passing.
The same simulation was run again at commit 935995b with
``python3 scripts/scan_shift.py --stage final`` on the same databases, and
gave the lines below.

::

   level         chain  listed measured  checked  unknown  changed  result
   rfbe_deflate      0     973      973     1995        0        0  PASS
   rfbe_deflate      1     973      973     1995        0        0  PASS
   rfbe_deflate      2     973      973     1995        0        0  PASS
   rfbe_deflate      3     973      973     1995        0        0  PASS
   rfbe_chip         0    3852     3852     7756        0        0  PASS
   rfbe_chip         1    3853     3853     7755        0        0  PASS
   rfbe_chip         2    3852     3852     7756        0        0  PASS
   rfbe_chip         3    3851     3851     7757        0        0  PASS
   8 passed, 0 failed

The simulation uses the cells' logic without delays and changes its inputs
at the falling edge. The tester timing of section 3.3 therefore rests on
mode ``shift`` alone. The simulation also holds ``scan_en`` and ``rst_n``
high throughout.

4. Not Covered
==============

The items below have not been run.

* No capture cycle has been simulated, and no reset in test mode. Both are
  covered only by the static timing of mode ``shift``.
* No capture pattern set has been generated, and no stuck-at fault coverage
  of scan is known.
* No gate-level run holds the final netlists of both levels together. Each
  level's netlists were simulated with the other level's RTL.
* BIST has been simulated at 8.47 ns only, and signed off at that period
  only.
