# Paxton-RFBE

Paxton-RFBE is a Hextile and ZRLE remote-framebuffer encoder for KVM-over-IP
appliances in IHP SG13G2. It takes 64x64 tiles of RGB565 pixels from a video
capture device on a source-synchronous port and sends RFB rectangle payloads
to a network SoC on a byte-wide stream port, with the core at 118 MHz
(8.47 ns). It holds eight single-port SRAM macros, a pad ring of 41 signal
pads, a hardened deflate partition, memory BIST and four scan chains.

![Routed chip](runs/img/r07_rfbe_chip_routed.png)

The chip is specified in `doc/plan.rst` (Design Specification: units,
encodings, clocks, memories, scan, floorplan, power, capacity, RTL freeze)
and `doc/interface.rst` (Interface Specification: pins, frames, registers,
resets, BIST). `doc/design_review.rst` keeps the findings of the plan's
review, and `runs/` the record of each implementation run.

**The design is not signed off.** Both levels are routed, extracted, streamed
to GDS and put through a full run of the sign-off command. The partition
passes 27 of its 28 checks. The top's run r07 passed 20 checks and failed 6
by the time of this commit, with DRC, LVS and `levels` still running; every
miss is listed in `signoff/pending` with its figure. The RTL is frozen at commit 6d55aa1.

## Targets and results

Layout figures come from the sign-off command's full runs (run r06 for the
partition, r07 for the top; the layouts are built by `make signoff` from
commit fbe3e04). Timing is at the slow corner with maximum RC and the fast
corner with minimum RC, 5% OCV. Bench figures come from the sign-off
command's bench check on the same commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, every mode, both corners, partition | 0 slack | setup +0.169 ns, hold +0.046 ns | `signoff run`, r06 |
| Core clock and port clocks, every mode, both corners, top | 0 slack | setup +0.150 ns (clock gate enable), hold +0.022 ns; `vi_ready` output +0.367 ns | `signoff run`, r07 |
| Flat timing across the hierarchy | 0 slack | setup +0.214 ns; hold -0.043 ns at the fast corner (fails, pending) | `make own-flat-timing`, r07 |
| Hextile capacity, every tile | 4,096 cycles | worst tile 2,445; mean 1,356 | bench |
| ZRLE capacity at depth 4, desktop workload | 6,144 cycles per tile | 5,062 | bench |
| Port interval, Hextile and ZRLE (10 ns video and stream clocks) | stated, not limited | 5,709 and 7,296 core cycles per tile | bench |
| BIST, all eight macros | passes, names a stuck bit's macro | passes; 16 of 16 injected faults named, on the RTL and on both netlists of each level | bench, gatesim (r06, r07) |
| Static IR drop, partition | 1.0% | 0.044% (0.52 mV) at 25.3 mW | `signoff run`, r06 |
| Static IR drop, top, fed at the supply pads | 2.0% | not yet measured (run r07 still running) | `signoff run`, r07 |
| Flat utilization | about 53% | 55.8% (2.856 of 5.116 mm2) | `make own-utilization`, r07 |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.85% and 99.53% | `signoff run` coverage |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 and 19 of 20, top 29 of 30 and 16 of 20 | `signoff run` mutants |
| Scan chains: four, within 5%, shift simulation | every bit through | 8 of 8 chains pass on the routed netlists (3,820 to 3,822 top, 941 to 942 partition) | `make scan-shift SCAN_STAGE=final` |
| Cells, partition and top | 22,000 and 48,000 planned | 21,068 and 31,625 logic cells | `signoff run` size (partition), `flow/cell_count.py` (top) |

## What is closed and what is open

Closed:

- Specification, review table and reference model (74 tests; every stream
  decoded by Python's zlib).
- RTL of every unit, frozen at 6d55aa1; unit benches (plumbing 21 runs,
  encoder 33, deflate 8).
- Chip bench: eight runs pass (`workload`, `hextile_stress`, `bist`,
  `bist_fault`, `resets`, `backpressure`, `errors`, `restart_history`).
  Coverage and mutant checks pass at both levels.
- Both levels routed on Metal1 to Metal5 with antenna repair (101 diodes at
  the partition's edge) and fill cells without decaps, extracted, and
  streamed to GDS. The chip's GDS holds the kit's seal ring, metal fill and
  the partition's GDS.
- Partition: every check of the sign-off command passes except `rtl`,
  including slack in every mode and corner, electrical, power, IR drop, DRC
  and LVS.
- Top: slack in every mode at the slow, typical and fast corners, electrical,
  placement, grid, structure, crossings, constraints, antenna, gate-level
  simulation of every bench run on both netlists (`bist_fault` included),
  coverage and mutants pass in run r07, and LVS in run r06. The own checks pass: scan shift
  through all eight chains and the four-state reset simulation on the routed
  netlists of both levels, flat utilization, the floorplan check of both
  routed levels (no signal wire above Metal5) and the partition's current
  densities (worst 14.7% of the Metal1 limit).

Open (each in `signoff/pending`):

- `rtl` at both levels: many register next states are not shown equal to
  the RTL, while the final netlists equal the synthesized ones and the
  benches pass on both netlists; the cause is not yet explained.
- Top `equiv`: the partition's `scan_in` pins, rewired by scan stitching,
  differ from the synthesized netlist.
- Top `clocks`: 21 clock pins over the 150 ps slew limit at the typical
  corner, worst 377.93 ps at a scan lockup latch.
- Top `routing`: the check counts the 41 signal pads' bond-pad terminals on
  TopMetal2 as nets above Metal5. This is listed as a fault of the command
  (`tool:`); the floorplan check stands in and finds no signal wire above
  Metal5.
- Top `drc`: Metal2 to Metal5 density of the filled chip (Metal2 19.8%
  against 35%).
- Flat timing: hold -0.043 ns at the fast corner on the partition's reset
  input, 32 ps worse than the partition's timing view gives the top.
- Strict antenna deck: three nets inside the partition at ratios of about
  230, 256 and 200.06 against 200.
- Supply pads: the kit states no current limit, so their currents are not
  judged.
- The port-level ZRLE interval (7,296 core cycles per tile with both ports
  at 100 MHz) is well above the encoder's capacity (5,062) and the video
  port's 4,833; the cause has not been analysed yet.
- Top `power` and `ir` in run r07: the workload drove the video and stream
  clocks faster than mode `func` signs off; the configuration now takes
  power over the workload's half at port rate. A run of the power and IR-drop checks with that window was under way at this commit.
- Run r07's DRC, LVS and `levels` checks had not ended at this commit; the
  DRC parts that had ended show the density and minimum-area markers listed
  under `drc` in `signoff/pending`.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off
tool), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command (about 15 minutes on this machine): model and unit tests, the own scripts' and GDS writer's tests, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both levels, the flow through global placement of the partition with its checks, and `signoff run --early` at both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command in full at each, and the own checks (scan shift, four-state reset, flat timing, current density, utilization, floorplan, strict antenna); takes about two hours |
| `make flow-final-LEVEL`, `make gds-LEVEL` | One level to its routed database, netlist, DEF and SPEF, or to GDS |
| `make flow-abstract` | The partition's LEF and one Liberty view per corner, each from a session with that corner alone |
| `make own-flat-timing`, `make own-current-density`, `make own-utilization` | The own checks on the built levels |
| `make cases` | Regenerates the workload and bench vectors from the model |
| `make model-test` | The model's unit tests |
| `make bench` | The chip testbench, every run |
| `make scan-shift`, `make xprop` | The scan shift simulation and the four-state reset simulation (`SCAN_STAGE=final` for the routed netlists) |
