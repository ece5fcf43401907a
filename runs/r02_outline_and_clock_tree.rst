.. ============================================================================
.. r02_outline_and_clock_tree.rst : new outline, clock trees, post-CTS timing
.. ============================================================================

=============================================
Run r02: New Outline and Clock Trees
=============================================

Both levels were rebuilt with ``PALETTE_ENTRIES`` = 8 on the outline of the
Design Specification, section 7.1 (core 4,230 by 1,210 um, die 4,910 by
1,890 um, partition 1,900 by 780 um), then taken through a clock stage with
timing repair (commit 94f6733). Timing rests on placement parasitics, so
every figure is an estimate.

The areas are given below.

.. table:: Areas

   ================ ====================== ====================== ============
   Level            Placed cells, mm2      After clock tree, mm2  Level use
   ================ ====================== ====================== ============
   ``rfbe_deflate`` 27,329, 0.442          29,166, 0.492          67.8%
   ``rfbe_chip``    48,193, 1.068          54,008, 1.218          64.5%
   ================ ====================== ====================== ============

Flat utilization came to 50.9% after placement and 54.8% after the clock
tree (2.806 of 5.116 mm2), against about 53%.

The slow-corner timing is given below (hold also at the fast corner).

.. table:: Timing after the clock tree

   ================ ======== ================ ========== ==========
   Level            Mode     WNS / TNS (ns)   Hold slow  Hold fast
   ================ ======== ================ ========== ==========
   ``rfbe_deflate`` func     +0.210 / 0       +0.142     +0.051
   ``rfbe_deflate`` shift    +10.236 / 0      +0.142     +0.051
   ``rfbe_chip``    func     -0.629 / -0.629  +0.018     +0.050
   ``rfbe_chip``    shift    -3.241 / -80.7   +0.133     +0.050
   ================ ======== ================ ========== ==========

Mode ``bist`` gave the figures of ``func`` at both levels.

At the top the only ``func`` miss is the ``vi_ready`` output:

::

   -0.629 vi_ready_reg -> vi_ready
    0.108 irq_reg -> irq
    0.315 so_data[0]_reg -> so_data[0]

Its register is clocked at the end of the ``vi_clk`` tree (about 1.1 ns), and
the 16 mA pad into 10 pF takes 4.56 ns. The fix that followed clocks that
register ahead of the tree, as a register clocked apart for pin timing.

The stream outputs, which read -4.4 ns with ideal clocks at placement, meet
their window after the tree: +0.315 ns setup and +0.201 ns hold at the slow
corner, +0.826 and +0.694 ns at the fast corner. The forwarded clock had been
tapped at the top of the ``so_clk`` tree while the launch registers sat
behind a clock gate and two buffers; the clock stage now drives the clock pad
through a buffer and delay cells that centre the window.

Shift mode failed because the project's own tester budgets let ``scan_en``
arrive 20 ns after the rising edge, where the SPI's falling-edge registers
capture. The tester timing was set to 5 ns after the edge in the next run.

The tree builder alone left 1.8 to 3.9 ns of register latency spread at the
top. The clock stage balances gated branches, the ungated tree and the
partition (1.598 ns in its slow view) to the median latency of each clock,
with 170 delay cells, which brought top register latency to 2.21 to 3.07 ns.
Hold repair added 1,678 buffers at the top and 591 in the partition, and a
shift-mode session 270 more at the top.

Not run: routing, extraction and sign-off timing.

Pictures: ``img/r02_rfbe_chip_placed.png``, ``img/r02_rfbe_chip_cts.png``,
``img/r02_rfbe_deflate_placed.png``, ``img/r02_rfbe_deflate_cts.png``.
