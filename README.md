# Paxton-RFBE

Paxton-RFBE is a Hextile and ZRLE remote-framebuffer encoder for KVM-over-IP
appliances in IHP SG13G2. It takes 64x64 tiles of RGB565 pixels from a video
capture device on a source-synchronous port and sends RFB rectangle payloads
to a network SoC on a byte-wide stream port, with the core at 118 MHz
(8.47 ns). It holds eight single-port SRAM macros, a pad ring of 41 signal
pads, a hardened deflate partition, memory BIST and four scan chains, on a
die of 5,025 by 1,922 um.

<img src="runs/img/r15_rfbe_chip_routed.png" width="640" alt="Routed chip, run r15">

*The routed chip of run r15, release 1.0. Dark blue: the four 512x64 tile buffers (west)
and the deflate partition (north-east, with its own four macros inside).
Blue: the encoder (colour analyzer, Hextile and ZRLE). Green: tile writer.
Red: video input. Orange: framer. Purple: stream output. Brown: SPI. Pink:
registers. Grey: cells without a unit (tie cells, repair and clock buffers).
Around the core: the pad ring, its bond pads on the outer edge.*

The chip is specified in `doc/plan.rst` (Design Specification: units,
encodings, clocks, memories, scan, floorplan, power, capacity, RTL freeze)
and `doc/interface.rst` (Interface Specification: pins, frames, registers,
resets, BIST). `doc/pads.rst` is the pad and ball list, `doc/test.rst` the
BIST and scan procedures, `doc/integration.rst` the notes for the board,
and `doc/reports.rst` the timing and IR tables of the hand-off views.
`doc/design_review.rst` keeps the findings of the plan's reviews, and
`runs/` the record of each implementation run.

**Release 1.0 is the layout of run r15, built from commit 771b610.** Its
partition is the layout of run r14 (commit bdbfad9), which no later commit
changes. Its top differs from that of r14 by a second pass of the hold ECO
in mode `shift`, which added four hold buffers and four antenna diodes. The
commits after 771b610 change only records, documents, this README and
scripts that build no layout, so `make` at any of them builds the release
layouts.

- Partition: `make signoff` from a clean checkout of bdbfad9 (run r14) says
  **SIGNOFF PASS**, and so does `signoff run --release` (29 checks, clean
  checkout of 75da225).
- Top: the sign-off run from a clean checkout of 0715aed (run r15,
  `signoff run --record`) says **SIGNOFF OPEN** (29 passed; open: `routing`
  alone). `signoff run --release` from a checkout of af17db9 says
  **SIGNOFF FAIL** (30 passed; failed: `routing`), since a release run
  cannot hold a `tool:` row open.
- `routing` fails on one item alone. It counts the 41 signal pads' bond-pad
  terminals on TopMetal2 as signal nets above Metal5, and is listed as a
  fault of the sign-off command. The floorplan check finds no signal wire
  above Metal5.
- The own checks of `make signoff` were run one by one on the r15 layouts.
  All pass except the strict antenna deck, which is listed.

The chip is therefore not signed off. Every open item is listed in
`signoff/pending` with its figure. The layouts of run r14 went through the
same runs, with the same verdicts (`runs/r14_drc_fixes.rst`).

## Targets and results

The top's layout figures come from the sign-off command's full run and the
own checks of run r15 (commit 0715aed), the partition's from `make signoff`
of run r14 (commit bdbfad9). Timing is at the slow corner with maximum RC and
the fast corner with minimum RC, 5% OCV, without the metal fill in the
parasitics; the fill's effect is estimated separately (`make fill-effect`,
`make fill-signoff`).
Bench figures come from the sign-off command's bench check on the same
commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, every mode, every corner, partition | 0 slack | setup +0.056 ns, hold +0.018 ns | `signoff run`, r14 |
| Core clock and port clocks, every mode, every corner, top | 0 slack | setup +0.325 ns (the `vi_ready` pad), +0.591 ns inside the core; hold +0.035 ns | `signoff run`, r15 |
| Clock-pin slew, typical corner | 150 ps | partition 126.08 ps (r14), top 122.9 ps (r15) | `signoff run` clocks |
| Port skew of mode `shift`, slow corner | 1.2 ns | top 1.024 ns (1.946 ns in r12) | `signoff run` clocks, r15 |
| Flat timing across the hierarchy, every mode | 0 slack | setup +0.081 ns, hold +0.012 ns (fast corner) | `make own-flat-timing`, r15 |
| Timing with the metal fill as grounded metal (estimate, upper bound) | 0 slack | each endpoint's loss taken off its sign-off slack: top +0.0175 ns (r15); partition -0.004 ns at one endpoint (+0.028 ns with half the fill's change, r14) | `make fill-effect`, `make fill-signoff` |
| Hextile capacity, every tile | 4,096 cycles | worst tile 2,445; mean 1,356 | bench |
| ZRLE capacity at depth 4, desktop workload | 6,144 cycles per tile | 5,062 | bench |
| Tile interval at the pins, Hextile and ZRLE (10 ns video and stream clocks) | stated, not limited | 5,709 and 7,296 core cycles per tile; the causes are in the Design Specification, section 9.1 | bench, tile trace |
| BIST, all eight macros | passes, names a stuck bit's macro | passes in 5,137 cycles; 16 injected faults named, on the RTL and on both netlists of each level | bench, gatesim, r14 and r15 |
| Power, workload at port rate | stated | partition 26.2 mW (r14), chip 63.6 mW (r15) | `signoff run` power |
| Static IR drop, partition, at its block pins | 1.0% | 0.0444% (0.53 mV) | `signoff run`, r14 |
| Static IR drop, top, fed at the supply pads | 2.0% | 0.63% (7.5 mV; 1.42% in r11, before the pads were joined to the ring) | `signoff run`, r15 |
| Grid and supply-pad current density against the technology LEF | 100% of the limit | partition Metal1 18.1%, top Metal1 24.0%; supply pads at most 11.4% of their joint's limit; the pads of each rail carry 14% to 36% of its current | `make own-current-density`, r15 |
| Die area | 9,520,000 to 9,800,000 um2 | 9,658,050 um2 (5,025 by 1,922 um) | `signoff run` goals, r15 |
| Flat utilization | 53% (52% to 54%) | 53.29% (2.871 of 5.387 mm2) | `make own-utilization`, r15 |
| Coverage, lines and branches | 90% | partition 100% and 100% (r14), top 99.85% and 99.53% (r15) | `signoff run` coverage |
| Mutants | 85% of 30, 70% of 20 in control | partition 86.7% and 95% (r14), top 96.7% and 80% (r15) | `signoff run` mutants |
| Scan chains: four, within 5%, shift simulation | every bit through | 8 of 8 chains pass on the routed netlists (3,851 to 3,853 top, 973 partition) | `make scan-shift SCAN_STAGE=final`, r15 |
| Metal density of the filled chip | Metal2 35% of the die, 25% in every 800 um window | every density rule of the DRC deck passes; Metal2 36.0% of the die, smallest windows (fill step's own grid) Metal2 28.7%, Metal3 30.6% | `signoff run` drc, r15 |
| Cells, partition and top (locked size limits, counted without buffers and ties) | 22,000 and 48,000 (size limits; the customer's estimate is about 31,000 cells for the whole chip) | 21,535 and 33,383 without buffers and ties; 23,839 and 36,043 synthesized cells in all (the top's figure includes 41 signal pads) | `signoff run` size and figures, r14 and r15 |

The cells of each unit against the estimate are given in the Design
Specification, section 2.4: 59,841 synthesized and 88,608 final standard
cells in run r11, most of the difference in the Hextile encoder's flip-flop
arrays, tie cells, repair and hold buffers and the clock tree.

## What is closed and what is open

Closed:

- Specification, three review tables and reference model (74 tests; every
  stream decoded by Python's zlib).
- RTL of every unit, frozen at 6d55aa1, with one later change (f96b05a)
  whose reason is the top's `rtl` report of run r10; unit benches (plumbing
  21 runs, encoder 33, deflate 8). Chip bench: eight runs pass.
- The outline of 53%: die 5,025 by 1,922 um, south pads at about 122 um.
- Every north supply pad joined directly to the core ring; the current
  shares of the pads follow their positions, and each pad is held to its
  pin's and joint's DC limit (`make own-current-density`).
- Partition: SIGNOFF PASS in `make signoff` and in `signoff run --release`.
- Top: every check of the sign-off command passes except `routing`
  (`tool:` row): slack, clocks (port skew of mode `shift` included), goals,
  electrical, placement, grid, structure, crossings, constraints, antenna,
  `rtl`, `equiv`, LVS, DRC (every rule, the fill's window densities and the
  split TopMetal2 pad joints among them), power, IR drop, macros, gate-level
  simulation of every bench run on both netlists, coverage and mutants.
- Own checks on the routed levels: scan shift through all eight chains, the
  four-state reset simulation, flat timing, flat utilization, the floorplan
  check of both levels, current densities of both grids and the supply
  pads, the partition held shape for shape in the chip's GDS, and the pad
  list against the design (`make pad-list`).
- Hand-off: `make handoff` builds the views, timing and IR reports, scan
  description and manifest; the documents above. Its own timing sessions,
  with the kit's standard-cell Liberty, find no failing endpoint in any mode
  or corner at either level (run r15; in run r14 one hold path of mode
  `shift` failed there by 0.2 ps, and the hold ECO's shift pass mended it).

Open (each in `signoff/pending` where the sign-off command or an own check
reports it):

- Top `routing`: the check counts the 41 signal pads' bond-pad terminals on
  TopMetal2 as nets above Metal5. This is listed as a fault of the command
  (`tool:`); the floorplan check stands in and finds no signal wire above
  Metal5. It was tried again on the r12 to r15 layouts, with the same
  result.
- Metal fill in timing: the extraction leaves the fill out. Taken as
  grounded metal (an upper bound), with each endpoint's loss taken off its
  sign-off slack (`make fill-signoff`, run r14), one partition endpoint
  (`u_engine/link1_enable_reg`) reads -0.004 ns at the slow corner, and
  +0.028 ns is the partition's worst with half of the change (estimates).
  The top keeps +0.0175 ns (run r15). The partition was not rebuilt with
  a setup margin for fill.
- Strict antenna deck (own check): 48 markers on 12 gates, all SRAM pins
  inside the partition, at cumulative ratios of 200.7 to 207.6 against 200
  (runs r12 to r15). No top-level net is marked. The sign-off
  `antenna` check and the kit's own deck pass every net.
- Ball identifiers: the board's ball map is not among the design's inputs,
  so `doc/pads.rst` ties each pad to the board's pin order only.
- The customer's estimate of about 31,000 cells is exceeded (59,841
  synthesized standard cells); the locked size limits are met.

## Building, sign-off and hand-off

The project needs the machine's `signoff` command (the project's sign-off
tool), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command (about 15 minutes on this machine): model and unit tests, the own scripts' tests (pad list, hand-off, fill effect and the rest), the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both levels, the flow through global placement of the partition with its checks, and `signoff run --early` at both levels |
| `make signoff` | Both levels to GDS, the sign-off command in full at each, and the own checks (scan shift, four-state reset, flat timing, current density, utilization, partition in the chip's GDS, floorplan, strict antenna); about three and a half hours from an empty build folder (run r14: the partition's layout 19 minutes, then `make signoff` 3 hours 12 minutes) |
| `make signoff-release` | After `make signoff`: `signoff run --release` at both levels, one after the other (a top run needs about 16 GB, so two side by side do not fit this machine); a little over an hour on this machine (run r14: the top's run alone 49 minutes) |
| `make handoff` | After `make signoff`: into `build/handoff/LEVEL/` the GDS (the chip's with seal ring and fill), LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, timing summaries and the ten worst paths of each mode and corner, IR drop of each rail with its map, the scan description, and `build/handoff/MANIFEST.txt` with checksums and the commit; `make handoff-rst` writes the tables of `doc/reports.rst` |
| `make pad-list` | `doc/pads.rst` from the final database, checked against the design |
| `make fill-effect LEVEL=...` | Slack and clock slew of every mode and corner with and without the metal fill in the extraction |
| `make fill-signoff LEVEL=... FILL_SIGNOFF_FOLDERS=...` | After `make fill-effect` and `make signoff`: each endpoint's loss with fill taken off its slack in the sign-off run (mode `func`, slow corner) |
| `make unit-cells` | The cells of each unit, as in the Design Specification, section 2.4 |
| `make flow-final-LEVEL`, `make gds-LEVEL` | One level to its routed database (the top's through the hold ECO, in mode `func` and then `shift`), netlist, DEF and SPEF, or to GDS |
| `make flow-abstract` | The partition's LEF and one Liberty view per corner, each from a session with that corner alone |
| `make own-flat-timing`, `make own-current-density`, `make own-utilization`, `make own-block-in-chip` | The own checks on the built levels |
| `make cases`, `make model-test`, `make bench` | The workload and bench vectors from the model, the model's tests, the chip testbench |
| `make scan-shift`, `make xprop` | The scan shift simulation and the four-state reset simulation (`SCAN_STAGE=final` for the routed netlists) |
