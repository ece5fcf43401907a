# Paxton-RFBE

Paxton-RFBE is a Hextile and ZRLE remote-framebuffer encoder for KVM-over-IP
appliances in IHP SG13G2. It takes 64x64 tiles of RGB565 pixels from a video
capture device on a source-synchronous port and sends RFB rectangle payloads
to a network SoC on a byte-wide stream port, with the core at 118 MHz
(8.47 ns). It holds eight single-port SRAM macros, a pad ring of 41 signal
pads, a hardened deflate partition, memory BIST and four scan chains, on a
die of 4,977 by 1,908 um.

<img src="runs/img/r19_rfbe_chip_routed.png" width="640" alt="Routed chip, run r19">

*The routed chip of run r19, release 1.2. Dark blue: the four 512x64 tile buffers (west)
and the deflate partition (north-east, with its own four macros inside).
Blue: the encoder (colour analyzer, Hextile and ZRLE). Green: tile writer.
Red: video input. Orange: framer. Purple: stream output. Brown: SPI. Pink:
registers. Grey: cells without a unit (tie cells, repair and clock buffers).
Around the core: the pad ring, its bond pads on the outer edge.*

The chip is specified in `doc/plan.rst` (Design Specification: units,
encodings, clocks, memories, scan, floorplan, power, capacity, RTL freeze)
and `doc/interface.rst` (Interface Specification: pins, frames, registers,
resets, BIST). `doc/pads.rst` is the pad and ball list, `doc/test.rst` the
BIST and scan procedures, `doc/integration.rst` the notes for the board and
for integration, and `doc/reports.rst` the timing and IR tables of the
hand-off. `doc/design_review.rst` keeps the findings of the plan's reviews,
and `runs/` the record of each implementation run.

**Release 1.2 is the layout of run r19** (`runs/r19_clean_route.rst`).

Release 1.2 lays out both levels with shared tie cells (at most eight tied
pins a tie, Design Specification, section 7.4), groups of spare cells
within 150 um of every cell (section 7.3), decoupling cells in the free row
space (section 8), a diode beside every SRAM data input, and the top's core
of 4,297 by 1,228 um (section 7.1), as first laid out in run r17
(`runs/r17_shared_ties_spares.rst`). It carries three RTL mends, each with a
unit-bench case that fails on the released RTL (run r18,
`runs/r18_rtl_mends.rst`):

- Hextile: a coloured list cut at 128 subrectangles in the cycle in which
  an over-limit subtile was taken counted one owed raw subtile for two, so
  the slot was never released or was released before its last read
  (83789d3; encoder bench `hextile_raw_*`).
- `CTRL.DEPTH` is sampled with `CTRL.ENC` when the encoder takes a tile and
  travels with its beats; the partition keeps the value of the tile's
  first beat (f7c69b5, 83789d3; deflate bench `depth`, encoder depth runs).
- Soft resets reach the vi_clk and so_clk sides through their own
  synchronizers, so `vi_ready`, `so_valid` and `so_data` change only after
  their own clock edges (c831f7d; plumbing bench `core_resets_*` and
  others).

The routed ECO reads the fast corner at minimum RC as sign-off does
(7182dd1). The top gets a last ECO pass in mode `func` that repairs setup
and upsizes the driver of every clock net over 0.20 ns of slew at the slow
corner (f93680c, 2b29875). The flow stops a stage on any marker left by
detailed routing (ae9b1bb), and on any net with a pin outside its routing
guides (2bf2170); the routed ECO reports such nets without stopping
(9bf3ef5, listed under the open items). The fill holds every cut metal to 36% over the die
(ea92d58), since the kit asks 35% (M2.j) and the first filled top of run
r19 read 34.28% Metal2. The chip testbench, held as released, passes with
its figures unchanged.

The top layout of run r18 failed sign-off `routing` on two shorts. Their
cause was in the flow: the rebuffer chains that global routing removes
after repair left five merged nets with the guides of their old routes.
Run r19 (`runs/r19_clean_route.rst`) routes the die again whenever a net
has such a gap. Detailed routing then converged to 0 markers in 26 minutes
(72 in r18), and every ECO pass ended with 0 markers.

- Partition (commit f7c69b5 for run r18, built again at b2fa729 for run
  r19 with byte-identical views and GDS): `signoff run --record` says
  **SIGNOFF PASS** (28 passed), setup +0.541 ns and hold +0.055 ns, and
  `signoff run --release` says **SIGNOFF PASS** (29 passed). Both runs
  were made in run r18 on this same GDS.
- Top (run r19, commit 2b29875, this machine's build): the flow's final
  report reads +0.234 ns of setup and +0.026 ns of hold. The record run
  (`signoff run --record --only bench,size,placement,routing,slack,
  exceptions,constrained,clocks,crossings,power,ir`) says SIGNOFF PARTIAL
  with `routing` open on its `tool:` row alone (10 passed). It reads setup
  +0.280 ns at `so_data[0]` (+0.388 ns inside the core), hold +0.043 ns,
  clock-pin slew 98.44 ps at the typical corner, port skew of mode `shift`
  1.007 ns, power 66.36 mW (typical corner only, an estimate) and IR drop
  0.78% on VDD. The router left no short and no marker.
  The release run (`signoff run --release`, commit ea92d58, 60 minutes)
  says SIGNOFF FAIL on `routing`'s `tool:` item alone (30 passed), as for
  release 1.1. Every other check passes, among them `drc` with the kit's
  591 main rules and its density rules (Metal2 36.23% of the die), LVS,
  antenna, gate-level simulation of every bench run on both netlists,
  coverage (99.85% of lines, 99.54% of branches), mutants (90% and 80% in
  control), `rtl`, `equiv` and the record.
- Own checks on the r19 layouts, all passing: scan shift (8 of 8 chains),
  the four-state reset simulation (12 of 12), flat timing (+0.234 ns setup,
  +0.026 ns hold), flat utilization (52.98%), the partition in the chip's
  GDS, the floorplan check of both levels, `make fill-effect` of both
  levels (top with the fill: +0.159 ns of setup, 112.34 ps of clock-pin
  slew at the typical corner), `make fill-signoff` of both levels (top
  +0.266 ns of setup and +0.041 ns of hold with the fill; partition +0.471
  and +0.064 ns), `make own-spares` (891 spare cells at the top, 1.80%,
  worst distance 149.3 um), the pad list, `make unit-cells` (2,300 tie
  cells at both levels) and current density.
  `make handoff` (run r19, commit ea92d58) passes its check with 74 files,
  and its timing sessions, which read the extraction with the fill, find
  no failing endpoint (chip +0.159 ns setup, +0.022 ns hold). `make
  timing-split` ran on this package, and its tables are in the Integration
  Notes, section 8.2. The stricter antenna deck (`make strict-antenna`, 31
  rules, 45 minutes) marks nothing on the top's GDS.
- The kit's extra DRC rules, which a release of over 10,000 cells leaves
  out, on the top's final GDS (`signoff run --only drc` without
  `--release`, commit e08a65d, 80 minutes): `drc` passes with 863 KLayout
  rules and the density rules. Part 5 of the extra rules draws 431
  minimum-area markers (M2.d 330, M3.d 72, M4.d 29), each inside the
  partition's outline, which the check holds as a black box passed at its
  own level, as in release 1.1 (434 markers).
- A second build from an empty build folder (commit e08a65d, a clean
  clone on this machine, 2 h 9 min) gave the same bytes as the first: both
  levels' GDS and final databases and the partition's views and abstract.

The chip is therefore not signed off: as in release 1.1, the top's release
run fails on one item, which is listed as a fault of the sign-off command.
Every open item is listed under "What is closed and what is open" below.

### Release 1.1 (run r16)

Release 1.1 is the layout of run r16 (`runs/r16_fill_margin.rst`),
first built from commit 8691448 and built again from an empty build folder
at commit 4b6b0e4 on a second machine of the same kind, with byte-identical
GDS at both levels. Both levels were laid out again: the partition with its
SRAM clocks 0.8 ns ahead, a setup margin of 0.2 ns in repair and a routed
ECO, and the metal fill kept 2.5 um from the wires of every net under
1.2 ns of setup slack. Each endpoint's slack with the fill taken as
grounded metal is at least zero at both levels (`make fill-signoff`).

- Partition: the sign-off run (`signoff run --record`) says
  **SIGNOFF PASS** (28 passed) on both builds, and `signoff run --release`
  says **SIGNOFF PASS** (29 passed) on the first build and, at commit
  b81d845, on the second. Before that commit three release runs of the
  second build, each beside the top's sign-off run on this machine's
  2.0 GHz cores, said SIGNOFF FAIL on `mutants` (83.3%, 25 of 30), since
  the proof of an equivalent mutant ran out of its CPU allowance and the
  check had no margin; CI failed on the same item. Commit b81d845 holds the
  encoders to their cycle schedule in the bench and adds the bench run
  `match_limit`, and the check now catches 27 of 30 (90%) with that proof
  undecided (`runs/r16_fill_margin.rst`, section Release runs).
- Top: the sign-off run (`signoff run --record`, commit faf386d, 3 h 27
  min) says **SIGNOFF OPEN** with `routing` (its `tool:` row) alone open,
  29 passed. Its `drc` ran the kit's extra rules as well (863 KLayout rules
  and the density rules; part 0 of the extra rules alone took 3 h 6 min)
  and passed. The partition is a black box there, checked at its own level,
  and the markers that part 5 of the extra rules draws inside its outline
  (434 pieces below the minimum metal area, M2.d, M3.d and M4.d, where the
  command's copy of the partition keeps its metal but not its vias) are not
  counted. The release runs (`signoff run --release`, commits 8762e85 and
  cd4082a, the second with the pending list as committed) say SIGNOFF FAIL
  on `routing` alone (30 passed), as for release 1.0; every other check
  passes, `drc` with the kit's 591 main rules and its density rules among
  them (a release of over 10,000 cells leaves the kit's extra rules out).
- `routing` fails on one item alone, as on every layout since r07 and again
  on r16. It counts the 41 signal pads' bond-pad terminals on TopMetal2 as
  signal nets above Metal5, and is listed as a fault of the sign-off
  command. The floorplan check finds no signal wire above Metal5.
- Own checks, run one by one in the order of `make signoff` from an empty
  build folder: scan shift (8 of 8 chains), four-state reset (12 of 12),
  flat timing, flat utilization, the partition in the chip's GDS, the
  floorplan check of both levels, current density, `fill-effect` and
  `fill-signoff` of both levels pass. The strict antenna deck marks two
  SRAM data inputs at the top (20 markers on each build's GDS), and is
  listed. `make handoff` passes its check (72 files): its timing
  sessions read the extraction with the metal fill and find no failing
  endpoint in any mode or corner at either level.

The chip is therefore not signed off. Every open item is listed under
"What is closed and what is open" below; those that the sign-off command
or an own check reports are also in `signoff/pending` with their figures.

Release 1.0 is the layout of run r15. It is rebuilt by `make` at commit
771b610 (its top) with the partition of commit bdbfad9, as its records in
`runs/` describe.

### Rebuilds

Up to release 1.0 two builds of one commit differed from the clock tree
stage on: the tree balanced gated branches in an order that followed object
addresses in memory, so delay cells landed in other places and every later
stage moved (partition setup +0.0575 against +0.0561 ns, wire length
1,776,100 against 1,775,840 um, top setup +0.3229 against +0.325 ns). The
order is now fixed by name (commit 7a51394). Thread counts are pinned (four
threads a session, eight in detailed routing). Two builds of the partition
in two empty build folders on one machine then gave byte-identical
databases, netlists, views and GDS at every stage, and a build of both
levels from an empty build folder on a second machine (2.0 GHz cores) gave
the same GDS bytes at both levels, so its figures are those of the first
build:

| Level | GDS sha256 (both builds of run r16) |
|---|---|
| `rfbe_deflate` | `4fa1e9db882eba1e779c3246638d0ddecbdf4ae2bb624c2ad08a01631cbab3ad` |
| `rfbe_chip` (seal ring and fill) | `7d20599456eb4a051177e4bc217a9a3144794f2bd6d9aebdf0d4b008756e5021` |

The hand-off manifest records these checksums. Run times differ between
machines: on the second machine the partition's layout took 51 minutes and
the top's 1 hour 55 minutes (against 19 and about 60 minutes before).

## Targets and results

The layout figures come from release 1.2: the top of run r19 (commit
ea92d58, fill and GDS of that commit on the database of commit 2b29875) and
the partition of run r18, rebuilt byte-identical in run r19. They are the
sign-off command's record run of the top (commit 2b29875) and release run
(commit ea92d58), the partition's sign-off and release runs of run r18
(commit f7c69b5, same GDS), and the own checks of run r19. Timing is at the
slow corner with maximum RC and the fast corner with minimum RC, 5% OCV;
the sign-off command's extraction leaves the metal fill out, and the fill's
effect on each endpoint is added to its sign-off slack by `make
fill-effect` and `make fill-signoff`, with the fill taken as grounded metal
(an upper bound). Bench figures come from the sign-off command's bench
check of the top's record run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, every mode, every corner, partition | 0 slack | setup +0.541 ns, hold +0.055 ns | `signoff run`, r18 |
| Core clock and port clocks, every mode, every corner, top | 0 slack | setup +0.280 ns (at `so_data[0]`; +0.388 ns inside the core); hold +0.043 ns | `signoff run` slack, r19 |
| Timing with the metal fill as grounded metal, every mode (setup slow, hold fast) | 0 slack | partition setup +0.471 ns, hold +0.064 ns; top setup +0.266 ns, hold +0.041 ns | `make fill-signoff`, r19 |
| Clock-pin slew, typical corner | 150 ps | partition 115.72 ps; top 98.44 ps (112.34 ps with the fill, `make fill-effect`) | `signoff run` clocks, r18 and r19 |
| Port skew of mode `shift`, slow corner | 1.2 ns | 1.007 ns at the top (`core_clk`) | `signoff run` clocks, r19 |
| Flat timing across the hierarchy, every mode | 0 slack | setup +0.234 ns, hold +0.026 ns (fast corner) | `make own-flat-timing`, r19 |
| Hextile capacity, every tile | 4,096 cycles | worst tile 2,445; mean 1,356 | bench |
| ZRLE capacity at depth 4, desktop workload | 6,144 cycles per tile | 5,062 | bench |
| Tile interval at the pins, Hextile and ZRLE (10 ns video and stream clocks) | stated, not limited | 5,709 and 7,296 core cycles per tile; the causes are in the Design Specification, section 9.1 | bench, tile trace |
| BIST, all eight macros | passes, names a stuck bit's macro | passes in 5,137 cycles; 16 injected faults named, on the RTL, and on both netlists of the top (r19) and of the partition (r18) | bench, gatesim, r18 and r19 |
| Power, workload at port rate | stated | partition 26.11 mW; chip 66.36 mW (the top's `power` check, typical corner only, so an estimate) | `signoff run` power, r18 and r19 |
| Static IR drop, partition, at its block pins | 1.0% | 0.079% (0.95 mV) | `signoff run`, r18 |
| Static IR drop, top, fed at the supply pads | 2.0% | 0.78% (9.31 mV) on VDD, 0.43% on VSS | `signoff run` ir, r19 |
| Grid and supply-pad current density against the technology LEF | 100% of the limit | partition Metal1 14.3%, top Metal1 27.0%; supply pads at most 8.4% of their joint's limit; the pads of each rail carry 8% to 40% of its current | `make own-current-density`, r19 |
| Die area | 9,300,000 to 9,800,000 um2 | 9,496,116 um2 (4,977 by 1,908 um) | floorplan, r19 |
| Flat utilization | 53% (52% to 54%) | 52.98% | `make own-utilization`, r19 |
| Coverage, lines and branches | 90% | partition 100% and 100%; top 99.85% and 99.54% | `signoff run` coverage, r18 and r19 |
| Mutants | 85% of 30, 70% of 20 in control | partition 90% and 100% with the chip bench (27 of 30, run r18), 93.3% with the partition bench as well; top 90% and 80% | `signoff run` mutants, r18 and r19; partition bench at 151cba9 |
| Scan chains: four, within 5%, shift simulation | every bit through | 8 of 8 chains pass on the routed netlists (3,859 to 3,860 top, 976 partition) | `make scan-shift SCAN_STAGE=final`, r19 |
| Metal density of the filled chip | 35% of the die on each metal, 25% in every 800 um window | Metal2 36.23% of the die (Metal1 44.21%, Metal3 41.04%, Metal4 42.23%, Metal5 41.92%); smallest windows (fill step's own grid) Metal2 27.3%, Metal3 26.4%, Metal4 27.7%, Metal5 28.4%; the top's release `drc` check, which holds the density rules, passes | GDS step log, r19 |
| Cells, partition and top (locked size limits, counted without buffers and ties) | 22,000 and 48,000 (size limits; the customer's estimate is about 31,000 cells for the whole chip) | the `size` check passes at both levels; 23,794 synthesized cells in the partition, 36,123 at the top | `signoff run` size, r18 and r19 |

The cells of each unit against the estimate are given in the Design
Specification, section 2.4: 59,841 synthesized and 88,608 final standard
cells in run r11, most of the difference in the Hextile encoder's flip-flop
arrays, tie cells, repair and hold buffers and the clock tree.

## What is closed and what is open

Closed (release 1.1, run r16, unless an item names release 1.2):

- Specification, three review tables and reference model (74 tests; every
  stream decoded by Python's zlib).
- RTL of every unit, frozen at 6d55aa1, with one later change (f96b05a)
  whose reason is the top's `rtl` report of run r10, and the three mends of
  release 1.2 (83789d3, f7c69b5, c831f7d), each citing its failing case.
  Unit benches: plumbing 28 runs, encoder 63, deflate 9, every new case
  seen to fail on the released RTL. Chip bench: nine runs pass on the
  mended RTL with the same figures; the workload and run `match_limit` hold
  the encoders to the cycle counts of the frozen RTL. Partition bench:
  three runs (`bist_pass`, `bist_fault`, `bist_again`) check the BIST ports
  at the partition's pins in every cycle, including the 5,128-cycle run
  length and the flags held after each run; each of its checks was seen to
  fail once on an altered copy of the bench. The sign-off command counts it
  for coverage and mutants outside a release.
- The outline of 53%: die 5,025 by 1,922 um, south pads at about 122 um
  (release 1.1); release 1.2: die 4,977 by 1,908 um, 52.98% (run r19).
- Release 1.2, items met on run r19: at most 2,500 tie cells (2,300), spare
  cells within 150 um of every cell at 0.5% to 2% of each level (1.03% and
  1.80%), decoupling cells in the free rows; the partition's sign-off and
  release runs pass (run r18, same GDS); the top routes with no short and
  no marker, and its record run passes every check but `routing`'s `tool:`
  item; flat timing (+0.234 ns); the fill's effect on timing and clock
  slew at both levels; `make handoff` (74 files, no failing endpoint with
  the fill); the stricter antenna deck marks nothing on the top's GDS
  (release 1.1 had 20 markers on two SRAM data inputs, which now carry
  diodes).
- Every north supply pad joined directly to the core ring; the current
  shares of the pads follow their positions, and each pad is held to its
  pin's and joint's DC limit (`make own-current-density`).
- Partition: SIGNOFF PASS in the sign-off run of both builds of run r16,
  and in `signoff run --release` on both (the second at commit b81d845).
- Top (run r16, second build): SIGNOFF OPEN in the sign-off run (commit
  faf386d) and SIGNOFF FAIL in the release runs (commits 8762e85 and
  cd4082a), each with
  `routing` (`tool:` row) alone failing. Every other check passes: slack,
  clocks, electrical, placement, grid, structure, crossings, constraints,
  antenna, `rtl`, `equiv`, LVS, DRC with the main and density rules (and
  in the sign-off run the kit's extra rules), power, IR drop, macros,
  gate-level simulation of every bench run on both netlists, coverage,
  mutants and the record.
- Timing with the metal fill: each endpoint's slack with the fill taken as
  grounded metal is at least zero at both levels, in every mode, setup at
  the slow corner and hold at the fast (`make fill-signoff`: partition
  +0.201 and +0.058 ns, top +0.246 and +0.052 ns), and in the hand-off's
  own timing sessions, which read the filled extraction (partition +0.040
  and +0.030 ns, chip +0.032 and +0.030 ns). The fill keeps 2.5 um from the
  wires of every net under 1.2 ns of setup slack.
- Views: one set of partition Liberty views, each written in a session of
  its own with its corner's RC, is read by the top's flow, the top's
  sign-off configuration and the hand-off (the manifest gives their
  checksums against both).
- Hand-off constraints: every SDC of the package, of both levels and every
  mode and corner, reads in a plain OpenSTA session with the package's
  netlist and Liberty files and the kit's, with no error and no unmatched
  object; the hand-off check runs that reading.
- Rebuilds: two builds of run r16, the second on another machine from an
  empty build folder, gave byte-identical GDS at both levels; so did two
  builds of run r19 (release 1.2), the second from an empty build folder
  at commit e08a65d.
- The top's `drc` with the kit's extra rules on the final GDS of run r19
  (863 rules and the density rules; the markers inside the partition's
  black box are not counted).
- The hand-off and `make fill-effect` judge a level's GDS by the checksums
  of the files that it was made from (`final.gds.sources`, written by the
  GDS step), not by file dates (4538b35): `make handoff` passes at commit
  9bf3ef5 (74 files) with no date set by hand.
- Own checks on the routed levels: scan shift through all eight chains, the
  four-state reset simulation, flat timing, flat utilization, the floorplan
  check of both levels, current densities of both grids and the supply
  pads, the partition held shape for shape in the chip's GDS, and the pad
  list against the design (`make pad-list`).

Open (each in `signoff/pending` where the sign-off command or an own check
reports it):

- The partition's sign-off runs for release 1.2 are those of run r18, on
  the same GDS bytes as run r19.

- Top `routing`: the check counts the 41 signal pads' bond-pad terminals on
  TopMetal2 as nets above Metal5. This is listed as a fault of the command
  (`tool:`); the floorplan check stands in and finds no signal wire above
  Metal5. It was tried again on the r12 to r16 layouts and on r18 and r19 (signoff 1.6d), with
  the same result.
- Partition `mutants` (passes; weaknesses listed). The chip bench alone,
  which is what counts at a release, catches 27 of 30. The partition bench
  (`tb/rfbe_deflate_tb.sv`, three runs listed as the partition's extra
  bench) reads the BIST ports at the partition's pins in every cycle and
  catches mutant 22, which sets a BIST fail flag once the run has ended and
  is not seen at the chip's pins, since the registers have taken the
  result by then: 28 of 30 (93.3%) in a non-release run (`signoff run
  --only design,bench,coverage,mutants` on the files of commit 151cba9;
  `gatesim`, which runs the chip bench alone, still passes 18 of 18). Mutant 25 changes a register that is read only where no next
  candidate is used, and no bench reaches it. The proof that mutant 20
  changes no output can run out of its CPU allowance under load, and it
  then counts as a survivor (it did in that run).
- Weaknesses found while mending release 1.2, not mended: a `CMD.RESTART`
  written while a solid ZRLE tile's only beat waits between the encoder and
  the partition flags that tile, which the Interface Specification, section
  7, allows ("that tile or the next") but which was found by reading and
  not simulated; the chip bench's check that the stream goes quiet after a
  soft reset passes with little margin on the mended RTL (70.6 ns against
  its 77.8 ns in a unit probe); the unit benches are zero-delay, so pad and
  gate delays and metastability in the new reset synchronizers are left to
  timing sign-off.
- Weaknesses of the flow found in run r19, not mended: global routing
  repairs setup after the rebuffer chains are removed on the stale routes
  of the merged nets, and routes the die again only after hold repair, so
  its report after repair read -0.159 ns of setup and -0.108 ns of hold and
  the routed ECO passes repaired them (moving the second route ahead of
  that repair needs a new layout); the routed ECO (`flow/eco.tcl`) reports
  nets with a pin outside their guides but neither stops on them nor routes
  them globally again. Its report on the release's layout (the ECO stages
  run again from the routed databases, byte-identical result) names 24
  clock nets in the top's last `func` pass, whose guides end one
  global-routing cell short of an upsized clock driver's input pin (for
  `clknet_0__23837_`, guides to x = 619.2 um and the buf_16's pin at 622.74
  to 623.92 um; the last guide cell holds the cell's origin, 612.48 um). A trial that routed the die globally again from the start
  before that detailed route still left 23 of them so, and a full global
  route on the released database left their guides unchanged, so the
  cause lies in how the global router places those pins and was not found.
  The router joined them with no marker, and `routing`, LVS and DRC pass
  on the result.
- Ball identifiers: the board's ball map is not among the design's inputs,
  so `doc/pads.rst` ties each pad to the board's pin order only.
- The customer's estimate of about 31,000 cells is exceeded (59,841
  synthesized standard cells in run r11); the locked size limits are met.

## Building, sign-off and hand-off

The project needs the machine's `signoff` command (the project's sign-off
tool), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command (about 30 minutes on this machine's 2.0 GHz cores): model and unit tests, the own scripts' tests (pad list, hand-off, fill effect and the rest), the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both levels, the flow through global placement of the partition with its checks, and `signoff run --early` at both levels |
| `make signoff` | Both levels to GDS, the sign-off command in full at each, and the own checks (scan shift, four-state reset, flat timing, current density, utilization, partition in the chip's GDS, floorplan, strict antenna, fill effect and fill-signoff of both levels); about three and a half hours from an empty build folder on 3 GHz-class cores (run r14), and longer on 2.0 GHz cores: in run r16 the partition's layout took 51 minutes, the top's 1 hour 55 minutes and its GDS 11 minutes, and a top sign-off run without `--release`, whose DRC adds the kit's extra rules, 3 hours 27 minutes (commit faf386d, part 0 of the extra rules alone 3 hours 6 minutes) |
| `make signoff-release` | After `make signoff`: `signoff run --release` at both levels, one after the other (a top run needs about 16 GB, so two side by side do not fit this machine); a little over an hour in run r14 (the top's run alone 49 minutes); in r16 on 2.0 GHz cores 45 minutes for the partition and 61 to 71 minutes for the top |
| `make handoff` | After `make signoff`: into `build/handoff/LEVEL/` the GDS (the chip's with seal ring and fill), LEF, Liberty and SPEF of each corner, netlist, the resolved SDC of each mode and corner, timing summaries and the ten worst paths of each mode and corner (read with the metal fill in the extraction), IR drop of each rail with its map, the scan description, and `build/handoff/MANIFEST.txt` with checksums and the commit; its check reads every SDC in a plain OpenSTA session; `make handoff-rst` writes the tables of `doc/reports.rst` |
| `make pad-list` | `doc/pads.rst` from the final database, checked against the design |
| `make fill-effect LEVEL=...` | Slack and clock slew of every mode and corner with and without the metal fill in the extraction |
| `make fill-signoff LEVEL=... FILL_SIGNOFF_FOLDERS=...` | After `make fill-effect` and the level's sign-off run: each endpoint's change with fill added to its slack in the sign-off run, every mode, setup at the slow corner and hold at the fast; fails below zero |
| `make unit-cells` | The cells of each unit, as in the Design Specification, section 2.4, and the final cells of each level by kind (logic, clock tree, tie, spare, antenna diode, decoupling, fill) |
| `make flow-final-LEVEL`, `make gds-LEVEL` | One level to its routed database (the top's through the routed ECO in mode `func`, then `shift`, then a last `func` pass that also upsizes the drivers of clock nets over 0.20 ns of slew at the slow corner; global and detailed routing stop on any net with a pin outside its routing guides, and every routing pass on any marker left), netlist, DEF and SPEF, or to GDS |
| `make flow-abstract` | The partition's LEF and one Liberty view per corner, each from a session with that corner alone |
| `make own-flat-timing`, `make own-current-density`, `make own-utilization`, `make own-block-in-chip`, `make own-spares` | The own checks on the built levels; `own-spares` holds the spare groups of both levels to their rules (complete groups, open outputs, tied inputs, 0.5% to 2% of the cells, every cell within 150 um of a group's nearest cell) and lists the spare cells |
| `make timing-split` | After the sign-off runs, `make fill-effect` and `make handoff`: the ten worst setup and hold endpoints of each level in a chain of timing sessions from the sign-off setting to the hand-off's, split into Liberty revision, extraction, fill and the partition's view (Integration Notes, section 8) |
| `make cases`, `make model-test`, `make bench` | The workload and bench vectors from the model, the model's tests, the chip testbench |
| `make scan-shift`, `make xprop` | The scan shift simulation and the four-state reset simulation (`SCAN_STAGE=final` for the routed netlists) |
