#!/usr/bin/env python3
# ============================================================================
# hextile_cycles.py : cycle model of the Hextile encoder schedule
# ============================================================================
"""Steps the Hextile schedule of rfbe_encoder one core cycle at a time, with
every tile waiting at hand-off and the stream port always ready, and prints
the cycles from hand-off to slot release of every tile."""

import argparse
import collections
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.rfbe import background_of, palette_of, subrectangles   # noqa: E402
from model.rfbe.hexfile import read_hex                             # noqa: E402
from model.rfbe.hextile import hextile_limit, subtile_pixels        # noqa: E402

WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload", "pixels.hex")

# ---------------------------------------------------------------- schedule constants
TILE_BUDGET   = 4096
SUBTILES      = 16
GROUPS        = 64      # row words of four pixels in a subtile
MAX_SUBRECTS  = 128
CAM_STAGE     = 3       # a read issued in cycle t meets the CAM in t + 3
OVERFLOW_SEEN = 4       # and its overflow flag reaches the reader in t + 4
SCAN_START    = 2       # the background scan begins two cycles after the last CAM cycle
FIFO_LATENCY  = 5       # an emitter read issued in t can be popped from t + 5
FIFO_DEPTH    = 6

RAW, SOLID, TWO, COLOURED = "raw", "solid", "two", "coloured"


# ---------------------------------------------------------------- one subtile
class Subtile:
    """Figures of one subtile that set its cycle counts."""

    def __init__(self, block, limit, index):
        self.index = index
        self.last = index == SUBTILES - 1
        palette = palette_of(block)
        self.colours = len(palette)
        self.background = None
        self.foreground = None
        self.count = 0
        self.run_cycles = 0

        # First group whose CAM cycle takes the palette past the limit
        self.overflow_group = None
        seen = set()
        for group in range(GROUPS):
            seen.update(block[4 * group:4 * group + 4])
            if len(seen) > limit:
                self.overflow_group = group
                break

        if self.overflow_group is not None:
            self.kind = RAW
            return
        self.background = background_of(block, palette)
        if self.colours == 1:
            self.kind = SOLID
            return

        if self.colours == 2:
            self.kind = TWO
            self.foreground = palette[1] if palette[0] == self.background else palette[0]
            rectangles = subrectangles(block, self.background)
        else:
            self.kind = COLOURED
            rectangles = subrectangles(block, self.background, MAX_SUBRECTS)
        self.count = len(rectangles)

        # A row with s starts takes s + 1 cycles and an empty row two
        starts = collections.Counter(y for _, y, _, _, _ in rectangles)
        if self.kind == COLOURED and self.count == MAX_SUBRECTS:
            cut_row = rectangles[-1][1]
            self.run_cycles = sum(starts[row] + 1 if starts[row] else 2 for row in range(cut_row))
            self.run_cycles += starts[cut_row]
            self.kind = RAW
        else:
            self.run_cycles = sum(starts[row] + 1 if starts[row] else 2 for row in range(16))

    def scan_cycles(self):
        """Counts are compared one entry a cycle."""
        if self.overflow_group is not None:
            return 1
        return self.colours

    def header_length(self, last_background, last_foreground):
        """Header bytes, given the last colours sent in the tile (None if invalid)."""
        if self.kind == RAW:
            return 1
        size = 1
        if last_background is None or self.background != last_background:
            size += 2
        if self.kind == TWO:
            size += 1
            if last_foreground is None or self.foreground != last_foreground:
                size += 2
        elif self.kind == COLOURED:
            size += 1
        return size


def plan_tile(pixels, palette_entries):
    limit = hextile_limit(palette_entries)
    return [Subtile(subtile_pixels(pixels, index % 4, index // 4), limit, index)
            for index in range(SUBTILES)]


# ---------------------------------------------------------------- schedule
IDLE, DONE = "idle", "done"   # a merge is DONE from merge_done_at
LOOKUP_B, LOOKUP_F, HEAD, TAIL, LIST, RAW_BEATS = "lookup_b", "lookup_f", "head", "tail", "list", "raw"


class Schedule:
    """Registers of the schedule; each cycle computes the next values from the present ones."""

    def __init__(self, tiles, palette_entries=16, fifo_depth=FIFO_DEPTH):
        self.plans = [plan_tile(pixels, palette_entries) for pixels in tiles]
        self.fifo_depth = fifo_depth

    def run(self):
        tiles = len(self.plans)
        take = [None] * tiles
        release = [None] * tiles
        last_beat = [None] * tiles

        held = None
        next_tile = 0
        release_pulse = False
        raw_owed = 0
        last_decided = False

        # Analyzer reader and colour analysis
        reading = None          # subtile being read
        issued = 0
        overflow_issue = None
        read_from = 0
        handoff = None          # (subtile, cycle from which its background is known)
        complete = False

        # Merger
        merge_state = IDLE
        merge_subtile = None
        merge_done_at = 0
        merge_tile = None

        # Emitter and the reader of raw subtiles
        emit_state = IDLE
        emit_subtile = None
        emit_tile = None
        emit_count = 0
        raw_phase = False
        groups_left = 0
        raw_start = False
        raw_reads = 0
        inflight = []
        fifo = []
        last_background = None
        last_foreground = None
        background_known = False
        foreground_known = False

        cycle = 0
        while next_tile < tiles or held is not None or merge_state != IDLE or emit_state != IDLE:
            cycle += 1
            if cycle > 100 * TILE_BUDGET * tiles:
                raise RuntimeError("schedule does not finish")

            # ---------------------------------------------------- decisions
            take_now = held is None and next_tile < tiles
            credit = len(inflight) + len(fifo) < self.fifo_depth
            emit_issue = raw_reads > 0 and credit
            stop = (reading is not None and cycle >= read_from and overflow_issue is not None
                    and cycle >= overflow_issue + OVERFLOW_SEEN)
            active = reading is not None and cycle >= read_from
            analyze_issue = active and not stop and not emit_issue
            analyze_token = stop and not emit_issue

            merge_finished = merge_state == DONE and cycle >= merge_done_at
            hand = merge_finished and emit_state == IDLE
            merge_ready = merge_state == IDLE or hand
            merge_take = handoff is not None and cycle >= handoff[1] and merge_ready

            # Emitter beat, the stream always ready
            emit_next = emit_state
            popped = False
            if emit_state == LOOKUP_B:
                emit_next = LOOKUP_F
            elif emit_state == LOOKUP_F:
                emit_next = HEAD
            elif emit_state == HEAD:
                subtile = emit_subtile
                length = subtile.header_length(last_background if background_known and subtile.index else None,
                                               last_foreground if foreground_known and subtile.index else None)
                if subtile.kind != RAW:
                    last_background = subtile.background
                background_known = subtile.kind != RAW
                if subtile.kind == TWO:
                    last_foreground = subtile.foreground
                foreground_known = (subtile.kind == TWO
                                    or (subtile.kind == SOLID and subtile.index != 0 and foreground_known))
                if length > 4:
                    emit_next = TAIL
                elif subtile.kind == RAW:
                    emit_next = RAW_BEATS
                elif subtile.kind in (TWO, COLOURED):
                    emit_next = LIST
                else:
                    emit_next = IDLE
                    if subtile.last:
                        last_beat[emit_tile] = cycle
            elif emit_state == TAIL:
                emit_next = LIST
            elif emit_state == LIST:
                emit_count -= 1
                if emit_count == 0:
                    emit_next = IDLE
                    if emit_subtile.last:
                        last_beat[emit_tile] = cycle
            elif emit_state == RAW_BEATS:
                if fifo and fifo[0] <= cycle:
                    if raw_phase:
                        popped = True
                        groups_left -= 1
                        if groups_left == 0:
                            emit_next = IDLE
                            if emit_subtile.last:
                                last_beat[emit_tile] = cycle
                    raw_phase = not raw_phase

            release_now = (held is not None and not release_pulse and raw_reads == 0 and not inflight
                           and complete and last_decided and raw_owed == 0)

            # ---------------------------------------------------- registers
            if release_pulse:
                release[held] = cycle
                held = None
                last_decided = False
            release_pulse = release_now

            # Group FIFO: pushed at the end of t + 4, popped by the emitter
            if popped:
                fifo.pop(0)
            fifo.extend(ready for ready in inflight if ready == cycle + 1)
            inflight = [ready for ready in inflight if ready > cycle + 1]
            if emit_issue:
                raw_reads -= 1
                inflight.append(cycle + FIFO_LATENCY)
            if raw_start:
                raw_reads = GROUPS
                raw_owed -= 1
            raw_start = False

            # Analyzer
            if analyze_issue:
                if issued == reading.overflow_group:
                    overflow_issue = cycle
                issued += 1
                if issued == GROUPS:
                    handoff = (reading, cycle + CAM_STAGE + SCAN_START + reading.scan_cycles())
                    reading = None
            elif analyze_token:
                handoff = (reading, cycle + CAM_STAGE + SCAN_START + reading.scan_cycles())
                reading = None

            # Merger results
            if merge_state == DONE and cycle == merge_done_at:
                if merge_subtile.kind == RAW and merge_subtile.overflow_group is None:
                    raw_owed += 1
                if merge_subtile.last:
                    last_decided = True

            # Merger to emitter
            emit_state = emit_next
            if hand:
                emit_state = LOOKUP_B
                emit_subtile = merge_subtile
                emit_tile = merge_tile
                emit_count = merge_subtile.count
                raw_phase = False
                groups_left = GROUPS
                raw_start = merge_subtile.kind == RAW
                merge_state = IDLE

            # Analysis to merger
            if merge_take:
                subtile = handoff[0]
                merge_state = DONE
                merge_subtile = subtile
                merge_tile = held
                merge_done_at = cycle + 1 + subtile.run_cycles
                if subtile.overflow_group is not None:
                    raw_owed += 1
                handoff = None
                if subtile.last:
                    complete = True
                else:
                    reading = self.plans[held][subtile.index + 1]
                    issued = 0
                    overflow_issue = None
                    read_from = cycle + 1

            # Hand-off
            if take_now:
                take[next_tile] = cycle
                held = next_tile
                next_tile += 1
                complete = False
                reading = self.plans[held][0]
                issued = 0
                overflow_issue = None
                read_from = cycle + 1

        return [(take[n], release[n], last_beat[n]) for n in range(tiles)]


# ---------------------------------------------------------------- tiles
def workload_tiles(path=WORKLOAD):
    values = read_hex(path, 4)
    return [values[start:start + 4096] for start in range(0, len(values), 4096)]


def stress_tile(kind):
    """Every subtile holds the same pattern, in subtile coordinates."""
    pattern = {
        "colour_x_4y_mod16": lambda x, y: (x + 4 * y) % 16,
        "colour_x_y_mod3":   lambda x, y: (x + y) % 3,
        "checkerboard":      lambda x, y: (x + y) % 2,
    }[kind]
    return [0x1082 + 0x0841 * pattern(x % 16, y % 16) for y in range(64) for x in range(64)]


STRESS = ("colour_x_4y_mod16", "colour_x_y_mod3", "checkerboard")


# ---------------------------------------------------------------- report
def report(name, tiles, palette_entries):
    results = Schedule(tiles, palette_entries).run()
    cycles = [release - take for take, release, _ in results]
    drained = [last - take for take, _, last in results]
    print(f"{name}: {len(tiles)} tiles, palette entries {palette_entries}")
    print(f"  hand-off to release   mean {sum(cycles) / len(cycles):7.1f}  max {max(cycles):5d}")
    print(f"  hand-off to last beat mean {sum(drained) / len(drained):7.1f}  max {max(drained):5d}")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--palette-entries", type=int, default=16)
    parser.add_argument("--pixels", help="hex file of tiles to step instead of the workload and stress tiles")
    parser.add_argument("--per-tile", action="store_true")
    args = parser.parse_args()

    if args.pixels:
        runs = [(os.path.basename(args.pixels), workload_tiles(args.pixels))]
    else:
        runs = [("workload", workload_tiles())]
        # Three tiles in a row, so that the overlap between tiles is included
        runs += [(kind, [stress_tile(kind)] * 3) for kind in STRESS]

    worst = 0
    for name, tiles in runs:
        cycles = report(name, tiles, args.palette_entries)
        if args.per_tile:
            for number, value in enumerate(cycles):
                print(f"  tile {number:3d} {value:5d}")
        worst = max(worst, max(cycles))

    if worst > TILE_BUDGET:
        print(f"FAIL: {worst} cycles exceed the budget of {TILE_BUDGET}")
        return 1
    print(f"PASS: at most {worst} cycles a tile, budget {TILE_BUDGET}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
