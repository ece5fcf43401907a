.. ============================================================================
.. r14_drc_fixes.rst : pad joints in straps, fill by window, release runs
.. ============================================================================

====================================================
Run r14: Pad Joints in Straps, Fill by 800 um Window
====================================================

Run r13 failed two DRC rules at the top, both brought in by its own
changes. Run r14 repairs both at their cause (commit bdbfad9) and builds
both levels again from a clean checkout with ``make signoff``: the build
folder of the earlier runs was gone, so the partition was built again from
its committed flow as well. Its placement picture equals that of run r11;
its routing differs slightly (sign-off setup +0.056 ns against +0.059 ns).

.. table:: Changes of run r14 and the miss behind each

   ===================================== ================================================
   Change                                Miss it answers
   ===================================== ================================================
   Each VDD pad joined to the outer ring Slt.c.TM2 at the four joints of run r13: one
   by two TopMetal2 straps of 28 um, one TopMetal2 strap a pad, as wide as its 65 um
   at each edge of its 65 um pin, 9 um   ``vdd`` pin, over the 30 um allowed without a
   apart (``flow/rfbe_chip/pdn.tcl``)    slit
   Fill measured in every 800 um window  M3Fil.h in 7 windows of run r13 (Metal3 with
   on a 200 um grid; tiles under a       fill under 25% over the encoder), from the
   window short of 28% filled again at   fill's 1.5 um gap to Metal3 wires
   a gap of 1.0, then 0.7, then 0.42 um
   (``flow/fill.py``)
   ===================================== ================================================

Layout
------

The flow's own reports of run r14 (``flow/summary.py``, commit bdbfad9):

::

   rfbe_deflate  die 1900.00 x 780.00 um, 31265 cells 0.523 mm2, 4 macros
                 setup +0.063 ns, hold +0.012 ns (flow's extraction)
   rfbe_chip     die 5025.00 x 1922.00 um, core 4344.96 x 1239.84 um
                 57898 cells 1.251 mm2, 5 macros 2.082 mm2
                 setup +0.373 ns, hold +0.010 ns (flow's extraction)
                 flat utilization 53.29% (make own-utilization)

The top took 38 minutes from synthesis to its routed and repaired
database on four threads, 17 of them in detailed routing (0 violations);
its hold ECO put delay cells on five SRAM data inputs. The floorplan log
reads, for each VDD pad, ``joined to the VDD ring by 2 TopMetal2 straps,
56.0 um wide in all``.

The GDS step (218 s) filled again, under windows short of 28%, 106 Metal3
tiles at 1.0 um and 55 of them at 0.7 um, and 20 Metal5 tiles at 1.0 um.
The smallest windows it measured are Metal1 40.2%, Metal2 28.7%, Metal3
30.6%, Metal4 36.4% and Metal5 30.6%. Over the die the metals hold 42.8,
36.0, 40.5, 43.6 and 42.0% with fill.

Sign-off
--------

``make signoff`` ran from a clean checkout of commit bdbfad9 (log of
``scripts/signoff.sh``). The partition's layout had been built from the
same files just before it (19 minutes), and the run built the top's
layout and GDS itself, then signed off (3 hours 12 minutes in all;
the partition's run first, then the top's run with the own checks beside
it):

::

   signoff_deflate   SIGNOFF PASS rfbe_deflate: 27 passed; not applicable: lock,
                       frozen, rebuilt, levels, goals, faults, record
   signoff_chip      PASS  drc: 3 of 4 items passed, 7811 s
                       fail pending/*: nothing fails under the pending row
                         rfbe_chip:drc: remove the row
                     OPEN  routing      5 of 6 items passed (tool: bond-pad terminals)
                     SIGNOFF FAIL rfbe_chip (not signed off): 27 passed; failed: drc;
                       open: routing; not applicable: lock, frozen, rebuilt, faults,
                       record
   own checks        scan shift 8 of 8 (973 partition, 3,851 to 3,853 top),
                     reset 12 of 12, flat timing PASS (+0.081 / +0.010 ns),
                     utilization 53.29%, partition in chip PASS, floorplan PASS
                     at both levels, current density PASS, strict antenna FAIL
                     (48 markers, the listed partition SRAM pins)

Every rule of the DRC deck passes on the chip, M3Fil.h and Slt.c.TM2
among them. The ``drc`` check failed only on its own pending row, which
the repair had left with nothing under it, so that run's verdict is FAIL.
The row was removed (commit 72faa28) and the top's sign-off run was made
again from a clean checkout of that commit, on the same layouts
(``signoff run -j 8 --record``); its verdict is below. The ``routing``
item was tried again in both runs, with the same 41 bond-pad terminals
counted, so its ``tool:`` row stands.

::

   signoff_chip      PASS  drc          3 of 3 items passed, 8100 s
   (72faa28)         OPEN  routing      5 of 6 items passed (tool: bond-pad terminals)
                     SIGNOFF OPEN rfbe_chip (not signed off): 29 passed; open: routing;
                       not applicable: frozen, rebuilt, faults, record

Top figures of ``make signoff``: setup +0.325 ns (``vi_ready``), hold
+0.030 ns, clock-pin slew 122.9 ps (``capture_data[8]_reg``), port skew of
mode ``shift`` 1.023 ns at the slow corner, power 63.63 mW, IR drop 0.627%
(7.52 mV) on VDD and 0.352% (4.22 mV) on VSS, coverage 99.85% and 99.53%,
mutants 96.7% and 80%, goals pass (die area 9,658,050 um2). Partition:
setup +0.056 ns, hold +0.018 ns, clock-pin slew 126.08 ps, IR drop 0.044%. Supply pad shares
(``make own-current-density``): VDD 33.6, 36.4, 13.9 and 16.1%, VSS 28.3,
35.9, 14.1 and 21.7%; the worst pad is at 11.4% of its joint's limit, and
each VDD joint is now two TopMetal2 straps of 28 um (896 mA of joint limit
against 1,040 mA for the single 65 um strap of r13).

Release runs
------------

The partition's release run says SIGNOFF PASS, at bdbfad9 (28 passed; the
checkout's ``lock`` had no locked copy beside it) and again from a clean
checkout of 75da225 (``signoff run --release -j 6``):

::

   SIGNOFF PASS rfbe_deflate: 29 passed; not applicable: frozen, rebuilt,
     levels, goals, faults

A first release run of the top was started beside the top's sign-off run
and stopped by hand after 20 minutes, when memory fell to 4.5 GB (each
run's main process holds about 16 GB). The top's release run was then made
alone, from a clean checkout of e428243 on the same layouts
(``signoff run --release -j 8``, 2,924 s):

::

   FAIL  routing      5 of 6 items passed, 1491 s
           fail top_layer: 41 nets above Metal5: clk on TopMetal2 at 2512.000
             1817.000 um, irq on TopMetal2 at 1520.000 1817.000 um, ... and 36 more
   PASS  drc          3 of 3 items passed, 2238 s
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL rfbe_chip (not signed off): 30 passed; failed: routing;
     not applicable: frozen, rebuilt, faults

Every check passes except ``routing``, which fails in a release run, since
a ``tool:`` row cannot hold it open there. Its one failing item is the same
count of the 41 bond-pad terminals as in the sign-off runs. The ``record``
check found every figure of the run within its tolerance of the figures
that ``make signoff`` recorded.

Worst paths
-----------

The three worst setup and hold paths of each mode, from the sign-off
command's timing reports of this run (mode ``bist`` reads the SDC of
``func`` and has the same paths). Those of the partition are the paths of
run r13, a few picoseconds apart:

.. table:: Worst paths, partition (run r14 sign-off)

   ======== ====== ======================================================= ======= ===============================================
   Mode     Check  Start and end                                           Slack   Limited by
   ======== ====== ======================================================= ======= ===============================================
   func     setup  ``u_hist/u_macro`` to ``u_hist/read_data[8,3,7]_reg``   +0.056, The SRAM's read access at the slow corner,
                                                                           +0.062, then a short wire to the capture register
                                                                           +0.095
   func     hold   ``u_engine/link_write_mask[0,8,14]_reg`` to             +0.018, The SRAM's hold requirement on its bit-mask
                   ``u_link1/u_macro``                                     +0.019, pins at the fast corner, met by delay cells
                                                                           +0.019
   shift    setup  ``scan_en`` to ``u_engine/u_window/slot_data[0][*]``    +9.00   The scan-enable input's buffer tree, at the
                                                                                   25 MHz shift clock
   shift    hold   as in ``func``                                          +0.018  As in ``func``
   ======== ====== ======================================================= ======= ===============================================

.. table:: Worst paths, top (run r14 sign-off)

   ======== ====== ======================================================= ======= ===============================================
   Mode     Check  Start and end                                           Slack   Limited by
   ======== ====== ======================================================= ======= ===============================================
   func     setup  ``u_vin/vi_ready_reg`` to ``vi_ready``                  +0.325  The 16 mA output pad into 10 pF within the
                                                                                   port's 7.0 ns budget
   func     setup  ``u_sout/so_data[0]_reg`` to ``so_data[0]``             +0.474  The output pad and the window against the
                                                                                   forwarded clock ``so_clk_out``
   func     setup  ``scan_lockup_8`` to ``u_spi/request_toggle_reg``       +0.493  A scan path: the lockup latch on ``vi_clk``
                                                                                   into the scan input of a register on ``spi_clk``
   func     setup  ``u_encoder/op_pixels[14]_reg`` to                      +0.596  Logic depth of the colour analyzer's palette
                   ``u_color/palette[106]_reg``                                    match (inside the core)
   func     hold   ``u_bist/bist_access_reg`` to ``u_tb0/u_macro``         +0.036  The SRAM's input hold at the fast corner
   func     hold   ``u_tile_writer/write_word[1,21]_reg`` to the tb1 and   +0.055, The SRAM's input hold, met by delay cells
                   tb3 macros                                              +0.059
   shift    setup  ``clk`` to ``so_clk_out``                               +3.742  The forwarded clock's output pad at 25 MHz
   shift    setup  ``u_spi/spi_miso_reg`` to ``spi_miso``                  +3.905  The output pad
   shift    setup  ``rst_n`` to ``u_core/u_deflate``                       +8.418  The reset input's delay cell before the
                                                                                   partition
   shift    hold   ``u_vin/u_fifo/write_gray[3,5]_reg`` to the write       +0.030, The video FIFO's pointer crossing, timed in
                   pointer synchronizer's first stage                      +0.034  shift with one clock
   shift    hold   ``u_bist/bist_access_reg`` to ``u_tb0/u_macro``         +0.036  As in ``func``
   ======== ====== ======================================================= ======= ===============================================

Fill
----

The fill's effect was measured again on the r14 GDS at both levels
(``make fill-effect``, full and half share) and, new in this run, taken off
each endpoint's own sign-off slack (``make fill-signoff``). The tables are
in the fill-effect record. With the fill as grounded metal the partition
reads -0.004 ns at ``u_engine/link1_enable_reg`` and +0.028 ns at half
share; the top keeps +0.017 ns (+0.279 ns at half share). The refilled
Metal3 windows cost the top about 0.13 ns of that margin against r13.

Hand-off
--------

``make handoff HANDOFF_RUN=r14`` (clean checkout of 75da225, 475 s beside
the top's sign-off run) wrote 68 files and its check passed. Its first run
stopped at its own check: the chip's timing at the fast corner in mode
``shift`` was written to three digits as ``hold_wns -0.000`` with one
failing endpoint, which the check read as a disagreement. The figures are
now written to four digits and a slack keeps its sign when it rounds to
zero (two new test cases). The endpoint is the video FIFO's
``write_gray[3]_reg`` into its write-pointer synchronizer, at -0.0002 ns
with the kit's standard-cell Liberty; the sign-off run reads +0.030 ns on
the same path with its own copy of that Liberty. It is listed in
``signoff/pending`` (``handoff_hold``). ``make pad-list`` on the r14
database passed every rule of the pad list.

The two readings differ in the standard-cell Liberty alone. The sign-off
run's own timing session for mode ``shift`` at the fast corner was
repeated by hand with the same database, SPEF and SDC, once with the
sign-off command's Liberty (revision 0.1.3) and once with the kit's
(revision 0.1.4), and ``report_checks`` from ``write_gray[3]_reg`` read:

::

   revision 0.1.3   arrival 1.2681 ns, required 1.2378 ns, slack +0.0303 ns
   revision 0.1.4   arrival 1.2514 ns, required 1.2517 ns, slack -0.0002 ns

With revision 0.1.4 the launching branch (through the video clock's test
mux) arrives 15 ps earlier and the capturing branch (through three delay
cells) 15 ps later. The path crosses between the former video and core
domains, which have a hold check in mode ``shift`` alone, and the flow
repaired shift hold only after the clock tree, on estimated wires.

Not checked
-----------

- The fill's window densities were read by ``flow/fill.py`` on its own
  grid of 200 um; the rule's windows are the DRC deck's, judged by the
  sign-off run above.
- Floating fill was not extracted; the fill-effect figures are bounds and
  estimates.
