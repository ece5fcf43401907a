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
second review of the plan added cases P1 to P6. Every finding below showed a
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
