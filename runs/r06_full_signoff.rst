.. ============================================================================
.. r06_full_signoff.rst : first full sign-off run of both levels
.. ============================================================================

=========================================
Run r06: First Full Sign-off, Both Levels
=========================================

The sign-off command ran in full on the routed partition and then on the
routed top, every mode at the slow, typical and fast corners with extracted
parasitics. The first pass on the partition showed faults in the netlists,
not in the layout:

::

   ERROR gatesim  error final/build: the final netlist lacks the RTL's ports
                  in_data, in_count, out_data, out_count, depth and 3 more
   ERROR power    error run: the final netlist lacks the RTL's ports ...
   FAIL  equiv    fail macros: 8 of 944 macro inputs differ from the synthesised
                  netlist: u_link1.u_macro/A_BIST_CLK, u_link1.u_macro/A_CLK, ...
   FAIL  structure fail unread_input: test_mode

Synthesis split every bus port into escaped bits (``splitnets -ports``), so
nothing could bind the RTL's buses. Ports now stay buses through synthesis,
and the top connects the partition by bus. The SRAM clock pins had been hung
on the nearest leaf of any clock tree after the tree was built, gated ones
too, which changed their function. Each pin now joins a leaf of its own
clock's tree. The partition's ``test_mode`` is read by nothing inside, and is
listed. The bench found a flattened netlist's SRAM models by name and missed
the prefix that flattening adds, so ``bist_fault`` failed under gate-level
simulation; it now accepts it.

.. table:: Partition, sign-off command (layout of commit a209719)

   ==================== ================= =================
   Item                 First pass        Final pass
   ==================== ================= =================
   Checks passed        22                27 of 28
   Setup, slow, max RC  +0.239 ns         +0.169 ns
   Hold, fast, min RC   +0.066 ns         +0.046 ns
   Power, workload      not run           25.3 mW
   IR drop              not run           0.044% (0.52 mV)
   gatesim              build error       16 of 16
   rtl                  fail              fail (pending)
   ==================== ================= =================

The top's first full pass (layout of commit 913b94b) passed slack in every mode
and corner, placement, grid, structure, crossings, coverage and lvs, and
failed these items:

::

   fail slew/func/slow_1p08V_125C: 21 pins over; worst pad_test_mode/p2c 2.411 ns
        (at most 1.2), _41807_/A 2.879 ns (at most 2.507)
   fail top_layer: 41 nets above Metal5: clk on TopMetal2 at 2449.000 1785.000 um, ...
   fail slew/func/typ_1p20V_25C: 381.79 ps (at most 150), scan_lockup_7/GATE_N;
        22 of 11530 pins over
   fail macros: 4 of 1190 macro inputs differ from the synthesised netlist:
        u_core.u_deflate/scan_in[0] ...

``test_mode`` is held by case analysis in every mode, and repair leaves a
constant net alone, so its pad drove 21 bypass and clock muxes unbuffered.
Run r07 lifts the case for one electrical repair after the clock tree. The
41 nets above Metal5 are the terminals of the 41 signal pads, which lie on
the bond pads' TopMetal2; no signal wire is routed above Metal5, which the
floorplan check now confirms from the routed wires. The partition's
``scan_in`` pins are rewired by scan stitching, which the equivalence check
compares with scan off. The clock-pin slew at the lockup latches is open.

The top's gate-level runs of the workload found no verdict within the
command's 20 minutes, since the final netlist simulates at 2 to 5 us a second
and the workload is 5 ms long. The top's run was stopped before power, IR
drop and DRC had ended, to make room for run r07, which ran them.

Figures of the partition come from its final pass; the top's are given in
run r07.
