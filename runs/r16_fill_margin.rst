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
   Clock-pin slew, typical, top              not recorded here          85.02 ps
   Power, workload at port rate              partition 26.21 mW,        partition 26.18 mW,
                                             chip 63.63 mW              chip 63.90 mW (estimate)
   Static IR drop                            partition 0.044%,          partition 0.043%,
                                             top VDD 0.63%              top VDD 0.63% (7.55 mV),
                                                                        VSS 0.35%
   DRC (sign-off ``drc``)                    both levels pass           both levels pass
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

The top's first sign-off run on the second build had not ended after more
than two hours beside the partition's runs, with ``drc`` still running, and
a second one was stopped when the machine ran short of memory beside the
top's release run; the runs that count are listed under Release runs, where
the sign-off run at commit faf386d ran to its end (SIGNOFF OPEN on
``routing`` alone).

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
fill-signoff of both levels. The strict antenna deck, run to its end on the
second build's GDS at commit b81d845 (``make strict-antenna``), gives
``31 rules, 20 markers on rfbe_chip``, as on the first build (see Open).

Release runs
------------

In CI at commit 6600c8f the partition's ``mutants`` check failed at 83.3%
(25 of 30): the proof of mutant 20 was again undecided, and mutant 104 of
the control draw survived as well. Of the four survivors in the main draw,
mutants 2 and 18 change only the engine's cycle schedule: 2 delays a window
refill near a tile's end, and 18 lets the walk go on after a four-byte last
chunk has reached the match limit (the byte after the limit differs). Mutant
104 (control) lets every walk go on after reaching the limit. None of them
changes a byte, and the bench read bytes and the capacity limits alone.

Commit b81d845 holds the encoders to their schedule. The workload's
``BUSY_CYCLES`` with the port drained must equal those of the frozen RTL
(Hextile 32,534 and ZRLE 121,475 core cycles for 24 tiles; the same from
zero, all-ones and random starts), the ZRLE mean is held to 6,144 cycles,
and the new run ``match_limit`` sends two tiles at depth 8 in which each
copy of a 258-byte segment matches the copy before it up to the limit,
with older copies still in its chain (38,280 cycles). In the partition's
release run below, mutant 2 gives 121,499 cycles in the workload, and
mutants 18 and 104 give 62,484 cycles in ``match_limit``. Mutants 22 and
25 are not reached from the chip's pins:
22 sets the BIST fail flag of hist after the run has ended, when the
registers have already taken the result; 25 forces a register that only
feeds the next candidate of a walk that has none left. The exact counts
were seen to fail on those mutants; the 6,144-cycle limit was seen to fail
once in a copy of the bench with the limit set to 5,000 (``workload ZRLE:
121475 cycles for 24 tiles, over 5000 a tile``).

With that bench, at commit b81d845 on the second build (the layouts and
GDS of run r16 unchanged), beside no other run unless stated:

::

   partition, signoff run --only lock,design,bench,coverage,mutants -j 4
     PASS  mutants      2 of 2 items passed, 354 s
       note: survivor 20 (all): ... u_engine.choice_valid is never reset
       note: survivor 22 (all): ... u_bist.fail[0] stuck at 1 ...
       note: survivor 25 (all): ... u_engine.stage_a_link stuck at 1
   partition, signoff run --release -j 4 (beside the top's release run)
     PASS  mutants      2 of 2 items passed, 2685 s
       90 % (at least 85), 27 of 30 caught; control 100 %, 20 of 20 caught
     SIGNOFF PASS rfbe_deflate: 29 passed; not applicable: frozen   (45 minutes)
   top, signoff run --release -j 10 (first, before the top's record)
     FAIL  routing      5 of 6 items passed
     PASS  mutants      100 % (at least 85), 30 of 30 caught; control 80 %, 16 of 20
     PASS  drc          3 of 3 items passed, 4197 s  (591 KLayout rules, density)
     FAIL  record       23 of 24 items passed
       fail excepted_endpoints: 2618, recorded as 2604 (within 0.02)
     SIGNOFF FAIL rfbe_chip (not signed off): 29 passed; failed: routing, record
   top, signoff run --record -j 12 (stopped after 1 h 58 min, before its end)
     every check but drc PASS, routing OPEN
     drc, the kit's extra rules, part 5: M2.d 345, M3.d 73, M4.d 16 markers
       (all inside the partition's outline; see below); part 0 not ended
   top, signoff run --record --only bench,size,placement,routing,slack,
       exceptions,constrained,power -j 8
     PASS  size, placement, bench, slack (60 of 60), exceptions, constrained, power
     OPEN  routing      5 of 6 items passed
     N/A   record       22 figures were written to runs/signoff.csv, not compared
   top, signoff run --release -j 12 (second, commit 8762e85; 61 minutes)
     FAIL  routing      5 of 6 items passed
     PASS  drc          3 of 3 items passed, 3613 s
     PASS  record       24 of 24 items passed
     SIGNOFF FAIL rfbe_chip (not signed off): 30 passed; failed: routing
   top, signoff run --record -j 12 (commit faf386d; 3 h 27 min, beside a
       CI dry run for 28 minutes and a release run for 41 minutes)
     OPEN  routing      5 of 6 items passed, 611 s
     PASS  drc          3 of 3 items passed, 12353 s
       ran 863 KLayout rules, density
       note: black boxes, not checked inside: rfbe_deflate (passed in
             .../signoff/rfbe_deflate/report.json)
     extra rules, part 0: 0 markers, 11177 s; part 5: 434 markers inside
       the partition's outline (not counted, see below)
     N/A   record       22 figures were written to runs/signoff.csv, not
                        compared (the file is unchanged)
     SIGNOFF OPEN rfbe_chip (not signed off): 29 passed; open: routing

The first release run compared the top with release 1.0's record, which
r16 had moved (2,618 excepted endpoints against 2,604). The sign-off run
without ``--release`` runs the kit's extra rules as well, which a release
of over 10,000 cells leaves out. In the first such run (commit b81d845)
their part 5 marked 434 pieces below the minimum metal area of 0.144 um2
(M2.d 345, M3.d 73, M4.d 16), every one inside the partition's outline,
and part 0 had run 95 minutes without ending when the run was stopped for
the record and the second release run (a run without ``--release`` holds
about 21 GB with its tools, and two top runs side by side do not fit the
machine). The command checks the partition as a black box whose drc and
lvs passed at its own level, and its ``drc/checked.gds`` keeps the
partition's metal without vias or devices: at 4488.96, 1473.5 um it holds
a Metal2 piece of 0.20 by 0.57 um (0.114 um2) where the chip's GDS holds a
via pad of 0.21 by 0.715 um (0.146 um2) with its Via1 and Via2. Before the
run had ended, those markers were taken for failures and listed in
``signoff/pending``, first under a key of the project's own and then
(commit faf386d) under the ``drc`` check's items. The second run without
``--release``, at commit faf386d, ran to its end: part 0 gave no marker in
3 h 6 min, and the check passed with the note that the partition is not
checked inside, so the markers of part 5 were not counted, and it noted
that nothing failed under the three rows. They were removed (commit
cd4082a), and the top's sign-off run says SIGNOFF OPEN on ``routing``
alone. A third release run, started beside that run's last hour of
``drc``, was stopped by a memory guard when the machine had 2 GB left. The
release run after commit cd4082a, alone on the machine, reads the pending
list as committed:

::

   top, signoff run --release -j 12 (commit cd4082a; 67 minutes)
     FAIL  routing      5 of 6 items passed, 789 s
     PASS  drc          3 of 3 items passed, 3984 s
       note: the kit's extra rules were not run: this is a release of over
             10,000 cells
     PASS  record       24 of 24 items passed
     SIGNOFF FAIL rfbe_chip (not signed off): 30 passed; failed: routing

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
- The partition's ``mutants`` check passes at 27 of 30. Mutants 22 and 25
  are not reached from the chip's pins, and the proof of equivalent mutant
  20 can run out of its CPU allowance under load.

.. image:: img/r16_rfbe_deflate_routed.png
   :width: 640
   :alt: Routed partition, run r16
