#!/usr/bin/env python3
# ============================================================================
# xprop_reset.py : four-state reset simulation of the placed netlists
# ============================================================================
"""Starts a level from all X, holds rst_n low with every clock running, and
fails if a control output is unknown at any time after rst_n is released.
Data outputs are reported only. Exits 1 on any failure."""

import argparse
import os
import re
import sys

from scan_shift import LEVELS, ROOT, TESTS, Failure, cell_models, netlists, port_include, run

RESET_CYCLES = 16
RUN_CYCLES = 300

# Bit names of the testbench's control and data vectors, most significant first
CONTROL = {
    "rfbe_chip": ["vi_ready", "so_valid", "so_clk_out", "irq", "spi_miso"],
    "rfbe_deflate": ["in_ready", "out_valid", "bist_running"] + [f"bist_fail[{i}]" for i in range(3, -1, -1)],
}
DATA = {
    "rfbe_chip": [("so_data", 8)],
    "rfbe_deflate": [("out_data", 32), ("out_count", 3), ("out_last", 1), ("out_new_stream", 1), ("scan_out", 4)],
}


# ---------------------------------------------------------------- checks
def read_trace(path, level):
    width = len(CONTROL[level])
    data_width = sum(size for _, size in DATA[level])
    samples = []
    if not os.path.exists(path):
        raise Failure(f"no trace {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if (len(fields) != 4 or not re.fullmatch(r"[0-9.]+", fields[0])
                    or len(fields[2]) != width or len(fields[3]) != data_width):
                raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
            samples.append((float(fields[0]), fields[1], fields[2].lower(), fields[3].lower()))
    return samples


def unknown(value):
    return value not in ("0", "1")


def reset_level(args, level):
    """Lines of one level; returns passed and failed control outputs"""
    tag = f"{level}_xprop" + (f"_{args.tag}" if args.tag else "")
    try:
        files = netlists(args, level, args.work)
        include = port_include(files[0], level, os.path.join(args.work, tag))
        sources = [os.path.join(TESTS, "xprop_tb.v"), os.path.join(TESTS, "sram_stubs.v"),
                   cell_models(args.work, two_state=False)] + files
        defines = ["-DSRAM_READ_VALUE=1'bx"]
        if level == "rfbe_chip":
            sources.append(os.path.join(TESTS, "pads.v"))
            defines.append("-DCHIP")
        binary = os.path.join(args.work, f"{tag}.vvp")
        run(["iverilog", "-g2005", "-s", "xprop_tb", "-I", include, "-o", binary] + defines + sources,
            os.path.join(args.work, f"{tag}_build.log"), 600)
        trace = os.path.join(args.work, f"{tag}.trace")
        run(["vvp", "-n", binary, f"+trace={trace}", f"+reset_cycles={RESET_CYCLES}", f"+run_cycles={RUN_CYCLES}"],
            os.path.join(args.work, f"{tag}_run.log"), 1200)
        samples = read_trace(trace, level)
        after = [sample for sample in samples if sample[1] == "1"]
        if len(after) < RUN_CYCLES * 8:
            raise Failure(f"{trace}: {len(after)} samples after reset, fewer than {RUN_CYCLES * 8}")
    except Failure as error:
        print(f"{level:<13} {'all':<16}  FAIL  {error}")
        return 0, len(CONTROL[level])

    release = after[0][0]
    during = [sample for sample in samples if sample[1] == "0" and sample[0] > release - 10]

    # ------------------------------------------------------------ control
    passed = failed = 0
    for index, name in enumerate(CONTROL[level]):
        before = any(unknown(sample[2][index]) for sample in during)
        times = [sample[0] for sample in after if unknown(sample[2][index])]
        good = not times
        passed += good
        failed += not good
        first = f"{times[0]:.1f}" if times else "-"
        print(f"{level:<13} {name:<16} {'control':<8} {'yes' if before else 'no':>9} {len(times):>8} {first:>9}  "
              f"{'PASS' if good else 'FAIL'}")

    # ------------------------------------------------------------ data, reported only
    offset = 0
    for name, size in DATA[level]:
        if level == "rfbe_chip":
            # so_data is looked at only while so_valid is low
            valid = CONTROL[level].index("so_valid")
            window = [sample for sample in after if sample[2][valid] == "0"]
        else:
            window = after
        times = [sample[0] for sample in window if any(unknown(bit) for bit in sample[3][offset:offset + size])]
        first = f"{times[0]:.1f}" if times else "-"
        print(f"{level:<13} {name:<16} {'data':<8} {'':>9} {len(times):>8} {first:>9}  reported")
        offset += size
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, help="one level only; both by default")
    parser.add_argument("--stage", default="3_place", help="database of build/<level> to read")
    parser.add_argument("--netlist", help="the level's netlist instead of one written from its database")
    parser.add_argument("--partition-netlist", help="partition netlist linked into the chip")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--tag", default="", help="suffix of the file names in the work folder")
    args = parser.parse_args()
    if args.netlist and not args.level:
        parser.error("--netlist needs --level")
    os.makedirs(args.work, exist_ok=True)

    print(f"XPROP: {args.stage} netlists, all X at start, rst_n low for {RESET_CYCLES} cycles of clk, "
          f"{RUN_CYCLES} cycles after, sampled every 1 ns")
    print(f"{'level':<13} {'output':<16} {'kind':<8} {'X in reset':>9} {'X after':>8} {'first ns':>9}  result")
    passed = failed = 0
    for level in [args.level] if args.level else LEVELS:
        level_passed, level_failed = reset_level(args, level)
        passed += level_passed
        failed += level_failed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
