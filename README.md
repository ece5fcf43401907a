# Paxton-RFBE

Paxton-RFBE is a Hextile and ZRLE remote-framebuffer encoder for KVM-over-IP
appliances in IHP SG13G2. It takes 64x64 tiles of RGB565 pixels from a video
capture device on a source-synchronous port and sends RFB rectangle payloads
to a network SoC on a byte-wide stream port, with the core at 118 MHz
(8.47 ns). It holds eight single-port SRAM macros, a pad ring of 41 signal
pads, a hardened deflate partition, memory BIST and four scan chains.

![Chip after the clock tree](runs/img/r03_rfbe_chip_cts.png)

The chip is specified in `doc/plan.rst` (Design Specification: units,
encodings, clocks, memories, scan, floorplan, power, capacity) and
`doc/interface.rst` (Interface Specification: pins, frames, registers, resets,
BIST). `doc/design_review.rst` keeps the findings of the plan's review, and
`runs/` the record of each implementation run.

The design is not signed off. It has been placed and given clock trees at
both levels; routing, GDS and the full sign-off run have not been made.

## Targets and results

Figures before routing rest on placement parasitics and are estimates.
Bench figures come from `bash tb/run_bench.sh` and the sign-off command's
bench check on commit 1e26544 or later (the RTL has not changed since).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hextile capacity, every tile | 4,096 cycles | worst tile 2,445; mean 1,356 on the workload, 2,027 on the stress tiles | bench, 1e26544 |
| ZRLE capacity at depth 4, desktop workload | 6,144 cycles per tile | 5,062 | bench, 1e26544 |
| Port interval, Hextile and ZRLE (10 ns video and stream clocks) | stated, not limited | 5,709 and 7,296 core cycles per tile | bench, 1e26544 |
| BIST, all eight macros | passes, names a stuck bit's macro | passes; 16 of 16 injected faults named | bench, 1e26544 |
| Core clock, slow corner, placed WNS, partition | no worse than -0.42 ns | +0.385 ns (`func`, `bist`) | r02, 94f6733 |
| Core clock, slow corner, placed WNS, top | no worse than -0.42 ns | `core_clk` +1.115 ns, `vi_clk` +0.373 ns; stream outputs -4.395 ns with ideal clocks only | r02, 94f6733 |
| After the clock tree, slow corner WNS, `func` and `bist` | 0 at sign-off | partition +0.210 ns (r02, 94f6733); top +0.086 ns | r03, 9e51743 |
| After the clock tree, slow corner WNS, `shift` | 0 at sign-off | partition +10.236 ns (r02); top +2.625 ns | r03, 9e51743 |
| Hold after the clock tree, fast corner | 0 at sign-off | partition +0.051 ns (r02), top +0.050 ns | r03, 9e51743 |
| Stream outputs within 1.5 ns of `so_clk_out` | +-1.5 ns | +0.315 / +0.201 ns slack (slow) | r03, 9e51743 |
| Flat utilization | about 53% | 50.9% placed, 54.8% after the clock tree | r02, 94f6733 |
| Scan chains: four, within 5%, shift simulation | every bit through | 8 of 8 chains pass (3,820 to 3,822 top, 941 to 942 partition) | `make scan-shift SCAN_STAGE=4_cts`, 9e51743 |
| Cells (logic, no buffers or ties) | about 31,000 estimated; 48,000 top and 22,000 partition planned | top 31,625, partition 21,076 | synthesis, 94f6733 |

## What is closed and what is open

Closed:

- Specification, review table and reference model (74 tests; every stream
  decoded by Python's zlib).
- RTL of every unit; unit benches (plumbing 21 runs, encoder 33, deflate 8).
- Chip bench: all seven runs pass (`workload`, `hextile_stress`, `bist`,
  `bist_fault`, `resets`, `backpressure`, `errors`), about 11 s together. The
  sign-off command's `lock`, `design`, `bench` and `mutants` checks pass at
  the top.
- Constraints for modes `func`, `shift` and `bist` at both levels; the early
  sign-off run passes both levels.
- Floorplan, pad ring, power grid, scan chains, placement and clock trees at
  both levels; `make flow-check` holds them to the floorplan and scan
  targets.
- Four-state reset simulation: no unknown control output after reset at
  either level. Scan shift simulation: all eight chains pass after the clock
  tree.
- Timing after the clock trees meets at the slow and fast corners in every
  mode at both levels (estimates from placement parasitics, run r03).

Open:

- The partition's mutant check caught 25 of 30 drawn mutants, one short of
  its bar, in the last full draw (listed in `signoff/pending` if still so).
- Routing, extraction, GDS with seal ring and fill, the full sign-off run in
  every mode at both corners, flat timing across the hierarchy, IR drop and
  the current-density check, coverage and RTL freeze. All timing figures
  above rest on placement parasitics.
- The port-level ZRLE interval (7,296 core cycles per tile with both ports
  at 100 MHz) is well above the encoder's capacity (5,062) and the video
  port's 4,833; the cause has not been analysed yet.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off
tool), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command (about 13 minutes on this machine): model and unit tests, the sign-off command's `lock`, `design`, `bench` and `mutants` checks at both levels, the flow through global placement of the partition with its checks, and `signoff run --early` at both levels |
| `make cases` | Regenerates the workload and bench vectors from the model |
| `make model-test` | The model's unit tests |
| `make bench` | The chip testbench, every run |
| `make flow` | Synthesis, floorplan, placement and clock trees of both levels |
| `make flow-check` | Holds the placed levels to the floorplan and scan targets |
| `make scan-shift`, `make xprop` | The scan shift simulation and the four-state reset simulation on the placed netlists |
