.. ============================================================================
.. r10_top_hold_eco.rst : top with the hold ECO, sign-off in full
.. ============================================================================

=============================================
Run r10: Top with the Hold ECO, Full Sign-off
=============================================

The top of run r09 missed hold at one SRAM data pin in every corner. The
flow now ends the top's routing with an ECO stage on the routed database
(``flow/eco.tcl``, commit 0cb0dce). It reads the routed wires' extraction,
written in a session of its own, puts a delay cell in front of each SRAM
input short of hold, repairs the remaining hold paths with new cells only
and routes the changed nets.

The first version let the resizer repair the SRAM pin. It buffered the
driver's other loads instead, which dropped the driver net's extracted
parasitics for an estimate. The estimate showed the pin met, and the
extraction of the result read it at -0.143 ns again, since the SRAM's hold
time follows the slew at its pin. Extraction in the same session as the
router had also left non-orthogonal wires behind, which stopped the router
(DRT-1010). The stage that ran here delayed five SRAM data pins and added
12 hold buffers:

::

   FLOW: u_core/u_tile_writer/u_tb2/u_macro/A_DIN[19] at -0.152 ns gets a delay cell
   FLOW: u_core/u_tile_writer/u_tb2/u_macro/A_DIN[46] at -0.026 ns gets a delay cell
   FLOW: 5 macro inputs delayed
   FLOW: 17 cells added by the ECO, 17 nets cleared for routing

.. table:: Top before and after the ECO

   ================================== =============== ===============
   Item                               r09             r10
   ================================== =============== ===============
   Flow, setup slow (nominal RC)      +0.397 ns       +0.395 ns
   Flow, hold slow / fast (nominal)   -0.152 / -0.041 +0.041 / +0.029
   Sign-off setup, slow, max RC       passes          +0.158 ns
   Sign-off hold, fast, min RC        -0.038 ns       +0.045 ns
   Sign-off hold, typical             -0.039 ns       +0.092 ns
   Flat timing, hold fast             -0.041 ns       +0.008 ns
   ================================== =============== ===============

The sign-off command then ran in full on the top (``patience = 3``):

::

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  crossings    18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          25 of 25 items passed
   PASS  gatesim      16 of 16 items passed
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 288.3 ps (at most 150),
                      u_core/u_regs/irq_reg/CLK; 5 of 11527 pins over
   OPEN  routing      fail top_layer: 41 nets above Metal5 (the bond-pad terminals)
   OPEN  rtl          error run: nothing behind [[retimed]] changed in the random
                      cycles (u_core.u_encoder.u_zrle.mode[0], u_core.u_encoder.u_zrle.mode[1])
   OPEN  power        fail period/vi_clk: the workload test=workload runs vi_clk at 5 ns

Twenty-two checks passed, among them every check of layout, timing and
function except those listed. DRC passes in full (its part ``extra0`` took
over 100 minutes). ``antenna`` fails on one net, ``net26460`` on Metal2 at
``eco_delay_429085/A`` (ratio 311.52 against 200): the ECO routed the delay
cell's input without an antenna round. ``levels`` fails because the
partition's run r09 said FAIL; its repeat says OPEN.

::

   SIGNOFF FAIL rfbe_chip (not signed off): 22 passed; failed: antenna, drc, levels;
   open: rtl, routing, power, ir, clocks

The ``drc`` failure is only its pending row, now removed. The ``rtl`` check stops on the two ZRLE mode
registers. Each reads ``packed_size[0]``, which synthesis keeps as the
constant that every load writes, while the comparison starts the RTL's bit
free. The ``[[retimed]]`` entry hands them to the random runs, and 20,000
random cycles never finish a ZRLE tile.

Slack passes in every mode and corner, and flat timing of both netlists
(``make own-flat-timing``) passes in every mode and corner, with the
partition's reset inputs behind their delay cells:

::

   mode   corner  flat_wns  flat_hold_wns  top_wns  top_hold_wns  part_wns  part_hold_wns
   func   slow       0.068          0.035    0.395         0.041     0.061          0.035
   func   fast       0.919          0.008    0.919         0.029     2.420          0.012
   shift  fast       9.534          0.008    9.531         0.029    12.392          0.012

The density rules of the filled chip pass: the cut fill brings Metal2 to
39.1% of the die, and every 800 um window of Metal1 to Metal5 holds 34% or
more. The extra rules' minimum-area check marks 105 via pads inside the
partition's outline. In the copy of the layout that the command checks
(``drc/checked.gds``) these pads stand alone, while the chip's GDS holds
the partition's wires under them. The partition passes the same rules at
its own level, and the own check ``block_in_chip`` finds the partition's
cell in the chip's GDS equal to its own GDS on every layer. The item is
listed as a fault of the command.

Power and IR drop were open in this run, since the run behind the workload
window drove the port clocks at 5 and 1.5 ns in its capacity half. The bench
now leaves that half out under ``+port_rate``, and the configuration passes
it. A run of the power and IR-drop checks alone on the same layout passes:

.. table:: Top power and IR drop (``signoff run --only power,ir``, layout of run r10)

   ============================== ====================
   Item                           Value
   ============================== ====================
   Power over the workload        63.4 mW
   of it in macros                31.3 mW
   of that in the partition       26.2 mW (its own run)
   of it in the pads              18.3 mW
   Static IR drop, supply pads    1.39% (16.7 mV), limit 2.0%
   ============================== ====================

The own current-density check on that run's grid currents passes: the worst
item is Metal1 at 30.4% of the technology LEF's limit (17.9% in the
partition). The supply pads carry up to 21.6 mA each, against no limit
that the kit states.

The own checks on this layout: scan shift passes all eight chains (3,851 to
3,853 shifts at the top, 973 in the partition), the four-state reset
simulation passes, flat utilization is 56.1%, and the floorplan check
passes at both levels. The stricter antenna deck marks 18 gates. Two are on
one top-level net at (965.4, 1331.4) um, whose Metal2 has a ratio of 311.5
with no diode on that layer. Sixteen are SRAM pins inside the partition at
cumulative ratios of 201.7 to 207.6. The SRAM address nets of run r07 (230
and 256) no longer appear.

Open after this run: the top's ``rtl`` (two ZRLE mode registers behind a
constant size bit), clock-pin slew on five top registers, the bond-pad
terminals counted by ``routing``, the minimum-area markers of the checked
copy, the strict antenna markers, and the partition's own slew miss that
keeps its verdict below PASS.
