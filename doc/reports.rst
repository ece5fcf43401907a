.. ============================================================================
.. reports.rst : timing, IR drop and scan chains of the final layouts
.. ============================================================================
.. The tables between the handoff markers are written by scripts/handoff.py
.. (make handoff-rst) from the package that make handoff builds.

=====================================
Paxton-RFBE Timing and IR Reports
=====================================

1. Design
=========

Paxton-RFBE is built at two levels. The partition ``rfbe_deflate`` is
hardened on its own and placed as a block in the chip top ``rfbe_chip``,
which holds the pad ring, the tile-buffer macros and every other unit. This
document gives the timing of both routed levels in every mode at the kit's
three corners, the static IR drop of each core rail and the order of the
scan chains, all taken from the final databases of release 1.2, the
layouts of run r19 at both levels (the partition's is byte-identical to that
of run r18).

.. handoff begin run

The tables were generated from run r19 by ``make handoff`` at commit
9bf3ef5f4a3a, working tree clean. The packaged parasitics of ``rfbe_deflate``
are the sign-off run's extraction and those of ``rfbe_chip`` the sign-off
run's extraction of the final database, without metal fill. The timing
sessions read the extraction of each level with the chip's metal fill taken as
grounded metal, an upper bound on its capacitance, made by ``make fill-
effect`` on the same database and GDS at full share.

.. handoff end run

Each level is delivered with the views listed below. The partition's
abstract is the flow's own. The chip's is written from its final database.

.. table:: Views of each level

   ==================== ========================================================================
   View                 Content
   ==================== ========================================================================
   GDS                  Final layout, for the chip with seal ring and metal fill
   LEF                  Abstract with every occupied layer blocked
   Liberty              Timing model of each corner, from the functional mode
   Netlist              Final Verilog netlist without filler cells
   SPEF                 Extracted parasitics of each corner, without the metal fill
   SDC                  Resolved constraints of each mode and corner (``sdc/MODE_CORNER.sdc``)
   Scan description     Chain order from scan input to scan output
   ==================== ========================================================================

The Liberty views are written with the clock ports left undriven, since the
model would otherwise carry the board driver in every arc. Each view is
written in a session of its own with its corner's parasitics. The
partition's views are the flow's own files, the same ones that the top's
flow and the top's sign-off configuration read, and the manifest gives
their checksums against both. The chip's board constraints drive every
input, so the chip's clock ports (``clk``, ``vi_clk``, ``so_clk``,
``spi_sclk``) are taken out of ``set_driving_cell`` while its views are
written.

The SDC files are written by each timing session after the level's own
constraints are read, with every budget resolved to a number. The
partition's port budgets refer to the register nearest the clock's mean
arrival, which differs by corner, so there is one file for each mode and
corner. Each file reads without an error or an unmatched object in a plain
OpenSTA session with the package's netlist, the partition's Liberty views
and the kit's standard-cell, SRAM and pad Liberty, which the package does
not carry. At the chip, the eight pad-ring cell types without a Liberty
view (``bondpad_70x70``, ``sg13g2_Corner`` and the I/O fillers) link as
black boxes.

2. Timing
=========

2.1 Conditions
--------------

Every mode that the sign-off configuration lists (``func``, ``shift`` and
``bist``) is timed at each corner in an OpenROAD session of its own, with
propagated clocks, the level's own SDC and the on-chip variation of 5% that
it sets. The corners are listed below.

.. table:: Corners

   ====== ================= ========================= ============================ ===================
   Corner Standard cells    SRAM macros               Pads                         Wire capacitance
   ====== ================= ========================= ============================ ===================
   slow   1.08 V, 125 C     1.08 V, 125 C             1.08 V and 3.0 V, 125 C      1.12 x nominal
   typ    1.20 V, 25 C      1.20 V, 25 C              1.2 V and 3.3 V, 25 C        nominal
   fast   1.32 V, -40 C     1.32 V, -55 C             1.32 V and 3.6 V, -40 C      0.88 x nominal
   ====== ================= ========================= ============================ ===================

The kit's extraction rules give nominal RC only. The SPEF of the slow and the
fast corner is the nominal extraction with its capacitance unit scaled, as the
sign-off command derives its maximum and minimum RC. Wire resistance is left
at nominal.

The timing sessions read the extraction with the chip's metal fill in it
(``make fill-effect``), each corner's copy scaled as above. The fill is
taken as grounded metal, which bounds the capacitance that the floating
fill adds from above. The packaged SPEF files are the sign-off run's,
without the fill. The chip times the partition through the partition's
Liberty views, not flat, and those carry no fill inside the partition. The
kit characterises both SRAM macros at every corner, so no slack rests on a
typical-only SRAM model. The fast SRAM view is characterised at -55 C
against -40 C for the cells.

The sign-off command times the same databases with port budgets and drivers
of its own configuration and with another copy of the standard-cell Liberty
files (revision 0.1.3, against the kit's 0.1.4), so its slacks differ from
these. It reports a worst setup slack of +0.541 ns for the partition (run
r18, on the same GDS) and +0.280 ns for the chip (run r19) in mode ``func``
at the slow corner, and hold slacks of +0.055 and +0.043 ns at the fast
corner, without the fill. Each endpoint's change with the fill, added to its
sign-off slack (``make fill-signoff``), leaves the partition at +0.471 ns of
setup and +0.064 ns of hold, and the chip at +0.266 ns and +0.041 ns, in
every mode (setup at the slow corner, hold at the fast).

No endpoint fails in these sessions, which read the fill. Their worst
setup slack is +0.280 ns for the partition and +0.159 ns for the chip
(mode ``func``, slow corner), and their worst hold slack +0.035 and
+0.022 ns (fast corner). In release 1.0 the same sessions, with the fill
of that release put into their extraction, read -0.169 and -0.128 ns of
setup.

A failing endpoint has a negative slack. The ten worst setup paths and the
ten worst hold paths are reported for every mode at every corner, one path
for each endpoint, over all path groups.

2.2 Partition
-------------

The partition is timed as follows.

.. handoff begin timing rfbe_deflate

.. table:: Timing of ``rfbe_deflate`` with grounded metal fill, run r19

   ===== ====== ============== ============== ======= ============= ============= =======
   Mode  Corner Setup WNS (ns) Setup TNS (ns) Failing Hold WNS (ns) Hold TNS (ns) Failing
   ===== ====== ============== ============== ======= ============= ============= =======
   func  slow   +0.280         0              0       +0.138        0             0
   func  typ    +1.936         0              0       +0.093        0             0
   func  fast   +2.344         0              0       +0.035        0             0
   shift slow   +8.364         0              0       +0.138        0             0
   shift typ    +10.983        0              0       +0.093        0             0
   shift fast   +12.501        0              0       +0.035        0             0
   bist  slow   +0.280         0              0       +0.138        0             0
   bist  typ    +1.936         0              0       +0.093        0             0
   bist  fast   +2.344         0              0       +0.035        0             0
   ===== ====== ============== ============== ======= ============= ============= =======

.. handoff end timing rfbe_deflate

2.3 Chip
--------

The chip is timed as follows.

.. handoff begin timing rfbe_chip

.. table:: Timing of ``rfbe_chip`` with grounded metal fill, run r19

   ===== ====== ============== ============== ======= ============= ============= =======
   Mode  Corner Setup WNS (ns) Setup TNS (ns) Failing Hold WNS (ns) Hold TNS (ns) Failing
   ===== ====== ============== ============== ======= ============= ============= =======
   func  slow   +0.159         0              0       +0.103        0             0
   func  typ    +0.622         0              0       +0.086        0             0
   func  fast   +0.843         0              0       +0.022        0             0
   shift slow   +3.319         0              0       +0.179        0             0
   shift typ    +7.404         0              0       +0.086        0             0
   shift fast   +9.436         0              0       +0.022        0             0
   bist  slow   +0.159         0              0       +0.103        0             0
   bist  typ    +0.622         0              0       +0.086        0             0
   bist  fast   +0.843         0              0       +0.022        0             0
   ===== ====== ============== ============== ======= ============= ============= =======

.. handoff end timing rfbe_chip

3. IR Drop
==========

The drop is the sign-off command's static analysis of each rail, with its
supply ideal at the rail's pins and the cell currents of the workload's
port-rate half at the typical corner. At the chip, the pads' own current is
left out. The partition may drop 1.0% of the 1.2 V supply and the chip 2.0%,
as listed below.

.. handoff begin ir

.. table:: Static IR drop, run r19

   ================ ==== ========== ================== ========= =============
   Level            Rail Worst (mV) Worst (% of 1.2 V) Mean (mV) Worst at (um)
   ================ ==== ========== ================== ========= =============
   ``rfbe_deflate`` VDD  0.949      0.079              0.105     (1130, 204)
   ``rfbe_deflate`` VSS  0.383      0.032              0.102     (349, 375)
   ``rfbe_chip``    VDD  9.307      0.776              4.790     (3697, 1175)
   ``rfbe_chip``    VSS  5.106      0.425              3.103     (3656, 1175)
   ================ ==== ========== ================== ========= =============

.. handoff end ir

A drop map of each rail is delivered as a picture, with the worst drop of
each square of 1/200 of the level's longer side in ten steps of colour.

4. Scan Chains
==============

Each level has four scan chains. Every chain of the chip runs from its
``vi_data`` input through the top's scan cells and a lockup latch wherever
it changes clock tree, and ends through the partition's chain of the same
index at the scan-out mux of its ``so_data`` output. The order is traced
from the final database, through buffers and hold-repair delay cells, and
compared with the stitching record that placement writes. Shift cycles count
a falling-edge cell (``u_core/u_spi``) together with the rising-edge cell
ahead of it, so a chip chain can shift in fewer cycles than it has cells.

The partition's chains are listed below.

.. handoff begin scan rfbe_deflate

.. table:: Scan chains of ``rfbe_deflate``, run r19

   ===== ========== =========== ============ ==========
   Chain Scan in    Scan out    Shift cycles Scan cells
   ===== ========== =========== ============ ==========
   0     scan_in[0] scan_out[0] 976          976
   1     scan_in[1] scan_out[1] 976          976
   2     scan_in[2] scan_out[2] 976          976
   3     scan_in[3] scan_out[3] 976          976
   ===== ========== =========== ============ ==========

The traced order agrees with the flow's stitching record in every chain.

.. handoff end scan rfbe_deflate

The chip's chains are listed below.

.. handoff begin scan rfbe_chip

.. table:: Scan chains of ``rfbe_chip``, run r19

   ===== ========== ========== ============ ==========
   Chain Scan in    Scan out   Shift cycles Scan cells
   ===== ========== ========== ============ ==========
   0     vi_data[0] so_data[0] 3860         3860
   1     vi_data[1] so_data[1] 3860         3860
   2     vi_data[2] so_data[2] 3860         3860
   3     vi_data[3] so_data[3] 3859         3860
   ===== ========== ========== ============ ==========

The traced order agrees with the flow's stitching record in every chain.

.. handoff end scan rfbe_chip
