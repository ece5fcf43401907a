# Paxton-RFBE

Paxton-RFBE is a Hextile and ZRLE remote-framebuffer encoder for KVM-over-IP
appliances in IHP SG13G2. It takes 64x64 tiles of RGB565 pixels from a video
capture device on a source-synchronous port and sends RFB rectangle payloads
to a network SoC on a byte-wide stream port, with the core at 118 MHz
(8.47 ns). It holds eight single-port SRAM macros, a pad ring of 41 signal
pads, a hardened deflate partition, memory BIST and four scan chains.

![Routed chip](runs/img/r11_rfbe_chip_routed.png)

The chip is specified in `doc/plan.rst` (Design Specification: units,
encodings, clocks, memories, scan, floorplan, power, capacity, RTL freeze)
and `doc/interface.rst` (Interface Specification: pins, frames, registers,
resets, BIST). `doc/design_review.rst` keeps the findings of the plan's
review, and `runs/` the record of each implementation run.

**The design is not signed off.** Both levels are routed, extracted, streamed
to GDS and put through full runs of the sign-off command (run r11, layouts of
commit 120e333). The partition says **SIGNOFF PASS** (28 checks). At the top
every check passes except `routing`, which is open as a fault of the command
(`tool:`); the run's verdict is FAIL only because three pending rows
(`antenna`, `clocks`, `levels`) had nothing left under them. Those rows are
removed, and no run has yet shown the top's verdict with the updated list: a
second run was stopped before its end for lack of session time. Every open
item is listed in `signoff/pending` with its figure. The RTL is frozen at
commit 6d55aa1, with one later change (f96b05a) whose reason is the top's
`rtl` report of run r10.

## Targets and results

Layout figures come from the sign-off command's full runs r11 at both levels,
on layouts that `make signoff` builds from commit 120e333 (the partition's
clock-tree stage and the top from synthesis). Timing is at the slow corner
with maximum RC and the fast corner with minimum RC, 5% OCV. Bench figures
come from the sign-off command's bench check on the same commit. The metal
fill is not part of the extracted parasitics, and its effect on timing has not
been estimated.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, every mode, every corner, partition | 0 slack | setup +0.059 ns, hold +0.018 ns | `signoff run`, r11 |
| Core clock and port clocks, every mode, every corner, top | 0 slack | setup +0.210 ns, hold +0.051 ns | `signoff run`, r11 |
| Clock-pin slew, typical corner | 150 ps | partition 126.08 ps, top 145.96 ps | `signoff run` clocks, r11 |
| Flat timing across the hierarchy, every mode | 0 slack | setup +0.073 ns, hold +0.012 ns (fast corner) | `make own-flat-timing`, r11 |
| Hextile capacity, every tile | 4,096 cycles | worst tile 2,445; mean 1,356 | bench |
| ZRLE capacity at depth 4, desktop workload | 6,144 cycles per tile | 5,062 | bench |
| Port interval, Hextile and ZRLE (10 ns video and stream clocks) | stated, not limited | 5,709 and 7,296 core cycles per tile | bench |
| BIST, all eight macros | passes, names a stuck bit's macro | passes; 16 of 16 injected faults named, on the RTL and on both netlists of each level | bench, gatesim (r11) |
| Power, workload at port rate | stated | partition 26.2 mW, chip 64.4 mW (26.2 mW of it in the partition, 18.3 mW in the pads) | `signoff run` power, r11 |
| Static IR drop, partition, at its block pins | 1.0% | 0.0445% (0.53 mV) | `signoff run`, r11 |
| Static IR drop, top, fed at the supply pads | 2.0% | 1.42% (17.1 mV) | `signoff run`, r11 |
| Grid current density against the technology LEF | 100% of the limit | partition 18.1%, top 35.2% (Metal1); supply pads: no limit stated | `make own-current-density`, r11 |
| Flat utilization | about 53% | 55.9% (2.859 of 5.116 mm2) | `make own-utilization`, r11 |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.85% and 99.53% | `signoff run` coverage, r11 |
| Mutants | 85% of 30, 70% of 20 in control | partition 86.7% and 95%, top 96.7% and 80% | `signoff run` mutants, r11 |
| Scan chains: four, within 5%, shift simulation | every bit through | 8 of 8 chains pass on the routed netlists (3,851 to 3,853 top, 973 partition) | `make scan-shift SCAN_STAGE=final`, r11 |
| Metal density of the filled chip | Metal2 35% of the die, 25% in every 800 um window | the kit's density rules report no marker | `signoff run` drc, r11 |
| Cells, partition and top | 22,000 and 48,000 planned | 21,535 logic cells in the partition; 36,043 synthesized cells at the top | `signoff run` size and figures, r11 |

## What is closed and what is open

Closed:

- Specification, review table and reference model (74 tests; every stream
  decoded by Python's zlib).
- RTL of every unit, frozen at 6d55aa1; unit benches (plumbing 21 runs,
  encoder 33, deflate 8).
- Chip bench: eight runs pass (`workload`, `hextile_stress`, `bist`,
  `bist_fault`, `resets`, `backpressure`, `errors`, `restart_history`).
  Coverage and mutant checks pass at both levels.
- Synthesis keeps every RTL register as a flop of its own name (arrays
  mapped to flops first, no merging of equal flops, no state recoding), and
  the partition's `rtl` check passes.
- Both levels routed on Metal1 to Metal5 with antenna repair (101 diodes at
  the partition's edge, 100 at the SRAM address and control inputs of each
  level) and fill cells without decaps, extracted, and streamed to GDS. The
  top's routed database passes a hold ECO stage (`flow/eco.tcl`). The chip's
  GDS holds the kit's seal ring, the partition's GDS and metal fill cut from
  the free area of every metal.
- Partition (run r11): SIGNOFF PASS; every check of the sign-off command
  passes, clock-pin slew included, after a buffer was placed beside each
  clock pin over 300 um from its driver.
- Top (run r11): every check passes except `routing` (`tool:` row): slack in
  every mode at the slow, typical and fast corners, clocks, electrical,
  placement, grid, structure, crossings, constraints, antenna (the ECO stage
  now repairs antennas), `rtl`, `equiv`, LVS, DRC, power, IR drop, macros,
  gate-level simulation of every bench run on both netlists (`bist_fault`
  included), coverage and mutants.
- Own checks on the routed levels: scan shift through all eight chains,
  the four-state reset simulation, flat timing in every mode and corner,
  flat utilization, the floorplan check of both levels (no signal wire
  above Metal5), the current densities of both grids' layers and the partition cell
  held shape for shape in the chip's GDS (`make own-block-in-chip`).

Open (each in `signoff/pending` where the sign-off command or an own check
reports it):

- Top `routing`: the check counts the 41 signal pads' bond-pad terminals on
  TopMetal2 as nets above Metal5. This is listed as a fault of the command
  (`tool:`); the floorplan check stands in and finds no signal wire above
  Metal5.
- The top's verdict with the updated pending list has not been shown by a
  full run (run r11 failed only on the three rows since removed).
- Strict antenna deck (own check, run r11): 16 gates just over the ratio of
  200, all under 210: one top net at 209.7 on Metal2, one at 200.04 on
  Metal4, and 12 SRAM pins in the partition at 200.7 to 207.6.
- Supply pads: the kit states no current limit, so their currents are not
  judged; the four pads of each supply carry uneven shares (about 20 mA on
  two, 0.1 mA on the others, run r11), not yet analysed.
- The port-level ZRLE interval (7,296 core cycles per tile with both ports
  at 100 MHz) is well above the encoder's capacity (5,062) and the video
  port's 4,833; the cause has not been analysed yet.
- The metal fill is not in the extracted parasitics.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off
tool), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command (about 15 minutes on this machine): model and unit tests, the own scripts' and GDS writer's tests, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both levels, the flow through global placement of the partition with its checks, and `signoff run --early` at both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command in full at each, and the own checks (scan shift, four-state reset, flat timing, current density, utilization, partition in the chip's GDS, floorplan, strict antenna); takes about three hours |
| `make flow-final-LEVEL`, `make gds-LEVEL` | One level to its routed database (the top's through the hold ECO stage), netlist, DEF and SPEF, or to GDS |
| `make flow-abstract` | The partition's LEF and one Liberty view per corner, each from a session with that corner alone |
| `make own-flat-timing`, `make own-current-density`, `make own-utilization`, `make own-block-in-chip` | The own checks on the built levels |
| `make cases` | Regenerates the workload and bench vectors from the model |
| `make model-test` | The model's unit tests |
| `make bench` | The chip testbench, every run |
| `make scan-shift`, `make xprop` | The scan shift simulation and the four-state reset simulation (`SCAN_STAGE=final` for the routed netlists) |
