.. ============================================================================
.. r07_top_signoff.rst : top rebuilt with the test_mode repair, sign-off
.. ============================================================================

================================================
Run r07: Top with the test_mode Repair, Sign-off
================================================

The top was rebuilt from the clock tree on commit fbe3e04, with the case
analysis on ``test_mode`` lifted for one electrical repair after the tree,
and the sign-off command ran on it in full with ``patience = 3``. The
partition is the one of run r06.

The electrical check now passes, and slack passes in every mode and corner:

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 377.93 ps (at most 150),
                      scan_lockup_7/GATE_N; 21 of 11530 pins over
   FAIL  routing      top_layer: 41 nets above Metal5 (the bond-pad terminals)
   FAIL  equiv        fail macros: 4 of 1190 macro inputs differ from the
                      synthesised netlist: u_core.u_deflate/scan_in[0] ...

.. table:: Top before and after the test_mode repair

   ======================================= =============== ===============
   Item                                    r06             r07
   ======================================= =============== ===============
   Flow, setup slow / hold fast (nominal)  +0.414 / -0.012 +0.409 / -0.011
   Sign-off setup, slow, max RC            passes          +0.150 ns
   Sign-off hold, fast, min RC             passes          +0.022 ns
   ``vi_ready`` output setup               not read        +0.367 ns
   Electrical items passed                 22 of 28        28 of 28
   Worst slew on ``test_mode``             2.411 ns        within limit
   ======================================= =============== ===============

The own checks on the routed netlists of both levels: the scan shift
simulation passes every chain (3,820 to 3,822 shifts at the top, 941 to 942
in the partition) and the four-state reset simulation finds no unknown
control output. Flat utilization is 55.8% (2.856 of 5.116 mm2 of core) in a
die of 4,910 by 1,890 um. Flat timing in OpenSTA, with both final netlists
and their SPEF, one corner a session:

::

   mode   corner  flat_wns  flat_hold_wns  top_wns  top_hold_wns  part_wns  part_hold_wns
   func   slow       0.214          0.060    0.409         0.060     0.213          0.085
   func   fast       0.939         -0.043    0.939        -0.011     2.371          0.015
   shift  fast       9.451         -0.008    9.449        -0.011    12.348          0.015

The flat hold miss is the removal of ``u_core/u_deflate/u_engine/
link1_enable_reg`` and ``link1_write_reg`` from the top's
``u_pipe_reset_sync/stage2_reg``. The partition's timing view models its
``pipe_rst_n`` pin with hold and setup arcs, and through it the top read the
path 32 ps better than the flat netlist does. The fix is more hold margin at
the partition's reset input, which needs another route of both levels.

Gate-level simulation passes every run on both netlists from four starts
(16 of 16, ``bist_fault`` included) with the tripled time-out, and the
mutants check passes. Power and IR drop did not run: the workload drives the
video and stream clocks at 5 and 1.5 ns in its capacity half, faster than
the 10 ns that mode ``func`` signs off.

::

   fail period/vi_clk: the workload test=workload runs vi_clk at 5 ns, and the mode
        func signs it off at 10 ns; pass the bench that period in power.workload

The bench prints the start and end of its half at port rate
(``workload_port_from_ns``, ``workload_port_to_ns``), and the configuration
now takes power over that window. A run of the power and IR-drop checks alone with that window was under way when this record was written.

LVS passed on the layout of run r06. In this run DRC, LVS and ``levels``
had not ended when this record was written. The DRC parts that had ended
(front, back, wells, density and four of the six extra parts) found the
density markers of the filled chip (M2.j once, M2Fil.h 47, M3Fil.h 13,
M4Fil.h 9, M5Fil.h 8) and 58 minimum-area markers of the extra rules on
shapes inside the partition's outline (M2.d 2, M3.d 18, M4.d 34, M5.d 4).
