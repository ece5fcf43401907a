.. ============================================================================
.. r11_far_clock_buffers.rst : both levels with buffers at far clock pins
.. ============================================================================

===================================================
Run r11: Both Levels with Buffers at Far Clock Pins
===================================================

Both levels were built again on commits bbad251 to 120e333 (layouts built
at 120e333; the partition from its clock tree, the top from synthesis). The
changes answer the misses of runs r09 and r10:

.. table:: Changes of run r11 and the miss behind each

   ================================ ==================================================
   Change                           Miss it answers
   ================================ ==================================================
   A buffer beside every register,  ``clocks``: 159.44 ps of clock-pin slew in the
   latch and clock gate over 300 um partition (r09), up to 251 ps at the top (r10),
   from its clock net's driver      at registers 650 to 960 um from their buffer
   A clock buffer beside the two    ``clocks``: 288.3 ps at ``irq_reg`` and 165 ps at
   early-launch registers           ``vi_ready_reg`` (r10)
   Antenna rounds after the hold    ``antenna``: net26460 at 311.52 against 200 (r10)
   ECO
   ZRLE packed size: bit 0, always  ``rtl``: the ``[[retimed]]`` entry for that bit
   1, written as a constant         left the two mode registers unproved (r10)
   ================================ ==================================================

The far-pin step added 55 buffers in the partition and 37 at the top. The
ECO stage delayed one SRAM data pin, added 79 cells, and one antenna round
took its one net over the rule to none (``flow/eco.tcl`` log).

Partition
---------

A full run of the sign-off command (log of ``signoff run --record``):

::

   PASS  clocks       15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rfbe_deflate: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

Figures: setup +0.059 ns, hold +0.018 ns, clock-pin slew 126.08 ps against
150, power 26.21 mW, IR drop 0.0445% (0.53 mV). The run before it, on the
same layout, failed only on the ``rfbe_deflate:clocks`` pending row, which
was removed.

Top
---

A full run of the sign-off command, ``-j 8``, about 95 minutes (DRC most of
it):

::

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row rfbe_chip:antenna
   FAIL  clocks       27 of 28 items passed
         fail pending/*: nothing fails under the pending row rfbe_chip:clocks
   OPEN  routing      5 of 6 items passed (tool: bond-pad terminals on TopMetal2)
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row rfbe_chip:levels
   SIGNOFF FAIL rfbe_chip (not signed off): 26 passed; failed: antenna, clocks,
   levels; open: routing

Every check other than ``routing`` passes on the layout; the three failures
are pending rows that the run showed to be no longer needed, and they are
removed. A run with the updated list was started and stopped before its end
for lack of session time, so no run has yet shown the top's verdict with the
updated list. Figures: setup +0.210 ns, hold +0.051 ns, clock-pin slew
145.96 ps against 150, power 64.39 mW (18.33 mW in the pads), IR drop
1.42% (17.1 mV) at the supply pads against 2.0%, DRC passes (0 markers).

Own checks on this layout:

::

   scan shift    8 of 8 chains pass (973 partition, 3,851 to 3,853 top)
   xprop         12 of 12 control outputs known after reset
   flat timing   PASS; func slow +0.073 ns, hold fast +0.012 ns
   utilization   PASS; 55.9% (2.859 of 5.116 mm2)
   block_in_chip PASS
   floorplan     PASS at both levels
   current       partition PASS (Metal1 18.1%); top Metal1 35.2%, supply pads
   density       OPEN (no limit stated)
   strict        68 markers on 16 gates, all under a cumulative ratio of 210:
   antenna       one top net at 209.7 on Metal2 (314.5 in r10), one at 200.04
                 on Metal4, 12 partition SRAM pins at 200.7 to 207.6
