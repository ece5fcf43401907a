.. ============================================================================
.. fill_effect.rst : metal fill in the extracted parasitics of run r11
.. ============================================================================

=================================================
Fill Effect: Metal Fill in the Parasitics of r11
=================================================

The metal fill is drawn into the chip's GDS after routing, so neither the
flow's extraction nor the sign-off command's sees it. The sign-off command
extracts with OpenRCX (``extract_parasitics``) and the kit's
``IHP_rcx_patterns.rules``, from its own export of the level's
``final.odb`` alone, once at nominal RC. Its slow and fast corners are
copies of that SPEF whose capacitance unit is 1.12 and 0.88 pF, with
resistance unchanged. The parasitics script and log of its last runs show
this, and its nominal SPEF of either level is identical to the one
extracted here without fill.

Method
------

``make fill-effect LEVEL=...`` (``flow/fill_effect.mk``) runs
``scripts/fill_effect.py``, which takes the shapes of the ``fill_Metal1``
to ``fill_Metal5``, ``fill_TopMetal1`` and ``fill_TopMetal2`` cells from
the chip's GDS, clips them to the level's outline, moves them into the
level's coordinates and cuts them into rectangles. ``flow/fill_effect.tcl``
then extracts the level twice with the sign-off command's rules, without
and with the fill. OpenRCX ignores ``dbFill`` shapes and obstructions, and
special nets of signal type, but counts the wires of a supply net in every
coupling. A test on one 816 um Metal3 net beside a 1 um plate at 0.42 um
gave 76.8 fF with the plate as ``dbFill``, as an obstruction or as a
special signal net, and 108.0 fF with it as a wire of a ground net. The
fill therefore enters as the wires of a special ground net. The extractor
then also changes some wire resistances beside the fill, by +0.05% in
total over the partition.

Each SPEF is scaled for the corners as the sign-off command does, and each
mode and corner is timed in its own OpenROAD session with the kit's
Liberty, the committed SDC, propagated clocks, on-chip variation and
recovery, removal and gating checks, the SPEF being read again after the
SDC. Clock-pin slew is the worst rise or fall slew over the register clock
pins that a clock reaches, macros aside, which gives the same pin counts
as the sign-off command's ``clocks`` check (3,892 and 11,527).

The fill is taken to be grounded. Real fill floats, so this is an upper
bound on the capacitance it adds, and every figure with fill below is an
estimate. How far floating fill stays below the bound depends on how much
of each piece's capacitance goes to quiet conductors rather than to the
wire beside it, and was not measured. To show how the results scale, both
levels were also run with half of the change that the fill makes to each
capacitance and resistance (``--fill-share 0.5``). The setup losses at
half share are 0.40 to 0.51 of those at full share, so setup slack is close
to linear in the added capacitance. Clock-pin slew is not, since the top's
worst pin gains 4.93 ps at half share and 15.43 ps at full share.

Fill and capacitance
--------------------

The chip's r11 GDS holds 993,308 fill rectangles on the seven metal
layers, of which 229,768 lie over the partition. The following table gives
the added net capacitance at nominal RC.

.. table:: Net capacitance without and with grounded fill (estimate)

   ================ ====== ============ ========= ========== ===========
   Level            Nets   Without (pF) With (pF) Median net 90% of nets
   ================ ====== ============ ========= ========== ===========
   ``rfbe_deflate`` 31,240 284.4        325.3     +11.1%     +27.3%
   ``rfbe_chip``    56,737 511.4        606.7     +14.7%     +33.6%
   ================ ====== ============ ========= ========== ===========

Results
-------

The next two tables give the worst slack in ns without and with the fill.
The mode ``bist`` reads the SDC of ``func`` and gives the same figures, so
it shares their rows. TNS is zero without fill everywhere, and zero with
fill except where it is given. Hold TNS is zero in every case.

.. table:: ``rfbe_deflate``, slack in ns without and with grounded fill (estimate)

   ============ ====== ======== ======== ======= ========= ======= ======= =======
   Mode         Corner Setup    Setup    Change  Setup TNS Hold    Hold    Change
                       without  with             with      without with
   ============ ====== ======== ======== ======= ========= ======= ======= =======
   func, bist   slow   +0.0106  -0.3635  -0.3740 -8.231    +0.0632 +0.1366 +0.0734
   func, bist   typ    +2.1729  +2.0709  -0.1020 0         +0.0264 +0.0710 +0.0445
   func, bist   fast   +2.5158  +2.4603  -0.0554 0         +0.0027 +0.0276 +0.0249
   shift        slow   +8.8644  +8.1779  -0.6865 0         +0.0632 +0.1366 +0.0734
   shift        typ    +11.1570 +10.7723 -0.3847 0         +0.0264 +0.0709 +0.0445
   shift        fast   +12.5221 +12.3084 -0.2137 0         +0.0027 +0.0276 +0.0249
   ============ ====== ======== ======== ======= ========= ======= ======= =======

.. table:: ``rfbe_chip`` (partition by its r11 views), slack in ns without and with grounded fill (estimate)

   ============ ====== ======== ======== ======= ========= ======= ======= =======
   Mode         Corner Setup    Setup    Change  Setup TNS Hold    Hold    Change
                       without  with             with      without with
   ============ ====== ======== ======== ======= ========= ======= ======= =======
   func, bist   slow   +0.0266  -0.4116  -0.4382 -22.701   +0.1205 +0.1114 -0.0091
   func, bist   typ    +0.7727  +0.7119  -0.0608 0         +0.0513 +0.0589 +0.0076
   func, bist   fast   +0.9376  +0.9041  -0.0335 0         +0.0056 +0.0206 +0.0150
   shift        slow   +3.6039  +3.2329  -0.3711 0         +0.1274 +0.1114 -0.0160
   shift        typ    +7.4168  +7.1963  -0.2205 0         +0.0512 +0.0589 +0.0077
   shift        fast   +9.4154  +9.2794  -0.1359 0         +0.0056 +0.0206 +0.0150
   ============ ====== ======== ======== ======= ========= ======= ======= =======

Clock-pin slew at the typical corner, the same in every mode, is given in
the following table.

.. table:: Worst clock-pin slew at the typical corner (estimate with fill)

   ================ ======== ======== ======= ===========================================
   Level            Without  With     Change  Pin
   ================ ======== ======== ======= ===========================================
   ``rfbe_deflate`` 127.00   137.18   +10.18  ``u_engine/entry_reach[3][1]_reg/CLK``
   ``rfbe_chip``    146.69   162.11   +15.43  ``u_core/u_vin/pixel_data[0]_reg/CLK``
   ================ ======== ======== ======= ===========================================

The figures without fill are not the sign-off command's. The command reads
revision 0.1.3 of the standard-cell Liberty, while the project reads the
kit's revision 0.1.4, whose input pins carry capacitance ranges. The
worst endpoints and clock pins are the same, but the slack differs by
0.05 ns (partition setup) to 0.18 ns (chip setup). The following table
therefore adds the changes, at full and at half share, to the r11 sign-off
figures.

.. table:: The r11 sign-off margins with the fill's change added (estimate)

   ====================================== ========= ======== ========== ==========
   Margin                                 Sign-off  Change   With fill  Half share
   ====================================== ========= ======== ========== ==========
   Partition setup, func slow (ns)        +0.059    -0.374   -0.315     -0.119
   Chip setup, func slow (ns)             +0.210    -0.438   -0.228     -0.011
   Chip clock-pin slew, typical (ps)      145.96    +15.43   161.39     150.89
   Partition clock-pin slew, typical (ps) 126.08    +10.18   136.26     131.30
   Partition hold, fast (ns)              +0.018    +0.025   +0.043     +0.037
   Chip hold, fast (ns)                   +0.051    +0.015   +0.066     +0.073
   ====================================== ========= ======== ========== ==========

Three margins turn into misses with grounded fill: setup at the slow corner
on both levels, and the chip's clock-pin slew. All three still miss at half
share, the top's narrowly. By the linear scaling of setup, the partition
meets setup only if the fill adds less than about a sixth of the bound.
Hold improves at the fast corner on both levels. At the chip's slow corner
it loses at most 0.016 ns, which leaves +0.111 ns.

The flat chip timing (``scripts/flat_timing.py``, nominal RC at every
corner) was also run with the nominal SPEFs with fill of both levels in
place of their ``final.spef``. Its setup at func slow
goes from +0.073 to +0.007 ns and its hold at fast from +0.012 to +0.007
ns, so it still passes under its own nominal-RC convention.

Paths that lose most
--------------------

In the partition the worst endpoints with fill are
``u_hist/read_data[6]_reg`` to ``u_engine/link1_enable_reg/D`` (+0.026 to
-0.363 ns) and ``u_engine/queue_head[*]_reg`` to
``u_engine/entry_old[*][7]_reg/D`` (about -0.37 ns each). The largest loss
among endpoints below 0.5 ns with fill is
``u_engine/next_ptr[3]_reg`` to ``u_engine/admit_bucket[*]_reg/D`` (up to
-0.79 ns). The SRAM read path ``u_hist/u_macro/A_DOUT[8]`` to
``u_hist/read_data[8]_reg/D``, the worst without fill, loses 0.072 ns
(to -0.061 ns). Of the 64 endpoints that fail at func slow, 61 are in
``u_engine`` and 3 in ``u_hist``.

At the top the worst endpoints are ``u_core/u_encoder/op_pixels[*]_reg`` to
``u_core/u_encoder/u_color/palette[122]_reg/D`` (+0.027 to -0.412 ns) and
``u_merge/map_index[0][18]_reg`` to ``u_merge/list[1526]_reg/D`` (-0.349
ns). The largest loss is ``u_hextile/u_emit/state[2]_reg`` to
``u_emit/hex_data[10]_reg/D``, from +1.124 to +0.011 ns. The worst path
to ``palette[122]_reg`` has 7.69 ns of data path without fill and 8.10 ns
with it (from another ``op_pixels`` bit), while its launch and capture
clocks both arrive about 0.25 ns later and nearly cancel.

Not checked
-----------

- Fill is treated as grounded. The floating case was not extracted.
  OpenRCX writes most couplings as ground capacitance, so the coupling to
  each fill piece cannot be read from its SPEF and reduced.
- The extractor's pattern tables were not checked against a field solver
  for neighbours as wide as fill pieces (1 to 10 um).
- The top is timed with the partition's r11 Liberty views, which carry no
  fill. The partition's own figures and the flat run cover it.
- Fill outside the partition's outline and the top's wires over the
  partition are left out of the partition's extraction. Activ and GatPoly
  fill are left out at both levels.
- Both levels take their fill from the r11 chip GDS. The chip will be
  rebuilt on a new outline, which moves the fill over the partition, so
  both targets must run again on the new GDS.
- Crosstalk is not analysed, as in sign-off.

Each run writes its table, the paths and the misses to
``build/fill_effect/LEVEL/fill_effect.txt``, and it exits with status 1
when a margin turns into a miss. Runs took about 4 minutes (partition) and
8 minutes (chip) with two sessions of two threads at a time.

The check was seen to fail on bad input. ``tests/cases/fill_effect/run.sh``
feeds it an unparsed line, a missing endpoint file, a missing report
section, a missing input and a slack below zero, and each ends the run with
exit status 1. A GDS older than the level's database, and fill whose
outline is not the database's die area, stop the run too. A rerun of the
chip was started while the chip was being rebuilt. Its database changed
under the timing sessions, and the run stopped because the number of
drivers without parasitics differed with and without fill (662 and 2,384).
The chip's figures above come from the run before it, which read the r11
database throughout.

Fill kept from the wires (runs r12 and r13)
-------------------------------------------

The fill of r11 filled every free area down to the rule's 0.42 um from the
wires of its layer. ``flow/fill.py`` now keeps its pieces 1.0 um from
Metal1, 0.7 um from Metal2 and 1.5 um from Metal3 to Metal5 (commit
f39d707). Metal2 keeps the smaller gap because its pin stubs are everywhere
and a gap of 1.5 um left it at 28.9% of the die, under the 35% of the
density rule. The densities after fill are Metal1 42.8%, Metal2 36.0%,
Metal3 37.0%, Metal4 43.6% and Metal5 41.6% (44.0, 39.9, 44.1, 44.9 and
44.0% before). The fill was tried on the r12 layout of the chip in the same
method, with the fill taken as grounded:

.. table:: ``rfbe_chip`` r12, func slow, without and with grounded fill (estimate)

   ==================================== ========= ========= ========= =========
   Fill                                 Setup     With fill Hold fast With fill
   ==================================== ========= ========= ========= =========
   0.42 um from every metal (r11 fill)  +0.299    -0.143    +0.032    -0.013
   1.5 um from every metal              +0.299    +0.222    +0.032    +0.009
   1.0, 0.7, 1.5 um (taken)             +0.299    +0.177    +0.032    +0.002
   ==================================== ========= ========= ========= =========

Setup is mode ``func`` at the slow corner and hold mode ``shift`` at the
fast corner.

On the final layouts the figures are:

.. table:: Slack with the taken fill as grounded metal, slow and fast corners (estimate)

   ================ ===== ============ ============ ============ ============
   Level            Share Setup slow   With fill    Hold fast    With fill
   ================ ===== ============ ============ ============ ============
   ``rfbe_deflate`` 1     +0.011       -0.149       +0.003       +0.021
   ``rfbe_deflate`` 0.5   +0.011       -0.059       +0.003       +0.011
   ``rfbe_chip``    1     +0.284       -0.029       +0.001       +0.023
   ================ ===== ============ ============ ============ ============

The clock-pin slew at the typical corner rises from 127.0 to 133.3 ps in
the partition and from 123.6 to 127.6 ps at the top. These runs time with
the kit's Liberty, whose figures lie below the sign-off command's (see
above). Applied to the sign-off figures of run r13, the fill takes the
partition's setup from +0.059 ns to -0.100 ns (-0.011 ns at half share) on
``u_hist/read_data[6]_reg`` to ``u_engine/link1_enable_reg`` and the engine's
queue paths, and the top's from +0.485 ns inside the core to about
+0.12 ns on ``u_merge/state[0]_reg`` to ``map_index[2][0]_reg`` (sign-off
+0.686 ns, loss 0.569 ns, the largest of any path; a high-fanout net). Hold
gains with fill at both levels. The partition's miss is listed in
``signoff/pending``: its layout was kept from run r11 and was not rebuilt
with a setup margin for the fill.

Run r14: windows filled again, and the loss on sign-off slack
--------------------------------------------------------------

The fill of r13 left Metal3 under the 25% of M3Fil.h in seven 800 um
windows over the encoder. ``flow/fill.py`` now measures each metal with its
fill in every 800 um window on a 200 um grid, and where a window is under
28% it fills the tiles under it again with the next gap of 1.0, 0.7 and
0.42 um. On the r14 chip (commit bdbfad9, log of the GDS step) 106 Metal3
tiles were filled again at 1.0 um and 55 of them then at 0.7 um, and 20
Metal5 tiles at 1.0 um. The smallest windows are then Metal2 28.7%, Metal3
30.6% and Metal5 30.6%; over the die Metal3 holds 40.5% (37.0% in r13).

Both levels were run again on the r14 GDS at full and at half share
(``make fill-effect``, two sessions of two threads). Net capacitance rises
from 514.7 to 574.8 pF on the chip (median net +8.6%) and from 284.4 to
305.7 pF in the partition (+5.5%).

.. table:: Slack without and with grounded fill in the flow's sessions, run r14 (estimate)

   ================ ===== ============ ============ ============ ============
   Level            Share Setup slow   With fill    Hold fast    With fill
   ================ ===== ============ ============ ============ ============
   ``rfbe_deflate`` 1     +0.008       -0.169       +0.003       +0.029
   ``rfbe_deflate`` 0.5   +0.008       -0.068       +0.003       +0.015
   ``rfbe_chip``    1     +0.314       -0.129       -0.000       +0.024
   ``rfbe_chip``    0.5   +0.314       +0.182       -0.000       +0.012
   ================ ===== ============ ============ ============ ============

Setup is mode ``func`` at the slow corner, hold the worse of modes ``func``
and ``shift`` at the fast corner (-0.000 is -0.0002 ns at the top in mode
``shift``, on the video FIFO's pointer crossing, in the flow's session; the
sign-off run reads +0.030 ns there).

The flow's sessions time with the kit's Liberty and read slacks that lie
below the sign-off command's by 0.01 to 0.36 ns, path by path (endpoints
below). Taking the
worst loss off the worst sign-off slack, as in r13, mixes two paths. From
r14 on, ``make fill-signoff`` takes each endpoint's own loss off that
endpoint's slack in the sign-off run: an OpenROAD session
(``flow/fill_signoff.tcl``) reads the database, Liberty, parasitics and
constraints named at the head of the sign-off run's session for mode
``func`` at the slow corner, and times each endpoint that comes within
0.45 ns with fill in the flow's session (209 in the partition, 341 at the
top). Endpoints further off are not estimated. The step fails on a missing
endpoint, an unparsed line or a session that did not end
(``tests/cases/fill_effect/run.sh``, in CI).

.. table:: Setup at the slow corner with the fill's loss taken off each endpoint's sign-off slack, run r14 (estimate)

   ================ ===== ========== ====================================================== ========= =====
   Level            Share Estimate   Endpoint                                               Sign-off  Loss
   ================ ===== ========== ====================================================== ========= =====
   ``rfbe_deflate`` 1     -0.004     ``u_engine/link1_enable_reg/D``                        +0.195    0.198
   ``rfbe_deflate`` 1     +0.002     ``u_hist/read_data[8]_reg/D``                          +0.056    0.055
   ``rfbe_deflate`` 0.5   +0.028     ``u_hist/read_data[8]_reg/D``                          +0.056    0.028
   ``rfbe_chip``    1     +0.017     ``u_merge/map_index[2][0]_reg/D``                      +0.639    0.622
   ``rfbe_chip``    0.5   +0.279     ``vi_ready``                                           +0.325    0.046
   ================ ===== ========== ====================================================== ========= =====

One endpoint of the partition goes 4 ps below zero with the fill taken as
grounded, none at half share, and the top keeps +0.017 ns. The chip's worst
loss lies on ``u_merge/state[0]_reg`` to ``map_index[2][*]_reg``. Its path
crosses five placement buffers of drive 1 and 2 (``place10672`` to
``place10682``) and an ``a22oi_1``, each into 0.10 to 0.26 pF of wire, whose
slews with fill reach 0.8 to 1.7 ns at the slow corner. Against r13 the
refilled windows add about 0.13 ns to the top's worst loss in the flow's
sessions (0.313 to 0.443 ns). Hold gains with fill at both levels. The
partition's miss at full share stays in ``signoff/pending``: its cause is
the partition's own setup margin, and its layout was not rebuilt with a
margin for the fill.

Run r15: the top after the hold ECO's shift pass
------------------------------------------------

The top of run r15 differs from that of r14 by four hold buffers and four
antenna diodes, and its GDS holds the same fill. ``make fill-effect`` was
run again on the top at full and half share, and ``make fill-signoff`` on
its sign-off run (0715aed). The partition is that of r14, so its figures
above stand.

.. table:: Setup of the top at the slow corner with the fill's loss taken off each endpoint's sign-off slack, run r15 (estimate)

   ===== ========== ====================================================== ========= =====
   Share Estimate   Endpoint                                               Sign-off  Loss
   ===== ========== ====================================================== ========= =====
   1     +0.0175    ``u_merge/map_index[2][0]_reg/D``                      +0.639    0.622
   0.5   +0.279     ``vi_ready``                                           +0.325    0.046
   ===== ========== ====================================================== ========= =====

The flow's own sessions read the top's worst setup with fill at -0.128 ns
(r14: -0.129 ns), on the same ``u_merge`` paths, and its worst hold with
fill at +0.032 ns at the fast corner.

Release 1.1: fill kept from the wires that bind setup
-----------------------------------------------------

From release 1.1 the fill keeps a wider gap from the nets that bind timing.
``flow/critical_wires.tcl`` reads each level's final database with its
slow-corner extraction and the constraints of mode ``func``, and writes the
routed wires of every signal net whose driver has less than 1.2 ns of
setup slack (clock nets and the scan enable aside). Endpoints at 0.8 ns
lost up to 0.37 ns with the fill of r11, so 1.2 ns leaves room for every
such path. ``flow/fill.py`` then keeps Metal1 to Metal5 fill 2.5 um from
those wires on their own layer and on the layers directly above and below,
and TopMetal1 fill off such wires on Metal5. The kit's extraction tables
end at 2.52 um on one layer and 2.16 um to the next layer diagonally, so
fill beyond 2.5 um adds no coupling there. Where an 800 um window would
stay under 26% (the 25% of MnFil.h plus 1%), the window's tiles are filled
again with that gap lowered to 1.5 um and then to the ordinary one.

The change was tried first on the layouts of release 1.0 (the r15 top with
the r14 partition) in the method above, at full share:

.. table:: Release 1.0 layouts with the fill kept from critical wires, func, slow corner (estimate)

   ================ ============== ============== =========== ============== ==============
   Level            Protected nets Protected wire Setup       With r15 fill  With the new
                                                  without     (grounded)     fill (grounded)
   ================ ============== ============== =========== ============== ==============
   ``rfbe_deflate`` 8,616          27.8%          +0.0075     -0.169         -0.061
   ``rfbe_chip``    4,806          10.7%          +0.314      -0.128         +0.234
   ================ ============== ============== =========== ============== ==============

The kit's density deck (``run_drc.py --density_only``) found no violation
on that GDS. The keep-out took 7.7% to 16.7% of each metal's fill, and the
smallest 800 um windows came to Metal2 28.6%, Metal3 27.9%, Metal4 27.1%
and Metal5 28.1% (fill step's own grid). The partition's worst loss fell
from 0.198 to 0.090 ns (``u_engine/link1_enable_reg``), and the top's from
0.622 to 0.181 ns (``u_merge/state[0]_reg`` to ``map_index[2][0]_reg``).
Its worst endpoint became ``vi_ready``, which loses 0.080 ns.

On the layouts of release 1.1 (run r16, second build, byte-identical GDS
to the first), the fill of the chip's GDS keeps that gap from the wires of
7,535 nets in the partition (24.2% of its wire) and 5,141 at the top
(11.8%). The smallest 800 um windows of the fill step's own grid are
Metal1 36.4%, Metal2 28.3%, Metal3 26.4%, Metal4 28.0% and Metal5 29.0%.
At full share, in the flow's sessions, the fill moves:

.. table:: Release 1.1 layouts with the fill of their GDS, slow corner setup and fast corner hold (estimates)

   ================ ============ ============ ============ ============
   Level            Setup        Setup with   Hold         Hold with
                    without      fill         without      fill
   ================ ============ ============ ============ ============
   ``rfbe_deflate`` +0.1043      +0.0395      +0.0206      +0.0304
   ``rfbe_chip``    +0.0641      +0.0315      +0.0065      +0.0298
   ================ ============ ============ ============ ============

Each endpoint's change added to its sign-off slack (``make fill-signoff``,
every mode) leaves the partition at +0.2011 ns of setup
(``u_engine/hist_address[2]_reg``, which loses 0.065 ns) and +0.0582 ns of
hold, and the chip at +0.2460 ns of setup (``palette[119]_reg``, which
loses 0.033 ns; ``vi_ready`` loses the most, 0.104 ns, and keeps
+0.274 ns) and +0.0515 ns of hold. No endpoint is below zero at either
level, so the ``fill_timing`` item is closed.

