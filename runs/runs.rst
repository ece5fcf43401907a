.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=====================
Paxton-RFBE Run Table
=====================

Each run that decided something has a record beside this table. Timing is
the worst setup slack of mode ``func`` at the slow corner and hold the worst
of the slow and fast corners (placement: slow only); before routing it
rests on placement parasitics and is an estimate. Routed rows of the flow
rest on its own extraction, at nominal RC up to r15 and at each corner's RC
(the capacitance scaled as sign-off scales it) from r16; sign-off rows are the sign-off
command's, at maximum RC for setup and minimum RC for hold. Overflow and
DRC counts are given once global and detailed routing have run (DRC: the
router's count after detailed routing).

.. csv-table:: Runs
   :header: "Run", "Commit", "Level", "Stage", "WNS (ns)", "TNS (ns)", "Hold (ns)", "Overflow", "Std cells (mm2)", "DRC"

   r01, d9adba5, ``rfbe_deflate``, placement, +0.191, 0, -0.714, --, 0.434, --
   r01, d9adba5, ``rfbe_chip``, placement, -4.478, -36.085, -0.598, --, 1.106, --
   r02, 94f6733, ``rfbe_deflate``, placement, +0.385, 0, -0.709, --, 0.442, --
   r02, 94f6733, ``rfbe_deflate``, clock, +0.210, 0, +0.051, --, 0.492, --
   r02, 94f6733, ``rfbe_chip``, placement, -4.395, -35.7, -0.571, --, 1.068, --
   r02, 94f6733, ``rfbe_chip``, clock, -0.629, -0.629, +0.018, --, 1.218, --
   r03, 9e51743, ``rfbe_chip``, clock, +0.086, 0, +0.050, --, 1.212, --
   r04, 54a31ef, ``rfbe_deflate``, routed (flow), -2.709, -589.113, +0.025, 0, 0.493, 0
   r04, 54a31ef, ``rfbe_deflate``, routed (sign-off), -3.170, -812.5, +0.066, 0, 0.493, 0
   r05, 04bacde, ``rfbe_deflate``, routed (flow), +0.421, 0, +0.030, 0, 0.503, 0
   r06, a209719, ``rfbe_deflate``, sign-off, +0.169, 0, +0.046, 0, 0.503, 0
   r06, 913b94b, ``rfbe_chip``, routed (flow), +0.414, 0, -0.012, 0, 1.263, 0
   r07, fbe3e04, ``rfbe_chip``, routed (flow), +0.409, 0, -0.011, 0, 1.257, 0
   r07, fbe3e04, ``rfbe_chip``, sign-off, +0.150, 0, +0.022, 0, 1.257, 0
   r08, 39a4f3c (synthesis of 956bb1b), ``rfbe_deflate``, routed (flow), +0.222, 0, +0.042, 0, 0.503, 0
   r09, 39a4f3c, ``rfbe_deflate``, routed (flow), +0.061, 0, +0.012, 0, 0.522, 0
   r09, 39a4f3c, ``rfbe_deflate``, sign-off, +0.054, 0, +0.017, 0, 0.522, 0
   r09, 39a4f3c, ``rfbe_chip``, routed (flow), +0.397, 0, -0.152, 0, 1.253, 0
   r10, 0cb0dce, ``rfbe_chip``, routed (flow), +0.395, 0, +0.029, 0, 1.253, 0
   r11, 120e333, ``rfbe_deflate``, routed (flow), +0.066, 0, +0.012, 0, 0.523, 0
   r11, 120e333, ``rfbe_deflate``, sign-off, +0.059, 0, +0.018, 0, 0.523, 0
   r11, 120e333, ``rfbe_chip``, routed (flow), +0.439, 0, +0.028, 0, 1.239, 0
   r11, 120e333, ``rfbe_chip``, sign-off, +0.210, 0, +0.051, 0, 1.239, 0
   r12, d2c5d09 (fill of f39d707), ``rfbe_chip``, routed (flow), +0.359, 0, +0.015, 0, 1.253, 0
   r12, f39d707, ``rfbe_chip``, sign-off (release run stopped after ``clocks``), --, --, --, 0, 1.253, --
   r13, cf1d195, ``rfbe_chip``, routed (flow), +0.373, 0, +0.012, 0, 1.251, 0
   r13, 9b6a6e4, ``rfbe_deflate``, sign-off (``make signoff``), +0.059, 0, +0.018, 0, 0.523, 0
   r13, 9b6a6e4, ``rfbe_chip``, sign-off (``make signoff``; drc fails), +0.325, 0, +0.032, 0, 1.251, 0
   r14, bdbfad9, ``rfbe_deflate``, routed (flow), +0.063, 0, +0.012, 0, 0.523, 0
   r14, bdbfad9, ``rfbe_deflate``, sign-off (``make signoff``), +0.056, 0, +0.018, 0, 0.523, 0
   r14, bdbfad9, ``rfbe_chip``, routed (flow), +0.373, 0, +0.010, 0, 1.251, 0
   r14, bdbfad9, ``rfbe_chip``, sign-off (``make signoff``; drc passes every rule), +0.325, 0, +0.030, 0, 1.251, 0
   r14, 72faa28, ``rfbe_chip``, sign-off (the same layouts; SIGNOFF OPEN on ``routing`` alone), +0.325, 0, +0.030, 0, 1.251, 0
   r14, e428243, ``rfbe_chip``, release run (the same layouts; SIGNOFF FAIL on ``routing`` alone), +0.325, 0, +0.030, 0, 1.251, 0
   r15, 771b610, ``rfbe_chip``, routed (flow; hold ECO in ``func`` and ``shift``), +0.373, 0, +0.031, 0, 1.252, 0
   r15, 0715aed, ``rfbe_chip``, sign-off (SIGNOFF OPEN on ``routing`` alone), +0.325, 0, +0.035, 0, 1.252, 0
   r15, af17db9, ``rfbe_chip``, release run (SIGNOFF FAIL on ``routing`` alone; release 1.0), +0.325, 0, +0.035, 0, 1.252, 0
   r16, 8691448 and 4b6b0e4 (byte-identical GDS), ``rfbe_deflate``, routed (flow; SRAM clocks 0.8 ns ahead; routed ECO), +0.104, 0, +0.021, 0, 0.522, 0
   r16, 4b6b0e4, ``rfbe_deflate``, sign-off (SIGNOFF PASS), +0.266, 0, +0.048, 0, 0.522, 0
   r16, 4b6b0e4, ``rfbe_deflate``, release run (three runs on the second build: SIGNOFF FAIL on ``mutants`` (83.3%); the first build's: SIGNOFF PASS), +0.266, 0, +0.048, 0, 0.522, 0
   r16, b81d845, ``rfbe_deflate``, release run (second build; bench with cycle-count checks: SIGNOFF PASS; ``mutants`` 90%), +0.266, 0, +0.048, 0, 0.522, 0
   r16, 8691448 and 4b6b0e4 (byte-identical GDS), ``rfbe_chip``, routed (flow), +0.064, 0, +0.007, 0, 1.250, 0
   r16, 4b6b0e4, ``rfbe_chip``, sign-off (not ended: 26 checks pass and ``routing`` is OPEN; ``drc`` still running), +0.279, 0, +0.050, 0, 1.250, 0
   r16, b81d845, ``rfbe_chip``, "sign-off (stopped before its end: every check but ``drc`` passes and ``routing`` is OPEN; ``drc``'s extra rules, part 5: 434 minimum-area markers inside the partition's black box, which the check does not count; part 0 not ended)", +0.279, 0, +0.050, 0, 1.250, 0
   r16, b81d845, ``rfbe_chip``, "release run (SIGNOFF FAIL on ``routing`` alone, 30 passed; commit 8762e85)", +0.279, 0, +0.050, 0, 1.250, 0
   r16, faf386d, ``rfbe_chip``, "sign-off (SIGNOFF OPEN on ``routing`` alone, 29 passed; ``drc`` with the kit's extra rules passes, 863 rules in 3 h 27 min; the markers inside the partition's black box are not counted)", +0.279, 0, +0.050, 0, 1.250, 0
   r16, cd4082a, ``rfbe_chip``, "release run (SIGNOFF FAIL on ``routing`` alone, 30 passed; the pending list without the extra-rule rows)", +0.279, 0, +0.050, 0, 1.250, 0
   r17, 68cc13d, ``rfbe_deflate``, "routed (flow; shared ties, spares, decoupling cells; hold ECO only)", -0.029, -0.053, +0.017, 0, 0.506, 0
   r17, 11959b7, ``rfbe_deflate``, "routed (flow; setup ECO at sign-off's maximum RC)", +0.220, 0, +0.017, 0, 0.506, 0
   r17, 11959b7, ``rfbe_deflate``, sign-off (SIGNOFF PASS; record written), +0.383, 0, +0.045, 0, 0.506, 0
   r17, 11959b7, ``rfbe_deflate``, release run (SIGNOFF PASS; 29 passed), +0.383, 0, +0.045, 0, 0.506, 0
   r17, 3388359, ``rfbe_chip``, "global route (after repair; chained rebuffers removed under placement parasitics)", -0.392, -18.907, +0.050, 0, --, --
   r17, ce985ed, ``rfbe_chip``, "routed (flow; routed setup ECO at sign-off's maximum RC; reads of u_tb1 miss)", -0.035, -0.098, +0.023, 0, 1.208, 0
   r17, ce985ed, ``rfbe_chip``, "record run (--only bench, size, placement, routing, slack, exceptions, constrained, power, ir: SIGNOFF PARTIAL, ``routing`` open on its ``tool:`` row)", +0.022, 0, +0.055, 0, 1.208, 0
   r17, 07152da, ``rfbe_chip``, "second top layout, global route (after repair; from the clock tree stage with tile-buffer clocks 0.5 ns ahead and buffers beside far clock gates)", -0.390, -18.801, +0.050, 0, --, --
   r17, 15c83d8, ``rfbe_chip``, "second top layout, routed (flow; 12 route threads, one antenna round; routed ECO with estimates for changed nets)", +0.083, 0, +0.035, 0, 1.204, 0
   r17, 15c83d8, ``rfbe_chip``, "second top layout, record run (--only bench, size, placement, routing, slack, exceptions, constrained, clocks, power, ir: SIGNOFF FAIL on ``clocks``' stale pending row, port skew 0.973 ns; ``routing`` open on its ``tool:`` row)", +0.274, 0, +0.056, 0, 1.204, 0
   r18, f7c69b5, ``rfbe_deflate``, "routed (flow; RTL mends; routed ECO with the fast corner at minimum RC)", +0.322, 0, +0.030, 0, 0.503, 0
   r18, f7c69b5, ``rfbe_deflate``, sign-off (SIGNOFF PASS; record written), +0.541, 0, +0.055, 0, 0.503, 0
   r18, f7c69b5, ``rfbe_deflate``, release run (SIGNOFF PASS; 29 passed), +0.541, 0, +0.055, 0, 0.503, 0
   r18, c831f7d, ``rfbe_chip``, global route (after repair), +0.002, 0, +0.050, 0, --, --
   r18, c831f7d, ``rfbe_chip``, "routed (flow; ECO passes in ``func`` and ``shift``; the router left 114 markers on two nets after its first pass and 72 after the ``func`` pass)", -0.301, -25.672, +0.030, 0, 1.188, --
   r18, f93680c, ``rfbe_chip``, "routed (flow; last ``func`` ECO pass with clock drivers upsized)", +0.214, 0, +0.030, 0, 1.188, 38
   r18, f93680c, ``rfbe_chip``, "record run (--only bench, size, placement, routing, slack, exceptions, constrained, clocks, crossings, power, ir: SIGNOFF PARTIAL; ``routing`` finds two shorts of one net with the grid over ``u_tb3``, listed as unmet)", +0.398, 0, +0.048, 0, 1.188, 38
   r19, b2fa729, ``rfbe_deflate``, "routed (flow; built again from the floorplan; views and GDS byte-identical to r18)", +0.322, 0, +0.030, 0, 0.503, 0
   r19, b2fa729, ``rfbe_chip``, "global route (after repair and a second global route for five nets with pins outside their guides)", -0.159, -5.717, -0.108, 0, --, --
   r19, 1a0c877, ``rfbe_chip``, "routed (flow; first build, last ``func`` pass at 0.30 ns of clock slew, 12 drivers upsized; 0 markers)", +0.234, 0, +0.029, 0, 1.188, 0
   r19, 1a0c877, ``rfbe_chip``, "record run of the first build (SIGNOFF FAIL on two stale pending rows; ``routing`` finds no short)", +0.280, 0, +0.047, 0, 1.188, 0
   r19, 2b29875, ``rfbe_chip``, "routed (flow; last ``func`` pass at 0.20 ns of clock slew, 33 drivers upsized; 0 markers)", +0.234, 0, +0.026, 0, 1.189, 0
   r19, 2b29875, ``rfbe_chip``, "record run (--only bench, size, placement, routing, slack, exceptions, constrained, clocks, crossings, power, ir: SIGNOFF PARTIAL, ``routing`` open on its ``tool:`` row alone)", +0.280, 0, +0.043, 0, 1.189, 0
   r19, ea92d58, ``rfbe_chip``, "release run (fill held to 36% on every cut metal; SIGNOFF FAIL on ``routing``'s ``tool:`` item alone, 30 passed; ``drc`` with the main and density rules passes)", +0.280, 0, +0.043, 0, 1.189, 0
   r19, e08a65d, ``rfbe_chip``, "``drc`` alone with the kit's extra rules on the final GDS (PASS: 863 rules and density; 431 minimum-area markers inside the partition's black box, not counted)", --, --, --, --, 1.189, 0
   r19, 81e6d70, ``rfbe_chip``, "``routing`` alone on the final database (the ``tool:`` row tried again: the same 41 bond-pad terminals)", --, --, --, 0, 1.189, 0
   r19, e08a65d, ``rfbe_deflate``, "routed (flow; second build from an empty build folder: GDS, database, views and abstract byte-identical)", +0.322, 0, +0.030, 0, 0.503, 0
   r19, e08a65d, ``rfbe_chip``, "routed (flow; second build from an empty build folder: GDS and database byte-identical)", +0.234, 0, +0.026, 0, 1.189, 0
