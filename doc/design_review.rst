.. ============================================================================
.. design_review.rst : findings of the plan's review and their fixes
.. ============================================================================

=========================
Paxton-RFBE Design Review
=========================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors, mode changes and budgets. A
second review of the plan added cases P1 to P6. A third review covered the
outline of the Design Specification, section 7.1, with its effect on sections
7.2 and 8, and added cases O1 to O3. Every finding below showed a
failing case. The table gives the case, its severity, the fix taken into the
specification, and the test or run in this repository that covers it. No fix
eased a requirement.

2. Findings
===========

The findings of the first review are listed below.

.. table:: First review

   ==== ======================================================= ======== ================================================ ==========================================
   #    Failing case                                            Severity Fix                                              Covered by
   ==== ======================================================= ======== ================================================ ==========================================
   R1   A die of 3,950 by 1,490 um left 250 um a side, but      high     340 um from die edge to core on each side, so    Floorplan check in CI (pad ring inside the
        seal ring, bond pad and I/O cell need 320 um before              the die is about 4,230 by 1,690 um               die, core clear of the pads)
        the core ring                                                                                                     
   R2   Greedy merging of colour (x + 4y) mod 16 gives 240      high     Double-buffered subrectangle lists, raw once a   Bench run ``hextile_stress``
        one-pixel rectangles, and a count pass then an emit              coloured list reaches 128 entries, two-colour
        pass takes 480 cycles a subtile                                  lists bounded at 128, one subrectangle a cycle
   R3   The throughput figures had no defined relation to the   high     Figures defined as the encoder's capacity from   Bench run ``workload`` (counters against
        ports (a raw Hextile tile needs 9,995 core cycles on             the chip's counters, port limits stated beside   port timing)
        the stream port)                                                 them, four-byte path into the framer
   R4   A rising ``spi_cs_n`` 20 ns after the last edge reset   high     ``spi_cs_n`` clears only the bit counter and     Bench run ``resets`` (SPI cases)
        the request before the core took it, and a                       shift register; the request toggle and held
        synchronizer on the stopped SCLK lost command bits               data reset by ``rst_n`` alone
   R5   Shifted data reset whole domains, and a registered      high     Domain resets taken from ``rst_n`` in test       Scan shift simulation of the final netlist
        ``scan_en`` in the partition was driven by scan data             mode; ``scan_en`` and ``test_mode`` never        (first full pass); crossings check
                                                                         registered
   R6   Committing a 32-byte chunk moved the output FIFO's      high     The framer buffers each chunk; FIFO words of     Bench run ``backpressure``
        Gray pointer by several bits at once, and a read-side            32 bits so a write moves the pointer by one;
        reset left the write pointer far ahead                           a reset of either side clears both pointers
   R7   BIST during traffic broke the macro's access rule and   high     BIST starts only with the encoder pipeline held  Bench run ``bist``
        left heads pointing into a history the decoder lacks             in reset; guard cycles; new stream afterwards
   R8   A power-up head of 0xFFFF at position 300 gave a        medium   A candidate must lie within the bytes sent       Model tests (start values of head and
        distance inside the window but before the stream                 since the stream began                           link); gate-level runs from all ones
   R9   A distance of 4,000 compared against history bytes      medium   Distances limited to 3,834                       Model tests at distances 3,800 to 4,096
        already overwritten by lookahead
   R10  The ZRLE length word precedes data that is only known   medium   Chunked frames; the SoC writes the length from   Bench stream checker rebuilds each frame
        at the sync flush, up to 13.8 KB later                           the chunk lengths
   R11  The 53% utilization is a flat figure that no level      medium   Flat utilization computed by the project's own   Floorplan check in CI
        reports                                                          script
   ==== ======================================================= ======== ================================================ ==========================================

The cases of the second review are listed below.

.. table:: Second review

   ==== ======================================================= ======== ================================================ ==========================================
   #    Failing case                                            Severity Fix                                              Covered by
   ==== ======================================================= ======== ================================================ ==========================================
   P1   A head read exactly 65,536 bytes after its insertion,   high     A third rule, distance at least 1, for every     Model tests (wrap and all-zero heads);
        or a head of 0 after BIST at a new stream's first                candidate                                        bench run ``bist`` (tiles after BIST)
        byte, gives distance 0, which deflate cannot express
   P2   ``vi_ready`` had no latency or meaning, so a source     high     ``vi_ready`` defined per pixel, with eight       Bench run ``backpressure``
        that checks it once per tile overflows the video FIFO            pixels still taken after the source sees it
                                                                         low, reserved in the FIFO; output budget given
   P3   A stream-out reset in mid-frame left the SoC out of     high     Frames begun before the reset are dropped whole, Bench run ``backpressure``
        step with the frames and with the zlib stream                    ZRLE frames until one begins a new stream
   P4   Subtracting FIFO-full cycles hid an encoder slower      medium   Second chunk buffer in the framer; capacity      Bench run ``workload`` (``STALL_CYCLES``
        than 4,096 cycles (17 cycles a 32-byte chunk)                    measured with the stream drained, subtracting    held at 0)
                                                                         nothing
   P5   Software could clear ``ENC_RST`` during BIST, so tiles  high     Tile writer and encoder pipeline held in reset   Bench run ``bist``
        were written while the macros served BIST                        from an accepted start to the end of the guard
                                                                         cycles, whatever ``CTRL`` holds
   P6   Capture between former clock domains in scan was timed  medium   ``scan_en`` left free in mode ``shift``, so      Timing mode ``shift`` at sign-off
        in no mode                                                       shift and capture are both timed on ``clk``
   ==== ======================================================= ======== ================================================ ==========================================

The cases of the outline review are listed below.

.. table:: Outline review

   ==== ======================================================= ======== ================================================ ==========================================
   #    Failing case                                            Severity Fix                                              Covered by
   ==== ======================================================= ======== ================================================ ==========================================
   O1   The core's lower-left corner lies on the grid at        low      Section 7.1 states the grid: 9,052 sites by 328  Floorplan check in CI (core outline, pad
        (340.32, 340.20) um, the first multiples of 0.48 and             rows (4,344.96 by 1,239.84 um) at (340.32,       ring clear of the core)
        3.78 um at or above 340 um, as the tile-buffer height y          340.20) um. The east edge keeps 339.72 um, and
        = 1,388.70 um implies. From there 9,052 sites end at x           the 0.28 um comes from the 3 um between the core
        = 4,685.28 um, only 339.72 um from the east die edge,            ring's 17 um and the I/O cells. The die stays
        so 9,051 sites fit. The die height of 1,922 um follows           5,025 by 1,922 um
        from the unsnapped 1,242 um, not from 1,239.84 + 680 =
        1,919.84 um
   O2   Section 7.2 still gives a channel of about 400 um       medium   Section 7.2 takes its figures from section 7.1:  Floorplan check in CI (macro positions and
        between the tile-buffer rows, against 657 um in section          a channel of 657 um, the 100 um column gap and   keep-outs)
        7.1 (y = 731.54 to 1,388.70 um). The tile writer,                776 um from tb2 to the partition
        colour analyzer, Hextile encoder and ZRLE encoder
        placed there hold 40,842 cells in run r11, about 0.81
        mm2 at the mean of 19.9 um2 a cell (estimate), but a
        400 um channel across the 1,668.96 um of the two
        columns gives 0.67 mm2
   O3   The requirements add the outline to the sign-off        medium   Section 7.1 states the outline goal of the       Sign-off of the top (die area and
        targets at the RTL freeze and relax no target. Section           sign-off limits (die area 9,520,000 to 9,800,000 utilization limits); floorplan check in CI
        10 puts the freeze at commit 6d55aa1, and the new die            um2) and the reason: 55.9% flat utilization in
        of 9,658,050 um2 is 378,150 um2 (4.1%) larger than the           run r11 against the required 53%, so the die
        earlier 4,910 by 1,890 um (9,279,900 um2). The plan              grows to meet a requirement
        names no locked die area, so a limit set at the freeze
        fails the new die, or the new figure eases that limit
   ==== ======================================================= ======== ================================================ ==========================================

The following cases of the outline review passed. The macro sizes of the kit
(784.48 by 191.34 um and 236.8 by 191.34 um) give 1.096 mm2, and 2.859 mm2
over 0.53 gives 5.394 mm2, or 4,345 by 1,242 um at 3.5 to 1. The width of
4,344.96 um is exactly 9,052 sites and the height of 1,239.84 um exactly 328
rows, so utilization is 53.07%, and the earlier die gives the stated 55.9%.
The figure lies 0.07 points above 53% because the height was rounded down,
and 329 rows would give 52.9% with a die 1,924 um high. The 340 um ring agrees
with the kit's I/O cells (80 by 180 um, corner cells of 180 by 180 um, a pad
pin 70 um wide). The south row's 36 cells take 2,880 um of the 4,385 um span at
a pitch of 121.8 um, the north row's 17 pads lie 257.9 um apart, and the east
and west spans of 1,282 um hold one supply pair each. The 57 pads match the 41
signal and 16 supply pads of the requirements, and neither the requirements
nor the kit's LEF set a die-area bound or a pad pitch below the 80 um cell.
Every signal pin of both macro types lies on the edge at y = 0, so R0 faces
south and MX north as section 7.2 states. The partition's west edge lies
776 um east of tb2 (the core width less 1,900 um and the 1,668.96 um of the two
columns), its south edge lies 259.84 um above the south band, and its own
figures (68.8% used, a loop channel of 397 um) are unchanged. In section 8 the
VDD pad's TopMetal2 pin is 65 um wide, the vss bus (160 to 178 um into the
cell) is the innermost TopMetal1 bus, the VSS pad has no TopMetal2 pin, and the
corner cells carry both core buses around the pad ring. The grid pitch of
75.6 um is 20 rows, an 80 um VSS pad covers one or two regular straps, and
24 mV and 12 mV add up to the 36 mV of 3% at 1.2 V. The pad order itself and
the IR-drop and current-density figures were not checked, because the plan
cites the pad order from the Interface Specification, section 1.1, and
section 8 gives no supply current and no ring or strap width.
