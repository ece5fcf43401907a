.. ============================================================================
.. r05_fitted_rc.rst : both levels routed with fitted wire RC
.. ============================================================================

========================================
Run r05: Both Levels with Fitted Wire RC
========================================

The flow set the wire resistance and capacitance fitted in run r04 from
placement on, scaled to the sign-off corners. The partition was routed three
times in this run, and each pass fixed what the previous one showed.

Partition
---------

With the fitted RC, global route read -0.846 ns before repair and -0.019 ns
after it, a recovery path from ``pipe_rst_n``. Extraction then agreed with
it: the flow's own timing read +0.384 ns and the sign-off command's slack
check passed. Two items of the electrical check failed:

::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_link1/u_macro/A_DIN[49]
        0.654 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
        u_hist/u_macro/A_DOUT[31] 67.36 fF (at most 64)
   fail port_buffers: 46 ports meet logic with no buffer or pad between:
        bist_fail[0], bist_fail[1], bist_fail[2], bist_fail[3], bist_running and 41 more

The nets at the SRAM pins came out of extraction up to 37% above their
global-route estimate, so repair at global route now works to 40% margins
on slew and capacitance (20% at placement). The partition's ports had no
buffers: ``buffer_ports`` now puts an ``sg13g2_buf_2`` at each of them (49
inputs and 48 outputs) ahead of repair at placement.

.. table:: Partition, sign-off command on the routed layout (slow corner at maximum RC)

   ==================== ============ ============ ============
   Item                 r04          r05, first   r05, final
   ==================== ============ ============ ============
   Setup, slow          -3.170 ns    +0.123 ns    +0.239 ns
   Hold, worst corner   +0.066 ns    +0.074 ns    +0.066 ns
   Electrical items     not run      21 of 28     28 of 28
   Placement, grid,     not run      not run      pass
   routing, antenna,
   macros
   ==================== ============ ============ ============

Top
---

The top's first routing attempt stopped in the detailed router:

::

   [ERROR DRT-0302] Unsupported multiple pins on bterm clk

``place_io_terminals */pad`` had put a terminal on both the bond pad and the
I/O cell's pad pin of every signal. Terminals now go on the bond pads only.
Global route with repair then left two setup misses:

* ``u_core/u_encoder/u_color/out_index[6]_reg``, -0.445 ns, behind a string
  of 30 ``rebuffer*`` cells (``sg13g2_buf_1``) that setup repair had added
  along one path. At the top, every chain of such cells is now removed and
  repair runs again without new buffers (4 cells in the next pass).
* ``vi_ready``, -0.495 ns. The ``vi_clk`` test mux sat 600 um from its pad
  and took 0.895 ns to drive 1 mm of clock wire. The muxes of ``vi_clk`` and
  ``so_clk`` are now placed in the row nearest their pads, and the launch
  registers of ``vi_ready`` and ``irq`` are clocked from the mux or the clock
  pad's output.
