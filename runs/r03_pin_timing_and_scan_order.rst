.. ============================================================================
.. r03_pin_timing_and_scan_order.rst : vi_ready launch, tester timing, chains
.. ============================================================================

==================================================
Run r03: vi_ready Launch, Tester Timing and Chains
==================================================

Run r02 left three faults at the top: ``vi_ready`` missed its output budget by
0.629 ns, mode ``shift`` failed by 3.241 ns, and the own scan-shift simulation
failed two of the four top chains. This run, on commit 9e51743, fixed all three. Timing
rests on placement parasitics, so every figure is an estimate.

``vi_ready`` is launched from a register at the end of a 1.1 ns ``vi_clk``
tree and leaves through a 16 mA pad that takes 4.56 ns into 10 pF. The clock
stage now moves that register's clock pin to the output of the tree's root
buffer, and the sign-off configuration lists it under ``[[timing.offset]]``
as a register clocked apart for pin timing. Its clock arrives at 1.190 ns
instead of 2.066 ns, and its input paths keep 0.5 ns or more of hold at the
fast corner.

The shift-mode budgets are the project's own. They had let the tester move
``scan_en`` until 20 ns after the rising edge, where the SPI's falling-edge
flops capture, and strobed outputs 10 ns before the next edge, which the
falling-edge launches of ``spi_miso`` and ``so_clk_out`` could not meet. The
tester now drives every input 5 ns after the rising edge and strobes outputs
5 ns before the next.

The scan-shift simulation found two causes of chain failures. The reset
synchronizers took their soft reset from bits that are on the chains, so
shifted data reset them; the RTL now blocks the soft reset in test mode. The
chain order placed the 32 falling-edge SPI flops among rising-edge flops, and
each such step shifts one cycle less than the flop count; the flow now counts
those steps, so ``scan_chains.txt`` gives true shift lengths, and no lockup
latch is put beside a falling-edge flop.

The results are given below.

.. table:: Top after the clock tree, before and after

   ================ ============== ==============
   Item             r02            r03
   ================ ============== ==============
   func WNS, slow   -0.629 ns      +0.086 ns
   shift WNS, slow  -3.241 ns      +2.625 ns
   shift WNS, fast  -1.893 ns      +9.101 ns
   Hold, slow/fast  +0.018/+0.050  +0.115/+0.050
   Top chains pass  2 of 4         4 of 4
   ================ ============== ==============

::

   func   slow   core_clk     setup  0.108  hold 0.115
   func   slow   vi_clk       setup  0.086  hold 0.228
   func   slow   so_fwd_clk   setup  0.315  hold 0.201

Chain lengths (shift cycles) are 3,822, 3,821, 3,822 and 3,820 at the top and
942, 941, 942 and 941 in the partition, all measured equal to the listing.
The partition was not changed. Not run: routing, extraction and sign-off
timing.

Picture: ``img/r03_rfbe_chip_cts.png``.
