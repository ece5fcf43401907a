.. ============================================================================
.. r18_rtl_mends.rst : three RTL mends and the ECO's fast corner, laid out
.. ============================================================================

==========================================================================
Run r18: Three RTL Mends and the Routed ECO's Fast Corner
==========================================================================

Run r18 lays out both levels again, from synthesis, for three faults of the
RTL and one of the flow. Each RTL change has a unit-bench case that fails on
the released RTL and passes on the mended one. The flow and the physical
choices of run r17 (shared ties, spare groups, decoupling cells, outline)
are unchanged.

Changes
-------

.. table:: Mends of run r18

   ============ ===================================== ===================================== ==========================
   Commit       Fault                                 Mend                                  Failing case
   ============ ===================================== ===================================== ==========================
   83789d3      A 128-entry coloured list cut in      ``raw_owed`` in ``rfbe_hextile.sv``   ``tests/unit/encoder``:
                the cycle in which an over-limit      adds every event of the cycle         ``hextile_raw_head``,
                subtile is taken counted one raw                                            ``hextile_raw_tail``,
                subtile for two. The slot was never                                         ``hextile_raw_mix``
                released, or released before its
                last read
   f7c69b5,     ``CTRL.DEPTH`` was latched when the   The encoder samples ``depth`` with    ``tests/unit/deflate``:
   83789d3      deflate took a tile's first beat      the encoding at the take and sends    ``depth``;
                from its input queue, thousands of    it with every beat; the partition     ``tests/unit/encoder``:
                cycles after the encoder sampled      keeps the value of the first beat     depth runs
                ``CTRL.ENC``                          its port takes
   c831f7d      A soft reset cleared ``vi_ready``,    The vi_clk and so_clk sides take      ``tests/unit/plumbing``:
                ``so_valid`` and ``so_data``          the soft reset through their own      ``core_resets_*``,
                asynchronously at a moment set by     synchronizer; pins load 0 at an       ``core_bist_hold``,
                ``clk``                               edge; the core side waits until its   ``core_vi_stopped``,
                                                      far side is in reset                  ``core_so_stopped``
   7182dd1      The routed ECO read the fast corner   Each corner reads its own scaled      --
                at nominal RC, 12% more wire          copy of the extraction
                capacitance than sign-off
   ============ ===================================== ===================================== ==========================

The unit benches read 63 of 63 (encoder), 9 of 9 (deflate) and 28 of 28
(plumbing) on the mended RTL. On the released RTL the new encoder cases fail
(30), the deflate case ``depth`` fails ("tile 1 differs at byte 16, equal to
the model at the depth after the take"), and the plumbing bench reads 12
passed, 9 failed. The chip testbench, held as released, passes its nine runs
on the mended RTL with its figures unchanged (Hextile 1,356 and ZRLE 5,062
cycles per tile, BIST 5,137 cycles), so no figure of it is listed.

The soft-reset mend adds a third stage to the vi_clk and so_clk reset
synchronizers (their own clear follows stage2 OR stage3, so that it lands
after the same edge as the pins' synchronous clear), a synchronizer of each
far side's reset back into ``core_clk``, and an rst_n-only synchronizer for
the pin registers of each side. The sign-off configuration lists the
core-side reset as a synchronizer crossing into vi_clk and so_clk, and the
far sides' reset state as one back into ``core_clk``.

Partition
---------

The partition was built from synthesis at commit f7c69b5 (its RTL and flow
are unchanged from there to the commits below) in 27 minutes to GDS and
views on four threads. Its figures against run r17 are listed below.

.. table:: Partition, run r17 against run r18

   ================================== ==================== ====================
   Figure                             r17                  r18
   ================================== ==================== ====================
   Synthesized cells (sign-off)       23,839               23,794
   Cell area (sign-off)               505,612 um2          502,805 um2
   Sign-off setup, slow corner        +0.383 ns            +0.541 ns
   Sign-off hold, fast corner         +0.045 ns            +0.055 ns
   Flow's final report, setup         +0.220 ns            +0.322 ns
   Flow's final report, hold (fast)   --                   +0.030 ns
   Power, typical corner              26.14 mW             26.11 mW
   Wire length                        1,787,403 um         1,736,550 um
   ================================== ==================== ====================

The routed ECO, now on the fast corner's minimum RC, found hold at
+0.017 ns before repair, delayed six macro inputs and added three hold
buffers; the final report reads +0.030 ns, the ECO's margin.

The sign-off run (``signoff run -j 6 --record``, 17 minutes beside the
top's layout) ended as follows::

   PASS  crossings    6 of 6 items passed, 626 s
   PASS  slack        63 of 63 items passed, 383 s
   PASS  lvs          11 of 11 items passed, 671 s
   PASS  ir           2 of 2 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1012 s
   SIGNOFF PASS rfbe_deflate: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The release run (``signoff run --release -j 3``, 28 minutes, beside the
top's detailed routing) ended ``SIGNOFF PASS rfbe_deflate: 29 passed``.

.. image:: img/r18_rfbe_deflate_routed.png
   :width: 100%

Top
---

The top was built from synthesis at commit c831f7d on the partition above:
synthesis 3 minutes, placement 2, clock tree 4, global route 13, detailed
route 72 (two antenna rounds), the routed ECO in mode ``func`` 27 and in
mode ``shift`` 21, GDS 5. Global route ended with no overflow at +0.002 ns
of setup after repair.

Its first final report read -0.301 ns of setup at the slow corner (TNS
-25.7 ns), and its record run failed ``slack`` (-0.117 ns, 36 endpoints),
``clocks`` and ``crossings``::

   FAIL  crossings    15 of 19 items passed, 50 s
   FAIL  slack        58 of 60 items passed, 119 s
         fail setup/func/slow_1p08V_125C: -0.11722 ns (at least 0),
         u_core/u_encoder/u_hextile/u_merge/map_index[0][10]_reg/Q to u_core/u_encoder/u_hextile/u_merge/list[720]_reg/D
   FAIL  clocks       24 of 27 items passed, 196 s
         fail slew/func/typ_1p20V_25C: 160.27 ps (at most 150), u_core/u_vin/u_fifo/memory[14][10]_reg/CLK

The worst path had +0.143 ns after routing and was touched by no ECO. The
hold pass, which now reads the fast corner at minimum RC, found -0.035 ns
and added 19 hold buffers on the merger's scan inputs, and its incremental
route, and then the shift pass's, rerouted the output net of
``map_index[0][10]_reg`` (a register 333 um from its loads) from 0.106 to
0.249 and 0.289 pF, so its clock-to-output grew from 0.69 to 0.99 ns. The
slew came from a buf_8 leaf of the video FIFO's tree driving 290 um of wire
to a far buffer. ``crossings`` failed on names only: synthesis names a
plain synchronizer's second stage ``held_n_reg`` and the far sides'
``rst_early_n_reg``.

The top now ends with a third ECO pass in mode ``func`` (commit f93680c).
It upsizes the driver of each clock net whose pins read over 0.30 ns of
slew at the slow corner (nine buf_8 to buf_16), repairs setup (one cell
resized, three pin swaps) and hold (none), and routes again. It was run by
hand on the shift pass's database of this build, with the flow's own
commands, so the first two passes are those of commit c831f7d; their code
paths are unchanged by f93680c. The crossing entries were renamed in
commit 67f788e.

.. table:: Top, run r17 (second layout) against run r18

   ================================== ==================== ====================
   Figure                             r17                  r18
   ================================== ==================== ====================
   Tie cells (both levels)            2,289                2,300 (fanout 8)
   Spare cells                        891, 1.77%           891, 1.81%
   Decoupling cells                   140,255              141,625
   Flat utilization                   53.32%               52.96%
   Flow's final report, setup         +0.083 ns            +0.214 ns
   Flow's final report, hold (fast)   +0.035 ns            +0.030 ns
   Flat timing, setup and hold        +0.083, +0.014 ns    +0.214, +0.016 ns
   Setup with the metal fill (flow)   -0.026 ns            +0.198 ns
   Clock-pin slew with fill, typical  157.79 ps            146.90 ps
   ================================== ==================== ====================

.. image:: img/r18_rfbe_chip_routed.png
   :width: 100%

The record run on this layout (``signoff run --record --only bench,size,
placement,routing,slack,exceptions,constrained,clocks,crossings,power,ir
-j 8``, commit f93680c, 25 minutes) ended as follows::

   PASS  crossings    19 of 19 items passed, 42 s
   PASS  bench        15 of 15 items passed, 78 s
   PASS  slack        60 of 60 items passed, 124 s
   PASS  clocks       27 of 27 items passed, 194 s
   PASS  power        6 of 6 items passed, 1076 s
   OPEN  routing      3 of 6 items passed, 1384 s
         fail rules/Short/Metal5: 19 in .../routing/violations.txt: VDD and _11996_ at 1424.360 695.200 um, ...
         fail shorts: 2 shorts: VDD to _11996_ on Metal5 at 1424.360 695.200 um, VSS to _11996_ on Metal5 at 1511.000 725.200 um
         fail top_layer: 41 nets above Metal5: clk on TopMetal2 at 2485.000 1803.000 um, ...
   PASS  ir           2 of 2 items passed, 1465 s
   SIGNOFF PARTIAL rfbe_chip (not signed off): 10 passed; open: routing

Setup is +0.398 ns at ``vi_ready`` and +0.418 ns inside the core, hold
+0.048 ns, clock-pin slew 127.35 ps at the typical corner, port skew of
mode ``shift`` 1.051 ns against 1.2, power 66.29 mW (typical corner, an
estimate) and IR drop 0.77% on VDD.

The check read ``OPEN`` only because the pending row of its ``tool:`` item
named the whole check. The shorts are real: net ``_11996_``, the output of
``u_merge/map_index[0][10]_reg`` at (1602.7, 453.6) um, runs to its loads
at y = 782 to 794 um over tile buffer ``u_tb3`` (540.2 to 731.5 um) on
Metal5, through the macro grid's straps. Detailed routing never converged
on this layout: its first pass ended with 114 markers on ``_11996_`` and
``_11686_``, the ECO passes with 72 and then 38 on ``_11996_`` alone, and
the flow went on to the GDS. The row is now narrowed to ``top_layer``, and
the shorts are listed as unmet. The layout is not usable. A new top layout
must keep global routing off Metal5 over the tile buffers (or keep this
register beside its loads), and the flow must stop on markers left by
detailed routing. One trial on a scratch copy of the routed database
(``set_global_routing_region_adjustment`` of 1.0 on Metal5 over the four
tile buffers, the net's wire destroyed, incremental global and detailed
route) left 19 markers on the same net over ``u_tb3``, so the incremental
router does not take the adjustment, and the fix belongs in the first
global route or in placement.

Own checks on the r18 layouts, run one by one beside the record run:

.. table:: Own checks, run r18

   ================================ ======== ===============================================
   Check                            Result   Figures
   ================================ ======== ===============================================
   Scan shift, routed netlists      PASS     8 of 8 chains
   Four-state reset simulation      PASS     12 of 12
   Flat timing                      PASS     setup +0.214 ns, hold +0.016 ns (fast corner)
   Flat utilization                 PASS     52.96%
   Partition in the chip's GDS      PASS     --
   Floorplan, both levels           PASS     --
   Fill effect, partition           PASS     no margin turns into a miss
   Fill effect, top                 PASS     setup +0.198 ns, clock slew 146.90 ps (typical)
   Fill-signoff, partition          PASS     no estimate below zero
   Fill-signoff, top                PASS     setup +0.285 ns, hold +0.041 ns with the fill
   Spare cells                      PASS     891 at the top, 1.81%, worst distance 149.3 um
   Pad list                         PASS     ``doc/pads.rst`` unchanged
   Current density, both grids      PASS     --
   Unit cells                       --       2,300 tie cells at both levels
   ================================ ======== ===============================================

Not run on the r18 layouts: the top's full sign-off run with the kit's
extra DRC rules and its release run (a release run was started and stopped
once the shorts were read), the strict antenna deck, ``make handoff`` and the timing split, and a
second build from an empty build folder.
