#!/usr/bin/env python3
# ============================================================================
# deflate_unit.py : stimulus and checks of the deflate unit bench
# ============================================================================

import argparse
import bisect
import copy
import os
import random
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import rfbe                                  # noqa: E402
from model import deflate_cycles                        # noqa: E402

GENERATOR = "tests/unit/deflate/deflate_unit.py"
CASES = ("workload", "corners", "long", "wrap", "bist", "stale", "gaps", "repeats", "depth")


# ---------------------------------------------------------------- test data
def workload_zrle(directory):
    kinds, tiles = deflate_cycles.workload_tiles(directory)
    return kinds, [rfbe.zrle_tile(pixels) for pixels in tiles]


def early_tables(rng):
    """Random head and link entries below 4,096, which pass the distance rules early in
    a stream unless the tables are cleared."""
    return [rng.randrange(4096) for _ in range(512)], [rng.randrange(4096) for _ in range(4096)]


def stale_streams(count):
    """Two tiles for each of count streams. Stream k inserts, at the position where
    stream k + 1 leaves two bytes out of its insertions, the bytes that stream k + 1
    repeats a few bytes later. The first stream does the same against head entries
    of 0. Kept tables therefore give every stream a match that cleared ones do not."""
    def key(k):
        return [0xA0 + 4 * k + i for i in range(4)]

    def filler(k, size, offset=0):
        return [0x10 + 24 * k + offset + i for i in range(size)]

    def trap(k):
        return 0 if k == 0 else (6 if k % 2 else 20)

    streams = []
    for k in range(count):
        own, later = key(k), key(k + 1)
        here, there = trap(k), trap(k + 1)
        if here < there:
            first = filler(k, here) + own[:2]
            second = own[2:] + filler(k, there - here - 4, 12) + later
        else:
            first = filler(k, there) + later + filler(k, here - there - 4, 8) + own[:2]
            second = own[2:]
        second += filler(k, 2, 20) + own + [0x99]
        streams.append([bytes(first), bytes(second)])
    return streams


def repeat_at(block, gap, filler=0):
    """block, filler bytes, then block again at distance len(block) + gap."""
    return bytes(block) + bytes([filler]) * gap + bytes(block)


def case_events(name, workload):
    """The events of one case: presets, resets, restarts and tiles."""
    rng = random.Random(name)
    kinds, zrle = workload
    events = []
    if name == "workload":
        events.append(("preset",) + early_tables(rng))
        events.append(("pressure", 0, 0))
        for data in zrle:
            events.append(("tile", data, 3, -1))
        return events

    if name == "corners":
        events.append(("preset",) + early_tables(rng))
        events.append(("pressure", 30, 40))
        for size in (1, 2, 3, 4, 5):
            events.append(("tile", bytes(rng.randrange(256) for _ in range(size)), 0, -1))
        for depth in (7, 0, 3):
            events.append(("tile", zrle[8], depth, -1))
        events.append(("tile", bytes([7, 7, 7]), 3, -1))
        events.append(("restart",))
        events.append(("tile", zrle[11], 3, -1))
        events.append(("tile", zrle[6], 3, 2))
        events.append(("tile", zrle[6], 3, -1))
        events.append(("pipe",))
        events.append(("tile", bytes([1, 2]), 3, -1))
        events.append(("tile", zrle[12], 7, -1))
        events.append(("tile", bytes([1, 2, 1, 2, 1, 2]), 1, -1))
        return events

    if name == "long":
        head = [rng.randrange(65536) for _ in range(512)]
        link = [rng.randrange(65536) for _ in range(4096)]
        events.append(("preset", head, link))
        events.append(("pressure", 20, 30))
        block = bytes(rng.randrange(256) for _ in range(300))
        other = bytes(rng.randrange(256) for _ in range(300))
        tile = repeat_at(block, 3834 - 300) + repeat_at(other, 3835 - 300, 1)
        tile += bytes([5]) * 600 + bytes(rng.randrange(4) for _ in range(700))
        events.append(("tile", tile, 7, -1))
        events.append(("tile", tile[:3000], 3, -1))
        return events

    if name == "wrap":
        events.append(("preset", 0, 0))
        events.append(("pressure", 10, 10))
        marker = bytes([0xAB, 0xCD, 0xEF, 0x12])
        total = 0
        tiles = []
        while total < 70000:
            size = 8193
            body = bytearray(bytes([total % 251 & 0xF0]) * size)
            for offset in range(0, size - 8, 997):
                body[offset:offset + 4] = bytes((offset >> 3) & 0xFF for _ in range(4))
            tiles.append(body)
            total += size
        tiles[0][100:104] = marker
        # the same bytes exactly 65,536 positions later, and one and two further on
        for shift in (65536, 65537 + 20, 65538 + 40):
            index, offset = divmod(100 + shift, 8193)
            tiles[index][offset:offset + 4] = marker
        for body in tiles:
            events.append(("tile", bytes(body), 3, -1))
        return events

    if name == "bist":
        events.append(("preset", 0x1234, 0x4321))
        events.append(("pressure", 20, 20))
        events.append(("tile", zrle[9], 3, -1))
        events.append(("bist",))
        for data in zrle[6:10]:
            events.append(("tile", data, 3, -1))
        events.append(("pipe",))
        events.append(("tile", zrle[10], 3, -1))
        return events

    if name == "stale":
        # Head entries of 0, as after BIST, then streams restarted while the partition
        # is idle and, for the last one, by a restart inside the tile before it
        events.append(("preset", 0, 0))
        events.append(("pressure", 5, 5))
        streams = stale_streams(4)
        for number, (first, second) in enumerate(streams):
            events.append(("tile", first, 3, -1))
            events.append(("tile", second, 3, 1 if number == 2 else -1))
            if number < 2:
                events.append(("wait",))
                events.append(("restart",))
        return events

    if name == "gaps":
        # The input stops for most cycles, so the oldest walk often compares right
        # behind the bytes written into hist, some of them part words
        events.append(("preset",) + early_tables(rng))
        events.append(("pressure", 90, 30))
        for data in zrle[5:12]:
            events.append(("tile", data, 3, -1))
        events.append(("pressure", 95, 20))
        for data in zrle[12:18]:
            events.append(("tile", data, 3, -1))
        events.append(("tile", zrle[18][:2000], 7, -1))
        return events

    if name == "repeats":
        # Short periods with a few bytes changed give long matches, here with the input
        # stopped for most cycles and a restart between streams
        events.append(("preset",) + early_tables(rng))
        for stream in range(8):
            events.append(("pressure", (90, 95, 97)[stream % 3], (0, 20, 50)[stream % 3]))
            for _ in range(rng.randrange(3, 8)):
                size = rng.choice((1, 2, 3, 5, 40, 300, 1000, 2000))
                period = rng.randrange(1, 12)
                alphabet = rng.choice((2, 4, 256))
                unit = bytes(rng.randrange(alphabet) for _ in range(period))
                data = bytearray((unit * (size // period + 1))[:size])
                for _ in range(rng.randrange(6)):
                    data[rng.randrange(size)] = rng.randrange(256)
                events.append(("tile", bytes(data), rng.randrange(8), -1))
            events.append(("wait",))
            events.append(("restart",))
        return events

    if name == "depth":
        # Text and raw tiles alternate, so every first beat waits in the input queue
        # after the port takes it. Each tile's depth is driven only around that take,
        # and its bytes differ at the depth driven after it.
        events.append(("preset",) + early_tables(rng))
        events.append(("pressure", 0, 10))
        photo = zrle[20]
        texts = [zrle[index] for index in (8, 9, 10, 11, 22)]
        timings = [(0, 0), (0, 1), (0, 2), (0, 3), (0, 5), (0, 8), (1, 0), (2, 1),
                   (5, 0), (0, 13), (0, 21), (0, 34), (0, 64), (3, 120)]
        for number, (lead, lag) in enumerate(timings):
            depth = 7 if number % 2 else 0
            raw = photo if number == 0 else photo[1 + 397 * number:][:400]
            text = texts[number % len(texts)]
            start = (61 * number) % (len(text) - 220)
            raw_lag, raw_lead = timings[-1 - number]
            events.append(("depth", raw_lead, raw_lag, 7 - depth))
            events.append(("tile", raw, 3, -1))
            events.append(("depth", lead, lag, 7 - depth))
            events.append(("tile", text[start:start + 220], depth, -1))
        return events

    raise ValueError(f"unknown case {name}")


# ---------------------------------------------------------------- stimulus
def write_stimulus(path, events):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {GENERATOR}; do not edit.\n")
        for event in events:
            kind = event[0]
            if kind == "preset":
                head, link = event[1], event[2]
                if isinstance(head, int) and head == link:
                    handle.write(f"I {head:04x}\n")
                    continue
                if isinstance(head, int):
                    head = [head] * 512
                if isinstance(link, int):
                    link = [link] * 4096
                handle.write("M\n")
                for value in list(head) + list(link):
                    handle.write(f"{value:04x}\n")
            elif kind == "pressure":
                handle.write(f"Q {event[1]} {event[2]}\n")
            elif kind == "tile":
                data, depth, restart_beat = event[1], event[2], event[3]
                handle.write(f"T {depth} {len(data)} {restart_beat}\n")
                for offset in range(0, len(data), 32):
                    handle.write(" ".join(f"{b:02x}" for b in data[offset:offset + 32]) + "\n")
            elif kind == "depth":
                handle.write(f"D {event[1]} {event[2]} {event[3]}\n")
            elif kind == "restart":
                handle.write("S\n")
            elif kind == "pipe":
                handle.write("P\n")
            elif kind == "bist":
                handle.write("B\n")
            elif kind == "wait":
                handle.write("W\n")
        handle.write("E\n")


def expected(events, keep_tables=None):
    """Payload and new-stream flag of every tile, the input of each, BIST runs, tokens,
    the longest stream, and for each timed tile its bytes at the depth driven after its
    window. With keep_tables, the stream of that number starts from the tables as they
    were left, as it would without the clear."""
    stream = rfbe.DeflateStream()
    tiles = []
    tokens = []
    longest = 0
    bist_runs = 0
    streams = 0
    timed = []
    timing = None
    for event in events:
        kind = event[0]
        if kind == "preset":
            stream.fill_tables(head=event[1], link=event[2])
        elif kind in ("restart", "pipe"):
            stream.restart()
        elif kind == "bist":
            stream.restart()
            stream.fill_tables(head=0, link=0)
            bist_runs += 1
        elif kind == "depth":
            timing = event[1:]
        elif kind == "tile":
            data, depth, restart_beat = event[1], event[2], event[3]
            new_stream = stream.new_stream_pending
            if new_stream and streams == keep_tables:
                stream.window = bytearray()
                stream.stream_bytes = 0
                stream.new_stream_pending = False
            streams += int(new_stream)
            if timing is not None:
                other = copy.deepcopy(stream).compress_tile(data, timing[2] + 1)
            payload = stream.compress_tile(data, depth + 1)
            if timing is not None:
                timed.append((len(tiles),) + tuple(timing) + (other,))
                timing = None
            tiles.append((payload, new_stream, data))
            tokens.extend(stream.tokens)
            longest = max(longest, stream.stream_bytes)
            if restart_beat > 0:
                stream.restart()
    return tiles, bist_runs, tokens, longest, timed


def clear_matters(events, number):
    """Stream number would code other tokens if it kept the tables it found."""
    return expected(events)[2] != expected(events, keep_tables=number)[2]


# ---------------------------------------------------------------- checks
def read_log(path):
    beats, accepted, bist, depths, end = [], [], [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "O":
                cycle, count, data, last, new = fields[1:]
                beats.append((int(cycle), int(count), int(data, 16), last == "1", new == "1"))
            elif fields[0] == "A":
                accepted.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "D":
                depths.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "B":
                bist.append(tuple(int(value) for value in fields[1:]))
            elif fields[0] == "P":
                continue
            elif fields[0] == "E":
                end = int(fields[1])
            elif fields[0] == "X":
                raise AssertionError(f"bench stopped: {' '.join(fields[1:])}")
            else:
                raise AssertionError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if end is None:
        raise AssertionError(f"{path}: no end record")
    return beats, accepted, bist, depths


def split_tiles(beats):
    tiles = []
    current = bytearray()
    flag = None
    ends = []
    for cycle, count, data, last, new in beats:
        if not 1 <= count <= 4:
            raise AssertionError(f"beat at cycle {cycle} has count {count}")
        if flag is None:
            flag = new
        elif new:
            raise AssertionError(f"new_stream inside a tile at cycle {cycle}")
        current += data.to_bytes(4, "little")[:count]
        if last:
            tiles.append((bytes(current), flag))
            ends.append(cycle)
            current = bytearray()
            flag = None
    if current:
        raise AssertionError("output ends inside a tile")
    return tiles, ends


def check_coverage(name, events, tokens, longest, tiles, timed):
    """The case holds the conditions it was written for."""
    matches = [token for token in tokens if not isinstance(token, int)]
    sizes = [len(event[1]) for event in events if event[0] == "tile"]
    depths = {event[2] for event in events if event[0] == "tile"}
    changed = [(lead, lag) for index, lead, lag, _, other in timed if other != tiles[index][0]]
    wanted = {
        "workload": [("24 tiles", len(sizes) == 24)],
        "corners": [("tiles of 1, 2 and 3 bytes", {1, 2, 3} <= set(sizes)),
                    ("depth 1, 4 and 8", {0, 3, 7} <= depths),
                    ("restarts", any(event[0] == "restart" for event in events)
                     and any(event[0] == "tile" and event[3] > 0 for event in events))],
        "long": [("a match of 258", any(length == 258 for length, _ in matches)),
                 ("a match at distance 3,834", any(distance == 3834 for _, distance in matches)),
                 ("no match past 3,834", all(distance <= 3834 for _, distance in matches))],
        "wrap": [("over 65,536 bytes in one stream", longest > 65536)],
        "bist": [("a BIST run", any(event[0] == "bist" for event in events))],
        "stale": [("tables that change a match unless cleared", clear_matters(events, 0)),
                  ("streams that change the next one's matches unless cleared",
                   all(clear_matters(events, number) for number in (1, 2, 3)))],
        "gaps": [("input gaps", any(event[0] == "pressure" and event[1] >= 90 for event in events)),
                 ("matches of 64 bytes or more", any(length >= 64 for length, _ in matches))],
        "repeats": [("input gaps", any(event[0] == "pressure" and event[1] >= 90 for event in events)),
                    ("matches of 258", any(length == 258 for length, _ in matches)),
                    ("several streams", sum(event[0] == "restart" for event in events) >= 4)],
        "depth": [("12 tiles whose bytes change with the depth after the take", len(changed) >= 12),
                  ("one with its depth at the take edge alone", (0, 0) in changed),
                  ("changes 1, 2, 3 and 64 cycles after the take",
                   {1, 2, 3, 64} <= {lag for _, lag in changed}),
                  ("changes before the take", any(lead > 0 for lead, _ in changed)),
                  ("a raw tile of 8,193 bytes ahead of a timed one",
                   any(len(tiles[index - 1][2]) == 8193 for index, _, _, _, _ in timed))],
    }[name]
    for label, held in wanted:
        if not held:
            raise AssertionError(f"{name}: the case lacks {label}")


def check_inflate(name, tiles):
    """Every stream inflates to the tiles' bytes."""
    inflater = None
    for index, (payload, flag, data) in enumerate(tiles):
        if flag:
            inflater = zlib.decompressobj()
        if inflater is None:
            raise AssertionError(f"{name}: tile {index} has no stream")
        try:
            inflated = inflater.decompress(payload)
        except zlib.error as error:
            raise AssertionError(f"{name}: tile {index} does not inflate: {error}") from error
        if inflated != data:
            raise AssertionError(f"{name}: tile {index} does not inflate to its input")


def check_depth(name, events, accepted, depths, timed):
    """The bench drove each tile's depth at the edge that took its first beat, and a
    timed tile's depth over its window and no longer."""
    tile_depths = [event[2] for event in events if event[0] == "tile"]
    if len(accepted) != len(tile_depths):
        raise AssertionError(f"{name}: {len(accepted)} first beats taken, {len(tile_depths)} tiles")
    for index, ((cycle, depth), want) in enumerate(zip(accepted, tile_depths)):
        if depth != want:
            raise AssertionError(f"{name}: tile {index} taken at depth {depth}, stimulus {want}")

    changes = [cycle for cycle, _ in depths]
    for index, lead, lag, after, _ in timed:
        take = accepted[index][0]
        last = bisect.bisect_right(changes, take) - 1
        since = changes[last]
        if since > take - lead or (lead == 0 and since != take):
            raise AssertionError(f"{name}: tile {index} depth set at cycle {since}, "
                                 f"{lead} before its take at {take} expected")
        following = depths[last + 1] if last + 1 < len(depths) else None
        if following != (take + lag + 1, after):
            raise AssertionError(f"{name}: tile {index} depth changed to {following}, "
                                 f"{(take + lag + 1, after)} expected")


def check_case(name, events, log_path):
    want, bist_runs, tokens, longest, timed = expected(events)
    check_coverage(name, events, tokens, longest, want, timed)
    beats, accepted, bist, depths = read_log(log_path)
    got, ends = split_tiles(beats)
    if len(got) != len(want):
        raise AssertionError(f"{name}: {len(got)} tiles out, {len(want)} expected")
    check_depth(name, events, accepted, depths, timed)
    later = {index: other for index, _, _, _, other in timed}
    for index, ((payload, flag), (want_payload, want_flag, _)) in enumerate(zip(got, want)):
        if flag != want_flag:
            raise AssertionError(f"{name}: tile {index} new_stream {flag}, model {want_flag}")
        if payload != want_payload:
            for offset, (a, b) in enumerate(zip(payload, want_payload)):
                if a != b:
                    break
            else:
                offset = min(len(payload), len(want_payload))
            hint = ""
            if later.get(index) == payload:
                hint = ", equal to the model at the depth after the take"
            raise AssertionError(f"{name}: tile {index} differs at byte {offset} "
                                 f"({len(payload)} bytes, model {len(want_payload)}{hint})")

    check_inflate(name, [(payload, flag, data) for (payload, flag), (_, _, data) in zip(got, want)])

    if len(bist) != bist_runs:
        raise AssertionError(f"{name}: {len(bist)} BIST runs logged, {bist_runs} expected")
    for cycles, running, fail in bist:
        if running or fail:
            raise AssertionError(f"{name}: BIST ended with running {running}, fail {fail:04b}")
    total = sum(len(payload) for payload, _ in got)
    print(f"{name}: {len(got)} tiles, {total} bytes equal to the model, every stream inflates"
          + (f", {len(bist)} BIST run(s) passed" if bist else ""))
    return accepted, ends


def cycle_report(workload, accepted, ends, depth):
    kinds, zrle = workload
    model = deflate_cycles.DeflateCycles()
    model_ends = model.run(zrle, depth)
    start = accepted[0][0] - 1 if accepted else 0
    print(f"{'tile':>4}  {'kind':<13}{'zrle':>6}  {'rtl':>7}  {'model':>7}")
    rtl_previous, model_previous = start, 0
    rtl_total = model_total = 0
    for index, (kind, data) in enumerate(zip(kinds, zrle)):
        rtl = ends[index] - rtl_previous
        modelled = model_ends[index] - model_previous
        rtl_previous, model_previous = ends[index], model_ends[index]
        rtl_total += rtl
        model_total += modelled
        print(f"{index:>4}  {kind:<13}{len(data):>6}  {rtl:>7}  {modelled:>7}")
    count = len(zrle)
    print(f"mean cycles per tile: rtl {rtl_total / count:.0f}, model {model_total / count:.0f}")


# ---------------------------------------------------------------- self-test
def expect_failure(label, action):
    try:
        action()
    except AssertionError as error:
        print(f"  rejected as expected: {label} ({error})")
        return
    raise SystemExit(f"selftest: {label} was not rejected")


def mutated_log(source, target, change):
    with open(source) as handle:
        lines = handle.readlines()
    with open(target, "w") as handle:
        handle.writelines(change(lines))


def selftest(directory, workload):
    """Each check of this bench rejects one bad input, made from the passing logs."""
    events = {name: case_events(name, workload) for name in ("corners", "bist", "long", "depth")}
    bad = os.path.join(directory, "selftest.log")

    def beat_lines(lines):
        return [i for i, line in enumerate(lines) if line.startswith("O ")]

    def flip_byte(lines):
        index = beat_lines(lines)[3]
        fields = lines[index].split()
        fields[3] = f"{int(fields[3], 16) ^ 0x00000100:08x}"
        lines[index] = " ".join(fields) + "\n"
        return lines

    def clear_new_stream(lines):
        index = beat_lines(lines)[0]
        lines[index] = lines[index].rstrip()[:-1] + "0\n"
        return lines

    def drop_last(lines):
        index = beat_lines(lines)[-1]
        fields = lines[index].split()
        fields[4] = "0"
        lines[index] = " ".join(fields) + "\n"
        return lines

    def fail_bist(lines):
        return [line.rsplit(" ", 1)[0] + " 4\n" if line.startswith("B ") else line for line in lines]

    def garbage(lines):
        return lines[:5] + ["Z 1 2 3\n"] + lines[5:]

    def no_end(lines):
        return [line for line in lines if not line.startswith("E ")]

    def wrong_take_depth(lines):
        index = next(i for i, line in enumerate(lines) if line.startswith("A "))
        fields = lines[index].split()
        fields[2] = str(int(fields[2]) ^ 7)
        lines[index] = " ".join(fields) + "\n"
        return lines

    def late_change(lines):
        take = next(int(line.split()[1]) for line in lines if line.startswith("A "))
        index = next(i for i, line in enumerate(lines)
                     if line.startswith("D ") and int(line.split()[1]) > take)
        fields = lines[index].split()
        fields[1] = str(int(fields[1]) + 1)
        lines[index] = " ".join(fields) + "\n"
        return lines

    cases = [
        ("a payload byte changed", "corners", flip_byte),
        ("new_stream cleared on a first beat", "corners", clear_new_stream),
        ("last cleared on the final beat", "corners", drop_last),
        ("a BIST fail bit set", "bist", fail_bist),
        ("an unknown log line", "corners", garbage),
        ("no end record", "corners", no_end),
        ("a first beat taken at another depth", "depth", wrong_take_depth),
        ("depth changed a cycle late", "depth", late_change),
    ]
    for label, name, change in cases:
        mutated_log(os.path.join(directory, f"{name}.log"), bad, change)
        expect_failure(label, lambda name=name: check_case(name, events[name], bad))

    def coverage(name, case):
        tiles, _, tokens, longest, timed = expected(case)
        check_coverage(name, case, tokens, longest, tiles, timed)

    want = expected(events["corners"])[0]
    tiles = [(payload, flag, data) for payload, flag, data in want]
    payload, flag, data = tiles[5]
    tiles[5] = (payload[:-6] + bytes([payload[-6] ^ 0x40]) + payload[-5:], flag, data)
    expect_failure("a payload that does not inflate", lambda: check_inflate("corners", tiles))

    stale = case_events("stale", workload)
    harmless = [("preset", 0xFFFF, 0xFFFF) if event[0] == "preset" else event for event in stale]
    harmless = [event for event in harmless if event[0] != "restart"]
    expect_failure("a stale case whose tables change nothing",
                   lambda: coverage("stale", harmless))

    short = [event for event in events["long"] if event[0] != "tile"]
    short.append(("tile", bytes(range(200)) * 3, 3, -1))
    expect_failure("a long case without its matches",
                   lambda: coverage("long", short))

    steady = list(events["depth"])
    for index, event in enumerate(steady[:-1]):
        if event[0] == "depth":
            steady[index] = event[:3] + (steady[index + 1][2],)
    expect_failure("a depth case whose tiles keep their depth",
                   lambda: coverage("depth", steady))

    kinds, zrle = workload
    model = deflate_cycles.DeflateCycles()
    model.run(zrle[6:9], 3)
    emitted = list(model.emitted)
    for index, symbol in enumerate(emitted):
        if symbol[0] == "match":
            emitted[index] = ("match", symbol[1], symbol[2] + 1)
            break
    expect_failure("a cycle-model decision changed",
                   lambda: deflate_cycles.check_tokens(zrle[6:9], 3, emitted))
    print("selftest: every check rejected its bad input")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Deflate unit bench stimulus and checks.")
    parser.add_argument("action", choices=("gen", "check", "selftest"))
    parser.add_argument("case", choices=CASES + ("all",))
    parser.add_argument("directory", help="build folder of the run")
    parser.add_argument("--workload", default=os.path.join(ROOT, "tests", "cases", "workload"))
    args = parser.parse_args(argv)

    workload = workload_zrle(args.workload)
    if args.action == "selftest":
        selftest(args.directory, workload)
        return 0
    events = case_events(args.case, workload)
    stimulus = os.path.join(args.directory, f"{args.case}.stim")
    log = os.path.join(args.directory, f"{args.case}.log")
    if args.action == "gen":
        write_stimulus(stimulus, events)
        return 0
    accepted, ends = check_case(args.case, events, log)
    if args.case == "workload":
        cycle_report(workload, accepted, ends, 3)
    return 0


if __name__ == "__main__":
    sys.exit(main())
