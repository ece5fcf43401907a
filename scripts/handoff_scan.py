#!/usr/bin/env python3
# ============================================================================
# handoff_scan.py : scan chain order traced from the final netlist
# ============================================================================
"""Follows each chain from its scan input through the SCD pins of the
sg13g2_sdf* cells, lockup latches, buffers and the partition's own chains to
its scan output, on the connectivity that flow/handoff_scan.tcl dumps.
Writes the tester's scan description and exits 1 when a chain breaks, forks
or misses its scan output, or when a scan cell is on no chain."""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
PAD = re.compile(r"^sg13g2_IOPad")
# input, output, inverting
PASS = (
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_dlygate\w*_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
)


class Broken(Exception):
    pass


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.level = None
        self.scan_in = {}
        self.scan_out = {}
        self.partition = None
        self.ports = {}
        self.port_nets = {}
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.read()

    def read(self):
        if not self.path.is_file():
            raise Broken(f"missing file {self.path}")
        complete = False
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind == "pin" and len(fields) == 6:
                _, inst, master, term, direction, net = fields
                self.masters[inst] = master
                self.pins.setdefault(inst, {})[term] = net
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, term)
                else:
                    self.loads.setdefault(net, []).append((inst, term))
            elif kind == "port" and len(fields) == 4:
                self.ports[fields[1]] = (fields[2], fields[3])
                self.port_nets.setdefault(fields[3], []).append(fields[1])
            elif kind in ("scan_in", "scan_out") and len(fields) == 3 and fields[1].isdigit():
                getattr(self, kind)[int(fields[1])] = fields[2]
            elif kind == "level" and len(fields) == 2:
                self.level = fields[1]
            elif kind == "partition" and len(fields) == 2:
                self.partition = fields[1]
            elif kind == "end" and len(fields) == 1:
                complete = True
            else:
                raise Broken(f"{self.path}:{number}: unparsed line '{line[:120]}'")
        if not complete:
            raise Broken(f"{self.path}: no end line, the dump is cut short")
        if not self.scan_in or sorted(self.scan_in) != sorted(self.scan_out):
            raise Broken(f"{self.path}: scan inputs {sorted(self.scan_in)} and outputs {sorted(self.scan_out)} differ")

    def net_of(self, name):
        """Net of a port or of an instance pin given as inst/term."""
        if name in self.ports:
            return self.ports[name][1]
        inst, _, term = name.rpartition("/")
        net = self.pins.get(inst, {}).get(term)
        if net is None:
            raise Broken(f"no port or connected pin {name}")
        return net

    def flops(self):
        return sorted(inst for inst, master in self.masters.items() if FLOP.match(master))


def passing(master):
    for pattern, source, sink, inverting in PASS:
        if pattern.match(master):
            return source, sink, inverting
    return None


# ---------------------------------------------------------------- trace
def next_elements(netlist, net, end):
    """Scan elements that the net reaches through buffers and inverters."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if end[0] == "port" and end[1] in netlist.port_nets.get(current, []):
            found.append(("end", end[1], None, inverted))
        for inst, term in netlist.loads.get(current, []):
            master = netlist.masters[inst]
            if end == ("pin", f"{inst}/{term}"):
                found.append(("end", inst, term, inverted))
            elif FLOP.match(master) and term == "SCD":
                found.append(("cell", inst, term, inverted))
            elif LATCH.match(master) and term == "D":
                found.append(("lockup", inst, term, inverted))
            elif inst == netlist.partition and re.fullmatch(r"scan_in\[\d+\]", term):
                found.append(("block", inst, term, inverted))
            else:
                through = passing(master)
                if through and term == through[0] and through[1] in netlist.pins[inst]:
                    queue.append((netlist.pins[inst][through[1]], inverted != through[2]))
    return found


def falling(netlist, inst):
    """A cell behind an odd number of clock inverters shifts on the falling edge."""
    net = netlist.pins[inst].get("CLK")
    inverters = 0
    for _ in range(64):
        if net not in netlist.drivers:
            break
        driver, _ = netlist.drivers[net]
        master = netlist.masters[driver]
        through = passing(master)
        if through:
            inverters += through[2]
            net = netlist.pins[driver].get(through[0])
        elif GATE.match(master):
            net = netlist.pins[driver].get("CLK")
        else:
            break
    return inverters % 2 == 1


def port_before(netlist, name):
    """The port that a scan input pin stands behind, through its input pad."""
    if name in netlist.ports:
        return name
    inst = name.rpartition("/")[0]
    if PAD.match(netlist.masters.get(inst, "")):
        ports = netlist.port_nets.get(netlist.pins[inst].get("pad"), [])
        if len(ports) == 1:
            return ports[0]
    raise Broken(f"scan input {name} is neither a port nor an input pad's output")


def port_after(netlist, name):
    """The port that a scan output pin reaches through its mux, buffers and pad."""
    if name in netlist.ports:
        return name
    inst = name.rpartition("/")[0]
    queue = [net for term, net in netlist.pins.get(inst, {}).items() if netlist.drivers.get(net) == (inst, term)]
    ports = set()
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        ports.update(port for port in netlist.port_nets.get(net, []) if netlist.ports[port][0] == "OUTPUT")
        for load, term in netlist.loads.get(net, []):
            master = netlist.masters[load]
            through = passing(master)
            if through and term == through[0] and through[1] in netlist.pins[load]:
                queue.append(netlist.pins[load][through[1]])
            elif PAD.match(master) and term == "c2p" and "pad" in netlist.pins[load]:
                queue.append(netlist.pins[load]["pad"])
    if len(ports) != 1:
        raise Broken(f"scan output {name} reaches {len(ports)} output ports ({', '.join(sorted(ports)) or 'none'})")
    return ports.pop()


def trace(netlist, index, blocks=None):
    """Elements of one chain from scan input to scan output, as
    (kind, instance, pin, edge); a block's chain is spliced in."""
    start = netlist.scan_in[index]
    finish = netlist.scan_out[index]
    end = ("port", finish) if finish in netlist.ports else ("pin", finish)
    net = netlist.net_of(start)
    elements = []
    inverted = False
    seen = set()
    previous = start
    for _ in range(len(netlist.masters) + 2):
        found = next_elements(netlist, net, end)
        if not found:
            raise Broken(f"chain {index} stops at net {net} after {previous}: no scan cell, lockup or scan output on it")
        if len(found) > 1:
            names = ", ".join(f"{inst}/{term}" if term else inst for _, inst, term, _ in found[:4])
            raise Broken(f"chain {index} forks at net {net} after {previous} to {names}")
        kind, inst, term, flip = found[0]
        inverted = inverted != flip
        if kind == "end":
            return elements, inverted
        if inst in seen:
            raise Broken(f"chain {index} comes back to {inst}")
        seen.add(inst)
        if kind == "cell":
            elements.append(("cell", inst, term, "fall" if falling(netlist, inst) else "rise"))
            net = netlist.pins[inst].get("Q")
        elif kind == "lockup":
            elements.append(("lockup", inst, term, ""))
            net = netlist.pins[inst].get("Q")
        else:
            inner = int(re.search(r"\d+", term).group())
            if blocks is None or inner not in blocks:
                raise Broken(f"chain {index} enters {inst}/{term}, whose own chain {inner} is not traced")
            elements.append(("block", inst, term, blocks[inner]))
            seen.discard(inst)
            net = netlist.pins[inst].get(f"scan_out[{inner}]")
        if net is None:
            raise Broken(f"chain {index}: {inst} has no connected output")
        previous = f"{inst}/{term}"
    raise Broken(f"chain {index} does not end")


def shift_length(elements):
    """Shift cycles: a falling-edge cell after a rising-edge element takes
    its bit in the same cycle, as the flow's stitching counts it."""
    length = 0
    before = None
    for kind, inst, term, detail in elements:
        if kind == "lockup":
            continue
        if kind == "block":
            length += detail["length"]
            edge = "rise"
        else:
            length += 1
            edge = detail
            if edge == "fall" and before == "rise":
                length -= 1
        before = edge
    return length


def chains_of(netlist, blocks=None, prefix=""):
    chains = {}
    for index in sorted(netlist.scan_in):
        elements, inverted = trace(netlist, index, blocks)
        cells = []
        for kind, inst, term, detail in elements:
            if kind == "block":
                cells.extend(detail["cells"])
            elif kind == "cell":
                cells.append((f"{prefix}{inst}", term, detail))
            else:
                cells.append((f"{prefix}{inst}", term, "lockup"))
        chains[index] = {
            "scan_in": port_before(netlist, netlist.scan_in[index]),
            "scan_out": port_after(netlist, netlist.scan_out[index]),
            "elements": elements,
            "cells": cells,
            "length": shift_length(elements),
            "inverted": inverted,
        }
    return chains


def unchained(netlist, chains):
    on_chain = set()
    for chain in chains.values():
        on_chain.update(inst for kind, inst, _, _ in chain["elements"] if kind == "cell")
    return [inst for inst in netlist.flops() if inst not in on_chain]


# ---------------------------------------------------------------- flow's record
def compare(chains, path):
    """Lines on how the flow's scan_chains.txt, written at placement, stands
    against the traced order."""
    path = Path(path)
    if not path.is_file():
        return [f"flow's {path}: missing"]
    recorded = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^chain\s+(\d+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s+elements\s+(\d+)$", line)
        if match:
            recorded[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4), int(match.group(5)))
    notes = []
    for index, chain in chains.items():
        names = [inst for _, inst, _, _ in chain["elements"]]
        traced = (chain["length"], names[0], names[-1], len(names))
        if index not in recorded:
            notes.append(f"flow's {path}: chain {index} not listed")
        elif recorded[index] != traced:
            notes.append(f"flow's {path}: chain {index} differs, length {recorded[index][0]} first {recorded[index][1]} "
                         f"last {recorded[index][2]} elements {recorded[index][3]} against "
                         f"{traced[0]} {traced[1]} {traced[2]} {traced[3]} traced")
        else:
            notes.append(f"flow's {path}: chain {index} agrees (length, first, last, element count)")
    return notes


# ---------------------------------------------------------------- description
def write(chains, path, source, notes):
    lines = [
        f"# Written by scripts/handoff_scan.py, traced from {source}",
        "# length: shift cycles; a falling-edge cell shifts in the cycle of the rising-edge element before it",
        "# cell POSITION PIN EDGE, from scan input to scan output; latch lines are lockup latches, which take no cycle",
    ]
    lines += [f"# {note}" for note in notes]
    for index, chain in chains.items():
        lines += [
            f"chain {index}",
            f"scan_in {chain['scan_in']}",
            f"scan_out {chain['scan_out']}",
            f"length {chain['length']}",
            f"cells {sum(1 for cell in chain['cells'] if cell[2] != 'lockup')}",
            f"inverted {'yes' if chain['inverted'] else 'no'}",
        ]
        position = 0
        for inst, term, edge in chain["cells"]:
            if edge == "lockup":
                lines.append(f"latch - {inst}/{term}")
            else:
                position += 1
                lines.append(f"cell {position} {inst}/{term} {edge}")
        lines.append("end")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def describe(dump, out, partition_dump=None, record=None):
    """Traces a level, and the partition first where the chip's chains pass
    through it. Returns the chains; raises Broken on any break."""
    netlist = Netlist(dump)
    blocks = None
    if netlist.partition:
        if partition_dump is None:
            raise Broken(f"{dump} names partition {netlist.partition}, but no partition dump was given")
        inner = Netlist(partition_dump)
        inner_chains = chains_of(inner, prefix=f"{netlist.partition}/")
        left = unchained(inner, inner_chains)
        if left:
            raise Broken(f"{len(left)} scan cells of the partition are on no chain, first {left[0]}")
        blocks = inner_chains
    chains = chains_of(netlist, blocks)
    left = unchained(netlist, chains)
    if left:
        raise Broken(f"{len(left)} scan cells are on no chain, first {left[0]}")
    notes = compare(chains, record) if record else []
    write(chains, out, dump, notes)
    return chains, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("out")
    parser.add_argument("--partition-dump")
    parser.add_argument("--record", help="the flow's scan_chains.txt, compared with the trace")
    arguments = parser.parse_args()
    try:
        chains, notes = describe(arguments.dump, arguments.out, arguments.partition_dump, arguments.record)
    except Broken as error:
        print(f"scan: FAIL {error}")
        return 1
    for index, chain in chains.items():
        print(f"scan: chain {index} {chain['scan_in']} to {chain['scan_out']}, length {chain['length']}, "
              f"{len(chain['cells'])} elements")
    for note in notes:
        print(f"scan: {note}")
    print(f"scan: PASS, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
