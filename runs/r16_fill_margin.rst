.. ============================================================================
.. r16_fill_margin.rst : release 1.1, timing with the metal fill
.. ============================================================================

================================================
Run r16: Release 1.1, Timing with the Metal Fill
================================================

Release 1.0 (run r15) left the partition with 0.056 ns of sign-off setup
slack, and the chip's metal fill, taken as grounded metal, took up to
0.198 ns from its worst endpoints (``make fill-signoff``: -0.004 ns at
``u_engine/link1_enable_reg``). The hand-off's own sessions, which time
with the kit's standard-cell Liberty, read -0.169 ns for the partition and
-0.128 ns for the chip once the fill was put into their extraction. Run
r16 rebuilds both levels with a margin for the fill and draws the fill
further from the wires that bind timing. It is release 1.1.

Cause
-----

Two things added up. The partition's read paths and the engine paths
behind them had no margin: the hist macro's clock pin came 0.25 ns after
the registers that capture its data, its access takes 6.8 ns of the
8.47 ns period at the slow corner, and the flow repaired setup to zero.
The fill then came within 0.42 to 1.5 um of those wires on their own
layer, and covered them on the layers above and below. On the release 1.0
layouts the worst partition loss was on ``u_hist/read_data[6]_reg`` to
``u_engine/link1_enable_reg`` (0.198 ns), and the top's on
``u_merge/state[0]_reg`` to ``map_index[2][0]_reg`` (0.622 ns), a cone of
drive-1 and drive-2 placement buffers whose slews with fill reached 1.7 ns.
Nets under 1.2 ns of setup slack hold 27.8% of the partition's wire and
10.7% of the top's, and the fill's window ladder had lowered the gap to
0.42 um over much of the partition's west half to meet the 25% of MnFil.h.

Changes
-------

- Partition clock tree: each SRAM clock pin is hung on the tree net closest
  to 0.8 ns ahead of its own leaf (commit 0263f44). The pins now arrive
  at 0.55 to 1.49 ns against 1.33 to 2.28 ns at the slow corner. The SRAM
  inputs had 3.5 ns or more of setup to give.
- Partition repair after the tree and at global route aims 0.2 ns above
  zero (``setup_margin``).
- The routed hold ECO now runs in the partition too (commit 6654732), with
  a slew and capacitance repair on the extracted wires ahead of it (commit
  056480b). Global route had left a drive-1 fanout buffer on the BIST
  address net that both link SRAMs share. The first sign-off run of this
  layout failed ``electrical`` there (1.068 ns of slew at
  ``u_link1/u_macro/A_BIST_ADDR[6]`` against 0.595 ns). The ECO put in five
  buffers, ten delay cells at SRAM data and mask pins and eleven hold
  buffers, and the second run passed.
- Diodes beside SRAM data and mask inputs whose net reaches another SRAM,
  for the strict antenna deck's markers of releases 1.0 and earlier
  (494 SRAM diodes in all, 100 before).
- Fill: 2.5 um from the wires of every net under 1.2 ns of setup slack, on
  their own layer and the layers above and below (``runs/fill_effect.rst``).
- Views: the final stage writes its extraction at each corner's RC
  (``final_CORNER.spef``, the capacitance unit scaled as sign-off scales
  it), and the partition's view of each corner is written from its own
  corner's copy. The hand-off packages those files, so the top's flow, its
  sign-off configuration and the hand-off read one set.
- The clock tree balanced its gated branches in the order of a Tcl array
  whose keys held object addresses. Two builds of one commit therefore
  differed from ``4_1_cts.odb`` on (commit 7a51394).

Builds
------

Both levels were first built from commit 8691448. A second build from an
empty build folder at commit 4b6b0e4 (the same flow files; later commits
change documents, the unit benches' time-outs and the partition's sign-off
patience) ran on a second machine of the same kind with 2.0 GHz cores. It
gave the same GDS bytes at both levels:

::

   rfbe_deflate  4fa1e9db882eba1e779c3246638d0ddecbdf4ae2bb624c2ad08a01631cbab3ad
   rfbe_chip     7d20599456eb4a051177e4bc217a9a3144794f2bd6d9aebdf0d4b008756e5021

The figures below come from the second build's runs unless a line says
otherwise. On that machine the partition's layout took 51 minutes, the
top's 1 hour 55 minutes and its GDS 11 minutes. The steps of ``make signoff`` were
run by hand in the order of ``scripts/signoff.sh``, the partition's
sign-off run beside the top's layout and the own checks beside the top's
sign-off run.

Two runs of the partition's sign-off failed ``mutants`` on that machine
at 83.3% against 85% (25 of 30). Mutant 20 (``choice_valid`` never reset)
is equivalent: in the CI run on the same machine its proof ended in 4.9 s,
and the check counted 26 of 30. In those two runs, with eight jobs beside
the top's detailed routing and ECO, the pdr step of its proof ran out of
its CPU allowance (13 s), and the mutant counted as a survivor. The
configuration's ``patience`` of 3, added after the first of them, did not
lengthen that allowance. The third run, with four jobs beside the top's
ECO, said SIGNOFF PASS. The partition holds four other survivors, so one
undecided proof is enough to fail the check; this weakness is listed.

Results
-------

.. table:: Before and after (slow corner with maximum RC for setup, fast corner with minimum RC for hold)

   ========================================= ========================== ==========================
   Figure                                    Release 1.0 (r14, r15)     Release 1.1 (r16)
   ========================================= ========================== ==========================
   Partition sign-off setup                  +0.056 ns (r14)            +0.266 ns
                                                                        (``u_engine/hist_address[2]_reg``)
   Partition sign-off hold                   +0.018 ns                  +0.048 ns
   Top sign-off setup                        +0.325 ns (``vi_ready``)   +0.279 ns
                                                                        (``u_color/palette[119]_reg``)
   Top sign-off hold                         +0.035 ns                  +0.050 ns
   Fill-signoff, partition, setup            -0.004 ns                  +0.201 ns
   Fill-signoff, partition, hold             not read                   +0.058 ns
   Fill-signoff, top, setup                  +0.0175 ns                 +0.246 ns
   Fill-signoff, top, hold                   not read                   +0.052 ns
   Hand-off sessions with fill, partition    -0.169 ns setup            setup +0.040, hold +0.030 ns
   Hand-off sessions with fill, top          -0.128 ns setup            setup +0.032, hold +0.030 ns
   Clock-pin slew, typical, partition        126.08 ps                  136.11 ps
   Power, workload at port rate              partition 26.21 mW,        partition 26.18 mW,
                                             chip 63.63 mW              chip 63.90 mW (estimate)
   Static IR drop                            partition 0.044%,          partition 0.043%,
                                             top VDD 0.63%              top VDD 0.63% (7.55 mV),
                                                                        VSS 0.35%
   DRC (sign-off ``drc``)                    both levels pass           partition passes;
                                                                        top not ended
   Flow, final database                      partition +0.063 / +0.012, partition +0.104 / +0.021,
                                             top +0.373 / +0.031 ns     top +0.064 / +0.007 ns
   ========================================= ========================== ==========================

The partition gained 0.21 ns of setup. The top's worst setup endpoint is
now inside the core (the colour analyzer's palette compare, 0.279 ns);
``so_data[0]`` follows at +0.363 ns. The flow's figures of r16 rest on
its extraction at each corner's RC (maximum at the slow corner), those of
release 1.0 on nominal RC, so the two flow rows are not compared.

From the partition's sign-off run (``signoff run --record``):

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rfbe_deflate: 28 passed; not applicable: frozen, rebuilt,
     levels, goals, faults, record

From ``make fill-signoff LEVEL=rfbe_deflate``:

::

   estimate  sign-off   change  endpoint
    +0.2011   +0.2660  -0.0648  u_engine/hist_address[2]_reg/D
    +0.2310   +0.2843  -0.0534  u_engine/link1_enable_reg/D
   no estimate below zero

From ``make fill-effect LEVEL=rfbe_chip`` (flow sessions, full grounded
share): the top's worst setup goes from +0.0641 to +0.0315 ns on
``op_pixels[13]_reg`` to ``palette[119]_reg``, hold at the fast corner from
+0.0065 to +0.0298 ns, and the clock-pin slew at the typical corner from
87.25 to 96.65 ps. ``vi_ready`` loses the most, 0.104 ns (to +0.262 ns).

The top's sign-off run (``signoff run --record``, second build) had not
ended when this record was written, after more than two hours on the
2.0 GHz cores: its ``drc`` check was still running. Every other check had
reported, and all passed but ``routing``:

::

   PASS  slack        60 of 60 items passed, 265 s
   PASS  clocks       27 of 27 items passed, 461 s
   OPEN  routing      5 of 6 items passed, 1019 s
           fail top_layer: 41 nets above Metal5: clk on TopMetal2 at
           2512.000 1817.000 um, ...
   PASS  gatesim      16 of 16 items passed, 2304 s
   PASS  power        6 of 6 items passed, 2328 s
   PASS  ir           2 of 2 items passed, 2475 s
   PASS  mutants      2 of 2 items passed, 2722 s
   PASS  lvs          25 of 25 items passed, 2943 s
   PASS  rtl          7 of 7 items passed, 2957 s

Its slack, power and IR figures above are read from the reports of those
checks in the run's folder (``timing/MODE/CORNER/sta.tsv``, the power
check's instance table, ``ir/VDD.log`` and ``ir/VSS.log``). The top's
release run was not run.

The partition's release run (``signoff run --release``) said SIGNOFF PASS
(29 checks) on the first build. On the second build it ran three times
beside the top's sign-off run, and each said SIGNOFF FAIL on ``mutants``
(83.3%) for the reason given under Builds; the first of the three also
failed ``record``, as its checkout still held release 1.0's record.

``make handoff`` (commit 84a0318, tree clean) passed its check with 72
files. Its timing sessions read the extraction with the chip's fill:

::

   handoff: rfbe_deflate timing func slow: setup 0.0395 ns (0 failing), hold 0.1937 ns (0 failing)
   handoff: rfbe_deflate timing func fast: setup 2.4902 ns (0 failing), hold 0.0304 ns (0 failing)
   handoff: rfbe_chip timing func slow: setup 0.0315 ns (0 failing), hold 0.1242 ns (0 failing)
   handoff: rfbe_chip timing func fast: setup 0.8652 ns (0 failing), hold 0.0298 ns (0 failing)
   handoff: check PASS: rfbe_deflate, rfbe_chip, manifest of 72 files

The own checks of ``make signoff`` pass: scan shift 8 of 8 chains, the
four-state reset 12 of 12, flat timing, flat utilization (53.24%), the
partition in the chip's GDS, the floorplan of both levels, current density
(top Metal1 15.7%, supply pads at most 11.5% of their joint's limit) and
fill-signoff of both levels. The strict antenna deck was started on the
second build's GDS but not run to its end; its result on the first
build's byte-identical GDS is given under Open.

Views
-----

On the first build's top, the top's timing with the partition's views
written at nominal RC was compared with the per-corner views: the worst
top paths did not move, hold through the partition at the fast corner went
from +0.285 to +0.259 ns and setup through it at the slow corner from
+1.000 to +1.046 ns, and mode ``shift``'s setup from 3.566 to 3.558 ns.
Flat timing (``make own-flat-timing``) passes: setup +0.064 ns and hold
+0.007 ns in mode ``func``.

Open
----

- The strict antenna deck marks 20 markers on two gates at the top
  (``u_tb2`` ``A_DIN[36]`` and ``u_tb3`` ``A_DIN[19]``, cumulative 206.84
  against 200) on the first build's GDS, which is byte-identical to the
  second's. The partition is clean.
- ``routing`` at the top stays a ``tool:`` row: the 41 bond-pad terminals
  on TopMetal2 are counted again as nets above Metal5.
- The partition's ``mutants`` check passes at 26 of 30 with no margin, and
  fails when the proof of its equivalent mutant runs out of time.

.. image:: img/r16_rfbe_deflate_routed.png
   :width: 640
   :alt: Routed partition, run r16
