.. ============================================================================
.. r09_kept_registers.rst : both levels with registers kept as in the RTL
.. ============================================================================

======================================================
Run r09: Both Levels with Registers Kept as in the RTL
======================================================

Both levels were built again from synthesis on commit 39a4f3c. The changes
answer the misses of runs r06 and r07:

.. table:: Changes of run r09 and the miss behind each

   ================================ ==================================================
   Change                           Miss it answers
   ================================ ==================================================
   Arrays mapped to flops before    ``rtl``: 1,028 partition and 2,752 top registers
   optimization, equal flops kept   not shown equal, 1,338 top registers without a
   apart, no state recoding         partner (arrays named after a merged wire)
   Lockup latch beside the flop     ``clocks``: lockup clock pins on upper tree nets
   that launches into it, its       up to 2.9 mm from a leaf of their clock, 377.93 ps
   clock pin on a leaf after CTS    of slew
   Diodes at SRAM inputs            strict antenna deck (run r08)
   Delay cell at each partition     flat timing: removal at ``pipe_rst_n`` -0.043 ns
   reset input                      at the fast corner
   Metal fill cut from the free     ``drc``: Metal2 19.9% of the die against 35%,
   area of Metal1 to Metal5         77 windows of 800 um under 25%
   ================================ ==================================================

Before the layout, each synthesis change was tried on its own netlist with
the sign-off command's ``rtl`` check alone. At the partition the check
passed once arrays were mapped early and equal flops kept apart (3,909 of
3,909 registers). At the top two registers were left, ``u_zrle.mode[0]``
and ``[1]``. Both read ``packed_size[0]``, which every load sets to 1 and no
reset clears, so synthesis keeps a constant in its place. The configuration
lists that bit under ``[[retimed]]``. The cost was 2.7% of the partition's
cell area and 6.3% more top cells (0.8% of its area), most of it in the
Hextile merger, whose array writes lost their shared enables.

Partition
---------

The sign-off command ran in full on the partition:

::

   PASS  rtl          6 of 7 items passed
         fail pending/*: nothing fails under the pending row rfbe_deflate:rtl
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 159.44 ps (at most 150),
                      u_engine/entry_bucket[6][1]_reg/CLK; 2 of 3892 pins over
   SIGNOFF FAIL rfbe_deflate (not signed off): 26 passed; failed: rtl, clocks

The ``rtl`` failure is only the pending row, which is now removed. The slew
miss is at the leaf net ``clknet_3_1_0__14150_`` of a gated branch, whose
buffer at (700, 257) um drives its cluster near (470 to 510, 238 to 295) and
one register at (1198, 23), about 750 um away. It is listed in
``signoff/pending``. A buffer beside the far register would mend it, and
needs another route of both levels.

.. table:: Partition, sign-off command

   ======================= ============== ==============
   Item                    r06            r09
   ======================= ============== ==============
   Checks passed           27 of 28       26 of 28
   Setup, slow, max RC     +0.169 ns      +0.054 ns
   Hold, fast, min RC      +0.046 ns      +0.017 ns
   Cell area               0.503 mm2      0.522 mm2
   Registers               3,766          3,892
   Power, workload         25.3 mW        26.2 mW
   IR drop                 0.044%         0.044%
   Worst clock-pin slew    within limit   159.44 ps
   ======================= ============== ==============

Top before the ECO
------------------

The top's first sign-off run on this layout was stopped after its timing
checks, which found one hold miss and a stale crossing entry:

::

   FAIL  slack  fail hold/func/typ_1p20V_25C: -0.039438 ns (at least 0),
                u_core/u_tile_writer/write_word[19]_reg/Q to
                u_core/u_tile_writer/u_tb2/u_macro/A_DIN[19]; 1 of 23794 endpoints miss
   FAIL  crossings  fail synchroniser/u_core/u_vin/u_fifo/write_gray*:
                u_core/u_vin/u_fifo/write_binary*, ... matches no crossing
   OPEN  clocks  fail slew/func/typ_1p20V_25C: 288.45 ps (at most 150),
                u_core/u_regs/irq_reg/CLK; 5 of 11527 pins over

The lockup latches no longer appear among the slow clock pins. The FIFO's
binary pointers are now kept apart from their Gray twins, so they cross no
domain, and the entry names only the Gray pointers. The hold miss led to
the ECO stage of run r10. An OpenSTA session of the flow's own on this
layout (typical corner, nominal RC) listed the slow clock pins: the two
early-launch registers that the flow hangs above their trees (``irq_reg``
on the clock pad's output at 293 ps, ``vi_ready_reg`` on the ``vi_clk`` mux
output at 165 ps), ``u_framer/collect_slot_reg`` (251 ps),
``u_framer/frame_done_reg`` (243 ps) and the first stage of the stream
FIFO's read-pointer synchronizer (153 ps). Why the last three hang on slow
nets has not been analysed.
