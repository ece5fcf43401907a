#!/usr/bin/env python3
# ============================================================================
# timing_split.py : slack between timing views, split by cause
# ============================================================================
"""Run from the repository root. Exits 1 on a missing file, a failed or
timed-out session, or a line of a session or report that cannot be read."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fill_effect  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("rfbe_deflate", "rfbe_chip")
PARTITION = "rfbe_deflate"
INSTANCE = "u_core/u_deflate"
CHECKS = {"setup": ("max", "slow"), "hold": ("min", "fast")}
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"

# Settings in the order of the chain, each changing one input of the one before
DATABASE_SETTINGS = ("signoff", "liberty", "extraction", "fill")
NETLIST_SETTINGS = ("netlist", "flat")
CAUSES = (("liberty", "signoff", "liberty"), ("extraction", "liberty", "extraction"), ("fill", "extraction", "fill"))

ALLOWED = r"Creating black box for|\[WARNING ORD-2056\]"

# Reports print 3 (flow) and 4 (hand-off) decimals
FLOW_TOLERANCE = 0.0006
HANDOFF_TOLERANCE = 0.00006

SESSION_LINE = re.compile(rf"^(?:(session) (\w+) (setup|hold)|(unannotated|partial) (\d+)|(worst) ({NUMBER}) (\S+)"
                          rf"|(slack) ({NUMBER}) (\S+)|(end) (\d+))$")
TSV_SLACK = re.compile(rf"^slack\t(max|min)\t([\w ]+)\t([01])\t({NUMBER})\t([^\t]+)\t([^\t]*)$")
SO_SETTING = re.compile(r"^set ::so::(odb|libs|spef|sdc|vars|root|helper) (.*)$")


class Failure(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty file {path}")
    return path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


# ---------------------------------------------------------------- project settings
def level_modes(level):
    path = require(ROOT / "signoff" / f"{level}.toml")
    found = [mode.get("name") for mode in tomllib.loads(path.read_text()).get("mode", [])]
    if not found or not all(found):
        raise Failure(f"{path}: no [[mode]] with a name")
    return found


def kit_names():
    """Corner names and SRAM list of flow/kit.tcl."""
    text = (ROOT / "flow" / "kit.tcl").read_text()
    names = {}
    for kind, corner, name in re.findall(r"^set kit_corner_(cell|sram|io)\((\w+)\)\s+(\S+)$", text, re.M):
        names[kind, corner] = name
    srams = re.search(r"^set kit_sram_list\s+\{([^}]*)\}", text, re.M)
    for kind in ("cell", "sram", "io"):
        for corner in ("slow", "fast"):
            if (kind, corner) not in names:
                raise Failure(f"flow/kit.tcl sets no kit_corner_{kind}({corner})")
    if not srams:
        raise Failure("flow/kit.tcl sets no kit_sram_list")
    return names, srams.group(1).split()


def signoff_corner(corner):
    names, _ = kit_names()
    return names["cell", corner]


def kit_liberty(corner, with_io, pdk_root):
    names, srams = kit_names()
    base = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    files = [base / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{names['cell', corner]}.lib"]
    files += [base / "sg13g2_sram" / "lib" / f"{sram}_{names['sram', corner]}.lib" for sram in srams]
    if with_io:
        files.append(base / "sg13g2_io" / "lib" / f"sg13g2_io_{names['io', corner]}.lib")
    return [str(require(path)) for path in files]


# ---------------------------------------------------------------- sign-off run
def signoff_session(folder, mode, corner):
    """Database, Liberty, parasitics, constraints and variables named at the
    head of the sign-off run's own session script."""
    path = require(Path(folder) / "timing" / mode / signoff_corner(corner) / "sta.tcl")
    found = {}
    for line in path.read_text().splitlines():
        match = SO_SETTING.match(line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("[list"):
            found[name] = re.findall(r'"([^"]*)"', value)
        elif re.fullmatch(r'"[^"]*"', value):
            found[name] = value[1:-1]
        else:
            raise Failure(f"{path}: unparsed line '{line}'")
    missing = [name for name in ("odb", "libs", "spef", "sdc", "vars", "root", "helper") if name not in found]
    if missing:
        raise Failure(f"{path}: no ::so::{', ::so::'.join(missing)}")
    if not found["spef"]:
        raise Failure(f"{path}: the session read no parasitics")
    return found


def signoff_slacks(folder, mode, corner, side):
    """Endpoint -> (slack, role, port) of one side of a sign-off session."""
    path = require(Path(folder) / "timing" / mode / signoff_corner(corner) / "sta.tsv")
    slacks, worst, ended = {}, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("slack\t"):
            match = TSV_SLACK.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            which, role, port, slack, end, _ = match.groups()
            if which == side and (end not in slacks or float(slack) < slacks[end][0]):
                slacks[end] = (float(slack), role, port == "1")
        elif line.startswith(f"worst\t{side}\t"):
            words = line.split("\t")
            if len(words) != 3 or not re.fullmatch(NUMBER, words[2]):
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            worst = float(words[2])
        elif line == "end":
            ended = True
    if not ended or worst is None or not slacks:
        raise Failure(f"{path}: the session did not end, or holds no {side} slack")
    return slacks, worst


def choose(level, folder, check, count):
    """The count worst endpoints over every mode, each in its worst mode; a
    tie goes to the mode listed first."""
    side, corner = CHECKS[check]
    best = {}
    for mode in level_modes(level):
        slacks, _ = signoff_slacks(folder, mode, corner, side)
        for end, (slack, role, port) in slacks.items():
            if end not in best or slack < best[end]["signoff"]:
                best[end] = {"end": end, "mode": mode, "signoff": slack, "role": role, "port": port}
    rows = sorted(best.values(), key=lambda row: (row["signoff"], row["end"]))[:count]
    if len(rows) < count:
        raise Failure(f"{level} {check}: {len(rows)} endpoints, fewer than {count}")
    return rows


# ---------------------------------------------------------------- other views
def read_report_paths(path, side):
    """Endpoint pin and slack of each path of one side in a report_checks
    listing."""
    paths, last, pin, kind = [], None, None, None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^Path Type: (max|min)$", line)
        if match:
            kind = match.group(1)
        if re.search(r"\sdata arrival time$", line) and pin is None:
            match = re.search(r"\s[\^v] (\S+) \([^)]*\)$", last or "")
            if not match:
                raise Failure(f"{path}: no endpoint pin before '{line.strip()}'")
            pin = match.group(1)
        match = re.match(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if pin is None or kind is None:
                raise Failure(f"{path}: slack '{line.strip()}' without a path")
            if kind == side:
                paths.append((pin, float(match.group(1))))
            pin, kind = None, None
        last = line
    return paths


def report_figure(path, key):
    for line in require(path).read_text().splitlines():
        if line.startswith(f"{key} "):
            value = line.split(" ", 1)[1]
            if not re.fullmatch(NUMBER, value):
                raise Failure(f"{path}: unparsed line '{line}'")
            return float(value)
    raise Failure(f"{path}: no {key}")


def views(level, rows, check, folders, notes):
    """Slack of each row in the fill-signoff, flow and hand-off views. The
    fill-effect sessions without and with fill stand for the flow's final and
    the hand-off's timing, and are held against their reports."""
    side, corner = CHECKS[check]
    for mode in sorted({row["mode"] for row in rows}):
        chosen = [row for row in rows if row["mode"] == mode]
        bare = fill_effect.check_ends(folders["fill"], "bare", mode, check)
        filled = fill_effect.check_ends(folders["fill"], "filled", mode, check)
        estimate = fill_effect.read_slacks(folders["fill_signoff"] / mode / check / "slacks.txt", mode, check)
        for row in chosen:
            if row["end"] not in bare or row["end"] not in filled:
                raise Failure(f"{folders['fill']}: {check} endpoint {row['end']} not timed in {mode}")
            row["flow"], row["handoff"] = bare[row["end"]], filled[row["end"]]
            row["fill_signoff"] = None
            if row["end"] in estimate:
                row["fill_signoff"] = estimate[row["end"]] + filled[row["end"]] - bare[row["end"]]

        # Flow report: worst slack and listed paths, at 3 decimals
        report = folders["from"] / level / "reports" / f"final_{mode}_{corner}.timing.txt"
        figure = report_figure(report, "wns" if check == "setup" else "hold_wns")
        if abs(figure - min(bare.values())) > FLOW_TOLERANCE:
            raise Failure(f"{report}: worst {check} slack {figure:+.3f} ns, fill-effect session without fill "
                          f"{min(bare.values()):+.4f} ns")
        listed = read_report_paths(report, side)
        agree = [pin for pin, slack in listed if pin in bare and abs(slack - bare[pin]) <= FLOW_TOLERANCE]
        notes.append(f"{level} {mode} {check}: flow report worst {figure:+.3f} ns, "
                     f"{len(agree)} of {len(listed)} listed paths within {FLOW_TOLERANCE} ns of the session without fill")

        # Hand-off report: worst slack and its ten paths, at 4 decimals
        report = folders["handoff"] / level / "timing" / f"{mode}_{corner}.txt"
        figure = report_figure(report, f"{check}_wns")
        listed = read_report_paths(report, side)
        if not listed:
            raise Failure(f"{report}: no path")
        for pin, slack in listed:
            if pin not in filled or abs(slack - filled[pin]) > HANDOFF_TOLERANCE:
                raise Failure(f"{report}: {pin} {slack:+.4f} ns, fill-effect session with fill "
                              f"{filled.get(pin, float('nan')):+.4f} ns")
        if abs(figure - min(filled.values())) > HANDOFF_TOLERANCE:
            raise Failure(f"{report}: worst {check} slack {figure:+.4f} ns, fill-effect session with fill "
                          f"{min(filled.values()):+.4f} ns")
        notes.append(f"{level} {mode} {check}: hand-off report worst {figure:+.4f} ns, its {len(listed)} paths "
                     "agree with the session with fill")


# ---------------------------------------------------------------- sessions
def read_session(path, setting, check, ends):
    """Figures of one session's output; every listed endpoint must be there."""
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    figures, slacks, count = {}, {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = SESSION_LINE.match(line)
        if not match or count is not None:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        key, *values = [group for group in match.groups() if group is not None]
        if key == "session":
            if values != [setting, check]:
                raise Failure(f"{path}: written for {' '.join(values)}, not {setting} {check}")
            figures["session"] = True
        elif key == "slack":
            slacks[values[1]] = float(values[0])
        elif key == "end":
            count = int(values[0])
        elif key == "worst":
            figures["worst"], figures["worst_end"] = float(values[0]), values[1]
        else:
            figures[key] = float(values[0])
    if count is None or count != len(slacks) or "session" not in figures:
        raise Failure(f"{path}: the session did not end, or listed {count} endpoints for {len(slacks)} slacks")
    for key in ("unannotated", "partial", "worst"):
        if key not in figures:
            raise Failure(f"{path}: no {key}")
    if figures["partial"]:
        raise Failure(f"{path}: {figures['partial']:.0f} partially annotated drivers")
    missing = [end for end in ends if end not in slacks]
    if missing:
        raise Failure(f"{path}: no slack for {len(missing)} endpoints, first {missing[0]}")
    figures["slacks"] = slacks
    return figures


# ---------------------------------------------------------------- flat parasitics
# OpenSTA times a net that crosses the partition's edge by the parasitics of
# its highest net, so the partition's own wire on such a net, read with
# read_spef -path, is never used (0.18 pF on the clock). Each of those wires
# is joined to the top's net in a copy of the top's SPEF, with its coupling
# grounded as read_spef does, and left out of a copy of the partition's.
def spef_parts(path):
    """Header lines, name map and each D_NET of a SPEF as a list of lines."""
    header, names, nets, current = [], {}, [], None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                current = [line]
                nets.append(current)
            elif current is None:
                header.append(line)
                match = re.match(r"^(\*\d+) (\S+)$", line.rstrip("\n"))
                if match:
                    names[match.group(1)] = match.group(2)
            else:
                current.append(line)
                if line.startswith("*END"):
                    current = None
    if current is not None or not nets:
        raise Failure(f"{path}: no D_NET, or one without *END")
    return header, names, nets


def spef_unit(header, path, key):
    for line in header:
        if line.startswith(key):
            return line.split()[1:]
    raise Failure(f"{path}: no {key}")


def sections(lines):
    found, section = {"*CONN": [], "*CAP": [], "*RES": []}, None
    for line in lines[1:]:
        word = line.split()[0] if line.strip() else ""
        if word in found:
            section = word
        elif word == "*END":
            section = None
        elif section and line.strip():
            found[section].append(line.split())
    return found


def stitch(top_path, partition_path, instance, top_out, partition_out):
    top_header, top_names, top_nets = spef_parts(top_path)
    header, names, nets = spef_parts(partition_path)
    for key in ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        if spef_unit(top_header, top_path, key) != spef_unit(header, partition_path, key):
            raise Failure(f"{partition_path}: {key} differs from {top_path}")
    escaped = instance.replace("/", "\\/")
    ids = [key for key, name in top_names.items() if name == escaped]
    if len(ids) != 1:
        raise Failure(f"{top_path}: {len(ids)} name map entries for {escaped}")
    prefix = ids[0] + ":"

    def resolve(node):
        name, _, pin = node.partition(":")
        return f"{escaped}/{names.get(name, name)}:{pin}" if pin else node

    # Partition nets by their port
    ports, kept = {}, []
    for lines in nets:
        conn = sections(lines)["*CONN"]
        edge = [words[1] for words in conn if words[0] == "*P"]
        if len(edge) > 1:
            raise Failure(f"{partition_path}: {lines[0].split()[1]} meets {len(edge)} ports")
        if edge:
            ports[edge[0].replace("\\", "")] = lines
        else:
            kept.append(lines)

    joined = set()
    with open(top_out, "w") as writer:
        writer.writelines(top_header)
        for lines in top_nets:
            conn = sections(lines)["*CONN"]
            inner = [words[1] for words in conn if words[0] == "*I" and words[1].startswith(prefix)]
            extra = [(node, ports[node[len(prefix):].replace("\\", "")]) for node in inner
                     if node[len(prefix):].replace("\\", "") in ports]
            if not extra:
                writer.writelines(lines)
                continue
            name = lines[0].split()[1]
            total = float(lines[0].split()[2])
            added = {"*CONN": [], "*CAP": [], "*RES": []}
            for number, (edge, partition_lines) in enumerate(extra, 1):
                joined.add(edge)
                own = sections(partition_lines)
                net = partition_lines[0].split()[1]
                total += float(partition_lines[0].split()[2])
                port = [words[1] for words in own["*CONN"] if words[0] == "*P"][0]

                def node(text, net=net, port=port, edge=edge, number=number):
                    if text == port:
                        return edge
                    if text.startswith(net + ":"):
                        return f"{name}:{number * 1000000 + int(text[len(net) + 1:])}"
                    return resolve(text)
                added["*CONN"] += [" ".join(["*I", resolve(words[1])] + words[2:]) for words in own["*CONN"]
                                   if words[0] == "*I"]
                pins = {words[1] for words in own["*CONN"]}

                def mine(words, net=net, pins=pins):
                    inside = [text for text in words[1:-1] if text in pins or text.startswith(net + ":")]
                    if not inside:
                        raise Failure(f"{partition_path}: no node of {net} in '{' '.join(words)}'")
                    return inside[0]
                added["*CAP"] += [f"{node(mine(words))} {words[-1]}" for words in own["*CAP"]]
                added["*RES"] += [f"{node(words[1])} {node(words[2])} {words[3]}" for words in own["*RES"]]
            writer.write(f"*D_NET {name} {total:.6g}\n")
            counts = {key: len(value) for key, value in sections(lines).items()}
            section = None
            for line in lines[1:]:
                word = line.split()[0] if line.strip() else ""
                if word in ("*CAP", "*RES", "*END") and section:
                    writer.writelines(flush(section, added, counts))
                    section = None
                if word == "*END":
                    for rest in ("*CAP", "*RES"):
                        if added[rest]:
                            writer.write(f"{rest}\n")
                            writer.writelines(flush(rest, added, counts))
                if word in added:
                    section = word
                writer.write(line)
    with open(partition_out, "w") as writer:
        writer.writelines(header)
        for lines in kept + [lines for port, lines in ports.items() if prefix + port not in
                             {edge.replace("\\", "") for edge in joined}]:
            writer.writelines(lines)
    return len(joined), len(ports)


def flush(section, added, counts):
    lines = added[section]
    added[section] = []
    if section == "*CONN":
        return [f"{line}\n" for line in lines]
    return [f"{counts[section] + number} {line}\n" for number, line in enumerate(lines, 1)]


def run_session(command, environment, log, output, timeout):
    output.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise Failure(f"{log}: no {command[0]} on the path")
        except subprocess.TimeoutExpired:
            raise Failure(f"{log}: timed out after {timeout} s")
    # Pad-ring cells without Liberty are linked as black boxes, and the kit's
    # Liberty holds cells without a LEF
    errors = [line for line in Path(log).read_text(errors="replace").splitlines()
              if re.match(r"^(\[ERROR|Error|\[WARNING|Warning)", line) and not re.search(ALLOWED, line)]
    if result.returncode or errors:
        raise Failure(f"{log}: exit {result.returncode} {' '.join(errors[:3])}")
    return time.time() - start


def plan(arguments, rows):
    """Every session as (level, mode, check, setting, environment, kind, ends)."""
    folders = arguments.folders
    jobs = []
    for level in LEVELS:
        top = level != PARTITION
        for check, (_, corner) in CHECKS.items():
            groups = sorted({row["mode"] for row in rows[level][check]})
            if top:
                groups = sorted(set(groups) | {row["mode"] for row in rows[PARTITION][check] if not row["port"]})
            for mode in groups:
                session = signoff_session(folders[level]["signoff"], mode, corner)
                ends = [row["end"] for row in rows[level][check] if row["mode"] == mode]
                handoff_libs = kit_liberty(corner, top, arguments.pdk_root)
                if top:
                    handoff_libs.append(str(require(folders["from"] / PARTITION / f"{PARTITION}_{corner}.lib")))
                filled = str(require(folders[level]["fill"] / f"filled_{corner}.spef"))
                common = {"SPLIT_CHECK": check, "SPLIT_THREADS": str(arguments.threads),
                          "SPLIT_HELPER": str(require(session["helper"])), "SPLIT_VARS": " ".join(session["vars"]),
                          "SPLIT_SDC": " ".join(repository_sdc(session, level)), "SPLIT_ODB": "",
                          "SPLIT_NETLISTS": "", "SPLIT_TOP": "", "SPLIT_PARTITION_SPEF": "",
                          "SPLIT_PARTITION_PATH": ""}
                spefs = {"signoff": str(require(session["spef"])), "liberty": str(require(session["spef"])),
                         "extraction": str(require(folders["from"] / level / f"final_{corner}.spef")),
                         "fill": filled}
                if ends:
                    odb = require(session["odb"])
                    same_database(odb, require(folders["from"] / level / "final.odb"))
                    for setting in DATABASE_SETTINGS:
                        libs = session["libs"] if setting == "signoff" else handoff_libs
                        environment = {**common, "SPLIT_SETTING": setting, "SPLIT_ODB": str(odb),
                                       "SPLIT_LIBS": " ".join(str(require(lib)) for lib in libs),
                                       "SPLIT_SPEF": spefs[setting]}
                        jobs.append((level, mode, check, setting, environment, "openroad", ends))
                if not top:
                    continue
                flat_ends = ends + [f"{INSTANCE}/{row['end']}" for row in rows[PARTITION][check]
                                    if row["mode"] == mode and not row["port"]]
                netlists = {"netlist": [str(require(folders["from"] / level / "final.v"))],
                            "flat": [str(require(folders["from"] / PARTITION / "final.v")),
                                     str(require(folders["from"] / level / "final.v"))]}
                for setting in NETLIST_SETTINGS:
                    environment = {**common, "SPLIT_SETTING": setting, "SPLIT_TOP": level, "SPLIT_SPEF": filled,
                                   "SPLIT_NETLISTS": " ".join(netlists[setting]),
                                   "SPLIT_LIBS": " ".join(handoff_libs if setting == "netlist" else handoff_libs[:-1])}
                    if setting == "flat":
                        partition = require(folders[PARTITION]["fill"] / f"filled_{corner}.spef")
                        top_spef, partition_spef = flat_parasitics(arguments, corner, filled, partition)
                        environment.update({"SPLIT_SPEF": top_spef, "SPLIT_PARTITION_SPEF": partition_spef,
                                            "SPLIT_PARTITION_PATH": INSTANCE})
                    jobs.append((level, mode, check, setting, environment, "sta",
                                 ends if setting == "netlist" else flat_ends))
    return jobs


def flat_parasitics(arguments, corner, top, partition):
    folder = arguments.out / "rfbe_chip" / "parasitics"
    paths = (folder / f"rfbe_chip_{corner}.spef", folder / f"{PARTITION}_{corner}.spef")
    if paths not in STITCHED:
        folder.mkdir(parents=True, exist_ok=True)
        joined, edge = stitch(top, partition, INSTANCE, *paths)
        if not joined:
            raise Failure(f"{partition}: no net of the partition's edge was joined to {top}")
        (folder / f"joined_{corner}.txt").write_text(f"flat {corner}: {joined} of the partition's {edge} edge nets "
                                                    "joined to the top's nets\n")
        STITCHED.add(paths)
    return tuple(str(path) for path in paths)


STITCHED = set()


def repository_sdc(session, level):
    """The sign-off run's SDC files as paths of this repository, once every
    file of the level's constraints is shown to be the one it read."""
    root = Path(session["root"])
    for path in sorted((ROOT / "constraints" / level).glob("*.sdc")):
        theirs = root / "constraints" / level / path.name
        if not theirs.is_file():
            raise Failure(f"cannot compare {path.relative_to(ROOT)} with the sign-off run's {theirs}")
        if theirs.read_bytes() != path.read_bytes():
            raise Failure(f"{path.relative_to(ROOT)} differs from the sign-off run's {theirs}")
    files = []
    for sdc in session["sdc"]:
        relative = Path(sdc).relative_to(root)
        require(ROOT / relative)
        files.append(str(relative))
    return files


DIGESTS = {}


def same_database(first, second):
    for path in (first, second):
        if path not in DIGESTS:
            DIGESTS[path] = digest(path)
    if DIGESTS[first] != DIGESTS[second]:
        raise Failure(f"{first} differs from {second}: the sign-off run timed another database")


def session_paths(out, level, mode, check, setting):
    folder = out / level / "sessions"
    stem = f"{mode}_{check}_{setting}"
    return folder / f"{stem}.txt", folder / f"{stem}.log", folder / f"{stem}.ends"


def run_sessions(arguments, rows):
    jobs = plan(arguments, rows)
    tools = {"openroad": arguments.openroad.split() + ["-threads", str(arguments.threads)],
             "sta": arguments.sta.split()}
    script = str(ROOT / "flow" / "timing_split.tcl")
    for number, (level, mode, check, setting, environment, kind, ends) in enumerate(jobs, 1):
        output, log, listing = session_paths(arguments.out, level, mode, check, setting)
        output.parent.mkdir(parents=True, exist_ok=True)
        listing.write_text("".join(f"{end}\n" for end in ends))
        environment = {**environment, "SPLIT_ENDPOINTS": str(listing), "SPLIT_OUT": str(output)}
        seconds = run_session(tools[kind] + [script], environment, log, output, arguments.timeout)
        print(f"timing_split: {number}/{len(jobs)} {level} {mode} {check} {setting} {seconds:.0f} s", flush=True)
    (arguments.out / "libraries.txt").write_text(library_changes(jobs))


def library_changes(jobs):
    """Liberty files that the sign-off and hand-off settings read differently."""
    lines = []
    for level, mode, check, setting, environment, kind, ends in jobs:
        if setting != "signoff":
            continue
        after = next(job[4] for job in jobs if job[:3] == (level, mode, check) and job[3] == "liberty")
        before = environment["SPLIT_LIBS"].split()
        for old in before:
            twin = [new for new in after["SPLIT_LIBS"].split() if Path(new).name == Path(old).name]
            if not twin:
                lines.append(f"{level} {mode} {check}: read at sign-off only: {old}")
            elif digest(old) != digest(twin[0]):
                lines.append(f"{level} {mode} {check}: differs: {old} {twin[0]}")
        for new in after["SPLIT_LIBS"].split():
            if Path(new).name not in {Path(old).name for old in before}:
                lines.append(f"{level} {mode} {check}: read at hand-off only: {new}")
    return "".join(f"{line}\n" for line in lines)


# ---------------------------------------------------------------- split
def split(arguments, rows):
    """Each row's slack in every setting, and the steps between them."""
    checks = {}
    for level in LEVELS:
        for check in CHECKS:
            for row in rows[level][check]:
                mode = row["mode"]
                row["settings"] = {}
                settings = DATABASE_SETTINGS + (NETLIST_SETTINGS if level != PARTITION else ())
                for setting in settings:
                    output, _, _ = session_paths(arguments.out, level, mode, check, setting)
                    key = (level, mode, check, setting)
                    if key not in checks:
                        checks[key] = read_session(output, setting, check, [])
                    slacks = checks[key]["slacks"]
                    if row["end"] not in slacks:
                        raise Failure(f"{output}: no slack for {row['end']}")
                    row["settings"][setting] = slacks[row["end"]]
                at = row["settings"]
                for cause, before, after in CAUSES:
                    row[f"step_{cause}"] = at[after] - at[before]
                row["remainder"] = row["handoff"] - row["signoff"] - sum(row[f"step_{cause}"] for cause, _, _ in CAUSES)
                if level != PARTITION:
                    row["step_partition"] = at["flat"] - at["netlist"]
                elif row["port"]:
                    row["step_partition"] = None
                else:
                    output, _, _ = session_paths(arguments.out, "rfbe_chip", mode, check, "flat")
                    key = ("rfbe_chip", mode, check, "flat")
                    if key not in checks:
                        checks[key] = read_session(output, "flat", check, [])
                    name = f"{INSTANCE}/{row['end']}"
                    if name not in checks[key]["slacks"]:
                        raise Failure(f"{output}: no slack for {name}")
                    at["in_chip"] = checks[key]["slacks"][name]
                    row["step_partition"] = at["in_chip"] - at["fill"]

    # Every database session of a level and mode reads the same netlist
    for (level, mode, check, setting), figures in checks.items():
        if setting not in DATABASE_SETTINGS:
            continue
        first = checks[level, mode, check, "signoff"]["unannotated"]
        if figures["unannotated"] != first:
            raise Failure(f"{level} {mode} {check} {setting}: {figures['unannotated']:.0f} unannotated drivers, "
                          f"{first:.0f} at the sign-off setting")
    return checks


# ---------------------------------------------------------------- tables
def number(value, signed=False):
    if value is None:
        return "--"
    return f"{value:+.4f}" if signed else f"{value:.4f}"


def rst_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        cells = [text.ljust(width) if column == 0 else text.rjust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines + [rule]


def level_rst(level, rows):
    lines = [level, "=" * len(level), ""]
    for check, (_, corner) in CHECKS.items():
        title = f"{check.capitalize()} at the {corner} corner"
        lines += [title, "-" * len(title), ""]
        header = ["Endpoint", "Mode", "Sign-off", "Fill-signoff", "Flow final", "Hand-off", "(a) Liberty",
                  "(b) Extraction", "(c) Fill", "(d) Partition", "Remainder"]
        body = [[row["end"], row["mode"], number(row["signoff"]), number(row["fill_signoff"]), number(row["flow"]),
                 number(row["handoff"]), number(row["step_liberty"], True), number(row["step_extraction"], True),
                 number(row["step_fill"], True), number(row["step_partition"], True),
                 number(row["remainder"], True)] for row in rows[check]]
        lines += rst_table(header, body) + [""]
    return "\n".join(lines)


def summary_rst(arguments, rows, checks, notes, seconds):
    lines = ["Timing split", "============", "",
             f"Worst slack in ns of every session, over the whole level ({arguments.out}).", ""]
    header = ["Level", "Check", "Mode"] + list(DATABASE_SETTINGS + NETLIST_SETTINGS)
    body = []
    for level in LEVELS:
        for check in CHECKS:
            for mode in sorted({key[1] for key in checks if key[0] == level and key[2] == check}):
                line = [level, check, mode]
                for setting in DATABASE_SETTINGS + NETLIST_SETTINGS:
                    figures = checks.get((level, mode, check, setting))
                    line.append(number(figures["worst"]) if figures else "--")
                body.append(line)
    lines += rst_table(header, body) + [""]
    lines += ["The worst endpoint of each session:", ""]
    for (level, mode, check, setting), figures in sorted(checks.items()):
        lines.append(f"- {level} {check} {mode} {setting}: {figures['worst']:+.4f} ns at {figures['worst_end']}")
    lines.append("")

    lines += ["Largest difference in ns between a view and the session that replays it, over the rows.", ""]
    header = ["Level", "Check", "Sign-off view - replay", "Hand-off view - replay", "Netlist - database"]
    body = []
    for level in LEVELS:
        for check in CHECKS:
            chosen = rows[level][check]
            netlist = [row["settings"]["netlist"] - row["settings"]["fill"] for row in chosen
                       if "netlist" in row["settings"]]
            replayed = [row["signoff"] - row["settings"]["signoff"] for row in chosen]
            handed = [row["handoff"] - row["settings"]["fill"] for row in chosen]
            body.append([level, check, number(max(replayed, key=abs), True), number(max(handed, key=abs), True),
                         number(max(netlist, key=abs), True) if netlist else "--"])
    lines += rst_table(header, body) + [""]
    changes = (arguments.out / "libraries.txt")
    lines += ["Liberty files read differently at sign-off and hand-off:", ""]
    lines += [f"- {line}" for line in (changes.read_text().splitlines() if changes.is_file() else ["(not recorded)"])]
    joined = sorted((arguments.out / "rfbe_chip" / "parasitics").glob("joined_*.txt"))
    notes = notes + [path.read_text().strip() for path in joined]
    lines += ["", "Views held against their reports, and the flat parasitics:", ""] + [f"- {note}" for note in notes]
    lines += ["", f"Sessions read {len(checks)}, run time {seconds:.0f} s.", ""]
    return "\n".join(lines)


# ---------------------------------------------------------------- whole run
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("command", choices=("run", "table"), help="run the sessions first, or read them back")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--from", dest="source", type=Path, default=Path("build"))
    for level in LEVELS:
        parser.add_argument(f"--signoff-{level}", type=Path, required=True)
        parser.add_argument(f"--fill-{level}", type=Path, required=True)
        parser.add_argument(f"--fill-signoff-{level}", type=Path, required=True)
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    arguments = parser.parse_args()
    start = time.time()
    arguments.out = arguments.out.resolve()
    arguments.folders = {"from": arguments.source.resolve()}
    for level in LEVELS:
        arguments.folders[level] = {kind: getattr(arguments, f"{kind}_{level}").resolve()
                                    for kind in ("signoff", "fill", "fill_signoff")}
    try:
        if arguments.command == "run" and not arguments.pdk_root:
            raise Failure("PDK_ROOT is not set")
        rows, notes = {}, []
        for level in LEVELS:
            folders = {**arguments.folders[level], "from": arguments.folders["from"],
                       "handoff": arguments.handoff.resolve()}
            rows[level] = {}
            for check in CHECKS:
                rows[level][check] = choose(level, folders["signoff"], check, arguments.count)
                views(level, rows[level][check], check, folders, notes)
        if arguments.command == "run":
            run_sessions(arguments, rows)
        checks = split(arguments, rows)
    except (Failure, fill_effect.Failure) as failure:
        sys.exit(f"timing_split: FAIL {failure}")

    seconds = time.time() - start
    arguments.out.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        text = level_rst(level, rows[level])
        (arguments.out / f"{level}.rst").write_text(text)
        print(text)
    text = summary_rst(arguments, rows, checks, notes, seconds)
    (arguments.out / "summary.rst").write_text(text)
    (arguments.out / "timing_split.json").write_text(json.dumps(rows, indent=1) + "\n")
    print(text)


if __name__ == "__main__":
    main()
