#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of the placed netlists
# ============================================================================
"""Shifts a 0101 and then a 0011 pattern through the four scan chains of a
level and checks that every bit leaves its chain unchanged after exactly the
length listed in the level's scan_chains.txt. Exits 1 on any failure."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(ROOT, "tests", "scan")
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
LEVELS = ["rfbe_deflate", "rfbe_chip"]
CHAINS = 4
MARGIN = 16


# ---------------------------------------------------------------- helpers
class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT, env=env)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}\n  " + "\n  ".join(tail))


def write_netlist(level, stage, work):
    database = os.path.join(ROOT, "build", level, f"{stage}.odb")
    if not os.path.exists(database):
        raise Failure(f"no database {database}")
    netlist = os.path.join(work, f"{level}_{stage}.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(TESTS, "write_netlist.tcl")],
        os.path.join(work, f"{level}_{stage}_netlist.log"), 300,
        dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist))
    if not os.path.exists(netlist):
        raise Failure(f"no netlist written from {database}")
    return netlist


def cell_models(work, two_state):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    models = os.path.join(work, "cells_two_state.v" if two_state else "cells_four_state.v")
    command = [sys.executable, os.path.join(TESTS, "cell_models.py"), os.path.join(pdk, LIBERTY), models]
    run(command + (["--two-state"] if two_state else []), models + ".log", 120)
    return models


def netlists(args, level, work):
    """Own netlist of the level, and for the chip the partition's beside it"""
    own = args.netlist or write_netlist(level, args.stage, work)
    files = [own]
    if level == "rfbe_chip":
        files.append(args.partition_netlist or write_netlist("rfbe_deflate", args.stage, work))
    for path in files:
        if not os.path.exists(path):
            raise Failure(f"no netlist {path}")
    return files


def read_lengths(path):
    lengths = {}
    if not os.path.exists(path):
        raise Failure(f"no chain list {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("lockups") or not line.strip():
                continue
            match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)\s", line)
            if not match:
                raise Failure(f"{path}: line not understood: {line.strip()}")
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure(f"{path}: chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[k] for k in range(CHAINS)]


# ---------------------------------------------------------------- ports
def port_list(netlist, top):
    """Connections of every port bit of the netlist's top module by name"""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);" % top, text, re.S | re.M)
    if not match:
        raise Failure(f"{netlist}: no module {top}")
    lines = []
    for port in match.group(1).split(","):
        name = port.strip()
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            lines.append(f"    .{name} ({bit.group(1)}[{bit.group(2)}])")
        elif re.fullmatch(r"\w+", name):
            lines.append(f"    .{name} ({name})")
        else:
            raise Failure(f"{netlist}: port {name} not understood")
    return ",\n".join(lines) + "\n"


def port_include(netlist, top, folder):
    """Folder holding ports.vh, the port connections of the testbench"""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "ports.vh"), "w") as handle:
        handle.write(port_list(netlist, top))
    return folder


# ---------------------------------------------------------------- stimulus
# Each chain starts its patterns at its own phase, so that a bit carried
# into another chain is seen as changed
def pattern_bit(cycle, span, chain):
    if cycle < span:
        return (cycle + chain) % 2
    return ((cycle - span + chain) // 2) % 2


def write_stimulus(path, cycles, span):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern_bit(cycle, span, k)) for k in reversed(range(CHAINS))) + "\n")


# ---------------------------------------------------------------- simulation
def simulate(args, level, work, files, cycles, stimulus):
    sources = [os.path.join(TESTS, "shift_tb.v"), os.path.join(TESTS, "sram_stubs.v")] + files
    defines = []
    if level == "rfbe_chip":
        sources.append(os.path.join(TESTS, "pads.v"))
        defines.append("-DCHIP")
    tag = f"{level}_{args.simulator}" + (f"_{args.tag}" if args.tag else "")
    include = port_include(files[0], level, os.path.join(work, tag))
    plus = [f"+stimulus={stimulus}", f"+cycles={cycles}"]

    if args.simulator == "icarus":
        sources.append(cell_models(work, two_state=False))
        binary = os.path.join(work, f"{tag}.vvp")
        run(["iverilog", "-g2005", "-s", "shift_tb", "-I", include, "-o", binary] + defines + sources,
            os.path.join(work, f"{tag}_build.log"), 600)
        trace = os.path.join(work, f"{tag}.trace")
        run(["vvp", "-n", binary, f"+trace={trace}"] + plus, os.path.join(work, f"{tag}_run.log"), 3600)
        return read_trace(trace)

    # Verilator has two states only, so the chains start once from all zeros
    # and once from all ones. A bit that differs between the two runs depends
    # on the unknown start and is counted as X.
    sources.append(cell_models(work, two_state=True))
    build = os.path.join(work, f"{tag}_obj")
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
         f"-I{include}", "-Mdir", build, "-o", "shift_sim"] + defines + sources,
        os.path.join(work, f"{tag}_build.log"), 1800)
    traces = []
    for start in (0, 1):
        trace = os.path.join(work, f"{tag}_start{start}.trace")
        run([os.path.join(build, "shift_sim"), f"+trace={trace}", f"+verilator+rand+reset+{start}"] + plus,
            os.path.join(work, f"{tag}_run{start}.log"), 600)
        traces.append(read_trace(trace))
    return [[a if a == b else "x" for a, b in zip(first, second)] for first, second in zip(*traces)]


def read_trace(path):
    """Per chain, the list of bits seen at its end, one per cycle"""
    columns = [[] for _ in range(CHAINS)]
    if not os.path.exists(path):
        raise Failure(f"no trace {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            word = line.strip().lower()
            if not re.fullmatch(r"[01xz]{%d}" % CHAINS, word):
                raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
            for k in range(CHAINS):
                columns[k].append(word[CHAINS - 1 - k].replace("z", "x"))
    return columns


# ---------------------------------------------------------------- checks
def check_chain(bits, span, chain):
    known = [i for i, bit in enumerate(bits) if bit != "x"]
    if not known:
        return None, 0, 0, 0
    measured = known[0]
    unknown = sum(1 for bit in bits[measured:] if bit == "x")
    wrong = sum(1 for cycle in range(measured, len(bits))
                if bits[cycle] != "x" and int(bits[cycle]) != pattern_bit(cycle - measured, span, chain))
    return measured, unknown, wrong, len(bits) - measured


def shift_level(args, level):
    """Per-chain lines of one level; returns passed and failed chains"""
    try:
        lengths = read_lengths(args.chains or os.path.join(ROOT, "build", level, "scan_chains.txt"))
        span = max(lengths) + MARGIN
        cycles = 2 * span + max(lengths) + MARGIN
        stimulus = os.path.join(args.work, f"{level}_stimulus.mem")
        write_stimulus(stimulus, cycles, span)
        columns = simulate(args, level, args.work, netlists(args, level, args.work), cycles, stimulus)
        if any(len(column) != cycles + 1 for column in columns):
            raise Failure(f"trace holds {len(columns[0])} cycles, not {cycles + 1}")
    except Failure as error:
        print(f"{level:<13} {'all':>5}  FAIL  {error}")
        return 0, CHAINS

    passed = failed = 0
    for k in range(CHAINS):
        measured, unknown, wrong, checked = check_chain(columns[k], span, k)
        good = measured == lengths[k] and unknown == 0 and wrong == 0 and checked >= 2 * span
        passed += good
        failed += not good
        shown = "none" if measured is None else measured
        print(f"{level:<13} {k:>5} {lengths[k]:>7} {shown:>8} {checked:>8} {unknown:>8} {wrong:>8}  "
              f"{'PASS' if good else 'FAIL'}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, help="one level only; both by default")
    parser.add_argument("--stage", default="3_place", help="database of build/<level> to read")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"],
                        help="icarus is four-state but took 15 to 20 minutes on the chip, against 80 s")
    parser.add_argument("--netlist", help="the level's netlist instead of one written from its database")
    parser.add_argument("--partition-netlist", help="partition netlist linked into the chip")
    parser.add_argument("--chains", help="chain list instead of build/<level>/scan_chains.txt")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--tag", default="", help="suffix of the file names in the work folder")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if (args.netlist or args.chains) and not args.level:
        parser.error("--netlist and --chains need --level")
    os.makedirs(args.work, exist_ok=True)

    print(f"SCAN: {args.stage} netlists, {args.simulator}, 40 ns shift clock")
    print(f"{'level':<13} {'chain':>5} {'listed':>7} {'measured':>8} {'checked':>8} {'unknown':>8} {'changed':>8}  result")
    passed = failed = 0
    for level in [args.level] if args.level else LEVELS:
        level_passed, level_failed = shift_level(args, level)
        passed += level_passed
        failed += level_failed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
