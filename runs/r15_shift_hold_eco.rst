.. ============================================================================
.. r15_shift_hold_eco.rst : hold ECO of the top in mode shift
.. ============================================================================

=======================================
Run r15: Hold ECO of the Top in Shift
=======================================

The hand-off of run r14 timed the chip with the kit's standard-cell Liberty
(revision 0.1.4) and read -0.0002 ns of hold in mode ``shift`` at the fast
corner, from the video FIFO's ``write_gray[3]_reg`` into the first stage of
its write-pointer synchronizer. The sign-off command, whose copy of that
Liberty is revision 0.1.3, read +0.030 ns on the same path. Its own timing
session, repeated with only the Liberty swapped, reads -0.0002 ns with
revision 0.1.4, so the difference is the revision alone.

The path runs between the former video and core domains. Those have a
hold check in mode ``shift`` alone, and the flow repaired hold in
``shift`` only once, after the clock tree, on estimated wires. The hold
ECO on the routed database ran in ``func`` alone.

Change
------

The hold ECO now makes a second pass in mode ``shift`` (commit 771b610).
The first pass, in ``func``, reads the routed database and writes
``5_3_eco_func``, as before. The second reads that database with its own
extraction and the shift constraints, repairs hold at the same margin
(0.03 ns at nominal RC) and writes ``5_eco``. The partition has no ECO stage
and is unchanged. Only the top's ECO, final and GDS stages ran again.

The first pass gave exactly the result of run r14 (five SRAM data pins
delayed, three hold buffers). The second pass read, before and after:

::

   FLOW: routed database, before the ECO in mode shift
   worst slack min 0.010
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
       final |   0 |   4 |   0 | +0.0% |   0.031 |   0.000 | ...store_pixels[4][22]_reg/SCD
   FLOW: 4 cells added by the ECO, 0 nets cleared for routing
   FLOW: antenna rounds after the ECO: 1, nets over: 0

The router's antenna check found one net over after the new buffers were
routed, and one round of repair put in four diodes. Detailed routing ended
with 0 violations.

.. table:: Top before and after the shift pass

   ========================================== ============ ============
   Item                                       r14          r15
   ========================================== ============ ============
   Cells of the top (flow)                    57,898       57,906
   Flow, hold, shift, fast (nominal RC)       +0.010 ns    +0.031 ns
   Flow, hold, func, fast (nominal RC)        +0.031 ns    +0.031 ns
   Flow, setup, func, slow (nominal RC)       +0.373 ns    +0.373 ns
   Flat timing, setup / hold                  +0.081 /     +0.081 /
                                              +0.010 ns    +0.012 ns
   ========================================== ============ ============

The top's ECO, final and GDS stages took 29 minutes on four threads (the
shift pass 14 minutes of it). The GDS step filled again the same tiles as in
run r14 (106 and 55 Metal3 tiles, 20 Metal5 tiles), with the same smallest
windows.

Sign-off
--------

The top's sign-off run was made from a clean checkout of 0715aed on these
layouts (``signoff run -j 8 --record``). The partition's layout, views and
sign-off results are those of run r14, since none of its inputs changed.

::

   PASS  slack        60 of 60 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   OPEN  routing      5 of 6 items passed (tool: the 41 bond-pad terminals)
   SIGNOFF OPEN rfbe_chip (not signed off): 29 passed; open: routing;
     not applicable: frozen, rebuilt, faults, record

.. table:: Sign-off of the top, runs r14 and r15

   ========================================== ============ ============
   Item                                       r14          r15
   ========================================== ============ ============
   Setup, worst (the ``vi_ready`` pad)        +0.325 ns    +0.325 ns
   Setup, ``func``, slow, inside the core     +0.596 ns    +0.591 ns
   (the colour analyzer's palette match)
   Hold, worst of every mode and corner       +0.030 ns    +0.035 ns
   Hold, ``shift``, fast, ``write_gray``      +0.030 ns    +0.057 ns
   to the synchronizer (worst bit)
   Clock-pin slew, typical                    122.9 ps     122.9 ps
   Port skew, ``shift``, slow                 1.023 ns     1.024 ns
   Power, workload at port rate               63.63 mW     63.63 mW
   IR drop, VDD / VSS                         0.627 /      0.627 /
                                              0.352%       0.352%
   ========================================== ============ ============

The worst hold of every mode is now the SRAM's BIST enable at the fast
corner (``bist_access_reg`` to the tb0 macro, +0.035 ns), as in mode
``func`` before.

Own checks on the r15 layouts, from a checkout of 771b610 (current density
from af17db9, after the sign-off run): scan shift 8 of 8
chains (3,851 to 3,853 top, 973 partition), reset 12 of 12, flat timing
PASS (+0.081 / +0.012 ns), utilization 53.29%, partition in chip PASS,
floorplan PASS, current density PASS (pad shares as in r14), strict
antenna FAIL with the same 48 markers on the 12 listed partition SRAM pins.
``make fill-signoff`` on the top reads +0.0175 ns with the fill as grounded
metal and +0.279 ns at half share, as in r14.

Hand-off
--------

``make handoff`` (run r15, clean checkout of d00285b) passed its check
(68 files). Its own
timing sessions, with the kit's Liberty, now read the chip's worst hold
as +0.0196 ns in every mode at the fast corner, and no endpoint fails.
In mode ``shift`` at the fast corner it read -0.0002 ns with one failing
endpoint in run r14. The partition's figures are unchanged.

.. table:: Hand-off timing of the chip, hold at the fast corner

   ========== ============ ============
   Mode       r14          r15
   ========== ============ ============
   ``func``   +0.0202 ns   +0.0196 ns
   ``shift``  -0.0002 ns   +0.0196 ns
   ``bist``   +0.0202 ns   +0.0196 ns
   ========== ============ ============

The ``handoff_hold`` row was removed from ``signoff/pending``.

Release run
-----------

The top's release run was made alone after the sign-off run, from a
checkout of af17db9, which records the sign-off run's figures
(``signoff run --release -j 8``, 2,791 s). While it ran, the records of
run r14 were merged into that checkout (d8f9462). Of the files that the
sign-off command reads, that merge changed only the text of one own-check
row of ``signoff/pending``.

::

   FAIL  routing      5 of 6 items passed, 615 s
           fail top_layer: 41 nets above Metal5: clk on TopMetal2 at 2512.000
             1817.000 um, irq on TopMetal2 at 1520.000 1817.000 um, ... and 36 more
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL rfbe_chip (not signed off): 30 passed; failed: routing;
     not applicable: frozen, rebuilt, faults

As in run r14, ``routing`` alone fails, on the same 41 bond-pad terminals,
since a release run cannot hold its ``tool:`` row open. A release run leaves
out the kit's extra DRC rules for a design of over 10,000 cells, as its
note says; the sign-off run above ran them (863 rules against 591) and
passed. Release 1.0 is this layout.

Not checked
-----------

- The partition was not signed off again; its inputs are those of run r14,
  whose sign-off and release runs passed.
- The fill's effect on hold was not taken off the sign-off slack. The fill
  effect's own sessions keep every hold slack positive with the fill
  (worst +0.032 ns at the fast corner, ``make fill-effect``).
