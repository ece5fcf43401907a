#!/usr/bin/env python3
# ============================================================================
# tile_trace.py : per-tile slot and port report from a bench trace
# ============================================================================
"""Reads the trace that tb/rfbe_tile_trace.sv writes under +tile_trace=FILE and
explains each pass's interval between frame starts at the pins. With --run DIR
it first builds the bench with the trace bound in and runs the port-rate
workload. Exits 1 on a missing file, an unparsed line, a missing event or a
trace that disagrees with the chip's own counters."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FIELDS = ("slot", "fill_start", "fill_end", "blocked", "take", "analyzed", "last_read",
          "release", "out_wait", "stall", "encoder_last", "framer_done", "vi_held",
          "vi_late", "frame_start", "frame_end", "frame_bytes")
EVENTS = ("slot", "fill_start", "fill_end", "take", "analyzed", "last_read", "release",
          "encoder_last", "framer_done", "frame_start", "frame_end", "frame_bytes")

TILE = re.compile(r"^tile (\d+)" + "".join(rf" {name} (-?\d+)" for name in FIELDS) + "$")
PASS = re.compile(r"^pass (\d+) encoding +(hextile|zrle) core_ns ([\d.]+) vi_ns ([\d.]+) "
                  r"so_ns ([\d.]+) from (\d+) busy_cycles (\d+)$")
PASS_END = re.compile(r"^end pass (\d+) tiles (\d+)$")
TRACE_END = re.compile(r"^end trace passes (\d+)$")

TILE_PIXELS = 4096
PORT_RUN = ["+test=workload", "+port_rate"]

# The release follows the last slot read by 6 to 10 cycles of read latency and
# encoding decision, so only a longer gap is listed
RELEASE_SLACK = 16


class TraceError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def read_trace(path):
    if not path.is_file():
        raise TraceError(f"FAIL missing file {path}")
    passes = []
    current = None
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if finished:
            raise TraceError(f"{where}: line after the end of the trace")
        match = PASS.match(line)
        if match:
            if current is not None:
                raise TraceError(f"{where}: pass {match[1]} begins inside pass {current['number']}")
            current = {"number": int(match[1]), "encoding": match[2], "core_ns": float(match[3]),
                       "vi_ns": float(match[4]), "so_ns": float(match[5]), "from": int(match[6]),
                       "busy_cycles": int(match[7]), "tiles": []}
            continue
        match = TILE.match(line)
        if match:
            if current is None:
                raise TraceError(f"{where}: tile outside a pass")
            tile = {"tile": int(match[1])}
            tile.update({name: int(value) for name, value in zip(FIELDS, match.groups()[1:])})
            if tile["tile"] != len(current["tiles"]):
                raise TraceError(f"{where}: tile {tile['tile']}, expected {len(current['tiles'])}")
            current["tiles"].append(tile)
            continue
        match = PASS_END.match(line)
        if match:
            if current is None or int(match[1]) != current["number"]:
                raise TraceError(f"{where}: end of a pass that was not begun")
            if int(match[2]) != len(current["tiles"]):
                raise TraceError(f"{where}: pass {match[1]} ends with {match[2]} tiles, "
                                 f"{len(current['tiles'])} listed")
            passes.append(current)
            current = None
            continue
        match = TRACE_END.match(line)
        if match:
            if current is not None:
                raise TraceError(f"{where}: trace ends inside pass {current['number']}")
            if int(match[1]) != len(passes):
                raise TraceError(f"{where}: trace ends with {match[1]} passes, {len(passes)} read")
            finished = True
            continue
        raise TraceError(f"{where}: unparsed line '{line[:60]}'")
    if not finished:
        raise TraceError(f"{path}: no end line, the run did not finish")
    if not passes:
        raise TraceError(f"{path}: no pass")
    return passes


# ============================================================================
# Checks
# ============================================================================

def check_pass(trace_pass):
    """Returns the problems that make the pass unusable."""
    problems = []
    name = f"pass {trace_pass['number']}"
    tiles = trace_pass["tiles"]
    if len(tiles) < 2:
        problems.append(f"{name}: {len(tiles)} tiles, an interval needs two")
    for tile in tiles:
        label = f"{name} tile {tile['tile']}"
        missing = [event for event in EVENTS if tile[event] < 0]
        if missing:
            problems.append(f"{label}: no {', '.join(missing)}")
            continue
        order = ("fill_start", "fill_end", "take", "last_read", "release")
        for early, late in zip(order, order[1:]):
            if tile[late] < tile[early]:
                problems.append(f"{label}: {late} {tile[late]} before {early} {tile[early]}")
        if tile["frame_end"] < tile["frame_start"]:
            problems.append(f"{label}: frame ends before it starts")
    if problems:
        return problems

    held = sum(tile["release"] - tile["take"] for tile in tiles)
    if held != trace_pass["busy_cycles"]:
        problems.append(f"{name}: slots held {held} cycles, BUSY_CYCLES {trace_pass['busy_cycles']}")
    for early, late in zip(tiles, tiles[1:]):
        if late["frame_start"] <= early["frame_start"]:
            problems.append(f"{name} tile {late['tile']}: frame starts before tile {early['tile']}'s")
        if late["slot"] == early["slot"]:
            problems.append(f"{name} tile {late['tile']}: same slot as tile {early['tile']}")
    return problems


# ============================================================================
# Report
# ============================================================================

def analyse(trace_pass):
    tiles = trace_pass["tiles"]
    count = len(tiles)
    core_ns = trace_pass["core_ns"]
    port_cycles_per_byte = trace_pass["so_ns"] / core_ns
    for index, tile in enumerate(tiles):
        tile["fill"] = tile["fill_end"] - tile["fill_start"]
        tile["hold"] = tile["release"] - tile["take"]
        tile["analysis"] = tile["analyzed"] - tile["take"]
        tile["after_read"] = tile["release"] - tile["last_read"]
        tile["port_time"] = tile["frame_bytes"] * port_cycles_per_byte
        tile["wait_in_slot"] = tile["take"] - tile["fill_end"]
        tile["interval"] = tile["frame_start"] - tiles[index - 1]["frame_start"] if index else 0

        # Two slots: a tile's first pixel goes in once the tile before it is written and the
        # tile two before has left the slot
        tile["extra_wait"] = 0
        if index >= 2 and tile["blocked"] > 0:
            tile["extra_wait"] = tile["fill_start"] - (tiles[index - 2]["release"] + 1)
        taken = tile["fill_end"] + 1
        if index >= 1:
            taken = max(taken, tiles[index - 1]["release"] + 1)
        tile["extra_take"] = tile["take"] - taken

    span = tiles[-1]["frame_start"] - tiles[0]["frame_start"]
    intervals = count - 1
    fills = sum(tile["fill_start"] - tiles[index - 1]["fill_start"] - tile["blocked"]
                for index, tile in enumerate(tiles) if index)
    blocked = sum(tile["blocked"] for tile in tiles[1:])
    ends = ((tiles[-1]["frame_start"] - tiles[-1]["fill_start"])
            - (tiles[0]["frame_start"] - tiles[0]["fill_start"]))
    return {
        "interval": math.ceil(span / intervals),
        "interval_exact": span / intervals,
        "span": span,
        "intervals": intervals,
        "fill_share": fills / intervals,
        "blocked_share": blocked / intervals,
        "ends_share": ends / intervals,
        "blocked": blocked,
        "mean_hold": trace_pass["busy_cycles"] / count,
        # The tile writer stores one pixel a core cycle, which limits a faster video clock
        "video_tile": TILE_PIXELS * max(trace_pass["vi_ns"] / core_ns, 1.0),
        "port_cycles_per_byte": port_cycles_per_byte,
    }


def print_pass(trace_pass, figures):
    tiles = trace_pass["tiles"]
    print(f"pass {trace_pass['number']}: {trace_pass['encoding']}, {len(tiles)} tiles, "
          f"core {trace_pass['core_ns']:.3f} ns, video {trace_pass['vi_ns']:.3f} ns, "
          f"stream {trace_pass['so_ns']:.3f} ns")
    print()
    header = ("tile", "slot", "fill", "blocked", "vi_held", "take", "hold", "analysis",
              "after_read", "out_wait", "stall", "bytes", "port_time", "frame_start", "interval")
    print(" ".join(f"{name:>11}" for name in header))
    for tile in tiles:
        row = (tile["tile"], tile["slot"], tile["fill"], tile["blocked"], tile["vi_held"],
               tile["take"], tile["hold"], tile["analysis"], tile["after_read"], tile["out_wait"],
               tile["stall"], tile["frame_bytes"], round(tile["port_time"]), tile["frame_start"],
               tile["interval"])
        print(" ".join(f"{value:>11}" for value in row))
    print()

    video = figures["video_tile"]
    print(f"interval between frame starts     {figures['interval']:>9} core cycles per tile "
          f"({figures['span']} over {figures['intervals']})")
    print(f"  video transfer                  {figures['fill_share']:>9.0f}")
    print(f"  video port held for a slot      {figures['blocked_share']:>9.0f} "
          f"({figures['blocked']} cycles in all)")
    print(f"  first and last tile latency     {figures['ends_share']:>9.0f}")
    print(f"mean slot hold (BUSY_CYCLES)      {figures['mean_hold']:>9.0f} core cycles per tile")
    print(f"video port and tile writer limit  {video:>9.0f} core cycles per tile")
    print(f"stream port                       {figures['port_cycles_per_byte']:>9.3f} core cycles per byte")
    print()

    # Waits for a slot, with the tile that held it
    waits = [tile for tile in tiles if tile["blocked"] > 0]
    if waits:
        print("video port held for a slot:")
    for tile in waits:
        holder = tiles[tile["tile"] - 2] if tile["tile"] >= 2 else None
        line = f"  tile {tile['tile']:>3} waited {tile['blocked']:>6} cycles ({tile['vi_held']} video cycles)"
        if holder:
            downstream = holder["out_wait"]
            line += (f" for tile {holder['tile']}, held {holder['hold']} cycles: analysis "
                     f"{holder['analysis']}, output not taken {downstream}, output FIFO full "
                     f"{holder['stall']}, {holder['frame_bytes']} bytes at the port "
                     f"({holder['port_time']:.0f} cycles)")
        print(line)
    over = [tile for tile in tiles if tile["hold"] > video]
    excess = sum(tile["hold"] - video for tile in over)
    print(f"holds over the video port's {video:.0f} cycles: {len(over)} tiles, {excess:.0f} cycles "
          f"beyond it ({excess / figures['intervals']:.0f} per interval)")
    print()

    # Where the design waits beyond the two-slot rule
    late_release = [tile for tile in tiles if tile["after_read"] > RELEASE_SLACK]
    extra_fill = [tile for tile in tiles if tile["extra_wait"] > 0]
    extra_take = [tile for tile in tiles if tile["extra_take"] > 0]
    costly = 0
    for tile in late_release:
        index = tile["tile"]
        # The delay costs the video port only while a later tile waits for this slot
        if index + 2 < len(tiles) and tiles[index + 2]["blocked"] > 0:
            costly += min(tile["after_read"] - RELEASE_SLACK, tiles[index + 2]["blocked"])
    print(f"release more than {RELEASE_SLACK} cycles after the last slot read: {len(late_release)} tiles, "
          f"{sum(t['after_read'] - RELEASE_SLACK for t in late_release)} cycles beyond that, "
          f"{costly} of them while the video port waited for that slot")
    for tile in late_release:
        print(f"  tile {tile['tile']:>3}: released {tile['after_read']} cycles after its last read")
    print(f"fills started later than the release of their slot allows: {len(extra_fill)} tiles, "
          f"{sum(t['extra_wait'] for t in extra_fill)} cycles")
    print(f"tiles taken later than the slot and the encoder allow: {len(extra_take)} tiles, "
          f"{sum(t['extra_take'] for t in extra_take)} cycles")
    print()

    # The two-slot rule: a slot is refilled the cycle after its release, and a tile is
    # taken the cycle after it is written or after the tile before it is released
    failures = []
    name = f"pass {trace_pass['number']}"
    for tile in extra_fill:
        failures.append(f"{name} tile {tile['tile']}: first pixel {tile['extra_wait']} cycles after "
                        f"its slot was free")
    for tile in extra_take:
        failures.append(f"{name} tile {tile['tile']}: taken {tile['extra_take']} cycles after its "
                        f"slot and the encoder were free")
    return failures


# ============================================================================
# Bench build and run
# ============================================================================

STAND_INS = {
    "sg13g2_IOPadIn": "module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule",
    "sg13g2_IOPadOut16mA": "module sg13g2_IOPadOut16mA (output pad, input c2p); assign pad = c2p; endmodule",
    "sg13g2_IOPadVdd": "module sg13g2_IOPadVdd (); endmodule",
    "sg13g2_IOPadVss": "module sg13g2_IOPadVss (); endmodule",
    "sg13g2_IOPadIOVdd": "module sg13g2_IOPadIOVdd (); endmodule",
    "sg13g2_IOPadIOVss": "module sg13g2_IOPadIOVss (); endmodule",
    "sg13g2_mux2_1": "module sg13g2_mux2_1 (output X, input A0, input A1, input S); assign X = S ? A1 : A0; endmodule",
    "sg13g2_mux2_2": "module sg13g2_mux2_2 (output X, input A0, input A1, input S); assign X = S ? A1 : A0; endmodule",
}


def run_bench(build, threads):
    """Builds the bench as tb/run_bench.sh does, with the trace bound in, and runs the
    port-rate workload. Returns the trace's path."""
    design = json.loads(Path("design.json").read_text())
    dut = design["files"]
    bench = design["bench"]["files"]
    build.mkdir(parents=True, exist_ok=True)

    defined = "\n".join(Path(name).read_text() for name in ["tb/kit_cells.sv", *dut])
    stand_ins = [text for cell, text in STAND_INS.items()
                 if not re.search(rf"^ *module {cell}\b", defined, re.MULTILINE)]
    (build / "kit_stand_ins.sv").write_text("\n".join(stand_ins) + "\n")

    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--top-module", design["bench"]["top"],
               "-Mdir", str(build / "obj"), "-o", "rfbe_tb",
               "tb/kit_cells.sv", str(build / "kit_stand_ins.sv"), *dut, *bench,
               "tb/rfbe_tile_trace.sv"]
    with open(build / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise TraceError(f"FAIL the build failed, see {build / 'build.log'}")

    trace = build / "port_rate.trace"
    trace.unlink(missing_ok=True)
    period = design["clocks"][0]["period_ns"]
    command = [str(build / "obj" / "rfbe_tb"), *PORT_RUN, "+verilator+rand+reset+2",
               "+verilator+seed+7", f"+tile_trace={trace}", f"+period_ns={period}"]
    log_path = build / "port_rate.log"
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            raise TraceError(f"FAIL the bench timed out, see {log_path}")
    lines = [line for line in log_path.read_text().splitlines() if not line.startswith("- ")]
    if done.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        raise TraceError(f"FAIL the bench did not pass, see {log_path}")
    for line in lines:
        if line.startswith("FIGURE"):
            print(line)
    print(f"bench: {' '.join(command)}")
    print()
    return trace, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", nargs="?", type=Path, help="trace written under +tile_trace=FILE")
    parser.add_argument("--run", type=Path, metavar="DIR",
                        help="build the bench with the trace in DIR and run the port-rate workload")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if (args.trace is None) == (args.run is None):
        parser.error("give a trace or --run DIR")

    try:
        figures_printed = {}
        if args.run:
            build = args.run.resolve()
            os.chdir(Path(__file__).resolve().parent.parent)
            trace_path, lines = run_bench(build, args.threads)
            for line in lines:
                part = line.split()
                if len(part) == 3 and part[0] == "FIGURE":
                    figures_printed[part[1]] = int(part[2])
        else:
            trace_path = args.trace
        passes = read_trace(trace_path)
    except TraceError as error:
        print(error)
        print("tile_trace: FAIL")
        return 1

    failures = []
    for trace_pass in passes:
        problems = check_pass(trace_pass)
        if problems:
            failures.extend(problems)
            continue
        figures = analyse(trace_pass)
        failures.extend(print_pass(trace_pass, figures))
        printed = figures_printed.get(f"{trace_pass['encoding']}_port_cycles_per_tile")
        if printed is not None and trace_pass["vi_ns"] == 10.0 and abs(printed - figures["interval"]) > 1:
            failures.append(f"pass {trace_pass['number']}: interval {figures['interval']}, "
                            f"the bench printed {printed}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("tile_trace: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
