# Paxton-RFBE

Paxton-RFBE is a Hextile and ZRLE remote-framebuffer encoder for KVM-over-IP
appliances in IHP SG13G2. It takes 64x64 tiles of RGB565 pixels from a video
capture device on a source-synchronous port and sends RFB rectangle payloads
to a network SoC on a byte-wide stream port, with the core at 118 MHz
(8.47 ns). It holds eight single-port SRAM macros, a pad ring of 41 signal
pads, a hardened deflate partition, memory BIST and four scan chains.

![Placed chip](runs/img/r01_rfbe_chip_placed.png)

The chip is specified in `doc/plan.rst` (Design Specification: units,
encodings, clocks, memories, scan, floorplan, power, capacity) and
`doc/interface.rst` (Interface Specification: pins, frames, registers, resets,
BIST). `doc/design_review.rst` keeps the findings of the plan's review.

## Targets and results

The figures below come from the runs named beside them. Figures before
routing rest on placement parasitics and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, placed WNS (`func`, `bist`) | no worse than -0.42 ns | partition +0.191 ns; top `core_clk` +0.105 ns, stream outputs -4.478 ns (ideal forwarded clock) | r01, d9adba5 |
| Hextile capacity, worst tile | 4,096 cycles | 2,445 (bench `hextile_stress`) | bench, working tree after 704268d |
| ZRLE capacity at depth 4, desktop workload | 6,144 cycles per tile | not yet measured at the chip (bench run fails, see below); deflate unit bench 4,016 | unit bench, d9adba5 |
| Flat utilization | about 53% | 73.6% on the first outline; outline re-derived | r01, d9adba5 |
| Cells, both levels | about 31,000 (estimate) | 56,725 logic cells at 16 palette entries | r01, d9adba5 |

## What is closed and what is open

Closed: specification, reference model (74 tests), RTL of every unit, unit
benches (plumbing 21, encoder 33, deflate 5 runs), the chip bench's runs
`hextile_stress`, `bist_fault`, `resets`, `errors`, constraints by mode and
level, placement of both levels.

Open (each listed in `signoff/pending` where the sign-off command checks it):
the bench runs `workload`, `bist` and `backpressure` fail on ZRLE output;
clock tree, routing, GDS and the full sign-off run have not been made.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off
tool), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command: model and unit tests, sign-off `lock,design,bench` at both levels, the flow through global placement of the partition with its checks, and `signoff run --early` at both levels |
| `make cases` | Regenerates the workload and bench vectors from the model |
| `make model-test` | The model's unit tests |
| `make bench` | The chip testbench, every run |
| `make flow` | Synthesis, floorplan and placement of both levels |
| `make flow-check` | Holds the placed levels to the floorplan and scan targets |
