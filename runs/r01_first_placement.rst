.. ============================================================================
.. r01_first_placement.rst : first placement of the full RTL at both levels
.. ============================================================================

==========================================
Run r01: First Placement of the Full RTL
==========================================

The full RTL (``PALETTE_ENTRIES`` = 16) was synthesized, floorplanned on the
plan's first outline (core 3,550 by 1,010 um, partition 1,650 by 690 um),
scan-stitched and placed at both levels with ``make flow``. Timing is at the
slow corner with placement parasitics and ideal clocks, so every figure is an
estimate.

Cell counts at first synthesis, without buffers and ties, are given below.

.. table:: First synthesis

   ================ =========== ======= ============ ========= ====== ======================
   Level            Logic cells Flops   Clock gates  Buffers   Ties   Plan (specification)
   ================ =========== ======= ============ ========= ====== ======================
   ``rfbe_deflate`` 20,577      3,741   80           2,271     19     22,000
   ``rfbe_chip``    36,148      11,818  282          2,825     45     48,000
   ================ =========== ======= ============ ========= ====== ======================

The largest units at the top were the colour analyzer (8,399), the Hextile
merger (7,827) and the Hextile emitter (6,147). The customer's estimate of
31,000 cells is far below the 56,725 logic cells of both levels, so
``PALETTE_ENTRIES`` was set to 8, the legal value nearest that estimate. The
entry count shrinks only the colour analyzer (about 3,000 cells).

The placed areas and timing are given below.

.. table:: Placement on the first outline

   ================ ================ ============ ========== ========== ==========
   Level            Standard cells   Level util.  WNS func   Hold WNS   Unconstr.
   ================ ================ ============ ========== ========== ==========
   ``rfbe_deflate`` 26,326, 0.434mm2 83.2%        +0.191 ns  -0.714 ns  0
   ``rfbe_chip``    51,142, 1.106mm2 79.4%        -4.478 ns  -0.598 ns  2
   ================ ================ ============ ========== ========== ==========

Flat utilization was 2.636 / 3.583 mm2 = 73.6%, against about 53%. The plan
had assumed 0.80 mm2 of standard cells for both levels, and 1.54 mm2 were
placed. The outline was therefore derived again from the placed area, as the
Design Specification, section 7.1, now shows: core 4,230 by 1,210 um,
partition 1,900 by 780 um.

At the top, all of the negative slack lies on the forwarded stream outputs:

::

   so_fwd_clk     worst reported setup slack   -4.478 ns
   core_clk       worst reported setup slack    0.105 ns

The data path includes the 16 mA output pad into 10 pF (4.47 ns), while the
ideal forwarded clock leaves out the same pad on ``so_clk_out``. This is left
to the clock-tree stage, where the forwarded clock is propagated. The worst
``core_clk`` path ran inside the Hextile merger
(``u_merge/map_index`` to ``u_merge/list``), at +0.105 ns.

Also seen: the SRAM wrapper's BIST compare (macro output, 6.78 ns after
derate, into a 64-bit reduction) swung between -0.065 and +0.1 ns across runs.
The wrapper now compares one cycle after capture. Hold was not repaired at
this stage. Not run: clock tree, routing, sign-off timing.

Pictures: ``img/r01_rfbe_chip_placed.png``, ``img/r01_rfbe_deflate_placed.png``.
