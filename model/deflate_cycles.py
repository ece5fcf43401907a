#!/usr/bin/env python3
# ============================================================================
# deflate_cycles.py : cycle model of the deflate partition schedule
# ============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import rfbe                                  # noqa: E402
from model.rfbe.hexfile import read_hex                 # noqa: E402

# ---------------------------------------------------------------- sizes
THREADS        = 3
ROB_LIMIT      = 6
WINDOW_WORDS   = 4
RING_BYTES     = 16
QUEUE_ENTRIES  = 4
SYMBOL_ENTRIES = 8
TILE_ENTRIES   = 2
LOOKAHEAD      = 262
MAX_DISTANCE   = 3834
MAX_MATCH      = 258
MASK           = 0xFFFF

# cycles from an allocation until a thread can take the position
READY_FORWARDED = 4
READY_READ      = 6

# head and link words written by the clear before a stream
CLEAR_CYCLES    = 512
START_ENTRY     = 0xFFFF


def hash3(b0, b1, b2):
    return (b0 ^ (b1 << 1) ^ (b2 << 2)) & 511


def ahead(a, b):
    """Distance from position b forward to position a."""
    return (a - b) & MASK


def link_macro(position):
    return "link1" if position & 4 else "link0"


class Entry:
    """A position in the reorder buffer."""

    def __init__(self, q, inserted, first_byte, bucket, distance_limit, short):
        self.q = q
        self.inserted = inserted
        self.first_byte = first_byte
        self.bucket = bucket
        self.distance_limit = distance_limit
        self.short = short
        self.admitted = False
        self.old = None
        self.ready_at = None
        self.first_ok = False
        self.taken = False
        self.done = not inserted
        self.length = 0
        self.distance = 0
        self.alive = True


class Thread:
    """One chain walk, in stage C every third cycle."""

    def __init__(self):
        self.active = False
        self.issued = None


class Tile:
    def __init__(self, start, new_stream, depth, since):
        self.start = start
        self.end = None
        self.new_stream = new_stream
        self.depth = depth
        self.since = since


class Source:
    """The ZRLE encoder: four bytes a beat, back to back."""

    def __init__(self, tiles, depth):
        self.beats = []
        for data in tiles:
            for offset in range(0, len(data), 4):
                self.beats.append((data[offset:offset + 4], offset == 0, offset + 4 >= len(data), depth))

    def peek(self):
        return self.beats[0] if self.beats else None

    def pop(self):
        self.beats.pop(0)


# ---------------------------------------------------------------- partition
class DeflateCycles:
    """Cycle model of the partition: table clear, input ring, window, allocator,
    reorder buffer, three chain walks, commit queue and coder, with the macros'
    contents."""

    def __init__(self, head=0, link=0):
        self.head_mem = [head & MASK] * 512
        self.link_mem = [link & MASK] * 4096
        self.hist_mem = bytearray(4096)
        self.cycle = 0
        self.ops = []
        self.delivered = {}
        self.stats = {}

        # input side
        self.ring = {}
        self.fill = 0
        self.written = 0
        self.tiles = []
        self.tile_ends = set()
        self.new_stream_pending = True
        self.stream_next = False
        self.since_next = 0
        self.clear_left = 0
        self.tables_clean = False

        # engine
        self.tile = None
        self.retire_ptr = 0
        self.next_ptr = 0
        self.expect_ptr = 0
        self.cover_ptr = 0
        self.rob = []
        self.admit = None
        self.checks = []
        self.head_pipe = []
        self.covered_last = set()
        self.choices = []
        self.cover_request = None
        self.threads = [Thread() for _ in range(THREADS)]
        self.stage_a = None
        self.queue = []
        self.window = [None] * WINDOW_WORDS
        self.loading = [None] * WINDOW_WORDS
        self.ext = []
        self.ext_owner = None
        self.hungry = False

        # coder and port
        self.symbols = []
        self.code = None
        self.trailer = False
        self.packed = 0
        self.final = False
        self.port_wait = 0
        self.emitted = []
        self.tile_number = 0
        self.finished = []

    def count(self, name):
        self.stats[name] = self.stats.get(name, 0) + 1

    # ------------------------------------------------------------ macros
    def run_memories(self):
        for kind, macro, address, value, tag in self.ops:
            if kind == "read":
                if macro == "head":
                    data = self.head_mem[address]
                elif macro == "hist":
                    data = bytes(self.hist_mem[address * 8:address * 8 + 8])
                else:
                    data = self.link_mem[address]
                self.delivered[(tag, self.cycle + 2)] = data
            elif macro == "head":
                self.head_mem[address] = value
            elif macro == "hist":
                for lane, byte in value.items():
                    self.hist_mem[address * 8 + lane] = byte
            else:
                self.link_mem[address] = value
        self.ops = []

    def take_data(self, tag):
        return self.delivered.pop((tag, self.cycle), None)

    # ------------------------------------------------------------ window
    def window_byte(self, position):
        word = position >> 3
        slot = self.window[word % WINDOW_WORDS]
        if slot is None or slot[0] != word or self.loading[word % WINDOW_WORDS] is not None:
            return None
        return slot[1][position & 7]

    def window_holds(self, first, count):
        return all(self.window_byte((first + i) & MASK) is not None for i in range(count))

    def window_bytes(self, first, count):
        return [self.window_byte((first + i) & MASK) for i in range(count)]

    def ext_bytes(self, first, count):
        # a word read twice is in both entries, and the newer one counts
        words = {word: data for word, data, _ in self.ext}
        out = []
        for i in range(count):
            x = (first + i) & MASK
            if x >> 3 not in words:
                return None
            out.append(words[x >> 3][x & 7])
        return out

    # ------------------------------------------------------------ tile limits
    def limit_at(self, q):
        tile = self.tile
        if tile.end is None:
            return MAX_MATCH
        return min(MAX_MATCH, ahead(tile.end, q))

    def written_to(self, position):
        """Every byte before position is in hist."""
        return ahead(self.written, self.tile.start) >= ahead(position, self.tile.start)

    def covered(self, q, expect, cover, base):
        return q != expect and ahead(q, base) < ahead(cover, base)

    # ------------------------------------------------------------ one cycle
    def step(self, source):
        self.run_memories()
        port = {"head": None, "hist": None, "link0": None, "link1": None}
        later = []
        self.hungry_next = False

        self.stage_a_work()
        if self.tile is not None:
            self.arrivals(later)
            retire = self.retire(later)
            self.stage_c(port, later, retire)
            self.allocate(later, retire)
            self.admission(port, later, retire)
            self.choose(later)
        self.queue_writes(port, later)
        self.window_refill(port, later)
        self.input_write(port, later)
        self.sequence_tiles(later)
        stream_next = self.new_stream_pending
        self.accept_input(source)
        self.output_side()
        later.append(lambda: setattr(self, "stream_next", stream_next))

        for action in later:
            action()
        self.hungry = self.hungry_next
        for op in port.values():
            if op is not None:
                self.ops.append(op)
        self.cycle += 1

    # ------------------------------------------------------------ input side
    def accept_input(self, source):
        beat = source.peek()
        if beat is None:
            return
        data, first, last, depth = beat
        if len(self.ring) + len(data) > RING_BYTES:
            return
        if first:
            if len(self.tiles) >= TILE_ENTRIES:
                return
            if self.new_stream_pending and (self.tiles or self.ring):
                return
            new_stream = self.new_stream_pending
            if new_stream:
                self.fill = 0
                self.written = 0
                self.since_next = 0
                self.new_stream_pending = False
            self.tiles.append(Tile(self.fill, new_stream, depth, self.since_next))
        tile = self.tiles[-1]
        for byte in data:
            self.ring[self.fill] = byte
            self.fill = (self.fill + 1) & MASK
        if last:
            tile.end = self.fill
            self.tile_ends.add(self.fill)
            self.since_next = min(4095, tile.since + ahead(tile.end, tile.start))
        source.pop()

    def input_write(self, port, later):
        """A word at a time into hist, a part word at a tile's end or on demand."""
        if port["hist"] is not None or not self.ring:
            return
        start = self.written
        lanes = {}
        x = start
        while x in self.ring and x >> 3 == start >> 3 and ahead(x, self.retire_ptr) < LOOKAHEAD:
            lanes[x & 7] = self.ring[x]
            x = (x + 1) & MASK
        if not lanes:
            return
        whole = (x & 7) == 0
        at_end = x in self.tile_ends and x == self.fill
        if not (whole or at_end or self.hungry):
            return
        port["hist"] = ("write", "hist", (start >> 3) & 511, lanes, None)
        self.count("hist_writes")

        def commit():
            for offset in range(len(lanes)):
                del self.ring[(start + offset) & MASK]
            self.written = x
        later.append(commit)

    # ------------------------------------------------------------ window
    def window_refill(self, port, later):
        for slot in range(WINDOW_WORDS):
            data = self.take_data(("window", slot))
            if data is not None:
                word = self.loading[slot]
                later.append(lambda slot=slot, word=word, data=data: self.fill_slot(slot, word, data))
        tile = self.tile
        if port["hist"] is not None or tile is None:
            return
        base = self.retire_ptr >> 3
        for index in range(WINDOW_WORDS):
            word = (base + index) & 0x1FFF
            slot = word % WINDOW_WORDS
            held = self.window[slot] is not None and self.window[slot][0] == word
            if held and self.loading[slot] is None:
                continue
            if self.loading[slot] is not None:
                return
            first = word << 3
            last = (first + 8) & MASK
            if tile.end is not None:
                if ahead(first, base << 3) >= ahead(tile.end, base << 3):
                    return
                if ahead(tile.end, first) < 8:
                    last = tile.end
            if not self.written_to(last):
                return
            port["hist"] = ("read", "hist", word & 511, None, ("window", slot))
            self.loading[slot] = word
            self.count("window_reads")
            return

    def fill_slot(self, slot, word, data):
        self.window[slot] = (word, data)
        self.loading[slot] = None

    # ------------------------------------------------------------ tiles
    def sequence_tiles(self, later):
        tile = self.tile
        if tile is None:
            if self.clear_left:
                later.append(self.clear_step)
                return
            first = self.tiles[0] if self.tiles else None
            starting = first.new_stream if first is not None else self.stream_next
            if starting and not self.tables_clean and not self.queue:
                later.append(lambda: setattr(self, "clear_left", CLEAR_CYCLES))
                return
            if first is not None and len(self.symbols) < SYMBOL_ENTRIES \
                    and (self.tables_clean or not first.new_stream):
                later.append(self.begin_tile)
            return
        if tile.end is None or self.rob or self.next_ptr != tile.end:
            return
        if len(self.symbols) >= SYMBOL_ENTRIES:
            return
        later.append(self.end_tile)

    def clear_step(self):
        """One cycle of the clear: a head word and a word of each link macro."""
        self.clear_left -= 1
        self.count("clear_cycles")
        if self.clear_left == 0:
            self.head_mem = [START_ENTRY] * 512
            self.link_mem = [START_ENTRY] * 4096
            self.tables_clean = True

    def begin_tile(self):
        tile = self.tiles[0]
        self.tile = tile
        self.tables_clean = False
        self.retire_ptr = self.next_ptr = self.expect_ptr = self.cover_ptr = tile.start
        self.rob = []
        self.admit = None
        self.checks = []
        self.head_pipe = []
        self.choices = []
        self.window = [None] * WINDOW_WORDS
        self.loading = [None] * WINDOW_WORDS
        self.ext = []
        self.symbols.append(("begin", tile.new_stream, self.tile_number))

    def end_tile(self):
        self.symbols.append(("end", self.tile_number))
        self.tiles.pop(0)
        self.tile = None
        self.tile_number += 1
        for thread in self.threads:
            thread.active = False

    # ------------------------------------------------------------ forwarding
    def head_forward(self, bucket):
        for entry in reversed(self.rob):
            if entry.admitted and entry.inserted and entry.bucket == bucket:
                return entry.q
        for item in reversed(self.queue):
            if not item["head_done"] and item["bucket"] == bucket:
                return item["q"]
        return None

    def link_forward(self, candidate):
        for entry in self.rob:
            if entry.admitted and entry.inserted and entry.old is not None \
                    and (entry.q & 4095) == (candidate & 4095):
                return entry.old
        for item in reversed(self.queue):
            if not item["link_done"] and (item["q"] & 4095) == (candidate & 4095):
                return item["old"]
        return None

    # ------------------------------------------------------------ allocation
    def allocate(self, later, retire):
        """A position enters the buffer once the window holds its first eight bytes."""
        tile = self.tile
        q = self.next_ptr
        if tile.end is not None and q == tile.end:
            return
        if len(self.rob) >= ROB_LIMIT:
            self.count("alloc_full")
            return
        limit = self.limit_at(q)
        if not self.window_holds(q, min(8, limit)):
            self.count("alloc_window")
            self.hungry_next = True
            return
        data = self.window_bytes(q, min(3, limit))
        inserted = limit >= 3
        bucket = hash3(*data) if inserted else None
        since = min(4095, tile.since + ahead(q, tile.start))
        entry = Entry(q, inserted, data[0], bucket, min(MAX_DISTANCE, since), min(8, limit))
        if retire and retire.get("flush"):
            return

        def commit():
            self.rob.append(entry)
            self.next_ptr = (q + 1) & MASK
            self.admit = entry
        later.append(commit)

    def admission(self, port, later, retire):
        """The head of the position allocated last cycle is read, or forwarded."""
        entry = self.admit
        if entry is None:
            return
        if retire and retire.get("flush"):
            later.append(lambda: setattr(self, "admit", None))
            return
        forward = self.head_forward(entry.bucket) if entry.inserted else None
        if entry.inserted:
            port["head"] = ("read", "head", entry.bucket, None, ("head", entry))

        def commit():
            entry.admitted = True
            if entry.inserted:
                if forward is not None:
                    entry.old = forward
                    self.checks.append((self.cycle + 1, entry))
                else:
                    self.head_pipe.append((self.cycle + 3, entry))
            if self.admit is entry:
                self.admit = None
        later.append(commit)

    def arrivals(self, later):
        for when, entry in list(self.checks):
            if when == self.cycle:
                later.append(lambda entry=entry: self.mark_ready(entry, entry.old))
        for when, entry in list(self.head_pipe):
            if when == self.cycle:
                data = self.take_data(("head", entry))
                later.append(lambda entry=entry, data=data: self.mark_ready(entry, data))
        # forwarded heads are read as well, and the read data is dropped
        for key in [k for k in self.delivered if k[0][0] == "head" and k[1] == self.cycle]:
            self.delivered.pop(key)
        self.checks = [(w, e) for w, e in self.checks if w != self.cycle]
        self.head_pipe = [(w, e) for w, e in self.head_pipe if w != self.cycle]

    def mark_ready(self, entry, old):
        entry.old = old
        distance = ahead(entry.q, old)
        entry.first_ok = 1 <= distance <= entry.distance_limit
        entry.ready_at = self.cycle + 1

    # ------------------------------------------------------------ retire
    def retire(self, later):
        if not self.rob:
            return None
        entry = self.rob[0]
        if not entry.admitted:
            return None
        covered = entry.q != self.expect_ptr
        if covered and entry.inserted and entry.old is None:
            return None
        if not covered and not entry.done:
            return None
        if entry.inserted and len(self.queue) >= QUEUE_ENTRIES:
            return None
        if not covered and len(self.symbols) >= SYMBOL_ENTRIES:
            return None
        result = {"flush": False}
        length = entry.length
        if not covered and length > 4:
            result["flush"] = True

        def commit():
            if entry.inserted:
                self.queue.append({"q": entry.q, "bucket": entry.bucket, "old": entry.old,
                                   "head_done": False, "link_done": False})
            self.rob.pop(0)
            entry.alive = False
            if covered:
                self.retire_ptr = (entry.q + 1) & MASK
                return
            self.count("walks")
            if length >= 3:
                self.symbols.append(("match", length, entry.distance))
                after = (entry.q + length) & MASK
            else:
                self.symbols.append(("literal", entry.first_byte))
                after = (entry.q + 1) & MASK
            self.expect_ptr = after
            if ahead(after, entry.q) > ahead(self.cover_ptr, entry.q):
                self.cover_ptr = after
            if result["flush"]:
                self.count("flushes")
                for other in self.rob:
                    other.alive = False
                self.rob = []
                self.admit = None
                self.checks = []
                self.head_pipe = []
                self.retire_ptr = self.next_ptr = self.cover_ptr = after
                for thread in self.threads:
                    thread.active = False
            else:
                self.retire_ptr = (entry.q + 1) & MASK
        later.append(commit)
        return result

    # ------------------------------------------------------------ take choice
    def choose(self, later):
        """The two oldest positions ready for a walk, for the next cycle."""
        found = []
        for entry in self.rob:
            if entry.admitted and entry.inserted and not entry.taken and entry.ready_at is not None \
                    and entry.ready_at <= self.cycle and id(entry) not in self.covered_last:
                found.append(entry)
        covered = {id(e) for e in self.rob
                   if self.covered(e.q, self.expect_ptr, self.cover_ptr, self.retire_ptr)}

        def commit():
            self.choices = found[:2]
            self.covered_last = covered
        later.append(commit)

    # ------------------------------------------------------------ stage A
    def stage_a_work(self):
        """Bytes for the compare and the forwarded link, in the cycle after the issue."""
        if self.stage_a is None:
            return
        thread, ext, first, count, lookup = self.stage_a
        self.stage_a = None
        source = self.ext_bytes(first, count) if ext else self.window_bytes(first, count)
        thread.q_side = source
        thread.link_forward = self.link_forward(thread.current) if lookup else None

    # ------------------------------------------------------------ stage C
    def stage_c(self, port, later, retire):
        me = self.threads[self.cycle % THREADS]
        link_data = self.take_data((me, "link"))
        hist_data = self.take_data((me, "hist"))
        flush = retire is not None and retire["flush"]
        alive = me.active and me.entry.alive and not flush
        proceed = alive and id(me.entry) not in self.covered_last
        oldest = me.active and me.q == self.expect_ptr
        outcome = {"free": not proceed}
        if alive and not proceed:
            self.count("step_abort")

        if proceed:
            if me.issued == "chunk":
                self.compare(me, hist_data, link_data, port, later, outcome, oldest)
            else:
                if me.issued == "word":
                    ext = self.ext[-1:] + [(me.word, hist_data, me.word_full)]
                    later.append(lambda ext=ext: setattr(self, "ext", ext))
                    # the word just read serves the chunk it was read for
                    self.ext_view = self.ext[-1:] + [(me.word, hist_data, True)]
                else:
                    self.ext_view = self.ext
                self.issue_more(me, port, later, oldest)
        if outcome["free"] and not flush:
            self.take_walk(me, port, later)
        self.count("step_" + str(me.issued) if me.active else "step_idle")

    def compare(self, me, hist_data, link_data, port, later, outcome, oldest):
        lane = me.lane
        equal = 0
        while equal < me.span and hist_data[lane + equal] == me.q_side[equal]:
            equal += 1
        all_equal = equal == me.span
        if me.first:
            me.next = me.link_forward if me.link_forward is not None else link_data
        limit = self.limit_at(me.q)
        room = me.matched + me.span < limit
        if me.checked and all_equal and room:
            me.matched += me.span
            self.ext_view = self.ext
            self.issue_more(me, port, later, oldest)
            return
        matched = me.matched + equal
        if me.checked and matched > me.length:
            me.length = matched
            me.distance = ahead(me.q, me.current)
            if oldest and matched >= 3:
                value = (me.q + matched) & MASK
                later.append(lambda value=value: setattr(self, "cover_request", value))
        reach = all_equal and not room
        if me.checked and not reach and me.left > 0:
            self.issue_first(me, me.next, me.left - 1, port)
            return
        entry = me.entry
        entry.done = True
        entry.length = me.length
        entry.distance = me.distance
        me.active = False
        outcome["free"] = True

    def issue_first(self, me, candidate, left, port):
        """First chunk of a candidate, and its link if more are allowed. The window check
        of the candidate travels with it."""
        distance = ahead(me.q, candidate)
        me.checked = 1 <= distance <= me.distance_limit
        me.current = candidate
        me.matched = 0
        me.first = True
        me.left = left
        me.lane = candidate & 7
        me.span = min(8 - me.lane, me.entry.short, self.limit_at(me.q))
        me.issued = "chunk"
        port["hist"] = ("read", "hist", (candidate >> 3) & 511, None, (me, "hist"))
        lookup = left > 0
        if lookup:
            port[link_macro(candidate)] = ("read", "link", candidate & 4095, None, (me, "link"))
        self.stage_a = (me, False, me.q, me.span, lookup)

    def issue_more(self, me, port, later, oldest):
        """Next chunk of the current candidate, from the window or the extension words."""
        me.first = False
        me.lane = 0
        first = (me.q + me.matched) & MASK
        count = min(8, self.limit_at(me.q) - me.matched)
        if self.window_holds(first, count):
            me.span = count
            me.issued = "chunk"
            port["hist"] = ("read", "hist", ((me.current + me.matched) >> 3) & 511, None, (me, "hist"))
            self.stage_a = (me, False, first, count, False)
            return
        me.issued = None
        me.span = 0
        if not oldest:
            self.count("stall_window")
            return
        ext = self.ext_view if self.ext_owner == me.q else []
        if self.ext_owner != me.q:
            later.append(lambda q=me.q: (setattr(self, "ext_owner", q), setattr(self, "ext", [])))
        # Only whole words, or the word just read, are used. The first and last word of
        # the chunk are looked for in the older and newer entry.
        low = ext[-2] if len(ext) >= 2 else None
        high = ext[-1] if ext else None
        first_word = first >> 3
        last_word = ((first + count - 1) & MASK) >> 3
        high_first = high is not None and high[2] and high[0] == first_word
        if high is not None and high[2] and high[0] == last_word and (
                first_word == last_word or (low is not None and low[2] and low[0] == first_word)):
            me.span = count
            me.issued = "chunk"
            port["hist"] = ("read", "hist", ((me.current + me.matched) >> 3) & 511, None, (me, "hist"))
            self.stage_a = (me, True, first, count, False)
            return
        if not self.written_to((first + count) & MASK):
            self.count("stall_input")
            self.hungry_next = True
            return
        missing = last_word if high_first else first_word
        behind = ((self.written >> 3) - last_word) & 0x1FFF
        me.word = missing
        me.word_full = missing != last_word or (behind != 0 and behind < 0x1000)
        me.issued = "word"
        self.count("ext_reads")
        port["hist"] = ("read", "hist", missing & 511, None, (me, "hist"))

    def take_walk(self, me, port, later):
        me.active = False
        me.issued = None
        for entry in self.choices:
            if entry.taken or not entry.alive:
                continue
            entry.taken = True
            if not entry.first_ok:
                entry.done = True
                return
            me.active = True
            me.entry = entry
            me.q = entry.q
            me.distance_limit = entry.distance_limit
            me.length = 0
            me.distance = 0
            self.issue_first(me, entry.old, self.tile.depth, port)
            me.checked = True
            return

    # ------------------------------------------------------------ commit queue
    def queue_writes(self, port, later):
        if self.cover_request is not None:
            value = self.cover_request
            if ahead(value, self.retire_ptr) > ahead(self.cover_ptr, self.retire_ptr):
                self.cover_ptr = value
            self.cover_request = None
        if port["head"] is None:
            for item in self.queue:
                if not item["head_done"]:
                    port["head"] = ("write", "head", item["bucket"], item["q"], None)
                    item["head_done"] = True
                    break
        for item in self.queue:
            if not item["link_done"]:
                macro = link_macro(item["q"])
                if port[macro] is None:
                    port[macro] = ("write", "link", item["q"] & 4095, item["old"], None)
                    item["link_done"] = True
                break
        finished = [item for item in self.queue if item["head_done"] and item["link_done"]]
        later.append(lambda: setattr(self, "queue", [i for i in self.queue if i not in finished]))

    # ------------------------------------------------------------ coder and port
    def output_side(self):
        """A code a cycle into the 64-bit packer, a beat every second cycle at the port."""
        if self.port_wait:
            self.port_wait -= 1
        if self.port_wait == 0:
            if self.final and self.packed <= 32:
                self.finished.append(self.cycle)
                self.final = False
                self.packed = 0
                self.port_wait = 2
            elif self.packed > 32 or (self.packed == 32 and not self.final):
                self.packed -= 32
                self.port_wait = 2
        if self.code is not None and not self.final:
            bits, final, symbol = self.code
            if symbol == "align":
                bits = 10 + (-(self.packed + 10)) % 8
            if self.packed + bits <= 64:
                self.packed += bits
                self.final = final
                self.code = None
        if self.code is None and self.symbols:
            symbol = self.symbols[0]
            if symbol[0] == "end" and not self.trailer:
                self.code = (0, False, "align")
                self.trailer = True
                return
            self.trailer = False
            self.code = (symbol_bits(symbol), symbol[0] == "end", symbol)
            self.emitted.append(self.symbols.pop(0))

    # ------------------------------------------------------------ run
    def run(self, tiles, depth):
        """Compresses the tiles as one stream at CTRL.DEPTH depth; returns the cycle of
        every tile's last output beat."""
        source = Source(tiles, depth)
        limit = 100 * sum(len(t) + 64 for t in tiles)
        while len(self.finished) < len(tiles):
            self.step(source)
            if self.cycle > limit:
                raise RuntimeError(f"no progress after {self.cycle} cycles")
        return list(self.finished)


def symbol_bits(symbol):
    kind = symbol[0]
    if kind == "literal":
        return 8 if symbol[1] < 144 else 9
    if kind == "match":
        length, distance = symbol[1], symbol[2]
        code = rfbe.deflate.length_symbol(length)
        bits = (7 if code < 23 else 8) + rfbe.deflate.LENGTH_EXTRA[code]
        code = rfbe.deflate.distance_symbol(distance)
        return bits + 5 + rfbe.deflate.DISTANCE_EXTRA[code]
    if kind == "begin":
        return 19 if symbol[1] else 3
    return 32


def tokens_of(emitted):
    """Per-tile token lists in the reference model's form."""
    tiles = []
    for symbol in emitted:
        if symbol[0] == "begin":
            tiles.append([])
        elif symbol[0] == "literal":
            tiles[-1].append(symbol[1])
        elif symbol[0] == "match":
            tiles[-1].append((symbol[1], symbol[2]))
    return tiles


def check_tokens(tiles, depth, emitted):
    """The schedule's decisions equal the reference model's."""
    stream = rfbe.DeflateStream(depth=depth + 1)
    got = tokens_of(emitted)
    if len(got) != len(tiles):
        raise AssertionError(f"{len(got)} tiles coded, {len(tiles)} given")
    for number, (data, tokens) in enumerate(zip(tiles, got)):
        stream.compress_tile(data)
        if tokens != stream.tokens:
            index = next((i for i, (a, b) in enumerate(zip(tokens, stream.tokens)) if a != b),
                         min(len(tokens), len(stream.tokens)))
            raise AssertionError(f"tile {number}: token {index} differs from the model")


# ---------------------------------------------------------------- workload
def workload_tiles(directory):
    pixels = read_hex(os.path.join(directory, "pixels.hex"), 4)
    kinds = []
    with open(os.path.join(directory, "tiles.txt")) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kinds.append(line.split()[1])
    count = len(pixels) // rfbe.TILE_PIXELS
    if count != len(kinds) or count * rfbe.TILE_PIXELS != len(pixels):
        raise ValueError(f"{directory}: {len(pixels)} pixels for {len(kinds)} tiles")
    tiles = [pixels[i * rfbe.TILE_PIXELS:(i + 1) * rfbe.TILE_PIXELS] for i in range(count)]
    return kinds, tiles


def tile_cycles(ends):
    """Cycles of each tile, from the previous tile's last beat to its own."""
    return [end - start for start, end in zip([0] + ends[:-1], ends)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycles per ZRLE tile of the deflate schedule.")
    parser.add_argument("--workload", default=os.path.join(ROOT, "tests", "cases", "workload"))
    parser.add_argument("--depth", type=int, default=3, help="CTRL.DEPTH, candidates less one")
    args = parser.parse_args(argv)

    kinds, pixel_tiles = workload_tiles(args.workload)
    tiles = [rfbe.zrle_tile(pixels) for pixels in pixel_tiles]
    model = DeflateCycles()
    ends = model.run(tiles, args.depth)
    check_tokens(tiles, args.depth, model.emitted)
    cycles = tile_cycles(ends)

    print(f"{'tile':>4}  {'kind':<13}{'zrle':>6}  {'cycles':>7}")
    per_kind = {}
    for number, (kind, data, count) in enumerate(zip(kinds, tiles, cycles)):
        per_kind.setdefault(kind, []).append(count)
        print(f"{number:>4}  {kind:<13}{len(data):>6}  {count:>7}")
    print()
    print(f"{len(tiles)} tiles at depth {args.depth + 1}, decisions equal to the reference model")
    print(f"mean {sum(cycles) / len(cycles):.0f} cycles per tile, max {max(cycles)}")
    for kind, values in per_kind.items():
        print(f"  {kind:<13} mean {sum(values) / len(values):7.0f}  max {max(values):6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
