# Paxton-RFBE

Paxton-RFBE is a Hextile and ZRLE remote-framebuffer encoder for KVM-over-IP
appliances in IHP SG13G2. It takes 64x64 tiles of RGB565 pixels from a video
capture device on a source-synchronous port and sends RFB rectangle payloads
to a network SoC on a byte-wide stream port, with the core at 118 MHz
(8.47 ns). It holds eight single-port SRAM macros, a pad ring of 41 signal
pads, a hardened deflate partition, memory BIST and four scan chains.

![Routed chip](runs/img/r10_rfbe_chip_routed.png)

The chip is specified in `doc/plan.rst` (Design Specification: units,
encodings, clocks, memories, scan, floorplan, power, capacity, RTL freeze)
and `doc/interface.rst` (Interface Specification: pins, frames, registers,
resets, BIST). `doc/design_review.rst` keeps the findings of the plan's
review, and `runs/` the record of each implementation run.

**The design is not signed off.** Both levels are routed, extracted, streamed
to GDS and put through full runs of the sign-off command: run r09 for the
partition and run r10 for the top. The partition passes 27 of its checks and
is open on `clocks` alone. The top passes 22 checks, and power and IR drop
pass in a run of those two checks; `clocks`, `rtl`, `routing` and `drc` are
open, `routing` as a fault of the command (`tool:`). DRC passes. The top
fails `antenna` on one net that the hold ECO routed without antenna repair
(ratio 311.52 against 200), and `levels`, since the partition's run is not
PASS. Every miss is listed in `signoff/pending` with its figure. The RTL is frozen at commit 6d55aa1.

## Targets and results

Layout figures come from the sign-off command's full runs: run r09 for the
partition and run r10 for the top, on layouts that `make signoff` builds from
commit 0cb0dce. Timing is at the slow corner with maximum RC and the fast
corner with minimum RC, 5% OCV. Bench figures come from the sign-off
command's bench check on the same commit. The metal fill is not part of the
extracted parasitics, and its effect on timing has not been estimated.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, every mode, every corner, partition | 0 slack | setup +0.054 ns, hold +0.017 ns | `signoff run`, r09 |
| Core clock and port clocks, every mode, every corner, top | 0 slack | setup +0.158 ns, hold +0.045 ns | `signoff run`, r10 |
| Flat timing across the hierarchy, every mode | 0 slack | setup +0.068 ns, hold +0.008 ns (fast corner) | `make own-flat-timing`, r10 |
| Hextile capacity, every tile | 4,096 cycles | worst tile 2,445; mean 1,356 | bench |
| ZRLE capacity at depth 4, desktop workload | 6,144 cycles per tile | 5,062 | bench |
| Port interval, Hextile and ZRLE (10 ns video and stream clocks) | stated, not limited | 5,709 and 7,296 core cycles per tile | bench |
| BIST, all eight macros | passes, names a stuck bit's macro | passes; 16 of 16 injected faults named, on the RTL and on both netlists of each level | bench, gatesim (r09, r10) |
| Power, workload at port rate | stated | partition 26.2 mW, chip 63.4 mW (26.2 mW of it in the partition, 18.3 mW in the pads) | `signoff run` power (r09), `signoff run --only power,ir` (r10) |
| Static IR drop, partition, at its block pins | 1.0% | 0.044% (0.53 mV) | `signoff run`, r09 |
| Static IR drop, top, fed at the supply pads | 2.0% | 1.39% (16.7 mV) | `signoff run --only power,ir`, r10 |
| Grid current density against the technology LEF | 100% of the limit | partition 17.9%, top 30.4% (Metal1); supply pads: no limit stated | `make own-current-density`, r09 and r10 |
| Flat utilization | about 53% | 56.1% (2.871 of 5.116 mm2) | `make own-utilization`, r10 |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.85% and 99.53% | `signoff run` coverage |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 and 19 of 20, top 29 of 30 and 16 of 20 | `signoff run` mutants |
| Scan chains: four, within 5%, shift simulation | every bit through | 8 of 8 chains pass on the routed netlists (3,851 to 3,853 top, 973 partition) | `make scan-shift SCAN_STAGE=final`, r10 |
| Metal density of the filled chip | Metal2 35% of the die, 25% in every 800 um window | Metal2 39.1%, every window of Metal1 to Metal5 at 34% or more (the kit's density rules report no marker) | `signoff run` drc, r10 |
| Cells, partition and top | 22,000 and 48,000 planned | 21,535 and 33,511 logic cells | `signoff run` size (partition), `flow/cell_count.py` (top) |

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
- Partition (run r09): every check of the sign-off command passes except
  `clocks`, among them slack in every mode and corner, electrical, power,
  IR drop, DRC, LVS, `rtl`, `equiv` and gate-level simulation.
- Top (run r10): slack in every mode at the slow, typical and fast corners,
  electrical, placement, grid, structure, crossings, constraints, antenna,
  `equiv`, LVS, macros, gate-level simulation of every bench run on both
  netlists (`bist_fault` included), coverage and mutants pass.
- Own checks on the routed levels: scan shift through all eight chains,
  the four-state reset simulation, flat timing in every mode and corner,
  flat utilization, the floorplan check of both levels (no signal wire
  above Metal5), the partition's current densities and the partition cell
  held shape for shape in the chip's GDS (`make own-block-in-chip`).

Open (each in `signoff/pending`):

- Top `rtl`: the check stops on the two ZRLE mode registers, which read a
  size bit that synthesis keeps as a constant; the random runs listed for
  them never finish a ZRLE tile.
- `clocks` at both levels: clock-pin slew over 150 ps at the typical corner
  on 2 partition pins (159.44 ps, a leaf net 750 um long) and 5 top pins
  (288.3 ps at `irq_reg`, the early-launch registers and three others).
- Top `routing`: the check counts the 41 signal pads' bond-pad terminals on
  TopMetal2 as nets above Metal5. This is listed as a fault of the command
  (`tool:`); the floorplan check stands in and finds no signal wire above
  Metal5.
- Top `antenna`: one net routed by the hold ECO breaks the Metal2 rule
  (ratio 311.52 against 200); the ECO stage needs an antenna round.
- Strict antenna deck: one top-level net at a ratio of 314.5 and 16 SRAM
  pins of the partition at 201.7 to 207.6, against 200.
- Supply pads: the kit states no current limit, so their currents are not
  judged.
- The port-level ZRLE interval (7,296 core cycles per tile with both ports
  at 100 MHz) is well above the encoder's capacity (5,062) and the video
  port's 4,833; the cause has not been analysed yet.
- Power and IR drop of the top were open in run r10, since its workload
  window still lay in a run that drove the port clocks faster than mode
  `func` signs off. The bench's `+port_rate` leaves that half out, and a
  run of the power and IR-drop checks alone on the same layout passes
  (63.4 mW, 1.39%).
- The top's `levels` check needs the partition's run to say PASS. The
  partition's run r09 said FAIL (its `clocks` miss, and the `rtl` pending
  row that the run showed to be no longer needed), and its repeat with the
  updated pending list says OPEN on `clocks`.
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
