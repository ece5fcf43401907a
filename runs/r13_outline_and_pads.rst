.. ============================================================================
.. r13_outline_and_pads.rst : the top on its 53% outline, pads joined to ring
.. ============================================================================

=====================================================
Runs r12 and r13: the Top on the Outline of 53%
=====================================================

The top was built again on the outline of the Design Specification, section
7.1: a die of 5,025 by 1,922 um and a core of 4,344.96 by 1,239.84 um, for
53% flat utilization. The partition keeps its layout of run r11. Run r12 was
built at commit d2c5d09 and streamed with the fill of f39d707. Its release
run of the sign-off command failed the port skew of mode ``shift``, which run
r13 (commit cf1d195, the top rebuilt from its clock tree) repairs. The
changes and the miss behind each are listed below.

.. table:: Changes of runs r12 and r13 and the miss behind each

   ================================== ================================================
   Change                             Miss it answers
   ================================== ================================================
   Die 5,025 by 1,922 um, south row   ``goals``: ``die_area_um2`` 9,279,900 um2 and
   re-pitched to about 122 um         55.9% flat utilization in r11, against 9.52 to
                                      9.80 mm2 and 53%
   Each north supply pad joined to    Two pads of each rail at about 20 mA, the other
   the core ring (TopMetal2 for VDD,  two at 0.1 mA (r11): the ring met the pad buses
   TopMetal1 straps into the vss bus) only across the east and west rows
   Buffer beside every register and   146 ps of clock-pin slew at ``pixel_data[0]_reg``,
   latch over 200 um from its driver  280 um from its leaf (r11)
   Fill kept 1.0, 0.7 and 1.5 um from Fill as grounded metal cost 0.54 ns of setup at
   the wires on Metal1, Metal2 and    the slow corner on the r12 layout
   Metal3 to Metal5
   Video mux's test input moved up    ``clocks``: port skew of mode ``shift`` 1.946 ns
   the core tree (r13)                against 1.2 at the FIFO of the video input (r12)
   ================================== ================================================

Outline
-------

The core holds 9,052 sites by 328 rows from (340.32, 340.20) um, and the
south row's 36 pads sit about 122 um apart. The flow's own reports of run
r13 (``flow/summary.py``):

::

   die    5025.00 x 1922.00 um
   core   4344.96 x 1239.84 um, 5.387 mm2
   final  57903 cells  1.251 mm2  5 macros  2.082 mm2
   flat utilization %    53.29          (make own-utilization)

Global routing had no overflow (Metal2 28.2%, Metal3 28.6% of resources in
r12), and the router ended with 0 violations.

Clock pins
----------

The sign-off command counts the clock pins of the 11,517 scan flip-flops
and 10 lockup latches. In an OpenSTA session of the flow's own on the r13
layout (typical corner, nominal RC) the slowest of them is
``u_core/u_vin/capture_data[8]_reg`` at 123.6 ps, so no register or latch
lies within 10% of the 150 ps limit. The far-sink step of the shared
script put 39 buffers beside pins over 300 um from their driver, and the
near-sink step of the top 38 more beside registers over 200 um away (47 in
r12, when it also buffered clock gates). Slower clock pins remain at five clock gates of the video
FIFO and one of the encoder (145 to 189 ps) and at the clock pins of tb3
(208 ps) and the partition (188 ps), none of which the check counts.

The three clock pins that run r09 left unexplained are fast in r13:
``u_framer/frame_done_reg`` 28.4 ps (it hangs on a far-sink buffer of its
own, the step added in run r11), ``u_framer/collect_slot_reg`` 30.6 ps
(44 um from its leaf), and the first stages of the stream FIFO's
read-pointer synchronizer 36.8 ps (13 to 36 um from their leaf). In r09
they lay hundreds of microns from their leaf buffers on stretched
clusters, which the far-sink step of r11 answers; r11 kept no per-pin
figures, only its worst pin (145.96 ps at ``pixel_data[0]_reg``).

Port skew of mode shift
-----------------------

The release run on the r12 layout failed ``clocks``:

::

   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.9458 ns (at most 1.2),
        u_core/u_vin/u_fifo/memory[12][12]_reg/CLK at 5.162, mean 3.216;
        38 of 11515 port registers over

In mode ``shift`` the video mux's test input hung from a leaf of the core
tree (2.36 ns at the slow corner), and the video tree below it added 1.2 to
2.3 ns, so the 614 video registers came at 4.15 ns on average against the
core's 3.28 ns. Two clock gates of the video FIFO stood above tb1, their
registers below it, and their subtrees were the latest. The flow now moves
the test input up the core tree to the net from which the video registers'
mean meets the core's (``flow/rfbe_chip/clock.tcl``); r13 put it on
``clknet_1_0_1_p2c_clk``, 1.737 ns at the clock stage for a target of
1.735 ns. The flow's own session on the r13 layout:

.. table:: Arrival of the register clock pins in mode shift, slow corner (ns)

   ========== ========= ============ ============ ==========
   Domain     Registers r12 mean/max r13 mean/max Over 1.2
   ========== ========= ============ ============ ==========
   core_clk   10,781    3.276/3.523  3.242/3.529  0
   vi_clk     614       4.148/5.203  3.221/4.143  0 (38)
   so_clk     67        3.784/3.914  3.790/3.919  0
   spi_clk    38        3.527/3.557  3.551/3.580  0
   ========== ========= ============ ============ ==========

Supply pads
-----------

In run r11 the IR analysis fed the grid at the bond pads, and the current
ran through each pad's own ``vdd`` or ``vss`` pin into the I/O ring's core
buses, along them to the corners, and into the core ring only where
``pdngen`` had joined ring and buses across the east and west rows. No wire
crossed the inner edge of a north pad: ``add_pdn_ring -connect_to_pads``
draws a joint in the layer across the pad row, and on the north row both
buses lie on TopMetal1, the layer of the joint. So the two outer pads of
each rail, nearest the corners, carried almost all of it:

::

   pad_vdd0  20.483 mA   pad_vdd1  0.121 mA   pad_vdd2  0.107 mA   pad_vdd3  18.200 mA
   pad_vss0  16.596 mA   pad_vss1  0.098 mA   pad_vss2  0.130 mA   pad_vss3  22.102 mA

``flow/rfbe_chip/pdn.tcl`` now draws the joints once ``pdngen`` returns:
each VDD pad's 65 um TopMetal2 pin is tied to the outer (VDD) ring by a
TopMetal2 strap of the same width, and every TopMetal1 VSS strap that ends
on the north ring runs on into the innermost TopMetal1 bus, which is the
vss bus of every north pad. Over the partition, where no strap of the top
reaches the ring, each VSS pad gets three straps of its own with vias onto
the inner ring. The current-density script now holds each pad's current to
its pin and to the wires that cross its inner edge, at width times the
layer's DC figure, and fails a pad that no wire joins; on the r11 database
it failed all eight pads. On r13 (``make own-current-density``):

::

   pad           cell              net          mA  segments    pin mA  joint mA  of limit
   pad_vdd0      sg13g2_IOPadVdd   VDD      12.767        11    1120.0    1040.0      1.2%
   pad_vdd1      sg13g2_IOPadVdd   VDD      13.514        11    1120.0    1040.0      1.3%
   pad_vdd2      sg13g2_IOPadVdd   VDD       5.392        10    1120.0    1040.0      0.5%
   pad_vdd3      sg13g2_IOPadVdd   VDD       6.233        10    1120.0    1040.0      0.6%
   pad_vss0      sg13g2_IOPadVss   VSS      10.807        10    1200.0     120.0      9.0%
   pad_vss1      sg13g2_IOPadVss   VSS      13.691        10    1200.0     120.0     11.4%
   pad_vss2      sg13g2_IOPadVss   VSS       5.386        11    1200.0     180.0      3.0%
   pad_vss3      sg13g2_IOPadVss   VSS       8.266        11    1200.0     180.0      4.6%
   shares of VDD: pad_vdd0 33.7%, pad_vdd1 35.7%, pad_vdd2 14.2%, pad_vdd3 16.4%
   shares of VSS: pad_vss0 28.3%, pad_vss1 35.9%, pad_vss2 14.1%, pad_vss3 21.7%

The two western pads of each rail lie over the tile buffers and the
encoder, where most of the top's current is drawn; the two eastern pads lie
over the partition (26 mW of the chip's power), which takes its supply from
the top's TopMetal2 straps over its whole area. The static drop fell from
1.42% (17.1 mV) in r11 to 0.62% (7.5 mV) on VDD and 0.35% (4.2 mV) on VSS,
against 2.0%. The grid's worst item is Metal1 at 24.0% of its limit.

Worst paths
-----------

The three worst setup and hold paths of each mode at each level, from the
sign-off command's timing reports of ``make signoff`` (mode ``bist`` reads
the SDC of ``func`` and has the same paths):

.. table:: Worst paths, partition (run r13 sign-off, the layout of r11)

   ======== ====== ======================================================= ======= ===============================================
   Mode     Check  Start and end                                           Slack   Limited by
   ======== ====== ======================================================= ======= ===============================================
   func     setup  ``u_hist/u_macro`` to ``u_hist/read_data[8,3,7]_reg``   +0.059, The SRAM's read access at the slow corner
                                                                           +0.065, (the macro's clock-to-output), then a short
                                                                           +0.098  wire to the capture register
   func     hold   ``u_engine/link_write_mask[0,14,8]_reg`` to             +0.018, The SRAM's hold requirement on its bit-mask
                   ``u_link1/u_macro``                                     +0.019, pins at the fast corner, met by delay cells
                                                                           +0.019
   shift    setup  ``scan_en`` to ``u_engine/u_window/slot_data[0][*]``    +9.00   The scan-enable input's buffer tree, at the
                                                                                   25 MHz shift clock
   shift    hold   as in ``func``                                          +0.018  As in ``func``
   ======== ====== ======================================================= ======= ===============================================

.. table:: Worst paths, top (run r13 sign-off)

   ======== ====== ======================================================= ======= ===============================================
   Mode     Check  Start and end                                           Slack   Limited by
   ======== ====== ======================================================= ======= ===============================================
   func     setup  ``u_vin/vi_ready_reg`` to ``vi_ready``                  +0.325  The 16 mA output pad into 10 pF (4.7 ns at the
                                                                                   slow corner) within the port's 7.0 ns budget
   func     setup  ``u_sout/so_data[0]_reg`` to ``so_data[0]``             +0.474  The output pad and the window against the
                                                                                   forwarded clock ``so_clk_out``
   func     setup  ``u_encoder/op_pixels[33]_reg`` to                      +0.485  Logic depth of the colour analyzer's palette
                   ``u_color/palette[127]_reg``                                    match (60 stages with the clock path)
   func     hold   ``u_bist/bist_access_reg`` to ``u_tb0/u_macro``         +0.035  The SRAM's input hold at the fast corner
   func     hold   ``u_tile_writer/write_word[1,21]_reg`` to the tb1 and   +0.053, The SRAM's input hold, met by delay cells
                   tb3 macros                                              +0.059
   shift    setup  ``clk`` to ``so_clk_out``                               +3.733  The forwarded clock's output pad at 25 MHz
   shift    setup  ``u_spi/spi_miso_reg`` to ``spi_miso``                  +3.916  The output pad
   shift    setup  ``rst_n`` to ``u_core/u_deflate``                       +8.407  The reset input's delay cell before the
                                                                                   partition
   shift    hold   ``u_vin/u_fifo/write_gray[3,5]_reg`` to the write       +0.032, The video FIFO's pointer crossing, timed in
                   pointer synchronizer's first stage                      +0.036  shift with one clock; the video tree now runs
                                                                                   earlier than before (see above)
   shift    hold   ``u_bist/bist_access_reg`` to ``u_tb0/u_macro``         +0.035  As in ``func``
   ======== ====== ======================================================= ======= ===============================================

Sign-off
--------

``make signoff`` ran from a clean checkout of commit 9b6a6e4 (log of
``scripts/signoff.sh``; the partition's run first, then the top's run with
the own checks beside it):

::

   signoff_deflate   SIGNOFF PASS rfbe_deflate: 28 passed
   signoff_chip      FAIL  drc          3 of 5 items passed, 7684 s
                       fail rule/M3Fil.h: 7 of '... Min. Metal3 and Metal3:filler
                         coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
                         at (1600.00, 1200.00), (2000.00, 800.00), (2000.00, 1200.00) and 4 more
                       fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring
                         a slit = 30.00' at (3008.00, 1615.77), (4000.00, 1615.77),
                         (1768.00, 1615.77) and 1 more
                     OPEN  routing      5 of 6 items passed (tool: bond-pad terminals)
                     SIGNOFF FAIL rfbe_chip (not signed off): 27 passed; failed: drc;
                       open: routing
   own checks        scan shift 8 of 8, reset 12 of 12, flat timing PASS
                     (+0.084 / +0.012 ns), utilization 53.29%, partition in chip
                     PASS, floorplan PASS at both levels, current density PASS,
                     strict antenna FAIL (48 markers, the listed partition SRAM pins)

Both DRC misses come from this run's own changes. The fill's 1.5 um gap to
Metal3 wires leaves Metal3 under 25% in seven windows over the encoder and
the partition's west half, where routing is dense, although Metal3 holds
37.0% of the die. The VDD pads' joints are as wide as their 65 um pins, over
the 30 um that TopMetal2 allows without a slit. The fix is to fill Metal3 at
1.0 um where a window would fall short and to split each joint into straps
of at most 30 um. It needs a new top layout and sign-off run and is not
built yet, so both misses are listed in ``signoff/pending``.

Top figures of the run: setup +0.325 ns, hold +0.032 ns, clock-pin slew
122.89 ps (``capture_data[8]_reg``), port skew of mode ``shift`` 1.031 ns at
the slow corner (1.946 ns in r12), power 63.63 mW, IR drop 0.624% on VDD and
0.352% on VSS, coverage 99.85% and 99.53%, mutants 96.7% and 80%. The
partition's release run (``signoff run --release``, 29 checks) says SIGNOFF
PASS. The top's release run was started beside ``make signoff`` and stopped
after 30 minutes by a memory guard (2.4 GB left); every check it had
finished passed except ``routing``. No completed release run of the top
exists.

Not checked: the fill's effect with floating fill (only grounded and half
shares), and the figures of the fix above.
